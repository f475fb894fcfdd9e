mutants-11: the chunk link written at a drop for want of a chunk
================================================================

The mutation check on the present RTL (c26f506) passes, with 17 of 20 caught in
control logic, and leaves this survivor among six::

   111,control,survived,,"rtl/record_builder.sv:233: the value after
     'if (!free_empty) begin' stuck at 1, in the logic of u_recb.link_write"

It is the mutant that mutants-9 listed as 108 (line 232 then). We worked it
through again on the present RTL and tried it against the record builder's
unit bench. It cannot change any port or register read, so no test was
added.

What the mutant does
--------------------

The mutant sets link_write when a byte arrives for a full chunk (state_lane
of 7) while the free list is empty. The design drops the packet there. Its
chain from state_first to state_chunk becomes the whole free list, and
state_chunk becomes the free tail. The only extra action of the mutant is to
write the stale free_head into chunk_next[state_chunk], which is the link
word of that new tail. Everything else is unchanged. tail_write is low in
both designs because free_empty makes empty_after_take true. The reader is
already held back by release_chain, and free_head, free_tail, free_empty and
PKT_DROP take the same values.

The link word of a free tail holds a stale value in the design as well. It
is never read before it is written again, so the two designs cannot be told
apart at the ports:

* The free list follows spare_next only while free_head differs from
  free_tail.
* A tail gets a successor only through tail_write, which writes this word.
* A chunk taken as the last free chunk is linked on by link_write when its
  packet fills it, or by the queue push from the next packet, before the
  reader follows it with read_next.
* A read_next taken at the last word of a packet is not used, because
  READ_DRAIN and READ_IDLE load read_chunk again and a push into an empty
  queue loads queue_head.

Case tried
----------

We built the mutant from a scratch copy of the RTL outside the repository
and ran the unit bench on it with ``SOURCE_ROOT=<copy> tests/run_units.sh
record_builder_tb``. It passes. The exhaustion part (40 packets of 250 bytes
with rec_ready held low) and the 16 rounds of drops during read-out take
this branch 248 times, and 244 of those writes change the stored link word.

A second scratch copy of the bench ran the design and the mutant side by
side on the same inputs and compared rec_valid, rec_data, rec_last,
pkt_drop_inc and rec_sent_inc in every cycle. They never differed. The
comparison was seen to fail on a variant that writes the stale free_head
into the link of state_first instead, which breaks the new free list. That
variant took the branch 30 times and differed at the ports in 165,691
cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit bench run
     - Design
     - Mutant 111
   * - Verdict
     - BENCH PASS
     - BENCH PASS
   * - Packets, records, PKT_DROP pulses
     - 779, 448, 324
     - 779, 448, 324
   * - Drops in this branch
     - 248
     - 248
   * - Link writes in this branch that change the word
     - none
     - 244
   * - Cycles with a port difference from the design
     -
     - 0

What was not run
----------------

No proof was tried. The branch is first reached after every chunk has been
taken, which needs a thousand or so event cycles after reset (64 chunks, 24
of them filled at 42 bytes or more), so a bounded check from reset would have
to run past that depth on two copies of the builder with their macros. The
check's own proof of this mutant stopped at its time limit without a result.
The top-level bench, gate-level simulation and the other unit benches were
not run, since no RTL or bench file changed.
