density-1: placed cell density in the front stretch
===================================================

The placed route-8 had 393 squares of 20 um over 90% cell density
(flow/check_density.py), all but a few west of x = 2,300 um, in the front
stretch of pfb_filter, dft40 and demod. density-1 is three attempts at the
cause, each taken from the floorplan of route-8's netlist (RTL bf9a8c8)
through global placement and placement with 4 threads. Two of them were
taken on through the clock tree, the shift hold stage and global routing.
The outline, the macro rows and their orientations are unchanged. We keep
the first two, which leave 107 squares, so the own check still fails.

Cause
-----

We looked at route-8's global and placed databases. Already after global
placement and its legalization there were 125 squares over 90%, and
repair_design took that to 393 with 12,804 buffers (6.1% of area, 7,392 of
them on fanout and 4,669 on long wires). In the 393 squares, 71% of the
cell area is scan flip-flops (sg13g2_sdfrbpq_1), 12% repair buffers and 8%
tie cells, against 56%, 8% and 6% over the whole front stretch. The
squares are half dft40, a quarter demod and a tenth pfb_filter. A third of
them lie in the first 60 um above the south macros' halo (y 180 to 240 um)
and another 45 in the last row of squares under the north halo, so the
flops that the macro pins pull in are packed against the halos. Over the
delay-line and channel-state columns the cells fill 84% and 85% of the rows
in that southern strip, against 65% and 71% in the middle of the band.

Three things add up there:

- The floorplan sized the west and front stretches at 0.765, counted with
  the placer's padding of one site on either side. The front guide's free
  area was then 82.3% full, so the placer dropped the requested target of
  0.62 and placed the west and front at 0.83
  (``[WARNING GPL-0302] Target density 0.6200 is too low for the available
  free area. Automatically adjusting to uniform density 0.8300.``). The
  middle guide was 51% full and the back guide 58%, and after placement
  their stretches held 44% and 49% cell density against 68% to 73% in the
  front.
- Every flip-flop without a reset is the reset scan flop with RESET_B tied
  high, and the floorplan's tie repair gives each tied pin its own tie
  cell: 10,948 cells (79,456 um2, 7% of the cell area), 9,017 of them on a
  RESET_B. The placer puts each one next to its flop, so a block of
  registers gets 11% more area than its flops.
- Legalization ran without the padding that global placement used, so in
  every bin that global placement left over its target (it stops at 10%
  overflow) the cells were set edge to edge. The repair buffers were then
  legalized the same way into the gaps that were left.

Attempts
--------

Each attempt keeps the one before it.

1. Guide sizing (flow/floorplan.tcl). The front guide takes three quarters
   of the tag column instead of half, so the west and front units are sized
   at 0.699. The west band grows from 246.7 to 270.2 um and the gap between
   the delay-line and channel-state columns shrinks from 167.9 to 144.3 um
   (the delay-line macros move 23.5 um east), and demod runs to 2,468.6 um.
   The placer's target in the west and front falls to 0.76, while the middle
   guide goes to 0.63.
2. Shared tie cells (flow/global.tcl). After global placement the tie cells
   of one 20 um square share one cell, up to the library's fanout limit of
   8 loads: 10,946 cells become 4,182. The repair stage found the same 1,172
   fanout violations as before, so no tie net is over the limit.
3. Padded legalization (flow/global.tcl, flow/place.tcl). Legalization in
   both stages keeps the placer's padding of one site on either side. The
   padding is cleared again before check_placement and does not reach the
   later stages.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Placement
     - route-8
     - 1: guides
     - 2: + ties
     - 3: + padding
   * - Squares over 90%, global placement
     - 125
     - 59
     - 16
     - 5
   * - Worst square, global placement
     - 99.8%
     - 97.9%
     - 96.5%
     - 93.0%
   * - Squares over 90%, placed
     - 393
     - 225
     - 107
     - 14
   * - Worst square, placed
     - 100.0%
     - 100.0%
     - 100.0%
     - 93.9%
   * - Setup before timing repair, WNS / endpoint TNS (ns)
     - -1.942 / -2,488.7
     - -1.868 / -2,842.3
     - -1.868 / -2,841.8
     - -1.822 / -2,104.5
   * - Setup placed, WNS / TNS (ns)
     - -0.35 / -30.66
     - -0.33 / -16.48
     - -0.15 / -1.14
     - -0.64 / -123.52
   * - Hold placed, ideal clocks (ns)
     - -0.64
     - -0.63
     - -0.63
     - -0.63
   * - Cell area placed (um2)
     - 1,473,316
     - 1,477,471
     - 1,428,245
     - 1,428,024

route-8 ran with 8 threads, the attempts with 4. Cell area is the design
area of the placed report less the 858,767 um2 of macros.

The guides halve the count and the shared ties halve it again. Tie sharing
also frees 49,000 um2 of cells and gave the best placed timing of the three.
Padded legalization removes most of the rest: 14 squares are left, at
93.9% at most, and 90% of their area is flip-flops standing in full rows
(for example demod's word_stage registers at x 2,380 um above the south tag
macro, and dft40's lane registers over the delay-line macros). With one
site between neighbours a row of these 16.8 um flops can still reach 95%.

Before timing repair, attempt 3 is the best of the four (3,195 violating
endpoints against 3,500, and a quarter less endpoint TNS), but after it the
figures come out worse. The placement stage repairs only the worst path of
each group, and in attempt 3 it stopped at a record-builder path
(u_recb.chunk_next[58], -0.646 ns) in the back stretch. Since the density is
its aim and later stages repair timing in full, we took attempt 3 on first,
and then attempt 2 from its saved placed database, both through the clock
tree, the shift hold stage and global routing in the flow of route-8
(``make -o build/place/ble_capture.odb grt``, 4 threads).

Global routing
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - route-8
     - attempt 2
     - attempt 3
   * - Clock tree, before repair, setup WNS / TNS (ns)
     - -0.543 / -84.4
     - -0.246 / -8.5
     - -0.783 / -174.3
   * - Clock tree, after repair, setup WNS / TNS (ns)
     - -0.074 / -0.4
     - -0.229 / -1.1
     - -0.744 / -57.8
   * - Clock tree, after repair, hold WNS (ns)
     - +0.030
     - +0.031
     - +0.029
   * - Shift hold stage, after the pads, fast / slow (ns); pads
     - -0.121 / +0.047; 348
     - -0.155 / -0.073; 600
     - -0.172 / -0.088; 599
   * - Global route, before repair, setup WNS / TNS (ns)
     - -1.017 / -185.2
     - -0.820 / -238.9
     - -1.275 / -223.8
   * - Global route, after repair, setup WNS / TNS (ns)
     - -0.244 / -1.5
     - -0.288 / -4.4
     - -0.827 / -8.4
   * - Global route, after repair, hold WNS (ns)
     - +0.072
     - +0.086
     - +0.094
   * - Overflow after repair
     - 0
     - 0
     - 0
   * - Routing cells over 90% on some layer
     - 19,820
     - 19,318
     - 20,226
   * - Squares over 90% cell density after global routing
     - 948 (final database)
     - 375
     - 210

No slew or capacitance violator is listed in the global-route reports. The
density figure for route-8 is from its final database, since its
global-route database was not kept, and detailed routing moves no cell.
Later stages add clock, hold and repair buffers, legalized without padding,
so the count grows after placement in every run.

Padded legalization costs setup in every later stage. In attempt 3 the
clock-tree stage's worst path runs inside dft40's eight-point stage
(u_dft.u_dft8.q0[0] to pair_re[2][3]) with the capture clock 0.3 ns earlier
than the launch clock. Its setup repair ended at -0.210 ns, and the report
after the clock rule and hold repair shows -0.744 ns. At global routing the
same pair of registers is worst (q0[1] to pair_re[2][2]), through a chain of
37 sg13g2_buf_1 that the stage's repair inserted (rebuffer25115 to
rebuffer25153, about 5 ns of the path). Without the padding (attempt 2) the
tree stage starts from a better placement than route-8's and repairs to
within 0.16 ns of it.

We keep attempts 1 and 2 and leave the padding out (the padding commit is
reverted). At global routing attempt 2 starts
0.2 ns better than route-8 before repair and has fewer crowded routing
cells, but after repair it is 0.044 ns worse in WNS and 2.9 ns in TNS, with
the worst path in dft40's five-point stage (u_dft.u_dft5.p2_3[15],
-0.288 ns) as in route-8. The shift hold stage leaves -0.155 ns (fast) and
-0.073 ns (slow) after its pads, where route-8 left -0.121 ns and +0.047 ns,
so the shift hold at sign-off needs watching.

The unit picture (density-1-units.png, made by flow/unit_picture.py from
attempt 2's placed database) shows demod through three quarters of the tag
column and the matcher and learner filling the record column, where route-8
left its east part almost empty.

What was not run
----------------

Detailed routing, the final stage and sign-off were not run on any attempt,
so slew and setup at sign-off's corners with extracted parasitics are not
known for this floorplan. The floorplan check (flow/check_floorplan.py)
passed on the placed databases of attempts 2 and 3. Two ways to take the
remaining squares were not tried: padding only in the global stage's
legalization and not after repair, and sizing the west and front on cell
area without the placer's padding, which the floorplan adds to every cell
alike although the flip-flops take the most room in the dense squares.
