ring-drop-1: RING_DROP counted by an idle ring reset
=====================================================

An idle ring reset with RING_DROP odd could raise RING_DROP by one. The
interface's Reset of one domain section says a ring reset leaves the
registers alone, and a frame lost to that reset is not a discarded frame,
so the count was wrong.

Cause and fix
-------------

A ring reset clears the node's drop toggle and ring_up at once, and the two
reach the regfile through separate synchronizers. When the cleared toggle
settles one core edge before ring_up, the regfile saw a toggle change while
ring_live was still 1 and counted it. The request toggle has the same race
and was already confirmed one cycle later, but the drop toggle was not.

The regfile now registers the first sight of a change as drop_change, and
the count register takes it only if ring_live still holds in the next cycle.
The second check sits at the count register's input, so a count still
shows 2 to 3 core cycles after its event and the interface is unchanged.

Tests
-----

ring_tb wires drop_toggle and ring_up to the regfile through bench delays.
After one cut frame it resets the idle ring with the toggle arriving 0.1 ns
before a core edge and ring_up 0.1 ns after it (order 0), then the other way
round (order 1), and checks RING_DROP both inside the regfile and over the
ring. The top bench's ring resets run ends with two idle ring resets, 0.9 ns
after a core edge, around one cut frame. tests/skew/run.sh runs it twice more
with ``+skew_early`` and ``+skew_fixed`` setting which synchronizer settles
first.

Before the fix, on 0f562b6 (the new benches with the old regfile), ring_tb
gave::

   ERROR at 173300000: RING_DROP rose by 1 at a ring reset in order 0
   ERROR at 174140000:  read 001b: data bytes 02000000, expected 01000000

and the skewed top-level runs gave::

   BENCH FAIL ring: first register read after a ring reset (0x001b) reads
     0x00000002, expected 0x00000001 (at 1251.394 us)

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - Before (0f562b6)
     - After (1c2c28d)
   * - ring_tb, real sync_cell, order 0
     - FAIL, RING_DROP 2 for 1
     - PASS
   * - ring_tb, real sync_cell, order 1
     - PASS
     - PASS
   * - ring_tb on the skew model, seeds 1, 3, 4
     - PASS
     - PASS
   * - ring_tb on the skew model, seed 2
     - FAIL in both orders
     - PASS
   * - Top ring resets, skew model, seed 1
     - FAIL, 0x2 for 0x1
     - PASS
   * - Top ring resets, drop toggle first
     - FAIL, 0x2 for 0x1
     - PASS
   * - Top ring resets, ring status first
     - PASS
     - PASS
   * - Top ring resets, real sync_cell (sign-off bench)
     - PASS
     - PASS

With the real sync_cell the top bench clears both bits in one time step, so
its plain run cannot show the fault. The new part adds about 11 us to the
ring resets run (1,242 to 1,253 us simulated, about 2 s of wall time either
way).

``make test`` passed on 1c2c28d (27 model tests, nine unit benches, the
four-state check and thirteen skewed runs, 1 min 7 s). ``signoff run
signoff/ble_capture.toml --only lock,design,bench`` passed three times, with
the twelve runs taking 48, 53 and 36 s at a load of 5 to 8. The same bench
check on an export of 92d648d gave 46 and 42 s between those runs, so the
spread over the 40 s budget comes from the load and not from this change::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 25 s

The skew model's draws changed with the new plusargs, so seeds 1 to 4 now
hit other cases than before. With the regfile's request confirmation taken
out on a copy, ring_tb on the model still fails at every seed (a write
executed without a request 4, 2, 4 and 1 times at seeds 1 to 4), and the
plain build passes. The plan's sentence on this was updated to these
figures.

Crossings checked
-----------------

Every toggle and Gray pointer that crosses between core_clk and ring_clk or
smp_clk was checked for a reset that changes it together with its domain's
up status.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Crossing
     - Finding
   * - Drop toggle, ring to core
     - Had the fault. Fixed as above.
   * - Request toggle, ring to core
     - Safe. A ring reset clears it with ring_up, and the regfile takes a
       change only with ring_live, then confirms it in CORE_CONFIRM one
       cycle later and drops it if ring_live has fallen. The seen toggle
       follows while the ring is down.
   * - Acknowledge toggle, core to ring
     - Safe. A core reset clears it with core_up. The node takes a change
       in ACCESS_WAIT only while core_up_sync is 1, and ACCESS_CONFIRM
       checks core_up_sync again one ring cycle later and answers with
       status 2. ack_seen follows while the node is idle.
   * - Write pointer, smp to core
     - Safe. No reset, so a sample reset does not move it. It is cleared
       only while the write side sees the core in hold, and the core reads
       nothing in hold.
   * - Overflow toggle, smp to core
     - Safe. No reset. After a sample reset it is cleared 7 smp_clk cycles
       (87.5 ns) later, while wait_state reaches the core's hold in about 4
       core cycles (29 ns). The core counts only outside hold.
   * - Read pointer, core to smp
     - Safe. No reset. It is cleared 4 core cycles before the hold ends,
       while the write side is outside RUN and does not use it.
   * - Payload and response words
     - Not toggles. Held without reset and qualified by the request and
       acknowledge toggles above.

``signoff run signoff/ble_capture.toml --only mutants,coverage -j 4`` on
242b1bb passed in 14 min::

   PASS  coverage     3 of 3 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 843 s

Lines 97.07% (2,447 of 2,521), branches 94.45% (1,038 of 1,099), mutants
27 of 30 over all modules and 17 of 20 in control logic, with no survivor in
the regfile.

Unchecked
---------

Gate-level simulation was not run for this change, and the timing of the
added gate in front of the count register was not checked. A frame that is discarded in the last few core cycles before a ring
reset can go uncounted, because its toggle change is then cleared or seen
with ring_live already falling. The fix widens that window by one core
cycle, and the interface does not state it.
