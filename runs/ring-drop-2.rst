ring-drop-2: discards and losses just before a reset of their own domain
=========================================================================

A frame cut after its third byte and followed a few ns later by a ring
reset was not counted in RING_DROP. The interface's Ring node section
counts every frame whose ring_in_valid falls before the seventh byte, and
its Reset of one domain section says a ring reset leaves the registers
alone, so the count was wrong. The fix of ring-drop-1 had stopped an idle
ring reset from adding a count but left this case, and its one-cycle
confirmation made the window wider.

Cause and fix
-------------

The ring node cleared drop_toggle with the ring reset. A change of the
toggle that had not crossed into the core before the reset was undone, and
the core could not tell a toggle cleared by the reset from a discard. So
the regfile counted a change only while ring_live held, and dropped one
that it saw as the ring went down.

The overflow toggle of the sample FIFO had the same cause. The write side
cleared it in the flush after a sample reset, so the core counted no change
while in hold. When the flush state settled one core edge before the toggle,
a sample lost just before the reset was seen in hold and not counted.
ring-drop-1 had judged this crossing safe, because the hold normally rises
about 4 core cycles after the reset.

Both toggles now belong to their counters. Each is cleared only by the core
reset, released on its own clock by a new reset_sync of core_rst_n
(u_rst_ring_count on ring_clk, u_rst_smp_count on smp_clk), and a reset of
its own domain leaves it alone. The ring node takes a discard only while
ring_up is high, so a frame offered during the ring reset is not counted.
The regfile counts every change of the drop toggle and the FIFO every change
of the overflow toggle, with no ring_live or hold condition. The request and
acknowledge toggles were checked again and keep their confirmation cycle,
since a reset there must abandon the access, not count it.

Tests
-----

- Top bench, ring resets run (discards_before_ring_reset): 21 frames cut
  after 3 bytes, each followed by a ring reset 0.5 to 12.5 ns after the
  discarding edge in steps of 0.6 ns, so that the reset meets every phase
  of core_clk. RING_DROP is read after each, and after every odd count an
  idle ring reset must leave it alone. tests/skew/run.sh runs it with
  random skew and with each of the two synchronizers settling first.
- ring_tb: the same sweep with ring_up and the drop toggle reaching the core
  3 ns apart in both orders. The idle-reset check now sends cut frames until
  the toggle is 1, since a ring reset no longer clears it.
- frontend_tb (lost_before_smp_reset): the core's reads are forced off until
  the FIFO has been full for 4 samples and a loss falls less than a quarter
  core period after a core_clk edge, then a sample reset follows 0.1 to
  7.6 ns later in steps of 0.3 ns. Every loss that the bench sees at the
  write side must give one count. tests/skew/run.sh adds the wait_first and
  lost_first runs, which set the order of the flush state and the toggle.

Before the fix, the new tests on the RTL of dc22f69 gave, in the top bench
on the skew model::

   BENCH FAIL ring: RING_DROP after a discard and a ring reset 0.5 ns later (0x001b)
     reads 0x00000001, expected 0x00000002 (at 1254.154 us)
   ...
   BENCH FAIL ring: RING_DROP after a discard and a ring reset 11.9 ns later (0x001b)
     reads 0x00000007, expected 0x00000015 (at 1303.554 us)

and in frontend_tb with the flush state settling first::

   73887573 5 samples lost and 4 counted, sample reset 0.1 ns after the last loss
   74787465 10 samples lost and 9 counted, sample reset 0.4 ns after the last loss
   75687357 15 samples lost and 14 counted, sample reset 0.7 ns after the last loss
   76587249 19 samples lost and 18 counted, sample reset 1.0 ns after the last loss

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - Before (RTL of dc22f69)
     - After (faf0685)
   * - Top ring resets, skew model, seed 1
     - FAIL, 6 of 21 discards counted
     - PASS, 21 of 21
   * - Top ring resets, drop toggle first
     - FAIL, 8 of 21
     - PASS
   * - Top ring resets, ring status first
     - FAIL, 1 of 21
     - PASS
   * - frontend_tb, flush state first
     - FAIL, 4 of 137 losses not counted
     - PASS, 0 of 137
   * - frontend_tb, lost toggle first, and seed 1
     - PASS
     - PASS
   * - ring_tb sweep, both orders
     - not run (the bench needs the new port)
     - PASS

In all three skewed top runs every discard with the reset up to 5.9 ns after
it was lost before the fix. The sample case needs the flush state to settle
an edge before the toggle. The plain frontend_tb passed on the old RTL with
an earlier form of the test, and the final form was run there only on the
skew model.

``make test`` passed on faf0685 (33 model tests, nine unit benches, the
four-state check and fifteen skewed runs, 1 min 46 s). A CI dry run of
faf0685 (``.ci/run``) passed: bench 17 of 17 (the twelve runs took 41 s in
all, and the command printed its note about 40 s), coverage, mutants with
the same six survivors as release-10 (3, 8, 99, 104, 109 and 111), the
early check, the floorplan and scan check (13,177 scan flip-flops in chains
of 1,647 or 1,648) and the shift of all eight chains.

Review
------

The change was reviewed (doc/design_review.rst, findings Q1 to Q5). Q1, Q4
and Q5 were document faults and are fixed in f2804b3. Q2, a command that no
host sent executed after a ring reset in mid-frame, and Q3, the reset
crossing of both toggles, are not mended by this change and are listed as
open.

Unchecked
---------

The layout, gate-level simulation and the remaining sign-off checks come
from the release run of f2804b3 (runs/release-11.rst). No test checks the
count latency of SMP_LOST and RING_DROP, which the interface now gives as 4
to 6 core cycles from the reviewer's measurements. The reset-crossing
exposure of Q3 was simulated only on a modified copy of the ring node and
not at all for the sample FIFO.
