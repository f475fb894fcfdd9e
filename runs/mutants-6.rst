mutants-6: checks for the reset-stage and request-toggle survivors
==================================================================

mutants-5 left five survivors over all modules on the frozen RTL, one short
of the bar of 26. This round changed only the top bench, the case generator
and one generated case, and the RTL is still that of 26d08a0. With the bench
of b8637f7 the check catches 27 of 30 over all modules and 17 of 20 in
control logic::

   PASS all      90 % (at least 85), 27 of 30 caught (1 others proved
                 equivalent, 2 set aside)
   PASS control  85 % (at least 70), 17 of 20 caught (2 others proved
                 equivalent)
   FAIL pending/*  nothing fails under the pending row ble_capture:mutants:
                 remove the row

The check as a whole still fails on its last item, because signoff/pending
still lists the mutation bar as a miss, and that row is out of date now.
Survivors 12 and 14 are caught, and 4, 8 and 23 survive as before.

Request after a cut table command
---------------------------------

Survivor 14 lets the core's req_seen follow the ring node's request toggle
in every cycle, so a request that arrives while the core still waits for a
link-table access is lost. That happens only after a ring reset has cut an
LT_CMD access, and only when the next access reaches the core before the
table is done. By our count of the ring cycles, the request of the first
read after the reset reaches the core about 60 core cycles after the LT_CMD
request, so the table must stay busy that long. A ring access waits for at
most one other table operation.

In the learn run the data packets of learn_remap come in ten groups of
three, one per link. In eight of the groups each hit has a follow-up of 41
to 193 cycles, and in the other two the follow-ups take 2 cycles. We
measured these lengths in a copy of link_matcher.sv that printed each
operation (not kept). The follow-ups of a group run back to back from 2.83
to 2.95 us after the group's frame. learn_remap now sends one LT read per
group into them, swept over 2 us, resets the ring right after its last byte,
and reads ID at the first cycle after the reset. A read that waited for the
table comes back a few ring cycles late, and the run fails if none did. On
the design 5 of 10 reads waited, and with the fault 4 of them got no
response.

DFT in the core reset
---------------------

Survivor 12 keeps the DFT out of the core reset. The DFT then finishes the
frame it was sending, and after a core reset of a few nanoseconds the
demodulator leaves reset while that frame is still coming. By reading the
RTL, the two passes that reach it before the initialization blocks it carry
candidates of the old channel state. When they are second wait passes, their
lookups meet the clearing of the tag valid bits and are dropped and counted
in DET_DROP. The existing core resets last more than 400 ns, which is longer
than the DFT takes to drain.

The new case reset_burst has 12 bursts, 90 us apart, of 37 empty data PDUs
that start together on channels 0 to 36. Their access addresses end in the
same sample, so all 37 lookups of a burst leave on consecutive cycles of one
frame. In a run without resets they came 3.28 to 3.54 us after the last
access-address bit. The core reset run now ends with this case and a 2 ns
core reset in each burst, swept over 700 ns around that frame, and reads
DET_DROP after each. In a copy of the demodulator that printed its lookups
(not kept), the resets of bursts 5 to 11 fell inside the lookup frame, after
2 or 3 lookups had left. With the fault DET_DROP read 2 after each of those
seven bursts.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case (run)
     - Bad design
     - Failure
   * - learn_remap (learn)
     - regfile.sv whose req_seen follows the request toggle in every cycle
       (survivor 14)
     - no response to an access of first read after a ring reset that cut
       an LT read (0x0000), on 4 groups, then RING_DROP rose by 4
   * - learn_remap (learn)
     - the design, with the LT reads timed 3 us before the groups instead
       of into their follow-ups
     - no read after a ring reset met the link table still busy with the LT
       read before it
   * - reset_burst (resets, core)
     - ble_capture.sv with a reset stage for u_dft that is never reset
       (survivor 12)
     - DET_DROP reads 2 after a short core reset in burst 5, and in bursts
       6 to 11
   * - reset_burst (resets, core)
     - bursts.hex cut to 3 entries
     - reset_burst: bursts.hex missing or short

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Draw
     - mutants-5 (bench 8ea4264)
     - mutants-6 (bench b8637f7)
   * - All modules
     - 25 of 30 (83.3%)
     - 27 of 30 (90.0%)
   * - Control logic
     - 17 of 20 (85.0%)
     - 17 of 20 (85.0%)

On 4e0dc79 the check gave the same verdicts, and 12 and 14 failed there as
in the table. The bench and coverage checks pass on b8637f7, with 95.9% of
lines and 93.6% of branches. The twelve runs took 32.0 s of CPU in that
bench check, against 29.2 s in the bench check on a495135. The core reset
run took 3.3 s, against 1.0 s. Both checks ran on a machine with a load of
7 to 19, so single runs vary by up to a third between checks.

What is left
------------

None of the three survivors changes anything at the block's ports that the
interface fixes. The unit testbench frontend_tb compares channel samples
exactly and catches all three, but it is not part of the mutation check. On
copies of the RTL with each fault put in by hand it found 27 (survivor 4),
94 (survivor 8) and 1992 (survivor 23) wrong values among 54 frames of 40
channel samples.

* 4 and 8 change about 1 in 80 and 1 in 23 of the channel samples in
  frontend_tb. At the usual packet level of 60 LSB per sample,
  an LSB of a channel sample is below 0.01 of an angle step (1/256 turn),
  and at 3 LSB per sample it is about 0.2 step. We tried tone tails like
  those of tone_tail at 1 to 4 LSB per sample, with tones of 124 to 126
  steps per symbol and 80-byte or 250-byte payloads on channels 37 and 38.
  We used the bit-exact channelizer of the model with each fault copied in,
  and a bit-exact copy of demod_phase in Python (a script that is not
  kept). In 27 settings of level, tone and seed, a fault flipped a tone bit
  that the design kept at no more than one of the 40 alignments of a
  packet, while the design itself lost tone bits at some alignments in most
  settings. So no case can rely on it.
* 23 makes the sample FIFO take the sample one smp_clk cycle before its
  first one after a flush. The frame grid then starts one sample earlier.
  The interface gives the first sample only as about 330 ns after the last
  reset, and one more or one fewer synchronizer cycle in the flush
  handshake moves the grid in the same way. A check at the ports would have
  to fix the synchronizer latency, which the specification leaves open.

In control logic 104 (the end of the settle count in the FIFO flush), 106
(a bit of the age tick counter when it restarts) and 109 (the chunk link
write of the record builder) survive as before. They were not analyzed
further.
