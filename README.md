# ble_capture

ble_capture is the 40-channel Bluetooth LE capture engine of a protocol-analyzer chip, built flat in
IHP SG13G2 with a 140 MHz core clock. Complex 8-bit samples arrive at 80 Msps on the RF receiver's
clock. A critically sampled polyphase filter bank (40 branches of 5 taps) and a 40-point
prime-factor DFT split the 2400 to 2480 MHz band into the 40 LE channels. One demodulator lane serves
every channel from state kept in SRAM, a link matcher checks each access address against a four-way
table of 256 links and predicts hops with Channel Selection Algorithm #1 or #2, a learner fills the
table from CONNECT_IND PDUs, and matched packets leave at the east end as timestamped records on a
32-bit valid/ready stream. Configuration and counters are reached over a daisy-chained register
ring. The block is a 5:1 strip, 4,322.88 x 876.96 um, with five SRAM macros in each of its two rows.

![Routed block, run release-6: macros grey, cells coloured by unit (west units blue, pfb_filter and dft40 green, demod orange, link_matcher red, conn_learner purple, record_builder brown), the core_clk trunk black](runs/release-6-units.png)

The specification is in doc/plan.rst (the design, memories bit by bit, clocking, floorplan and the
derived budgets) and doc/interface.rst (ports, ring frames, registers, records and the outcome
wherever requests meet). doc/integration.rst gives what the chip needs to place, feed and time the
block, and doc/design_review.rst keeps the reviews of the plan and of its changes.

## Status

**Not signed off.** Release 1.1 is commit 1e4ce2c, and its `make signoff` from a clean clone, run
release-6 (runs/release-6.rst), gave **SIGNOFF PASS** from the signoff command. The block is not
signed off because the own placed-density check still fails, as listed below. Release 1.0 (commit
ea94990, run release-3) also passed the signoff command, but only in that one build: a second clean
build of its commit failed the clocks check (runs/rebuild-1.rst), because synthesis did not repeat.

Since 1.0, every stage repeats bit for bit at the pinned thread count, whatever the checkout's path,
HOME or locale. Two clean clones of 65a9827 built equal files from the netlist to the GDS
(runs/repeat-3.rst), and the final stage now writes the SPEF without its time as well. The tree
stage holds clock-pin slew at typical to 88.4 ps, and the flow reports it after the tree, the route
and the ECO. The link-table result lands in registers beside the register file (RTL refrozen at
25961cb), and func setup at slow is +0.192 ns, above the 0.143 ns aimed at. The ECO puts a buffer in
front of a gate that its diodes miss on Metal2, which closed the antenna failure of release-4. The
top bench catches mutants 12, 105 and 111 (runs/mutants-9.rst, runs/mutants-10.rst). Figures are from
run release-6 of commit 1e4ce2c unless a row names another run.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock at slow, 1.08 V, 125 C, long-life derate | 7.142 ns, setup uncertainty 0.21 ns, cell derate 1.092 | func setup +0.192 ns at slow with maximum RC, +1.960 ns typical, +2.595 ns fast; the flow's own report after the ECO +0.192 ns | release-6, 1e4ce2c |
| Hold, slow and fast | uncertainty 0.05 ns | func +0.062 / +0.042 / +0.027 ns and shift +0.062 / +0.042 / +0.027 ns (slow, typical, fast) | release-6, 1e4ce2c |
| Recovery and removal | met | recovery +3.309 ns (func, slow), removal +0.208 ns (func, fast) and +0.228 ns (shift, fast) | release-6, 1e4ce2c |
| Scan shift | 25 MHz | shift setup +17.491 ns at slow; all 8 chains shift 3,340 cycles without a wrong bit (tests/scan/run.sh on the final database) | release-6, 1e4ce2c |
| Core skew, insertion delay | 0.6 ns, 3.0 ns | skew 0.317 ns at slow and 0.170 ns at fast; insertion delay 2.515 ns at slow (latest register, mean 2.353 ns), 1.112 ns at fast; smp_clk 2.297 ns, ring_clk 2.238 ns (flow/report_clock_skew.py with sign-off's parasitics) | release-6, 1e4ce2c |
| Clock-pin slew | 0.35 ns at slow; sign-off holds 150 ps at typical | worst 88.4 ps at typical after the ECO (94.6 ps after the tree, 85.2 ps after routing), u_dft.g_lane[1].lane[6][18]; clocks check 22 of 22 | release-6, 1e4ce2c |
| Sustained workload | 80 Msps accepted without loss | 80 Msps (bench_sustained_msps) | release-6, 1e4ce2c |
| Detection to link result | at most 12 core cycles | 8 cycles from the detection register to the response register, real matcher (tb/unit/lookup_path_tb.sv) | release-6 own checks (unit_12_cycle), 1e4ce2c |
| Size | 62,847 cells planned (the specification's 32,000 was an estimate) | 63,089 cells with the 10 macros after synthesis (the flow's count; sign-off's synth_cells 63,079); 1.573 mm2 of cell area (sign-off's cell_area_um2; size check PASS) | release-6, 1e4ce2c |
| Outline and starting utilization | die 4,322.88 x 876.96 um (3.79 mm2), 52% | as specified | release-6, 1e4ce2c |
| Max transition and load | 0.35 ns clock, 0.75 ns data, the Liberty's loads | no pin over its slew or load limit (electrical, 19 of 19) | release-6, 1e4ce2c |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes (6 of 6); every non-leaf clock net on Metal4 and Metal5 under the double-width rule (own check) | release-6, 1e4ce2c |
| Antenna ratio | the PDK's rules | no net over the ratio (antenna check PASS) | release-6, 1e4ce2c |
| DRC, LVS | no violation | DRC clean (3 of 3 decks, the SRAM macros checked as the kit's black boxes); LVS clean (12 of 12) | release-6, 1e4ce2c |
| Static IR drop | 3% per rail | 0.10% (1.18 mV) on VDD and 0.19% (2.31 mV) on VSS at 139.3 mW, fed at the 517 crossings of the chip's TopMetal2 straps | release-6, 1e4ce2c |
| Coverage | 90% of lines and branches | 97.1% of lines, 95.0% of branches | release-6, 1e4ce2c |
| Mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 90% (18 of 20) | release-6, 1e4ce2c |
| Placed density (own check) | no 20 um square over 90% | **133 squares** over 90%, worst 100% at x 1,460 um, y 680 um (release-3: 147) | release-6, 1e4ce2c |

Open, with the best figure and its cause (signoff/pending lists the first):

- Placed density: 133 squares of 20 um over 90% in the placed release-6 (release-3: 147), rows of scan flip-flops along the macro halos in the front stretch. Four attempts are recorded in runs/density-1.rst and
  runs/density-2.rst. Padded legalization reached 33 squares but made setup at global routing worse
  in both pairs of runs, so it is off.
- Mutants 4, 8 and 23 over all modules and 103 in control logic survive, and 108 is argued
  equivalent without a finished proof (runs/mutants-9.rst gives the reasons; the bars are met).
- The block is about twice the requirements' estimate of 32,000 cells; the specification's planned
  size is the measured 62,847 (runs/synth-1.rst).

Closed in release-6 (1.1): a repeatable build (synthesis sorted, GDS and SPEF written without
their time), clock-pin slew at typical, setup above 2% of the period, the antenna round that
release-4 failed, and mutant 105. Closed in release-3: the antenna ratio (the clock-trunk diodes
are set firm beside their pins, and the ECO checks antennas on a fresh read of the database, as
sign-off does) and the clock layers (the clock nets are routed first, alone on Metal4 and Metal5),
and DRC on a whole run. Closed in release-2: shift hold, the SRAM output load, and the grid and IR
checks. Closed before: insertion delay with trunk repeaters about 1,000 um apart
(runs/trunk-1.rst), slew by the ECO stage; the specification and its review tables
(doc/design_review.rst); the reference model and the committed cases; the whole RTL at full size;
nine unit benches and the skewed-synchronizer reset runs; the self-checking top bench; the
four-state reset check; constraints for func and shift with the long-life view (late cell derate
1.05 x 1.04 = 1.092); the flow from synthesis to GDS with macros, pins, guides and the clock
structure placed by query; the power grid; eight scan chains; the clock trees with the double-width
rule; the floorplan and scan check; and the hand-off views by `make handoff`, each read back.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with NumPy, and IHP SG13G2 in
$PDK_ROOT. The ORFS platform files in $FLOW_HOME are read in place for the cell views.

## Use

    make test                 # model self-tests, unit benches, skewed-synchronizer resets, four-state check
    make place                # synthesis to a placed database in build/place/ (and build/place/units.png)
    make cts                  # clock trees (build/cts/tree.rpt, timing.rpt)
    make hold                 # hold pads between the clock trees, timed in scan shift
    make grt                  # clock-trunk diodes, global routing, repair, antennas, congestion map
    make route                # fill cells, detailed routing of the clock nets, then of the rest
    make eco                  # slew, load and antenna fixes on the routed database, clock wiring held
    make final                # final database, netlists, SDC, SPEF scaled to each corner, the GDS
    make views                # Liberty views, one corner a session
    make handoff              # hand-off views in build/handoff, each read back, listed in MANIFEST.txt
    make signoff              # everything from a clean checkout, the signoff command and the own checks
    make scan-sim             # shift through every scan chain of the placed database
    signoff run signoff/ble_capture.toml --only lock,design,bench,mutants,coverage

`make test` is the test command that CI calls. `.ci/run` also runs the function checks above, the
flow through global placement, the early sign-off on the placed database, the floorplan and scan
check and the shift simulation. `make signoff` runs outside CI: it rebuilds every stage to the GDS,
runs `signoff run signoff/ble_capture.toml` in both modes and then tests/own_checks.sh (the four-state
check, the two 12-cycle unit benches, the long-life view in the constraints, the floorplan and scan
check, the placed cell density, the scan shift simulation, the clock-layer check and skew and
insertion delay), and prints a summary. Make `build/` a link to a scratch folder first if the
checkout should stay small.

The design is flat, so the timing that `signoff` reports is its flat timing.

## Release

| Release | Commit | Run | Signoff command | Own checks | Signed off |
| --- | --- | --- | --- | --- | --- |
| 1.0 | ea94990 | release-3 (runs/release-3.rst), 2026-12-21 | SIGNOFF PASS, 30 passed | placed_density FAIL (147 squares) | no |
| 1.1 | 1e4ce2c | release-6 (runs/release-6.rst), 2026-12-22 | SIGNOFF PASS, 30 passed | placed_density FAIL (133 squares) | no |

Release 1.0 is commit ea94990. `make signoff` ran once from a clean clone of it, with an empty HOME
and the default of 8 threads, as run release-3 (runs/release-3.rst), from 18:02 UTC on 2026-12-21:
the flow to the GDS took 2 h 48 min and the views 7 min, and the signoff command ran from 20:57 to
23:31 UTC (its DRC decks took 2 h 34 min) and gave SIGNOFF PASS. The own checks followed: seven PASS
and placed_density FAIL, so `make signoff` ended at 23:37 with an error, after 5 h 35 min in all.
Its verdict holds for that build only (runs/rebuild-1.rst).

Release 1.1 is commit 1e4ce2c. `make signoff` ran once from a clean clone of it beside the locked limits,
with an empty HOME and the default of 8 threads, as run release-6 (runs/release-6.rst), from 20:20
UTC on 2026-12-22 on a faster machine: the flow reached the GDS at 21:38, and the signoff command ran
from 21:41 to 22:50 (its DRC decks took 4,114 s) and gave SIGNOFF PASS, 30 passed. The own checks
followed with seven PASS and placed_density FAIL, so `make signoff` ended at 22:52 with an error,
after 2 h 32 min in all. The hand-off views were built from a copy of its build with
`make -o build/final/ble_capture.gds handoff HANDOFF_RUN=release-6`, and every view read back.
Commits after 1e4ce2c add only the records and documents of release-6.
`signoff run signoff/ble_capture.toml --release` was not run for either release, because an item
is open: the block is **not signed off**. The open items are listed under Status above.

Between 1.0 and 1.1:

- Synthesis sorts the design after splitnets and submod and names the wires between units in
  sorted order, so the netlist no longer depends on memory addresses; the GDS and SPEF are written
  without their time. Every stage repeats bit for bit (runs/repeat-1.rst to runs/repeat-3.rst).
- The link-table result is registered beside the register file (RTL refrozen at 25961cb), after the
  register-ring path from u_match.lt_done to u_regs.lt_wdata set the setup margin.
- The tree stage builds to a leaf slew that holds clock-pin slew at typical well under 150 ps, and
  the flow reports that slew after the tree, the route and the ECO; each stage repairs setup again
  after it removes a chain of rebuffer cells.
- The ECO's antenna rounds put a buffer in front of a gate whose net already has a diode beside it.
- The top bench catches mutants 12, 105 and 111, with the new single_connect case.
- runs/signoff.csv holds release-5's figures, the same build as release-6's through the final
  stage.

Run release-5 (runs/release-5.rst) was `make signoff` of 65a9827, the flow of release 1.1 with the
bench of mutants-9. It is not a release, because the record, the antenna row of signoff/pending
and the mutant-105 test were renewed after it.
