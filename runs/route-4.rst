route-4: the frozen RTL routed clean
====================================

The frozen RTL (26d08a0) with the flow of commit 200559b: route-3's placer
settings, and fixed fill cells standing in for the row-less area of each
guide during global placement. The stages ran with THREADS=3 up to the
global route and THREADS=12 from detailed routing on.

Placement and clock trees
-------------------------

The global placement stage put 35,860 stand-in fill cells into the four
guides, which raised the minimum density of every guide to its fill::

   guide stand-ins: 35860 fill cells
   [INFO GPL-0057] Target density at minimum routing congestion: 0.7400 (front_cells)
   [INFO GPL-0057] Target density at minimum routing congestion: 0.7400 (middle_cells)

After the clock tree and repair, 100 squares of 20 um are 90% full or more,
against 1,161 in route-2 and 691 in route-3's C, and none of them 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3 (C)
     - route-4
   * - Setup WNS / TNS placed
     - -0.62 / -11.5 ns
     - -0.14 / -0.84 ns
     - -0.04 / -0.05 ns
   * - after the clock tree, repaired
     - -0.301 / -4.1 ns
     - -0.276 / -2.0 ns
     - -0.123 / -0.6 ns
   * - at global route, before repair
     - -2.056 / -182.3 ns
     - -0.906 / -81.2 ns
     - -0.667 / -77.5 ns
   * - at global route, repaired
     - -2.102 / -45.1 ns
     - -0.521 / -13.6 ns
     - -0.342 / -2.2 ns
   * - Hold WNS (fast) at global route
     - +0.033 ns
     - +0.050 ns
     - +0.041 ns
   * - Slew and fanout violations at global route
     - about 110
     - 26
     - one fanout of 10
   * - Router markers after iterations 1, 2, 3, 4
     - 43,433, 16,375, stopped
     - 41,581, 15,161, stopped
     - 29,088, 6,239, 5,502, 56, then 0
   * - Antenna nets after detailed routing
     - not reached
     - not reached
     - 18

Skew and insertion delay on the global-route database (placement
parasitics, flow/report_clock_skew.py) are 0.344 ns and 2.802 ns at the
slow corner and 0.129 ns and 1.266 ns at the fast one, with SRAM leads of
0.46 to 0.57 ns at slow. The shift simulation of all eight chains passes on
that database.

Detailed routing
----------------

Detailed routing ended after its fifth iteration with no marker, in 24.5
minutes::

   [INFO DRT-0199]   Number of violations = 56.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 18 net violations.

The 18 nets over the antenna ratio include three clock trunk nets
(core_clk_tap_0, _1 and _5_south), whose double-width Metal4 spines reach a
cumulative ratio of up to 357 against 200. The global route's two repair
rounds had left none.

Antenna repair after detailed routing
-------------------------------------

A stage after detailed routing took the fill out, let repair_antennas put
diodes on what check_antennas found, filled again and routed the touched
nets, for up to three rounds. It left no antenna net and no router marker
(25, 7 and more diodes)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   antenna rounds: 3, nets left: 0

The signoff run on that database then found 131 clock nets open and 241
Min_Area markers on Metal4 and Metal5::

   fail opens: 131 of 89908 signal nets open: core_clk (core_clk_pin_buffer/A
     on Metal1 at 20.450 440.165 um does not reach port core_clk), ...
   fail rules/Min_Area/Metal5: 149 in .../routing/violations.txt

The reroutes of those rounds had written 154 double-width segments of the
clock rule as single points (in the DEF, ``NEW Metal4 ( 1339200 504000 200 )``
where the detailed route had ``( 1339200 482160 200 ) ( * 648480 200 )``),
although the router reported no marker. The detailed-routing database has
none of them. The stage was dropped, and the final database is made from
the detailed-routing database, with its 18 antenna nets.

Final database and sign-off
---------------------------

final.tcl renames the 156 nets that carry the name of a buffer (the first
final database could not be read by Yosys), adds density fill, writes the
database, netlists, abstract and SDC, extracts and streams the GDS with the
kit's cell and SRAM layouts. The Liberty views of all three corners were
then written, each in a session of its own. A whole
``signoff run signoff/ble_capture.toml -j 11 --record`` on that database
gave:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Figures
   * - lock, design, size, bench, coverage, mutants
     - pass
     - 17 bench items, 95.9% lines and 93.6% branches, 27 of 30 mutants
   * - placement, macros, grid, routing
     - pass
     - no router marker, no open, no short
   * - structure, equiv, crossings, gatesim
     - pass
     - 24 gate-level runs on the synthesized and final netlists
   * - parasitics, corners, clocks, sdc, constrained, exceptions, power
     - pass
     -
   * - lvs
     - pass
     - 12 of 12 items, the SRAMs as the kit's black boxes
   * - antenna
     - fail
     - 18 nets
   * - electrical
     - fail
     - 181 pins over the slew limit at slow (worst 1.202 ns), 12 SRAM outputs over 64 fF
   * - slack
     - fail
     - setup -1.211 ns (func, slow, 263 endpoints); hold -0.027 ns (func, fast, 7 endpoints), -1.674 ns (shift, slow, 78 endpoints)
   * - rtl
     - fail
     - 3,811 registers on one side only, 1,594 registers and 64 macro inputs differ
   * - ir
     - error
     - a feed point off the straps
   * - drc
     - fail
     - 30 counted (TM1.a 28, TM1.b 2); the deck's M2.b 1,288 and NW.b1 258 at the tag macros' shared edge are left to the macros; the six extra-rule decks found nothing

The worst setup path runs from u_match.queue_head[1] to u_match.at[16].
Two fanout buffers on it drive 265 fF and 358 fF: their loads sit north and
south of the tag island, and the route goes round the island through the
channel west of it::

   4  265.4843  0.8456  0.6818  4.7334 ^ fanout15180/X (sg13g2_buf_2)
   4  357.7534  1.1315  1.0906  5.8240 ^ fanout15173/X (sg13g2_buf_2)

The flow's own report on the final database, extracted at nominal RC with
the slow corner's cells, met setup by 0.823 ns and saw no slew violation,
so the gap to sign-off lies in the corner's RC and in what a session with
both corners loaded reports. The global route had estimated these nets
below the slew limit with a 10% margin.

The project's own checks (tests/own_checks.sh) pass except the clock-layer
check: 175 wires of 133 clock nets above the leaf buffers run on Metal2 and
Metal3, up to 9.8 um long where the router reaches buffer pins. Skew and
insertion delay with the signoff run's extracted parasitics are 0.377 ns
and 2.983 ns at slow and 0.155 ns and 1.308 ns at fast, against 0.6 ns and
3.0 ns. The shift simulation passes on the final database.

DRC
---

The deck's markers gather in two places. M2.b (0.21 um spacing) and NW.b1
(1.8 um of PWell between NWells of different nets) fire along y = 438.48 um
from x = 2,484 to 3,268 um, where u_tag0 and u_tag1 stand back to back with
no gap, so shapes at the two macros' shared edge come 0.05 um apart::

   edge-pair: (3170.265,438.455;3170.465,438.455)|(3170.465,438.505;3170.265,438.505)

TM1.a and TM1.b fire on 28 TopMetal1 pads at x = 4,290 and 4,297 um. The
TopMetal1 columns there come in two pieces (y = 7 to 174 um and 702 to
870 um), and flow/pdn.tcl put a Metal5-to-TopMetal1 via at every row strap
of a column without checking that a piece covers the row, the same fault as
in the IR feed points.

The drc check took 6,874 s, most of it in the first extra-rule deck. It
counts the TopMetal1 markers only and notes that the kit's SRAMs are black
boxes, so the shared-edge markers stay out of its figure. The run ended::

   SIGNOFF FAIL ble_capture (not signed off): 23 passed; failed: rtl, antenna,
     ir, drc, slack, electrical; not applicable: frozen, rebuilt, levels,
     faults, record

With ``--record`` it wrote runs/signoff.csv, the figures that later whole
runs are compared with. The Liberty views were written but not compared
with anything.
