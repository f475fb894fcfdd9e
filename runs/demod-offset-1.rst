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
when three bits alternate (by half below 32, not at all below 8) and jumps
there when three equal bits cross a large step change. Receive mode follows
drift by votes. The bits come from re-encoding the word (a marker bit
instead of the bit count, "length known" folded into the bytes-left code,
the advertising flag recomputed at the wait passes, 38 window bits in
search). The rule is in model/offset.py, which model/receiver.py uses.

We prototyped the rule in Python against model/demod_vectors.py's GFSK
(with a new centre-offset and drift option) and against the front end of
model/gen_cases.py. The estimate starts wherever the noise before a packet
left it, and the step into the first preamble bit after the carrier ramp is
larger than the others, so the first preamble steps are often weak. With a
window of 38 steps and six preamble bits the model decoded 132 of 155
packets of ten top-level cases, with 34 steps and five bits 154, as the old
rule does. The RTL uses 34 and five.

The first RTL of this run took the whole midpoint from an error of 20 on.
The top-level bench then lost one packet in near_far and one in buffer_full
(resets run of the core), both at phases whose access address has runs that
pull the midpoint of a single pair 16 to 20 units off. Halving every move
below 32, and holding still below 8, passes all 17 items.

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
     - 3
   * - 17 dB
     - 16
     - 19
   * - 11 dB
     - 152 (135 not detected, 17 bad CRC)
     - 155 (135 not detected, 20 bad CRC)

Window matches on noise (any address, each a lookup that misses), model
over 10^6 passes of uniform angles: 1.5e-5 per pass before, 1.1e-3 after.
On the unit bench vectors the lookups rise from 81 to 1297.

Top-level bench, ``signoff run signoff/ble_capture.toml --only
lock,design,bench``::

   before: PASS  bench  17 of 17 items passed, 28 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   after:  PASS  bench  17 of 17 items passed, 52 s (at -j 2)
           note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow

The offsets run took 3.6 s of simulation against 3.1 s before, so the runs
are a little slower, and both figures lie over the 40 s budget.

make test passes (model tests, unit benches, four-state check, skewed
synchronizers).

Synthesis (make synth, yosys)::

   before (92d648d): 63240 cells, Chip area for module '\ble_capture': 1935101.529400
   after (0f9c7c0):  63097 cells, Chip area for module '\ble_capture': 1937124.850000

The change adds 2,023 um2 of cells.

Open
----

The bench's time budget (40 s) was already exceeded before the change
(44 s), so no offset packets were added to a top-level run (and model/rf.py
has no centre-offset option yet), and the offset cases run only in the unit
bench. The loss at 20 and 17 dB is a little
higher than before, since the estimate is noisy on the first preamble steps.
Timing of the new paths was not checked beyond keeping each stage to two
short adds, and the mutation and coverage checks were not run.
