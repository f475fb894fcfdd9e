rebuild-1: release 1.0's flow built again
=========================================

``make signoff`` ran once more from a clean clone of 21cc737 (the flow and
RTL of release 1.0, ea94990; the later commits are records and documents),
on another machine of the same kind, with an empty HOME, only PATH,
PDK_ROOT, FLOW_HOME and PYTHON_EXE set, and the default of 8 threads. It
took 5 h 9 min and ended::

   FAIL  clocks  20 of 22 items passed
     fail slew/func/typ_1p20V_25C: 167.03 ps (at most 150), u_dft.g_lane[2].lane[7][30]$_DFF_P_/CLK; 1 of 12958 pins over
     fail slew/shift/typ_1p20V_25C: 167.03 ps (at most 150), the same pin
   SIGNOFF FAIL, 29 passed; failed: clocks

Its databases and logs are not on this machine; the figures below are the
ones that run reported.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3
     - rebuild-1
   * - Cells after synthesis (the flow's count)
     - 63,038
     - 63,083 (sign-off's synth_cells 63,073)
   * - Setup after global-route repair, WNS / TNS at slow (ns)
     - +0.131 / 0.0
     - -0.125 / -0.2
   * - Setup / hold after the ECO's route, extracted (ns)
     - +0.146 / +0.014
     - +0.100 / +0.016
   * - Sign-off setup / hold (ns)
     - +0.1457 / +0.0140
     - +0.0997 / +0.0164
   * - Clock-pin slew at typical (clocks check)
     - PASS (86.2 ps)
     - FAIL, 167.03 ps
   * - core_clk skew slow / fast; latest insertion at slow (ns)
     - 0.327 / 0.217; 2.517
     - 0.371 / 0.172; 2.496
   * - Placed density, squares of 20 um over 90% (own check)
     - 147
     - 109, worst 99.2% at x 540 y 680 um
   * - Power
     - 138.9 mW
     - 137.5 mW

DRC (3 of 3 decks, 7,823 s), LVS, antenna, IR, mutants and coverage passed.
The worst setup path of the ECO's final report runs from u_match.lt_done to
u_regs.lt_wdata[33] through eight buf_4 wire repeaters (about 2.4 ns of the
path), with the capture clock 0.29 ns earlier than the launch clock.

So release-3's SIGNOFF PASS is one draw of a build that does not repeat
(runs/repeat-1.rst gives the cause), and two of its margins lie inside the
spread between the two builds: the clock-pin slew at typical, which the
flow did not aim at, and setup. What followed is in runs/repeat-1.rst,
runs/setup-1.rst and runs/density-2.rst.
