eco-1: buffers and diodes on route-8's routed database, rejected
================================================================

eco-1 is the first run of the ECO stage (``make eco``) on route-8's
detailed-routed database. It was meant to clear what route-8's sign-off left
open (runs/route-8.rst): 41 data pins over the 0.75 ns slew limit at the slow
corner with maximum RC, two SRAM data outputs over their 64 fF load, and 17
signal nets over the antenna ratio. The edit itself worked, and detailed
routing ended with no marker, but the router rewrote 1,069 of the 3,058 clock
nets, among them every net under the double-width clock rule, and the
database was rejected. The final stage therefore still reads the
detailed-routing database, and no sign-off ran on the ECO.

The stage
---------

The stage runs in three OpenROAD sessions at 4 threads:

.. list-table::
   :header-rows: 1

   * - Script
     - Work
     - Time
   * - flow/eco_extract.tcl
     - extraction as sign-off extracts (SPEF per corner), antenna check
     - 1 min
   * - flow/eco.tcl
     - buffers at the failing drivers, diodes at the failing gates,
       legalization of the new cells only, fill, incremental global route
     - 161 s
   * - flow/eco_route.tcl
     - detailed routing, checks, extraction and report (build/eco/eco.rpt)
     - 27 min, 25 of them detailed routing

With the flow's extraction, the routed database gives exactly sign-off's
figures for route-8 (41 slew pins, 2 SRAM loads, 17 antenna nets, setup
+0.061 ns, hold +0.029 ns). The pins to fix are chosen on those parasitics at
a margin of 10% (0.675 ns, 57.6 fF), which gives 43 drivers. Each gets an
``sg13g2_buf_4`` at its pin, so that the small cell or the SRAM output drives
only a stub. The two SRAM read paths have 0.96 ns and 1.08 ns of setup slack
at slow, so a buffer there costs nothing that matters. Each of the 18 gate
pins over the antenna ratio gets an ``sg13g2_antennanp`` (2.0 um2 of
diffusion) beside it. Every other cell is locked during detailed_placement,
and only the 103 nets that reach a new cell lose their wires::

   repair: 43 buffers at the drivers u_demod._19015_/Y ... u_demod.u_cs0.u_macro/A_DOUT[7] u_demod.u_cs1.u_macro/A_DOUT[19] ...
   edit: 18 antenna diodes
   edit: 61 cells placed, 103 nets to route, 0 of them clock nets
   edit: global route overflow 0

repair_design was tried first, at margins of 15%. It changed 20 cells and
added 50 buffers, but it judges a net that it splits on the net's old
extracted wire, and by its own count 18 slew pins and one SRAM load stayed
over the limit. The targeted buffers replaced it.

What failed
-----------

Detailed routing misreads wires that the extraction has rewritten. The
extraction puts every wire of the database into its own order, and the
router then reads a turn into a point with a wire extension as one diagonal
segment and stops::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3454.08, 750.75) end=(3454.56, 741.6), layer Metal2 on net net598

That happened on 70 nets at SRAM pins in the first 20% of the first pass.
Rerouting all 3,180 such wires that were off the clock rule led to 819,020
markers after the first pass and 817,589 halfway through the second, and
that run was stopped. The extraction now runs in a session of its own whose
database is thrown away, and the routed database is written before its own
extraction.

On a database read straight from route-8, with no edit, one pass of detailed
routing already finds 355 spacing markers on Metal4 and Metal5, where
route-8 ended with none. In eco-1 the router cleared those along with the
edit (974, 496, 457, 2 and 0 markers after passes 0 to 4), and in doing so
it rewrote the clock nets::

   route: detailed routing markers 0
   route: 0 unrouted nets
   route: 1069 of 3058 clock nets with other wires core_clk ring_clk smp_clk u_dft.u_dft.frame_clk ...
   route: 1067 nets under the clock rule

The comparison is by wire encoding, so it also counts a wire that was only
written in another order. The extraction of the result shows real damage:
core_clk keeps no connection to its port (0.27 fF against 2.41 fF before) and
ring_clk keeps neither its port nor its buffer input, so the SPEF cannot be
read (``STA-1670 ... syntax error`` at ring_clk's empty connection list).
This matches the opens that route-4's antenna repair after detailed routing
left on 131 clock nets. The stage now rejects a result in which any clock
wire has changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8 (sign-off)
     - eco-1
   * - Slew pins over 0.75 ns (slow), worst
     - 41, 0.870 ns
     - not measured (SPEF unreadable)
   * - SRAM outputs over 64 fF (slow)
     - 2 (71.63, 65.05 fF)
     - not measured
   * - Antenna nets
     - 17 (worst 347 on Metal3)
     - not measured
   * - Setup WNS slow / hold WNS fast (ns)
     - +0.061 / +0.029
     - not measured
   * - Router markers
     - 0
     - 0 after 5 passes
   * - Clock nets with changed wires
     -
     - 1,069 of 3,058, core_clk and ring_clk cut from their ports in the extraction

Not run: the final stage, the views, and sign-off (antenna, electrical,
slack, routing, lvs, equiv and the DRC decks) on an ECO database. No second
antenna round was run, since the first round's result was already rejected.

What is next
------------

The router must not touch the clock nets. Two ways are open. The clock-rule
nets can be held as special nets with their shapes as special wiring while
the router runs, and given their own wiring back after it. Or the edit can be
routed in a scratch database and spliced into route-8's wiring. Fixing the
misread itself needs a change to the router. The other way round the tool is
to make these fixes before detailed routing, in the global-route and route
stages, so that the ECO has nothing left to do.
