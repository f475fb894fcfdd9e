ble_capture design
==================

ble_capture is the 40-channel Bluetooth LE capture engine of the
protocol-analyzer chip. It is built flat in IHP SG13G2, runs its core at
140 MHz and contains about 32,000 standard cells and ten SRAM macros in a
5:1 strip. The RF receiver delivers complex 8-bit samples at 80 Msps on its
own clock. A critically sampled polyphase filter bank and a 40-point
prime-factor DFT split the band from 2400 to 2480 MHz into the 40 LE
channels at 2 Msps each. One demodulator lane serves all channels from
per-channel state in SRAM, and a link matcher checks every detected access
address against a table of 256 links. Matched packets leave at the east end
as timestamped records on a 32-bit valid/ready stream. Configuration and
counters are reached through a register ring on its own clock.

The ports, registers, record format and the ordering rules are specified in
the interface document of this block. This document describes how the block
is built and derives its main sizes and margins.

Units and data flow
-------------------

A frame is 40 input samples, which is 500 ns or 70 core cycles. Everything
upstream of the packet buffer runs without back-pressure and keeps up with
one frame per 70 cycles. Every loss is counted in a register.

.. list-table::
   :header-rows: 1
   :widths: 14 10 56 20

   * - Unit
     - Clock
     - Job
     - Rate
   * - smp_capture
     - smp_clk
     - Registers smp_i and smp_q
     - 1 sample per smp_clk cycle
   * - sample_fifo
     - both
     - 16 entries of 16 bits with Gray-coded pointers, and the flush
       handshake between the two resets
     -
   * - pfb_filter
     - core_clk
     - Reads the FIFO, keeps each branch's history in the delay-line SRAMs,
       multiplies by the prototype coefficients and writes the 40 branch
       outputs of a frame
     - up to 1 sample per cycle, 4 in 7 on average
   * - dft40
     - core_clk
     - 40-point prime-factor DFT (5 by 8, Good-Thomas mapping, no twiddle
       factors between the stages), outputs in channel order
     - a frame per 48 cycles at most
   * - demod
     - core_clk
     - State-update pass of one channel sample, from discrimination to
       CRC-24 and byte assembly
     - 1 channel sample per cycle, busy 4 in 7
   * - link_matcher
     - core_clk
     - Owns the tag and record SRAMs and the CSA unit, serves lookups first
       and other link-table work in the idle slots
     - 1 lookup per cycle
   * - conn_learner
     - core_clk
     - Follows advertising PDUs and inserts a link for every CONNECT_IND
       with a good CRC
     - far below the lookup rate
   * - record_builder
     - core_clk
     - Allocates packet-buffer chunks, holds each packet until its CRC is
       known and sends the records
     - 32 bits per cycle out
   * - ring_node
     - ring_clk
     - Decodes ring frames, forwards or answers them and crosses register
       accesses to the core
     -
   * - regfile
     - core_clk
     - Configuration and counters, core side of the ring handshake
     -
   * - init_seq
     - core_clk
     - Clears the SRAM state after a core reset
     - under 100 cycles

The instance names are u_smp, u_fifo, u_pfb, u_dft, u_demod, u_match,
u_learn, u_recb, u_ring, u_regs and u_init. The reset synchronizers are
u_rst_core, u_rst_smp and u_rst_ring, and u_rst_smp_count and
u_rst_ring_count release the core reset on smp_clk and ring_clk. The
floorplan finds the units and the macros by these names.

The synchronized core reset does not go to the units directly. Each of nine
core units gets its own reset_stage (u_rst_init, u_rst_fifo, u_rst_pfb,
u_rst_dft, u_rst_demod, u_rst_match, u_rst_learn, u_rst_recb and u_rst_regs),
one register that asserts with the core reset and releases one cycle after
it, so all units leave reset in the same cycle. A single reset net to 9,500
flip-flops along the strip missed recovery by 0.66 ns. The stages carry a
keep attribute, because otherwise synthesis merges the nine identical
registers into one and its tree again spans the strip. The flip-flop keeps
the name of its stage in the netlist (u_rst_learn.released, for example), and
the floorplan puts it in the placement region of its unit.

The size of the design is set by T, the number of taps per polyphase branch.
It is planned at 5, and 4 to 6 are accepted with the rates unchanged. At
T = 5 the four older samples of a branch (4 times 16 bits) fill one 64-bit
word across the two delay-line macros, which is read and written once per
sample. At T = 6 the fifth older sample of every branch is kept in a 40 by 16
flip-flop array beside the macros, so the macro organization stays the same.
T = 4 does not meet the filter's stopband check (33.9 dB against 38 dB). The
first flat synthesis at T = 5 (slow corner, mapped for delay with area
recovery) gives 64,215 standard cells, counted by instance name as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - u_dft
     - 17,558
   * - u_pfb
     - 9,778
   * - u_recb
     - 9,073
   * - u_match
     - 8,997
   * - u_demod
     - 7,565
   * - u_regs
     - 4,492
   * - u_learn
     - 3,891
   * - u_fifo
     - 1,880
   * - u_ring
     - 886
   * - u_smp, u_init, reset synchronizers and top level
     - 105

The design holds 12,249 flip-flops and 1.048 mm2 of standard cells. It is
twice the planned 32,000 cells and just above the ceiling of 64,000. Most of
it does not depend on T. Lowering T to 4 would shrink only the filter, which
then fails its stopband check, so T stays at 5. The outline below is derived
from this synthesis. Since then dft40 has been rebuilt with shift lanes and
shift-and-add constants, which takes it alone from 17,337 to 14,130 cells and
from 4,244 to 2,874 flip-flops. The flat synthesis has not been repeated
with it.

Sample front end
~~~~~~~~~~~~~~~~

smp_capture registers smp_i and smp_q on every smp_clk edge, and
sample_fifo holds both sides of the FIFO and the flush logic. The FIFO
pointers have no reset. Each side clears its own pointer only while its
synchronizers show the other side in flush, so no Gray pointer ever changes
under a reset while the other domain samples it. The overflow toggle is
cleared only by the core reset, as described for the counters under
`Register ring`_.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Write state
     - Action
     - Leaves when
   * - WAIT
     - Entered on smp_rst_n. Takes no samples and signals that it waits.
     - 7 cycles have passed and the core's hold is seen, then it clears its
       pointer
   * - SETTLE
     - Waits 3 cycles for the cleared pointer to reach the core
     - always
   * - CLEAR
     - Signals that its pointer is clear
     - the core's hold is no longer seen
   * - RUN
     - Writes a sample every cycle. A sample that finds the FIFO full is
       dropped, and the overflow toggle flips.
     - the core's hold is seen, then it clears its pointer and goes to
       SETTLE

The core side is in hold after core_rst_n and whenever it sees the write side
waiting without a clear pointer. It leaves hold once it has seen the clear
pointer without the wait, with pfb_enable from init_seq high, for 16 cycles
in a row. It clears its read pointer 4 cycles before the hold ends and
pulses fifo_restart as it ends, so the next sample read is branch 0. While
in hold it reads nothing and shows the flush in STATUS[1]. It still counts
every change of the overflow toggle, so a sample lost just before a sample
reset is counted even when the flush state crosses first. The handshake takes about 15 smp_clk cycles
and 20 core cycles, roughly 330 ns, from the end of a reset to the first
sample taken. Samples that arrive during a flush are not taken and not
counted as lost.

Filter bank
~~~~~~~~~~~

The RF band is sampled as complex baseband centred on 2440 MHz, so RF
channel k (2402 + 2k MHz) sits at 2k - 38 MHz and falls in DFT bin
(k - 19) mod 40. Branch i of frame n is sample 40n + i, and the first sample
read after a FIFO restart is branch 0. Tap t of branch i weighs that
branch's sample from t frames back with coefficient h[39 - i + 40t].

The prototype h is a Kaiser-windowed sinc of 40 times T taps with a cutoff of
1.0 MHz at 80 Msps and a DC gain of 1. Beta is 4.0 at T = 5 and 6 and 3.0 at
T = 4. The coefficients are 12-bit signed, scaled so that the largest is
2047 (their sum is 81,378 at T = 5). At T = 5 the passband is flat within
0.03 dB to 0.5 MHz, the stopband from 1.5 MHz on is 40.8 dB down, and a GFSK
signal reaches its neighbouring channels at -29.5 dB.

Every rescaling is a right shift with rounding half up, that is
floor((v + 2^(s-1)) / 2^s). The fixed-point chain reaches 65.7 dB SNR
against floating point on random input. No stage saturates, because the
1-norm of each stage's linear map bounds its output for any 8-bit input at
23,136 for the branch outputs, 16,749 for the stage-1 values and 16,682 for
the channel outputs, all inside 16 bits. The channel gain is sum(h) / 1024,
or 79.47 output LSB per input LSB for a tone at a bin centre.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Value
     - Width
     - Rule
   * - Branch sum
     - 22 bits
     - Sum over the taps of h times the sample, exact
   * - pfb_re, pfb_im
     - 16 bits
     - (sum + 8) >> 4
   * - DFT constant products
     - 12 fraction bits
     - Shift-and-add products of v and K / 4096, given below
   * - Stage-1 array
     - 16 bits
     - (X + 4) >> 3
   * - ch_re, ch_im
     - 16 bits
     - (X + 4) >> 3

DFT
~~~

dft40 is the forward transform over the branch index, so a tone at m times
2 MHz lands in bin m with no phase ramp across frames. It runs a Winograd
5-point stage over the 8 columns, then a radix-2 split of each 8-point bin,
with every addition exact outside the constant products.

Branches 0 to 31 shift into four lanes of eight 32-bit words, where lane j
takes branches 8j to 8j + 7. Each lane shifts on its own eight branches and
once more after each of the groups 0 to 6, so when branch 32 + r arrives the
last word of lane j holds branch r + 8j. Input n1 of the 5-point stage then
takes the word of lane (n1 - 2r) mod 5, a rotation that a counter of the
groups drives. Each branch from 32 to 39 starts one column. The 5-point
datapath makes two passes for it, the first for the real parts of all five
outputs and the second one cycle later, with the real and imaginary parts
swapped, for the imaginary parts. The -j turn of two of the terms is then
only a sign. The rotated inputs are registered, and the first sums of both
passes are formed in the arrival cycle. The second sums, the constant
products, the output pairs and the outputs each get a register of their own,
and the outputs reach the stage-1 array from the last of them.

The filter holds each of the branches 32 to 39 until dft40 signals that the
stage-1 array is free, and never sends two of them on consecutive cycles, so
a frame needs at least 48 cycles at the filter input. Branch 39 arrives at
least 18 cycles after the previous frame's last output, when all of those
outputs have left. The row select feeds an operand register of the 8-point
stage, which keeps the values already turned and inverted as the sums need
them, and dft40 sends the 40 channel samples in BLE channel index order, on 40
consecutive cycles, channel 0 first.

The four lanes, the 16 halves (real and imaginary per column) of the stage-1
array and the frame number are loaded through 21 clock gates. The lanes shift 15 times per frame, which
costs some power but removes an 8 to 1 selection of the groups.

Each DFT constant K is a sum of signed powers of two. Every partial product
is truncated two bits below the product's LSB, and the sum is rounded half
up, so the scaled value is (sum of s * floor(v * 2^w / 2^10) + 2) >> 2 over
the terms below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - K
     - Terms, s * 2^w
   * - 5120
     - 2^12 + 2^10 (exact)
   * - 2290
     - 2^11 + 2^8 - 2^4 + 2^1
   * - 3896
     - 2^12 - 2^8 + 2^6 - 2^3
   * - 6303
     - 2^12 + 2^11 + 2^7 + 2^5 - 2^0
   * - 1488
     - 2^10 + 2^9 - 2^6 + 2^4
   * - 2896
     - 2^11 + 2^9 + 2^8 + 2^6 + 2^4, which is 4096 / sqrt(2)

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Latency
     - Core cycles
   * - FIFO read to the branch output
     - 5
   * - Branch 39 output to channel 0
     - 15
   * - FIFO read of branch 39 to channel 39
     - 59

Frame counter
~~~~~~~~~~~~~

pfb_filter counts frames at its output in a 32-bit counter that starts at 0
after a core reset and steps after branch 39. Each branch carries the number
of its frame, and dft40 passes the number of branch 39 on with the channel
samples. When a FIFO restart cuts a frame short, the next branch 0 finds the
frame still open and that number is skipped. The partial frame never reaches
the outputs, because a DFT starts only after branch 39. A sample reset alone
therefore keeps the count rising, and bit 0 of the frame number is always
the sample phase.

Demodulator
~~~~~~~~~~~

The demodulator makes one state-update pass per channel sample, and every
pass has the same length. A pass reads the 64-bit word of its channel and
sample phase, turns the phase step over one symbol into a bit, and either
searches for the preamble and access address or receives one bit of a
packet. Each channel has two words, one per sample phase (even and odd
frames), because the discriminator works over one symbol, which is two
samples at 2 Msps.

An 8-stage CORDIC (u_phase) gives the phase angle of each channel sample in
units of 1/256 turn, so the bit decision does not depend on amplitude. The
step is the angle change from the previous sample of the same phase, modulo
256, less the word's estimate of the carrier offset, and the bit is 1 when
this corrected step is 0 or positive. It assumes that ch_re + j ch_im turns
counterclockwise for a positive frequency offset. A carrier offset f adds
256 f / 1 MHz to every step, 38.4 at the 150 kHz that the Bluetooth Core
Specification, Vol 6, Part A, section 3.1 allows a transmitter, against
steps of about 26 to 37 on alternating bits. The word stores its angle with
the estimate already added, so the pass gets the corrected step from the
same single subtraction as an uncorrected one.

A corrected step between -12 and +11 is weak, and a phase may detect only
when its last 35 steps, this one included, are all strong. The window covers
the access address and the last three preamble bits, and the first five
preamble steps are left out because the estimate may still be settling on
them. Without this rule a phase that samples near the symbol edges matches
the access address by luck, often one frame before the good phase, and then
decodes with errors. With the rule, the phase that detects first owns the packet. A phase
0.4 symbol from the edges does not pass, because its steps on alternating
bits are about 11 of 256, against 35 for the other phase 0.1 symbol from the
edges. Note that the rule also costs sensitivity, because at a low SNR a
single weak step in the window keeps a phase from detecting. The design
review gives the measured losses.

The estimate is a signed code e of 4 units, limited to -10 to +10 (-40 to
+40, that is 156 kHz). The limit covers the 38.4 of 150 kHz and keeps the
corrected step from wrapping at the start of a packet. The largest step of a
preamble is the first one after the carrier ramp, about 46, so a packet at
+150 kHz that meets an estimate at -10 gives 46 + 38.4 + 40 = 124.4, below
128. At -11 it would give 128.4, which reads as -128 and is decided 0.

In search mode the word also keeps the previous corrected step, as a
4-bit code q that stands for 8 q + 4 around +48 after a 1 and -48 after a 0,
and a flag that the step before it changed by 16 or more. A search pass
moves the estimate as follows, with pair the midpoint of the step and the
previous one, rounded to the code.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Last three bits
     - Move of the estimate
   * - Alternating
     - By pair, by half of it when pair lies within -31 to +31, and not at
       all when it lies within -7 to +7
   * - Equal, the step changed by 42 or more, the flag is set and pair lies
       outside -16 to +16
     - By pair. This is a preamble under an estimate far off, where every
       step falls on one side.
   * - Anything else
     - None

On alternating bits the midpoint of two steps is the offset itself for a
phase near the symbol edges, and within 8 of it for a phase a quarter symbol
off, so the estimate settles within two or three preamble steps from
wherever the noise before the packet left it, and the access address leaves
it alone except where its bits alternate. A detecting pass moves the
estimate and keeps the previous step as a search pass would, and writes the
estimate into the candidate word as a code of 8 units, rounded (-5 to +5).
Until the merge the previous step and its flag travel in candidate bits that
are filled only at the merge, so a plain miss returns with them. This
matters because the strong carrier steps under an estimate far off often
complete a strong window on the noise before a packet, and such matches come
in runs of two or three. Without the move and the history on those passes
the jump would come too late for the checked preamble bits.

In receive mode the estimate follows drift by votes. A step of a 1 of +72 or
more, or of a 0 of -20 or more, votes up. A step of a 1 below +20, or of a 0
below -72, votes down. Two votes in a row in the same direction move the
estimate by one code, within the limits. The word keeps the direction of
the last vote. This follows the 400 Hz/us of the specification (0.1 unit per
symbol) with a lag of a few units.

For example, a packet 100 kHz off (25.6 units) that starts on a word whose
estimate the noise left at -12 gives preamble steps of about +73 and +3 on a
phase 0.1 symbol from the edges. Every bit is decided 1 and some steps are
weak, so within the first three preamble steps the estimate jumps to the
midpoint of two of them, about +26, and from then on the steps are about +35
and -35 again.

A detection needs a word in search mode, capture_en set, the channel's busy
flag clear, a strong window, and the last five preamble bits, 0x0A when the
access-address LSB is 1, else 0x15, oldest bit first in bit 0. The detecting pass looks the address up at once, except
for the advertising address 0x8E89BED6 on channel 37, 38 or 39, and merges
the answer into its own write-back (see `The 12-cycle match`_). This lookup
only reads the link table. It changes no record, age or counter.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Lookup answer at the detection
     - Word written back by the detecting pass
   * - Hit
     - Candidate with the link index
   * - Parity error
     - Candidate with the link index, counted only at the commit
   * - Dropped, or no answer
     - Candidate with the drop flag
   * - Advertising address on an advertising channel (no lookup)
     - Candidate with the advertising flag
   * - Plain miss
     - Search mode, with the 38 bits of the window kept, the strong run set
       to 40, the estimate taken back from the candidate's, and the previous
       step and its flag as the detecting pass left them

A candidate keeps the access address, the level of the detecting sample, the
link index, the drop flag and its offset estimate. The advertising flag is
computed again from the address and the channel at each wait pass. At the merge the channel's busy flag is set
and the detection is offered to the copy check's table. The next two passes of the same phase each take one header bit,
dewhitened, and check whether the candidate is a copy (see `Copies of a
strong packet`_). A copy goes back to search mode and clears the busy flag.
It commits nothing, so it changes no link and no counter.

The second of these passes, two symbols after the detection, confirms the
candidate and commits it. The advertising address on an advertising channel
starts with the CRC initial value 0x555555 and needs no commit. A candidate
with the drop flag is counted in DET_DROP and returns to search mode. Every
other candidate sends a commit with its link index, and the answer is merged
into the same pass.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Commit answer
     - Action at the merge
   * - Hit
     - The word turns to receive mode with the link's CRC initial value,
       pk_start is sent and DET_COUNT counts
   * - Dropped, or no answer
     - The word returns to search mode, the busy flag is cleared and
       DET_DROP counts
   * - Miss or parity error
     - The word returns to search mode and the busy flag is cleared

The receive word is written with the two header bits of the wait already
shifted through the whitening and CRC registers and into the byte being
assembled, so the pass that starts the packet is also the one that receives
its second header bit. It takes the candidate's estimate in 4 units.

Noise matches a window too. With uniform random angles the model matches
9.8e-4 of its passes, about 78,000 a second over the 80 million passes a
second of all channels, and nearly every such lookup misses. With 256 links
stored, a match on noise hits a stored address about every 210 s. That hit
is committed like a packet of the link: pk_start is sent, DET_COUNT counts,
a record with a bad CRC leaves and counts in CRC_BAD, and the age of the way
is reset. In about 1 of 18 such hits the channel is also ch(e+1) or the
channel of a resync (2 in 37), and the link advances or resyncs.

A phase can match one symbol early when the step before the preamble is
strong and continues the alternation, for example in noise or without a
ramp of unmodulated carrier. Its address is then the real one shifted by a
bit, which misses in the lookup. Because a plain miss returns the word to
search mode with its window intact, the next pass of the phase shifts in
one more bit and detects the real address one symbol later, as a new
detection with its own lookup and wait. Note that the other phase of the
channel may also detect in between, since a miss never sets the busy flag.
Such an early miss is not counted and does not enter the copy check's
table, so it cannot crowd out the real address that drops the packet's
copies.

In receive mode each pass of the owner phase dewhitens its bit, shifts it
into the CRC register (feedback 0x00065B) and into the byte being
assembled (Bluetooth Core Specification, Vol 6, Part B, section 3). The byte
is shifted in behind a marker bit, and it is complete when the marker
reaches bit 0. After the second header byte the count of bytes left is
loaded with the length plus 3.
The CRC register runs on over the three received CRC bits, so the CRC is
good when it is 0 after the last one. The pass that completes the last CRC
byte turns the word to the ending mode, and the owner's next pass, one
symbol later, sends pk_end with the CRC result, clears the busy flag and
leaves the word in search mode. capture_en = 0 only stops new detections,
and a candidate that is already waiting still starts.

The channel context is one busy flag per channel (40 flip-flops). It is set
when a detection is held as a candidate and cleared when the candidate is
dropped as a copy, when its commit does not start a packet, and at the end
of the packet. While it is set neither phase of the channel may detect. The
owner is the phase whose word is in candidate, receive or ending mode, so no
owner bit is stored. Between lookup and commit the link index lives in the
candidate word, in the 8 bits that held the preamble, so holding it costs
no flip-flops. After the start the link index and the chunk pointer are
kept by the units that use them.

The pk_* events (start, byte and end) are all registered at the merge stage
of their pass, so at most one event occurs per cycle. pk_start carries the
channel, the access address, the frame of the sample that completed the
access address (4 frames before the pass that sends it), the link index and
the hit, hop and advertising flags. Bytes follow LSB first, header first and
CRC bytes last, all dewhitened.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pass edge
     - Step
   * - 0
     - Input register, CORDIC fold, frame register of the phase loaded
   * - 1 to 7
     - CORDIC iterations 0 to 6
   * - 6
     - State-word read address registered, {0, phase, channel}
   * - 7
     - u_cs0 and u_cs1 sample the read address
   * - 8
     - Read data registered, angle and level registered
   * - 9
     - Corrected step, bit, weak flag and copy flag registered, previous
       step of a search word decoded
   * - 10 (D)
     - Detection register and lookup request, or header bit of a
       candidate and, at the second wait pass, commit request, or
       dewhitening, CRC step and byte shift. Change and midpoint of the
       step and the previous one, and the receive votes, registered.
   * - 11
     - Byte count, end of packet, CRC-zero flag, new estimate, and for a
       detecting pass the candidate's estimate and the step history
   * - 17
     - The matcher's response register loads, for a lookup or a commit
   * - 18
     - Response registered at the demodulator
   * - 19
     - Merge, pk_* events and counters registered, a held detection
       written to the copy check's table
   * - 22 (D+12)
     - Write address and data registered, the estimate added to the angle,
       the marker put back into a completed byte
   * - 23
     - u_cs0 and u_cs1 write the word

A pass lives 23 cycles. The stages between the merge and the write register
only hold the write 12 cycles after the detection register. After a
core reset the clear writes zero to all 80 words, one per cycle, and drops
the channel samples that arrive meanwhile. It ends 82 cycles after it starts.

Copies of a strong packet
~~~~~~~~~~~~~~~~~~~~~~~~~

A packet near full scale with little noise leaves copies of itself on other
channels. The 8-bit rounding of the samples makes products of the packet at
several frequencies, and those that land near a channel centre alias to it at
2 Msps. The discriminator ignores amplitude, and the access address is not
whitened, so a copy about 60 dB down can detect like the packet itself. A
copy of a known link's packet then hits in the lookup. Its header is
dewhitened for the wrong channel, which gives a random length, so the copy
leaves a false record with a bad CRC, keeps its channel busy for up to 2 ms
and starts a resync of the link with a hop miss. Which channels get a copy
that detects depends on the packet and on its timing against the frames. In
the bit-exact model of the front end, the copies on the two neighbouring
channels come through the filter's stopband too distorted to detect, and the
copies that detect are on channels further away.

To drop the copies, the demodulator keeps the two loudest held detections of
the last 7 frames, each with its access address and level. The level is the
CORDIC magnitude of the detecting sample in quarter octaves (1.5 dB), taken
from its leading one and the two bits below it. A channel sample of
magnitude 16,000, near full scale, has a level of 58, for example. A
detection is written at the merge of its pass, 8 cycles after the detection
register, and only when it is held as a candidate (a hit, a parity error, a
dropped lookup or the advertising address). It takes an expired entry, or
else replaces the quieter entry when it is louder. A plain miss commits
nothing, so it needs no entry. Each of the two wait passes of a candidate
compares it with both entries. The candidate is a copy when an entry holds
the same access address with a level at least 20 above its own, which is
30.1 dB with an error of up to 1.5 dB either way.

An entry expires at the seventh frame start after it was written. The wait
passes come 2 and 4 frames after the candidate's detection and register the
copy flag at their edge 9, so a candidate meets a louder held detection made
from 4 frames before its own to 4 frames after it. In that last frame the
louder packet's write at its edge 19 must come no later than the
candidate's edge 8, which puts its channel at least 11 cycles earlier in the
frame (3 cycles when the table was written at the detection). Moving the
write to the merge only narrows that last frame, and copies detect within
about 3 frames of their packet. The wait of two symbols also covers a copy
that detects before the packet does.

For example, a link packet near full scale on channel 7 whose lead symbol
continues the preamble matches one symbol early on both sample phases, with
its address shifted by one bit (0x50654A3B read as 0xA0CA9476). Both
detections miss and take no entry. The real address is detected one symbol
later, hits and takes an entry at level 58, and its copies 36 dB down on
channels 18 and 29 are dropped at their wait passes. Had the two early
misses taken both entries at level 58, the real detection would not have
been louder than either, and both copies would have started packets
(tb/unit/demod_tb.sv checks the table at the packet's start).

Because the rule looks only at the access address and the level, it has
these limits:

* A real packet with the same access address at least 30 dB below another
  one on a different channel, detected in that window, is dropped as well.
  On the advertising channels this happens when a near and a far
  advertiser send at the same time.
* A copy of a loud packet is kept when two louder detections with other
  addresses hold both entries.

Link matcher
~~~~~~~~~~~~

The link table has 64 sets of four ways. The set is aa[5:0] XOR aa[11:6],
the tag is aa[31:6], and the link index is the set times 4 plus the way.
The matcher owns the tag and record SRAMs and the CSA unit (u_csa). It has
two parts. The lookup pipeline answers every request exactly 7 cycles after
it and always wins its SRAM slots. A background engine does everything
else, one operation at a time, in the slots that the pipeline leaves free. A
tag access is granted in any cycle without a request, and a record access in
any cycle without a request at the compare stage.

The pipeline serves two kinds of request from the demodulator, which sends
at most one per cycle. A lookup (lk_commit low) reads the set of the access
address and compares all four ways. It changes nothing in the table and
counts nothing. A commit (lk_commit high) comes from a
confirmed detection two symbols later and carries the link index that the
lookup returned. It reads the set of that index and compares only the way of
that index against the access address, so it hits only while the way still
holds the address. Its answer is the one that starts the packet, and only a
commit counts LK_MISS, HOP_MISS and LREC_PERR and queues follow-up work.
LK_MISS thus counts the packets of table links that were lost (a commit
cancelled by a rewrite, or one that finds a parity error) and never a
packet whose address was in no way at its detection.

A tag hit returns the link's CRC initial value whether or not the channel
agrees with the predicted hop. The hop result goes into the record as a
flag, so a missed connection event never stops the capture. After the
response a commit that hit queues its follow-up work for the engine, in a
queue of four. The engine decides that work again from the record as it
reads it back, so several packets of one event advance the record only once.

Holding only the index between lookup and commit, and reading the way again
at the commit, keeps a rewrite of the way from being applied to another
link. When an insert, a ring write or an eviction gives the way another
address in the meantime, or leaves it invalid, the commit misses, counts in
LK_MISS and changes nothing. When a resync or an advance by another packet
of the same link came first, the commit sees the record it left and decides
from that. When the way was rewritten with the same address (a re-learned
connection or a ring write of the same link), the commit hits the new record
and the packet counts as a packet of that link.

A hit on ch(e) when ch(e+1) is a different channel only resets the age of
the way. Every other hit is decided with the time since the anchor, when
the record keeps an interval. The engine takes the time E since the anchor,
measured from the packet's detection frame, which is its record's timestamp,
modulo 256 anchor units and finds n = floor((E + I/16) / I) by repeated
subtraction, with I = 2500 times the interval in frames and n at most 63.

* With n = 0, a hit on ch(e) only resets the age, even when ch(e+1) is the
  same channel. A hit on ch(e+1) alone advances, and any other hit only
  resets the age.
* With n = 1, a hit on ch(e+1) advances, and any other hit only resets the
  age.
* With n of 2 or more the engine runs the CSA for event e+n. When that
  channel equals the packet's channel it writes e+n, the channel, ch(e+n+1)
  and the anchor of this packet, which is a resync. Otherwise a hit on
  ch(e+1) alone still advances, and any other hit only resets the age.
* An advance computes ch(e+2) with the CSA unit and writes e+1, ch(e+1),
  ch(e+2) and an anchor from this packet's frame.
* A record with an interval of 0 belongs to a link whose interval is above
  638.75 ms. A hit on ch(e+1) advances when ch(e) differs. When ch(e) equals
  ch(e+1), a hit on that channel advances only when it comes at least
  9 anchor units (590 ms) after the anchor, because every event of such a
  link starts at least 640 ms after the one before. Every other hit only
  resets the age.
* A record with a parity error gives a miss. At a commit it is counted in
  LREC_PERR and the way is invalidated. At a lookup the detection waits as a
  candidate, so that a copy of the packet, which is never committed, counts
  nothing.

Because every advance and every resync writes the anchor, n counts from the
last event at which the link was seen. For example, a link is followed from
its insert at event 0 to event 100, loses events 101 and 102, and sends
event 103 on a channel that matches neither stored channel. The anchor is
that of event 100, so n = 3 and the record resumes at event 103.

The time check covers two cases that the channels alone get wrong. When
ch(e) equals ch(e+1), the central's packet and the reply of event e both
fall on ch(e+1), and only a packet one interval after the anchor may advance.
Without it the record stays at e through event e+1, and the first packet
of event e+2 reports a hop miss although it is on its hop. And when events
are lost, a later event can fall on the channel of e+1. For example, a
link at event 10 loses events 11 and 12, and event 13 uses the channel of
event 11. Taken as event 11, it would leave the record two events behind,
and every later resync would count from the wrong event. The time gives
n = 3, and the CSA confirms event 13.

An insert, a ring write, a ring invalidate and a parity eviction rewrite a
way. The engine first writes the tag invalid and cancels every lookup in
flight for that way (by set and way before the compare, by link after it)
and every queued follow-up of the link. It waits at least 3 cycles, because a
lookup that read the old tag reads the record up to 3 cycles later, then
writes both record words with the full mask and finally the valid tag with
age 0. A lookup in flight during a rewrite therefore returns either the old
record or a miss, and never the new record under the old address.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Engine operation
     - SRAM accesses
   * - Tag clear
     - 64 tag writes on consecutive cycles
   * - Ring read
     - Tag read, record read
   * - Ring write
     - Tag invalidate, 3 or more idle cycles, record write, tag write
   * - Ring invalidate
     - Tag invalidate
   * - Insert
     - CSA for events 0 and 1, tag read, tag invalidate and wait if the way
       is in use, record write, tag write
   * - Age reset
     - Tag write of the way's age bits
   * - Write-back or resync
     - Tag read, record read, the count of elapsed events when the record
       keeps an interval, CSA once or twice, record write of bytes 9 to 13,
       age reset
   * - Parity eviction
     - Tag invalidate
   * - Ageing scan, per set
     - Tag read, tag write of the ages that change

When idle, the engine picks its work in this order: tag clear, ring access,
follow-up queue, insert, ageing scan.

The CSA unit is multi-cycle with one short step per cycle. For CSA #1 the
unmapped channel is hop times (e+1) mod 37, computed from the record's
counter e, which for a CSA #1 link wraps at 65,527 (see `Link record`_).
For CSA #2 it runs the three permute and
multiply-add rounds one per cycle, with the channel identifier
aa[31:16] XOR aa[15:0]. The modulo 37 is a serial reduction. Only when the
unmapped channel is unused does the unit count the used channels and scan the
map for the remapped one. A request takes 20 to 103 cycles. The engine is the
only user, so this time never reaches the lookup.

Ageing counts milliseconds of 140,000 core cycles, because the matcher has no
frame input. Every AGE_TICK milliseconds the engine scans the 64 sets and increments the
age of every valid way below 7. A tick that comes while a scan is still
running (about 450 cycles) is ignored. An age of 7 means the link has timed
out. The way stays valid, and the next insert that needs room in its set
replaces it. The supervision timeout from the CONNECT_IND is not stored,
because neither the record nor the tag has room for it, so the longest
silence before a link becomes replaceable is 7 ticks (7 s at the default of
1,000 ms, at most about 7.6 minutes). A link that is silent for 7 ticks
but still inside its supervision timeout can therefore lose its way to a new
connection in a full set, unless the host sets the tick long enough for the
timeouts it follows (ble_capture interface, Ageing).

Connection learner
~~~~~~~~~~~~~~~~~~

The learner reads the packet byte stream. Each advertising channel keeps its
own byte count, header bits and a 6-byte AdvA buffer. After an ADV_IND
(length 6 or more) or an ADV_DIRECT_IND (length 12) with a good CRC, the
channel stores the AdvA, TxAdd and ChSel. Each channel also has its own
capture of the fields that an insert carries (AA, CRCInit, ChM, Hop,
WinOffset, Interval and Timeout, the CSA choice and the detection frame),
which is 142 flip-flops per channel, so CONNECT_INDs on the three channels
are parsed at the same time. The capture takes a CONNECT_IND only when it is
free, that is when the matcher has accepted its previous insert.

The CSA choice is made per channel. It selects CSA #2 at the CONNECT_IND's
header when the channel holds a valid ADV_IND or ADV_DIRECT_IND state with
ChSel = 1, the stored TxAdd equals the CONNECT_IND's RxAdd and the
CONNECT_IND's ChSel is 1, and any AdvA byte that differs from the stored
AdvA clears it again (Bluetooth Core Specification, Vol 6, Part B, section
4.5.8). For example, a peripheral that advertises with ChSel = 0 and a central that sends ChSel = 1
use CSA #1, and with hop increment 7 the link's channels are 7, 14, 21 and
28.

On pk_end with a good CRC, length 34 and learn_en set, the capture is held
and its channel joins a queue of three, which keeps the order in which the
CONNECT_INDs ended. The oldest entry is launched when no insert is under
way. Its request rises 8 cycles after pk_end when the matcher is idle, and
stays high until the matcher takes it. A CONNECT_IND that starts on a
channel whose capture is still held is not captured, and when it ends good
it is counted as a dropped insert. The next packet on one channel comes at
least 40 us after the previous one ends, while an insert normally takes a
few hundred cycles, so this happens only when ring accesses and follow-ups
keep the engine from the insert for that long.

The insert carries the earliest frame of event 0 as the anchor. That is the
CONNECT_IND's detection frame plus 3,204 frames plus 2,500 frames per unit of
WinOffset, where the 3,204 frames cover the rest of the CONNECT_IND (39
bytes, 624 frames), the 1.25 ms transmit-window delay (2,500 frames) and the
preamble and access address of the first packet (80 frames). An Interval or
Timeout field above 4095 is passed as 4095.

The engine takes the insert, computes the channels of events 0 and 1 and
reads the set. It chooses a way that already holds the same address (a
re-learned connection, not counted as an eviction), else the lowest free
way, else the lowest way with age 7 (an eviction), and otherwise drops the
insert and counts it.

Record builder
~~~~~~~~~~~~~~

The packet buffer is 512 words of 7 bytes, taken as 64 chunks of 8 words
(56 bytes). Even words sit in u_pkt0 and odd words in u_pkt1, so word w of
chunk c is at address {c, w[2:1]} of the macro w[0], and every chunk spans
both macros. A packet's first chunk holds two header words (14 bytes), and
the PDU bytes (header, payload and CRC, as received) follow from word 2 and
fill every word of later chunks. A packet of n bytes therefore uses
ceil((n + 14) / 56) chunks, which is 5 for the longest packet of 260 bytes.
The bit map of the header words is in `Packet-buffer word`_.

We chose chunks over fixed space per channel because fixed space (84 bytes
per channel) loses every long PDU even on a quiet band, and fixed slots of
the maximum size hold only 13 packets for 40 channels. Note that 13 fully
overlapping packets of the longest size need 65 chunks, so they all pass
only when the first ends and is read out before the last needs its fifth
chunk.

The write side keeps 18 bits per channel in flip-flops: the first chunk, the
current chunk, the word and the lane. Word 0, lane 0 means idle, because a
byte that opens a new chunk is written at once and leaves the position at
lane 1, and lane 7 means the chunk is full. Each pk_* event writes at most
one word position, and the write reaches the macro two edges after the event
is sampled.

* pk_start takes a chunk from the free list and writes all seven lanes of
  both header words, one in each macro. With no free chunk the packet is
  dropped at once and counted, and its later bytes and its end are
  ignored.
* A byte is written alone through the bit mask, with its parity bit. The
  parity is inverted while pkt_parity_inject is set, for the header words
  too.
* A byte that finds its chunk full takes a new chunk, links it from the old
  one and is written at word 0, lane 0. With no free chunk the packet is
  dropped and all of its chunks are freed.
* pk_end rewrites bytes 5 and 6 of header word 1 with the end position and
  the CRC result, and links the packet onto the queue.
* Events are ignored while the initialization runs.

The chunks are linked through one table of next-chunk pointers, which holds
the packets, the free list and the queue of finished packets. The free list
starts as chunks 0 to 63 in order. A packet that is dropped for want of a
chunk always meets an empty free list, so its chain becomes the free list in
the drop cycle itself and serves a request in the very next cycle. In the
queue the last chunk of each packet points to the first chunk of the next,
so the queue keeps the order of pk_end. A packet counts in the queue until
its last chunk is returned.

Writes have priority over reads at the macros, because the byte stream has
no back-pressure. A read goes out only to a macro that no write claims in
that cycle, and the reader holds back a chunk return in any cycle in which
the write side links a chunk or releases a chain. A read of a word always
sees a write that was granted before it, and a freed chunk cannot be written
before the read that freed it has sampled its address.

A queued packet is read twice. The first pass reads the two header words,
with parity on all seven lanes, and takes the end position and the CRC
result. It then reads the data words up to the end position, with parity on
the lanes that hold packet bytes, and takes the PDU length from data byte 1.
The second pass reads header word 0 (7 bytes), header word 1 (5 bytes) and
the data words, returns each chunk to the free list as its last word is
read, and streams the bytes through a 3-word buffer and a formatter that
turns them into 4-byte record words. The formatter ORs the length, the
parity error and the CRC flag into the first record word. Because the reader
follows the chain to the end position, the length of a stored packet is
limited only by the 64 chunks.

The record port registers at the east end (u_recb/u_out) have one skid word,
so rec_ready steers only the port registers. With no other traffic, the
first word of a short record is on the port 22 cycles after pk_end is
sampled, and the first pass adds a cycle for each further data word. The
second pass sends one record word per cycle while rec_ready is high. The
next record starts its first pass when the last word of the previous one has
left the formatter, so records leave strictly in the order of pk_end.

Register ring
~~~~~~~~~~~~~

The ring node works on the pins of ring_in. A forwarded byte is registered
once and leaves on ring_out one cycle later. A read or write for this node
(hop count 0) is not forwarded. When its seventh byte arrives the node
answers at once with status busy if it sees the core down, and otherwise
toggles its request with the write flag, address and data held steady beside
the toggle.

The regfile takes a request when the synchronized toggle differs from the
last one it saw, and confirms it one cycle later, because the toggle and
the ring's up status cross separately. It copies the payload, executes the
access and toggles the acknowledge, with the status and read data held
beside it. The node confirms the acknowledge for one cycle against the
core's up status before it builds the response. The core is up only when
its reset has ended and the initialization is over. While either side is
down, the other side's seen toggle follows the synchronized one, so a toggle
left behind by a reset is never taken as a new request or a response. The
regfile's seen toggle also follows while the core itself is down. The node
sees a core reset only two or three ring_clk cycles after it, so it can still
send a request that then reaches the core during the initialization. It
answers that request with an error, and the regfile drops it.

The status and read data beside the acknowledge have no reset, like the
command payload on the ring side. A core reset can come after the core has
acknowledged a read and before the node has taken the response. The node
still sees the core up at that point, so a reset response word would be sent
as a good read of 0.

The node sends a complete frame in its one-frame buffer first, then a ready
response, then a frame arriving for forwarding. A frame to forward that
meets a busy output goes into the buffer. The buffer refills each byte slot
after it has been sent, so a frame arriving while a response is sent is
delayed and not lost, and the delay is kept until the ring has an idle gap
of 7 cycles. A frame to forward is discarded only when the buffer already
holds a complete frame that is not being sent, which cannot happen with one
response at a time.

The next node samples the first byte of a response 6 ring_clk edges after
the edge that sampled the last byte of the command, or 7 at another phase
of the clocks. That is the request synchronizer and confirmation in the core
(about 4 core cycles, under one ring cycle), the execution (1 core cycle), the
acknowledge synchronizer (2 ring cycles), its confirmation (1 ring cycle) and
the output register. A link-table command adds the matcher time and one core
cycle for the result stage, and a response waits behind a frame already on
ring_out for up to 6 cycles.

The matcher stands about 2 mm east of the regfile, so its link-table result
(the done pulse, tag, record and status) lands in registers beside the
regfile with no logic in front, and the sequencer acts on it one cycle
later. The matcher may change its working record in the cycle after the
done pulse, so the result is taken every cycle beside the pulse and not
under an enable. Without this stage the done pulse fanned out to the
enables of 146 staging registers across the strip, and the regfile's own
acknowledge logic, which ABC had merged with that pulse at the matcher, went
east and back (release-3's slowest paths, runs/setup-1.rst).

The regfile holds the configuration and the 32-bit counters. Each unit raises
a one-cycle pulse per event, which the regfile registers once before it
counts, so a count shows 2 to 3 cycles after its event. RING_DROP and
SMP_LOST events cross from ring_clk and smp_clk as toggles. A toggle belongs
to its counter, so only the core reset clears it, through a reset_sync of
core_rst_n on the toggle's own clock (u_rst_ring_count and u_rst_smp_count).
A reset of the ring or the sample domain leaves the toggle alone, and the
core counts every change it sees. A frame discarded a few ns before a ring
reset is therefore counted, although its change crosses after the ring has
gone down, and an idle ring reset counts nothing whatever the count.
Discards are counted from the third ring_clk edge after the core reset ends,
when the toggle's synchronizer has released it.

Memories
--------

All ten macros are on core_clk, each behind a wrapper that ties the BIST
inputs inactive and A_DLY and B_DLY to 1. Every macro input comes straight
from a register and every data output goes straight into a register placed
at the macro's pins, so one read costs two cycles (address registered at
edge 0, macro samples at edge 1, data registered at edge 2).

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - Instance
     - Macro
     - Use
     - Organization
   * - u_pfb/u_dl0, u_dl1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Delay line
     - One 64-bit history word per branch across both macros, port A reads,
       port B writes
   * - u_demod/u_cs0, u_cs1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Channel state
     - 64 bits per channel and sample phase (80 words), port A reads, port
       B writes
   * - u_match/u_tag0, u_tag1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - Link tags
     - 64 sets of four 32-bit ways
   * - u_match/u_lrec0, u_lrec1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Link records
     - One word in each macro per link, 7 data bytes and 7 parity bits per
       word
   * - u_recb/u_pkt0, u_pkt1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Packet buffer
     - 7 data bytes and 7 parity bits per word, byte writes through the bit
       mask

The link records and the packet buffer carry one even parity bit per data
byte, following "Fault-tolerant XGFT network-on-chip for multi-processor
system-on-chip circuits", section 2.2. The parity bit is the XOR of the
byte's bits. A link record with a parity error counts as a miss and is
counted, and a packet-buffer parity error sets a flag in the record. Both
can be forced from CTRL to test the error paths.

Delay-line word
~~~~~~~~~~~~~~~

Branch i keeps its history at address i in both macros. The four older
samples of the branch are stored newest first, each as {I[7:0], Q[7:0]}.
After the clear every history word is zero.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Macro
     - Bits
     - Sample
   * - u_dl0
     - [31:16]
     - x[n-1], the branch's sample of the previous frame
   * - u_dl0
     - [15:0]
     - x[n-2]
   * - u_dl1
     - [31:16]
     - x[n-3]
   * - u_dl1
     - [15:0]
     - x[n-4]

Channel-state words
~~~~~~~~~~~~~~~~~~~

The word of a channel and sample phase is at address {0, phase, channel},
so phase 0 words are at 0 to 39 and phase 1 words at 64 to 103. Bits [31:0]
are in u_cs0 and bits [63:32] in u_cs1. The meaning of bits [63:10] depends
on the mode. Offset codes are signed, in units of 1/256 turn as noted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits, every mode
     - Field
   * - [7:0]
     - Angle of the last sample of this phase plus the offset estimate of
       the word as written, in 1/256 turn
   * - [9:8]
     - Mode: 00 search, 01 receive, 10 ending, 11 candidate

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits, search
     - Field
   * - [47:10]
     - The last 38 decided bits, oldest at bit 10. After a match [15:10]
       hold the last six preamble bits and [47:16] the access address, LSB
       at bit 16.
   * - [53:48]
     - Strong decisions in a row, saturating at 63
   * - [58:54]
     - Offset estimate e, 4 units
   * - [62:59]
     - Previous corrected step q, standing for 8 q + 4 around +48 after a 1
       and -48 after a 0
   * - [63]
     - The previous step changed by 16 or more

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits, candidate
     - Field
   * - [17:10]
     - Link index returned by the lookup, 0 for the advertising address on
       an advertising channel, of no use when bit 59 is set
   * - [49:18]
     - Access address as detected, LSB at bit 18
   * - [56:50]
     - Level of the detecting sample in quarter octaves
   * - [57]
     - First wait pass done. The second wait pass puts the second header
       bit here, dewhitened, for the merge.
   * - [58]
     - First header bit, dewhitened
   * - [59]
     - The lookup was dropped or not answered
   * - [63:60]
     - Offset estimate, 8 units

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits, receive and ending
     - Field
   * - [33:10]
     - CRC register, position 0 at bit 10
   * - [40:34]
     - Whitening register, output at bit 34, started at {1, channel}
   * - [48:41]
     - Byte being assembled, LSB first, new bit entering at bit 48, behind a
       marker bit that starts at bit 48 (0x80 for an empty byte). The
       completed byte travels to the merge and the marker is written back.
   * - [57:49]
     - Bytes left. 0x1FF while the first header byte is assembled, 0x1FE
       while the length byte is, then the length plus 3 counting down
   * - [62:58]
     - Offset estimate e, 4 units
   * - [63]
     - The last vote was up

In the ending mode only the angle, the mode and the CRC register matter.

Tag way
~~~~~~~

u_tag0 holds ways 0 (bits [31:0]) and 1 (bits [63:32]) of a set, and u_tag1
holds ways 2 and 3 in the same way.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [25:0]
     - Tag, aa[31:6]
   * - [26]
     - Valid
   * - [29:27]
     - Age in ticks since the last hit, saturating at 7
   * - [31:30]
     - State, always written 0

The full access address of a way is {tag, tag[5:0] XOR set}, which is how a
ring read returns it.

Link record
~~~~~~~~~~~

A link record has 112 data bits in 14 bytes. Bytes 0 to 6 (record bits
[55:0]) are in the word of u_lrec0 at the link index and bytes 7 to 13
(record bits [111:56]) in the word of u_lrec1. The host sees the same bits in
LT_DATA0 to LT_DATA3.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Record bits
     - Field
   * - [23:0]
     - CRC initial value
   * - [60:24]
     - Channel map, bit n for data channel n
   * - [65:61]
     - Hop increment, 5 to 16
   * - [66]
     - CSA #2 selected
   * - [75:67]
     - Connection interval in units of 1.25 ms, 1 to 511, or 0 when
       unknown, which prevents a resync
   * - [91:76]
     - Event counter e
   * - [97:92]
     - Channel of event e
   * - [103:98]
     - Channel of event e+1
   * - [111:104]
     - Anchor, frame bits [s+7:s] of event e

The anchor keeps only a byte of the frame number of event e. Its shift s is
9 plus the position of the highest set bit of the interval, so one anchor
unit is 0.10 to 0.20 of the interval. For example, an interval of 24
(30 ms, 60,000 frames) gives s = 13, and one anchor unit is 8,192 frames.
That is fine enough to count elapsed events in a resync, and the byte
covers about 35 intervals before it wraps. A record with an interval of 0
uses s = 17, so its unit is 65.5 ms and the byte covers the 16.8 s that the
matcher's 25-bit frame count spans.

The interval and the anchor share the 17 bits that the other 95 bits of the
record leave. Intervals up to 511 units (638.75 ms) are kept exactly, and a
larger one is stored as 0. A resync finds the right event when it lies at
most 25 events after the stored event e, and when the packet arrives between
1/16 of an interval before and about 0.73 of an interval after the nominal
anchor of its event. The unit of up to 0.20 of an interval and the margin
of 1/16 take the rest of the interval.

CSA #1 carries its last unmapped channel from one event to the next. That
channel starts at 0 and grows by the hop at every event, so it is hop times
(e+1) modulo 37 as long as e counts every event modulo a multiple of 37.
connEventCounter wraps at 65,536, which is 9 modulo 37, so the record's
counter follows the algorithm of its link instead:

* For a CSA #1 link the counter wraps at 65,527 (37 times 1,771), so the
  unmapped channel needs no field of its own. For example, the
  connection's event 65,536 is counter 9, and with hop 10 its unmapped
  channel is 10 times 10 modulo 37, which is 26.
* For a CSA #2 link the counter is connEventCounter and wraps at 65,536,
  because that algorithm takes the 16-bit counter by definition.

An insert starts the counter at 0, and every advance and resync wraps it as
above. The wrap is an adder beside the engine's counter adder, off the
lookup path. What a host writes into the counter is given in the ble_capture
interface, Ring access to the link table.

The record has no room for an interval above 511 units or for the
supervision timeout, and we accept what this costs:

* A link with an interval above 638.75 ms is followed hop by hop, with the
  590 ms rule for a repeated channel, but after a lost event it is never
  resynced. Its packets are still captured with the right CRC initial
  value, but with the hop flag clear, and each is counted in HOP_MISS. The
  host can put it back on its hop with a ring write of the record.
* A link that loses more than about 25 events in a row is past the reach of
  the anchor byte. Its resyncs then count from a wrapped time and fail,
  except that a wrong event whose channel happens to match is taken, which
  leaves the counter wrong. Its packets are captured as above.
* The supervision timeout, up to 32 s, is replaced by the ageing described
  under `Link matcher`_.

Bytes 9 to 13 (record bits [111:76]) hold the counter, both channels and
the anchor. A hop write-back or a resync writes only these bytes, which are
data bits [55:20] and parity bits [62:58] of the u_lrec1 word. Byte 9 also
holds interval bits [75:72], so its parity is computed with the interval
bits that were read back.

Each 64-bit SRAM word is laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of the SRAM word
     - Content
   * - [8i+7:8i], i = 0 to 6
     - Data byte i of the word
   * - [56+i], i = 0 to 6
     - Even parity of data byte i
   * - [63]
     - 0

Packet-buffer word
~~~~~~~~~~~~~~~~~~

A packet-buffer word has the same layout as a link-record word, with seven
data bytes at [8i+7:8i], their parity bits at [56+i] and bit 63 unused.
Bytes are written one at a time through the bit mask. The two header words
of a packet's first chunk carry the record header in the byte order of the
record, so that the second pass streams them through the formatter like PDU
bytes.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Byte
     - Header word 0
     - Header word 1
   * - 0
     - 0
     - frame[31:24]
   * - 1
     - Link index
     - aa[7:0]
   * - 2
     - Channel index
     - aa[15:8]
   * - 3
     - Flags, [6] hit, [5] hop_ok, [3] adv, others 0
     - aa[23:16]
   * - 4
     - frame[7:0]
     - aa[31:24]
   * - 5
     - frame[15:8]
     - End chunk, written at pk_end
   * - 6
     - frame[23:16]
     - [7] crc_ok, [6:4] end lane, [2:0] end word, written at pk_end

pk_start writes both words in full, with bytes 5 and 6 of word 1 at 0, and
pk_end rewrites only those two bytes. The end position is the write position
after the last byte. The hit flag is stored as hit AND NOT adv. Bytes 0 to 3
of word 0 become record word 0, and bytes 4 to 6 of word 0 with bytes 0 to 4
of word 1 become record words 1 and 2.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Frequency
     - Uncertainty (setup, hold)
     - Logic
   * - core_clk
     - 140 MHz
     - 0.21 ns, 0.05 ns
     - Everything except the two below
   * - smp_clk
     - 80 MHz
     - 0.35 ns, 0.05 ns
     - smp_capture and the write side of the sample FIFO
   * - ring_clk
     - 25 MHz
     - 1.0 ns, 0.05 ns
     - ring_node

The three clocks are asynchronous. The sample and ring figures are jitter
and apply to setup, and hold uses 0.05 ns on every clock at the slow and the
fast corner. Every crossing goes through sync_cell, the two-flop
synchronizer wrapper:

* the sample FIFO pointers, in Gray code,
* the sample-loss and ring-drop events, as toggles,
* the ring request and acknowledge toggles, with the address and data held
  steady and qualified by the toggle,
* the release of each of the three resets in its own domain, and of the
  core reset on smp_clk and ring_clk for the two count toggles (reset_sync),
* the reset status of each domain into the domains that share logic with
  it.

RTL simulation moves every change through a synchronizer in exactly two
edges, so two bits that change together always arrive together. On silicon
either can settle one edge early or late. The reset benches are therefore
also run with a simulation model of sync_cell (tb/cells/sync_cell_skew.sv)
in which a change within a quarter period of an edge may settle one edge
early or late, drawn from a seed for each instance and change. The window is
far wider than a real flop's, so that short runs hit it often. tests/skew/run.sh
runs ring_tb and frontend_tb at four seeds and the three top-level reset
runs at one. It runs the ring resets twice more with the order of the ring
status and the drop toggle set by plusargs, and frontend_tb twice more with
the order of the FIFO's flush state and the lost toggle. +skew_early names
an instance that takes every change in the window one edge early, and
+skew_fixed one that never skews. With the regfile's confirmation cycle taken out, ring_tb on this
model executes a write that the node never requested one to four times at
each of seeds 1 to 4, while the plain build passes.

A reset changes the request and acknowledge toggles together with the up
status of their domain, and the two can settle one edge apart on the other
side. The receiver therefore acts on such a toggle only while it sees the
other domain up, and checks that status again one cycle after it first sees
the change. This holds for the request toggle against ring_up and for the
acknowledge against core_up. The two count toggles (lost samples and ring
drops) are never changed by a reset of their own domain, only by the core
reset that also clears their counters, so the core counts every change and
needs no such check. The FIFO pointers have no reset, and the flush
handshake clears them only while the other side ignores them, as described
in `Sample front end`_.

The crossings and their registers are listed below by their RTL names.
Yosys merges bit 4 of each Gray pointer with bit 4 of its binary count and
names wait_state and hold after the nets they drive (u_fifo.u_wait_sync.d and
u_fifo.fifo_flush), so the netlist shows those names instead.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Crossing
     - From
     - To
     - Kind
   * - Write pointer, smp_clk to core_clk
     - u_fifo.wr_gray[4:0]
     - u_fifo.g_wr_gray_sync[0..4].u_sync.meta
     - Gray code, two flops
   * - Write-side flush states and overflow toggle
     - u_fifo.wait_state, clear_state, lost_toggle
     - u_fifo.u_wait_sync, u_clear_sync, u_lost_sync (meta)
     - two flops
   * - FIFO words
     - u_fifo.storage
     - pfb_filter input register (sample0)
     - read only behind the synchronized write pointer
   * - Read pointer, core_clk to smp_clk
     - u_fifo.rd_gray[4:0]
     - u_fifo.g_rd_gray_sync[0..4].u_sync.meta
     - Gray code, two flops
   * - Core hold
     - u_fifo.hold
     - u_fifo.u_hold_sync.meta
     - two flops
   * - Request, ring up status and drop toggle, ring_clk to core_clk
     - u_ring.req_toggle, ring_up, drop_toggle
     - u_regs.u_sync_req, u_sync_ring, u_sync_drop (meta)
     - two flops
   * - Command payload
     - u_ring.req_write, req_addr, req_wdata
     - u_regs.command_write, command_addr, command_data
     - held, qualified by the request toggle
   * - Acknowledge and core up status, core_clk to ring_clk
     - u_regs.ack_toggle, core_up
     - u_ring.u_sync_ack, u_sync_core (meta)
     - two flops
   * - Response word
     - u_regs.rsp_status, rsp_rdata
     - u_ring.answer_status, answer_data, answer_read
     - held, qualified by the acknowledge toggle
   * - Resets
     - core_rst_n, smp_rst_n, ring_rst_n
     - u_rst_core, u_rst_smp, u_rst_ring, u_rst_smp_count,
       u_rst_ring_count (meta, released)
     - asserted asynchronously, released through two flops

The crossings are timed as bounded paths. Between smp_clk and core_clk and
between ring_clk and core_clk, each direction gets a maximum delay of one
core period (7.142 ns) without clock latency, and hold is not checked on
them, because every such path ends on a synchronizer or on data that a
synchronized toggle qualifies. The reset inputs are bounded by one period of
their own clock and have no hold check. No path runs between smp_clk and
ring_clk.

Resets
------

core_rst_n, smp_rst_n and ring_rst_n are active low. Each is asserted
asynchronously and released through reset_sync, so its domain leaves reset
just after the second rising edge of its own clock and the first edge that
takes a transfer is the third. Each reset also crosses as a synchronized
status into the domains that share logic with it, so that a reset of one
domain alone leaves the others consistent.

Core reset
    Every core flip-flop is reset, so rec_valid falls at once, the record
    queue and every packet in the buffer are lost, the free list is rebuilt
    and the registers and counters return to their reset values. The sample
    FIFO goes into flush. init_seq holds init_busy high from the reset,
    starts the three clears one cycle after the reset ends, and lowers
    init_busy when all three are done. The channel-state clear takes 82
    cycles, the tag clear 64 and the history clear 40, so the initialization
    takes under 100 cycles. Only then is the FIFO reader released, and the
    FIFO leaves the flush about 20 cycles later. The core's up status
    follows init_busy one cycle later, so the ring node sees the core down
    for the whole initialization, and even a core reset shorter than a ring
    cycle is never missed. A ring request that reaches the core during the
    initialization is dropped, and a response word that the node is taking
    when the reset comes keeps its value. Without the clears a channel that was in a
    packet would keep writing to a chunk that the reset had freed, and the
    tag SRAMs would hold random valid bits at power-up.

Sample reset
    Both sides of the FIFO flush as described in `Sample front end`_, and
    the core keeps running. Frames already in the filter finish, and the
    frame count goes on. The history words keep their old samples, so the
    first T - 1 frames after the restart mix old and new samples, and
    packets in progress are lost.

Ring reset
    Every ring flip-flop but the drop toggle and the receive byte position
    is reset, so ring_out_valid falls at once, a frame in passage or in the
    buffer is lost, and an outstanding access gets no response. The held
    payload registers have no reset and keep their values. The byte
    position follows ring_in_valid alone, because the previous node is not
    reset with this one and can go on sending. The rest of the frame in
    passage is then skipped under the reset's skip route and not counted,
    and the next frame is taken from its first byte. Reset to zero, the
    position would take the first byte after the release as byte 0, and the
    tail of one frame with the head of the next could decode as a write for
    this node. After power-up the position is defined from the first idle
    cycle on ring_in, so the interface asks for one before the first frame.
    The four-state check requires the position to be known once the ring
    reset is over, because an unknown position would still leave every
    output known in simulation. The drop toggle and u_rst_ring_count are
    ring_clk flip-flops on the core reset. Note that the receive flip-flops
    that decide a discard are reset asynchronously while the drop toggle is
    not. If the ring reset reaches them unevenly within a flip-flop delay
    of a ring_clk edge while a frame is in passage, the toggle can take a
    discard that the reset made up and count one too many. The lost toggle
    at a sample reset has the same exposure. Both are listed as open. The regfile sees the ring down, keeps its seen toggle aligned,
    and does not acknowledge a link-table access that is still running when
    the ring goes down.

Clock gates
~~~~~~~~~~~

Registers that load rarely are clocked through clock gates (clock_gate, on
sg13g2_slgcp_1). dft40 has 21, for its lanes, its stage-1 array and the
frame number. Release 1.2 adds 13 gates in four more units, for register
banks that load on fewer than one core cycle in a thousand of the sustained
workload (runs/power-1.rst). Each register keeps its own load condition
inside the gated block, and the gate's enable is true in every cycle in
which any register behind it loads. A gate that opens more often than
needed therefore changes only the power. The enables come from registers or
a shallow decode, because the gate stands above its own clock tree and
samples its enable earlier than the registers see their edge. The record builder's and register
file's gates are also open while their unit is in reset, so that a
simulation starting in reset, with no reset edge, still loads their reset
values.

.. list-table::
   :header-rows: 1
   :widths: 30 40 8 22

   * - Gate
     - Registers
     - Flops
     - Enable
   * - u_recb.u_gate_channel
     - per-channel write position (channel_word, channel_lane,
       channel_first, channel_chunk)
     - 720
     - an event in the event register, or reset
   * - u_recb.u_gate_links
     - chunk links (chunk_next)
     - 384
     - an event, the reader in its stream state, or reset
   * - u_recb.u_gate_stream
     - stream word buffer (stream_bytes, stream_size, stream_last)
     - 180
     - a stream push
   * - u_regs.u_gate_staging
     - configuration and link-table staging registers
     - 174
     - a ring write, the table-access state, or reset
   * - u_regs.u_gate_counters
     - the 14 event counters
     - 449
     - any count pulse, or reset
   * - u_learn.g_channel[0..2].u_gate_channel
     - parse and capture registers of one advertising channel
     - 297 each
     - a start, byte or end on that channel
   * - u_learn.u_gate_launch
     - launch copy and anchor sum
     - 182
     - a launch, or a capture waiting for one
   * - u_match.u_gate_queue
     - follow-up queue entries
     - 164
     - a stage-6 commit
   * - u_match.u_gate_engine
     - engine working registers
     - 234
     - engine not idle, or a request waiting
   * - u_match.u_gate_resync
     - resync arithmetic
     - 92
     - one of the five resync states
   * - u_match.u_gate_tick
     - age tick count
     - 16
     - the last cycle of each millisecond

dft40 drives its gates' test input from test_mode. The other units have no
scan port, and their unit benches connect them by name, so their gates'
test input is tied low in the RTL and the scan stitch joins it to scan_en
(flow/scan_stitch.tcl). In shift every gate is open, and in capture these
13 follow their enables. Equivalence holds scan_en at 0, where the stitched
gate is the RTL's.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Setting
   * - func
     - scan_en = 0 and test_mode = 0, the three clocks at their own
       frequencies
   * - shift
     - scan_en = 1 and test_mode = 1, every clock port at 25 MHz from one
       tester source

In shift mode the reset synchronizers are bypassed and the clock gates are
enabled through their test input. Shift timing uses 1.0 ns setup and 0.05 ns
hold uncertainty, with 10 ns of input and output delay on every port.

Every flip-flop becomes a scan flip-flop, and the chains are stitched after
global placement. The spare flops, added after the stitch, are the exception
(see Spare cells). The 13,177 flip-flops form eight chains of 1,647 or 1,648
(run release-12).
Chains 1 to 7 hold only core_clk flip-flops. Chain 0 starts with the ring_clk
flip-flops, runs through a band of core_clk flip-flops and ends with the
smp_clk flip-flops, with a lockup latch (sg13g2_dllrq_1) at each change of
clock tree. Putting core_clk between the other two keeps both lockup paths
under the existing bounds between core_clk and the other clocks. Each chain
runs east through the south half of its band and back west through the north
half, so both of its ends are at the west edge near the scan pins. Every
synchronizer's first stage is placed in a chain right ahead of its own second
stage, so no chain starts or ends on one.

Floorplan
---------

The core is a strip with an aspect ratio of 5:1 between the RF receiver to
the north and the host subsystem to the south. No pin is on the north or
south edge. Samples, the ring and scan enter at the west end and records
leave at the east end.

The macros stand in two rows flush with the north and south core edges, in
data-flow order from west to east, five in each row: the delay line, the
channel state, the link tags, the link records and the packet buffer. North
macros are placed R0 and south macros MX, so the pins of every macro, which
are all on one edge, face the centre band where the logic runs east along
the strip. No macro stands in the centre band, which runs unbroken from the
west band to the east end. The tag macros stand beside the link-record
macros, so the four-way compare lies between the pins of both tag macros and
the record read follows it to the east. In the first full pass the tag
macros stood back to back in the middle of the band, and the matcher nets
that went round that island gave the worst setup paths, most slew misses
and the overloaded tag outputs (runs/route-4.rst).

The outline is the frozen one, placed as fixed figures (see Outline below).
The ten macros take 2 x 702.83 + 3 x 784.48 = 3,759.1 um of each row. Every
pin of these macros is on the edge that faces the band, so only that edge
keeps a 40 um halo for pin access. The sides carry no pin and get a 10 um
halo, so neighbouring macros of a row stand 20 um apart. Of the 4,303.68 um
core width, 544.6 um are left, less 100 um of side halos: a 30 um east end
for the output stage, and 414.6 um of full-height width at the front, where
the logic is densest.

The logic is not spread evenly along the columns. The west units,
pfb_filter, dft40 and demod hold about 64% of the cells (1.03 of 1.60 mm2
as the floorplan counts them, with one site of padding on each side), but
the delay-line and channel-state columns have the lowest band, 508 um
between halos. The floorplan therefore sizes the west and front stretches
at one density over the core from its west edge to three quarters of the tag
column, so that demod runs from its channel-state macros into the tag column
and the east quarter of that column is left to the lookup. That capacity does
not depend on how the full-height width is split, so the west band takes
the west units at that density and the gap between the delay-line and
channel-state columns takes the rest. The matcher, learner and record
builder have room to spare in the record and packet-buffer columns, so we
give the front the larger share of the tag column. With half of it the front
came to 0.765 and placed with 393 squares of 20 um over 90% cell density
(runs/density-1.rst). For the frozen netlist three quarters give a density
of 0.699 and the stretches below, in um from the die origin.

.. list-table::
   :header-rows: 1
   :widths: 20 18 44 18

   * - x (um)
     - North row
     - Centre band
     - South row
   * - 9.6 to 279.8
     -
     - smp_capture, sample FIFO, ring_node, regfile, init_seq and the reset
       synchronizers, full height
     -
   * - 290.0 to 992.8
     - u_dl0
     - pfb_filter, then dft40
     - u_dl1
   * - 1,002.8 to 1,147.4
     -
     - dft40, full height
     -
   * - 1,157.4 to 1,860.2
     - u_cs0
     - dft40, then demod
     - u_cs1
   * - 1,880.6 to 2,665.1
     - u_tag0
     - demod in the west three quarters, four-way compare and lookup
       pipeline in the east quarter
     - u_tag1
   * - 2,685.1 to 3,469.5
     - u_lrec0
     - record read, hop check, CSA unit, conn_learner
     - u_lrec1
   * - 3,489.5 to 4,274.0
     - u_pkt0
     - record_builder
     - u_pkt1
   * - 4,284.0 to 4,313.3
     -
     - Record output stage, full height
     -

Each stretch gets a placement region over the full core height, as a guide
and not a fence: west (9.6 to 289.9 um), front for pfb_filter, dft40 and
demod (to 2,468.6 um, three quarters into the tag column), middle for the
matcher and the learner (to 3,479.0 um) and back for the record builder. A
top-level cell joins the guide of the unit that it connects to, and each
unit's reset stage joins its unit. A register fed straight from a macro
output joins the guide over that macro pin, whatever its unit, so that read
data is registered at the pins. This matters in the tag column, whose west
three quarters lie in the front guide. The global placer takes the bounding
box of a guide as its area, so during global placement fixed fill cells
stand in for every stretch of that box without rows (macros and halos), and
are removed afterwards. It works on a 128 x 128 grid of density bins in
routability mode, at a target density of 0.62 that routability may raise to
0.72 at most (runs/route-1.rst, runs/route-3.rst). The west and front guides
are fuller than that with the padding of one site on either side, so the
placer raises their target to the lowest that they can meet, 0.76 in
runs/density-1.rst (0.83 at half the tag column). The rows are cut under
each macro and its halos. The script finds the macros and ports by query,
and a check holds the placed database to these rules (outline, pin sides,
orientations, halos, an unbroken centre band, utilization, clock pins and
routing layers).

Read registers are placed where the global placer leaves them inside their
guide, and that can be far from the pin. In release-3 the channel-state read
registers stood up to 1,081 um from their SRAM pins and their read paths
lost about 1 ns to wire buffers. Pulling every register fed straight from a
macro output to within 100 um of its pin after global placement gained
0.8 ns on those paths at the tree stage, but the front placed denser and
setup at global routing did not improve, because dft40's paths were then
the slowest (runs/setup-1.rst). The pull stays in flow/global.tcl behind
READ_REGISTER_LEASH and is off.

Legalization runs without the placer's padding. With the padding of one
site on either side kept (PADDED_LEGALIZATION), the placed squares of 20 um
over 90% cell density fell from 133 to 33, but setup at global routing came
out worse in both pairs of runs, so it is off (runs/density-2.rst). The
squares over 90% are rows of scan flip-flops along the halos in the front
stretch, and they are an open item.

Flip-flops without a reset are the reset scan flop with RESET_B tied high,
and the tie repair gives each tied pin its own tie cell, about 11,000 in
all. After global placement the tie cells of one 20 um square share one
cell, up to the library's fanout limit of 8 loads, which leaves about 4,200.
Before this they took 7% of the cell area in the front stretch, packed
between the flops.

The 58 west pins and 35 east pins are spread at a 4.2 um pitch around the
centre line. core_clk sits on the centre line of the west edge, with the ring
and sample pins north of it and core_rst_n and the test pins south of it.
On the east edge rec_ready, rec_valid, rec_last and rec_data[31:0] are placed
north to south around the centre line. Signal pins are 0.2 by 0.8 um on
Metal3, and the clock pins 0.4 by 1.0 um on Metal5, twice the minimum width.
Signals are routed on Metal1 to Metal5, and TopMetal2 is left to the chip.

Spare cells
-----------

Spare cells let a later logic fix be made in the metal layers alone. The
global stage adds them after the scan stitch (flow/spares.tcl), so their
flops stay off the chains, and the place stage legalizes them with the rest.
Every spare is named spare_<group>_<cell>, for example spare_12_flop_0 or
spare_12_tie_low_0. A group holds 16 cells of 225 um2 in all.

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - Cell
     - Library cell
     - Count
     - Inputs
   * - NAND
     - sg13g2_nand2_1
     - 1
     - tied high
   * - NOR
     - sg13g2_nor2_1
     - 1
     - tied low
   * - Inverter
     - sg13g2_inv_1
     - 2
     - tied low
   * - AND-OR-invert
     - sg13g2_a21oi_1
     - 1
     - tied high
   * - OR-AND-invert
     - sg13g2_o21ai_1
     - 1
     - tied low
   * - XOR
     - sg13g2_xor2_1
     - 1
     - tied low
   * - Multiplexer
     - sg13g2_mux2_1
     - 1
     - tied low
   * - Buffer
     - sg13g2_buf_1 and sg13g2_buf_4
     - 1 each
     - tied low
   * - Flip-flop with reset
     - sg13g2_dfrbpq_1
     - 2
     - D, CLK and RESET_B tied low
   * - Tie cells
     - sg13g2_tielo, sg13g2_tiehi
     - 3, 1
     - up to 8 loads each

Outputs are left open. The high ties give every group a constant 1 for a
change. A spare flop sits in reset with Q at 0 and has no clock. The logic
cells and the ties are dont_touch, so no repair sizes, uses or removes them.
The flops are not, because the tree builder stops on a dont_touch flop
(ODB-0370).

The groups stand on a grid taken from the rows. The core falls into
stretches over which the rows span the same height, and each stretch is cut
into equal cells with a group at the centre of each. Of the row counts that
keep every cell corner within 135 um of its centre, the one with the fewest
groups is taken. The 30 um east end joins the packet-buffer column.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Stretch, x (um)
     - Rows, y (um)
     - Groups, columns x rows
     - Pitch in x (um)
   * - 9.6 to 284.6 (west band)
     - 7.6 to 869.4
     - 2 x 4
     - 137.5
   * - 284.6 to 1,008.0 (delay line)
     - 185.2 to 691.7
     - 4 x 3
     - 180.8
   * - 1,008.0 to 1,147.2 (gap)
     - 7.6 to 869.4
     - 1 x 4
     - 139.2
   * - 1,147.2 to 1,870.6 (channel state)
     - 185.2 to 691.7
     - 4 x 3
     - 180.8
   * - 1,870.6 to 2,675.0 (link tags)
     - 113.4 to 763.6
     - 5 x 3
     - 160.9
   * - 2,675.0 to 4,313.3 (records, packet buffer, east end)
     - 170.1 to 706.9
     - 9 x 3
     - 182.0

That gives 78 groups and 17,549 um2, 1.2% of the placed cell area. Each
group is a loose cluster at the least dense spot within about 15 um of its
grid point. Its cells are spread over three by three squares of 20 um, and
none goes into a square that would then be over 65% full, because the place
stage's repair adds up to a quarter to a square. A first run with a limit of
75% left two squares that held spares over 90% after repair. The groups
stand up to 25 um from their grid points, and no register is more than
140 um from the centre of a group. The placed design has the same 133
squares over 90% as without spares (runs/spares-1.rst).

The floorplan and scan check (flow/check_floorplan.py) leaves spare_* cells
out of its flip-flop, scan and chain checks, because the spare flops are
plain flops on no chain by design. It holds them to checks of their own: 78
complete groups, every input of an unused spare on a tie of the spares, every
spare flop off the chains, dont_touch on the logic and ties and not on the
flops, and every register within 150 um of a group. A spare is used once an
input has left its ties. Given an ECO's patch list (--patch), the check fails
on a used spare that the list lacks or a listed one still on its ties, and
names the register that each used spare flop stands for by the net on its Q.
tests/scan/unlisted_spare.py drops the used flop from a copy of the list and
expects the check to fail. So that the check still fails on an
unchained functional flop, it also follows each chain in the netlist from its
scan_in port instead of only counting the stitch report.
tests/scan/unchained.py takes one flop off its chain in a copy of a database
and expects the check to fail.

A metal-only change that needs a flop cuts the tie connections of a spare
flop and wires CLK to a leaf clock net of the register's own clock with 7
loads or fewer, RESET_B to the reset net of the unit whose logic it joins,
and D and Q to the changed logic, on the existing metal layers. The new flop
is on no scan chain, so the chains and the shift simulation stay as they are,
and the flop is not reached by scan. A spare gate is used the same way, and
the inputs that it does not need stay on their tie.

The scripts in eco/counter_hold are a worked example of such a change. They
add CTRL bit 2 to release 1.2's layout with seven spares of group 9, route
the new wires on Metal2 and Metal3 with every other net held, and redo the
fill of Metal1 to Metal3 alone (runs/eco-counter-hold.rst). The design now
has that register in its RTL, so every spare of the current layout is
unused.

Clock structure
---------------

core_clk enters at the west edge on the centre line, on a Metal5 pin of
twice the minimum width with its first buffer next to the pin. A root buffer
chain carries it to the middle of the strip, where a one-dimensional H-tree
on Metal5 splits it into 8 taps along the centre line. Metal4 spines run
north and south from the taps, and the tree builder makes the leaf clusters
below them, with clusters of at most 8 sinks and a buffer every 200 um of
wire. It adds no dummy loads: on the gated design they took 11,000 um2 and
about 3 mW and did not change the skew (runs/power-1.rst). Trunk repeaters
stand about 1,000 um apart.

The repeater pitch is set by insertion delay, not by slew. At the slow
corner a trunk buffer costs about 0.13 ns, while 1,000 um of double-width
Metal5 adds only some 0.06 ns of wire delay and leaves the slew at the far
end under 0.25 ns, inside the 0.35 ns limit (trunk-1). With repeaters every 400 to 500 um, ten
buffers stood between the pin and a tap, and the latest register came
3.119 ns after the clock edge at the pin (route-8), over the 3.0 ns target.
At 1,000 um the pin buffer, one root-chain repeater, the root, two branch
levels and the tap make six.

The tap and branch sites are derived by query from the placed macros and
halos, and no clock buffer stands on a macro or its halo. With every macro
in the two rows, the centre line runs through the band over the whole strip,
so every tap and branch point of the evenly spaced tree lies in the band.
The first floorplan had the tag macros on the centre line, where two
matcher channels beside them each needed a tap of their own.

The SRAMs are clocked about 0.5 ns ahead of the registers around them. This
adds setup margin on the read path and reduces the hold that the SRAM inputs
need, as derived in `SRAM timing`_.

smp_clk and ring_clk are local trees at the west end, with their pins on
Metal5 at twice the minimum width as well.

The nets under the clock rule are routed first, in a detailed-routing
session of their own that is limited to Metal4 and Metal5, and every other
net is then routed around them in a second session. The router keeps the
layer range of its first call for the rest of a session, and a single
session for all nets left 196 pieces of non-leaf clock wire on Metal2 and
Metal3 (release-2). The own clock-layer check accepts wire below Metal4
only within one global-routing cell of a pin of its net, which covers the
via stack and the short jog at a buffer or gate pin.

The antenna check before detailed routing counts the double-width wire at
the default width, so it misses the gates on the trunk. Every input on a
clock-rule net that spans more than 100 um therefore gets a diode before
global routing. The diode is set firm on the free site nearest its pin
before legalization, which moves ordinary cells out of its way, so that the
router can join the two below Metal4. In release-2 a diode left to the
legalizer ended 10.6 um from an SRAM clock pad, and that gate broke the
ratio on Metal4.

The targets are a skew of 0.6 ns and an insertion delay of 3.0 ns on
core_clk, counted over the registers and macro clock pins by the project's
own script with the planned SRAM lead added to every macro clock pin, and a
maximum transition of 0.35 ns on every clock net.

Sign-off also holds every clock pin to 150 ps of slew at the typical
corner, which the flow's slow and fast sessions do not show. Release-3's
clock pins read 0.65 of their slow slew at typical, so the tree stage aims
at 200 ps at slow (about 130 ps at typical). Three steps get there. A
register that the tree builder hung straight on a branch net moves to the
nearest leaf net of its own tree with room under the fanout limit, and so
gets its neighbours' leaf stage. A dft40 lane register at the end of a
560 um branch read 86 ps at typical in release-3 and 167 ps in a rebuild,
over the limit. A leaf driven by buf_2 or buf_4 whose pins pass the target
is sized up to buf_8. A leaf that is still over the target behind a buf_8
gives its sinks that stand more than 100 um from the driver to new buf_8
cells beside them, fed from the driver's own input, one for each group of
sinks within 100 um of each other. The tree builder had clustered lane
registers 700 um apart onto one leaf. flow/report_clock_slew.tcl reads
each stage's database at typical and reports the worst clock pin after the
tree (placement estimate), after routing and after the ECO (extracted, at
nominal RC). The ECO's report fails its stage over 150 ps. The ECO itself
does not repair clock leaves, because it holds every clock wire while it
routes.

Power grid
----------

The grid has Metal1 follow-pin rails (0.44 um) under the rows and vertical
TopMetal1 straps (2.2 um wide at a 75.6 um pitch) across the strip, joined to
the rails by via stacks. The TopMetal1 straps are the block's supply pins,
since TopMetal2 stays with the chip. Over each macro a grid of Metal5 straps
(1.6 um at an 8 um pitch per net) crosses the macro's Metal4 VDD!,
VDDARRAY! and VSS! bars, at least twice on each, and joins the TopMetal1
straps. VDD! and VDDARRAY! both connect to VDD.

Over the rows, Metal5 straps run east-west, one VDD and one VSS every ten
rows (37.8 um), 1.6 um wide. Each lies in the middle of a row, so it stays
clear of the rails' via stacks to TopMetal1, and it joins every TopMetal1
strap of its net that crosses it. The straps stop 20 um short of each macro,
where the macro's own Metal5 grid takes over. They take about 8% of the
Metal5 tracks over the band. The grid generator cannot build these straps
itself: it takes Metal5 as the layer that must reach the Metal1 rails, which
run the same way, and stops with PDN-0179. The power grid script therefore
draws them after the generator has run, with the via that the macro grids
use for the same crossing.

The chip feeds the grid where its TopMetal2 straps cross the TopMetal1
straps, and the IR-drop analysis feeds it at those points, at the pitch
stated in the integration notes.

Long-life view
--------------

The block must sign off on a view for a 15-year continuous-duty life. A
Python setup script derives the view from the installed PDK at build time.

* The 4% aging derate is applied on top of the 5% OCV derate, as a late
  cell derate of 1.05 x 1.04 = 1.092. The product is the stricter reading
  of aging on top of OCV (their sum would be 1.09). For setup it covers
  the data path and the launch clock, and for hold it covers the capture
  clock. The early cell derate is 0.95, and
  nets are derated by 1.05 late and 0.95 early.
* The maximum transition is 0.35 ns on clock nets and 0.75 ns on data nets.
* Every clock net above the leaf buffers gets a non-default rule of twice
  the PDK's minimum width and spacing on Metal4 and Metal5, and is routed
  only on those layers.

The script writes these figures into one constraint file that both modes
source, and it checks each transition limit against the limits in the PDK's
Liberty files. A timing run without that file stops with an error instead of
running without derates. The PDK's own decks still apply. A short script
checks the routed database for any non-leaf clock wire that is off Metal4
and Metal5 or off the rule.

Timing in the flow
------------------

Every repair and report of the flow times what sign-off times. Setup, slew
and load are judged at the slow corner with maximum RC, and hold at the
fast corner with minimum RC, both with the long-life derates and the
specification's uncertainty. IHP has one set of extraction rules, and
sign-off scales the extracted capacitance by 1.12 for maximum RC and by
0.88 for minimum RC. The setup script scales the platform's wire estimates
for placement and global routing the same way, one set for each corner.
The platform's estimates give every via a tenth of the PDK's resistance
(2 ohm against 20 ohm on Via1 to Via4), and set_layer_rc writes that figure
into the database, where extraction then reads it. In route-6 the flow's own
extraction therefore met setup by 0.75 ns where sign-off missed by 1.10 ns
on the same database. The flow now restores the PDK's via resistances
after the estimates, and the final stage extracts with them and reads its
SPEF back scaled to each corner.

Extraction still finds what the estimates missed: in route-8, 41 slew pins,
two SRAM outputs over their load and 17 nets over the antenna ratio after
detailed routing. An ECO stage on the routed database takes the last of
these. It extracts as sign-off does, puts a buffer at each driver over the
slew or load limit (at a 10% margin) and a diode beside each gate over the
antenna ratio, legalizes only the new cells, and routes only the nets that
the edit touched. While it routes, every other net is held as special
wiring, because the detailed router otherwise rewrites wires it was not
asked to route, the double-width clock nets among them. The stage fails on
any router marker, unrouted net or changed clock wire. SRAM outputs are
picked by the extracted capacitance of their nets, since the flow's load
check reports no macro output pin, and every gate on a new buffer's net
longer than 100 um gets a diode. The route changes nets that no check saw
before it (the buffers' nets and signal nets released near the edit), so
the stage checks antennas on its own result and, while a net is reported,
runs up to two more rounds of diodes and route (flow/eco_antenna.tcl).
A diode does not always help: in release-4 the three rounds put three
diodes within 4 um of u_match._22804_/A, the router joined each to the net
only on Metal3, and the Metal2 piece at the gate stayed at 212.9 against
200, which sign-off's antenna check failed. From the second round on, a
gate whose net already has a diode within 10 um therefore gets an
sg13g2_buf_8 in front of it instead of another diode. The gate moves to a
short net from the buffer, and the long net ends on the buffer's input,
whose gate area (0.7254 um2 against the nor2's 0.2418) gives the same
metal about a third of the ratio. The buffer adds one stage to the paths
through that gate, which the ECO does not repair again. When nets remain
over the ratio after the last round, the stage writes so into its report
(build/eco/eco.rpt) and goes on, and sign-off's antenna check then fails.
Each antenna check runs on a fresh read of the database, as sign-off runs
it. Run after the extraction in the route's own session, the check missed
a net at 200.27 against 200 that sign-off then reported (release-2).

Setup repair can string rebuffer cells one after another on a path, and the
tree and global-route stages take out chains of four or more again. Taken
out alone, the chains left their weak drivers on the long nets, and 88 of
them turned a repair that had reached +0.032 ns into -0.468 ns at global
routing. So each stage repairs setup once more after a removal. At global
routing that second repair only sizes, swaps and clones, because with the
clock gates of release 1.2 it built a chain of 25 buf_1 on the same dft40
path again (runs/power-1.rst). The hold repair at global routing keeps
0.1 ns of setup margin, which changed nothing in the runs so far, and
legalizing the repairs still costs 0.1 to 0.2 ns there (runs/setup-1.rst).
The ECO repairs setup up to a margin on the extracted parasitics
(ECO_SETUP_MARGIN), 0.2 ns by default since release 1.2, which holds the
two-port macros' read paths above the 0.143 ns aimed at.

The functional constraints leave scan_en and test_mode free in the flow, so
the repairs also see the scan paths. Shift mode is timed in a session of
its own after the clock trees, where hold is repaired with its own
constraints (one tester clock on all three trees).

Repeatable build
----------------

Every stage repeats bit for bit from a clean clone at the pinned thread
count (14 by default), whatever the checkout's path, HOME or locale. Two
builds of release 1.0's commit once differed by 45 cells after synthesis,
and their margins moved with it (runs/rebuild-1.rst). Yosys's splitnets and
submod made new wires and unit ports in the order of the wires' addresses
in memory, which change from run to run and with the path. The synthesis
script therefore sorts the design after each of them and names the unnamed
wires that cross between units, in sorted order, before submod. Two clones
in different folders then built equal files from the netlist through
global placement, placement, the clock trees and global routing
(runs/repeat-1.rst). A second pair of clean clones, one in a deeper path
and with another locale, built equal databases through every stage to the
final database, its DEF and netlist (runs/repeat-2.rst). Their GDS files
differed, because KLayout writes the time of writing into a GDS by
default; flow/stream_gds.py now writes none. In a trial on a small layout,
two writes with the time gave different hashes and two without it equal
ones. Two clean clones of 65a9827 then built equal files from the netlist
to the GDS (runs/repeat-3.rst). Their SPEF files differed only in the
``*DATE`` line that write_spef fills with the time, so the final stage now
writes that line with a fixed text, after which the SPEF files of two
builds were equal too.

Sizes and margins
-----------------

Frame budget
~~~~~~~~~~~~

A frame of 40 samples at 80 Msps lasts 500 ns, which is 500 / 7.142 = 70.0
core cycles. The core and sample clocks are asynchronous, so a frame spans
70 cycles on average, and the FIFO absorbs the difference cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Unit
     - Cycles per frame
     - Available
     - Margin
   * - pfb_filter and dft40
     - at least 48
     - 70
     - 22 cycles (31%)
   * - demod
     - 40
     - 70
     - 30 cycles

The filter's 48 cycles come from branches 32 to 39, which wait for the DFT
and never follow each other on consecutive cycles. In steady state the
samples arrive every 1.75 core cycles, so that gate is almost never hit.

The FIFO reader takes a sample in every cycle in which one is there. From
the smp_clk edge that registers a sample to the core's read is about 44 ns,
of which 12.5 ns is the write and the rest the two synchronizer flops and the
clock phase. The FIFO therefore holds about 4 samples in normal operation,
and the gated branches add about one more, well inside its 16 entries.

Demodulator load
~~~~~~~~~~~~~~~~

dft40 sends the 40 channel samples of a frame on 40 consecutive cycles, once
per frame, so the demodulator is busy 40 cycles in 70, or 4 in 7. A pass
reads one state word and writes one. The two-port macros give one read on
port A and one write on port B in every cycle, which is exactly one pass per
cycle.

A pass lives 23 cycles from its input register to its write. The same word
is read again two frames later, at least 80 cycles on, and the other phase
of the channel reads the busy flag at least 40 cycles after the merge. So no
pass can read a word or a flag that an earlier pass has not yet written, and
no bypass is needed.

SRAM timing
~~~~~~~~~~~

The macros' clock-to-output at the slow corner (1.08 V, 125 C) is 5.04 to
5.44 ns over the clock slews and loads that we allow, and the long-life
derate of 1.092 makes it up to 5.94 ns. The worst case is the two-port macro
at a 0.35 ns clock slew and 34 fF of load.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Read path at the slow corner
     - 2P 256x32
     - 1P macros
   * - Period
     - 7.142 ns
     - 7.142 ns
   * - Setup uncertainty
     - 0.21 ns
     - 0.21 ns
   * - Clock to output, times 1.092
     - 5.94 ns
     - 5.83 ns
   * - Register setup
     - 0.19 ns
     - 0.19 ns
   * - Slack before skew
     - 0.80 ns
     - 0.91 ns
   * - Slack with the macro clock 0.5 ns early
     - 1.30 ns
     - 1.41 ns

This is why read data goes straight into a register at the macro's pins and
every read takes two cycles. A pre-layout check of the demodulator alone,
with ideal clocks and the earlier 1.09 derate, gave 1.00 ns of slack on this path,
which agrees with the table.

The macro inputs need a long hold time. At the slow corner the data sheets
ask for about 0.85 to 0.92 ns on the address pins and 0.94 to 1.01 ns on the
data and mask pins at clock and data slews of 0.1 to 0.2 ns. A register
gives about 0.39 ns of clock to output at that corner, so without an early
macro clock each of the roughly 1,100 active macro input pins would be 0.5
to 0.7 ns short, which is 1,000 to 2,000 delay cells. With the macro clocks
0.5 ns early the shortfall falls to about 0.1 ns on the address pins and
0.2 ns on the data and mask pins, which the hold repair closes with one short
delay cell where needed. At the fast corner the macros need 0.30 to
0.38 ns and a register gives about 0.17 ns. The early clock shrinks with the
tree delay to roughly 0.2 ns there and covers most of the difference.

The 12-cycle match
~~~~~~~~~~~~~~~~~~

The lookup has to fit the tag read, the four-way compare, the record read
and the parity and channel checks between the detection and the write-back
of the same pass. Every macro input comes from a register and every macro
output goes into one, so each read takes two edges. The set hash is only six
XOR gates and a 2 to 1 select between it and the set of a commit's link
index, and it shares the first cycle with the crossing from the demodulator
to the matcher. Edges are counted from the edge D of the detection register
in the detecting pass (see `Demodulator`_). The copy check comes after the
lookup, so it is not part of this budget. The commit of the second wait pass
runs through the same edges from its own request, two symbols later.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - D
     - The detection register drives the lookup request with the access
       address and the channel across the strip.
   * - D+1
     - The tag address register loads the set, aa[5:0] XOR aa[11:6].
   * - D+2
     - The tag macros read.
   * - D+3
     - Tag data is registered, and the four-way compare runs in the
       following cycle.
   * - D+4
     - The record address register loads the set and way.
   * - D+5
     - The record macros read.
   * - D+6
     - Record data is registered, and the parity check and channel compare
       run in the following cycle.
   * - D+7
     - The matcher's response register loads.
   * - D+8
     - The demodulator registers the response.
   * - D+9
     - The response is merged into the pass. A lookup leaves a candidate
       with the link index, or search mode after a plain miss. A commit
       that hits starts the packet, and pk_start is sent.
   * - D+12
     - The write-back of the state word is registered.

The specification's limit of 12 cycles from detection to link result is met
by the lookup's outcome and link index, which are in the demodulator's
response register at D+8. The packet's CRC initial value comes from the
commit's answer two symbols later, which is the one that starts the packet.
The advertising address on an advertising channel needs no lookup.
tb/unit/lookup_path_tb.sv runs the demodulator with the real matcher on the
demodulator case, requires every answer exactly 7 cycles after its request,
and times each detection's lookup to the response register. It fails above
12 cycles. In its run under make test (seed 7) it measured 8 cycles for all
59 detections with a lookup. The result is
in the pass's write-back at D+12, which tb/unit/demod_tb.sv checks for
every detection with a matcher stub of fixed latency. The demodulator keeps
the lookup latency as a parameter, but only 7 passes that bench. At 8 and 9
every answer still reaches the write-back, while the copy check's table is
written one or two cycles later. A copy that detects 4 frames before its
packet then needs a channel at least 12 or 13 cycles later in the frame, and
in the bench a copy on channel 33 of a packet on channel 22 starts a packet.
Above 9 the merge would come after the write register. The longest hop is about 1.2 mm, from the
matcher's response register back to the demodulator. A register-to-register
hop leaves 7.142 - 0.21 - 0.49 - 0.19 = 6.2 ns for the wire and its
repeaters at the slow corner, with 0.49 ns for the derated clock to output
and 0.19 ns for the setup, so no extra stage is needed.

A request is delayed only by another request in the same cycle, which cannot
happen because each pass of the demodulator makes at most one, either the
lookup of its detection or the commit of its candidate. The engine never
takes a slot that a request needs, so in normal operation no lookup or
commit is delayed or dropped. Requests made while the tag clear after a core
reset holds the tag macros are answered as dropped. A dropped lookup keeps
its candidate, and DET_DROP counts it only if the candidate is confirmed. A
dropped commit is counted in DET_DROP at once.

Outline
~~~~~~~

Utilization counts the synthesized cells and the macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 4
     - 0.385
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 4
     - 0.373
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 2
     - 0.101
   * - Total
     -
     - 10
     - 0.859

At the starting utilization of 52% the core area is
(cell area + 0.859 mm2) / 0.52. Before synthesis we estimated 0.6 to 0.9 mm2
of cells, which gave 2.81 to 3.38 mm2. The first synthesis has 1.048 mm2, so
the core is (1.048 + 0.859) / 0.52 = 3.67 mm2, and at 5:1 it is about 4,282
by 856 um. Snapped to the 0.48 um site and the 3.78 um row, the script makes
it 4,279.68 by 858.06 um (227 rows) at 51.9% utilization. The die adds 9.6
um at each end and 7.56 um at the north and south edges, for 4,298.88 by
873.18 um.

The RTL was frozen at commit 26d08a0. It synthesizes to 62,856 cells, the
10 macros included, with 1.067 mm2 of cells, so the core is 4,303.68 by
861.84 um (228 rows) at 51.9% utilization and the die 4,322.88 by 876.96 um,
or 3.791 mm2 (3,790,993 um2). This is the frozen outline. After the freeze an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. After the lookup moved to the access-address detection, with the
fixes of its second review, and with the unit reset stages kept apart in
synthesis, the RTL is frozen again at commit bf9a8c8. It synthesizes to
63,035 cells with the macros and 1.070 mm2 of cells, 52.0% of the frozen
core. A rebuild of release 1.0 showed setup paths from the matcher's
link-table result into the regfile near the bar (runs/rebuild-1.rst,
runs/setup-1.rst), and the result got a register stage beside the regfile.
The unit benches, the reset runs and the top-level bench passed on it, and
the RTL is frozen again at commit 25961cb. It synthesizes to 63,089 cells
with the macros and 1.075 mm2 of cells, 52.1% of the frozen core. For
release 1.2, 13 clock gates were added to the record builder, the register
file, the learner and the matcher, with the power breakdown of
runs/power-1.rst as their reason. The unit benches, the four-state check
and the top-level bench passed unchanged, and the RTL is frozen again at
commit 1efbdf8. It synthesizes to 63,049 cells with the macros and 1.075 mm2
of cells (1,074,943 um2), 52.1% of the frozen core.

The height leaves room for the logic between the macro rows. Between the
two-port macros the centre band is 861.84 - 2 x 136.97 - 2 x 40 = 508 um
high, between the tag macros 653 um and between the link-record and
packet-buffer macros 544 um.

Since the freeze the floorplan script places this outline as fixed figures,
a core of 8,966 sites by 228 rows, and no longer derives it from the cell
area. flow/check_floorplan.py reports the starting utilization against 52%
(52.1% for the frozen netlist) and holds the die and core to these figures.

Pins
~~~~

The west edge carries 58 signal pins: the three clocks and three resets, 16
sample bits, 18 ring bits, scan_en, test_mode and the 16 scan bits. The east
edge carries 35, the 32 data bits of rec_data with rec_valid, rec_last and
rec_ready. At a 4.2 um pitch the west pins take 244 um of the 858 um edge
and the east pins 147 um, so the pin edges do not limit the outline.

IR drop
~~~~~~~

The limit is a static drop of 3% per rail, which is 36 mV at 1.2 V. The
chip's drop above the TopMetal1 feed points is the chip's own share and adds
to the block's, so the block's 3% is counted from those feed points. The
first estimate for the block was about 60 mW. With twice the planned cells
we take 100 mW for the hand estimate, which is 83 mA per rail over 3.67 mm2, or
23 mA per mm2.

Each TopMetal1 strap collects a column 75.6 um wide and 858 um long, which
is 1.7 uA per um of strap. At 0.021 ohm per square a 2.2 um strap has 9.5
milliohm per um. Fed at one end only, its far end drops
i r L^2 / 2 = 1.7 uA/um x 9.5 mohm/um x (858 um)^2 / 2 = 6.0 mV, and fed at
both edges of the strip a quarter of that. A Metal1 rail (0.135 ohm per
square, 0.44 um wide) carries one 3.78 um row between straps 75.6 um apart
and drops about 0.02 mV. The via stacks and the Metal5 grids over the macros
are left to the analysis. Even fed from one edge, the hand estimate stays
well inside 36 mV.
