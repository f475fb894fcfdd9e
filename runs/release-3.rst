release-3: release 1.0, make signoff from a clean checkout
===========================================================

``make signoff`` from a clean clone of commit ea94990 (the frozen RTL of
bf9a8c8 and the flow of release-2 with three changes, below), with an empty
HOME, only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, and the default of
8 threads::

    git clone <repository> release_3
    env -i HOME=<empty> PATH=$PATH PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME \
        PYTHON_EXE=$PYTHON_EXE bash -c 'cd release_3 && make signoff'

It started at 18:02 UTC on 2026-12-21. The flow to the GDS took 2 h 48 min
(to 20:50) and the views 7 min; the signoff command ran from 20:57 to 23:31 and gave
SIGNOFF PASS, and the own checks followed. ``make signoff`` ended at 23:37
with an error, because the own placed-density check failed: 5 h 35 min in
all. Two CI dry runs (14 and
12 min) shared the machine, one during synthesis and placement and one
while the DRC decks ran, and the hand-off target and the own checks ran
by hand beside the signoff command (below); nothing else ran.

Changes since release-2
-----------------------

* Trunk-first routing is the default (``TRUNK_FIRST=1``): the nets under the
  clock rule are routed alone on Metal4 and Metal5 in a session of their
  own, then every other net around them (runs/clock-layers-3.rst).
* Every clock-trunk diode is set firm on the free site nearest its pin
  before legalization (flow/grt.tcl). In release-2 the legalizer had moved
  the diode of the SRAM clock pad core_clk_sram_u_match_u_lrec1_pad_1
  10.6 um away, the router joined the two only above Metal4, and that gate
  failed the antenna check at 252.79 against 200.
* The ECO stage checks antennas on a fresh read of the database, in a
  session of its own, as sign-off does (flow/eco_antenna_check.tcl). Run
  after the extraction inside the route's session, the check had missed
  net15299 (200.27 against 200), which sign-off then reported.

Synthesis of the same RTL with the same script came out 14 lines different
from release-2's netlist (the order of commutative inputs on a few cells),
with the same 63,038 cells, so the placement and tree differ a little from
release-2's as well (92 balance pads against 113).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Setup WNS / TNS at slow (ns)
     - Hold WNS at fast (ns)
     - Notes
   * - Synthesis, floorplan
     - 18:05
     -
     -
     - 63,038 cells; 52.0% starting utilization
   * - Placement
     - 18:16
     -
     -
     - 147 squares of 20 um over 90% cell density (own check)
   * - Clock trees, after repair
     - 18:27
     - -0.051 / -0.1
     - +0.030
     - 92 balance pads
   * - Shift hold stage
     - 18:32
     -
     - +0.029 shift (fast), +0.076 (slow)
     - 84 delay cells; 21 core-to-ring paths left below the 0.25 ns margin
   * - Global route, after repair
     - 18:56
     - +0.131 / 0.0
     - +0.090
     - overflow 0; 2,224 clock-trunk diodes, the farthest 13.6 um from its pin and 2 over 8 um (release-2, placed by the legalizer: up to 23 um, 99 over 8 um)
   * - Detailed route
     - 20:11
     -
     -
     - trunk pass 0 markers in 1 min; second pass 26,862, 6,766, 6,027, 233, 19, 2, 2, 0 markers in 53 min; 5,299,481 um of wire; 19 signal nets over the antenna ratio, none on a clock net
   * - ECO, before its edit (extracted)
     - 20:45
     - +0.146 / 0.0
     - +0.015
     - 25 slew pins, 19 antenna nets; 34 driver buffers, 20 + 69 diodes
   * - ECO, after its route
     -
     - +0.146 / 0.0
     - +0.014
     - 0 slew or load violations; the fresh antenna check found 1 net (net22127, 226.53 on Metal3), the second round gave it a diode, and the check after it found none
   * - Final
     - 20:57
     - +0.146
     - +0.014
     - GDS, netlists, parasitics; pictures runs/release-3-units.png, runs/release-3-routed.png, runs/release-3-congestion.png

Sign-off
--------

The signoff command's last lines::

    PASS  drc          3 of 3 items passed, 9246 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ble_capture: 30 passed; not applicable: frozen, rebuilt, levels, faults

PASS lock, design, size, bench (80 Msps sustained), placement, structure,
grid, antenna, crossings, coverage (95.9% of lines, 93.6% of branches),
equiv, parasitics, electrical (19 of 19), slack (42 of 42), corners,
macros, exceptions, constrained, clocks, sdc, power (138.9 mW), routing
(6 of 6), gatesim, ir, lvs (12 of 12), mutants (26 of 30, 16 of 20, the
same survivors as in release-2), rtl, drc (862 KLayout rules, 0
violations), goals, record; N/A frozen, rebuilt, levels, faults. The DRC
decks took 2 h 34 min, against 93 min for route-9's. Sign-off counts
5,459,455 um of wire (the router 5,299,481 um), within 2% of
runs/signoff.csv, so the record check passed against route-9's figures.

The antenna check passes, where release-2 had two nets: the SRAM clock
pad's diode now stands in the row above the pad, and the ECO's own check
on a fresh read of its database found one net (net22127, 226.53 against
200 on Metal3) after the first round, which the second round fixed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func
     - +0.1457 / +1.9934 / +2.6200
     - +0.0757 / +0.0453 / +0.0140
   * - shift
     - +17.526 / +18.091 / +18.361
     - +0.0757 / +0.0453 / +0.0141

Recovery is met by 3.121 ns (func, slow) and removal by 0.225 ns (func,
fast) and 0.245 ns (shift, fast). The flow's own extracted setup slack
(+0.146 ns) lies within 1 ps of sign-off's, and its hold slack (+0.014 ns)
equals it. IR drop (the ir check's logs): 1.20 mV (0.10%) on VDD and on
VSS at 0.139 W.

Own checks
----------

tests/own_checks.sh ran on the clone's final database with sign-off's
parasitics, by hand at 23:04 UTC while the last DRC deck was still running
(6 min 31 s; ``make signoff`` runs the same script again at its end)::

    PASS four_state
    PASS unit_12_cycle
    PASS long_life
    PASS floorplan_scan
    FAIL placed_density (see build/own/placed_density.log)
    PASS scan_shift
    PASS clock_layers
    PASS clock_skew

* placed density: 147 squares of 20 um over 90% (release-2: 140), worst
  100% at x 1,520 um, y 180 um.
* clock layers: every wire of the 1,020 nets above the leaf buffers is on
  Metal4 (65,863 um) or Metal5 (96,977 um) and within the clock rule
  (release-2: 196 pieces on Metal2 and Metal3).
* scan shift: 8 chains shifted 3,304 cycles at 25 MHz with no wrong bit.
* skew and insertion delay, core_clk: earliest, mean and latest register
  2.190 / 2.373 / 2.517 ns and skew 0.327 ns at slow; 0.932 / 1.070 /
  1.149 ns and 0.217 ns at fast; smp_clk 2.313 ns and ring_clk 2.296 ns
  latest at slow. Every SRAM leads its read registers by 0.495 to 0.615 ns
  at slow against the planned 0.5 ns.

Hand-off
--------

``make -o build/final/ble_capture.gds handoff HANDOFF_RUN=release-3`` ran
in the same clone, with the same empty HOME, at the lowest priority beside
the signoff command from 21:02 UTC, built every view from the final
database and read each one back (12 min 45 s). doc/integration_tables.rst is regenerated
from it, and runs/release-3-clock-layers.rst is an excerpt of its
clock-layer report.
