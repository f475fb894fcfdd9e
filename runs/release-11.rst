release-11: make signoff of f2804b3, release 1.5
=================================================

``make signoff`` ran from a clean clone of f2804b3 beside the locked
limits, with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and
PYTHON_EXE set, from 15:27:35 UTC on 2026-12-24, at the default of 14
threads. Against release-10 (runs/release-10.rst) the design changes only in
the event toggles of SMP_LOST and RING_DROP, which the core reset now clears
through two new reset synchronizers (runs/ring-drop-2.rst). The flow reached
the final database at 16:38 (placement 15:33, tree 15:39, global route
15:54, route 16:18, ECO 16:34). The signoff command ran from 16:43 to about
18:10 (its DRC decks took 5,161 s), and ``make signoff`` ended at 18:12:37
with an error, after 2 h 45 min in all.

The flow's own reports::

    cts:   after repair:   setup WNS -0.123 ns, TNS -0.7 ns (slow), hold WNS 0.030 ns (fast)
    grt:   after repair:   setup WNS 0.011 ns, TNS 0.0 ns (slow), hold WNS 0.100 ns (fast); overflow 0
    route: Number of violations = 0
    eco:   before: setup WNS -0.150 ns, TNS -0.3 ns (slow), hold WNS 0.029 ns (fast)
    eco:   setup repair to 0.2 ns: setup WNS 0.202 ns, TNS 0.0 ns (slow), hold WNS 0.029 ns (fast)
    eco:   after: setup WNS 0.105 ns, TNS 0.0 ns (slow), hold WNS 0.029 ns (fast)
    clock-pin slew at typical (extracted): worst 79.6 ps at u_dft.g_column[4].value_re[3][6]$_DFF_P_/CLK; 0 of 13193 pins over 150 ps

The signoff command::

    FAIL  parasitics   0 of 3 items passed, 224 s
            fail slow_1p08V_125C: 1 of 87833 loaded nets have no or partial parasitics (unrouted or open?): spare_47_tie_low_1_net
    PASS  crossings    14 of 14 items passed, 226 s
    PASS  slack        42 of 42 items passed, 236 s
    PASS  gatesim      24 of 24 items passed, 533 s
    PASS  rtl          7 of 7 items passed, 844 s
    PASS  lvs          12 of 12 items passed, 911 s
    PASS  drc          3 of 3 items passed, 5161 s
    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 272, recorded as 260 (within 0.02)
    SIGNOFF FAIL ble_capture (not signed off): 28 passed; failed: parasitics, record; not applicable: frozen, rebuilt, levels, faults

Two checks failed.

Parasitics
----------

The extraction that the check runs (OpenRCX with the kit's rules) writes
spare_47_tie_low_1_net as two resistor networks that do not meet. One holds
the tie cell, the spare buf_4 and the spare nor2. The other holds the three
inputs of the spare o21ai and the xor2 and mux2 inputs. The router's wire
has four Metal2 segments and a Via1 down to the o21ai's A2 pin meeting at
x 2,429.76 um, y 633.36 um, and the network leaves the 0.84 um of Metal2
between that point and the Via2 above it joined to one side only. The flow's own extraction of the
ECO database (build/eco/after.spef) shows the same two pieces, and nothing
in the flow reads it for this.

The net is whole in the layout. The routing check passes 6 of 6 and LVS 12
of 12. A new own check, flow/check_net_pieces.py, joins the routed shapes of
every net by layer, vias and pin shapes and found all 84,655 routed signal
nets of this database in one piece, this one included. Moved 4.8 um to the
east in a copy of the database, the tie cell left the same net in two pieces
and the check failed (``FAIL 84654 of 84655 nets in one piece``, exit
status 1). The net ties spare inputs low and lies on no timing path.

The failure is listed in signoff/pending as a 'tool:' row, with the own
check standing in. It was added after this run, so the run's verdict stays
FAIL. A flow step that reads its own extraction and routes such a net again
does not exist yet.

Record
------

runs/signoff.csv held release-10's rows. excepted_endpoints rose from 260
to 272, more than the check's 2%. The change adds two reset synchronizers
and two flops on their outputs, all behind core_rst_n, whose maximum delay
is an exception. The 12 endpoints were not listed one by one. The
other 15 figures were within it. The rows were then recorded from this
build, as below.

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

The placed density has 133 squares of 20 um over 90%, worst 100.0% at x
840 um, y 180 um (release-10: 134). The scan shift put 3,360 cycles
through all 8 chains without a wrong bit. The core_clk skew is 0.288 ns at
slow and 0.123 ns at fast, and the latest insertion delay 2.586 and
1.168 ns. Static IR drop is 1.08 mV on VDD and 1.66 mV on VSS. The
net_pieces check did not exist at f2804b3. It was run on this database
afterwards, as above.

Setup margin
------------

Setup at slow is +0.105 ns, short of the 0.143 ns (2% of the period) that
release 1.2 reached, and the shortfall is listed as open. The worst path
runs from u_dft.u_dft8.operand_im[4][1] to u_dft.u_dft8.pair_im[2][17],
with the launching flop's clock 0.23 ns later than the capturing one's.

The ECO repairs setup to 0.2 ns on its own extraction and reported
+0.202 ns, but the routed ECO database reads +0.105 ns. A rerun of the ECO's
edit session on a copy of this build, with the path reported after the
repair, showed the same path at +0.25 ns there. The difference lies on nets
that the repair did not change: u_dft._36939_/Y read 0.010 pF in the repair
and 0.017 pF in the extraction after the ECO, on an unchanged 59 um wire.
The likely cause is that the repair replaces the extracted parasitics of
the nets it visits with its placement estimate and keeps them, even where it
changes nothing. Its figure was optimistic by about 0.1 ns in release-10 as
well (+0.203 ns reported, +0.110 ns routed). Neither a
larger margin nor a second repair after the ECO's route was tried.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-10 (96fd46e)
     - release-11 (f2804b3)
   * - signoff command
     - PASS, 30 passed
     - FAIL, 28 passed (parasitics, record)
   * - synth_cells
     - 63,198
     - 63,405
   * - cell_area_um2
     - 1,591,644
     - 1,591,534
   * - power_mw
     - 106.85
     - 106.77
   * - func setup slow / typical / fast, ns
     - +0.1096 / +1.7175 / +2.4258
     - +0.1053 / +1.9639 / +2.5953
   * - func hold slow / typical / fast, ns
     - +0.1937 / +0.1073 / +0.0538
     - +0.1110 / +0.0616 / +0.0290
   * - shift setup slow, hold fast, ns
     - +17.518, +0.0538
     - +17.505, +0.0290
   * - clock-pin slew at typical
     - 86.2 ps
     - 79.6 ps
   * - wire length
     - 5.473 m
     - 5.463 m
   * - IR drop VDD / VSS
     - 1.17 / 1.88 mV
     - 1.08 / 1.66 mV
   * - placed density squares over 90%
     - 134
     - 133

Record and hand-off
-------------------

``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained --record``
on a hard-linked copy of this build, checked out at f2804b3, wrote
runs/signoff.csv. ``make -o build/final/ble_capture.gds handoff
HANDOFF_RUN=release-11`` on the same copy wrote the hand-off views, and
``make -k`` read back each of them. The GDS, the abstract, the Liberty
views, both netlists and both SDC files read back (201,327 instances, 95
pins in the abstract). Each of the three SPEF files failed its read-back
with the net above::

    handoff_read: FAIL 7 loaded drivers not annotated by ble_capture_slow.spef, such as spare_47_tie_low_1/L_LO

so no MANIFEST.txt was written. doc/integration_tables.rst was taken from
that hand-off.

Not checked in this run: ``signoff run --release``, which is not run while
an item is open, and the net_pieces check inside ``make signoff``. The
hand-off SPEF files carry the same split, so a chip-level timing run will
see the loads of spare_47_tie_low_1_net without parasitics.
