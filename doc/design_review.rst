ble_capture design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. Each finding below was
fixed in the plan, and no target was eased. The last column names the
top-level bench runs (+test=NAME) and the unit benches in tb/unit that cover
each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A reset of one domain never reached the others. smp_rst_n cleared the
       FIFO write pointer from Gray 01110 to 00000 while the core sampled
       it, so the core could read 4 stale entries or see 25 entries in a
       16-entry FIFO, and the branch counter stayed offset. A core reset
       alone cleared the ring acknowledge toggle, so a pending access
       returned garbage or the last access was replayed.
     - high
     - Each reset crosses as a synchronized status into the domains that
       share logic with it. The FIFO holds both sides in flush until
       neither is in reset and restarts at branch 0. The ring handshake
       realigns during the other side's reset and answers with an error
       status.
     - +test=resets with +domain=smp, core and ring, each in mid-traffic,
       with sample resets at three FIFO pointer values, ring resets inside a
       command, an outstanding access and a response, and an access right
       after each reset. tb/unit/frontend_tb.sv and tb/unit/ring_tb.sv.
   * - DR2
     - A core reset left channel state, delay-line history and tag valid
       bits in SRAM. A channel in mid-packet kept writing to a chunk that
       the reset had given to another channel, about half the ways held
       random valid bits at power-up, and the macro models returned X for
       unwritten words.
     - high
     - An initialization sequence clears the 80 state words, the 40 history
       words and the tag valid bits before the FIFO reader and the matcher
       are released. Ring accesses return busy and rec_valid stays low
       meanwhile.
     - +test=resets +domain=core, with packets on all channels and a reset
       inside a record. tests/xcheck/run.sh simulates the whole block in
       Icarus with each reset alone and fails if a control output is unknown
       after it.
   * - DR3
     - The link record could not hold its fields and nothing freed a way.
       The listed fields took 95 of 112 bits before the interval (12 bits)
       and an anchor time (about 15 bits), and with inserts only a set was
       full after a median of 84 connections and then learned nothing.
     - high
     - Record and tag way specified bit by bit within 112 data bits and 5
       spare tag bits. Each way ages in ticks, and a way silent for 7 ticks
       is replaced by the next insert that needs room. A record that fails
       parity is evicted, and an insert into a full set is dropped and
       counted.
     - tb/unit/link_matcher_tb.sv with records of all ones, all zeros and
       alternate bits, a full set, ageing to 7 and replacement, and inverted
       parity. +test=fullset with a full set and a record stored with bad
       parity, and +test=regs. tb/unit/conn_learner_tb.sv with 300
       CONNECT_INDs over 10 ms, ageing at one tick per ms, evictions of
       silent links and drops in full sets.
   * - DR4
     - One missed connection event lost the link for good. With
       ch(e) = 12 and ch(e+1) = 0 stored, a packet of event e+2 on channel
       10 matched neither, nothing advanced the record, and every later
       event missed.
     - high
     - A tag hit returns the CRC initial value whatever the hop check says,
       and the hop result is a record flag. A hit on neither stored channel
       starts a resync from packet time, anchor and interval.
     - +test=missed with event 101 dropped on one link and events 101 to
       120 on another, the records resuming with the right counter.
       tb/unit/link_matcher_tb.sv with resyncs after 1 and 20 missed
       events.
   * - DR5
     - The CSA cannot be chosen from CONNECT_IND alone. With ChSel = 0 in
       the advertisement and ChSel = 1 in CONNECT_IND the link uses CSA #1
       (hop 7 gives channels 7, 14, 21, 28), but a CONNECT_IND-only learner
       predicted CSA #2 (25, 20, 6, 21) and every packet missed the hop.
     - high
     - The learner keeps AdvA and ChSel of the last ADV_IND or
       ADV_DIRECT_IND per advertising channel and selects CSA #2 only when
       AdvA matches and both bits are 1.
     - +test=learn with ChSel 0 and 1, and 1 and 1, expecting channels 7,
       14, 21, 28 and 25, 20, 6, 21, then a CONNECT_IND whose RxAdd differs
       from the advertiser's TxAdd and links with partial channel maps. tb/unit/conn_learner_tb.sv and
       tb/unit/csa_unit_tb.sv.
   * - DR6
     - The per-phase state words had no per-channel context. A result for
       phase 0 would be written into phase 1's word, with a quarter-symbol
       offset both phases detected the same packet and it left twice, and
       the receive word was already full at 64 bits.
     - medium
     - The lookup runs inside the detecting pass and its result is merged
       into that pass's write-back. A busy flag per channel stops the other
       phase from detecting during a packet, and the owner is the phase
       whose word is in receive mode. A phase may detect only after 40
       strong bit decisions in a row.
     - +test=offsets at timing offsets of 0, 1/4, 1/2 and 3/4 symbol,
       exactly one record with a good CRC per packet. tb/unit/demod_tb.sv,
       and tb/unit/link_matcher_tb.sv failing on any lookup latency other
       than 7 cycles.
   * - DR7
     - The packet buffer had no allocation rule. Fixed space per channel
       (84 bytes) lost a 251-byte PDU even on a quiet band, and slots of the
       maximum size held 13 packets, so the all-channel workload would drop
       27 of 40.
     - medium
     - 64 chunks of 8 words from a free list in flip-flops, with a drop
       that is counted when none is free. The rule is stated in the
       interface document.
     - +test=long with 13 overlapping PDUs of 251 bytes all recorded, then
       40 concurrent 65-byte PDUs with rec_ready held low for the whole
       case (0.73 ms) and PKT_DROP exactly 8. +test=workload with 20 to 37-byte packets on all 40
       channels, failing on any drop. tb/unit/record_builder_tb.sv. In
       +test=long, rec_ready is also held low for 1 ms with every channel
       busy: no record leaves while it is low, PKT_DROP is exactly 56 of 160
       packets, every held record leaves intact and all 40 packets after the
       drain are recorded.
   * - DR8
     - A hop write-back could overwrite a newer record. Link L hit on
       ch(e+1), the host rewrote L's channel map over the ring, and the
       write-back restored the stale copy. Or L was evicted, M inserted in
       the way, and L's write-back corrupted M.
     - medium
     - The write-back writes only the counter and channel bytes through the
       bit mask and is cancelled if the way was rewritten by an insert, an
       eviction or a ring access after the lookup.
     - +test=hopwb with ring writes to 10 links timed from 1.3 us before
       to 0.3 us after their hits, each way reading back as written and the
       others advanced. In the same run nine CONNECT_INDs rewrite the way
       of an installed link around its hit on ch(e+1), and each way reads
       back as inserted at event 0, or at event 1 where the lookup found
       the new link (four of the nine hits fall inside the insert).
       tb/unit/link_matcher_tb.sv with a ring write and with an insert
       between a hit and its write-back, a write to another way that must
       not cancel, and lookups at six offsets against a rewrite.
   * - DR9
     - An evenly spaced 8-tap H-tree put taps and branch points on the tag
       island. At a 3,750 um strip the taps at 2,109 and 2,578 um and the
       branch points at 2,344 and 2,813 um fell on u_tag0 and u_tag1
       (2,050 to 2,834 um), where no buffer can stand and no Metal4 spine
       can leave.
     - high
     - Tap and branch sites are derived by query from the placed macros and
       halos, none on a macro or halo. Each matcher channel gets its own
       tap, fed by Metal5 branches and padded to balance.
     - flow/check_floorplan.py fails on a clock cell on a macro or a halo.
       flow/cts.tcl reports each SRAM clock pin against its read registers,
       and flow/report_clock_skew.py gives skew and insertion delay at the
       slow and fast corners (runs/route-1.rst).
   * - DR10
     - Clock input pins on the default Metal3 put a minimum-width non-leaf
       clock wire off Metal4 and Metal5, so the clock-layer check failed on
       all three clock nets.
     - medium
     - Clock pins on Metal5 at twice the minimum width, with the first
       buffer next to the pin.
     - flow/check_floorplan.py checks the three clock pins on Metal5 at
       twice the minimum width and the flow's clock rule.
       flow/check_clock_layers.py on the routed database lists every
       non-leaf clock shape off Metal4 and Metal5 or the rule
       (runs/route-1.rst).

A PDU with a 251-byte payload occupies five chunks, so 13 of them at once
would need 65 of the 64 chunks. The long-packet run staggers its 13 packets
by 35 us, so the first ends and frees its chunks before the last needs its
fifth, and it peaks at 60 chunks.

The reviewers also recomputed the budgets that close, and the plan derives
them: the macro area of 0.859 mm2 and an outline of 3,746 x 749 um to
4,113 x 823 um, 58 pins on the west edge and 35 on the east, the SRAM read
at the slow corner with the 1.09 derate, the 12-cycle match in 7 edges with
a longest hop of about 1.2 mm, an insertion delay of 2.1 to 2.8 ns with
trunk repeaters 400 to 500 um apart, and the IR drop at about 60 mW. One
budget was added to the plan after the review. The SRAM inputs need a long
hold at the slow corner, so the SRAMs are clocked about 0.5 ns early.

The first synthesis later came out at twice the planned cell count, which
moved the outline to 4,280 x 858 um. The plan derives the floorplan, pins and
IR drop again at that size.

Second review
-------------

A second reading of the plan against the requirements gave five more cases.
Each was turned into a directed test and run on the design as it stood. The
rows below are those that held, in whole or in part, and the faults that the
same tests found next to them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - A link followed from its insert to event 100 loses events 101 and
       102, and event 103 matches neither stored channel. This one passed,
       since every advance already wrote the anchor. Two cases next to it
       failed. With ch(e) equal to ch(e+1), a reply in event e kept the
       record at e, and event e+2 then reported a false hop miss. With
       events 11 and 12 lost, a packet of event 13 that happened to fall on
       ch(11) was taken as event 11, which left the record two events
       behind for good.
     - high
     - The matcher counts the events n since the anchor before it decides a
       follow-up that the channels leave open. A hit on ch(e+1) with n of 2
       or more is first checked as event e+n, and a repeated channel
       advances only when n is 1. A link without a stored interval keeps its
       anchor in 65.5 ms units and advances a repeated channel after 590 ms.
     - tb/unit/link_matcher_tb.sv (100 followed events and then event 103,
       a repeated channel with replies, a lost run onto ch(e+1), a 480-packet
       walk from the model); +test=missed with a repeated-channel link.
   * - SR2
     - The link record was said to need 140 bits for an interval up to
       3,200 units, a 15-bit anchor, the supervision timeout and CSA #1's
       last unmapped channel. It fits 112 bits, since the anchor is a byte
       scaled to the interval and the unmapped channel follows from e, which
       for a CSA #1 link wraps at 65,527 (a multiple of 37) instead of
       65,536. What it gives up is a resync above 638.75 ms or after about
       25 lost events in a row, and it ages links in ticks instead of by
       their timeout.
     - low
     - No change to the layout. The limits are stated in the specification,
       including AGE_TICK of at least 4,572 ms for a 32 s timeout.
     - tb/unit/link_matcher_tb.sv with intervals of 511, 512 and 3,200
       units and a 32 s timeout, and links across the counter wrap;
       +test=missed with the counter_wrap case.
   * - SR4
     - A full-scale packet with little noise leaves copies about 60 dB down
       on other channels, from the 8-bit rounding of the samples. The copies
       on the two neighbours are too distorted to decode, but copies further
       away are not. A copy of a known link hits in the table, leaves a
       false record with a random length, holds its channel up to 2 ms and
       starts a resync. On the design as it stood the case gave two false
       records, lost a real packet and raised HOP_MISS by 3.
     - medium
     - Each detection waits two symbols before its lookup. The demodulator
       keeps the two loudest detections of the last 7 frames with their
       access address and level, and a detection 30 dB or more below one
       with the same address is dropped without a lookup. A real packet 30
       dB below a louder one with the same address at the same time is
       dropped as well, which the specification states. The lookup has
       since moved back to the detection, and only its commit waits (FP2
       to FP4 below).
     - +test=detection (strong_copy, address_in_payload);
       tb/unit/demod_tb.sv with copies from 4 frames before to 4 frames
       after and advertisers at 0, -20 and -33 dB; the model test Copies.
   * - SR5
     - A ring reset clears the request toggle while it is 1, and in silicon
       the toggle can reach the core a cycle before the ring's down status,
       so the core repeats the last write. A sample reset clears Gray bits
       while the core samples them. Neither happened: the regfile already
       took a request one cycle after seeing it and only while the ring had
       been up, and the FIFO pointers are cleared only during the flush. The
       same tests found two other faults. A core reset 46 to 121 ns after
       the core acknowledged a read cleared the response word while the ring
       node, still seeing the core up, took it, so the read answered done
       with data 0. A 20 ns core reset just before the last byte of a CTRL
       write let the core run the write during its initialization.
     - medium
     - The status and read data beside the acknowledge have no reset, like
       the command payload. The regfile ignores requests until the core is
       up after its own reset, and such a command is answered with status 2
       and has no effect.
     - tests/skew/run.sh runs ring_tb, frontend_tb and the three top-level
       reset runs with a synchronizer model that lets each bit settle one
       edge early or late; ring_tb sweeps a core reset across the
       acknowledge and the last byte of a write.

The second case (SR3), that the first sample phase to detect owns the packet
even when it is the worse one, did not hold. The detector already demands a
strong step at every bit of its window, which keeps a phase 0.4 symbol off
from detecting: on alternating bits its steps are about 11 of 256 against 35
for the phase 0.1 symbol off. Packets at offsets of 0.4/0.1 and 0.3/0.2
symbol with 20 dB SNR, and a 251-byte packet with a 50 ppm clock error, are
all received in tb/unit/demod_tb.sv, with the late phase owning the first.
The probe found a different weakness of the same rule instead. With the
carrier-offset estimate and the 35-step window, 200 link packets with 37-byte
PDUs at random timing offsets through tb/unit/demod_tb.sv lose 4 at 20 dB
SNR, 23 at 17 dB and 159 at 11 dB (141 not detected, 18 with a bad CRC). The
specification states this, and the requirements give no sensitivity target
to hold it to.

Review of the floorplan and lookup change
-----------------------------------------

Two parts of the plan changed after the first full pass through the flow.
The tag macros move from the middle of the strip into the macro rows beside
the link-record macros, and the lookup starts at the access-address
detection, read-only, with a commit after the copy check. The changed plan
was reviewed in the same way as the first one, against the requirements and
with recomputed budgets, and the faults below were fixed in the plan before
the RTL changed. No target was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP1
     - With five macros in each row only about 545 um of the strip keeps
       its full height, and 40 um side halos leave about 145 um for the west
       band and the east end, less than the 0.18 mm2 of the west units. The
       delay-line and channel-state columns (2 x 783 x 508 um) would then
       carry pfb_filter, dft40 and demod, about 0.77 mm2 at 97% density,
       while the east columns stay near 35%.
     - high
     - Stretches are sized by cell area at one density. The front units
       move east (dft40 into the channel-state column, demod into the tag
       column beside its macros), and halos are narrow on the sides without
       pins so that the width goes to the west band. If the new floorplan
       routes worse than the first with the same flow fixes, the better one
       is kept and both are recorded.
     - runs/floorplan-2.rst: both floorplans in the same flow to global
       routing, overflow 0 in both, the new one 0.02 ns and 1.2 ns of TNS
       ahead and kept. flow/check_density.py (run by tests/own_checks.sh
       on the placed database) counts 20 um squares over 90% cell density
       and fails: 393 squares on the placed route-8, most of them in the
       front stretch between 500 and 2,000 um; after global-route repair
       the same count is 916 on route-7 against 479 on the first floorplan.
   * - FP2
     - A rewrite of the way between lookup and commit was not cancelled.
       The result leaves the matcher about 7 cycles after the detection and
       the commit comes about 280 cycles later. If a learner insert evicts
       the way and puts link B there meanwhile, the commit advances or
       resyncs B from A's packet (about 2 in 37 when the channels line up).
       A ring write of the way fails the same way.
     - medium
     - Only the link index is held. The commit reads the way again by that
       index and compares its tag with the detected address, and it misses
       and changes nothing when the tag no longer matches.
     - tb/unit/link_matcher_tb.sv: a ring write of another address, an
       eviction followed by an insert into the same way, and a resync by an
       earlier packet of the link, each between lookup and commit, with
       every way of the table read back and compared; two channels that
       detect the same address; a core reset before the commit.
       tb/unit/demod_tb.sv checks the held index in every candidate word.
   * - FP3
     - The held lookup result had no place to go. The candidate word already
       holds the access address for the copy check and the angle, so the
       CRC initial value and the flags do not fit in 64 bits, and 40
       channels of them in flip-flops would cost about 2,000 cells.
     - medium
     - Only the link index and a drop flag are held, in the 8 preamble bits
       and bit 61 of the candidate word. A candidate no longer needs them,
       because a miss now returns to search at once instead of retrying the
       window one bit later from the candidate. The commit reads the CRC
       initial value again.
     - Synthesis of the change (flow/synth.tcl, THREADS=4), counted by
       instance name: u_demod 8,695 to 8,677 cells (1,934 to 1,933
       flip-flops), u_match 8,548 to 8,556 (1,626 to 1,639 flip-flops).
       The whole block went from 63,024 to 63,148 cells, and the other
       units, whose RTL did not change, moved by -71 to +153 cells between
       the two runs.
   * - FP4
     - A parity error or a dropped lookup cannot wait for a confirmation
       that a plain miss never gets. Counted at the lookup, a
       rejected copy counts the error a second time. Sent back to search, the
       bad record is never evicted.
     - low
     - A parity error or a dropped lookup keeps its candidate through the
       wait like a hit and is counted, or the way evicted, only at the
       commit of a confirmed detection. A plain miss returns to search at
       once.
     - tb/unit/link_matcher_tb.sv: a record with inverted parity looked up
       by a loud packet and by its copy, then committed by the loud packet
       alone, gives exactly one LREC_PERR, one EVICT and one LK_MISS, and a
       late commit of the copy adds nothing. tb/unit/demod_tb.sv: a
       full-scale packet of a link with a parity error and its copies on
       three channels at -40 dB all wait as candidates, and exactly one
       commit is sent, by the packet itself. A candidate with a dropped
       lookup is counted in DET_DROP once confirmed.
   * - FP5
     - The plan's size and outline figures disagreed with the measured
       design. It gave 63,000 cells as the size at T = 5 and derived the
       outline from 0.6 to 0.9 mm2 of cells.
     - low
     - The plan quotes 62,847 cells at T = 5 after the dft40 and
       record_builder rework, 1.07 mm2 as the floorplan counts it, and the
       frozen outline as fixed figures.
     - The die_area_um2 goal of the limits in every signoff run, and
       flow/check_floorplan.py, which holds die and core to the frozen
       figures and reports the starting utilization (51.9% to 52.0%).

Review of the implemented lookup change
---------------------------------------

The lookup change was reviewed a second time after its RTL was written,
this time against the implemented RTL, its benches and its documents rather
than the plan. The faults below were each shown on a concrete case and fixed
in the RTL, the benches and the plan. No target was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LC1
     - A plain miss from the window one bit early took an entry of the copy
       check's loud table, so the real address could not get in. In the
       demodulator case (seed 7) a link packet on channel 26 matched early
       on phase 0 and then on phase 1 as 0xA0CA9476 (0x50654A3B shifted by
       one bit), level 56, and both misses filled the table. The real
       detection, also at 56, was held but not louder than either entry.
       A copy 30 dB down on another channel would then match no entry, hit
       the link at its commit and start a false packet with a bad CRC, a
       hop miss and its channel busy for up to 2 ms. An advertising packet
       on channel 39 did the same.
     - medium
     - The table is written at the merge of the detecting pass, 8 cycles
       after the detection, and only for a detection that is held (hit,
       parity error, dropped lookup, advertising). A plain miss commits
       nothing and takes no entry. The plan restates the window in which a
       candidate meets a louder detection.
     - tb/unit/demod_tb.sv: a link packet near full scale on channel 7
       whose lead symbol continues the preamble, so that both phases match
       early and miss, with copies 36 dB down on channels 18 and 29. It
       expects one pk_start and no copy start, and checks at the start that
       the table holds the real address and no early window. On the
       previous RTL both entries held 0xA0CA9476 and both copies started.
   * - LC2
     - LK_MISS counted packets that were captured. Every early-window
       detection counted as a plain miss, on both phases, so a captured
       link packet on channel 26 and an advertising packet on channel 39
       each added 2. The top-level bench could only hold LK_MISS to a floor.
     - low
     - LK_MISS counts only commits that miss (a commit cancelled by a
       rewrite of the way, or one that finds a parity error). A lookup
       counts nothing. The model counts no plain miss, and the bench
       expects each case's LK_MISS exactly.
     - tb/unit/link_matcher_tb.sv: a lookup miss adds nothing and a commit
       miss adds one, and a cancelled commit adds one. tb/ble_capture_tb.sv:
       LK_MISS as the model predicts in every case (one more in fullset for
       the commit that finds the bad record), and zero after a core reset.
       With plain misses counted again, five runs fail (detection: LK_MISS
       rose by 37, expected 0).
   * - LC3
     - The 12-cycle figure was a fixed property and not the figure the
       specification asks for. tb/unit/demod_tb.sv timed the detection to
       the state-word write, always D+12, with a stub of fixed latency,
       while the link result is back at the demodulator at D+8.
     - low
     - The plan states that the limit is met by the lookup's outcome and
       link index in the demodulator's response register at D+8, and that
       the commit supplies the packet's CRC initial value. The figure is
       measured with the real matcher.
     - tb/unit/lookup_path_tb.sv: the demodulator and the real matcher on
       the demodulator case, every answer exactly 7 cycles after its
       request, each detection's lookup timed to the response register and
       failed above 12. It measured 8 cycles for 59 detections. A local
       matcher with one more response stage failed it.

Review of the link-table result stage
-------------------------------------

After release 1.0 the register file took the link matcher's link-table
result into registers beside it and acts on it one cycle later (commit
25961cb, runs/setup-1.rst). One reviewer who had no part in the change read
the requirements, the interface and the plan's register-ring and reset
sections and the change itself, and worked these cases through the RTL
cycle by cycle: a ring write and a ring read of one way; the matcher taking
an insert in the cycle of its done pulse, so that its result changes right
after it; lt_req held high one cycle longer against the matcher's
rising-edge detection; three table commands back to back; a ring reset
with the done pulse from four cycles before to four cycles after ring_up
falls; and a core reset in each cycle from four before the pulse to four
after it. The review found no fault. In every case the way read back as
written, each rising edge of lt_req gave one operation, and a late
acknowledge was never taken as an answer, since the ring node follows the
acknowledge toggle while it is out of reset and idle.

The cases are kept as tb/unit/table_path_tb.sv, the register file and the
real matcher driven from the ring side, which tests/run_units.sh runs with
the other unit benches. The existing benches could not see the stage: the
stand-in matcher of tb/unit/ring_tb.sv holds its result after the pulse.
On a copy of the register file that loads LT_TAG and LT_DATA from the live
result instead of the stage, the new bench failed four times, in the case
of the insert behind the read.

Review of the power-recovery job
--------------------------------

Before release 1.2, one reviewer who had no part in the job read the
requirements, the plan, release 1.1 and the job's text, and reported the
faults below. Each was checked against the project's files, and the job was
changed. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR1
     - Spare scan flip-flops break the floorplan and scan check. Added after
       the stitch, they are scan cells on no chain, so the check that every
       scan flop is chained fails. Added before it, the stitch stops on
       flops without a clock.
     - high
     - Spare flops are plain flops with reset, placed after the stitch and
       kept off the chains. The floorplan and scan check leaves out cells
       named spare_* and holds them to checks of their own. It traces every
       chain in the netlist from its scan input, so an unchained functional
       flop still fails it.
     - flow/check_floorplan.py on the release database (run release-7),
       and tests/scan/unchained.py, which takes one functional flop off its
       chain in a copy of the placed database and sees the check fail
       (runs/spares-1.rst).
   * - PR2
     - An area cut in synthesis takes the starting utilization out of its
       window. Synthesized cells and macros give 52.0% of the frozen core,
       and the check allows 0.5 points, so about 20,000 um2 can go before
       CI fails. Enable-to-gate conversions that remove muxes would pass
       that.
     - high
     - The outline and the 52% stay. Each gated register keeps its own load
       condition, so no enable mux is removed. The synthesized cells grew by
       60 um2 (1,074,943 against 1,074,883 um2 as the floorplan counts
       them). The recovery after synthesis pays for the spares.
     - Floorplan check in CI and in run release-7 (starting utilization
       52.1%).
   * - PR3
     - A clock gate in a unit other than dft40 needs a test input that the
       unit has no port for, and the unit benches connect their units by
       name, so a new port stops them building.
     - high
     - The new gates tie their test input low in the RTL, and the scan
       stitch joins it to scan_en. No unit gained a port.
     - make test and the unit_12_cycle own check on the release commit;
       the shift simulation of every chain (run release-7).
   * - PR4
     - The density trial was judged at global routing against the release's
       sign-off setup, which no run meets there, so its result was fixed
       before it ran.
     - medium
     - Padding is judged at global routing against the same build without
       it. The bar of +0.143 ns applies to the release build's sign-off
       figure.
     - runs/power-1.rst, placed density.
   * - PR5
     - A cell-area target at a frozen die makes no block cheaper, since the
       recovered area becomes filler in the same outline.
     - medium
     - No area-reduction target. Cell area with the spares stays at or
       below release 1.1's, and the job is power recovery.
     - cell_area_um2 of run release-7 in the README's release table.

Review of the counter-hold ECO
------------------------------

Before release 1.3, one reviewer who had no part in the job read its text
against the requirements and the plan and reported the faults below. Each
was checked against the project's files, and the job was changed. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER1
     - The base cannot be shown to be release 1.2. Release-7 ran at 14
       threads and recorded no hashes, while the Makefile's default was 8
       threads and every stage's stamp carries the count, so a plain
       ``make signoff`` would rebuild another layout, and the frozen check
       would compare the ECO with a base that was never made.
     - high
     - The Makefile's default is 14 threads. The rebuilt base gives
       release-7's printed figures to the last digit, the SHA-256 of its
       synthesized netlist, final DEF, final netlist and GDS are kept in
       eco/counter_hold/base.sha256, and the ECO stage stops unless its
       base gives the same hashes.
     - Run base-1 (slack, power, size and placement against release-7);
       the hash check in every ECO build.
   * - ER2
     - A counter-hold run would be a thirteenth plusargs entry, and the
       design check allows twelve. The twelve runs already take close to
       the 40 s allowed.
     - medium
     - The counter-hold sequence is part of the regs run and the held core
       reset part of the core resets run. The runs were timed again.
     - The design and bench checks of the ECO's configuration; the timed
       runs in runs/eco-counter-hold.rst.
   * - ER3
     - The survivor numbers named in the job were stale, a monitor inside
       dft40 is not allowed in the top bench, unit benches do not count,
       and the all-modules score sat exactly at its bar, so one surviving
       mutant of the new logic would fail the check.
     - medium
     - Survivors are taken from the ECO configuration's own sample. Mutants
       inside dft40 keep their measured argument. Hand-made mutants of the
       new logic are each caught by the bench.
     - The mutants check of the ECO's configuration (27 of 30, 17 of 20).
   * - ER4
     - The own checks would judge the base: the four-state check simulates
       rtl/, and the layout checks name the base's database and its
       sign-off parasitics.
     - medium
     - tests/own_checks.sh takes the database, the sign-off run, the source
       tree and the patch list. ``make signoff`` runs it on the ECO's
       database and the patched sources. The placed density stays the
       placement stage's figure, since the ECO moves no cell (frozen
       placement).
     - The own checks of the release run, each naming what it read.
   * - ER5
     - The nearest leaf clock net can already carry the Liberty fanout of
       8 that sign-off enforces, so a ninth sink fails electrical in every
       mode and corner. Reset and data nets are held to 8 loads by repair
       too.
     - medium
     - The spare flop takes a staging-clock leaf with 6 loads and a reset
       net with 6. The ECO stage stops on a tapped net over 8 loads and
       reports every tapped net's loads before and after.
     - The electrical check of the ECO's configuration; the tapped-net
       table in runs/eco-counter-hold.rst.

Review of the offset, counter-wrap and ring-drop changes
--------------------------------------------------------

After the demodulator began to remove the carrier offset, the CSA #1 event
counter began to wrap at 65,527 and the register file began to confirm a
ring drop a cycle late, one reviewer who had no part in the changes read the
requirements and the changed plan, worked cases through the model and the
unit benches, and reported the faults below. Each was checked and fixed. No
requirement was eased. The reviewer found the counter hold in the RTL, the
recomputed advertising flag, the CSA #1 wrap arithmetic and the ring-drop
confirmation without fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A packet at +150 kHz after noise that left the search estimate at
       its lowest code (-11, 44 units) has a first preamble step of about
       46 + 38.4 + 44 = 128, which wraps to -128 and is decided 0. The
       jump rule needs three equal bits and acts from preamble bit 4, so
       bit 3 is wrong inside the preamble check. 5 and 2 of 108 packets were
       never started at bench seeds 7 and 11.
     - medium
     - The estimate is limited to -10 to +10 codes in every mode, so the
       first step stays below 128. A detecting pass moves the estimate and
       keeps the step history as a search pass does, so that window
       matches on noise ahead of a packet no longer hold the jump back.
     - 100 packets at +150 kHz and 100 at -150 kHz after noise in
       tb/unit/demod_tb.sv, none lost at seeds 1 to 12 and 97 to 139
       (runs/demod-offset-2.rst).
   * - R2
     - The plan said that the lookup latency can grow to 9. At 9 the byte
       marker was restored outside the stage loop and every byte after the
       first was wrong, and at 8 both the old and the new RTL let a copy
       start a packet.
     - low
     - The marker is put back at the write register. The plan states the
       latency of 7 and what fails at 8 and 9.
     - demod_tb at latencies 7, 8 and 9 (runs/demod-offset-2.rst).
   * - R3
     - A search estimate of 11 became candidate code 6 and a receive
       estimate of 12, and the up-vote limit let it climb to 15, next to a
       wrap to -16. The model limited it at 11.
     - low
     - Limits by comparison in every mode and a candidate code of -5 to
       +5. The model matches the RTL.
     - The estimate range check in demod_tb and in tests/test_model.py.
   * - R4
     - The interface said that a read of a CSA #1 link returns the count
       modulo 65,527, but a host write of 65,527 to 65,535 reads back as
       written until the next advance.
     - low
     - The interface says so.
     - link_matcher_tb with the wrap vectors.
   * - R5
     - The plan's receive-vote boundaries (beyond +72, above -20) differed
       from the RTL's (+72 or more, -20 or more).
     - low
     - The plan gives the RTL's boundaries.
     - model/offset.py against demod_tb.
   * - R6
     - Window matches on noise rose from 1.5e-5 to about 1.1e-3 a pass, so
       with 256 links stored a match hits a stored address about every
       190 s instead of every 3.9 h, and the hit commits a bad-CRC packet
       and resets the link's age.
     - low
     - Longer checks were tried once acquisition was fixed. A six-bit
       preamble check and a 36-step window each lost a test packet, so the
       window is 35 steps and the plan states the rate and what a hit on
       a stored address does.
     - runs/demod-offset-2.rst (rates over 10^6 noise passes).

Review of the count-toggle reset change
---------------------------------------

The event toggles of SMP_LOST and RING_DROP were moved out of the sample and
ring resets and onto the core reset, released on their own clocks. One
reviewer who had no part in the change read the requirements and the changed
plan and interface, worked cases through them and through simulations of
copies of the RTL and unit benches, and reported the faults below. The core
reset alone, the new rule on the third ring_clk edge after it, losses and
discards just before a reset of their own domain, idle ring resets,
overlapping resets, power-up and test_mode were found without fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The changed interface said that a frame lost to a ring reset is not
       counted. With a 5 ns ring reset after byte 1 of a forwarded frame
       and the sender going on, the node takes byte 4 as byte 0 of a new
       frame at the third edge after the release, sees ring_in_valid fall
       after 3 bytes and counts a discard.
     - medium
     - Mended with Q2. The rest of the frame is skipped and not counted.
     - Top-level bench, ring reset run (frames_through_ring_reset).
   * - Q2
     - The same rule with two frames back to back: the tail of a frame for
       another node and the head of the next decode as a write to CTRL for
       this node, which the core executes, so capture stops. The receive
       logic is unchanged by this change.
     - high
     - Mended after the change. The receive byte position has no reset and
       follows ring_in_valid alone, so it keeps the place of the frame in
       passage through a ring reset. The rest is skipped under the reset's
       skip route, and the next frame is taken from its first byte.
     - Top-level bench, ring reset run (frames_through_ring_reset): 68
       pairs of frames across ring resets from before the first byte to
       after byte 5. It failed 193 checks before the mend.
   * - Q3
     - drop_toggle is outside the ring reset, but the flip-flops that
       decide a discard are reset asynchronously by it. With the reset
       reaching ring_up 0.3 ns after the others in a modified copy of the
       node, a reset 0.05 to 0.25 ns before a ring_clk edge, with an access
       outstanding and a frame in passage, counted a discard that did not
       happen. lost_toggle at a sample reset has the same exposure, which
       was not simulated and was present before the change.
     - low
     - None in this change. The plan states the exposure, and it is listed
       as open. A synchronous reset of the receive flip-flops would remove it.
     - Open.
   * - Q4
     - The interface said that a count shows 2 to 3 core cycles after its
       event. RING_DROP moved 4.01 to 4.83 core periods after the
       discarding ring_clk edge and SMP_LOST 4.2 to 5.0 after the losing
       smp_clk edge, since the toggle crosses two synchronizer flops first.
     - low
     - The interface gives 4 to 6 core cycles for those two counters, one
       more for a synchronizer that settles late.
     - The reviewer's measurements. No project test checks the latency.
   * - Q5
     - The plan still said that every ring flip-flop is reset and named
       three reset synchronizers, the interface said that each reset is
       released only in its own domain, and the scan section gave an old
       flip-flop count.
     - low
     - The plan and interface are updated, and the scan figures are those
       of the next layout.
     - Document change only.

Review of the ring byte position change
---------------------------------------

The ring node's receive byte position lost its reset, so that the rest of a
frame in passage is skipped after a ring reset. One reviewer who had no part
in the change read the requirements, the changed RTL and interface, and
simulated copies of the ring node and the benches. Ring resets at every
point of a frame, short and long, with the next frame back to back or after
a gap, for this node or to forward (480 cases), and resets during a
back-to-back stream with responses and the one-frame buffer in use (654
cases) gave the specified outcome. The core reset alone, test_mode, the
unused position 7, the RING_DROP gating and the request and acknowledge
toggles were worked through without fault, and the sample input and record
output were found to have no framing that a reset could lose.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BP1
     - A ring that is never idle from power-up. With random start values
       and back-to-back frames, two of five seeds executed 12 writes for
       this node in 50 frames, built from tails and heads, and counted 37
       discards. Before the change a ring reset put the position in step.
     - medium
     - The interface asks for ring_in_valid low at one ring_clk edge or
       more before the first frame after power-up. A previous node that is
       reset at power-up meets it. No RTL change.
     - Document change. The four-state check below.
   * - BP2
     - The four-state check cannot see BP1. With ring_in_valid high from
       time 0 the position stays unknown, but every output reads known,
       since an unknown condition takes the else branch.
     - low
     - The four-state check requires the byte position to be known once
       the ring reset is over. With ring_in_valid high from time 0 it
       fails (61 unknown samples).
     - tests/xcheck/run.sh.
