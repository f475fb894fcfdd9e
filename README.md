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

![Routed block, run release-7: macros grey, cells coloured by unit (west units blue, pfb_filter and dft40 green, demod orange, link_matcher red, conn_learner purple, record_builder brown), spare cells magenta, the core_clk trunk black](runs/release-7-units.png)

The specification is in doc/plan.rst (the design, memories bit by bit, clocking, floorplan and the
derived budgets) and doc/interface.rst (ports, ring frames, registers, records and the outcome
wherever requests meet). doc/integration.rst gives what the chip needs to place, feed and time the
block, and doc/design_review.rst keeps the reviews of the plan and of its changes.

## Status

**Not signed off.** Release 1.2 is commit 370f93a, and its `make signoff` from a clean clone, run
release-7 (runs/release-7.rst), gave **SIGNOFF PASS, 30 passed** from the signoff command. The block is not
signed off because the own placed-density check still fails, as listed below. Releases 1.1 (commit
1e4ce2c, run release-6) and 1.0 (commit ea94990, run release-3) also passed the signoff command.

**Release 1.3 is built but not released.** It adds CTRL bit 2 (counter_hold), which holds the
fourteen event counters so that a host can read them as one consistent set (doc/interface.rst), as
a metal-only ECO on release 1.2's layout: seven spare cells of group 9, connected on Metal1 to Metal3
and Via1 and Via2, with every layer from Via3 up and every cell as release 1.2 made them
(runs/eco-counter-hold.rst). The base was rebuilt at 14 threads and gave release-7's figures to the
last digit (run base-1), and its hashes are kept in eco/counter_hold/base.sha256. The first sign-off
of the ECO's configuration, run candidate-2 of commit 6f26e08, is summarized below; the release
run from a clean clone of the release commit, its record (`--record`) and its hand-off have not been
made, so the figures in the table below are still release 1.2's.

Release 1.2 recovers power at the same function, period, outline and margins. Thirteen clock gates
in the record builder, the register file, the learner and the matcher stop the clock of 3,486
registers that load rarely, the tree builder places fewer buffers and no dummy loads, and the
power on the sustained workload falls from 139.3 to 106.3 mW (runs/power-1.rst). The block also
carries 78 groups of spare cells for metal-only ECOs (runs/spares-1.rst). runs/signoff.csv was
recorded on a candidate build of d8c4112, which differs from the release only by the split of two
clock-tree nets over the fanout limit (runs/release-7.rst). Figures are from run release-7 of commit
370f93a unless a row names another run.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock at slow, 1.08 V, 125 C, long-life derate | 7.142 ns, setup uncertainty 0.21 ns, cell derate 1.092 | func setup +0.158 / +1.914 / +2.569 ns (slow with maximum RC, typical, fast); 0.143 ns aimed at | release-7, 370f93a |
| Hold, slow and fast | uncertainty 0.05 ns | func +0.1024 / +0.0611 / +0.0218 ns and shift +0.1024 / +0.0611 / +0.0217 ns (slow, typical, fast) | release-7, 370f93a |
| Scan shift | 25 MHz | shift setup +17.403 ns at slow; all 8 chains shift 3,340 cycles without a wrong bit (tests/scan/run.sh on the final database) | release-7, 370f93a |
| Core skew, insertion delay | 0.6 ns, 3.0 ns | skew 0.323 ns at slow and 0.137 ns at fast, with the planned SRAM lead added to every macro clock pin; insertion delay 2.571 ns at slow (latest register, mean 2.437 ns), 1.162 ns at fast (flow/report_clock_skew.py with sign-off's parasitics) | release-7, 370f93a |
| Clock-pin slew | 0.35 ns at slow; sign-off holds 150 ps at typical | worst 59.8 ps (64.8 ps after the tree, 59.8 ps after routing), u_dft.ch_frame[30] at typical after the ECO; clocks check 22 of 22 | release-7, 370f93a |
| Power on the sustained workload | 125.0 mW for release 1.2 (release 1.1: 139.3 mW) | **106.34 mW** at typical: registers 51.56, clock network 28.48, other logic 14.01, macros 12.30 mW | release-7, 370f93a |
| Sustained workload | 80 Msps accepted without loss | 80 Msps (bench_sustained_msps) | release-7, 370f93a |
| Detection to link result | at most 12 core cycles | 8 cycles from the detection register to the response register, real matcher (tb/unit/lookup_path_tb.sv) | release-7 own checks (unit_12_cycle), 370f93a |
| Size | 62,847 cells planned (the specification's 32,000 was an estimate) | 63,039 cells with the 10 macros after synthesis (sign-off's synth_cells); size check PASS | release-7, 370f93a |
| Cell area with the spares | at or below release 1.1's 1,572,773 um2 | **1,578,169 um2** (sign-off's cell_area_um2), 5,396 um2 over, with 17,549 um2 of spares | release-7, 370f93a |
| Outline and starting utilization | die 4,322.88 x 876.96 um (3.79 mm2), 52% | as specified; 52.1% | release-7, 370f93a |
| Max transition and load | 0.35 ns clock, 0.75 ns data, the Liberty's loads | no pin over its slew, load or fanout limit (electrical, 19 of 19) | release-7, 370f93a |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes; every non-leaf clock net on Metal4 and Metal5 under the double-width rule (own check) | release-7, 370f93a |
| Antenna ratio | the PDK's rules | no net over the ratio (antenna check PASS) | release-7, 370f93a |
| DRC, LVS | no violation | DRC clean (3 of 3 decks, the SRAM macros checked as the kit's black boxes); LVS clean (12 of 12) | release-7, 370f93a |
| Static IR drop | 3% per rail | 0.09% (1.07 mV) on VDD and 0.17% (2.09 mV) on VSS at 106.34 mW, fed at the 517 crossings of the chip's TopMetal2 straps | release-7, 370f93a |
| Coverage | 90% of lines and branches | 97.1% of lines, 94.4% of branches | release-7, 370f93a |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 85% (17 of 20) | release-7, 370f93a |
| Placed density (own check) | no 20 um square over 90% | **111 squares** over 90%, worst 100% at x 1,780 um, y 180 um (release 1.1: 133) | release-7, 370f93a |

Open, with the best figure and its cause (signoff/pending lists the first):

- Placed density: 111 squares of 20 um over 90% in the placed release-7 (release-6: 133,
  release-3: 147), rows of scan flip-flops along the macro halos in the front stretch. Four attempts
  are recorded in runs/density-1.rst and runs/density-2.rst. Padded legalization reached 33 squares
  but made setup at global routing worse in both pairs of runs, so it is off. No new attempt was
  made in release 1.2, since the spares take up the area that the recovery freed.
- Cell area with the spares is 5,396 um2 (0.34%) over release 1.1's. Three attempts to pay for the
  spares are recorded in runs/power-1.rst: the lighter tree and the tree without dummy loads (kept,
  about 17,800 um2 at the tree stage), a lower setup margin at global routing (3,000 um2, setup 0.13 ns worse, not kept),
  and power-recovery sizing (9,900 um2, but it went with a rebuffer chain that set setup at
  -0.78 ns in the first candidate, and it was not tried again with the fix for the chain).
- Mutants 3, 8, 12 and 23 over all modules and 99, 104 and 110 in control logic survive
  (the bars are met). 12 and 99 are new in the sample and remove the reset of
  u_regs.counter_value and u_learn.capturing, which the bench never reads after a core reset in
  mid-traffic; the bench is locked for this release, so no test was added.
- The block is about twice the requirements' estimate of 32,000 cells; the specification's planned
  size is the measured 62,847 (runs/synth-1.rst).

Closed in release-7 (1.2): power at or under 125 mW (106.3 mW), spare cells for metal-only ECOs
(inventory in doc/integration.rst), and RTL frozen again at 1efbdf8 with the new clock gates.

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

Release 1.3, not yet released (run candidate-2 of 6f26e08, `make signoff` in the working build):

- The signoff command on signoff/counter_hold.toml gave **SIGNOFF FAIL, 30 passed; failed: record**
  (no counter_hold row in runs/signoff.csv yet). frozen passed (cells added, removed, resized and
  moved all 0; nets_rerouted 21), and so did equiv, rtl, gatesim, DRC, LVS, slack, electrical,
  mutants (27 of 30, 17 of 20) and coverage. The record rows were then written from the same build.
  Own checks: seven PASS, placed_density FAIL (111 squares, unchanged).
- Figures of candidate-2 against release-7: func setup +0.1585 / +1.9142 / +2.5689 ns, hold
  +0.1024 / +0.0611 / +0.0218 ns, clock-pin slew 59.2 ps at typical, core skew 0.323 / 0.137 ns and
  insertion 2.571 / 1.162 ns, 106.34 mW, IR 0.17% on VSS, 1,578,169 um2 of cells. The new paths
  have +0.378 ns setup and +0.207 ns hold at worst.
- Open before the release: `make signoff` from a clean clone of the release commit (it rebuilds
  the base, which must meet the kept hashes, applies the ECO and signs it off), `--record` from that
  build (the rows in runs/signoff.csv come from candidate-2), the hand-off views from it, and
  `--release` if nothing is open. The hand-off was built from run counter-hold-9, a repeat of the
  ECO stage after its netlists moved to the timing session (candidate-2's netlist still listed the
  ECO's temporary branch ports); its database and GDS equal candidate-2's bit for bit, and every
  view read back.
- The patched RTL synthesizes to 63,240 cells in Yosys's count against 63,049 for release 1.2,
  since ABC maps the changed cones afresh; the layout has exactly release 1.2's cells.
- No mutant of the new logic is in the sample, so ten hand-made ones were run: nine are caught, and
  the tenth only drops the old reset term of the counter clock gate's enable, which the counters'
  asynchronous reset makes invisible at the ports. Survivors 99 and 110 are argued equivalent at the
  ports (99 by a proof that is not part of the repository, 110 by argument only).
- CTRL bit 2 and the seven used spares are not reached by scan (doc/integration.rst).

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
    make counter-hold-src     # the counter-hold patch applied to a copy of the sources (build/counter_hold/src)
    make counter-hold-synth   # that copy synthesized alone, for equivalence
    make counter-hold         # release 1.2's database, checked by its hashes, then the metal-only ECO
    make signoff              # everything from a clean checkout: the ECO's sign-off and the own checks on it
    make signoff-base         # release 1.2's sign-off configuration on its own database
    make handoff FINAL=build/counter_hold/final   # hand-off views of the ECO's database
    make scan-sim             # shift through every scan chain of the placed database
    signoff run signoff/ble_capture.toml --only lock,design,bench,mutants,coverage

`make test` is the test command that CI calls. `.ci/run` also applies the counter-hold patch and runs
the unit benches, the four-state check and `signoff run signoff/counter_hold.toml --only
lock,design,bench,mutants,coverage` on the patched sources, then the flow through global placement
of release 1.2's sources, the early sign-off on the placed database, the floorplan and scan
check and the shift simulation. `make signoff` runs outside CI: it rebuilds every stage to the GDS at
14 threads (release 1.2 was built at 14, and the stage stamps carry the count), applies the ECO,
runs `signoff run signoff/counter_hold.toml` in both modes and then tests/own_checks.sh on the ECO's
database and the patched sources (the four-state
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
| 1.2 | 370f93a | release-7 (runs/release-7.rst), 2026-12-23 | SIGNOFF PASS, 30 passed | placed_density FAIL (111 squares) | no |
| 1.3 | not released | candidate-2 only (runs/eco-counter-hold.rst) | SIGNOFF FAIL, 30 passed (record) | placed_density FAIL (111 squares) | no |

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
is open.


Release 1.2 is commit 370f93a. `make signoff THREADS=14` ran once from a clean clone of it beside the
locked limits, with an empty HOME, as run release-7 (runs/release-7.rst), from 04:10:41 UTC on
2026-12-23: the flow reached the GDS at about 05:15 and the views followed, the signoff command ran until 06:36 (its DRC decks took 4,579 s) and gave SIGNOFF PASS, 30 passed, lock and record included. The own checks followed with seven PASS and placed_density FAIL, so `make signoff` ended at 06:37 with an error, after 2 h 27 min in all. The hand-off views and the integration tables were rebuilt from a copy of
its build with `make -o build/final/ble_capture.gds handoff HANDOFF_RUN=release-7`, and every view
read back. Commits after 370f93a add only the records and documents of release-7.
`signoff run signoff/ble_capture.toml --release` was not run, because items are open: the block is
**not signed off**. Release 1.1 stays buildable at 1e4ce2c.

Between 1.1 and 1.2 (runs/power-1.rst, runs/spares-1.rst):

- 13 clock gates in the record builder, the register file, the learner and the matcher, on 3,486
  registers that load rarely. Each keeps its own load condition, and the scan stitch joins the
  gates' test input to scan_en. The RTL is frozen again at 1efbdf8.
- The tree builder places a buffer every 200 um instead of 100 and no dummy loads, and a tree net
  over the fanout limit is split behind new buffers.
- 78 groups of 16 spare cells, added after the scan stitch and kept off the chains; the floorplan
  and scan check traces every chain in the netlist.
- At global routing the setup repair that follows the removal of rebuffer chains no longer
  buffers, and the ECO repairs setup to 0.2 ns on its extraction.
- runs/signoff.csv holds the figures of the candidate build of d8c4112.

| Figure (sign-off unless named) | 1.1 (release-6) | 1.2 (release-7) |
| --- | --- | --- |
| power_mw (sustained workload, typical) | 139.32 | 106.34 |
| registers / clock network / other logic / macros, mW | 70.68 / 42.39 / 13.96 / 12.30 | 51.56 / 28.48 / 14.01 / 12.30 |
| cell_area_um2 (spares included) | 1,572,773 | 1,578,169 |
| synthesized cells with the macros (synth_cells) | 63,079 | 63,039 |
| spare cells | none | 78 groups, 1,248 cells, 17,549 um2 |
| func setup slow / typical / fast, ns | +0.1920 / +1.9600 / +2.5946 | +0.1585 / +1.9144 / +2.5694 |
| func hold slow / typical / fast, ns | +0.0625 / +0.0417 / +0.0269 | +0.1024 / +0.0611 / +0.0218 |
| shift setup slow, hold fast, ns | +17.491, +0.0270 | +17.403, +0.0217 |
| clock-pin slew at typical after the ECO | 88.4 ps | 59.8 ps |
| core_clk skew slow / fast (own check) | 0.317 / 0.170 ns | 0.323 / 0.137 ns |
| core_clk latest insertion slow / fast (own check) | 2.515 / 1.112 ns | 2.571 / 1.162 ns |
| placed density, squares over 90% | 133 | 111 |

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
