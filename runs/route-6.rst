route-6: the tag SRAMs one row apart and the row-strap vias fixed
=================================================================

The frozen RTL with the flow of commit 7f37eed: one row (3.78 um) between
u_tag0 and u_tag1, Metal5-to-TopMetal1 vias of the row straps only where a
TopMetal1 piece covers the row (1,866 vias instead of 1,894), and route-5's
repair margins at global route. Everything from the floorplan on was
rebuilt, at eight threads to the global route and twelve after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-6
   * - Setup WNS / TNS placed
     - -0.04 / -0.05 ns
     - -0.03 / -0.03 ns
   * - after the clock tree, repaired
     - -0.123 / -0.6 ns, hold +0.032 ns
     - -0.139 / -0.4 ns, hold +0.030 ns
   * - at global route, repaired
     - -0.342 / -2.2 ns, hold +0.041 ns
     - -0.280 / -1.5 ns, hold +0.088 ns
   * - Router markers after each iteration
     - 29,088, 6,239, 5,502, 56, 0 (24.5 minutes)
     - 27,948, 6,917, 5,444, 65, 4, 2, 2, 0 (29.7 minutes)
   * - Antenna nets after detailed routing
     - 18
     - 21
   * - Nets renamed in the final database
     - 156
     - 188

The signoff command ran the parasitics, electrical, slack, antenna and
routing checks only (``--only parasitics,electrical,slack,antenna,routing``),
so this is not a whole run. Against route-4's whole run:

.. list-table::
   :header-rows: 1

   * - Item
     - route-4
     - route-6
   * - setup, func, slow, maximum RC
     - -1.211 ns, 263 endpoints, 65.3 ns in all
     - -1.098 ns, 133 endpoints, 36.0 ns in all
   * - hold, func
     - -0.027 ns at fast, 7 + 2 + 1 endpoints
     - met at every corner
   * - hold, shift
     - -1.674 ns (slow), 78 endpoints
     - -1.647 ns (slow), 76 endpoints
   * - recovery, func, slow
     - +0.197 ns
     - -0.094 ns on 71 endpoints, from u_rst_demod.released
   * - removal, shift, fast
     - +0.009 ns
     - -0.013 ns on 2 endpoints, core_rst_n to u_rst_core.meta
   * - slew over 0.75 ns, slow
     - 181 pins, worst 1.202 ns
     - 76 pins, worst 0.974 ns
   * - SRAM outputs over 64 fF, slow
     - 12
     - 5
   * - antenna nets
     - 18
     - 21
   * - routing
     - pass
     - pass, no open, short or marker

The margins and the new floorplan halve the setup and slew misses, but two
reset paths now miss. The recovery misses are the reset tree of the one
register that synthesis made of the nine unit reset stages, which now
reaches the learner's registers 0.094 ns late; the removal miss is the
test-mode reset path in shift at the fast corner. Both pass in route-4, so
they follow from placement, not from the constraints.

Not run on this database: DRC, LVS, the logic, power and IR checks and the
project's own checks. Whether the row between the tag SRAMs clears the
deck's M2.b and NW.b1 markers, and the 28 via pads the TopMetal1 markers,
is therefore not yet shown.
