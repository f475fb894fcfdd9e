demod-offset-3: carrier offsets at the top-level sample port
============================================================

The offset removal of demod-offset-1 and demod-offset-2 was tested only in
the demodulator's unit bench, which feeds channel samples straight into the
demodulator. model/rf.py had no carrier-offset option, so no top-level case
put a packet off its channel centre on smp_i and smp_q, and the twelve
top-level runs passed with the demodulator from before the mend.

Change
------

A packet of model/rf.py now has a transmitter centre-frequency error in Hz
(carrier_offset, 0 by default), which compose adds to the channel's mixing
frequency. model/gen_cases.py writes a new case, carrier_offset, with 48
packets one at a time. Each offset of +-40, +-75, +-100 and +-150 kHz has
three link packets, one on each of three installed links' channels (0, 17
and 36, each the link's channel of event e), and three ADV_IND, one on each
of channels 37, 38 and 39. The packets come in pairs on one channel, and the
second packet of a pair has the opposite offset and starts 6 us after the
first one ends, under the estimate that the first one left. The link PDUs
have 10 bytes and the ADV_IND carry AdvA alone, to keep the case short.

The case sets the amplitude to 40 LSB and the noise to 1 LSB rms in I and
in Q at the sample port. By the generator's own measure (packet power over
the noise in one 2 MHz channel) that is 45.1 dB, so 5 dB more than the
40 dB of the unit bench's offset packets. The generator's decode check
(model/gen_cases.py --check) needs no change, because model/receiver.py
already takes its estimate from model/offset.py::

   carrier_offset: 548000 samples, 48 packets, 48 records, drops 0, inserts 0, insert drops 0, peak chunks 1, scale 40
     float: decoded 48/48, owner-phase bit errors 26/6528, other-phase bit errors 3516/6528, spurious 0, detection delay frames [2]
     fixed front end: decoded 48/48, owner-phase bit errors 26/6528, other-phase bit errors 3523/6528, spurious 0, detection delay frames [2]

The offsets run plays the case after tone_tail, with rec_ready high 70% of
the time. Every other committed case regenerates unchanged.

Before and after
----------------

For the run before the mend we took a scratch checkout of 792ea0d and put
rtl/demod.sv of 370f93a into it. Its
record checker named up to 100 missing records instead of 5, so that every
lost packet could be matched to its offset. Both runs used ``signoff run
signoff/ble_capture.toml --only bench -j 4``::

   demodulator of 370f93a:
   FAIL  bench        16 of 17 items passed, 34 s
   BENCH FAIL records: tests/cases/carrier_offset: record not received: channel 0, access address bf02c3f2, length 8, timestamp 121 (at 9654.754 us)
   BENCH FAIL records: tests/cases/carrier_offset: 36 expected records missing, 0 allowed (at 9654.754 us)
   note: tests/cases/carrier_offset: 48 records required, 0 allowed to miss, 12 received, 0 damaged copies excused
   BENCH FAIL offsets: REC_SENT rose by 12, expected 48 (the case's expected counters) (at 9654.754 us)

   792ea0d:
   PASS  bench        17 of 17 items passed, 33 s
   note: tests/cases/carrier_offset: 48 records required, 0 allowed to miss, 48 received, 0 damaged copies excused

With the old demodulator only the offsets run failed, and no record with a
bad CRC left. Every lost packet was never started.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Offset
     - Lost, demodulator of 370f93a
     - Lost, 792ea0d
   * - +40 kHz
     - 0 of 6
     - 0 of 6
   * - -40 kHz
     - 0 of 6
     - 0 of 6
   * - +75 kHz
     - 6 of 6 (3 link, 3 ADV_IND)
     - 0 of 6
   * - -75 kHz
     - 6 of 6 (3 link, 3 ADV_IND)
     - 0 of 6
   * - +100 kHz
     - 6 of 6 (3 link, 3 ADV_IND)
     - 0 of 6
   * - -100 kHz
     - 6 of 6 (3 link, 3 ADV_IND)
     - 0 of 6
   * - +150 kHz
     - 6 of 6 (3 link, 3 ADV_IND)
     - 0 of 6
   * - -150 kHz
     - 6 of 6 (3 link, 3 ADV_IND)
     - 0 of 6
   * - All
     - 36 of 48
     - 0 of 48

The unit bench of demod-offset-1 lost four of six packets at +-75 kHz with
the old demodulator. Here all six are lost. We did not look into the
difference.

Simulation time
---------------

The case holds 548,000 samples (6.85 ms). The offsets run goes from 2.36 to
9.25 ms of simulated time, and the twelve runs from 32.94 to 39.83 ms. An
earlier version of the case with a 40-byte pair at +-150 kHz took 7.33 ms,
and we dropped that pair to save 0.48 ms. The runs took 31.2 s in all
before the case. With it, the same command reported 39.2 s, 42 s, 47 s,
52 s and 54 s for the runs of the same build, because the host was shared,
and the unchanged offsets run alone took 2.2 s and 4.6 s back to back. We
then ran the twelve runs one at a time, each on the build before the case
and at once on the build with it. They took 41.0 s and 47.4 s in all, and
the offsets run 2.6 s and 10.8 s. At the speed of the first run before the
case (31.2 s) the twelve runs would take about 37 s of the 40 s budget, so
the budget is nearly spent.

make test passes (model tests, unit benches, four-state check, skewed
synchronizers). ``signoff run signoff/ble_capture.toml --only
mutants,coverage -j 4`` on 792ea0d passes both: coverage 97.13 % of lines
and 94.73 % of branches, mutants 28 of 30 caught and 16 of 20 in control
logic, in 806 s. Of the six survivors (3, 8, 99, 104, 109 and 111) only 109
is in the demodulator (the negative half of the weak band stuck at 0). It
also passes the new case, which we expected at 45 dB, since
runs/mutants-12.rst found it visible at the ports only near sensitivity. The model tests gain a check that the offset turns a
composed packet by exactly exp(2 pi j f t), seen to fail with the sign
flipped and with the offset left out, and a decode of one packet at +150
and at -150 kHz.

Not checked
-----------

The case has constant offsets only, so drift within a packet is still
tested only in the unit bench (its 251-byte packet drifting 50 kHz at
400 Hz/us). The case runs at one noise draw (seed 83), one bench seed and
45 dB, and says nothing about sensitivity off centre. We did not run the
case on a netlist.
