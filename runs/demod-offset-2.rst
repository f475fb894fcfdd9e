demod-offset-2: offset estimate at the edges of the allowed range
==================================================================

The carrier-offset estimate of demod-offset-1 lost packets at +150 kHz
when the noise before them had left the search estimate at its lowest
code, -11. The error is then 38.4 + 44 = 82.4 units, and the first preamble
step after the carrier ramp (about 46) reaches 128, which wraps to -128 and
is decided 0. Three equal bits then appear only at preamble bit 3, the jump
applies from bit 4, and bit 3 lies inside the five-bit preamble check. At
-150 kHz the same error gives -128.4, which rounds to -128 and keeps its
sign, so only the positive side failed.

Smaller faults sat beside it. A candidate of code 6 (from a search estimate
of 11) started receive and search at 12, past the stated range. The byte
marker was restored one stage after the merge, which lies outside the stage
loop at a lookup latency of 9. The plan's vote boundaries and the
interface's CSA #1 read-back sentence did not match the RTL.

Fix
---

The estimate is limited to -10 to +10 codes in every mode, so the worst
first step is 46 + 38.4 + 40 = 124.4. The receive votes now stop with < and
> against the limits, and the candidate code lies within -5 to +5.

With the limit alone, packets far off were still lost now and then (5 over
bench seeds 100 to 139). The carrier lead under an estimate far off gives
strong steps, so the noise before it often completes a strong window, and a
window match on noise makes another one a bit later likely. Each match is a
lookup that misses, and its pass neither moved the estimate nor kept the
step history that arms the jump, so the jump came at preamble bit 4 or 5. A
detecting pass now moves the estimate and keeps the history as a search pass
does. The history travels to the merge in candidate bits that are filled
only there ([59:57] and [11:10]), and a plain miss writes it back.

The marker of a completed byte is now put back at the write register, from a
flag that follows the byte from the merge.

With acquisition fixed we tried longer checks against matches on noise. A
six-bit preamble check loses packet 12 of the unit bench (20 dB, centred),
36 strong steps lose a near_far packet on channel 0 in the top-level bench,
and 38 let an advertising copy start in the unit bench. The window is now
35 steps, the longest that passes every test below.

The unit bench vectors gain 100 link packets at +150 kHz and 100 at
-150 kHz (40 dB, 10-byte PDUs, five rounds over the 40 channels, each after
noise), and tb/unit/demod_tb.sv checks every stored estimate against its
range. tests/test_model.py checks the same range in model/offset.py and that
the limit keeps the first step at 150 kHz below 128.

Results
-------

Unit bench, tests/cases/demod (248 packets, 200 of them at +-150 kHz)::

   82c0427, seed 7:  packets 248, starts 246, ... BENCH FAIL (2 errors)
   82c0427, seed 11: packets 248, starts 247, ... BENCH FAIL (1 errors)
   6d375d5, seed 7:  packets 248, starts 248, bytes 4796, ends 248 (bad crc 1), lookups 1950, commits 232, dropped 1
                     BENCH PASS

With the range check set to 11, 82c0427 stores 12 in search words after a
plain miss ("offset estimate 12 stored in word 35, mode 0"). The bench runs
in 2.2 s of simulation against 2.0 s on the old vectors.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Packets lost, unit bench
     - Seeds 100 to 139
     - Other seeds
   * - 82c0427 (limit 11)
     - 140 of 9,920
     - 2 at seed 7, 1 at seed 11
   * - f4d234c (limit 10)
     - 5 of 9,920
     - 1 at seed 99
   * - 1328c78 (detecting pass moves the estimate)
     - 0 of 9,920, and 0 at seeds 140 to 179
     - 0 at seeds 7, 11 and 99
   * - 6d375d5 (35 strong steps)
     - 0 of 9,920
     - 0 at seeds 1 to 12, 97 to 99

Lookup latency, demod_tb with the stub's latency changed:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Latency
     - 82c0427
     - 2aaec52
   * - 7
     - PASS
     - PASS
   * - 8
     - a copy on channel 33 starts a packet (and 2 packets at +150 kHz lost)
     - a copy on channel 33 starts a packet
   * - 9
     - 169 starts for 248 packets, 129 bad CRCs
     - a copy on channel 33 starts a packet

Sensitivity, 200 link packets with 37-byte PDUs at random timing offsets and
no carrier offset, through tb/unit/demod_tb.sv (model/demod_vectors.py
--sensitivity):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - SNR
     - 82c0427
     - f4d234c
     - 1328c78
     - 6d375d5
   * - 20 dB
     - 3
     - 4
     - 4
     - 4
   * - 17 dB
     - 19
     - 22
     - 22
     - 23
   * - 11 dB
     - 155 (135, 20)
     - 155 (135, 20)
     - 158 (138, 20)
     - 159 (141, 18)

The figures at 11 dB are not detected and bad CRC. The differences lie within
a few packets of 200.

Window matches on noise, model over 10^6 passes of uniform angles:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Window
     - Matches per pass
     - Model, ten top-level cases
   * - 34 steps, five bits
     - 1.09e-3
     - 155 of 155
   * - 35 steps, five bits
     - 9.8e-4
     - 155 of 155
   * - 36 steps, five bits
     - 8.9e-4
     - 155 of 155
   * - 34 steps, six bits
     - 5.6e-4
     - 151 of 155

The model cases are offsets, long_packets, sustained, learn_csa2,
parity_window, near_far, single_connect, tone_tail, address_in_payload and
full_set through the bit-exact front end (model/gen_cases.py --check). At
9.8e-4 the block makes about 78,000 lookups a second on noise, and with 256
links stored one of them hits a stored address about every 210 s (every
190 s at 34 steps).

Top-level bench, ``signoff run signoff/ble_capture.toml --only
lock,design,bench``::

   36 steps: FAIL  bench  16 of 17 items passed, 22 s
             fail run/test=offsets: ... tests/cases/near_far: record not received: channel 0,
             access address 633f5f46, length 60, timestamp 121
   35 steps: PASS  bench  17 of 17 items passed, 23 s

Synthesis (make synth, yosys)::

   before (82c0427): 63278 cells, Chip area for module '\ble_capture': 1938623.506600
   after (6d375d5):  63265 cells, Chip area for module '\ble_capture': 1938528.099400

The cell area falls by 95 um2, so the new flags and adder cost no area
that synthesis shows.

make test passes (model tests, unit benches, four-state check, skewed
synchronizers). ``signoff run --only mutants,coverage -j 4`` on 6d375d5
passes both (coverage 3 of 3, mutants 2 of 2 in 748 s). Of its six
survivors one is in the demodulator (109, the negative half of the weak band
stuck at 0), which the top-level bench misses and tb/unit/demod_tb.sv
catches.

Open
----

A lookup latency above 7 still lets a copy four frames early on a channel
11 cycles after its packet start, because the copy check's table is written
at the merge. No top-level run has a carrier offset (model/rf.py has no
offset option), so the +-150 kHz packets run only in the unit bench. Timing
of the new paths was not checked beyond synthesis, which keeps each stage to
two short adds and a compare.
