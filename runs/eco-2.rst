eco-2: the edit routed around held wiring
=========================================

eco-2 is the second run of the ECO stage (``make eco``) on route-8's
detailed-routed database, with the same edit as eco-1 (runs/eco-1.rst): an
``sg13g2_buf_4`` at each of the 43 drivers of the nets over the slew and SRAM
load limits, and an ``sg13g2_antennanp`` beside each of the 18 gates over the
antenna ratio. In eco-1 detailed routing rewrote 1,069 clock nets while it
routed the edit. In eco-2 every clock wire comes out of the stage exactly as
route-8 left it, the router ends with no marker, and slew and SRAM loads are
clean in sign-off. Two signal nets are still over the antenna ratio. The
final stage now reads the ECO database.

The figures are from the scripts of commit 43e3369. The commit after it
rewords one comment and points the final stage at the ECO database.

Holding the wiring
------------------

In eco-1 the router rewrote wires of nets that it was not asked to route.
The router does not route a special net, though, and it reads a special
net's special wiring as fixed metal. So flow/eco_route.tcl holds every net
that kept its wire through the edit:

1. The net's shapes are read from its wire (segments and vias by the path
   iterator, and the patches from the wire's RECT records, which the
   iterator skips) and written as special wiring (``dbSBox``, shape type
   STRIPE so that the router does not extend the ends, with the direction
   given). A patch of odd width (155 nm on Metal2) is held as two boxes one
   unit narrower that cover it exactly.
2. The net's own wire is detached (``dbWire::detach``), its guides are set
   aside, and the net is marked special.
3. After detailed routing the special wiring is destroyed, the net is no
   longer special, and the detached wire is attached again. Since it is the
   same object, its encoding is unchanged, and the stage checks that anyway.

Three trials on eco-1's edited database decided the rest. With every net
held, the router could not reach some pins of the new cells. The first trial
kept 13 markers (12 of them shorts on Metal2) through eleven passes and was
stopped. The second was cut to five passes so that its report could be
read. 15 of its 21 markers were shorts between the new buffers' input nets
and held wires, and four of those were against a leaf wire of a lane clock
that ran over a buffer's input pin. The stage
therefore lets the router keep the signal nets that have metal within 2 um
of a pin of a net to route, with their wires and guides, and holds clock
nets wherever they run. In the edit session, a new cell with a pin within
0.3 um of clock metal on Metal1 or Metal2 is pushed off it by a placement
blockage over the clock shape during legalization, and the blockages are
then removed. The third trial, with the released nets but without that
clearance, came down to one marker after twelve passes and was stopped.

The second trial also crashed at the end of detailed routing, while the
router wrote its pin access back over the access points stored in the
database::

   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The stage now clears the stored access points first, so that pin access is
computed afresh as for a design read from DEF. That costs 8 minutes of pin
access, and the write-back then went through.

The run
-------

``make THREADS=4 -o build/route/ble_capture.odb eco`` ran the three
sessions (extraction, edit, route) in 21 minutes. The edit session's lines::

   repair: 43 buffers at the drivers u_demod._19015_/Y ... u_demod.u_cs0.u_macro/A_DOUT[7] u_demod.u_cs1.u_macro/A_DOUT[19] ...
   edit: 18 antenna diodes
   edit: 12 clock shapes over new cells' pins, 0 left after 1 rounds of legalization
   edit: 61 cells placed, 103 nets to route, 0 of them clock nets
   edit: global route overflow 0

and the route session's::

   route: 90106 nets held (1326180 shapes, 723354 guides set aside, 146 of them clock nets near the edit), 2443 signal nets released near the edit, 2560 nets to route
   [INFO DRT-0199]   Number of violations = 495.
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 88.
   [INFO DRT-0199]   Number of violations = 0.
   route: 90106 held nets restored, 0 with other wires , 0 given wires by the router
   route: 25 of 2443 released signal nets rerouted
   route: detailed routing markers 0
   route: 0 unrouted nets
   route: 0 of 3058 clock nets with other wires
   route: 1067 nets under the clock rule

The clock comparison is the stage's own check by wire encoding against the
prints taken from route-8's database before the edit. It failed in eco-1 on
1,069 nets. A one-off comparison outside the flow, of every net's wire
encoding in three databases, agrees with it. All 3,058 clock nets are the
same in route-8's database and the ECO's, and between the edited database
and the ECO's only the 25 released signal nets changed, besides the 103
nets that the edit left without wires. In the extraction of the result core_clk and ring_clk keep their
ports (2.40 fF and 3.95 fF, against 2.41 fF and 3.95 fF before), and the SPEF
reads back.

Then ``make THREADS=4 -o build/route/ble_capture.odb -o
build/eco/ble_capture.odb final`` built the final database and GDS from it,
and ``signoff run signoff/ble_capture.toml --only
antenna,electrical,slack,routing,lvs -j 4`` judged that.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8 (sign-off)
     - eco-2 (flow)
     - eco-2 (sign-off)
   * - Slew pins over 0.75 ns (slow, maximum RC)
     - 41, worst 0.870 ns
     - 0
     - 0
   * - SRAM outputs over 64 fF (slow)
     - 2 (71.63, 65.05 fF)
     - 0
     - 0
   * - Antenna nets
     - 17, worst 347 on Metal3
     - 2
     - 2, worst 247 on Metal3
   * - Setup WNS slow / hold WNS fast, func (ns)
     - +0.061 / +0.029
     - +0.072 / +0.029
     - +0.072 / +0.029
   * - Hold WNS, shift, slow (ns)
     - +0.0007
     -
     - +0.0027
   * - Router markers / sign-off routing check
     - 0 / pass
     - 0
     - pass (6 of 6)
   * - Clock nets with changed wires
     -
     - 0 of 3,058
     -
   * - LVS
     - clean
     -
     - clean (12 of 12)
   * - Wire length (um)
     - 5,451,500
     -
     - 5,452,600

Both remaining antenna nets were routed anew by the edit, and both break the
ratio on Metal3. net22537 had a diode beside fanout22252 for its Metal4
violation, and after its reroute the gate of fanout22376 is at 247 against
200. u_demod.u_demod.rd_data_low[7] is a new net, from one of the new
buffers to ``u_demod.read_word[7]$_DFF_P_/D``, at 216. A second round of
diodes on the ECO database should clear both.

Sign-off's slack check passed 42 of 42 items, and its routing and LVS
checks passed. Its electrical check fails only because the pending rows for
slew and capacitance now match nothing::

   FAIL  electrical   19 of 21 items passed, 404 s
           fail pending/slew/*: nothing fails under the pending row ble_capture:electrical:slew/*: remove the row
           fail pending/capacitance/*: nothing fails under the pending row ble_capture:electrical:capacitance/*: remove the row
   OPEN  antenna      0 of 1 items passed, 85 s
           fail nets: 2 nets break an antenna rule: u_demod.u_demod.rd_data_low[7] on Metal3 at u_demod.read_word[7]$_DFF_P_/D (ratio 216.23, at most 200.00), net22537 on Metal3 at fanout22376/A (ratio 247.28, at most 200.00)
   figures: wire_length_um=5.4526e+06 period_ns=7.142 setup_slack_ns=0.071838 hold_slack_ns=0.002694

Not run
-------

The DRC decks, equivalence, the rtl and bench checks and the rest of a whole
sign-off run were not run on the ECO database, nor the own checks, the
Liberty views or ``make handoff``. No second antenna round was run. The ECO
has no sign-off configuration of its own with a [frozen] table yet, so it was
judged with the block's configuration. The 2 um release window was not
tuned, and 2,443 signal nets were left to the router for a change that
rerouted 25 of them.
