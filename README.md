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

![Routed block, run release-3: macros grey, cells coloured by unit (west units blue, pfb_filter and dft40 green, demod orange, link_matcher red, conn_learner purple, record_builder brown), the core_clk trunk black](runs/release-3-units.png)

The specification is in doc/plan.rst (the design, memories bit by bit, clocking, floorplan and the
derived budgets) and doc/interface.rst (ports, ring frames, registers, records and the outcome
wherever requests meet). doc/integration.rst gives what the chip needs to place, feed and time the
block, and doc/design_review.rst keeps the reviews of the plan and of its changes.

## Status

**Not signed off.** Release 1.0 is commit ea94990 (see Release below). Its `make signoff`, run
release-3, gave **SIGNOFF PASS** from the signoff command, but that verdict is true of release-3's
build only: a second clean build of the same flow (rebuild-1, runs/rebuild-1.rst) failed the clocks
check at 167.03 ps of clock-pin slew at typical, because synthesis did not repeat. Release 1.1 has
not been released yet.

Since 1.0: synthesis repeats bit for bit, and two clean clones of 59523dc built equal databases
from the netlist through detailed routing, the ECO and the final stage (runs/repeat-2.rst; the GDS
files differ and were not compared further); the link-table result lands in registers beside the
register file (RTL refrozen at 25961cb); the tree stage holds clock-pin slew at typical well under
150 ps and the flow reports it after the tree, the route and the ECO; the top bench catches mutants
12 and 111 (runs/mutants-9.rst). Run release-4, `make signoff` of 59523dc from a clean clone, ended
**SIGNOFF FAIL, 27 passed; failed: antenna, record** (runs/release-4.rst): setup +0.192 ns and hold
+0.027 ns at sign-off, clock-pin slew 88.4 ps at typical, DRC and LVS clean, but one net over the
antenna ratio after the ECO, and runs/signoff.csv still held route-9's setup figure. The record is
renewed in 0c3dc46. The table below still gives release-3's figures unless a row names another run.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock at slow, 1.08 V, 125 C, long-life derate | 7.142 ns, setup uncertainty 0.21 ns, cell derate 1.092 | func setup +0.146 ns at slow with maximum RC, +1.993 ns typical, +2.620 ns fast; the flow's own final report +0.146 ns | release-3, ea94990 |
| Hold, slow and fast | uncertainty 0.05 ns | func +0.076 / +0.045 / +0.014 ns and shift +0.076 / +0.045 / +0.014 ns (slow, typical, fast) | release-3, ea94990 |
| Recovery and removal | met | recovery +3.121 ns (func, slow), removal +0.225 ns (func, fast) and +0.245 ns (shift, fast) | release-3, ea94990 |
| Scan shift | 25 MHz | shift setup +17.53 ns at slow; all 8 chains shift 3,304 cycles without a wrong bit (tests/scan/run.sh on the final database) | release-3, ea94990 |
| Core skew, insertion delay | 0.6 ns, 3.0 ns | skew 0.327 ns at slow and 0.217 ns at fast; insertion delay 2.517 ns at slow (latest register, mean 2.373 ns), 1.149 ns at fast; smp_clk 2.313 ns, ring_clk 2.296 ns (flow/report_clock_skew.py with sign-off's parasitics) | release-3, ea94990 |
| Sustained workload | 80 Msps accepted without loss | 80 Msps (bench_sustained_msps) | release-3 sign-off bench, bf9a8c8 |
| Detection to link result | at most 12 core cycles | 8 cycles from the detection register to the response register, real matcher (tb/unit/lookup_path_tb.sv) | release-3 own checks (unit_12_cycle), bf9a8c8 |
| Size | 62,847 cells planned (the specification's 32,000 was an estimate) | 63,038 cells with the 10 macros after synthesis (the flow's count); 2.42 mm2 of design area with the macros (size check PASS) | release-3, ea94990 |
| Outline and starting utilization | die 4,322.88 x 876.96 um (3.79 mm2), 52% | as specified; 52.0% | release-3, ea94990 |
| Max transition and load | 0.35 ns clock, 0.75 ns data, the Liberty's loads | no pin over its slew or load limit (electrical, 19 of 19) | release-3, ea94990 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes (6 of 6); every non-leaf clock net on Metal4 and Metal5 under the double-width rule, no wire of them below Metal4 (own check) | release-3, ea94990 |
| Antenna ratio | the PDK's rules | no net over the ratio (antenna check PASS) | release-3, ea94990 |
| DRC, LVS | no violation | DRC clean (0 violations from the 862 KLayout rules, the SRAM macros checked as the kit's black boxes); LVS clean (12 of 12) | release-3, ea94990 |
| Static IR drop | 3% per rail | 0.10% (1.20 mV) on VDD and on VSS at 139 mW, fed at the 517 crossings of the chip's TopMetal2 straps | release-3, ea94990 |
| Coverage | 90% of lines and branches | 95.9% of lines, 93.6% of branches | release-3 sign-off, bf9a8c8 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 80.0% (16 of 20) | release-3 sign-off, bf9a8c8 |
| Placed density (own check) | no 20 um square over 90% | **147 squares** over 90% | release-3, ea94990 |

Open, with the best figure and its cause (signoff/pending lists each):

- Antenna: one net (u_match._03004_, 212.90 against 200 on Metal2) in release-4. The ECO's diodes
  join that net only on Metal3, so more diodes cannot fix it, and the ECO target let the rounds end
  with the net still over the ratio (runs/release-4.rst). No fix has been written yet.
- Placed density: 133 squares of 20 um over 90% in the placed release-4 (release-3: 147). Four
  attempts are recorded in runs/density-1.rst and runs/density-2.rst. Padded legalization reached 33
  squares but made setup at global routing worse in both pairs of runs, so it is off.
- Release 1.1: a `make signoff` of a commit from 0c3dc46 on is still to be run and recorded.
- Mutants 4, 8, 23, 103 and 105 survive, and 108 is argued equivalent without a finished proof
  (runs/mutants-9.rst).
- The block is about twice the requirements' estimate of 32,000 cells; the specification's planned
  size is the measured 62,847 (runs/synth-1.rst).

Closed in release-3: the antenna ratio (the clock-trunk diodes are set firm beside their pins, and
the ECO checks antennas on a fresh read of the database, as sign-off does) and the clock layers
(the clock nets are routed first, alone on Metal4 and Metal5), and DRC on a whole run. Closed in
release-2: shift hold, the SRAM output load, and the grid and IR checks. Closed before: insertion
delay with trunk repeaters about 1,000 um apart (runs/trunk-1.rst), slew by the ECO stage; the
specification and its review tables (doc/design_review.rst); the reference model and the committed
cases; the whole RTL at full size; nine unit benches and the skewed-synchronizer reset runs; the
self-checking top bench; the four-state reset check; constraints for func and shift with the
long-life view (late cell derate 1.05 x 1.04 = 1.092); the flow from synthesis to GDS with macros,
pins, guides and the clock structure placed by query; the power grid; eight scan chains; the clock
trees with the double-width rule; the floorplan and scan check; and the hand-off views by
`make handoff`, each read back.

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

Release 1.0 is commit ea94990. `make signoff` ran once from a clean clone of it, with an empty HOME
and the default of 8 threads, as run release-3 (runs/release-3.rst), from 18:02 UTC on 2026-12-21:
the flow to the GDS took 2 h 48 min and the views 7 min, and the signoff command ran from 20:57 to
23:31 UTC (its DRC decks took 2 h 34 min) and gave SIGNOFF PASS: 30 checks passed, and frozen,
rebuilt, levels and faults had nothing to judge. The own checks followed: seven PASS and
placed_density FAIL, so `make signoff` ended at 23:37 with an error, after 5 h 35 min in all.
`signoff run signoff/ble_capture.toml --release` was not run, because an item is open: the block is
**not signed off**. The open items are listed under Status above. The same clone built the
hand-off views with `make -o build/final/ble_capture.gds handoff HANDOFF_RUN=release-3` (13 min,
every view read back). Commits after ea94990 add only the records and documents of release-3.
