csa1-wrap-1: a CSA #1 link across the wrap of its event counter
=================================================================

A CSA #1 link lost its hop for good when its 16-bit event counter wrapped.
The CSA unit takes the unmapped channel as hop times ((e + 1) mod 37) from
the record's counter e. connEventCounter wraps at 65,536, which is 9 modulo
37, so after the wrap that product is no longer the channel that the
specification's recurrence gives (Bluetooth Core Specification, Vol 6,
Part B, section 4.5.8.2). A link written at event 65531 with hop 10 and all
37 channels hit events 65531 to 65535. The advance at event 65535 then
stored ch(e+1) = 10 instead of 26, every later packet had its hop flag
clear and counted in HOP_MISS, and the resync, which counts with the same
counter, never found the link again. The advance and the resync of the
reference model had the same fault.

Fix
---

The record has no spare bit, so for a CSA #1 link the counter now counts
events modulo 65,527 (37 times 1,771), and hop times ((e + 1) mod 37) stays
the unmapped channel across every wrap. CSA #2 links still wrap at 65,536.
In link_matcher one function gives the counter n events on for the advance,
the 590 ms advance, the resync count and the resync's ch(e+n+1). It adds 9
in a second adder beside the plain one, since taking away 65,527 is adding 9
on 16 bits, and takes that sum on its carry for CSA #1. The CSA unit and the
lookup path are unchanged. model/csa.py and model/link_table.py follow, and
every committed case and matcher vector regenerates unchanged.

Tests
-----

The link matcher bench plays tests/cases/matcher/wrap.hex from the model at
nominal packet times: a CSA #1 link (hop 10, interval 1.25 ms) written at
event 65531 and followed to 65545 with replies, a CSA #1 link written at
65533 and resynced to 65537, a CSA #2 link written at 65531 and resynced
over the wrap, and a CSA #1 link inserted at event 0 at 7.5 ms, followed in
resync steps of 25 events and then event by event past event 65,545. The
top-level missed run plays a new case, counter_wrap, with three links
written at event 65533 (the hop-10 link, a resynced CSA #1 link and a CSA #2
link). Its packets come in 110 us slots rather than 1.25 ms apart, because
nominal times would add about 5 ms of simulation. The model tests add a link
learned from a CONNECT_IND and followed for 65,546 events.

The new tests were run once on the sources before the fix (rtl/ and model/
of 92d648d with the new benches and vectors):

::

   ERROR at cycle 22834: wrap packet 5, link 0: record e 65535 ch 16 10 anchor 13, model e 8 ch 16 26 anchor 13
   ERROR at cycle 22889: wrap packet 7, link 0: hit 1 hop_ok 0
   ERROR at cycle 23915: wrap packet 19, link 1: record e 65533 ch 33 6 anchor 02, model e 10 ch 36 9 anchor 15
   link_matcher: wrap of 2703 packets, 2621 resyncs, 2753 errors
   BENCH FAIL link_matcher: 2753 errors

   BENCH FAIL records: flags 11000, expected 11100 (crc_ok hit hop_ok parity adv): channel 26, access address 2ca9e9f7, ...
   BENCH FAIL missed: HOP_MISS rose by 5, expected 1 (the case's expected counters) (at 1628.674 us)
   BENCH FAIL missed: RESYNC rose by 0, expected 1 (the case's expected counters) (at 1628.674 us)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - Before the fix
     - After the fix
   * - link_matcher_tb, wrap walk
     - FAIL, 2,753 errors. The written hop-10 link stays at e 65535 with
       ch(e+1) 10 and has hop_ok 0 on its 12 packets from event 65536. The
       resync to 65537 is never taken. The inserted link reads 65527
       against the model's 0 and loses its hop at 65536. The CSA #2 link
       has no error.
     - PASS, 2,703 packets, 2,622 resyncs
   * - test_model, the two wrap tests
     - FAIL (hop flag 0)
     - PASS
   * - +test=missed with counter_wrap
     - FAIL, 4 records with hop_ok 0 (26, 26 reply and 36 of 0x2CA9E9F7,
       34 of 0x84AA3568), HOP_MISS +5 for 1, RESYNC +0 for 1
     - PASS
   * - make test
     - not run
     - PASS
   * - signoff --only lock,design,bench
     - PASS, runs 38.3 s (32.32 ms simulated)
     - PASS, 32.93 ms simulated

The missed run goes from 1.02 to 1.63 ms of simulated time, and it took
0.88 to 0.91 s before and 1.57 to 1.81 s after when run alone. At the
speed of the run before the fix that puts the twelve runs at about 39 s of
the 40 s budget. The host was shared while we measured, and the same
command reported 37.3 s, 46 s and 50 s for the runs after the fix, so only
the simulated time is a firm figure.

After the fix ``signoff run signoff/ble_capture.toml --only
mutants,coverage -j 4`` passed: coverage 97.07 % of lines and 94.46 % of
branches, mutants 27 of 30 caught and 17 of 20 in control logic. The six
survivors are in const_scale, dft5, smp_capture, conn_learner, sample_fifo
and record_builder, none in link_matcher. We did not run this check before
the fix.

Not checked
-----------

No synthesis or timing run was made for the extra 17-bit adder and
multiplexer in the engine. The RTL follows the inserted link across 65,536
events mostly by resyncs of 25 events, and event by event only near both
wraps. The model test follows every event.
