route-3: where the Metal2 markers were, and the placer's density
=================================================================

The frozen RTL (26d08a0) and the netlist of route-2, with route-2's
floorplan. Three placements were run through global routing, all with the
flow at eight or fewer threads beside other jobs.

Markers of route-2
------------------

The router now writes its marker file after every iteration. Detailed
routing of route-2's global-route database at ten threads left the same
43,433 markers after the first iteration as before. The file after the
second iteration holds 16,375 markers, and 6,215 of them (38%) lie in one
strip of the filter bank, x = 440 to 1000 um and y = 184 to 264 um, which
is 0.5% of the core::

   strip along u_pfb.u_dl1: 6,215 markers, 3,628 of them on Metal2
   rest of the core:        10,160 markers, about 10 in any 40 um square

That strip is the first rows above u_dl1's halo. Its legalized cells fill
87% of the strip and every 20 um square of it, and 1,161 squares of the
core were 90% full or more, most of them in u_dft, u_demod and along the
halos. The global route detoured the strip's nets, which explains the
filter-bank paths of route-2 (a nor2_1 with two loads 100 um away drove
0.10 pF).

Placer density
--------------

The placer's log of route-2 shows why the dense bins are there at all.
Routability mode raises a guide's target density as it widens cells, and
then returns to the pass with the least congestion::

   [INFO GPL-0057] Target density at minimum routing congestion: 0.7930 (front_cells)
   [INFO GPL-0057] Target density at minimum routing congestion: 0.9369 (middle_cells)

The first placement (B) kept the target at 0.62 and capped the raise at
0.72. The front and middle guides then ended at 0.67 and 0.69, the 90%
squares fell from 1,161 to 691 after the clock tree, but the strip stayed
at 79%. Its global route gave a setup WNS of -1.834 ns, and the repair made
it -2.840 ns, because the reroute after repair detoured nets of the strip
again. A second round of design repair after that reroute made matters
worse (-6.037 ns and 72 tracks of overflow) and was dropped before the run
was kept.

Short global placements beside it, each legalized and binned in 20 um
squares, compared three settings against B:

.. list-table::
   :header-rows: 1

   * - Setting
     - Strip, mean fill
     - Squares 90% full or more
   * - B: target 0.62, cap 0.72, 64 x 64 bins
     - 0.79
     - 455
   * - B with overflow 0.05
     - 0.40
     - 179
   * - B with stronger inflation (coefficient 5, ratio 6)
     - 0.44
     - 208
   * - B with 128 x 128 bins (C)
     - 0.36
     - 1

These figures are of the unlegalized placement. C, run through the flow,
gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - B
     - C
   * - Setup WNS / TNS placed
     - -0.62 / -11.5 ns
     - -0.80 / -16.2 ns
     - -0.14 / -0.84 ns
   * - after the clock tree, repaired
     - -0.301 / -4.1 ns
     - -0.372 / -6.8 ns
     - -0.276 / -2.0 ns
   * - at global route, before repair
     - -2.056 / -182.3 ns
     - -1.834 / -192.9 ns
     - -0.906 / -81.2 ns
   * - at global route, repaired
     - -2.102 / -45.1 ns
     - -2.840 / -31.9 ns
     - -0.521 / -13.6 ns
   * - Hold WNS (fast), repaired
     - +0.033 ns
     - +0.050 ns
     - +0.050 ns
   * - Slew violations at global route
     - about 110
     - 112
     - 26
   * - Overflow
     - 0
     - 0
     - 0

The bounding box of a guide
---------------------------

Legalized in the flow, C's strip still came to 0.69, against 0.36 before
legalization. The unlegalized placement showed the cause: 3,093 cells lay
on macros and 4,502 in halos, where there are no rows, and legalization
pushed them into the nearest rows, which are the ones along the halos.
The placer takes the bounding box of a guide as its area (GPL-0015 gives
1,193,476 um2 for the front guide, which is its box around both u_pfb
macros) and knows no fixed cell in it, so it sees neither the macros nor
the halos inside that box. Adding the macros to their guides' groups kept
cells off the macros but left 5,403 in halos. Hard blockages over the
halos made the placer diverge (GPL-0305) or count the area twice
(GPL-0301), as in route-1.

The global placement stage now fills every stretch of a guide's box that
has no row with fixed fill cells in the guide's group (35,860 of them) and
removes them after global placement. Legalized, that placement has no
20 um square at 90% or more and 59 at 80% or more, and the strip comes to
0.52. route-4 runs it through the flow.

Detailed routing of C was started at twelve threads to compare with
route-4; its figures are in route-4.
