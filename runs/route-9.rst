route-9: new trunk, front guides, shared ties and the ECO stage
=================================================================

route-9 is the frozen RTL of commit bf9a8c8 through the flow of this
session: the floorplan and global placement of density-1 (front guide over
three quarters of the tag column, shared tie cells), the clock trunk of
trunk-1 (repeaters about 1,000 um apart, balance to a fixed target), the
clock-trunk diodes ahead of global routing (clock-layers-1), global-route
repair to margins of 45% and 0.2 ns, rebuffer chains taken out after
setup repair, the shift hold stage on the tree stage's clock wire estimate,
and the ECO stage of eco-2. Synthesis was route-8's (same RTL, script and
setup files, so the stage's hashes matched and it did not rerun). The
stages ran with 8 threads.

Two tries stopped early
-----------------------

The first try reached global routing with -0.555 ns after repair. Its
worst path, u_dft8.q0 to u_dft8.pair_re, ran through 38 sg13g2_buf_1 in
series (rebuffer24222 to rebuffer24259, 4.8 ns) that the clock-tree stage's
setup repair had strung on it::

    1     0.005    0.045    0.119    9.194 ^ rebuffer24229/X (sg13g2_buf_1)
    1     0.006    0.050    0.119    9.314 ^ rebuffer24228/X (sg13g2_buf_1)

flow/rebuffer_chains.tcl now takes runs of four or more out after setup
repair at the tree and global-route stages. On that tree-stage database the
worst slack went from -1.01 to -0.10 ns. The run was stopped and restarted
at the tree stage.

The second try left -0.499 ns of shift hold (fast) after the shift hold
stage, on scan_in into u_regs registers, with 455 delay cells. Its clock
path read the trunk 0.45 to 0.64 ns a segment, because that stage estimated
clock wires with the platform's mixed figure, while the tree stage and the
extraction read 0.18 to 0.33 ns. With the tree stage's Metal4 and Metal5
estimate the stage found -0.057 ns before padding and needed 62 cells. It
was restarted at the shift hold stage.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Notes
   * - Placed
     - -0.15 / -1.14
     - -0.63 (ideal clocks)
     - 107 squares of 20 um over 90% cell density (route-8: 393)
   * - Clock tree, after repair
     - -0.100 / -0.4
     - +0.030
     - groups 2.080 to 2.201 ns estimated, target 2.139 ns; 38 rebuffer cells taken out
   * - Shift hold stage
     -
     - -0.035 (fast), +0.083 (slow)
     - 62 delay cells between the trees (route-8: 348)
   * - Global route, after repair
     - -0.006 / 0.0
     - +0.092
     - overflow 0; 2,296 clock-trunk diodes; 12 rebuffer cells taken out
   * - Detailed route
     -
     -
     - no marker after the sixth iteration (44 min); 29 nets over the antenna ratio
   * - Before the ECO, extracted
     - +0.017 / 0
     - +0.013
     - 19 slew pins, 0 SRAM loads, 29 antenna nets
   * - After the ECO, extracted
     - +0.019 / 0
     - +0.012
     - 37 driver buffers, 30 diodes; 0 slew pins, 0 loads; 0 router markers, no clock wire changed

The final stage's report equals the ECO's last figures: setup +0.019 ns
(slow, maximum RC), hold +0.012 ns (fast, minimum RC), and no pin over its
slew or load limit in the flow's check.

Sign-off, first part
--------------------

``signoff run signoff/ble_capture.toml --only
slack,electrical,antenna,routing,lvs,clocks -j 3`` ran beside the whole run,
which started at the same time and takes about two hours. Both read the
pending rows of commit 2deca6a, which no longer listed slew and load.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func
     - +0.0188 / +1.5168 / +2.3029
     - +0.0576 / +0.0356 / +0.0122
   * - shift
     - +17.485 / +18.093 / +18.366
     - +0.0576 / +0.0355 / -0.0152

Recovery is met by 3.366 ns (func, slow) and removal by 0.144 ns (shift,
fast). routing (6 of 6) and clocks (22 of 22) pass. The tool's lines for
what failed::

    FAIL  antenna      1 of 2 items passed, 89 s
            fail pending/nets: nothing fails under the pending row ble_capture:antenna:nets: remove the row
    FAIL  electrical   17 of 19 items passed, 464 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_demod.u_cs1.u_macro/A_DOUT[21] 64.74 fF (at most 64)
    FAIL  slack        41 of 42 items passed, 464 s
            fail hold/shift/fast_1p32V_m40C: -0.015211 ns (at least 0), u_ring.ring_up$_DFF_PN0_/Q to u_regs.u_sync_ring.meta$_DFF_PN0_/D; 1 of 26916 endpoints miss

The antenna check found no net over the ratio: the ECO's 30 diodes cleared
all 29, and only the pending row failed, which is removed since.

The shift hold miss runs from the ring tree into a core synchronizer's
first stage. The shift hold stage had put a delay cell on the ring
register's output (shift_hold_43, sg13g2_dlygate4sd3_1), and the global-route
repair, which times func only, swapped it for an sg13g2_buf_2 (1 of the 62
pads). The pads are dont-touch from the next commit on; route-9 itself ran
without that.

The SRAM output u_demod.u_cs1.u_macro/A_DOUT[21] drives 64.74 fF, 62.1 fF of
it the wire to its read register. report_net on the flow's SPEF gives the
same 64.7 fF, but the flow's capacitance check, with which the ECO picks
SRAM outputs at a 10% margin, did not report the pin, so it got no buffer.

Own checks
----------

Measured on the final database with the final stage's SPEF, before the
whole run ended (with sign-off's SPEF the figures are the same):

* insertion delay and skew (flow/report_clock_skew.py): core_clk latest
  2.495 ns at slow (mean 2.399, earliest 2.161), skew 0.334 ns; 1.133 ns and
  0.212 ns at fast; smp_clk 2.362 ns and ring_clk 2.265 ns at slow. PASS.
* clock layers (flow/check_clock_layers.py on the detailed-routed database;
  the ECO changes no clock wire): 225 pieces on Metal2 and Metal3, up to
  37.6 um (route-8: 254 pieces, up to 189.3 um). FAIL.
* placed density (flow/check_density.py): 107 squares over 90%, worst
  100% at x 560 um, y 180 um. FAIL.

Hand-off: ``make handoff HANDOFF_RUN=route-9`` built every view from the
final database and read each back. doc/integration_tables.rst is
regenerated from it.

Pictures: runs/route-9-units.png (cells by unit, clock trunk),
runs/route-9-routed.png and runs/route-9-congestion.png (global route, no
overflow).

The whole run
-------------

``signoff run signoff/ble_capture.toml -j 8 --record`` (runs/signoff.csv),
then tests/own_checks.sh, the same as ``make signoff`` with ``--record``,
took 5,614 s for sign-off (the DRC decks 5,598 s) after the final stage and
the views::

    SIGNOFF FAIL ble_capture (not signed off): 26 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The three failures are those of the first part above, with the same
figures. Everything else passed: lock, design, size, bench (80 Msps
sustained), placement, structure, grid, coverage (95.9% of lines, 93.6% of
branches), crossings, parasitics, corners, equiv, power (139.4 mW), exceptions,
constrained, clocks, sdc, routing, macros, gatesim, ir, lvs (12 of 12),
mutants (26 of 30, 16 of 20), rtl, drc and goals. DRC ran 862 KLayout rules
with no marker (density is not checked by sign-off). IR drop is 0.11%
(1.30 mV) on VDD and 0.12% (1.39 mV) on VSS.

.. list-table::
   :header-rows: 1

   * - Check
     - route-8
     - route-9
   * - slack
     - met everywhere (shift hold +0.0007 ns)
     - one shift hold endpoint at fast, -0.0152 ns
   * - electrical
     - 41 slew pins, 2 SRAM outputs
     - 0 slew pins, 1 SRAM output (64.74 fF)
   * - antenna
     - 17 nets
     - 0 nets
   * - func setup, slow (ns)
     - +0.0613
     - +0.0188
   * - func hold, fast (ns)
     - +0.0287
     - +0.0122
   * - insertion delay at slow (ns)
     - 3.119
     - 2.495
   * - IR drop VDD / VSS
     - 0.14% / 0.12%
     - 0.11% / 0.12%
   * - cell area routed (mm2)
     - 1.599
     - 1.566

Own checks (tests/own_checks.sh, with sign-off's parasitics): four-state,
both 12-cycle benches, long-life view, floorplan and scan, the scan shift of
all 8 chains and skew and insertion delay pass (the same insertion figures
as above, 2.495 ns at slow); placed density (107 squares) and clock layers
(225 pieces) fail.
