clock-layers-1: trunk clock wire below Metal4 in route-8
========================================================

The long-life view keeps every clock net above the leaf buffers on Metal4
and Metal5 under the double-width rule. The own check
(flow/check_clock_layers.py) allows wire of such a net on a lower layer only
where it stays within one global-routing cell (7.2 um) of one of the net's
own pins. route-8 failed it: 254 pieces on 192 of the 1,067 trunk nets,
374 um on Metal2 and 2,895 um on Metal3 beyond that reach, up to 189.3 um
(clknet_1_0_0_u_dft.u_dft.g_column[0].re_clk). All Metal2 and Metal3 wire of
those nets, pin access included, came to 6,271 and 11,703 um against
146,398 um on Metal4 and Metal5.

We compared every failing piece of route-8's routed database with the
guides that its net carries in route-8's global-route database (dbNet
getGuides, layer and box). The pieces fall into two groups with different
causes.

Long runs: the global route after the clock diodes
--------------------------------------------------

Twelve pieces (726 um on 7 nets) lie inside a Metal3 guide that is further
than one cell from any pin of the net. They include all the long runs
(189, 123, 104, 84, 72 and 53 um). The global route put them there: the
global-route database holds 36 such guides (1,181 um) on 8 trunk nets,
mostly gated dft40 trees in the front stretch and smp_clk_pin_buffer.
Together these 8 nets carry 22 of the failing pieces (909 um).

build/grt/repaired.odb, written after the repair on routed estimates, has
none of these guides. The stage was run again from route-8's hold database
with one more write_db right after the clock diodes, and the figures came
out the same to the digit. That database already has all 36. The diodes
make their nets dirty, and the incremental reroute of those nets drops the
clock layer range for a few of them:

.. code-block:: text

   [INFO GRT-0009] rerouting 878 nets.
   ...
   clock trunk diodes: 2246

   clknet_1_0_0_u_dft.u_dft.g_column[0].re_clk, guides above Metal1 (um)
   after repair   Metal5 (1188.0 525.6) (1382.4 532.8), pin stacks on Metal2 to Metal4
   after diodes   Metal3 (1188.0 525.6) (1382.4 532.8), pin stacks on Metal2 to Metal4

The nets stay of type CLOCK and keep the clock rule through that step. We
did not trace the cause into the router's source. In a separate session on
repaired.odb, a full global route left no such guide. The same diode step
after it, with its incremental reroute, left 28 on 6 nets. Putting the
diodes in first and then running one full global route left none.
GRT-0273 does not appear in either log.

Short pieces: the detailed router
---------------------------------

The other 242 pieces (2,543 um, median 9.3 um, 222 of them between 2 and
25 um) do not lie inside such a guide, although 10 of them are on the 8
nets above. The detailed router made them:

.. list-table::
   :header-rows: 1

   * - Where the piece lies against its net's guides
     - Pieces
     - Length (um)
   * - Within the Metal2 and Metal3 guides of pins in neighbouring cells
     - 99
     - 943
   * - Partly outside every Metal2 or Metal3 guide of the net
     - 93
     - 1,322
   * - Wholly outside them
     - 50
     - 278

75 of the 242 end on a clock diode, 36 of them running straight from the
diode to its buffer input. The diode used to be placed at the cell's
origin and then legalized, so on a buf_16, whose input sits at the far
end, it landed about 11 um from the pin. That is the 11.72 um piece beside
the root chain and branch buffers (core_clk_pin_buffer,
core_clk_branch_1_0). Pieces that touch no pin include short dips under an
obstacle between two runs on Metal4 or Metal5 (for example 4 um of Metal3
between two Metal5 runs of clknet_1_0_1_u_dft.u_dft.g_column[1].im_clk).
The detailed router has no per-net layer range. set_routing_layers steers
only the global router, and guides bound the detailed router's search only
in the passes that follow them, so its later repair passes can leave them.

The fix
-------

flow/grt.tcl now inserts the clock-trunk diodes before the first global
route, on the same nets (the clock rule, more than 100 um of span) and one
per input. Each diode is placed on the side of the cell that holds the
input pin, is legalized there and is then set FIRM, so later legalization
does not move it or make its net dirty. The full global route therefore
routes every trunk net with its diodes inside the clock layer range. The
repair on routed estimates now sees the diodes' load. After antenna repair
the stage counts the Metal2 and Metal3 guides of nets under the clock rule
that lie further than one cell from every pin of the net, and writes the
count into build/grt/timing.rpt.

We did not change flow/route.tcl. Rerouting after each incremental step was
not needed once no trunk net was left dirty, and a reconnected pin did not
mark its net for the incremental reroute (``rerouting 0 nets``). Removing
Metal3 guides would not bind the detailed router's repair passes.

The check (flow/check_clock_layers.py) is unchanged. A Metal3 run from a
diode to its buffer input is trunk wire off Metal4 and Metal5 like any
other, and the check still fails on route-8's database.

Results
-------

The global-route stage ran at commit b6e9a21 (its comment was reworded
after the run) from route-8's hold database, with 4 threads, in 14 minutes.
The figures of the second column are from guide dumps of both global-route
databases and from the stage's log.

.. list-table::
   :header-rows: 1

   * -
     - route-8
     - clock-layers-1
   * - Trunk guides on Metal2 and Metal3 beyond one cell of a pin
     - 36 on 8 nets (1,181 um)
     - 0
   * - Diodes within 7.2 um of their input pin (of 2,246)
     - 2,105, furthest 23.5 um
     - 2,195, furthest 14.6 um
   * - Setup WNS / TNS, hold WNS after the first global route (ns)
     - -1.017 / -185.2, -0.084
     - -1.020 / -194.8, -0.091
   * - The same after repair (ns)
     - -0.244 / -1.5, +0.072
     - -0.236 / -1.7, +0.076
   * - Overflow
     - 0
     - 0
   * - Antenna repair in global route
     - 88 violations, 88 jumpers on 73 nets, 26 diodes
     - 78 violations, 83 jumpers on 66 nets, 20 diodes, one more jumper in the second round
   * - Failing pieces (own check), Metal2 / Metal3 beyond reach
     - 254, 374 / 2,895 um
     - not yet measured
   * - Detailed-route markers
     - 0 after the sixth iteration
     - not yet measured

What was not run
----------------

The detailed route on the new global route was started with 4 threads and
had not finished when this record was written, so its pieces, final markers
and run time are missing here. Its first two iterations ended with 32,337
and 7,499 markers in 27 and 22 minutes (route-8 at 8 threads: 32,091 and
7,404 in 17 and 14 minutes). The final stage, sign-off and the other own
checks were not run on it. The short pieces of the detailed router remain
open. The diode placement can shorten the diode links, but nothing in this
fix keeps the router's repair passes on Metal4 and Metal5.
