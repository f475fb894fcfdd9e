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

![Routed block, run release-12: macros grey, cells coloured by unit (west units blue, pfb_filter and dft40 green, demod orange, link_matcher red, conn_learner purple, record_builder brown), spare cells magenta, the core_clk trunk black](runs/release-12-units.png)

The specification is in doc/plan.rst (the design, memories bit by bit, clocking, floorplan and the
derived budgets) and doc/interface.rst (ports, ring frames, registers, records and the outcome
wherever requests meet). doc/integration.rst gives what the chip needs to place, feed and time the
block, and doc/design_review.rst keeps the reviews of the plan and of its changes.

## Status

**Not signed off.** Release 1.6 is commit d1b1d4f. Its `make signoff` from a clean clone, run
release-12 (runs/release-12.rst), gave **SIGNOFF FAIL, 28 passed**. The antenna check failed on one
pin of a leaf clock net (ratio 213.54 against 200), which the flow's ECO had left because it held
every clock wire. The flow after release 1.6 gives such a pin a diode and routes its leaf net again
with the edit. On a copy of release-12's build that change left no antenna net, and the antenna,
routing, slack, clocks, electrical and LVS checks passed (runs/antenna-clock-1.rst), but it has not
been through a release run. The parasitics check is open under its 'tool:' row in signoff/pending,
this time on spare_9_tie_low_1_net, which the routing check, LVS and the own check net_pieces find
whole. The own placed-density check still fails. Release 1.5 (commit f2804b3, run release-11) gave
SIGNOFF FAIL, 28 passed, and release 1.4 (commit 96fd46e, run release-10) SIGNOFF PASS, 30 passed,
with the same own check failing, as did releases 1.2, 1.1 and 1.0. Release 1.3 was never released.
The table below gives release-12's figures.

Release 1.6 mends the ring node's handling of a ring reset in the middle of a frame, and lays the
block out again in one new run of the same flow, outline, floorplan and constraints. The previous
node is not reset with this one and can go on sending the frame in passage. The node took the first
byte after the reset as the start of a new frame, so the rest of one frame and the head of the next
could decode as a write for this node, which the core executed. The receive byte position now has no
reset, so the rest of that frame is skipped and not counted, and the next frame is taken from its
first byte (doc/plan.rst, Resets; runs/ring-reset-1.rst). A new top-bench test sends 68 pairs of
frames across ring resets. The change was reviewed (doc/design_review.rst, BP1 and BP2). After
power-up the node now needs one idle cycle on ring_in before the first frame, which the interface
states, and the four-state check, from the commit after d1b1d4f, requires the position to be known.
The change would have fitted a metal-only ECO, but a new run takes as long to release and does not
carry release-11's layout with its failed parasitics check.

Release 1.5 cleared the event toggles of SMP_LOST and RING_DROP only with the core reset, so that a
discard or a loss just before a reset of its own domain is counted (runs/ring-drop-2.rst).

Release 1.4 made the CSA #1 event counter wrap at 65,527, so that a link keeps its hop across the
wrap (runs/csa1-wrap-1.rst), and made the demodulator remove the carrier offset, so that packets up
to 150 kHz off and drifting 50 kHz are received (runs/demod-offset-1.rst, runs/demod-offset-2.rst).

The RTL also has CTRL bit 2 (counter_hold), which holds the fourteen event counters so that a host
can read them as one consistent set (doc/interface.rst). Release 1.3 was to add it as a
metal-only ECO on release 1.2's layout. That ECO was built and checked (run candidate-2,
runs/eco-counter-hold.rst) but never released, and the new layout no longer needs it. Its scripts,
patch and sign-off configuration stay in eco/counter_hold, outside the build and CI, and run at
commit 3829456 (`make counter-hold` and `make signoff` there).

runs/signoff.csv holds the figures of run release-12 (rows ble_capture), written (`--record`) from
its build, and of the ECO's candidate-2 (rows counter_hold). Figures are from run release-12 of
commit d1b1d4f unless a row names another run.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock at slow, 1.08 V, 125 C, long-life derate | 7.142 ns, setup uncertainty 0.21 ns, cell derate 1.092 | func setup +0.1255 / +1.9590 / +2.5951 ns (slow with maximum RC, typical, fast); 0.143 ns aimed at and not reached (Open) | release-12, d1b1d4f |
| Hold, slow and fast | uncertainty 0.05 ns | func +0.1111 / +0.0606 / +0.0277 ns and shift +0.1111 / +0.0605 / +0.0278 ns (slow, typical, fast) | release-12, d1b1d4f |
| Scan shift | 25 MHz | shift setup +17.483 ns at slow; all 8 chains shift 3,360 cycles without a wrong bit (tests/scan/run.sh on the final database) | release-12, d1b1d4f |
| Core skew, insertion delay | 0.6 ns, 3.0 ns | skew 0.311 ns at slow and 0.177 ns at fast; insertion delay 2.629 ns at slow (latest register, mean 2.461 ns), 1.176 ns at fast (flow/report_clock_skew.py with sign-off's parasitics, with the planned SRAM lead added to every macro clock pin) | release-12, d1b1d4f |
| Clock-pin slew | 0.35 ns at slow; sign-off holds 150 ps at typical | worst 83.5 ps at typical, u_dft.g_column[4].value_re[1][7] after the ECO; clocks check 22 of 22 | release-12, d1b1d4f |
| Power on the sustained workload | no limit since release 1.2's 125.0 mW | **107.10 mW** at typical: registers 52.10, clock network 28.89, other logic 13.79, macros 12.33 mW | release-12, d1b1d4f |
| Sustained workload | 80 Msps accepted without loss | 80 Msps (bench_sustained_msps) | release-12, d1b1d4f |
| Detection to link result | at most 12 core cycles | 8 cycles from the detection register to the response register, real matcher (tb/unit/lookup_path_tb.sv) | release-12 own checks (unit_12_cycle), d1b1d4f |
| Carrier offset and drift | the Core Specification's transmitter (150 kHz off, 50 kHz drift) | top level: 48 packets at +-40, +-75, +-100 and +-150 kHz through the sample port, all recorded with a good CRC (carrier_offset case, 45 dB); unit bench: also a 251-byte packet drifting 50 kHz at 400 Hz/us (tb/unit/demod_tb.sv); 4 of 200 lost at 20 dB, 23 at 17 dB | runs/demod-offset-2.rst, runs/demod-offset-3.rst |
| Size | 62,847 cells planned (the specification's 32,000 was an estimate) | 63,402 cells with the 10 macros after synthesis (sign-off's synth_cells); size check PASS | release-12, d1b1d4f |
| Cell area | release 1.2's 1,578,169 um2, spares included | **1,594,413 um2** (sign-off's cell_area_um2) | release-12, d1b1d4f |
| Outline and starting utilization | die 4,322.88 x 876.96 um (3.79 mm2), 52% | as specified; 52.3% | release-12, d1b1d4f |
| Max transition and load | 0.35 ns clock, 0.75 ns data, the Liberty's loads | no pin over its slew, load or fanout limit (electrical, 19 of 19) | release-12, d1b1d4f |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | routing check passes (6 of 6); every non-leaf clock net on Metal4 and Metal5 under the double-width rule (own check) | release-12, d1b1d4f |
| Antenna ratio | the PDK's rules | **antenna check FAIL: clknet_5_12__leaf_core_clk_spine_6_north at 213.54 against 200** on Metal2 at u_learn.end_hit[0]/CLK, left by the ECO; 0 nets on a copy with the ECO of the next commit (runs/antenna-clock-1.rst) | release-12, d1b1d4f |
| DRC, LVS | no violation | DRC clean (drc, 3 of 3); LVS clean (12 of 12) | release-12, d1b1d4f |
| Parasitics | every loaded net extracted | **parasitics check open on spare_9_tie_low_1_net**, split by the extraction; the own check net_pieces finds all 84,870 routed nets in one piece ('tool:' row) | release-12, d1b1d4f |
| Static IR drop | 3% per rail | 0.10% (1.22 mV) on VDD and 0.15% (1.80 mV) on VSS at 107.10 mW, fed at the 517 crossings of the chip's TopMetal2 straps (ir, 2 of 2) | release-12, d1b1d4f |
| Coverage | 90% of lines and branches | 97.1% of lines, 94.7% of branches | release-12, d1b1d4f |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 80% (16 of 20) | release-12, d1b1d4f |
| Placed density (own check) | no 20 um square over 90% | **133 squares over 90%, worst 100.0% at x 840 um, y 680 um** (release-11: 133, release-10: 134, release 1.2: 111) | release-12, d1b1d4f |

Open, with the best figure and its cause (signoff/pending lists the second and third):

- Antenna: in release-12 one pin of a leaf clock net, u_learn.end_hit[0]/CLK on
  clknet_5_12__leaf_core_clk_spine_6_north, is at 213.54 against 200 on Metal2. The ECO left it,
  because it held every clock wire through its route. The ECO after d1b1d4f gives a leaf pin a
  diode and routes its net again, and on a copy of release-12's build it left no antenna net, with
  the antenna, routing, slack, clocks, electrical and LVS checks passing (runs/antenna-clock-1.rst).
  DRC and a `make signoff` of that flow have not been run.
- Placed density: 133 squares of 20 um over 90% in the placed release-12. Rows of scan flip-flops
  along the macro halos in the front stretch set it (release-11: 133, release-10: 134, release-9: 115, release-7:
  111, release-6: 133, release-3: 147). Four attempts are recorded in runs/density-1.rst and
  runs/density-2.rst. Padded legalization reached 33 squares but made setup at global routing worse
  in both pairs of runs, so it is off. No new attempt was made in releases 1.5 and 1.6.
- Parasitics (tool): the signoff command's extraction splits one tie-low net of a spare group in
  two, spare_9_tie_low_1_net in release-12 and spare_47_tie_low_1_net (where four Metal2 segments
  and a Via1 meet) in release-11, so the parasitics check fails on that net, and the hand-off SPEF
  files leave its loads unannotated (4 in release-12), which fails their read-back. The routing check,
  LVS and the own check net_pieces (flow/check_net_pieces.py, all 84,870 routed nets of
  release-12) find it whole. The flow's own extraction showed the same split in release-11, but no
  flow step reroutes such a net yet (runs/release-11.rst, runs/release-12.rst).
- Setup margin: +0.125 ns at slow, short of the 0.143 ns (2% of the period) that release 1.2
  reached (+0.158 ns) and that was listed as closed. The ECO repairs to 0.2 ns on a view that is
  0.08 to 0.1 ns optimistic once the database is routed and extracted again, as in release-10
  (+0.110 ns) and release-11 (+0.105 ns). Neither a larger margin nor a second repair after the
  ECO's route was tried (runs/release-11.rst, runs/release-12.rst).
- The ring node's receive byte position has no reset, so after power-up it is put in step by the
  first idle cycle on ring_in, and the interface asks for one before the first frame. A ring that is
  never idle from power-up would be misframed and could execute writes made of frame tails and
  heads (doc/design_review.rst, BP1). The four-state check, from the commit after d1b1d4f, requires
  the position to be known after the ring reset.
- The flip-flops that decide a ring discard or a sample loss are reset asynchronously by their own
  domain's reset, and the two count toggles are not. A reset that reaches them unevenly within a
  flip-flop delay of a clock edge, while traffic is in passage, can count one event too many. It
  was simulated only on a modified copy of the ring node (doc/design_review.rst, Q3).
- Sensitivity: with the carrier offset taken out, the demodulator loses 4 of 200 link packets at
  20 dB, 23 at 17 dB and 159 at 11 dB (release 1.2: 3, 19 and 155 on the same vectors), within a
  few packets of the run-to-run spread. The requirements give no sensitivity target.
- Window matches on noise rose from 1.5e-5 to 9.8e-4 of the passes, so with 256 links stored a
  match on noise hits a stored address about every 210 s, commits a record with a bad CRC and
  resets the link's age; about 1 in 18 such hits also advances or resyncs the link. A six-bit
  preamble check or a 36-step window each lost a test packet (runs/demod-offset-2.rst).
- Drift within a packet is tested only in the demodulator's unit bench. The top-level
  carrier_offset case has constant offsets, one noise draw and 45 dB, so it says nothing about
  sensitivity off centre. With it the signoff command's sum of the twelve top-level runs rose from
  31 s to between 39 and 54 s, depending on the host's load, against the 40 s that the command asks
  for (it prints a note, not a failure).
  The CSA #1 wrap case of the top bench sends packets every 110 us instead of every 1.25 ms (the
  unit bench sends them at the nominal times).
- The demodulator's pass has no latency margin: with a lookup latency of 8 or 9 instead of 7 a copy
  of a loud packet can start a packet (doc/plan.rst, The 12-cycle match).
- Surviving mutants: 3 and 8 inside dft40 (invisible at the ports, runs/mutants-6.rst), 99 and 104
  (argued equivalent at the ports), 111, a chunk link written at a drop, which never reaches the
  ports (runs/mutants-11.rst), and 109, the negative half of the demodulator's weak band
  stuck at 0, which tb/unit/demod_tb.sv catches but the top bench does not. At the ports it shows
  only in low-SNR cases in which the real design passes by luck, so no top-level test was added
  (runs/mutants-12.rst).
- The block is about twice the requirements' estimate of 32,000 cells; the specification's planned
  size is the measured 62,847 (runs/synth-1.rst).

Closed in release-12 (1.6): a ring reset in the middle of a frame, with the previous node still
sending, no longer makes the node take the rest of that frame as a new one, which with a frame
following back to back could decode as a write for this node. The receive byte position has no
reset, and the top bench's ring reset run covers it with frames_through_ring_reset (doc/plan.rst,
Resets; doc/design_review.rst, Q1 and Q2; runs/ring-reset-1.rst).
Closed in release-11 (1.5): the counts of RING_DROP and SMP_LOST for a discard or a loss just before
a reset of its own domain (runs/ring-drop-2.rst).
Closed in release-10 (1.4): the CSA #1 event-counter wrap, packets from transmitters up to 150 kHz
off their centre frequency, the RING_DROP count of an idle ring reset, counter_hold in the RTL, and
the rtl check and the Metal2 notch that failed release-9 (runs/rtl-pairing-1.rst).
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
    make signoff              # everything from a clean checkout: the flow, the signoff command and the own checks
    make scan-sim             # shift through every scan chain of the placed database
    signoff run signoff/ble_capture.toml --only lock,design,bench,mutants,coverage

`make test` is the test command that CI calls. `.ci/run` also runs `signoff run
signoff/ble_capture.toml --only lock,design,bench,mutants,coverage`, the flow through global
placement, the early sign-off on the placed database, the floorplan and scan check and the shift
simulation. `make signoff` runs outside CI: it rebuilds every stage to the GDS at 14 threads (the
stage stamps carry the count, so a build repeats only at the same count), writes the Liberty views,
runs `signoff run signoff/ble_capture.toml` in both modes and then tests/own_checks.sh (the
four-state check, the two 12-cycle unit benches, the long-life view in the constraints, the
floorplan and scan check, the placed cell density, the scan shift simulation, the clock-layer check,
skew and insertion delay, and the routed shapes of every net in one piece), and prints a summary. Make `build/` a link to a scratch folder first
if the checkout should stay small.

The design is flat, so the timing that `signoff` reports is its flat timing.

## Release

| Release | Commit | Run | Signoff command | Own checks | Signed off |
| --- | --- | --- | --- | --- | --- |
| 1.0 | ea94990 | release-3 (runs/release-3.rst), 2026-12-21 | SIGNOFF PASS, 30 passed | placed_density FAIL (147 squares) | no |
| 1.1 | 1e4ce2c | release-6 (runs/release-6.rst), 2026-12-22 | SIGNOFF PASS, 30 passed | placed_density FAIL (133 squares) | no |
| 1.2 | 370f93a | release-7 (runs/release-7.rst), 2026-12-23 | SIGNOFF PASS, 30 passed | placed_density FAIL (111 squares) | no |
| 1.3 | not released (ECO at 3829456) | candidate-2 only (runs/eco-counter-hold.rst) | SIGNOFF FAIL, 30 passed (record) | placed_density FAIL (111 squares) | no |
| 1.4 | 96fd46e | release-10 (runs/release-10.rst), 2026-12-24 | SIGNOFF PASS, 30 passed | placed_density FAIL (134 squares) | no |
| 1.5 | f2804b3 | release-11 (runs/release-11.rst), 2026-12-24 | SIGNOFF FAIL, 28 passed (parasitics on one spare tie net, now a 'tool:' row; record) | placed_density FAIL (133 squares) | no |
| 1.6 | d1b1d4f | release-12 (runs/release-12.rst), 2026-12-24 | SIGNOFF FAIL, 28 passed (antenna on one leaf clock pin; parasitics open under its 'tool:' row) | placed_density FAIL (133 squares) | no |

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

Release 1.4 is commit 96fd46e. `make signoff` ran once from a clean clone of it beside the locked
limits, with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, as run release-10
(runs/release-10.rst), from 05:39:10 UTC on 2026-12-24: the flow reached the final database at
06:49, the signoff command ran from about 07:12 to 08:09 (its DRC decks took 4,348 s) and gave
SIGNOFF PASS, 30 passed. The own checks gave seven PASS and placed_density FAIL, so `make signoff`
ended at 08:09:24 with an error, after 2 h 30 min in all. The record and the hand-off views were
made from a hard-linked copy of its build, and every view read back. `--release` was not run,
because an item is open. The earlier build of 1.4, commit 2bda644 (run release-9,
runs/release-9.rst), failed the rtl check and one DRC rule and was not released. Commits after
96fd46e add the top-level carrier_offset case (its gate-level runs on release-10's netlist pass, 24
of 24) and the records and documents of release-10.

Release 1.5 is commit f2804b3. `make signoff` ran once from a clean clone of it beside the locked
limits, with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, as run release-11
(runs/release-11.rst), from 15:27:35 UTC on 2026-12-24: the flow reached the final database at
16:38, the signoff command ran from 16:43 to about 18:10 (its DRC decks took 5,161 s) and gave
SIGNOFF FAIL, 28 passed, with parasitics and record failed. The own checks gave seven PASS and
placed_density FAIL, so `make signoff` ended at 18:12:37 with an error, after 2 h 45 min in all.
The record and the hand-off views were made from a hard-linked copy of its build. Every view read
back except the three SPEF files, which leave the split net's loads unannotated. The 'tool:' row
for the parasitics check and the own check net_pieces were added after the run, in the commits
that record it. `--release` was not run, because items are open.

Release 1.6 is commit d1b1d4f. `make signoff` ran once from a clean clone of it beside the locked
limits, with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, as run release-12
(runs/release-12.rst), from 21:14:01 UTC on 2026-12-24: the flow reached the final database at
22:17, the signoff command ran from about 22:23 to 23:50 (its DRC decks took 4,995 s) and gave
SIGNOFF FAIL, 28 passed, with antenna failed and parasitics open. The own checks gave eight PASS and
placed_density FAIL, so `make signoff` ended at 23:50:55 with an error, after 2 h 37 min in all.
The record and the hand-off views were made from a hard-linked copy of its build. Commits after
d1b1d4f add the four-state check of the ring byte position, the power-up rule of the interface, the
ECO's diode on a leaf clock pin (not yet released) and the records and documents of release-12.
`--release` was not run, because items are open.

Release 1.3 (counter hold as a metal-only ECO on release 1.2's layout) was never released. Its
scripts, patch and sign-off configuration run at commit 3829456 (runs/eco-counter-hold.rst).

Between 1.5 and 1.6:

- Function: the ring node's receive byte position has no reset, so the rest of a frame in passage
  after a ring reset is skipped and not counted, and the next frame is taken from its first byte.
- Layout: one new run of the same flow, outline, floorplan, constraints and settings at 14 threads.

| Figure (sign-off unless named) | 1.5 (release-11) | 1.6 (release-12) |
| --- | --- | --- |
| synthesized cells with the macros (synth_cells) | 63,405 | 63,402 |
| cell_area_um2 (spares included) | 1,591,534 | 1,594,413 |
| power_mw (sustained workload, typical) | 106.77 | 107.10 |
| func setup slow / typical / fast, ns | +0.1053 / +1.9639 / +2.5953 | +0.1255 / +1.9590 / +2.5951 |
| func hold slow / typical / fast, ns | +0.1110 / +0.0616 / +0.0290 | +0.1111 / +0.0606 / +0.0277 |
| shift setup slow, hold fast, ns | +17.505, +0.0290 | +17.483, +0.0278 |
| clock-pin slew at typical after the ECO | 79.6 ps | 83.5 ps |
| core_clk skew slow / fast (own check) | 0.288 / 0.123 ns | 0.311 / 0.177 ns |
| core_clk latest insertion slow / fast (own check) | 2.586 / 1.168 ns | 2.629 / 1.176 ns |
| static IR drop, VDD / VSS | 1.08 / 1.66 mV | 1.22 / 1.80 mV |
| excepted endpoints | 272 | 272 |
| antenna nets over the ratio | 0 | 1 (leaf clock pin) |
| placed density, squares over 90% | 133 | 133 |

Between 1.4 and 1.5:

- Function: the event toggles of SMP_LOST and RING_DROP are cleared only by the core reset,
  through two new reset synchronizers (u_rst_smp_count, u_rst_ring_count), and the core counts
  every change of them. The ring node takes a discard only while ring_up is high.
- Layout: one new run of the same flow, outline, floorplan, constraints and settings at 14 threads.

| Figure (sign-off unless named) | 1.4 (release-10) | 1.5 (release-11) |
| --- | --- | --- |
| synthesized cells with the macros (synth_cells) | 63,198 | 63,405 |
| cell_area_um2 (spares included) | 1,591,644 | 1,591,534 |
| power_mw (sustained workload, typical) | 106.85 | 106.77 |
| func setup slow / typical / fast, ns | +0.1096 / +1.7175 / +2.4258 | +0.1053 / +1.9639 / +2.5953 |
| func hold slow / typical / fast, ns | +0.1937 / +0.1073 / +0.0538 | +0.1110 / +0.0616 / +0.0290 |
| shift setup slow, hold fast, ns | +17.518, +0.0538 | +17.505, +0.0290 |
| clock-pin slew at typical after the ECO | 86.2 ps | 79.6 ps |
| core_clk skew slow / fast (own check) | 0.292 / 0.108 ns | 0.288 / 0.123 ns |
| core_clk latest insertion slow / fast (own check) | 2.592 / 1.151 ns | 2.586 / 1.168 ns |
| static IR drop, VDD / VSS | 1.17 / 1.88 mV | 1.08 / 1.66 mV |
| excepted endpoints | 260 | 272 |
| placed density, squares over 90% | 134 | 133 |

Between 1.2 and 1.4:

- Function: the CSA #1 event counter wraps at 65,527, the demodulator removes the carrier offset
  (strong window 35 steps, preamble check of the last five bits, weak band -12 to +11), a ring drop
  counted only if the ring was still up a cycle later (replaced in 1.5), and CTRL bit 2 (counter_hold) is in the RTL.
- Layout: one new run of the same flow, outline, floorplan, constraints and settings at 14 threads.
  Every cell is placed again, and all 78 spare groups are unused. The tree stage removes a leaf
  driver left without loads.

| Figure (sign-off unless named) | 1.2 (release-7) | 1.4 (release-10) |
| --- | --- | --- |
| synthesized cells with the macros (synth_cells) | 63,039 | 63,198 |
| cell_area_um2 (spares included) | 1,578,169 | 1,591,644 |
| power_mw (sustained workload, typical) | 106.34 | 106.85 |
| func setup slow / typical / fast, ns | +0.1585 / +1.9144 / +2.5694 | +0.1096 / +1.7175 / +2.4258 |
| func hold slow / typical / fast, ns | +0.1024 / +0.0611 / +0.0218 | +0.1937 / +0.1073 / +0.0538 |
| shift setup slow, hold fast, ns | +17.403, +0.0217 | +17.518, +0.0538 |
| clock-pin slew at typical after the ECO | 59.8 ps | 86.2 ps |
| core_clk skew slow / fast (own check) | 0.323 / 0.137 ns | 0.292 / 0.108 ns |
| core_clk latest insertion slow / fast (own check) | 2.571 / 1.162 ns | 2.592 / 1.151 ns |
| static IR drop, VSS | 0.17% | 0.16% |
| placed density, squares over 90% | 111 | 134 |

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
