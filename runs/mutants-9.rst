mutants-9: the ageing scan seen through an insert into a full set
=================================================================

We ran ``signoff run signoff/ble_capture.toml --only
design,bench,mutants,coverage -j 4`` on the RTL of 25961cb (the link-table
result registered beside the register file) with the top-level bench of
727246e. All four checks pass, and the register stage did not move the draw.
The survivors are the eight of mutants-8::

   PASS  all      86.667 % (at least 85), 26 of 30 caught (1 others proved
                  equivalent, 2 set aside)
   PASS  control  80 % (at least 70), 16 of 20 caught (2 others proved
                  equivalent)

   survivor 4 (all): rtl/const_scale.sv:74: bit 0 of a constant inverted in
     'upper_sum + lower_sum + WIDTH'(1 << (GUARD - 1))', in the logic of
     u_dft.u_dft8.u_scale_b.scaled
   survivor 8 (all): rtl/dft5.sv:101: bit 0 of the value after
     'if (second_pass) begin' stuck at 0, in the logic of u_dft.u_dft5.t4_1
   survivor 12 (all): rtl/reset_stage.sv:15: u_rst_dft.released is never reset
   survivor 23 (all): rtl/smp_capture.sv:18: u_smp.sample_valid stuck at 1
   survivor 103 (control): rtl/sample_fifo.sv:118: u_fifo.settle_done inverted
   survivor 105 (control): rtl/link_matcher.sv:777: bit 1 of the value after
     'tick_count <= 16'd0;' inverted, in the logic of u_match.tick_count
   survivor 108 (control): rtl/record_builder.sv:232: the value after
     'if (!free_empty) begin' stuck at 1, in the logic of u_recb.link_write
   survivor 111 (control): rtl/link_matcher.sv:1126: bit 1 of the value after
     'end else if (scan_pending) begin' stuck at 1 in 'end else if (ins_req)
     begin', in the logic of u_match.operation

Only the top-level bench and the reset_burst case changed in this round.
Survivor 111 is now caught by +test=learn, 12 by +test=resets +domain=core,
and 108 cannot change any output. The others are described under `What is
left`_.

Ageing scan of set 0
--------------------

Survivor 111 sets bit 1 of the operation that the idle engine loads when no
insert waits. A scan then runs as operation 6 instead of OP_SCAN (4). It
reads and ages its set as before, but the FINISH step no longer steps
scan_set or clears scan_pending. The engine therefore scans set 0 again
whenever it is idle, and every later age tick is ignored. The ways of set 0
reach an age of 7 a few microseconds after the first tick, and no other set
ever ages.

mutants-8 proposed to read the ages back over the ring. The interface has no
register for them, since LT_STATUS holds only the valid and parity bits, so
an age shows only in the way that an insert picks. learn_remap has one
CONNECT_IND in set 0 (0xB8D5EE79, round 2 on channel 38), and it ends about
1.15 ms after the case starts. The learn run now writes AGE_TICK = 1 after
the reset and fills the four ways of set 0 over the ring before that case.
At most two ticks can pass before the insert, so no way can be old enough to
be replaced, and the insert must be dropped. The run expects INS_DROP one
higher and INSERT one lower than the model. The link's five data packets
become plain misses, with no record and no DET_COUNT. After the case the
four ways must read back as written. The bench finds the address from the
CONNECT_IND records of the case and the set from the address, and it fails
if the case has no such CONNECT_IND.

On a copy of link_matcher.sv with the fault written in, the learn run
failed with these lines, among eleven::

   BENCH FAIL records: unexpected record: channel 15, access address
     b8d5ee79, length 0, word 0 e00f0000, timestamp 2563 (at 3814.683 us)
   BENCH FAIL learn: INS_DROP rose by 0, expected 1 (the case's expected
     counters) (at 4248.074 us)
   BENCH FAIL learn: EVICT rose by 1, expected 0 (the case's expected
     counters) (at 4248.074 us)
   BENCH FAIL learn: way 0 of the full set 0 reads tag b8d5ee79 status 1,
     written 5a0001c7 (at 4254.594 us)

The check's own run of the mutant failed in the learn run with the same
lines.

The learn run also sweeps LT reads into the follow-ups of the learn_remap
groups. Round 2 now has two links per group, so fewer reads meet a busy
table. On the design 2 of 10 reads waited, against 5 before, and the run
still fails if none does.

No run had reached the ageing scan before. Its code in link_matcher.sv (the
tick restart, SCAN_WRITE and the scan's FINISH step) now adds 30 lines and
14 branches to the coverage.

Chunk link at a drop
--------------------

Survivor 108 sets link_write when a byte ends the last lane of a chunk,
also when the free list is empty. In that case the packet is dropped.
release_chain is set, its chain from state_first to state_chunk becomes the
free list, and state_chunk becomes the free tail. The only extra action of
the fault is a write of the stale free_head into chunk_next[state_chunk].
tail_write is low in both designs, because free_empty makes
empty_after_take true. The reader is already held back by release_chain,
and free_head, free_tail and free_empty take the same values. The designs
therefore differ only in the link word of the new free tail, and that word
is never read before it is written again:

* spare_next is used only when free_head differs from free_tail.
* A tail gets a successor only through tail_write, which writes this very
  word.
* A chunk taken as the last free chunk is linked on by link_write when its
  packet needs another chunk, or by the queue push that writes the link
  from the last queued packet, before the reader follows it with read_next.
* A read_next taken at the last word of a packet is dropped, because
  READ_DRAIN and READ_IDLE load read_chunk again and a push into an empty
  queue loads queue_head.

So no input sequence changes an output or a register read. The long run
passes through this branch at every drop of buffer_full. The check's proof
stopped undecided at its time limit, so the mutant stays a survivor.

What is left
------------

* 4 and 8 change one LSB of a DFT product and of a 5-point term in some
  frames. As mutants-6 measured, such an error lies far below the rounding
  of the 8-bit samples, and no case can rely on it.
* 23 lets the FIFO write the sample that smp_capture registered one edge
  before RUN began. The stream is then that of a FIFO whose flush ended one
  smp_clk cycle sooner. The interface gives the flush only as about 330 ns,
  and the plan expects each synchronizer to settle an edge early or late on
  silicon, so a check that fixed the first sample to the cycle would test
  the RTL and not the interface.
* 103 makes SETTLE last one cycle instead of four, because the inverted
  settle_done is true at every count but 3 and the count starts at 0. CLEAR
  then shows three smp_clk cycles (37.5 ns) sooner. The cleared write
  pointer still crosses no later than CLEAR, and the core still waits 16
  cycles before it leaves hold, so the only change is a flush about 37.5 ns
  shorter, again inside the 330 ns that the interface gives loosely.
* 105 inverts bit 1 of the next tick_count at every millisecond. With
  AGE_TICK of 2 or 3 a tick then comes every millisecond, and with 4 every
  4 ms but 2 ms early. An age shows only when it reaches 7 and an insert
  replaces the way, so a check needs seven ticks after a core reset, which
  is 8 ms at AGE_TICK = 2 against 14 ms in the design. Two idle
  milliseconds took the bench 3.4 to 3.7 s on this machine, so the check
  would add at least 12 s to the runs. No run was lengthened for it.

Figures
-------

The whole check was run again with the new bench. design, bench, coverage
and mutants pass::

   PASS  all       86.667 % (at least 85), 26 of 30 caught (1 others proved
                   equivalent, 2 set aside)
   PASS  control   85 % (at least 70), 17 of 20 caught (2 others proved
                   equivalent)
   PASS  lines     97.129 % (at least 90), 2402 of 2473 covered
   PASS  branches  94.981 % (at least 90), 984 of 1036 covered

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Bench of 727246e
     - New bench
   * - All modules
     - 26 of 30 (86.7 %)
     - 26 of 30 (86.7 %)
   * - Control logic
     - 16 of 20 (80.0 %)
     - 17 of 20 (85.0 %)
   * - Lines
     - 95.916 % (2,372 of 2,473)
     - 97.129 % (2,402 of 2,473)
   * - Branches
     - 93.629 % (970 of 1,036)
     - 94.981 % (984 of 1,036)
   * - Simulated time of the learn run
     - 4,224.5 us
     - 4,274.2 us

The new ring accesses add 50 us to the learn run and leave the other runs
as they were. The check gave 48.1 s for the twelve runs, with a note that
this is over 40 s, at a load of 9 to 14 on this machine (35.9 s in the first
check of this round). Two pairs of bench checks, each with a clean export
of the same commit and the new bench one after the other, gave 37.6 s and
46.7 s at a load of 11 to 18, then 34.3 s and 33.3 s. The runs therefore
stay near 35 s, and the spread comes from the load.

Gatesim was not run with the new bench, and the unit benches were not run
again, since neither they nor the RTL changed. The learn run caught no
survivor over all modules, so that draw still met its bar of 26 with no
margin until the change below.

DFT running through a core reset
--------------------------------

Survivor 12 removes the reset of u_rst_dft.released, so the DFT keeps
running through a core reset. As mutants-7 found, it shows only as a commit
that meets the tag clear after a short core reset. The demodulator leaves
reset together with the other units and takes the passes of two cycles
before its clear of the channel state begins. With the fault, the DFT is
still sending the frame that the reset met, so these two passes, on
adjacent channels, read the old channel state. When one of them is the
second wait pass of a candidate, its commit meets the clearing of the tag
valid bits and is counted in DET_DROP. The short resets of the core resets
run already require DET_DROP to read 0, but no reset_burst packet had a
link, so none of them became a candidate after 9df3a03.

The case generator now gives the packets on the even channels of reset_burst
19 links, which come back with the same access addresses in every burst. The
odd channels keep a new address without a link in each burst. The links
share one record, that of the link on channel 0, so the bench sends LT_DATA0
to LT_DATA3 once and then three ring writes per link. Links on every other
channel are enough, because the two passes after a reset are on adjacent
channels. All 37 would take about 95 us of ring writes, and only about 85 us
are left between the DET_DROP read after a reset and the access addresses of
the next burst. The case was generated again. It keeps its length, and the
model now expects 228 records and 204 hop misses, as if no reset cut the
bursts.

The core resets run installs the links again after each short reset and
fails if they are not in before the next burst's access addresses end. At
each reset it treats the records of the packets already on the air as lost,
as the interface gives for a core reset. install_links_body leaves out
LT_DATA0 to LT_DATA3 when a record equals the one written just before it.
Only reset_burst has such links, so the other runs send the same ring
writes as before. A reinstall takes 51 us and ends about 33 us before the
next burst's access addresses.

On a copy of the RTL outside the repository, where the reset stage of the
DFT has no reset, the core resets run failed in bursts 5 to 11, first with
this line::

   BENCH FAIL resets: DET_DROP reads 1 after a short core reset in burst 5
     (at 1822.194 us)

The check's own run of mutant 12 failed with the same seven lines. Each
reset falls at the same place in the frame grid that the reset before it
restarted, while the burst moves 58 ns earlier against that grid from one
burst to the next. From burst 5 on, the commits of the burst therefore fall
in the frame that the reset meets. On the design, channels 0 and 2 of
those bursts commit before the reset, the reset cuts their packets, and no
record leaves.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Bench of 6747b69
     - New bench and case
   * - All modules
     - 26 of 30 (86.7 %)
     - 27 of 30 (90.0 %)
   * - Control logic
     - 17 of 20 (85.0 %)
     - 17 of 20 (85.0 %)
   * - Lines
     - 97.129 % (2,402 of 2,473)
     - 97.129 % (2,402 of 2,473)
   * - Branches
     - 94.981 % (984 of 1,036)
     - 94.981 % (984 of 1,036)

The whole check (design, bench, mutants and coverage) passes, and the
survivors are now 4, 8 and 23 over all modules and 103, 105 and 108 in
control logic::

   PASS  all      90 % (at least 85), 27 of 30 caught (1 others proved
                  equivalent, 2 set aside)
   PASS  control  85 % (at least 70), 17 of 20 caught (2 others proved
                  equivalent)

The reinstalls run while the case plays, so the simulated time of the core
resets run stays at 2 ms. The check gave 47 s for the twelve runs at a load
of about 8. Two pairs of bench checks on clean exports of 6747b69, one with
the bench and case of that commit and one with the new ones, gave 44 s for
the old and 49 s for the new, then 47 s and 48 s. The core resets run took
3.4 s and 4.1 s of CPU, then 4.5 s and 4.3 s. The change therefore costs no
time that the load lets us measure, and the runs stay where they were.
Gatesim and the unit benches were not run.
