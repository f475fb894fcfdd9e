Runs
====

Every run that decided something is listed here, failed ones too. Each has a
short record beside this file. signoff.csv holds, under ble_capture, the
figures of run release-12 (commit d1b1d4f, built at 14 threads), and under
counter_hold those of run candidate-2 of the ECO, each written by ``signoff run --only
bench,size,placement,routing,power,slack,exceptions,constrained --record``
on that build. Timing is at the
slow corner in func mode with the long-life derates and the specification's
uncertainty, with ideal clocks and placement parasitics up to the place
stage, propagated clocks after the clock tree, and global-route parasitics
for the global-route figures. Hold is at the fast corner. Up to route-6 the
late cell derate was 1.09 and the flow's estimates gave vias a tenth of the
PDK's resistance; from grt-7a on the derate is 1.092 and the estimates are
scaled to sign-off's corners (runs/route-7.rst), so figures before and after
that change do not compare.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 9 10 9 9 9 14

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells, area
   * - synth-1
     - 030110a
     - synthesis
     -
     -
     -
     -
     -
     - 64,215 cells, 1.048 mm2 of cells
   * - place-1
     - a780a15
     - detailed placement
     - -2.97
     - -2,829
     - -0.68
     - not routed
     - not routed
     - 62,740 cells synthesized, 0.613 utilization placed
   * - place-2
     - 3a05e85
     - detailed placement
     - -2.33
     - -620
     - -0.69
     - not routed
     - not routed
     - 0.518 starting utilization
   * - place-3
     - cd545d3
     - detailed placement
     - -2.97
     - -1,681
     - -0.64
     - not routed
     - not routed
     - 62,765 cells synthesized, 0.623 utilization placed
   * - place-4
     - 5ad21bc
     - detailed placement, wider legalization window
     - -1.94
     - -266
     - -0.64
     - not routed
     - not routed
     - stock place stage stopped with DPL-0036
   * - place-5
     - 9bb02f7
     - detailed placement, wider legalization window
     - -1.41
     - -148
     - -0.64
     - not routed
     - not routed
     - stock place stage stopped with DPL-0036
   * - place-6
     - b1ad39e
     - detailed placement, wider legalization window
     - -1.90
     - -121
     - -0.64
     - not routed
     - not routed
     - 62,419 cells synthesized, 0.518 starting utilization
   * - place-7
     - b5731de
     - detailed placement
     - -0.98
     - -58
     - -0.64
     - not routed
     - not routed
     - 0.62 utilization placed
   * - place-8
     - 7f6b610
     - detailed placement
     - -2.66
     - -143
     - -0.64
     - not routed
     - not routed
     - 0.519 starting, 0.63 placed
   * - place-9
     - 9922f52
     - detailed placement
     - -2.07
     - -85
     - -0.64
     - not routed
     - not routed
     - 61,770 cells synthesized, 0.519 starting utilization
   * - place-10
     - 29eb7f3
     - detailed placement
     - -1.81
     - -52
     - -0.64
     - not routed
     - not routed
     - 61,394 cells synthesized, 0.519 starting utilization
   * - mutants-1
     - 8e971c8, 7fa6a25
     - mutation check
     -
     -
     -
     -
     -
     - no-mutant run failed
   * - mutants-2
     - a780a15
     - mutation check
     -
     -
     -
     -
     -
     - 25 of 30 caught, 15 of 20 control
   * - mutants-3
     - cd545d3
     - mutation check
     -
     -
     -
     -
     -
     - 24 of 30 caught, 14 of 20 control
   * - mutants-4
     - cd545d3 (bench ffacf4c)
     - mutation check
     -
     -
     -
     -
     -
     - 26 of 30 caught, 16 of 20 control
   * - mutants-5
     - 26d08a0 (bench 4944004, 8ea4264)
     - mutation check
     -
     -
     -
     -
     -
     - 24, then 25 of 30 caught, 17 of 20 control
   * - mutants-6
     - 26d08a0 (bench b8637f7)
     - mutation check
     -
     -
     -
     -
     -
     - 27 of 30 caught, 17 of 20 control
   * - route-1
     - after the link-table and reset merges
     - global routing, stopped
     -
     -
     -
     - 86,312
     - not routed
     - sized stretches at 0.910 cell density
   * - route-2
     - 26d08a0 (frozen)
     - global routing; detailed routing stopped in its third iteration
     - -2.102
     - -45.1
     - +0.033
     - 0
     - 43,433 and 19,010 router markers after the first two iterations
     - 62,856 cells, die 4,322.88 x 876.96 um
   * - route-3
     - 26d08a0 (frozen)
     - global routing of three placements; detailed routing of C stopped in its third iteration
     - -0.521 (C)
     - -13.6 (C)
     - +0.050 (C)
     - 0
     - 41,581 and 15,161 router markers after the first two iterations (C)
     - target 0.62, raise capped at 0.72, 128 x 128 bins
   * - route-4
     - 26d08a0 (frozen)
     - GDS and a whole signoff run (SIGNOFF FAIL)
     - -1.211 (signoff, slow, maximum RC)
     - -65.3 (signoff)
     - -0.027 (signoff, fast)
     - 0
     - 0 router markers after the fifth iteration; DRC 30 (TM1.a and TM1.b)
     - 90,102 cells after global routing, guides' row-less area filled during global placement
   * - route-5
     - 26d08a0 (frozen)
     - detailed routing and final database; signoff parasitics, electrical, slack and antenna only
     - -1.126 (signoff, slow, maximum RC)
     - -44.7 (signoff)
     - met (func); -1.665 (shift, slow)
     - 0
     - 0 router markers after the seventh iteration; DRC not run
     - route-4's clock-tree database, repair margins of 30% and 0.1 ns at global route
   * - route-6
     - 26d08a0 (frozen)
     - final database; signoff parasitics, electrical, slack, antenna and routing only
     - -1.098 (signoff, slow, maximum RC)
     - -36.0 (signoff)
     - met (func); -1.647 (shift, slow)
     - 0
     - 0 router markers after the eighth iteration; DRC not run
     - tag SRAMs one row apart, row-strap vias fixed, route-5's margins; recovery -0.094 ns
   * - synth-2
     - 9278334
     - synthesis; rtl check of the synthesized netlist passes
     -
     -
     -
     -
     -
     - 63,082 cells, 12,944 flip-flops, 1.069 mm2 of cells
   * - synth-3
     - 9df3a03
     - synthesis
     -
     -
     -
     -
     -
     - 63,148 cells (63,024 on ffabfc1, runs/synth-3.rst)
   * - mutants-7
     - 9df3a03 (bench b8637f7)
     - mutation check and coverage
     -
     -
     -
     -
     -
     - 26 of 30 caught, 17 of 20 control (runs/mutants-7.rst)
   * - mutants-8
     - 3650466 (bench 727246e)
     - mutation check and coverage
     -
     -
     -
     -
     -
     - 26 of 30 caught, 16 of 20 control (runs/mutants-8.rst)
   * - handoff-1
     - 26d08a0 (frozen)
     - hand-off views of route-6's database, each read back
     -
     -
     -
     -
     -
     - every view read back; TopMetal2 fill found in the GDS and removed (runs/handoff-1.rst)
   * - grt-7a
     - 26d08a0 (frozen)
     - global routing; the first floorplan in route-7's flow
     - -0.251 (repaired)
     - -2.2
     - +0.064
     - 0
     - not routed
     - 19,436 routing cells over 90% (runs/floorplan-2.rst)
   * - route-7
     - 26d08a0 (frozen)
     - final database; signoff parasitics, slack, electrical, antenna, routing and clocks
     - -0.035 (signoff, slow, maximum RC)
     - -0.042 (signoff)
     - +0.035 (func, fast); -0.0099 (shift, slow)
     - 0
     - 0 router markers after the sixth iteration; DRC not run
     - new floorplan, corner-true flow; 34 slew pins, 2 SRAM loads, 15 antenna nets (runs/route-7.rst)
   * - route-8
     - bf9a8c8
     - whole signoff run and own checks
     - +0.061 (signoff, slow, maximum RC)
     - 0
     - +0.029 (func, fast); +0.0007 (shift, slow)
     - 0
     - 0 router markers; DRC clean, LVS clean
     - 63,035 cells synthesized, 1.60 mm2 routed; 41 slew pins, 2 SRAM loads, 17 antenna nets (runs/route-8.rst)
   * - clock-layers-1
     - bf9a8c8
     - global routing from route-8's hold database; detailed routing started
     - -0.236 (repaired)
     - -1.7
     - +0.076
     - 0
     - detailed routing not finished when recorded
     - clock diodes before the first global route, no trunk guide on Metal2 or Metal3 away from pins (runs/clock-layers-1.rst)
   * - density-1
     - bf9a8c8
     - global routing
     - -0.288
     - -4.4
     - +0.086
     - 0
     - not routed
     - front guide to three quarters of the tag column, shared tie cells; 107 placed squares over 90% (runs/density-1.rst)
   * - eco-1
     - bf9a8c8
     - ECO on route-8's routed database, rejected
     - not measured
     - not measured
     - not measured
     - 0 (incremental)
     - 0 router markers; 1,069 clock nets rewritten, core_clk and ring_clk cut from their ports in the extraction
     - 43 buffers and 18 diodes added (runs/eco-1.rst)
   * - trunk-1
     - bf9a8c8
     - final stage, from route-8's placement
     - -0.448
     - -0.7
     - -0.020
     - 0
     - 0 router markers
     - trunk repeaters 1,000 um apart; insertion 2.656 ns at slow (route-8 3.119 ns), 229 clock pieces on Metal2/Metal3 (runs/trunk-1.rst)
   * - eco-2
     - bf9a8c8
     - ECO on route-8's routed database, final database; signoff antenna, electrical, slack, routing and lvs
     - +0.072 (signoff, slow, maximum RC)
     - 0 (signoff)
     - +0.029 (func, fast); +0.0027 (shift, slow)
     - 0 (incremental)
     - 0 router markers, no clock wire changed; DRC not run, LVS clean
     - eco-1's 43 buffers and 18 diodes; 0 slew pins, 0 SRAM loads, 2 antenna nets (runs/eco-2.rst)
   * - route-9
     - bf9a8c8
     - whole sign-off run: SIGNOFF FAIL, 26 passed
     - +0.019
     - 0
     - +0.012 func, -0.015 shift
     - 0
     - 0 router markers; DRC clean, LVS clean
     - 63,035 cells synthesized, 1.57 mm2 routed; 0 slew pins, 1 SRAM load, 0 antenna nets, insertion 2.495 ns (runs/route-9.rst)
   * - eco-3
     - bf9a8c8
     - ECO and final stage on route-9's routed database; sign-off checks electrical, slack, antenna, routing
     - +0.019
     - 0
     - +0.012 func, -0.015 shift
     - 0 (incremental)
     - 0 router markers, no clock wire changed
     - 39 driver buffers; 0 SRAM loads over 64 fF, 1 antenna net on the new buffer's net (runs/eco-3.rst)
   * - eco-4
     - bf9a8c8
     - ECO and final stage on route-9's routed database; sign-off checks antenna, electrical
     - +0.015
     - 0
     - +0.012 func
     - 0 (incremental)
     - 0 router markers, no clock wire changed
     - 39 driver buffers, 59 diodes on their nets; 0 SRAM loads, 1 antenna net on a rerouted released net (runs/eco-3.rst)
   * - eco-5
     - bf9a8c8
     - ECO diode round on eco-4's result (route-9's database); the flow's checks only
     - +0.015
     - 0
     - +0.012 func
     - 0 (incremental)
     - 0 router markers, no clock wire changed
     - 1 more diode; 0 antenna nets, 0 slew or load violations in the flow's extracted check (runs/eco-3.rst)
   * - clock-layers-2
     - bf9a8c8
     - route of route-9's global route in two passes, trunk first on Metal4 and Metal5; ECO rejected
     - -0.022 (ECO's extraction before its edit)
     - -0.1
     - +0.030 func
     - 0
     - 0 router markers
     - clock-layer check PASS (0 pieces), one trunk gate over the antenna ratio (339 against 200), so not the default (runs/clock-layers-2.rst)
   * - release-1
     - bf9a8c8
     - ``make signoff`` from a clean clone of 3fec97b; cut off during sign-off when its machine was replaced
     - +0.212 (ECO, before its edit)
     -
     - -0.0208 shift, fast (sign-off)
     - 0
     - 0 router markers; drc not reached
     - grid FAIL (51 shift hold pads unpowered in the database), ir ERROR, slack open on 8 shift hold endpoints; fixed in 8ed35a4 (runs/release-1.rst)
   * - release-2
     - bf9a8c8
     - release 1.0: ``make signoff`` from a clean clone of 352ac38, whole sign-off and own checks
     - +0.048 (sign-off +0.0475)
     - 0
     - +0.026 (sign-off, func and shift, fast)
     - 0
     - 0 router markers; drc not finished when the run was stopped
     - 29 checks PASS, antenna FAIL (2 nets); drc, goals, faults, record not reached; own checks by hand: placed_density and clock_layers FAIL (runs/release-2.rst)
   * - clock-layers-3
     - bf9a8c8
     - trunk-first route of release-2's global route, ECO and final stages; sign-off antenna, slack, electrical, routing, clocks
     - +0.066 (ECO, extracted)
     - 0
     - +0.027 func (ECO, extracted)
     - 0
     - 0 router markers
     - clock-layer check PASS once the ECO held the trunk at the rule's spacing; antenna 1 clock net (257.73), as in release-2 (runs/clock-layers-3.rst)
   * - release-3
     - bf9a8c8
     - release 1.0: ``make signoff`` from a clean clone of ea94990 (trunk-first route, firm trunk diodes, fresh ECO antenna check)
     - +0.146 (sign-off +0.1457)
     - 0
     - +0.014 (sign-off, func and shift, fast)
     - 0
     - 0 (862 KLayout rules)
     - SIGNOFF PASS (30 checks); own checks: placed_density FAIL (147 squares), the other seven PASS, clock_layers among them; make signoff failed on that script (runs/release-3.rst)
   * - rebuild-1
     - bf9a8c8
     - ``make signoff`` from a clean clone of 21cc737 (release 1.0's flow) on another machine
     - +0.100 (sign-off +0.0997)
     - 0
     - +0.016 (sign-off, fast)
     - 0
     - 0 (3 of 3 decks)
     - SIGNOFF FAIL, clocks: one clock pin at 167.03 ps at typical; 63,083 cells after synthesis against release-3's 63,038 (runs/rebuild-1.rst)
   * - repeat-1
     - 25961cb
     - two clean clones of 91e3a19, then 2d025d8, in different folders, side by side to global routing
     - -0.468 (global route, run A)
     - -1.4
     - +0.071
     - 0
     - not routed
     - synthesis made bit for bit repeatable; netlist and every database to global routing equal in both clones (runs/repeat-1.rst)
   * - mutants-9
     - 25961cb (bench 6747b69, 1f48cb3)
     - mutation check
     -
     -
     -
     -
     -
     - 26, then 27 of 30 caught, 17 of 20 control; coverage 97.1% lines, 95.0% branches (runs/mutants-9.rst)
   * - density-2 A
     - 25961cb
     - global routing (flow 2d025d8)
     - -0.468
     - -1.4
     - +0.071
     - 0
     - not routed
     - placed density 133 squares; 88 rebuffer cells removed in chains after the repair reached +0.032 (runs/density-2.rst, runs/setup-1.rst)
   * - density-2 B
     - 25961cb
     - global routing, padded legalization
     - -0.856
     - -5.9
     - +0.075
     - 0
     - not routed
     - placed density 33 squares; 162 rebuffer cells removed after the repair reached -0.033
   * - density-2 C
     - 25961cb
     - global routing, read registers near their pins
     - -0.320
     - -1.0
     - +0.057
     - 0
     - not routed
     - placed density 144 squares; read class +1.134 ns at the tree stage against +0.313 in A
   * - density-2 D
     - 25961cb
     - global routing, padded legalization and read registers near their pins, a setup repair after the chain removal
     - -0.339
     - -1.4
     - +0.099
     - 0
     - not routed
     - placed density 47 squares; the second repair reached -0.147
   * - setup-1 A2
     - 25961cb
     - run A's hold database through global routing with a setup repair after the chain removal
     - +0.006
     - 0.0
     - +0.071
     - 0
     - not routed
     - second repair +0.200, then hold repair and legalization (runs/setup-1.rst)
   * - release-4
     - 25961cb (flow 59523dc)
     - make signoff from a clean clone: SIGNOFF FAIL, 27 passed, failed antenna and record
     - +0.192
     - 0.0
     - +0.027
     - 0
     - 0 (3 of 3 decks)
     - 63,079 cells (sign-off), 1.573 mm2; one net over the antenna ratio (runs/release-4.rst)
   * - repeat-2
     - 25961cb (flow 59523dc)
     - second clean clone of 59523dc through the final stage
     - +0.192
     - 0.0
     - +0.027
     - 0
     - not run
     - every database equal to release-4's (runs/repeat-2.rst)
   * - mutants-10
     - 25961cb (new bench)
     - mutation check and coverage
     -
     -
     -
     -
     -
     - 27 of 30 caught, 18 of 20 control; coverage 97.1% lines, 95.0% branches (runs/mutants-10.rst)
   * - release-5
     - 25961cb (flow 65a9827)
     - make signoff from a clean clone: SIGNOFF PASS, 30 passed; own placed_density FAIL
     - +0.192
     - 0.0
     - +0.027
     - 0
     - 0 (3 of 3 decks)
     - 63,079 cells (sign-off), 1.573 mm2; antenna closed by a buffer in the ECO's second round (runs/release-5.rst)
   * - repeat-3
     - 25961cb (flow 65a9827)
     - second clean clone of 65a9827 through the final stage
     - +0.192
     - 0.0
     - +0.027
     - 0
     - not run
     - every file from the netlist to the GDS equal to release-5's; SPEF equal but for its date line (runs/repeat-3.rst)
   * - release-6
     - 25961cb (flow 1e4ce2c)
     - make signoff from a clean clone, release 1.1: SIGNOFF PASS, 30 passed; own placed_density FAIL
     - +0.192
     - 0.0
     - +0.027
     - 0
     - 0 (3 of 3 decks)
     - 63,079 cells (sign-off), 1.573 mm2; the same layout as release-5; mutants 27 of 30 and 18 of 20 (runs/release-6.rst)
   * - spares-1
     - 25961cb
     - clock tree, with 78 groups of spare cells
     - -0.348
     - -3.6
     - +0.030
     - not routed
     - not routed
     - 17,549 um2 of spares (1.21% placed); placed density 133 squares, the same as without spares (runs/spares-1.rst)
   * - trial-1
     - e13c3c6
     - final; sign-off power and slack only
     - +0.132
     - 0.0
     - +0.037
     - 0
     - not run
     - five clock gates (record builder, register file): 124.09 mW; 1,570,363 um2 (runs/power-1.rst)
   * - tree-1
     - e13c3c6
     - clock tree, a buffer every 200 um
     - -0.161
     - -0.6
     - +0.031
     - not routed
     - not routed
     - 2,870 clock drivers against 3,171, clock-network estimate 40.8 against 42.2 mW (runs/power-1.rst)
   * - eco-6
     - e13c3c6 (trial-1's route)
     - ECO with setup repaired to 0.2 ns
     - +0.242 (the ECO's extraction)
     - 0.0
     - +0.037
     - 0
     - 0 router markers
     - three cells resized (runs/power-1.rst)
   * - trial-2
     - 1efbdf8 (flow 6f16099)
     - final; sign-off power and slack only
     - +0.047
     - 0.0
     - +0.025
     - 0
     - not run
     - 13 gates, spares, tree buffer every 200 um: 109.08 mW; 1,591,606 um2 (runs/power-1.rst)
   * - tree-2, tree-3
     - 1efbdf8
     - clock tree on trial-2's placement, with and without dummy loads
     - -0.066, -0.086
     - -0.3, -0.3
     - +0.031, +0.030
     - not routed
     - not routed
     - 1,543,795 and 1,532,771 um2; skew 0.221 and 0.224 ns at slow (runs/power-1.rst)
   * - recover-1 to recover-3
     - 1efbdf8
     - global routing on trial-2's tree: repair margin 0.1, power recovery with a second repair, power recovery
     - -0.221, stopped, -0.140
     - -0.6, -, -0.5
     - +0.059, -, +0.059
     - 0, GRT-0229, 0
     - not routed
     - -3,035, -, -9,914 um2 against trial-2 (runs/power-1.rst)
   * - recover-4
     - 1efbdf8 (flow 38f4c70)
     - global routing of the first candidate, power recovery
     - -0.779
     - -1.1
     - +0.089
     - 0
     - not routed
     - 1,564,588 um2; a chain of 25 buf_1 into u_dft8.pair_re, which came back without the recovery too (-0.735 ns), so the repair after the chains are taken out no longer buffers (runs/power-1.rst)
   * - release-7
     - 1efbdf8 (flow 370f93a)
     - make signoff from a clean clone at 14 threads, release 1.2: SIGNOFF PASS, 30 passed; own placed_density FAIL
     - +0.158
     - 0.0
     - +0.022
     - 0
     - 0 (3 of 3 decks)
     - 63,039 cells (sign-off), 1,578,169 um2 with 17,549 um2 of spares; 106.34 mW; placed density 111 squares (runs/release-7.rst)
   * - candidate-1
     - 1efbdf8 (flow d8c4112)
     - final at 14 threads; the record (runs/signoff.csv) and the other checks but DRC, LVS and mutants
     - +0.174
     - 0.0
     - +0.021
     - 0
     - not run
     - 106.34 mW, 1,577,015 um2; electrical FAIL (two gated-tree roots with a fanout of 32), fixed by the split in 370f93a (runs/release-7.rst)
   * - base-1
     - 1efbdf8 (flow 370f93a)
     - make final views at 14 threads from a clean clone; slack, power, size and placement checks
     - +0.158
     - 0.0
     - +0.022
     - 0
     - not run
     - release-7's printed figures to the last digit (0.15848, 0.021745, 106.34 mW, 1,578,169 um2, 63,039 cells); SHA-256 of netlists, DEF and GDS kept as the ECO's base (runs/eco-counter-hold.rst)
   * - counter-hold-1 to -7
     - patch (ECO on base-1 or candidate-1)
     - ECO stage rounds
     - n/a
     - n/a
     - n/a
     - n/a
     - up to 73 markers
     - whole reroute reached Metal4 and Metal5; branches to ports, held tie nets of groups 5 and 6 over used pins, a short beside group 6, 0.77 ns slew at the counter gate (runs/eco-counter-hold.rst)
   * - counter-hold-8
     - patch (ECO on base-1)
     - ECO stage to GDS at 14 threads, 10 min 25 s
     - +0.1585
     - 0.0
     - +0.0218
     - n/a
     - 0 router markers
     - 7 spare cells of group 9, 18 nets routed or extended, 2,094 um of wire on Metal1 to Metal3, nothing changed on Metal4 and above (runs/eco-counter-hold.rst)
   * - candidate-2
     - patch (ECO of 6f26e08 on base-1)
     - make signoff of the ECO's configuration and own checks
     - +0.158
     - 0.0
     - +0.022
     - 0
     - 0 (3 of 3 decks)
     - SIGNOFF FAIL, 30 passed, record failed (no counter_hold row, written after); frozen PASS with 0 cells added, removed, resized or moved and 21 nets rerouted; own placed_density FAIL (111) (runs/eco-counter-hold.rst)
   * - counter-hold-9
     - patch (ECO of 063638f on base-1)
     - ECO stage again with the netlists written in the timing session; make handoff
     - +0.1585
     - 0.0
     - +0.0218
     - n/a
     - not run
     - database, DEF, GDS and SPEF equal to candidate-2's; every hand-off view read back (runs/eco-counter-hold.rst)
   * - csa1-wrap-1
     - 5882aaf (benches of 1709902)
     - unit benches, model tests and top-level bench before and after the fix
     -
     -
     -
     -
     -
     - CSA #1 link across the event counter wrap: link matcher bench FAIL with 2,753 errors before, PASS after; +test=missed FAIL before (HOP_MISS +5 for 1), PASS after (runs/csa1-wrap-1.rst)
   * - demod-offset-1
     - 0f9c7c0
     - unit benches, top-level bench, synthesis
     -
     -
     -
     -
     - not run
     - 63,097 cells, 1,937,125 um2 (+2,023); offset packets at +-40 to +-150 kHz and a 50 kHz drift received; top-level bench 17 of 17 (runs/demod-offset-1.rst)
   * - demod-offset-2
     - 6d375d5
     - unit benches over 55 seeds, sensitivity, top-level bench, synthesis
     -
     -
     -
     -
     - not run
     - 63,265 cells, 1,938,528 um2 (-95); 200 packets at +-150 kHz after noise received at every seed, 140 lost over 40 seeds before; top-level bench 17 of 17 (runs/demod-offset-2.rst)
   * - demod-offset-3
     - 6d375d5 (case and bench of 792ea0d)
     - top-level bench with the new carrier_offset case, on the demodulator of 370f93a and on the current one
     -
     -
     -
     -
     -
     - 48 packets at +-40 to +-150 kHz through the sample port: 36 lost before (every one from 75 kHz up), 0 after; the twelve runs at 39.83 ms simulated against 32.94 ms (runs/demod-offset-3.rst)
   * - ring-drop-1
     - 1c2c28d (tests of 0f562b6)
     - ring unit bench, skewed-synchronizer runs and top-level bench before and after the fix
     -
     -
     -
     -
     -
     - idle ring reset with RING_DROP odd: count rose by 1 with the drop toggle first before, unchanged in both orders after; mutants 27 of 30 and 17 of 20 (runs/ring-drop-1.rst)
   * - mutants-11
     - c26f506
     - record builder unit bench on survivor 111 and beside the design
     -
     -
     -
     -
     -
     - survivor 111 writes only the link word of the new free tail at a drop; 248 such drops, no port difference, no test added (runs/mutants-11.rst)
   * - candidate-3
     - 6a3aeb0
     - final (make signoff, stopped at the signoff run)
     - +0.174
     - 0.0
     - +0.026
     - 0
     - 0 (router)
     - 63,268 cells, 1,588,841 um2; 106.49 mW; eight sign-off checks PASS (runs/release-8.rst)
   * - release-8
     - 4953e8b
     - route (stopped in the trunk pass)
     - -0.059 (grt)
     - -0.1 (grt)
     - +0.091 (grt)
     - 0
     - n/a
     - a leaf clock buffer left without loads by the far-leaf split, fixed in 2bda644 (runs/release-8.rst)
   * - mutants-12
     - 4953e8b
     - demodulator unit bench and single-case top-level runs on survivor 109, with the model's receiver
     -
     -
     -
     -
     -
     - survivor 109 hands some packets to the phase far from the symbol edges, a timestamp one frame early; bad CRC or loss only at 18 dB, in 2 of the 6 of 36 draws that the design passes, and for one of them at 1 of 10 sample alignments; unit bench FAIL at 4 of 5 seeds; no top-level test added (runs/mutants-12.rst)
   * - release-9
     - 2bda644
     - sign-off (make signoff from a clean clone)
     - +0.176
     - 0.0
     - +0.018
     - 0
     - 1 (M2.b)
     - SIGNOFF FAIL, 28 passed (rtl, drc); 63,255 cells, 1,589,971 um2; 106.65 mW; placed density 115 squares (runs/release-9.rst)
   * - rtl-1a
     - 2bda644
     - global placement, then the rtl check
     -
     -
     -
     -
     -
     - 4 of 6 items, 944 registers and 388 macro inputs differ (runs/rtl-pairing-1.rst)
   * - rtl-1b
     - 1328c78
     - global placement, then the rtl check
     -
     -
     -
     -
     -
     - rtl PASS 7 of 7 (runs/rtl-pairing-1.rst)
   * - rtl-1c
     - 2bda644, marker delay as a packed vector (not committed)
     - global placement, then the rtl check
     -
     -
     -
     -
     -
     - 4 of 6 items, 816 registers differ (runs/rtl-pairing-1.rst)
   * - rtl-1d
     - 2bda644, marker delay from pk_byte_valid (not committed)
     - global placement, then the rtl check
     -
     -
     -
     -
     -
     - rtl 7 of 7 items (runs/rtl-pairing-1.rst)
   * - rtl-1e
     - 96fd46e (marker delay from pk_byte_valid)
     - global placement, then the rtl check
     -
     -
     -
     -
     -
     - rtl 7 of 7 items (runs/rtl-pairing-1.rst)
   * - release-10
     - 96fd46e
     - sign-off (make signoff from a clean clone)
     - +0.110
     - 0.0
     - +0.054
     - 0
     - 0
     - SIGNOFF PASS, 30 passed; 63,198 cells, 1,591,644 um2; 106.85 mW; placed density 134 squares (runs/release-10.rst)
   * - ring-drop-2
     - faf0685 (tests with the RTL of dc22f69 before)
     - unit benches, skewed-synchronizer runs and the top-level ring resets before and after the fix; CI dry run
     -
     -
     -
     -
     -
     - discards 0.5 to 12.5 ns before a ring reset: 6, 8 and 1 of 21 counted in the three skewed top runs before, 21 of 21 after; losses just before a sample reset with the flush state first: 4 of 137 not counted before, 0 after; mutants with the same six survivors (runs/ring-drop-2.rst)
   * - release-11
     - f2804b3
     - sign-off (make signoff from a clean clone)
     - +0.105
     - 0.0
     - +0.029
     - 0
     - 0
     - SIGNOFF FAIL, 28 passed (parasitics: spare_47_tie_low_1_net split by the extraction, whole in routing, LVS and the own net_pieces check; record: 272 excepted endpoints against 260); 63,405 cells, 1,591,534 um2; 106.77 mW; placed density 133 squares (runs/release-11.rst)
   * - ring-reset-1
     - d1b1d4f (tests with the RTL of e550736 before)
     - top-level ring resets before and after the fix, make test, signoff --only lock,design,bench,mutants,coverage; review of the change
     -
     -
     -
     -
     -
     - 68 frame pairs across ring resets: 193 checks failed before (AGE_TICK written with 0xEB18 in the reported case), none after; mutants with the same six survivors; four-state check of the byte position fails with ring_in_valid high from time 0 (runs/ring-reset-1.rst)
   * - release-12
     - d1b1d4f
     - sign-off (make signoff from a clean clone)
     - +0.125
     - 0.0
     - +0.028
     - 0
     - 0
     - SIGNOFF FAIL, 28 passed (antenna: one leaf clock pin at 213.54 against 200, left by the ECO; parasitics open under its 'tool:' row on spare_9_tie_low_1_net); 63,402 cells, 1,594,413 um2; 107.10 mW; placed density 133 squares (runs/release-12.rst)
   * - antenna-clock-1
     - d1b1d4f (flow of the next commit)
     - ECO and final stages on a copy of release-12's routed database; signoff --only antenna,routing,parasitics,slack,clocks,electrical,lvs
     - +0.119
     - 0.0
     - +0.028
     - 0
     - not run
     - antenna nets after the ECO 1 before, 0 after; antenna, routing, slack, clocks, electrical and LVS PASS, parasitics open as in release-12 (runs/antenna-clock-1.rst)
