demod-offset-1: carrier-offset removal in the demodulator
========================================================

Packets from a transmitter 75 kHz or more off its channel centre were never
recorded. The bit was the sign of the phase step over one symbol, and a
phase could detect only when its last 40 steps lay outside -16 to +15 of
256. An offset f adds 256 f / 1 MHz to every step (19.2 at 75 kHz, 38.4 at
150 kHz), so on the preamble the steps of one sign fell into the weak band.

Fix
---

Every channel-state word now keeps an estimate of the offset and stores its
angle with the estimate added, so the corrected step still comes from one
subtraction. Search mode moves the estimate to the midpoint of two steps
when three bits alternate (by half below 20, not below 8) and jumps there
when three equal bits cross a large step change, receive mode follows drift
by votes. The bits come from re-encoding the word (a marker bit instead of
the bit count, "length known" folded into the bytes-left code, the
advertising flag recomputed at the wait passes, 38 window bits in search).
The rule is in model/offset.py, which model/receiver.py uses.

We prototyped the rule in Python against model/demod_vectors.py's GFSK
(with a new centre-offset and drift option) and against the front end of
model/gen_cases.py. The estimate starts wherever the noise before a packet
left it, and the step into the first preamble bit after the carrier ramp is
larger than the others, so the first preamble steps are often weak. With a
window of 38 steps and six preamble bits the model decoded 132 of 155
packets of ten top-level cases, with 34 steps and five bits 154, as the old
rule does. The RTL uses 34 and five.

Results
-------

Unit bench, tests/cases/demod with 24 packets at +-40, +-75, +-100 and
+-150 kHz (40 dB) and a 251-byte packet drifting 50 kHz at 400 Hz/us::

   old RTL: packets 48, starts 30, ... BENCH FAIL (18 errors)
   new RTL: packets 48, starts 48, bytes 1796, ends 48 (bad crc 1) ... BENCH PASS

The old RTL missed one of six at -40 kHz, four of six at +-75 kHz, all at
+-100 and +-150 kHz and the drift packet. The new RTL passes with the
bench's seed and with seeds 3, 11, 23 and 99.

Sensitivity, 200 link packets with 37-byte PDUs at random timing offsets
and no carrier offset, through tb/unit/demod_tb.sv (model/demod_vectors.py
--sensitivity):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - SNR
     - Lost, old RTL
     - Lost, new RTL
   * - 20 dB
     - 0
     - 7
   * - 17 dB
     - 16
     - 22
   * - 11 dB
     - 152 (135 not detected, 17 bad CRC)
     - 156 (139 not detected, 17 bad CRC)

Window matches on noise (any address, each a lookup that misses), model
over 10^6 passes of uniform angles: 1.5e-5 per pass before, 1.1e-3 after.
On the unit bench vectors the lookups rise from 81 to 1108.

Top-level bench, ``signoff run signoff/ble_capture.toml --only
lock,design,bench``: before 17 of 17 items, 28 s, with the note that the
runs took 44 s in all; after 15 of 17 items, 25 s, with no such note::

   fail run/test=offsets: BENCH FAIL records: tests/cases/near_far: record
     not received: channel 30, access address cf72f47c, length 60
   fail run/test=resets,domain=core: BENCH FAIL resets: PKT_DROP reads 7
     before the first packet end of buffer_full, expected 8

Synthesis (make synth, yosys): 63,240 cells and 1,935,101.5 um2 before,
63,087 cells and 1,937,314.1 um2 after (+2,213 um2).

Open
----

The two top-level failures stand. In near_far the packet on channel 30 sits
beside a strong packet, one sample phase has alternating steps of only
about 17 and the other swings its estimate by 16 to 36 inside the access
address, so neither phase holds 34 strong steps. The bench's time budget
(40 s) was already exceeded before the change (44 s), so no offset packets
were added to a top-level run. Timing of the new paths was not checked
beyond keeping each stage to two short adds, and the mutation and coverage
checks were not run.
