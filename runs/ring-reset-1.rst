ring-reset-1: the rest of a frame in passage after a ring reset
===============================================================

A ring reset alone is allowed at any time, and the previous node, which is
not reset with this one, can go on sending the frame in passage. The node
took the first byte that it sampled after the reset as byte 0 of a new
frame. With the next frame following back to back, the rest of one frame
and the head of the next decoded as a write for this node, which the core
executed, and the next frame was never forwarded. With a gap after it, the
rest was discarded and counted in RING_DROP. The interface says that the
frame in passage is lost and that the registers are not affected, so both
outcomes were wrong.

Cause and fix
-------------

The receive byte position rx_position was reset with the ring reset, and a
frame starts where ring_in_valid is high at position 0. The reset lost the
place of the frame in passage. The position now has no reset and follows
ring_in_valid alone: it clears when ring_in_valid is low and after byte 6,
as before. The route register is still reset to skip, so the rest of the
frame in passage is skipped and, because the skip route is not counted when
ring_in_valid falls, not counted. The next frame is taken from its first
byte. A frame whose first byte lands on the first or second edge after the
release, while the node is still held, is skipped the same way. After
power-up the position is defined from the first idle cycle on ring_in.

The other receive state that the ring reset clears was checked: the route,
the buffer fill flag and the access state go to skip, empty and idle, which
is right for a frame that is lost, and the payload registers load only under
the local route. The sample input has no framing, one sample a cycle, and
the record output's only input is rec_ready, so the cause occurs nowhere
else in the block.

Test
----

The top bench's ring reset run gains frames_through_ring_reset. Frame A is a
write for a node 22 further on, and its bytes from the first one that the
node can take decode as a write of AGE_TICK for this node (for the release
after edge 4, A is 56 29 af b9 40 00 03). The ring reset falls between two
edges and rises 15 ns later, or falls before A, or three edges before the
release, so that each of A's bytes 1 to 6, and the first and second bytes
of B, land on the third edge after the release. Frame B follows back to back
or after 1 to 3 idle cycles, either a read for a node 4 further on
(04 9f eb 18 35 0c 90, forwarded as 03 9f eb 18 35 0c 90 one cycle later)
or a read of AGE_TICK for this node. Each of the 68 pairs must give B's
frame alone on ring_out, and AGE_TICK and RING_DROP must read as before.
When B's first byte also lands before the third edge, B is lost as well and
ring_out must stay idle.

The bench's ring monitor now also takes a reset that falls and rises between
two edges as the cut of the frame on ring_out, which the interface allows.

Before the fix, the RTL of e550736 with the new bench gave 193 failed
checks, among them, for the case above::

   BENCH FAIL resets: ring_out carried 800003049feb18 instead of 039feb18350c90, reset after
     edge 4 to after edge 4, B    to forward after 0 idle cycles (at 1364.274 us)
   BENCH FAIL ring: AGE_TICK, reset after edge 4 to after edge 4, B    to forward after 0 idle
     cycles (0x0003) reads 0x0000eb18, expected 0x000003e8 (at 1365.874 us)

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run
     - Before (RTL of e550736)
     - After
   * - Top bench, +test=resets +domain=ring
     - BENCH FAIL, 193 checks failed (42 wrong or missing frames on
       ring_out, 68 AGE_TICK and 68 RING_DROP reads, 15 cut frames)
     - BENCH PASS, 68 pairs
   * - make test (unit benches, skew runs, four-state check)
     - not run
     - pass
   * - signoff run --only lock,design,bench,mutants,coverage
     - not run
     - SIGNOFF PARTIAL, 5 passed (bench 17 of 17 in 41 s, the same six
       surviving mutants)

The AGE_TICK count includes reads after the first wrong write, which keep
the written value.

Review
------

A review of the change (doc/design_review.rst, BP1 and BP2) simulated 1,134
more reset cases without fault and found one weakness. With no reset, the
position is put in step only by an idle cycle on ring_in, so a ring that is
never idle from power-up is misframed, where a ring reset used to align it.
The interface now asks for ring_in_valid low at one ring_clk edge or more
before the first frame after power-up. The four-state check could not have
seen it, because an unknown position leaves every output known in
simulation, so it now requires the position to be known after the ring
reset. On a copy of the check with ring_in_valid high from time 0 it
failed::

   XCHECK FAIL 2560000: ring byte position xxx
   ...
   XCHECK FAIL 61 unknown outputs

and it passes on the committed bench.
