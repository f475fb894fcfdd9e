release-4: make signoff of 59523dc from a clean checkout
========================================================

``make signoff`` ran from a clean clone of 59523dc (the RTL frozen at
25961cb and the flow of run cand2) with an empty HOME, only PATH, PDK_ROOT,
FLOW_HOME and PYTHON_EXE set, and the default of 8 threads, from 11:31 UTC
on 2026-12-22. The flow reached the GDS at about 14:20 and the signoff
command ran from 14:28 to about 17:04 (its DRC decks took 9,337 s). It is
not a release: the committed runs/signoff.csv still held route-9's figures,
and its verdict is::

    FAIL  antenna      0 of 1 items passed, 132 s
            fail nets: 1 nets break an antenna rule: u_match._03004_ on Metal2 at u_match._22804_/A (ratio 212.90, at most 200.00)
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.19197, recorded as 0.018814 (within 0.143)
    SIGNOFF FAIL ble_capture (not signed off): 27 passed; failed: antenna, record; not applicable: lock, frozen, rebuilt, levels, faults

Lock had nothing to compare because the clone did not stand beside the
locked limits. Every other check passed, DRC (3 of 3 decks), LVS (12 of 12),
clocks (22 of 22), electrical (19 of 19), slack (42 of 42), IR, power
(139.3 mW), gatesim, mutants and coverage among them.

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

These slack figures are from the record run on a copy of this build (below);
the flow's own extracted figures after the ECO were +0.192 ns setup and
+0.027 ns hold. Setup at slow is above the 0.143 ns aimed at. The worst
setup path is now an SRAM read (u_demod.u_cs0 A_DOUT[12] to
u_demod.read_word[12]). The worst clock-pin slew at typical was 94.6 ps
after the tree, 85.2 ps after routing and 88.4 ps after the ECO
(u_dft.g_lane[1].lane[6][18]), against 150 ps.

Flow figures: 63,089 cells after synthesis (sign-off's synth_cells 63,079);
setup -0.349 ns after the tree's repair, +0.006 ns after the global-route
repair (88 rebuffer cells taken out of chains, overflow 0); 75 delay cells
between the trees; detailed routing 26,698, 6,733, 6,068, 101, 2, 0
markers; 5,255,545 um of wire.

Own checks, by hand on the clone at 15:20 while the signoff command ran
(``make signoff`` runs them again at its end): four_state, unit_12_cycle,
long_life, floorplan_scan, scan_shift (8 chains, 3,340 cycles), clock_layers
(Metal4 71,981 um, Metal5 102,124 um) and clock_skew PASS; placed_density
FAIL with 133 squares over 90%, worst 100% at x 1,460 um, y 680 um.

Antenna
-------

The ECO's antenna rounds put a diode beside u_match._22804_ in rounds 1, 2
and 3, and the check after the third still read 212.90 on Metal2. The
report shows why: at Metal3 and above the gate's allowed ratio is 149,196,
so the diodes are counted there, but at Metal2 it stays 200. The router
joined the three diodes to the net only through Metal3, so the Metal2 run
that ends at the gate sees no diode. More diodes beside the gate cannot
fix this. The make target also let the rounds end with the net still
open, so the failure first showed at sign-off. A fix (a buffer with a
larger input gate in front of the gate, or the net routed again with the
diode joined on Metal2, and a stop of the ECO target when a net is left)
was not written or tried.

Record
------

``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained
--record`` ran on a copy of this build's files and renewed runs/signoff.csv
(commit 0c3dc46). The record check of a run of that commit compares with
these figures.

Hand-off
--------

``make -o build/final/ble_capture.gds handoff HANDOFF_RUN=release-4`` ran
on the same copy and read back every view. doc/integration_tables.rst was
not regenerated from it.
