antenna-clock-1: a diode on a leaf clock net in the ECO
=======================================================

Release-12 (runs/release-12.rst) failed sign-off's antenna check on one pin
of a leaf clock net::

    FAIL  antenna      0 of 1 items passed, 94 s
            fail nets: 1 nets break an antenna rule: clknet_5_12__leaf_core_clk_spine_6_north
            on Metal2 at u_learn.end_hit[0]$_DFF_PN0_/CLK (ratio 213.54, at most 200.00)

The ECO stage had found the pin itself and left it on purpose::

    before: antenna nets 11
    edit: 10 antenna diodes, 1 pins on clock nets left {u_learn.end_hit\[0\]$_DFF_PN0_/CLK}
    round 2: 0 antenna diodes , 1 pins on clock nets left {u_learn.end_hit\[0\]$_DFF_PN0_/CLK}
    antenna: 1 nets over the ratio after the last round; sign-off's antenna check will fail

Cause and fix
-------------

The ECO holds every clock net's wire through its route and rejects a
result in which a clock wire changed, because the router once rewrote the
trunk. A diode on a clock pin would need its net routed again, so the ECO
gave clock pins no diode. No earlier release had a leaf pin over the ratio.

The rule that needs holding is the trunk's, the nets above the leaf
buffers under the double-width rule. A leaf net has no rule and was routed
with the signal nets. The ECO now gives a pin on a leaf clock net a diode
like a signal pin and writes the net to build/eco/clock_released.txt. The
route holds every other clock wire as before, routes the released net with
the edit and reports it, and still rejects any other clock net whose wire
changed. A pin on a net under the clock rule is still left, and an antenna
round never puts a buffer in front of a clock pin, since that would add to
its insertion delay.

Trial
-----

The ECO and final stages of the changed flow ran at 14 threads on a
copy of release-12's build, from its routed database::

    edit: 11 antenna diodes, 0 pins on clock nets left
    edit: 72 cells placed, 67 nets to route, 1 of them clock nets clknet_5_12__leaf_core_clk_spine_6_north
    route: 0 of 3142 clock nets with other wires
    route: 1 leaf clock nets routed again for a diode clknet_5_12__leaf_core_clk_spine_6_north
    after: setup WNS 0.119 ns, TNS 0.0 ns (slow), hold WNS 0.028 ns (fast)
    after: antenna nets 0

``signoff run --only antenna,routing,parasitics,slack,clocks,electrical,lvs``
on that copy gave antenna, routing, slack, clocks, electrical and LVS PASS,
and parasitics open on the same spare tie net as release-12. The own
clock-layer check passed. Setup at slow came out +0.119 ns against
release-12's +0.125 ns, from the ECO's setup repair taking other choices
around the one more diode.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-12
     - trial
   * - antenna nets after the ECO
     - 1
     - 0
   * - signoff antenna check
     - FAIL (213.54 against 200)
     - PASS
   * - setup slow / hold fast, ns
     - +0.1255 / +0.0277
     - +0.1189 / +0.0277

Not run on the trial: DRC, the other checks of the signoff command, the own
checks other than the clock layers, and a ``make signoff`` from a clean
clone. The change is not in a release yet.
