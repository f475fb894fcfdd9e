rtl-pairing-1: the rtl check on the byte-marker delay
======================================================

Run release-9 (2bda644) failed the signoff command's rtl check, which
candidate-3 (6a3aeb0) had passed. Only rtl/demod.sv differs between the two
RTL trees. The check compares the netlist register by register, so it can
judge the placed netlist as well as the final one, and equiv had already
shown that the final netlist matches synthesis. We therefore built each
candidate only through global placement (``make global``, 6 threads, about
4 min) in a separate checkout and ran ``signoff run --only rtl --out ...``
on it, with a configuration that differed from signoff/ble_capture.toml only
in ``files.odb = "build/global/ble_capture.odb"``. Each check took 330 to
410 s.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Probe
     - RTL
     - rtl check
   * - rtl-1a
     - 2bda644
     - 4 of 6 items, 944 of 13,507 registers and 388 macro inputs differ
       (the release-9 failure, repeated at global placement)
   * - rtl-1b
     - 1328c78, before the byte marker moved to the write register
     - PASS, 7 of 7 items, 23 of 43,871 points on random cycles
   * - rtl-1c
     - 2bda644 with the marker delay as a packed vector
     - 4 of 6 items, 816 of 13,508 registers differ
   * - rtl-1d
     - 2bda644 with the marker delay fed from pk_byte_valid
     - PASS, 7 of 7 items, 26 of 43,901 points on random cycles (the
       stale pending row made the run itself FAIL)
   * - rtl-1e
     - the committed form of rtl-1d
     - PASS, 7 of 7 items, 21 of 43,901 points on random cycles (again
       with the stale pending row)

Cause. Commit 2aaec52 added a delay for the byte marker from the merge stage
to the write register. Its first stage took ``byte_stage[RESPONSE_STAGE]``,
the same input, reset and clock as ``pk_byte_valid``, so synthesis merged the
two flip-flops and the netlist kept only ``u_demod.pk_byte_valid``. The
check's help says that merged registers are paired, but this pair was not:
the first register that it reports is the marker byte of the channel-state
write data (``u_demod.u_cs1.wr_data[9:16]``), and the check then gave up
pairing across the whole design (455 RTL registers without a partner,
among them write masks of the link matcher that it pairs on every other
build). Writing the delay as a packed vector (rtl-1c) changed nothing.

Fix. The delay now starts from ``pk_byte_valid`` itself, so the RTL has no
second flip-flop with that function. The written channel-state word is the
same in every cycle. demod_tb, the other unit benches, the four-state check,
the skewed-synchronizer runs and the top-level bench (17 of 17 items) pass
on the change.

Not checked here. The probes stop at global placement, so the final
netlist of the new RTL is judged only by the next release run. No attempt
was made to reduce the pairing failure to a small case for the signoff
command, and signoff/pending carries no 'tool:' row for it, since the
design no longer contains such a pair.
