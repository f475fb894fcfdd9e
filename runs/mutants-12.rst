mutants-12: the negative half of the weak-step band
===================================================

The mutation check on the present RTL (4953e8b) passes, with 16 of 20 caught
in control logic, and leaves this survivor among six::

   109,control,survived,,"rtl/demod.sv:268: 'angle_step[7:4] == 4'b1111 &&
     angle_step[3:0] >= 4'd4' stuck at 0 in 'assign step_weak = ...', in the
     logic of u_demod.step_weak"

The mutant keeps corrected steps of 0 to +11 weak but lets -12 to -1 count as
strong. A sample phase far from the symbol edges has small steps at bit
changes, positive into a 1 and negative into a 0, shifted by whatever offset
the estimate has left. Under the mutant such a phase passes the 35-step
window when its steps into a 0 lie below 0 and its steps into a 1 reach +12.
That phase completes the access address one frame before the good one, so
it owns the packet.

We found it visible at the ports only near the sensitivity limit, and only
for chosen noise and sample alignment. No top-level test was added. The
demodulator's unit bench already fails on the mutant at its own seed.

What the mutant changes
-----------------------

Where the mutant hands a packet to the worse phase, the record's timestamp
is one frame early. The interface lets verification accept a timestamp
within 8 frames, so this is no fault at the ports. In our top-level cases
at 20 dB and above, the worse phase decoded every packet that it took
without an error. Its steps into a 0 lie below 0 over the whole window,
and they mostly stay there for the rest of the packet. The unit bench at
seed 2 shows that a packet at +150 kHz can still be decoded with errors at
40 dB, but none of 11 such handovers at the top level was.

The mutant also triples the window matches on noise (lookups on the unit
bench vectors rise from about 1,950 to about 5,600). Each is a lookup that
misses, which no counter shows. With 256 stored links one of them would
hit about every 70 s instead of about every 210 s, far beyond a bench run.

Cases tried
-----------

The mutant was built from a scratch copy of the RTL under build/. We ran the
floating-point receiver of model/receiver.py through the bit-exact front
end, with offset.weak changed the same way. We then played generated cases
through the top-level testbench, built in a scratch copy with one extra test
that plays a single case after a reset. Each case held 16 link packets on as
many channels, 3 us apart, with first preamble bits a few samples after a
symbol edge, so that one phase lay near the edges and the other far from
them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top-level case
     - Draws
     - Design fails
     - Mutant fails, design passes
   * - 27 dB, 37-byte payloads, starts 0 to 75 samples after an edge
     - 1
     - 0
     - 0 (1 packet taken by the worse phase, decoded)
   * - 20 dB, 100-byte payloads, starts 2 to 16 and 40 to 54
     - 6
     - 0
     - 0 (5 taken, all decoded)
   * - 19 dB, 100-byte payloads, starts 2 to 9 and 38 to 45
     - 18
     - 12
     - 0
   * - 18 dB, as above
     - 27
     - 23
     - 1
   * - 18 dB, starts 2 to 6 and 38 to 46
     - 9
     - 7
     - 1
   * - 27 dB, +150 kHz or alternating +-150 kHz carrier, 37-byte
       payloads, starts 0 to 75
     - 12
     - 0
     - 0 (11 taken, all decoded)

The carrier offset came from a scratch copy of rf.compose, since model/rf.py
has no offset option. Over the 27 draws at 18 dB the design itself lost 45
of 432 packets.

The first of the two failing draws (seed 62 at 18 dB, starts 2 to 9 and 38
to 45) shows the mutant at the ports. We played it first in +test=offsets
of a scratch copy of the bench. The worse phase records one packet with a
bad CRC and loses another, so CRC_BAD rises by 1 and REC_SENT and DET_COUNT
by 15 instead of 16::

   BENCH FAIL records: unexpected record: channel 17, access address 8540de7a,
     length 100, word 0 60110c64, timestamp 336
   BENCH FAIL records: tests/cases/weak_phase: record not received: channel 11,
     access address 86b8566f, length 100, timestamp 164
   BENCH FAIL offsets: CRC_BAD rose by 1, expected 0 (the case's expected counters)

We kept both out of the bench for two reasons. The design passes them only
because we picked those noise draws. The outcome also depends on where the
case starts against the filter bank's frames, which the testbench does not
control. Played first in +test=offsets, the case caught the mutant. Played
fourth, after tone_tail, it passed on the mutant. With 0 to 36 samples of
silence ahead of it (steps of 4), the mutant failed alone at 0 only. The
design failed at 8, 28, 32 and 36. Any change in timing ahead of the case
would likely hide the mutant or fail the design.

Unit bench
----------

``SOURCE_ROOT=<copy> tests/run_units.sh demod_tb`` at the bench's seed, 7,
and the same two builds with +seed= for the others:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Seed
     - Design
     - Mutant 109
   * - 7
     - BENCH PASS, 1,950 lookups
     - channel 7 owned by the weaker sample phase, 5,610 lookups
   * - 1
     - BENCH PASS
     - channel 38 owned by the weaker sample phase
   * - 2
     - BENCH PASS
     - channel 30 owned by the weaker sample phase and decoded with byte errors
   * - 3
     - BENCH PASS
     - channels 19 and 7 owned by the weaker sample phase
   * - 11
     - BENCH PASS
     - BENCH PASS

Every failure is on a packet with a carrier offset after noise, one of the
+-150 kHz set or, at seed 3 on channel 19, one of the offset set. There the
estimate may stop a few units from the offset, and the bench checks which
phase owns each packet. That check has no counterpart at the top level. The
unit bench is therefore where the mutant is caught, and it needs no new
case.

Open
----

Survivor 109 stays in the mutation check's list, because that check runs
only the top-level testbench. A top-level check of the owning phase would
need a case aligned to the filter bank's frames and a timestamp rule
tighter than the interface's 8 frames, so we did not try one. No proof was
tried.
