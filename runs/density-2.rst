density-2: padded legalization again, without the rebuffer chain
==================================================================

The own check holds the placed database to no 20 um square over 90% cell
density. Release-3 placed with 147 such squares and rebuild-1 with 109.
runs/density-1.rst names the cause (full rows of scan flops packed against
the macro halos in the front stretch, and repair buffers legalized into the
gaps) and recorded three attempts. Its third, legalization that keeps the
placer's padding of one site on either side, left 14 squares but was
dropped, because the clock-tree stage's repair then built a chain of 37
sg13g2_buf_1 inside dft40 and setup fell by 0.5 ns. That chain is a defect
of its own, and since route-9 the flow takes chains of four or more rebuffer
cells out again (flow/rebuffer_chains.tcl). Of the two ideas left open there,
padding only the global stage's legalization does not reach the check,
which reads the placed database after the place stage's repair and
unpadded legalization, and sizing the front on cell area without padding
moves the guides of every unit. So the fourth attempt is the third again,
padding in the legalization of the global and place stages
(PADDED_LEGALIZATION), on today's flow.

Runs
----

All runs start from the same synthesized netlist (RTL 25961cb, 63,089
cells), floorplan and grid, at 8 threads, and run to global routing. They
differ in two flow changes: padded legalization, and the read registers
pulled to within 100 um of their SRAM pins (runs/setup-1.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - release-3
     - A
     - B
     - C
     - D
   * - Padded legalization
     - no
     - no
     - yes
     - no
     - yes
   * - Read registers near their pins
     - no
     - no
     - no
     - yes
     - yes
   * - Squares over 90%, global placement
     - 29
     - 25
     - 10
     - 48
     - 25
   * - Squares over 90%, placed (own check)
     - 147
     - 133
     - 33
     - 144
     - 47
   * - Setup placed, WNS / TNS (ns)
     - -0.42 / -1.36
     - -0.26 / -2.08
     - -0.47 / -4.42
     - -0.26 / -2.04
     - -0.47 / -4.09
   * - Setup after the tree's repair, WNS / TNS (ns)
     - -0.051 / -0.1
     - -0.349 / -3.6
     - -0.214 / -1.1
     - -0.359 / -3.6
     - -0.136 / -2.9
   * - Setup repair at global route reaches (ns)
     - +0.203
     - +0.032
     - -0.033
     - -0.039
     - -0.310

Padding takes the placed squares from 133 to 33 on the same netlist (A to
B), and from 144 to 47 with the read registers near their pins (C to D).
The tree stage's repair ends better with padding (-0.214 against -0.349 ns,
and -0.136 against -0.359 ns), and no rebuffer chain was left after it in
any run, so the chain of density-1 did not come back. At global routing,
though, the first setup repair ends worse with padding in both pairs
(-0.033 against +0.032 ns, and -0.310 against -0.039 ns), on dft40's paths
(u_dft8.pair_re, u_dft8.pair_im, u_dft.ch_im). Run E, run A's placement
with release-3's tree stage, ended its first repair at -0.235 ns, so the
tree stage's changes are not what moves these paths, and the spread from
one placement to the next is of the same size as the differences here.

With the setup repair after the chain removal and the hold repair's kept
margin (runs/setup-1.rst), run D's hold database (cand1) reached -0.339 ns
at global routing and run A's (cand2) +0.006 ns, against release-3's
+0.131 ns. Padding is kept only if setup at global routing is no worse, and
it is worse in every comparison, so it is not kept: PADDED_LEGALIZATION is
0 by default and the flow is that of cand2. The pending row for placed
density stays, with cand2's figure, and this is the fourth attempt at the
cause. A fifth would have to give setup back what padding costs at global
routing, for example by padding only the flip-flops, which make up most of
the dense squares. It was not tried.
