release-12: make signoff of d1b1d4f, release 1.6
=================================================

``make signoff`` ran from a clean clone of d1b1d4f beside the locked
limits, with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and
PYTHON_EXE set, from 21:14:01 UTC on 2026-12-24, at the default of 14
threads. Against release-11 (runs/release-11.rst) the design changes only
in the ring node's receive byte position, which lost its reset
(runs/ring-reset-1.rst). The block was laid out again by the same flow,
not by a metal-only ECO on release-11. The change would fit one (three
reset pins tied high), but an ECO's release rebuilds release-11's database
before it, so it takes as long as a new run, and it would keep
release-11's layout with its failed parasitics check. The flow reached the
final database at 22:17 (placement 21:20, tree 21:26, global route 21:40,
route 22:03, ECO 22:13). The signoff command ran from about 22:23 to 23:50
(its DRC decks took 4,995 s), and ``make signoff`` ended at 23:50:55 with
an error, after 2 h 37 min in all.

The flow's own reports::

    cts:   after repair:   setup WNS -0.130 ns, TNS -0.8 ns (slow), hold WNS 0.030 ns (fast)
    grt:   after repair:   setup WNS -0.034 ns, TNS -0.0 ns (slow), hold WNS 0.099 ns (fast); overflow 0
    route: Number of violations = 0
    eco:   before: setup WNS -0.038 ns, TNS -0.1 ns (slow), hold WNS 0.028 ns (fast)
    eco:   setup repair to 0.2 ns: setup WNS 0.205 ns, TNS 0.0 ns (slow), hold WNS 0.028 ns (fast)
    eco:   edit: 10 antenna diodes, 1 pins on clock nets left {u_learn.end_hit\[0\]$_DFF_PN0_/CLK}
    eco:   after: setup WNS 0.125 ns, TNS 0.0 ns (slow), hold WNS 0.028 ns (fast)
    eco:   antenna: 1 nets over the ratio after the last round; sign-off's antenna check will fail
    clock-pin slew at typical (extracted): worst 83.5 ps at u_dft.g_column[4].value_re[1][7]$_DFF_P_/CLK; 0 of 13193 pins over 150 ps

The signoff command::

    FAIL  antenna      0 of 1 items passed, 94 s
            fail nets: 1 nets break an antenna rule: clknet_5_12__leaf_core_clk_spine_6_north on Metal2
            at u_learn.end_hit[0]$_DFF_PN0_/CLK (ratio 213.54, at most 200.00)
    OPEN  parasitics   0 of 3 items passed, 246 s
            fail slow_1p08V_125C: 1 of 88012 loaded nets have no or partial parasitics (unrouted or open?):
            spare_9_tie_low_1_net [open: tool: ...]
    PASS  slack        42 of 42 items passed, 258 s
    PASS  gatesim      24 of 24 items passed, 705 s
    PASS  mutants      2 of 2 items passed, 943 s
    PASS  lvs          12 of 12 items passed, 976 s
    PASS  rtl          7 of 7 items passed, 981 s
    PASS  drc          3 of 3 items passed, 4995 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL ble_capture (not signed off): 28 passed; failed: antenna; open: parasitics; not applicable: frozen, rebuilt, levels, faults

Antenna
-------

The ECO leaves a pin on a clock net over the ratio, because it holds every
clock wire through its route. No earlier release had such a pin, and this
one is on a leaf net, which carries no clock rule. The flow was changed
after this run so that a leaf pin gets a diode and its net is routed again
with the edit (runs/antenna-clock-1.rst). On a copy of this build, the
changed ECO left no antenna net and the antenna check passed. The change is
not in release 1.6.

Parasitics
----------

The check's extraction again leaves one tie-low net of a spare group in
two pieces, spare_9_tie_low_1_net this time (spare_47_tie_low_1_net in
release-11, which is whole here). The 'tool:' row in signoff/pending covers
the check, so it is open and not failed. The routing check and LVS pass,
and the own check net_pieces found all 84,870 routed nets in one piece, this
one included.

Own checks
----------

tests/own_checks.sh ran after the signoff command::

    PASS four_state
    PASS unit_12_cycle
    PASS long_life
    PASS floorplan_scan
    FAIL placed_density (see build/own/placed_density.log)
    PASS scan_shift
    PASS clock_layers
    PASS clock_skew
    PASS net_pieces

The placed density has 133 squares of 20 um over 90%, worst 100.0% at x
840 um, y 680 um. The scan shift put 3,360 cycles through all 8 chains
without a wrong bit. The core_clk skew is 0.311 ns at slow and 0.177 ns at
fast, and the latest insertion delay 2.629 and 1.176 ns (mean 2.461 and
1.095 ns). Static IR drop is 1.22 mV on VDD and 1.80 mV on VSS. The
four-state check at d1b1d4f does not yet hold the ring byte position to a
known value. That check came in the next commit and passes on the same RTL.

Setup margin
------------

Setup at slow is +0.125 ns, against +0.105 ns in release-11 and the
0.143 ns aimed at. The ECO repaired to +0.205 ns on its own extraction, and
the routed result reads about 0.08 ns less, as in release-10 and
release-11. No attempt on the margin was made in this release.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-11 (f2804b3)
     - release-12 (d1b1d4f)
   * - signoff command
     - FAIL, 28 passed (parasitics, record)
     - FAIL, 28 passed (antenna; parasitics open)
   * - synth_cells
     - 63,405
     - 63,402
   * - cell_area_um2
     - 1,591,534
     - 1,594,413
   * - power_mw
     - 106.77
     - 107.10
   * - func setup slow / typical / fast, ns
     - +0.1053 / +1.9639 / +2.5953
     - +0.1255 / +1.9590 / +2.5951
   * - func hold slow / typical / fast, ns
     - +0.1110 / +0.0616 / +0.0290
     - +0.1111 / +0.0606 / +0.0277
   * - shift setup slow, hold fast, ns
     - +17.505, +0.0290
     - +17.483, +0.0278
   * - clock-pin slew at typical
     - 79.6 ps
     - 83.5 ps
   * - wire length
     - 5.463 m
     - 5.480 m
   * - IR drop VDD / VSS
     - 1.08 / 1.66 mV
     - 1.22 / 1.80 mV
   * - core_clk skew slow / fast
     - 0.288 / 0.123 ns
     - 0.311 / 0.177 ns
   * - placed density squares over 90%
     - 133
     - 133

Record and hand-off
-------------------

``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained --record``
on a hard-linked copy of this build, checked out at d1b1d4f, wrote
runs/signoff.csv. The run's record check had passed against release-11's
rows. ``make -k -o build/final/ble_capture.gds handoff HANDOFF_RUN=release-12``
on the same copy wrote the hand-off views and read each of them back. The
GDS, the abstract, the Liberty views, both netlists and both SDC files read
back (201,037 instances, 95 pins in the abstract). Each of the three SPEF
files failed its read-back on the split net::

    handoff_read: FAIL 4 loaded drivers not annotated by ble_capture_slow.spef, such as spare_9_tie_low_1/L_LO

so no MANIFEST.txt was written. doc/integration_tables.rst was taken from
that hand-off.

Not checked in this run: ``signoff run --release``, which is not run while
an item is open, and the four-state check of the ring byte position, which
came after d1b1d4f.
