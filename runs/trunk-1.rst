trunk-1: fewer trunk buffers for the insertion delay
======================================================

route-8 missed the 3.0 ns insertion target: with sign-off's parasitics the
latest core register came 3.119 ns after the clock edge at the pin (mean
2.899 ns), and the sample and ring trees, padded to the core tree for shift,
3.160 and 3.082 ns. The issue asks for 0.1 ns of margin at slow.

Cause
-----

The clock path to the latest register (u_dft.g_column[6].value_re[2][7],
route-8, slow corner with sign-off's SPEF) had ten sg13g2_buf_16 stages on
the trunk before the tap, each 0.13 to 0.17 ns, because trunk repeaters
stood every 400 to 500 um along a 4.3 mm strip. The wire between them cost
only 0.015 to 0.045 ns a stage::

    core_clk_root_chain_1/X (sg13g2_buf_16)   0.131   0.401
    core_clk_root_chain_2/A (sg13g2_buf_16)   0.022   0.423
    core_clk_root_chain_2/X (sg13g2_buf_16)   0.137   0.560

Below that came six buf_2 pads (0.13 ns each) in front of the clock gate,
which the balance had added to match the padded core groups, and five
levels of the tree builder's binary tree under the gate. The balance also
let its target climb: it took the latest group again after every round, so
a group that overshot raised every other one (the ring tree ended 0.17 ns
after the rest at the tree stage).

Fix
---

flow/cts.tcl cuts trunk runs into pieces as close to 1,000 um as possible,
which leaves six buffers from the pin to a tap (pin buffer, one root-chain
repeater, root, two branch levels, tap). The balance fixes its target once
the gated feeds have moved, takes a pad back from a group that overshoots,
and legalizes new pads before the next round reads them. A third change,
taking out the tree builder's buffers where their loads fit on the parent
within the fanout limit, crashed repair_design (signal 11 in
RepairDesign::repairDriver) and was dropped.

Trial
-----

The changed tree stage ran on route-8's placed database and went through
global and detailed routing and the final stage with route-8's other
scripts (8 threads up to global routing, 6 for detailed routing, no marker
after the fourth iteration). Insertion and skew are from
flow/report_clock_skew.py with the final stage's own extraction, which
agreed with sign-off within 1 ps on route-7 and route-8. Sign-off was not
run on this database.

.. list-table::
   :header-rows: 1

   * - Figure (slow unless noted)
     - route-8
     - trunk-1
   * - Groups at the tree stage, estimated (ns)
     - 2.58 to 2.71
     - 2.11 to 2.24
   * - core_clk insertion, latest / mean (ns)
     - 3.119 / 2.899
     - 2.656 / 2.462
   * - smp_clk / ring_clk insertion (ns)
     - 3.160 / 3.082
     - 2.474 / 2.328
   * - core_clk skew slow / fast (ns)
     - 0.422 / 0.171
     - 0.440 / 0.249
   * - Setup WNS after global-route repair (ns)
     - -0.244
     - -0.232
   * - Setup / hold, final extraction (ns)
     - +0.061 / +0.029
     - -0.448 / -0.020
   * - Non-leaf clock pieces on Metal2 and Metal3
     - 254
     - 229

The trunk now gives 0.34 ns of margin on the insertion target. On the new
trunk a 1,000 um segment adds about 0.06 ns of wire delay, and the slew at
its far end stays under 0.25 ns::

    core_clk_pin_buffer/X    (sg13g2_buf_16)   0.170 pF  0.080   0.180
    core_clk_root_chain_1/A  (sg13g2_buf_16)             0.139   0.059
    core_clk_root/X          (sg13g2_buf_16)   0.336 pF  0.150   0.227
    core_clk_gates_1_south_2/A (sg13g2_buf_8)            0.237   0.099

Setup did not follow. The worst path after extraction is the sample FIFO's
read side into pfb_filter (u_fifo.rd_bin[1] to u_pfb.sample0[12]), 6.95 ns
of logic through long-wire buffers, which the global-route repair had not
seen as critical. The lower insertion also shortens the clock path on which
the late and early derates differ, so it is not the cause. The next run
repairs setup at global route to a margin of 0.2 ns on every endpoint.
