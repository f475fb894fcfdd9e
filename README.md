# ble_capture

ble_capture is the 40-channel Bluetooth LE capture engine of a protocol-analyzer chip, built flat in
IHP SG13G2 with a 140 MHz core clock. Complex 8-bit samples arrive at 80 Msps on the RF receiver's
clock. A critically sampled polyphase filter bank (40 branches of 5 taps) and a 40-point
prime-factor DFT split the 2400 to 2480 MHz band into the 40 LE channels. One demodulator lane serves
every channel from state kept in SRAM, a link matcher checks each access address against a four-way
table of 256 links and predicts hops with Channel Selection Algorithm #1 or #2, a learner fills the
table from CONNECT_IND PDUs, and matched packets leave at the east end as timestamped records on a
32-bit valid/ready stream. Configuration and counters are reached over a daisy-chained register
ring. The block is a 5:1 strip with ten SRAM macros in two rows.

![Placed layout of the frozen RTL, run route-2](runs/route-2-placed.png)

The specification is in doc/plan.rst (the design, memories bit by bit, clocking, floorplan and the
derived budgets) and doc/interface.rst (ports, ring frames, registers, records and the outcome
wherever requests meet). doc/integration.rst gives what the chip needs to place, feed and time the
block, and doc/design_review.rst keeps the reviews of the plan.

## Status

**Not signed off.** The RTL is frozen at commit 26d08a0 (doc/plan.rst, Outline). The frozen design
is placed, its clock trees are built and it is globally routed with no overflow and no antenna
violation. Its detailed routing left 43,433 router markers after the first iteration and 19,010
after the second, and was stopped, so no GDS, DRC, LVS, IR-drop or whole `signoff run` result exists yet. Figures below
name the run that made them; the runs and their commits are in runs/README.rst. In route-2 the
placement comes from the flow of commit 3036ac0, the clock trees from 6f45d77 and the global route
from 838df63, all on the frozen RTL.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock at slow, 1.08 V, 125 C, long-life derate | 7.142 ns, setup uncertainty 0.21 ns | placed -0.62 ns WNS, -11.5 ns TNS (target -0.36 ns); after the clock tree and its repair -0.301 ns, -4.1 ns; at global route, repaired, -2.102 ns, -45.1 ns | route-2 |
| Hold, slow and fast | uncertainty 0.05 ns | +0.027 ns at the fast corner after the clock tree, +0.033 ns at global route | route-2 |
| Core skew, insertion delay | 0.6 ns, 3.0 ns | 0.416 ns and 2.914 ns at slow, 0.175 ns and 1.300 ns at fast, placement parasitics | route-2 |
| SRAM clock lead | about 0.5 ns ahead of the read registers | 0.45 to 0.56 ns at slow | route-2 |
| Sustained workload | 80 Msps accepted without loss | 80.000 Msps (bench_sustained_msps) | signoff bench on the frozen RTL |
| Detection to link result | at most 12 core cycles | 12 cycles from the confirmed detection's lookup request to the merge | tb/unit/demod_tb.sv |
| Size | about 32,000 cells planned, 64,000 ceiling | 62,856 cells (10 macros included), 1.067 mm2 of cells | route-2 |
| Starting utilization | 52% | 51.9%; core 4,303.68 x 861.84 um, die 4,322.88 x 876.96 um (3.791 mm2) | route-2 |
| Max transition | 0.35 ns clock, 0.75 ns data | none after the clock tree's repair; at global route about 110 filter-bank data pins up to 1.70 ns | route-2 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | Metal5 straps over the rows and the macros, TopMetal1 straps; global route on Metal2 to Metal5 with no overflow, clock nets on Metal4 and Metal5 | route-2 |
| Static IR drop | 3% per rail | not analyzed: no routed database yet | |
| Coverage | 90% of lines and branches | 95.9% lines, 93.6% branches | signoff coverage, mutants-6 |
| Mutants | 85% of 30, 70% of 20 in control | 90.0% (27 of 30), 85.0% (17 of 20) | mutants-6 |

Closed so far: the specification and both review tables; the reference model and the committed
cases; the whole RTL at full size, frozen; seven unit benches and the skewed-synchronizer reset runs;
the self-checking top bench with twelve runs; the four-state reset check; the constraints for func
and shift with the long-life view; the flow through global routing with macros, pins, guides and
the clock structure placed by query; the power grid with Metal5 straps over the rows and the
macros; eight scan chains with lockup latches and a shift simulation; the clock trees with the
double-width rule on every net above the leaf buffers; the floorplan and scan check; coverage in CI.

Open:

- Placed setup misses the -0.36 ns target by 0.26 ns (signoff/pending). After the clock tree it is
  -0.301 ns, but at global route a few filter-bank product paths are 2.1 ns short and about 110
  filter-bank pins break the slew limit, from reroutes after the electrical repair
  (runs/route-2.rst).
- Detailed routing has not completed: its first two iterations left 43,433 and then 19,010 markers,
  14,000 of them on Metal2 (runs/route-2.rst). The GDS, the clock-layer check on wires, DRC, LVS, IR drop, the
  hand-off views and the whole `signoff run` in both modes have therefore not run.
- Synthesis merges the nine unit reset stages into one register; recovery meets at global route.
- Mutants 4, 8 and 23 survive the mutation check (27 of 30 caught). Each shows in tb/unit/frontend_tb.sv
  but not at the block's ports (runs/mutants-6.rst).
- The block is about twice the planned cell count (runs/synth-1.rst).
- The 12-cycle match is counted from the lookup request of a confirmed detection. A detection now
  waits two symbols before its lookup, to drop copies of a much louder packet (doc/plan.rst,
  Demodulator; doc/design_review.rst, SR4), so the access address ends about 2 us before the lookup.
- The equivalence checks and gate-level simulations have not run.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with NumPy, and IHP SG13G2 in
$PDK_ROOT. The ORFS platform files in $FLOW_HOME are read in place for the cell views.

## Use

    make test                 # model self-tests, unit benches, skewed-synchronizer resets, four-state check
    make place                # synthesis to a placed database in build/place/
    make cts                  # clock trees (build/cts/tree.rpt, timing.rpt)
    make grt                  # global routing, repair on routed estimates, antennas
    make route                # fill cells and detailed routing
    make final                # final database, netlists, abstract, SDC, SPEF and the GDS
    make views                # Liberty views, one corner a session
    make signoff              # everything from a clean checkout, the signoff command and the own checks
    make scan-sim             # shift through every scan chain of the placed database
    signoff run signoff/ble_capture.toml --only lock,design,bench,mutants,coverage

`make test` is the test command that CI calls. `.ci/run` also runs the function checks above, the
flow through global placement, the early sign-off on the placed database, the floorplan and scan
check and the shift simulation. `make signoff` runs outside CI: it rebuilds every stage to the GDS,
runs `signoff run signoff/ble_capture.toml` in both modes and then tests/own_checks.sh (the four-state
check, the 12-cycle unit bench, the long-life view in the constraints, the floorplan and scan check,
the scan shift simulation, the clock-layer check and skew and insertion delay), and prints a
summary. Make `build/` a link to a scratch folder first if the checkout should stay small.

The design is flat, so the timing that `signoff` reports is its flat timing.
