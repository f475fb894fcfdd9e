mutants-10: the age tick rate seen through an insert into a full set
====================================================================

We ran ``signoff run signoff/ble_capture.toml --only
design,bench,coverage,mutants -j 4`` on the RTL of 25961cb with a new ageing
check in the hopwb run. All four checks pass, and survivor 105 of mutants-9
is now caught by +test=hopwb::

   105,control,caught,test=hopwb,"rtl/link_matcher.sv:777: bit 1 of the
     value after 'tick_count <= 16'd0;' inverted, in the logic of
     u_match.tick_count (Yosys's $mux, pin Y, bit 1 of 16)"

Cause
-----

The mutant inverts bit 1 of the next tick_count at every millisecond
boundary. With AGE_TICK = 2 the design ticks every 2 ms, but the mutant
loads 2 after a tick and 3 after the first boundary, and either value
reaches AGE_TICK at the next boundary. So it ticks every millisecond from
2 ms on. A tick at AGE_TICK = 1 also leaves the count at 2, so when AGE_TICK
goes from 1 to 2 just after the first tick, the mutant ticks at 1, 2, 3 ms
and on, and its ways reach an age of 7 at 7 ms. The design ticks at 1, 3, 5
and 7 ms.

Ages are not readable over the ring. They show only when an insert into a
full set picks a way, and a way needs 7 ticks before it can be replaced.

Test
----

The bench already has twelve runs, the most that the check allows, so the
check joins the insert_hit part of the hopwb run instead of adding a run.
That part already waits about 1.9 ms after its reset for frame 4096 and then
plays insert_hit for 1.4 ms, and the set ages during that time. A run of its
own would have needed about 7.3 ms of simulation, and this one adds 4.4 ms.

Right after the reset the ring writes AGE_TICK = 1 and fills the four ways
of set 60 with the patterns of the learn run. At 1.05 ms after the reset it
writes AGE_TICK = 2, and insert_hit plays as before. Its nine links are in
other sets, which the bench checks. At 6.66 ms the bench plays a new case,
single_connect, which holds one CONNECT_IND on channel 38 for 0x60604A55 in
set 60. The CONNECT_IND ends 7,045 us after the reset. By the interface's
Ageing section the ways have seen at most two ticks at 1 ms and four at 2 ms
since they were written, whatever the phase of the ticks, so none has aged
to 7. The insert must be dropped (INS_DROP one higher and INSERT one lower
than the model, EVICT unchanged), and the four ways must read back as
written. The bench fails if the CONNECT_IND ends outside 7.0 to 7.5 ms after
the reset, where that bound would no longer hold or the check would stop
being sharp.

The case was written with ``python3 model/gen_cases.py single_connect``. Its
builder picks a set that no insert_hit link uses. The committed-vector test
in tests/test_model.py now includes it, and ``python3 -m unittest
test_model`` passed (27 tests).

On a copy of the repository outside the committed files, with the fault
written into link_matcher.sv by hand (bit 1 of each of the three new
tick_count values inverted), the hopwb run failed with these lines, and the
other eleven runs passed::

   BENCH FAIL hopwb: INS_DROP rose by 0, expected 1 (the case's expected
     counters) (at 8450.714 us)
   BENCH FAIL hopwb: INSERT rose by 1, expected 0 (the case's expected
     counters) (at 8450.714 us)
   BENCH FAIL hopwb: EVICT rose by 1, expected 0 (the case's expected
     counters) (at 8450.714 us)
   BENCH FAIL hopwb: way 0 of the full set 60 reads tag 60604a55 status 1,
     written 5af03dcb (at 8457.234 us)

On the design the insert_hit outcome did not change (9 lookups found the new
link), and its timestamps moved by one frame.

Figures
-------

::

   PASS  all       90 % (at least 85), 27 of 30 caught (1 others proved
                   equivalent, 2 set aside)
   PASS  control   90 % (at least 70), 18 of 20 caught (2 others proved
                   equivalent)
   PASS  lines     97.129 % (at least 90), 2402 of 2473 covered
   PASS  branches  94.981 % (at least 90), 984 of 1036 covered

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Bench of 1f48cb3
     - New bench and case
   * - All modules
     - 27 of 30 (90.0 %)
     - 27 of 30 (90.0 %)
   * - Control logic
     - 17 of 20 (85.0 %)
     - 18 of 20 (90.0 %)
   * - Lines
     - 97.129 % (2,402 of 2,473)
     - 97.129 % (2,402 of 2,473)
   * - Branches
     - 94.981 % (984 of 1,036)
     - 94.981 % (984 of 1,036)
   * - Simulated time of the hopwb run
     - 4.0 ms
     - 8.5 ms
   * - Wall time of the hopwb run
     - 3.2 to 5.4 s
     - 6.3 to 7.6 s
   * - Twelve runs together
     - 20.4, 26.8 and 35.4 s
     - 28.6, 28.3 and 31.1 s

The wall times come from three bench checks of each bench
(``signoff run signoff/ble_capture.toml --only bench -j 4``), the old one on
a clean export of 1f48cb3, at loads of 2 to 9 on this machine. The spread
between checks of one bench is as large as the change, so the list stays
near 30 s. The whole check above gave 29.2 s for the twelve runs.

What was not run
----------------

Gatesim, the unit benches and ``make test`` were not run, since the RTL did
not change. We did not compare the verdict of every drawn mutant with
mutants-9, only the figures and the survivors. The survivors are 4, 8 and 23
over all modules and 103 and 108 in control logic, as in mutants-9.
