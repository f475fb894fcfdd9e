Counter hold as a metal-only ECO (base-1, counter-hold-1 to -8, candidate-2)
============================================================================

CTRL bit 2 (counter_hold) is built from spare cells on release 1.2's layout,
in the metal and via layers alone. This record covers the rebuilt base, the
eight rounds of the ECO stage and the first sign-off of its result.

Base (run base-1)
-----------------

Release 1.2 (commit 370f93a) was cloned and built with ``make final views
THREADS=14`` under an empty HOME, 07:15 to 08:21 UTC (66 min). Release-7 ran
at 14 threads and the stage stamps carry the count, so the base is built at
14 threads everywhere (the Makefile's default is now 14). ``signoff run
signoff/ble_capture.toml --only slack,power,size,placement`` in a folder of
its own printed release-7's figures to the last digit::

    setup_slack_ns=0.15848 hold_slack_ns=0.021745 power_mw=106.34
    synth_cells=63039 placed_cells=89915
    report.json: cell_area_um2 1578168.7488 (1,578,169 um2)

Release-7 recorded no hashes. The base's are kept in
eco/counter_hold/base.sha256, and ``make counter-hold`` stops unless its
base gives them again::

    7bad3dd3...cf657  build/synth/ble_capture.v
    4d8c6e5f...6f  build/final/ble_capture.def
    7c2e92e6...87  build/final/ble_capture.v
    8f5c05f1...7e  build/final/ble_capture.gds

A copy of the list with one digit changed made ``sha256sum -c`` exit 1
("1 computed checksum did NOT match"). The release run from a clean clone,
which must meet the same hashes, has not been made yet.

The change
----------

The patch (eco/counter_hold/function.patch) adds the register counter_hold
to the register file's staging block, loaded from command_data[2] on a CTRL
write and cleared by the core reset, reads it back in CTRL bit 2, and ands
the counter clock gate's enable with its inverse. Synthesized alone, the
patched copy has 63,240 cells in Yosys's count against 63,049 for the base
(ABC maps the changed cones afresh); the sign-off figure is below.

The patch list (eco/counter_hold/patch.txt) uses seven cells of spare group
9 at x 343 to 391 um, y 404 to 454 um:

.. list-table::
   :header-rows: 1
   :widths: 26 12 30 32

   * - Cell
     - Pin
     - Net after the ECO
     - Stands for
   * - spare_9_flop_0
     - CLK, RESET_B, D, Q
     - clknet_5_0_0 (staging clock leaf), net12801, counter_hold_next,
       counter_hold
     - register u_regs.counter_hold
   * - spare_9_mux_0
     - A0, A1, S, X
     - u_regs._03706_ (command_data[2]), counter_hold, net12320 (no CTRL
       write), counter_hold_next
     - load on a CTRL write
   * - spare_9_and_or_0
     - A1, A2, B1, Y
     - u_regs._01035_ (read source 17), counter_hold, u_regs._01139_
       (read_value[2]), counter_hold_read_n
     - read-back
   * - spare_9_inverter_0
     - A, Y
     - counter_hold_read_n, counter_hold_read (now on u_regs._08849_/B)
     - read-back
   * - spare_9_inverter_1
     - A, Y
     - net24357 (old enable), counter_enable_n
     - counter enable
   * - spare_9_nor_0
     - A, B, Y
     - counter_enable_n, counter_hold, counter_enable_local
     - counter enable and not counter_hold
   * - spare_9_strong_buffer_0
     - A, X
     - counter_enable_local, counter_enable (now on the gate's GATE)
     - drives the 230 um to the gate

Tapped nets, input loads before and after (Liberty fanout limit 8)::

    clknet_5_0_0_u_regs.u_regs.staging_clk   6 -> 7
    net12801 (register file reset)          6 -> 7
    u_regs._03706_                          3 -> 4
    net12320                                3 -> 4
    u_regs._01035_                          3 -> 4
    u_regs._01139_                          1 -> 1  (loses _08849_/B)
    net24357                                1 -> 1  (loses the gate's GATE)

Function
--------

The specification (doc/interface.rst, CTRL and the counters' paragraph)
states which counts follow the old and the new value of counter_hold around
the write. The bench changes are in the patch: the regs run sets the bit with
traffic running, reads all fourteen counters twice with a cut ring frame and a
learner insert in between and finds them equal, clears it, and finds
RING_DROP and REC_SENT counting again and INSERT one lower than the model
(its event came while held); CTRL reads 0x307 after a write of all ones. The
core resets run sets the bit before the reset and finds CTRL back at 0x3,
every counter at 0 and RING_DROP counting again. ring_tb checks the cycle
rule against a reference in the bench, across the set and the clear. A copy
whose hold reaches the counters one cycle late fails there ("read 0012: data
bytes 47000000, expected 46000000").

For release 1.2's own behaviour, the core resets run now also resets the
core with PKT_DROP at 8 and packets still in the air and reads every counter
as 0. A copy of the RTL without the counters' reset fails it ("PKT_DROP reads
8 right after a core reset").

The twelve top-bench runs took 24.2 and 24.1 s together on the patched
sources and 24.5 and 24.0 s on the base (signoff's bench check at 4 jobs;
release 1.2's bench took 23.1 and 27.1 s the same way, and 37.5 s once on a
loaded machine). The limit is 40 s.

Mutants, in each configuration's own draw: 27 of 30 over all modules and 17
of 20 in control logic, on the base and on the patched sources alike.
Survivor 12 (counter_value never reset) is now caught by the core resets
run. The others:

- 3 and 8 lie inside dft40 and are invisible at the ports (runs/mutants-6.rst).
- 23 and 104 change only when the first sample after a flush arrives, 37.5 ns
  sooner for 104, inside the "about 330 ns" that the interface gives.
- 99 (u_learn.capturing never reset) is equivalent at the learner's ports.
  Every reader of capturing is gated by active, which is reset, and active
  rises only where capturing is cleared. A Yosys and abc pdr proof of a miter
  of the original and the mutated conn_learner, from zeros, with the reset
  free in every cycle and the clock gates taken as the plain clock, passed in
  77 s, and the same miter with a visible change failed in 3 s. The proof is
  not part of the repository.
- 110 (chunk link written on a drop) writes only the next pointer of the
  chunk that becomes the free list's tail, which the next append overwrites
  before anything reads it. An abc pdr proof with the packet-buffer SRAMs cut
  out ran out of its 20 minutes, and the signoff command's own proof was
  undecided too, so this rests on the argument.

The draw contains no mutant of the new logic, so ten hand-made mutants of it
were run against the regs and core resets runs: counter_hold reset to 1, not
reset, its load stuck at 0 or 1 or inverted, the hold term dropped from the
enable or inverted, and the read-back stuck at 0 or 1 were all caught. The
tenth, which drops the old !rst_n term from the enable, passed; that term is
not new logic, and the counters' asynchronous reset makes it invisible at the
ports.

Coverage: 97.065% of lines (2,447 of 2,521) and 94.449% of branches on the
patched sources, 97.062% and 94.449% on the base.

Rounds
------

Rounds 1 to 4 ran on the candidate build of d8c4112 while the base was being
rebuilt (its register file netlist is the same), rounds 5 to 8 on base-1.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Round
     - Change
     - Result
   * - counter-hold-1
     - every touched net routed again whole on Metal2 and Metal3
     - stopped before routing: 7 touched nets had wire on Metal4, one
       (read source 17) on Metal5
   * - counter-hold-2
     - touched nets keep their wires and are left to the router
     - the router rerouted them whole, 73 markers, DRT-0206 on net24357
   * - counter-hold-3
     - the path at each pin that leaves a net is cut out of its wire; a pin
       that joins a net gets a branch net to a port on one of its Metal2 or
       Metal3 segments; nets near new pins released with their guides
     - 7 markers; 7 released nets changed on Metal4 (the router took
       Metal4 for them)
   * - counter-hold-4
     - only nets on Metal1 to Metal3 released, new guides on those layers,
       the router held to Metal2 and Metal3
     - 11 markers, all at pins of groups 5 and 6 under tie nets that reach
       Metal4 and so stay held
   * - counter-hold-5
     - group 9, the nearest group whose four tie nets lie on Metal1 to
       Metal3, so they are routed again whole (base-1 from here on)
     - one real marker after 3 passes; the rest between a net and its own
       branch where the landing ran past a whole-segment port
   * - counter-hold-6
     - ports of 0.6 um in mid-segment, the held copy cut 0.3 um beyond
       them; shorts between a net and its own branch left, since they merge
     - one short between the command_data[2] branch and a held tie net of
       group 6, kept through 6 passes
   * - counter-hold-7
     - ports kept 5 um from spare cells; command_data[2] then has no port
       left and is routed again whole (its wire is on Metal1 to Metal3)
     - 0 markers, but 0.77 ns of slew at the gate's GATE against 0.75 ns
       (the NOR drove 318 um)
   * - counter-hold-8
     - spare_9_strong_buffer_0 drives the long wire
     - 0 markers, 0 slew or capacitance violations; kept

Round 8 (``make counter-hold``, 14 threads)::

    route: 0 markers (5 more between a net and its own branch), 0 unrouted nets,
           0 held nets with other wires, 0 released nets changed on the held layers
    route: 2 of 95 released nets rerouted: net22142 u_pfb._09206_
    held layers: 11 touched nets, 0 with other paths on Metal4 and above
    fill after: Metal1 15522 Metal2 11602 Metal3 10482 Metal4 58835 Metal5 38512 TopMetal1 26187
    timing: setup WNS 0.1585 ns (slow), hold WNS 0.0218 ns (fast)
    timing: slew violations 0, capacitance violations 0

The stage took 10 min 25 s (7 min 43 s to the route's end, 2 min 9 s of
extraction and timing, then the GDS and pictures).

Nets rerouted and wire added
----------------------------

Eighteen nets were routed or extended, and the router moved two released
nets. Wire length, base to ECO (um):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Net
     - Base
     - ECO
     - Added
     - How
   * - counter_hold, counter_hold_next, counter_hold_read,
       counter_hold_read_n, counter_enable, counter_enable_local,
       counter_enable_n
     - 0
     - 834.7
     - 834.7
     - new
   * - clknet_5_0_0 (staging leaf)
     - 92.1
     - 199.2
     - 107.1
     - branch
   * - net12320
     - 130.3
     - 355.3
     - 225.1
     - branch
   * - net12801 (reset)
     - 112.1
     - 228.7
     - 116.7
     - branch
   * - net24357 (old enable)
     - 116.6
     - 406.1
     - 289.5
     - branch, GATE via cut
   * - u_regs._01035_
     - 158.0
     - 290.2
     - 132.2
     - branch
   * - u_regs._01139_
     - 4.4
     - 194.8
     - 190.4
     - routed again
   * - u_regs._03706_
     - 19.3
     - 356.4
     - 337.1
     - routed again
   * - four tie nets of group 9
     - 331.3
     - 196.5
     - -134.8
     - routed again
   * - net22142, u_pfb._09206_
     - 309.2
     - 305.4
     - -3.8
     - released, moved

In all 2,094 um of wire were added. The new wire lies on Metal1 to Metal3
and Via1 and Via2. The shapes of every touched net on Metal4 and above are
unchanged (the stage compares them), so are the held nets' wires and the
fill on Metal4, Metal5 and TopMetal1. The fill of Metal1 to Metal3 was
taken out and put in again on those layers alone (37,615 pieces before,
37,606 after).

New paths
---------

From the stage's own extraction (new_paths.rpt):

.. list-table::
   :header-rows: 1
   :widths: 36 32 16 16

   * - Through
     - To
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - counter_hold_next
     - spare_9_flop_0/D
     - +3.742
     - +0.207
   * - counter_hold
     - the gate's GATE (setup), spare_9_flop_0/D (hold)
     - +4.824
     - +0.207
   * - counter_hold_read
     - rsp_rdata[2]/D
     - +0.378
     - +0.366
   * - counter_enable
     - the gate's GATE
     - +2.113
     - +0.598

Hold on the new register needed no pad. Its clock leaf runs after the
command register's, but the load multiplexer and 47 um of wire give it
0.207 ns at the fast corner.

Own checks on the ECO's database
--------------------------------

``check_floorplan.py build/counter_hold/final/ble_capture.odb --patch
eco/counter_hold/patch.txt`` passed: 7 used spares, all listed, the flop
standing for u_regs.counter_hold, every unused spare input on its tie.
tests/scan/unlisted_spare.py, which drops the flop from a copy of the list,
saw the check fail ("FAIL every used spare in the patch list: 7 used, 1 not
listed").

Sign-off of the ECO (run candidate-2)
-------------------------------------

``make signoff`` in the working build of 6f26e08 (base-1 plus
counter-hold-8), 10:06 to 11:18 UTC: the signoff command on
signoff/counter_hold.toml, then the own checks on the ECO's database::

    PASS  frozen       16 of 16 items passed, 349 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  drc          3 of 3 items passed, 4210 s
    PASS  goals        7 of 7 items passed, 0 s
            note: nets_rerouted = 21, with no bound
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for counter_hold: run once with --record, and commit it
    SIGNOFF FAIL counter_hold (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every other check passed: lock, design, bench, gatesim, coverage, mutants,
rtl, structure, crossings, placement, macros, grid, routing, antenna, power,
ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and size. The record then got its counter_hold rows with
``signoff run signoff/counter_hold.toml --only
bench,size,placement,routing,power,slack,exceptions,constrained --record`` on
the same build (runs/signoff.csv); the release run must compare against them
and pass. Own checks: four_state, unit_12_cycle (patched sources),
long_life, floorplan_scan, scan_shift, clock_layers and clock_skew PASS;
placed_density FAIL with 111 squares, as in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2 (release-7)
     - ECO (candidate-2)
   * - cells_added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
   * - nets_rerouted
     - n/a
     - 21
   * - func setup slow / typical / fast, ns
     - +0.1585 / +1.9144 / +2.5694
     - +0.1585 / +1.9142 / +2.5689
   * - func hold slow / typical / fast, ns
     - +0.1024 / +0.0611 / +0.0218
     - +0.1024 / +0.0611 / +0.0218
   * - shift setup slow, hold fast, ns
     - +17.403, +0.0217
     - +17.403, +0.0217
   * - clock-pin slew at typical (clocks check)
     - 59.8 ps
     - 59.2 ps
   * - core_clk skew slow / fast (own check)
     - 0.323 / 0.137 ns
     - 0.323 / 0.137 ns
   * - core_clk latest insertion slow / fast
     - 2.571 / 1.162 ns
     - 2.571 / 1.162 ns
   * - power_mw (sustained workload)
     - 106.34
     - 106.34
   * - IR drop VSS
     - 0.17% (2.09 mV)
     - 0.174% (2.088 mV)
   * - cell_area_um2
     - 1,578,169
     - 1,578,169
   * - synth_cells
     - 63,039
     - 63,230 (the patched RTL synthesized alone)
   * - mutants, all / control
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - placed density (own check)
     - 111 squares
     - 111 squares (no cell moved)

Release-7's clock-pin slew of 59.8 ps is the flow's figure after its ECO;
59.2 ps is the signoff command's clock_slew_ps on the ECO's database. The
synth_cells figure is 191 cells over release 1.2's, not "within a few": it
counts the copy synthesized alone, whose changed cones ABC maps afresh,
while the layout keeps release 1.2's 89,915 placed cells.

Repeat and hand-off (run counter-hold-9)
----------------------------------------

After candidate-2 the netlists and the abstract are written in the timing
session (the ECO session's netlist still listed the five branch ports that
it had removed, and ``make handoff`` failed its read-back on it). The stage
ran again from base-1 in a second build folder at 14 threads: its database,
DEF, GDS and SPEF have the same SHA-256 as candidate-2's (odb fe568dcf...,
GDS a41a78ea...), so the sign-off above holds for it. ``make handoff
FINAL=build/counter_hold/final HANDOFF_RUN=counter-hold-9`` built every view
and each read back. Against release 1.2's views: the abstract is the same
file, the Liberty views have the same arcs with values at most 0.11 ps
apart, the netlist has the same 201,228 instances and seven new nets, and the
GDS differs on Metal1 to Metal3, Via1 and Via2 only (the frozen check holds
Via3 to TopMetal2 and the base layers).
