release-5: make signoff of 65a9827 from a clean checkout
========================================================

``make signoff`` ran from a clean clone of 65a9827 (the RTL frozen at
25961cb, the flow of release-4 with the ECO's buffer round and the GDS
written without its time) beside the locked limits, with an empty HOME,
only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, and the default of 8
threads. It started at 18:23 UTC on 2026-12-22 on a new machine of the same
kind. The flow reached the GDS at 19:41, the views at 19:45, the signoff
command ran from 19:45 to 20:54 (its DRC decks took 4,152 s) and the own
checks ended at 20:57, 2 h 34 min in all. Its verdict::

    PASS  antenna      1 of 1 items passed, 80 s
    PASS  drc          3 of 3 items passed, 4152 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ble_capture: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks gave seven PASS and ``FAIL placed_density`` (133 squares over
90%, worst 100.0% at x 1,460 um, y 680 um), so ``make signoff`` ended with
an error. It is not a release: runs/signoff.csv, the antenna row of
signoff/pending and the bench's mutant-105 check were renewed after it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func
     - +0.1920 / +1.9600 / +2.5946
     - +0.0625 / +0.0417 / +0.0269
   * - shift
     - +17.491 / +18.100 / +18.368
     - +0.0625 / +0.0416 / +0.0270

Recovery is +3.309 ns (func, slow) and removal +0.208 ns (func, fast) and
+0.228 ns (shift, fast). Every database up to the ECO's first round is the
one that release-4 built from 59523dc (runs/repeat-3.rst).

Antenna round
-------------

After the ECO's route, its antenna check found two nets, and round 2 put a
diode at fanout23504/A and, since u_match._22804_/A already had round 1's
diode beside it, an sg13g2_buf_8 in front of that gate. From the ECO's
report (build/eco/eco.rpt)::

    after: antenna nets 2
    round 2: 2 antenna diodes fanout23504/A u_match._22804_/A, 0 pins on clock nets left
    round 2: 1 gates with a diode beside them from an earlier round get a buffer u_match._22804_/A
    edit: 2 cells placed, 3 nets to route, 0 of them clock nets
    after: setup WNS 0.192 ns, TNS 0.0 ns (slow), hold WNS 0.027 ns (fast)
    after: antenna nets 0

The buffer did not move setup or hold, and sign-off's antenna check
passes. A third round was not needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-4 (59523dc)
     - release-5 (65a9827)
   * - Antenna check
     - FAIL, u_match._03004_ at 212.90 on Metal2
     - PASS
   * - ECO antenna rounds
     - 3, each with a diode at u_match._22804_/A
     - 2, the second with a buffer there
   * - Setup / hold at sign-off (ns)
     - +0.1920 / +0.0269
     - +0.1920 / +0.0269
   * - Record check
     - FAIL, route-9's setup figure
     - PASS, 16 of 16
   * - Lock check
     - not applicable (clone not beside the limits)
     - PASS
   * - Signoff command
     - 2 h 36 min, DRC 9,337 s
     - 1 h 9 min, DRC 4,152 s

The machine is faster than release-4's, so the durations do not compare
with earlier runs.

Clock figures
-------------

The worst clock-pin slew at typical was 94.6 ps after the tree, 85.2 ps
after routing and 88.4 ps after the ECO, all at
u_dft.g_lane[1].lane[6][18], against 150 ps. From the own clock_skew check
(build/own/clock_skew.log, sign-off's parasitics)::

    slow corner (planned SRAM lead 0.500 ns)
    clock      registers macro pins     min    mean     max    skew
    core_clk       12626         14   2.198   2.353   2.515   0.317
    smp_clk          304          0   2.266   2.279   2.297   0.032
    ring_clk         175          0   2.218   2.225   2.238   0.020

    fast corner (planned SRAM lead 0.227 ns)
    core_clk       12626         14   0.942   1.069   1.112   0.170

Other own checks: the scan shift simulation passed on all 8 chains (3,340
cycles at 25 MHz), and the clock nets above the leaf buffers have 71,981 um
of wire on Metal4 and 102,124 um on Metal5 and none below.

The flow's figures equal release-4's up to the ECO: 63,089 cells after
synthesis (sign-off's synth_cells 63,079), setup -0.349 ns after the tree's
repair and +0.006 ns after the global-route repair with overflow 0, and 75
delay cells between the trees. The hand-off views were not built from this
run.
