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

![Routed block, run route-8: macros grey, cells coloured by unit (west units blue, pfb_filter and dft40 green, demod orange, link_matcher red, conn_learner purple, record_builder brown), the core_clk trunk black](runs/route-8-units.png)

The specification is in doc/plan.rst (the design, memories bit by bit, clocking, floorplan and the
derived budgets) and doc/interface.rst (ports, ring frames, registers, records and the outcome
wherever requests meet). doc/integration.rst gives what the chip needs to place, feed and time the
block, and doc/design_review.rst keeps the reviews of the plan and of its changes.

## Status

**Not signed off.** The RTL is frozen again at commit bf9a8c8, after the lookup moved to the
access-address detection, the fixes of that change's second review and the unit reset stages kept
apart, each with its reason in its commit (the first freeze was 26d08a0). It went through the whole
flow from synthesis in run route-8 (flow of commit 1febdf7), and a
whole `signoff run signoff/ble_capture.toml --record` in func and shift at the slow, typical and
fast corners ended SIGNOFF FAIL: 24 checks passed, and rtl, drc and slack failed only on rows of
signoff/pending under which nothing failed any more (removed since), so antenna and electrical are
the open sign-off items. Every sign-off timing check passes at every corner in both modes. What is open
is listed below and in signoff/pending with its figure. Figures name the run that made them; the
runs and their commits are in runs/README.rst.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock at slow, 1.08 V, 125 C, long-life derate | 7.142 ns, setup uncertainty 0.21 ns, cell derate 1.092 | func setup +0.061 ns at slow with maximum RC, +1.596 ns typical, +2.343 ns fast; the flow's own final report +0.061 ns | route-8, 1febdf7 |
| Hold, slow and fast | uncertainty 0.05 ns | func +0.132 / +0.071 / +0.029 ns (slow, typical, fast); shift +0.0007 / +0.051 / +0.029 ns | route-8, 1febdf7 |
| Recovery and removal | met | recovery +3.28 ns (func, slow), removal +0.195 ns (shift, fast) | route-8, 1febdf7 |
| Scan shift | 25 MHz | shift setup +16.64 ns at slow; all 8 chains shift 3,304 cycles without a wrong bit (tests/scan/run.sh) | route-8, 1febdf7 |
| Core skew, insertion delay | 0.6 ns, 3.0 ns | skew 0.422 ns at slow and 0.171 ns at fast; insertion delay 3.119 ns at slow (latest register, mean 2.899 ns) over 3.0 ns, 1.351 ns at fast (tests/own_checks.sh with sign-off's parasitics) | route-8, 1febdf7 |
| Sustained workload | 80 Msps accepted without loss | 80 Msps (bench_sustained_msps) | route-8 signoff bench, bf9a8c8 |
| Detection to link result | at most 12 core cycles | 8 cycles from the detection register to the response register, real matcher (tb/unit/lookup_path_tb.sv) | make test, bf9a8c8 |
| Size | 62,847 cells planned (the specification's 32,000 was an estimate) | 63,035 cells with the 10 macros after synthesis; 1.60 mm2 of cells routed | route-8, 1febdf7 |
| Outline and starting utilization | die 4,322.88 x 876.96 um (3.79 mm2), 52% | as specified; 52.0% | route-8, 1febdf7 |
| Max transition and load | 0.35 ns clock, 0.75 ns data, the Liberty's loads | 41 data pins over 0.75 ns at slow (worst 0.870 ns, in dft40); 2 SRAM outputs over 64 fF (71.6 fF at most) | route-8, 1febdf7 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no router marker, no open or short; non-leaf clock nets on Metal4 and Metal5 but for 254 pieces on Metal2 and Metal3 (6,271 um and 11,703 um against 146,398 um) | route-8, 1febdf7 |
| Antenna ratio | the PDK's rules | 17 signal nets over (no clock net) | route-8, 1febdf7 |
| DRC, LVS | no violation | DRC clean (no marker in the PDK's deck or any of the six extra-rule decks; density not checked by sign-off); LVS clean (12 of 12) | route-8, 1febdf7 |
| Static IR drop | 3% per rail | 0.14% (1.70 mV) on VDD and 0.12% (1.49 mV) on VSS at 139 mW, fed at the 517 crossings of the chip's TopMetal2 straps | route-8, 1febdf7 |
| Coverage | 90% of lines and branches | 95.9% of lines, 93.6% of branches | route-8, bf9a8c8 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 80.0% (16 of 20) | route-8, bf9a8c8 |

Open, with the best figure and its cause (signoff/pending lists each):

- Slew: 41 data pins at the slow corner with maximum RC are over 0.75 ns, worst 0.870 ns, spread over
  dft40, the record builder, the matcher and the filter bank, each a small cell driving a long net
  that global-route repair (30% margin) saw inside the limit. Two channel-state SRAM outputs drive
  more than their 64 fF (71.6 fF and 65.1 fF at slow, one of them 64.4 fF at typical): their read
  registers sit in the densest stretch of the floorplan. route-4 had 181 pins and 12 outputs.
- Antenna: 17 signal nets break the ratio after detailed routing (worst 347 against 200 on Metal3),
  because detailed routes differ from the global ones that repair_antennas judged. The diodes that
  the global-route stage now puts on the clock trunk cleared every clock net (route-4 had 6 tap
  nets among 18). A repair after detailed routing broke 131 double-width clock nets in route-4 and
  is not used.
- Clock layers: the own check finds 254 pieces of non-leaf clock wire on Metal2 and
  Metal3 beyond one global-routing cell of a pin, up to 23.7 um (route-4: 175). Global routing keeps
  those nets on Metal4 and Metal5, but detailed routing reaches buffer pins with Metal2 and Metal3
  runs, and it has no layer range of its own for a net.
- Insertion delay: 3.119 ns at slow to the latest core register (mean 2.899 ns), against 3.0 ns;
  the sample and ring trees, padded to the core tree for shift, reach 3.160 and 3.082 ns. route-4
  had 2.983 ns. Skew is 0.422 ns.
- Placed density: flow/check_density.py finds 393 squares of 20 um over 90% cell density in the
  placed route-8, nearly all in the front stretch (west units, pfb_filter, dft40, demod), which the
  floorplan sizes at a density of 0.765 because the outline leaves the front 414 um of full-height
  width. The review of the floorplan change asked for none.
- Mutants 4, 8, 12 and 23 survive (26 of 30, the bar), and 4 of 20 in control logic (16 of 20). Each
  is listed with its line in runs/mutants-8.rst.
- The block is about twice the requirements' estimate of 32,000 cells; the specification's planned
  size is the measured 62,847 (runs/synth-1.rst), and synthesis now counts 63,035.
- No ECO stage: the misses above have not been worked on the routed database by a scripted ECO.
- There is no release yet (see Release below).

Closed: the specification and its three review tables (doc/design_review.rst); the reference model
and the committed cases; the whole RTL at full size; nine unit benches and the skewed-synchronizer
reset runs; the self-checking top bench; the four-state reset check; constraints for func and shift
with the long-life view (late cell derate 1.05 x 1.04 = 1.092); the flow from synthesis to GDS with
macros, pins, guides and the clock structure placed by query; a flow that times at sign-off's
corners and parasitics; the power grid; eight scan chains; the clock trees with the double-width
rule; shift-mode hold by pads between the clock trees; the floorplan and scan check; the hand-off
views by `make handoff`, each read back; and, in route-8's whole run, setup, hold, recovery and
removal at every corner in both modes, DRC, LVS, IR drop, equivalence, the rtl check, crossings, the
gate-level runs, coverage and the mutation check.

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
    make route                # fill cells and detailed routing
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

There is no release yet. Release 1.0 waits for a `make signoff` from a clean checkout of one commit,
and `signoff run signoff/ble_capture.toml --release` needs nothing open.
