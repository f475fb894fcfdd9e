route-5: larger repair margins at global route
==============================================

route-4's clock-tree database, with the global-route stage of the commit
that records this run: repair_design at slew and capacitance margins of
30% instead of 10%, hold repair at a margin of 0.1 ns instead of 0.05 ns,
and antenna repair at a ratio margin of 50% instead of 20%. Global routing
ran at four threads, detailed routing and the final stage at eight, beside
route-4's signoff run. The signoff command ran only the parasitics,
electrical, slack and antenna checks, so this is not a whole run.

Detailed routing ended with no marker after its seventh iteration
(28,800, 6,244, 5,414, 69, 4, 4, then 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - Global route, repaired: setup WNS / TNS (slow), hold (fast)
     - -0.342 / -2.2 ns, +0.041 ns
     - -0.130 / -0.7 ns, +0.048 ns
   * - signoff setup, func, slow, maximum RC
     - -1.211 ns, 263 endpoints, 65.3 ns in all
     - -1.126 ns, 123 endpoints, 44.7 ns in all
   * - signoff hold, func
     - -0.027 ns (fast), 7 + 2 + 1 endpoints
     - met at every corner
   * - signoff hold, shift, slow
     - -1.674 ns, 78 endpoints
     - -1.665 ns, 76 endpoints
   * - Slew over 0.75 ns at slow
     - 181 pins, worst 1.202 ns
     - 121 pins, worst 1.037 ns
   * - SRAM outputs over 64 fF at slow
     - 12
     - 4
   * - Antenna nets after detailed routing
     - 18
     - 19

The hold margin closes hold in func. The wider design-repair margins halve
the setup misses and cut the slew misses by a third, but the worst paths
stay in the matcher, on nets that run round the tag island. A larger
antenna margin at global route changes nothing after detailed routing, so
those misses come from detailed routes that differ from the global ones and
need repair after detailed routing that leaves the double-width clock nets
intact.

Not run on this database: DRC, LVS, routing, the logic checks, power and
IR drop, and the project's own checks. It shares route-4's floorplan and
power grid, so it carries the same DRC causes.
