ble_capture interface
=====================

This document specifies what is seen at the ports and registers of
ble_capture. Samples and the register ring enter at the west end of the
block and records leave at the east end. Every port is sampled and driven on
the rising edge of its own clock, and the three clocks are asynchronous to
each other.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - Core clock, 140 MHz
   * - core_rst_n
     - in
     - 1
     -
     - Core reset, active low
   * - smp_clk
     - in
     - 1
     -
     - Sample clock from the RF receiver, 80 MHz
   * - smp_rst_n
     - in
     - 1
     -
     - Sample-side reset, active low
   * - smp_i, smp_q
     - in
     - 8, 8
     - smp_clk
     - In-phase and quadrature sample, two's complement, one sample on every
       cycle, with no valid and no back-pressure
   * - ring_clk
     - in
     - 1
     -
     - Register ring clock, 25 MHz
   * - ring_rst_n
     - in
     - 1
     -
     - Ring reset, active low
   * - ring_in_valid, ring_in_data
     - in
     - 1, 8
     - ring_clk
     - Ring frames from the previous node
   * - ring_out_valid, ring_out_data
     - out
     - 1, 8
     - ring_clk
     - Ring frames to the next node
   * - rec_valid, rec_data, rec_last
     - out
     - 1, 32, 1
     - core_clk
     - Record stream to the capture DMA, rec_last marks the last word of a
       record
   * - rec_ready
     - in
     - 1
     - core_clk
     - The DMA accepts the word on rec_data
   * - scan_en, test_mode
     - in
     - 1, 1
     -
     - Scan shift enable and test mode
   * - scan_in, scan_out
     - in, out
     - 8, 8
     -
     - Eight scan chains

All ports except rec_* are on the west edge. The rec_* ports are on the east
edge. In functional mode scan_en and test_mode must be held low.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Frequency
     - Period
     - Logic
   * - core_clk
     - 140 MHz
     - 7.142 ns
     - Everything except the two below
   * - smp_clk
     - 80 MHz
     - 12.5 ns
     - Sample input registers and the write side of the sample FIFO
   * - ring_clk
     - 25 MHz
     - 40 ns
     - Ring node

Each reset is active low. It is asserted asynchronously and released through
a two-stage synchronizer in its own domain, so the logic leaves reset just
after the second rising edge of its clock after the pin rises, and the
third edge is the first that can take a transfer. core_rst_n is also
released on smp_clk and on ring_clk, for the event toggles of SMP_LOST and
RING_DROP, which no other reset clears. While test_mode is high the
synchronizers are bypassed and the pin drives the domain reset directly.

A reset of one domain alone is allowed at any time, also in mid-traffic. The
other domains see it as a synchronized status and keep running. What each
reset does at the ports is given in `Reset of one domain`_. No port accepts a
transfer while the logic behind it is in reset.

Samples
-------

smp_i and smp_q form one complex sample (smp_i the real part) of the band
from 2400 to 2480 MHz at 80 Msps, mixed down so that 2440 MHz lies at zero
frequency. A positive frequency, which is a higher RF frequency, turns
smp_i + j smp_q counterclockwise. RF channel k (0 to 39, at 2402 + 2k MHz)
lies at an offset of 2k - 38 MHz and ends up in DFT bin (k - 19) mod 40. Bin
20 is the Nyquist bin and holds RF channel 39 at 2480 MHz. Inside the block
and in every record a channel is named by its Bluetooth LE channel index
(Bluetooth Core Specification, Vol 6, Part B, section 1.4.1), not by its RF
number.

A packet is captured when its carrier lies up to 150 kHz either side of its
channel centre, with drift included, and drifts by up to 50 kHz within the
packet at up to 400 Hz/us, which is the range that the Bluetooth Core
Specification, Vol 6, Part A, section 3.1 allows a transmitter.

A sample is taken when it is on smp_i and smp_q at a rising edge of smp_clk
while the sample FIFO is running. The FIFO holds 16 samples. A sample that
arrives when it is full is lost and counted in SMP_LOST. In normal operation
the FIFO never fills, because the core reads up to one sample per core
cycle. After any reset the FIFO is in flush, and it takes its first sample
about 330 ns after the last reset has ended (for a core reset, after the
initialization). Samples that arrive during a flush are neither taken nor
counted as lost. The first sample taken after a flush is sample 0 of a
frame.

A frame is 40 consecutive samples, which is 500 ns. The core counts frames
in a 32-bit frame counter that starts at 0 when the core reset ends and steps
when the filter bank has finished a frame. A sample reset alone does not
restart it. The frame that the flush cut short keeps its number but never
reaches the output, so bit 0 of the frame number always gives the sample
phase that the demodulator works on. FRAME reads the number of the frame
being assembled at the filter output.

Register ring
-------------

The register ring is a daisy chain of nodes. Every ring transfer is a frame
of 7 bytes on 7 consecutive ring_clk cycles with ring_in_valid high. The
bytes of a frame are counted from the first cycle with ring_in_valid high,
and a frame can follow the previous one without a gap, with ring_in_valid
staying high. The node goes on counting bytes through a ring reset, because
the previous node is not reset with it and can go on sending. After power-up
ring_in_valid must be low at one rising edge of ring_clk or more before the
first frame, and until then the node can take any byte as the first of a
frame. A previous node that is reset at power-up meets this, since
ring_out_valid is low during a ring reset.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Byte
     - Bits
     - Content
   * - 0
     - [7:6]
     - Operation: 00 read, 01 write, 10 response, 11 reserved
   * - 0
     - [5:0]
     - Hop count, or the status in a response
   * - 1, 2
     - [15:0]
     - Register word address, byte 1 the most significant
   * - 3 to 6
     - [31:0]
     - Data, byte 3 the most significant

A read or write whose hop count is 0 is for this node. The node executes it
and sends a response frame on ring_out in its place. A read or write whose
hop count is above 0 is forwarded with the hop count less one. Responses and
reserved frames are forwarded unchanged. Forwarding delays every byte by one
ring_clk cycle, unless the frame has to wait for a response as described
below.

If ring_in_valid falls before the seventh byte, the frame is discarded and
counted in RING_DROP. A frame that was being forwarded is cut short on
ring_out in the same cycle.

A response has byte 0 equal to 0x80 plus the status below. Bytes 1 and 2
echo the address. Bytes 3 to 6 carry the read data of a read with status 0,
and the command's own data bytes in every other case, so a write returns the
data that was written.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - Done
   * - 1
     - Busy. The core was in reset or initializing when the command's last
       byte arrived, and nothing was done.
   * - 2
     - Error. A core reset met the access while it was in the core, or
       came before the ring node had seen it.
   * - 3
     - Unknown. A read of an address that is not listed, a write to an
       address that is not RW or WO, or a write to LT_CMD of a value other
       than 1, 2 or 3. Nothing was done.

The next node samples the first byte of a response 6 ring_clk edges after
the edge that sampled the last byte of the command, or 7 at another phase of
the clocks. A link-table command adds the time of the link-table access, and
a response waits behind a frame that is already on ring_out for up to 6
cycles. A host therefore waits for the response and never for a number of
cycles.

Only one access can be outstanding in the node, from the acceptance of its
command until the last byte of its response has left. Frames on ring_out are
never interleaved. The node sends a frame held in its one-frame buffer
first, then a ready response, then a frame arriving for forwarding. A frame
to forward that meets a busy output waits in the buffer, and the delay is
kept until the ring has an idle gap of 7 cycles. Frames that are discarded
are counted in RING_DROP, as listed in `Requests that meet`_.

Register map
------------

Registers are 32 bits wide and addressed by word. Every register is in the
core domain and is reached through the ring node.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 64

   * - Address
     - Name
     - Access
     - Content (reset value)
   * - 0x0000
     - ID
     - RO
     - 0xB1EC0001
   * - 0x0001
     - CTRL
     - RW
     - [0] capture_en (1), [1] learn_en (1), [2] counter_hold (0),
       [8] lrec_parity_inject (0), [9] pkt_parity_inject (0)
   * - 0x0002
     - STATUS
     - RO
     - [0] initialization running, [1] sample FIFO in flush
   * - 0x0003
     - AGE_TICK
     - RW
     - [15:0] milliseconds per age tick (1000), 0 stops ageing
   * - 0x0004
     - FRAME
     - RO
     - Current frame counter
   * - 0x0010
     - SMP_LOST
     - RO
     - Samples lost at the full sample FIFO
   * - 0x0011
     - DET_DROP
     - RO
     - Confirmed detections whose lookup or commit was dropped or not
       answered
   * - 0x0012
     - PKT_DROP
     - RO
     - Packets dropped because no packet-buffer chunk was free
   * - 0x0013
     - INS_DROP
     - RO
     - Link inserts dropped because the set was full
   * - 0x0014
     - LREC_PERR
     - RO
     - Commits that found a link record with a parity error
   * - 0x0015
     - REC_SENT
     - RO
     - Records sent
   * - 0x0016
     - LK_MISS
     - RO
     - Commits that missed, including commits that found a parity error
   * - 0x0017
     - HOP_MISS
     - RO
     - Committed hits on neither stored channel
   * - 0x0018
     - RESYNC
     - RO
     - Link records rewritten by a resync
   * - 0x0019
     - EVICT
     - RO
     - Links evicted
   * - 0x001A
     - INSERT
     - RO
     - Links inserted by the connection learner
   * - 0x001B
     - RING_DROP
     - RO
     - Ring frames discarded
   * - 0x001C
     - CRC_BAD
     - RO
     - Packets that ended with a bad CRC, including packets dropped in the
       packet buffer
   * - 0x001D
     - DET_COUNT
     - RO
     - Access-address detections that started a packet, including packets
       that are later dropped in the packet buffer
   * - 0x0100
     - LT_INDEX
     - RW
     - [7:0] link index, set times 4 plus way (0)
   * - 0x0101
     - LT_CMD
     - WO
     - 1 read, 2 write, 3 invalidate the way at LT_INDEX
   * - 0x0102 to 0x0105
     - LT_DATA0 to LT_DATA3
     - RW
     - Link record bits [31:0], [63:32], [95:64] and [111:96] (0)
   * - 0x0106
     - LT_TAG
     - RW
     - Full access address of the way (0)
   * - 0x0107
     - LT_STATUS
     - RO
     - [0] way valid (0), [1] parity error in the last read (0)

Unused bits read as 0, and LT_CMD reads as 0. A write to a read-only
register changes nothing and is answered with status 3. The counters from 0x0010 to
0x001D count up by one per event, wrap at 2^32 and are cleared only by the
core reset. A count shows 2 to 3 core cycles after its event. SMP_LOST and
RING_DROP count events of the other clock domains and show 4 to 6 core
cycles after the smp_clk or ring_clk edge of the event. LT_TAG,
LT_DATA0 to LT_DATA3 and LT_STATUS are loaded by a link-table read, and
LT_STATUS changes only then.

While counter_hold is 1, the fourteen counters keep their values and count
nothing, so that a host can read several of them as one consistent set. The
host sets the bit, reads the counters it needs and clears the bit again. The
core executes a register write in one core cycle and answers it at the end of
that cycle. A count that would show in the second core cycle after the CTRL
write is executed, or later, follows the new value of counter_hold, and an
earlier count follows the old value. Every read sent after the response to a
write of 1 therefore returns the same values. Events whose counts would show
from the second cycle after the write that sets the bit up to the first cycle
after the write that clears it are lost, and the counters never catch up on
them. The core reset clears counter_hold.

capture_en = 0 stops new packets, and a packet already being received
finishes and is recorded. A packet whose access address was detected before
capture_en fell still starts, up to two symbols later. learn_en = 0 stops the connection learner's
inserts. The two parity-inject bits make later writes to the link records
(from the ring) or to the packet buffer store inverted parity in every byte,
so that the error paths can be tested.

Link table
----------

The link table holds 256 links in 64 sets of four ways. The set of an access
address aa is aa[5:0] XOR aa[11:6], the tag is aa[31:6], and the link index
is the set times 4 plus the way. Each way has a tag word with a valid bit and
an age, and a record of 112 data bits. The record holds the CRC initial
value, the channel map, the hop increment, the CSA selection, the connection
interval, the event counter e, the channels of events e and e+1, and an
anchor time of event e. The record fields are given bit by bit in the plan.

Lookups
~~~~~~~

Every access address that the demodulator detects is looked up at once,
except the advertising access address 0x8E89BED6 on channels 37, 38 and 39,
which matches without a lookup and uses the CRC initial value 0x555555. The
lookup's answer (hit or miss, link index, CRC initial value and hop flag) is
back at the demodulator 8 core cycles after the detection, and its outcome
is in the channel's state word written back 12 core cycles after the
detection. This lookup only reads the link table and counts nothing. A
detection whose address is in no valid way (a plain miss) searches on at
once and is not counted, because a packet that the table does not follow is
no loss. Every other detection waits two symbols as a candidate and holds
only its link index.

A candidate that turns out to be a copy is dropped. A detection is a copy
when another channel holds a candidate of the same access address at least
30 dB louder (with an error of 1.5 dB either way), detected from 4 frames
before it to 4 frames after it, and that candidate is one of the two loudest
of the last 7 frames. Plain misses take no part in this, so the early
window of a loud packet, which misses with a shifted address, cannot push
the packet's own address out. Such copies come from the 8-bit rounding of a
packet near full scale. A copy starts no packet, gives no record, changes no
link and is not counted in any register. The copy check applies to
candidates only, so a copy of a packet whose address is not in the table is
a plain miss like any other. Note that a real packet with the same access
address 30 dB or more below another one at the same time is dropped as
well, for example a far advertiser that sends on channel 38 while a near
one sends on channel 37.

Any other candidate is confirmed two symbols after its detection and
committed. The commit reads the way of its link index again and hits only
when that way is still valid and holds the detected address. Only the
commit starts a packet, changes the link and counts, with one of these
outcomes.

* A commit of a candidate whose lookup was dropped is not sent. The
  detection is counted in DET_DROP and starts no packet.
* A commit that misses starts no packet and gives no record. It is counted
  in LK_MISS.
* A commit that hits a record with a parity error is a miss as well. It is
  counted in LK_MISS and LREC_PERR, and the way is invalidated and counted in
  EVICT.
* A commit that hits starts a packet with the link's CRC initial value,
  whatever the channel, and resets the age of the way. The record's hop flag
  is set when the channel equals the stored channel of event e or of event
  e+1.
* A commit that hits on the channel of event e+1 advances the link to that
  event, unless the time since the anchor places it two or more events on,
  or, when the channels of events e and e+1 are equal, still in event e. An
  advance computes the channel of the event after it with Channel Selection
  Algorithm #1 or #2 (Bluetooth Core Specification, Vol 6, Part B, section
  4.5.8) and takes the anchor from this packet.
* A commit that hits on neither stored channel is counted in HOP_MISS and
  starts a resync, described below. The packet that starts it is recorded
  with the hop flag clear.

For example, a full-scale packet of a link whose record has a flipped bit
leaves copies on two other channels. All three detections find the parity
error, none of them is counted at the lookup, and the copies are dropped.
The packet's own commit counts one LK_MISS, one LREC_PERR and one EVICT, and
no record leaves.

Several packets of one connection event advance the link only once, because
the follow-up work after a committed hit is decided from the record as it is
when that work runs. Up to four follow-ups wait in a queue, and a commit that
finds the queue full changes nothing in the table. The link then resyncs on a later
packet.

Resync
~~~~~~

A resync counts the events n that have passed since event e from the packet
time, the anchor and the interval I, with n = floor((E + I/16) / I), where E
is the time since the anchor, measured from the packet's detection frame,
which is its record's timestamp. With n of 2 or more it computes the channel of
event e+n. When that channel equals the packet's channel, the record is
rewritten to event e+n with this packet as its anchor and RESYNC is counted.
Otherwise a packet on the channel of event e+1 advances the link to e+1, and
any other packet only resets the age of the way.

The same count decides a hit on the channel of event e+1. A packet on that
channel with n of 2 or more is resynced as above, because after lost events a
later event can use that channel, and it keeps its hop flag set. When the
channels of events e and e+1 are equal, a packet on that channel advances
only with n = 1, and with n = 0 it counts as event e. So the central's packet
and the replies of one event advance the link once.

Every advance and every resync writes the anchor, so n counts from the last
event at which the link was seen. A resync finds the right event when the
packet lies at most 25 events after event e and arrives between 1/16 of an
interval before and about 0.73 of an interval after the nominal time of its
event. After more than about 25 lost events in a row a link is out of reach,
so its packets keep the hop flag clear until the host rewrites the record,
unless a wrong event whose channel happens to match is taken.

A link with an interval above 511 units of 1.25 ms (638.75 ms) is stored
with an interval of 0 and is never resynced, so a single lost event puts it
out of reach. When the channels of its events e and e+1 are equal, a packet
on that channel advances the link only when it comes at least 590 ms after
the anchor.

Connection learner
~~~~~~~~~~~~~~~~~~

The learner keeps, for each advertising channel, the AdvA, TxAdd and ChSel of
the last ADV_IND (length 6 or more) or ADV_DIRECT_IND (length 12) that had a
good CRC. For every CONNECT_IND with a good CRC and a length of 34 it inserts
a link, while learn_en is set. It selects Channel Selection Algorithm #2 only
when the CONNECT_IND's AdvA equals the stored AdvA of that channel, the stored
TxAdd equals the CONNECT_IND's RxAdd, and both ChSel bits are 1. For example,
with ChSel 0 in the ADV_IND and 1 in the CONNECT_IND and a hop increment of 7,
the link uses algorithm #1 and its first channels are 7, 14, 21 and 28.

Each advertising channel captures its own CONNECT_IND, so CONNECT_INDs that
overlap on the three channels are all taken. The inserts are requested one
at a time in the order in which the CONNECT_INDs ended. A channel holds its
capture until the link table has accepted the insert. A CONNECT_IND that
starts on a channel whose capture is still held is not captured, and if it
ends with a good CRC and a length of 34 while learn_en is set, it is counted
in INS_DROP.

A new link starts at event 0. Its anchor is the earliest start of event 0,
which is the CONNECT_IND's detection frame plus 3,204 frames plus 2,500
frames per unit of WinOffset. An Interval above 4095 is taken as 4095.

The insert picks its way in this order:

#. a way that already holds the same access address, which is rewritten
   without counting an eviction,
#. the lowest-numbered free way,
#. the lowest-numbered way whose age has reached 7 ticks, counted in EVICT,
#. none, and the insert is dropped and counted in INS_DROP.

Every completed insert is counted in INSERT.

Ageing
~~~~~~

Every AGE_TICK milliseconds (of 140,000 core cycles), the age of every valid
way below 7 is increased by one. A hit resets the age of its way to 0. A way
with an age of 7 stays valid and can still hit, but the next insert that
needs room in its set replaces it. With the default of 1,000 ms a link becomes
replaceable after 7 s without a hit. AGE_TICK = 0 stops ageing. The
supervision timeout of a connection is not stored, so the host sets AGE_TICK
to suit the connections it follows. Seven ticks must cover the longest
timeout, so a link with the largest timeout of 32 s needs AGE_TICK of at
least 4,572 ms.

Ring access to the link table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host reads and writes single ways through the ring. It sets LT_INDEX,
and for a write it also sets LT_TAG and LT_DATA0 to LT_DATA3, then writes the
command to LT_CMD. The response to that write comes when the link-table
access is done. A read loads LT_TAG, LT_DATA0 to LT_DATA3 and LT_STATUS from
the way. LT_TAG then holds the full access address, whose low six bits are
rebuilt from the set. A write stores aa[31:6] of LT_TAG as the tag, writes
the record with its parity, and marks the way valid with age 0. The access
address in LT_TAG must hash to the set of LT_INDEX, because its low six bits
are not stored. An invalidate clears the way's valid bit. A write made while
lrec_parity_inject is set stores inverted parity in every byte of the
record, and the first commit that hits it then evicts the way.

A host that writes the record of a running connection sets its event
counter by the link's algorithm. For a CSA #2 link it is connEventCounter of
event e. For a CSA #1 link the field counts events modulo 65,527, so that
hop times (e+1) modulo 37 stays the unmapped channel of event e after
connEventCounter wraps. The host writes the number of events since the
connection's first event modulo 65,527, or any value whose hop times
(value+1) modulo 37 is the unmapped channel of event e. Until
connEventCounter first wraps this is connEventCounter itself, because
65,527 to 65,535 are taken modulo 65,527 at the next advance. A read of a
CSA #1 link returns the field as stored. That is the count modulo 65,527,
except that a value of 65,527 to 65,535 written by the host reads back
unchanged until the link's next advance.

Records
-------

Every packet whose commit hits, and every advertising packet on
channels 37 to 39, leaves as one record on rec_*, unless it is dropped in the
packet buffer. A word moves on a rising edge of core_clk at which rec_valid
and rec_ready are both high. Once rec_valid is high, it stays high and
rec_data and rec_last hold until the word moves. rec_valid can be low between two words of a record, but no word
of another record comes in between. rec_last is high on the last word of
every record.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Word
     - Bits
     - Content
   * - 0
     - [31]
     - CRC good
   * - 0
     - [30]
     - Link hit (0 for an advertising packet)
   * - 0
     - [29]
     - Hop flag, the channel agrees with the link's stored or predicted
       channel
   * - 0
     - [28]
     - Parity error in the packet buffer
   * - 0
     - [27]
     - Advertising packet
   * - 0
     - [26:22]
     - 0
   * - 0
     - [21:16]
     - Channel index, 0 to 39
   * - 0
     - [15:8]
     - Link index (0 for an advertising packet)
   * - 0
     - [7:0]
     - PDU length, the length field of the PDU header
   * - 1
     - [31:0]
     - Timestamp, the frame number at the detection of the access address
   * - 2
     - [31:0]
     - Access address
   * - 3 onwards
     - [31:0]
     - PDU header, payload and CRC after dewhitening, four bytes per word,
       first byte in [7:0]

For an advertising packet the hit flag, the hop flag and the link index are
0.

The timestamp is the frame number of the channel sample that completed the
access address. With the filter bank's delay of 99.5 samples, that is
nominally 2 frames after the frame that holds the last bit of the access
address at smp_i and smp_q. Verification accepts a timestamp within 8 frames
of that.

A record with a PDU length of L has 3 + ceil((L + 5) / 4) words, and the
unused bytes of its last word are 0. For example, an empty data PDU (L = 0)
gives a record of 5 words, and a PDU with a 37-byte payload gives 14.

The end of a packet is known one symbol after its last CRC byte. A record is
sent after that, and records leave strictly in the order in which their
packets ended. With no other traffic the first word of a short record is on
rec_data 21 core cycles after the end. A packet with a bad CRC is still
recorded, with bit 31 of word 0 clear, and is counted in CRC_BAD. REC_SENT
counts a record once its last word has moved.

Packet buffer
-------------

The packet buffer holds 512 words of 7 bytes, taken as 64 chunks of 8 words
(56 bytes). Each packet stores 14 bytes of header and its PDU bytes, so a
packet with a PDU length of L needs ceil((L + 19) / 56) chunks. For example,
a PDU with a 37-byte payload needs 1 chunk, one with 65 bytes needs 2 and one
with 251 bytes needs 5.

A packet gets its first chunk when its commit hits, and another
chunk each time it fills one. When a packet needs a chunk and none is free,
the packet is dropped at once. All of its chunks return to the free list, no
record is sent for it, and it is counted in PKT_DROP. A packet's chunks
return to the free list one by one as they are read out for its record.
The reader runs up to 40 bytes of the record ahead of the last word that has
moved on rec_*, and how far within that is free. The capture upstream never waits for the packet buffer, so a DMA that holds
rec_ready low for a long time causes dropped packets and never the loss of
samples.

Each byte in the packet buffer carries an even parity bit. A parity error
found in the header or in a byte of the packet when the packet is read out
sets bit 28 of word 0 in its record. While pkt_parity_inject is set, every
packet written is stored with inverted parity and its record has bit 28 set.

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one
address or resource, or says that the order is free.

Link-table lookups and commits against other link-table work
    A lookup or commit always wins the SRAMs and is answered a fixed number
    of cycles after its request. Hop write-backs, resyncs, age updates,
    learner inserts, evictions, the ageing scan and ring accesses are done
    one at a time in the cycles that lookups and commits leave free, in this
    order of priority: ring access, follow-up queue, insert, ageing scan.
    The demodulator makes at most one lookup or commit per cycle, so they
    never delay each other. In normal operation none is delayed or dropped.
    The only ones that are dropped are those made while the tag valid bits
    are being cleared after a core reset. A confirmed detection with a
    dropped lookup or commit is counted once in DET_DROP.

Rewrite of a way between the lookup and the commit
    The commit reads the way again and compares its tag with the detected
    address, so its outcome follows the way as it is at the commit.

    * After an insert, a ring write or an eviction that leaves the way
      invalid or holding another address, the commit misses. It is counted
      in LK_MISS, no record leaves, and neither that way nor any other way
      changes.
    * After a rewrite with the same address (a re-learned connection or a
      ring write of the same link), the commit hits the new record. The
      packet is recorded with the new CRC initial value, and its follow-up
      is decided from the new record.
    * After an advance or a resync by another packet of the same link, the
      commit hits and its follow-up is decided from the record that the
      other packet left. For example, when the first packet of event e+3
      resyncs the link, the commit of the reply of that event finds the
      channel of the new event e and only resets the age.
    * A copy that is dropped sends no commit, so a lookup of a copy never
      changes the table, whatever else happens to the way.

Lookup or commit against a rewrite of its way
    An insert, a ring write, a ring invalidate and a parity eviction rewrite
    a way. The tag is first written invalid, the record is written a few
    cycles later, and the valid tag last. A lookup or commit that meets a
    rewrite of its way therefore returns either the old record or a miss,
    and never the new record under the old access address. Every commit in
    flight and every queued follow-up of that way is cancelled, so its write-back,
    resync and age update are all dropped. A hop write-back or a resync
    writes only bytes 9 to 13 of the record (the event counter, both
    channels and the anchor), so it never undoes a change to the other
    fields. The newer contents stay, and a later packet of the link
    advances or resyncs from them.

Lookup against a pending write
    A lookup or commit reads the way as it is at its read. A write-back,
    resync, insert or ring write that has not yet reached the table is not
    seen. An access address whose insert is still pending therefore misses.

Inserts against each other
    Inserts reach the link table in the order in which their CONNECT_INDs
    ended. When two of them compete for the last free way of a set, the one
    that ended first gets it, and the other is dropped and counted in
    INS_DROP. Ring accesses and follow-ups of commits are served before
    inserts, so an insert can wait while the host keeps the ring busy.

Packet-buffer chunks and drops
    Chunks are requested by one packet at a time, in the order of the
    demodulator's byte stream, so two packets never receive the same chunk.
    The packet whose request finds the free list empty is the one that is
    dropped. The chunks of a dropped packet are free for the very next
    request. Which of several packets in progress gets a freed chunk
    depends on the order of their bytes and is free.

Record order between channels
    Records of one channel leave in the order of their packets. Between
    channels the order follows the ends of the packets, which depend on the
    demodulator pipeline, so the order of records on different channels is
    free.

Ring access during a core reset or the initialization
    The ring node sees the core down from two or three ring_clk cycles after
    core_rst_n falls until the initialization has ended. A command whose
    last byte arrives while the node sees the core down is answered at once
    with status 1 and has no effect. A command sent after core_rst_n falls
    and before the node sees the core down is answered with status 2 and is
    not executed, also when it reaches the core during the initialization.
    An access that is in the core when a core reset is asserted is answered
    with status 2, or with status 0 and its read data if the core had
    already finished it and the node takes the response before it sees the
    reset. The reset returns every register to its reset value, so a write
    that met the reset leaves no trace in the registers, and a link-table
    access that met it is lost with the rest of the table.

Ring command while one is outstanding
    A read or write for this node whose first byte is sampled at or before
    the ring_clk edge at which the next node samples the last byte of the
    previous response is discarded without a response and counted in
    RING_DROP.

Frames to forward while a response is sent
    A frame to forward that arrives while a response is being sent waits in
    the one-frame buffer and is not lost. With 7-byte frames and one
    response at a time the buffer never overflows. A frame to forward that
    finds the buffer holding a complete frame that is not being sent would
    be discarded and counted in RING_DROP.

Ring reset during an access
    An access whose request had already reached the core before the ring
    reset can still take effect, but no response is sent for it. A host
    must therefore read back whatever it wrote around a ring reset.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - core_rst_n
     - rec_valid falls at once, so a record can end without rec_last, and
       the DMA must discard it. The registers return to their reset values,
       the counters clear, the link table is emptied, and every packet in
       progress or waiting in the buffer is lost. The sample FIFO goes into
       flush. Ring commands are answered with status 1, and one that was in
       the core, or that was sent before the ring node saw the reset, is
       answered with status 2 and leaves no trace. After the reset ends the
       block clears the channel state, the filter history and the link table's
       valid bits in under 100 core cycles. During that time STATUS[0] is
       set, ring commands are answered with status 1 and rec_valid stays
       low. The frame counter starts again at 0. RING_DROP counts the frames
       discarded from the third rising edge of ring_clk after core_rst_n
       rises.
   * - smp_rst_n
     - The sample FIFO flushes on both sides and no samples are taken. The
       core keeps running, and STATUS[1] is set until the FIFO runs again.
       Packets in progress lose samples, and because the filter history is
       not cleared the first 4 frames after the restart mix old and new
       samples. Registers, counters, the frame counter and the link table
       keep their contents, and a sample lost before the reset is counted in
       SMP_LOST however shortly before it the reset falls.
   * - ring_rst_n
     - ring_out_valid falls at once, and a frame in passage or in the
       one-frame buffer is lost. An outstanding access gets no response.
       The registers, the record output and the sample input are not
       affected. A frame discarded before the reset is counted in
       RING_DROP however shortly before it the reset falls. The rest of a
       frame in passage that arrives after the reset is lost with it and
       not counted, and so is a frame whose first byte comes before the
       third rising edge of ring_clk after the reset ends. The next frame
       is taken from its first byte.

A transfer offered in the first cycle after a reset ends is handled as in
normal operation for the logic that has left reset. For the ring, a frame
whose first byte is sampled at the third rising edge of ring_clk after
ring_rst_n rises, or later, is handled as in normal operation. After core_rst_n rises, ring commands are answered with
status 1 until the ring node has seen the initialization end, and the first
command after that is executed. rec_ready is ignored while rec_valid is
low. Samples are taken again once the FIFO leaves the flush, as given in
`Samples`_.
