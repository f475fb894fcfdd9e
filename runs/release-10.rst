release-10: make signoff of 96fd46e, release 1.4
=================================================

``make signoff`` ran from a clean clone of 96fd46e beside the locked
limits, with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and
PYTHON_EXE set, from 05:39:10 UTC on 2026-12-24, at the default of 14
threads. Against release-9 (runs/release-9.rst) the only change to the
design is the byte-marker delay of the demodulator, which now starts from
pk_byte_valid (runs/rtl-pairing-1.rst). The flow reached the final
database at 06:49 (placement 05:45, tree 05:53, global route 06:10, route
06:32, ECO 06:46). The signoff command ran from about 07:12 to 08:09 (its
DRC decks took 4,348 s), and ``make signoff`` ended at 08:09:24 with an
error from the own checks, after 2 h 30 min in all.

The flow's own reports::

    cts:   leaf slew target 200 ps at slow: 0 drivers sized up, 0 far leaves split, 0 emptied leaf drivers removed, 0 clock pins still over
    grt:   after repair: setup WNS 0.073 ns, TNS 0.0 ns (slow), hold WNS 0.096 ns (fast); overflow 0
    route: 0 violations
    eco:   after: setup WNS 0.110 ns, TNS 0.0 ns (slow), hold WNS 0.054 ns (fast)
    clock-pin slew at typical (extracted): worst 86.2 ps at u_dft.g_column[0].value_im[4][15]$_DFF_P_/CLK; 0 of 13189 pins over 150 ps

The signoff command::

    PASS  gatesim      24 of 24 items passed, 456 s
    PASS  mutants      2 of 2 items passed, 656 s
    PASS  rtl          7 of 7 items passed, 716 s
    PASS  lvs          12 of 12 items passed, 781 s
    PASS  drc          3 of 3 items passed, 4348 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=106.85 period_ns=7.142 setup_slack_ns=0.10957 hold_slack_ns=0.053761 ...
    SIGNOFF PASS ble_capture: 30 passed; not applicable: frozen, rebuilt, levels, faults

The rtl check, which failed on release-9, passes with 7 of 7 items. The
DRC decks find no marker. The Metal2 notch of release-9 belonged to that
run's routing, which this run replaced, and no new one appeared. The
record check compared the new figures with release-9's rows.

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

The placed density has 134 squares of 20 um over 90%, worst 99.4% at x
1,800 um, y 180 um (release-9: 115, release-7: 111). No attempt on it was
made in this release. The scan shift put 3,358 cycles through all 8 chains
without a wrong bit. The core_clk skew is 0.292 ns at slow and 0.108 ns at
fast, and the latest insertion delay 2.592 and 1.151 ns. Static IR drop is
1.88 mV on VSS and 1.17 mV on VDD.

The top-level carrier_offset case (runs/demod-offset-3.rst) came after
this commit. ``signoff run --only gatesim`` with that bench (commit
9d1d962) on a hard-linked copy of this build passed 24 of 24 in 532 s.

Record and hand-off
-------------------

``signoff run --only bench,size,placement,routing,power,slack,exceptions,constrained --record``
on a hard-linked copy of this build, checked out at 96fd46e, wrote
runs/signoff.csv. ``make -o build/final/ble_capture.gds handoff
HANDOFF_RUN=release-10`` on the same copy wrote the hand-off views, and
every view read back (201,482 instances in both netlists, 95 pins in the
abstract, every loaded net annotated by each SPEF). The manifest reads
"96fd46e-dirty", because the copy held the newly recorded runs/signoff.csv.
doc/integration_tables.rst was taken from that hand-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-9 (2bda644)
     - release-10 (96fd46e)
   * - signoff command
     - FAIL, 28 passed (rtl, drc)
     - PASS, 30 passed
   * - synth_cells
     - 63,255
     - 63,198
   * - cell_area_um2
     - 1,589,971
     - 1,591,644
   * - power_mw
     - 106.65
     - 106.85
   * - func setup slow / typical / fast, ns
     - +0.1764 / +1.9773 / +2.6126
     - +0.1096 / +1.7175 / +2.4258
   * - func hold slow / typical / fast, ns
     - +0.0958 / +0.0489 / +0.0181
     - +0.1937 / +0.1073 / +0.0538
   * - shift setup slow, hold fast, ns
     - +17.513, +0.0181
     - +17.518, +0.0538
   * - clock-pin slew at typical
     - 105.9 ps
     - 86.2 ps
   * - wire length
     - 5.491 m
     - 5.473 m
   * - IR drop VDD / VSS
     - 1.16 / 2.04 mV
     - 1.17 / 1.88 mV
   * - placed density squares over 90%
     - 115
     - 134

Not checked in this run: the carrier_offset case in the bench and mutant
runs of the signoff command (it was run on RTL and gates afterwards, as
above), and ``signoff run --release``, which is not run while an own check
fails.
