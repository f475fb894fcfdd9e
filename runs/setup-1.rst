setup-1: the slowest setup paths by class
=========================================

Release-3 met setup at slow with maximum RC by +0.146 ns and rebuild-1 by
+0.100 ns, both under 2% of the period (0.143 ns), the record check's own
tolerance. We read the 20 slowest setup endpoints at slow of both release
builds on this machine from sign-off's own timing files
(timing/func/slow_1p08V_125C/sta.tsv of release-3 and release-2) and sorted
them by class. rebuild-1's databases are not here; its worst path, as
reported, is of the first class.

.. list-table::
   :header-rows: 1

   * - Class
     - release-3 (worst)
     - release-2 (worst)
   * - Ring link-table result: u_match.lt_done to u_regs.lt_wdata, lt_wtag,
       and u_regs.ring_up_delay to ack_toggle
     - 9 (+0.146)
     - 13 (+0.056)
   * - SRAM read: u_demod.u_cs0 and u_cs1 A_DOUT to read_word
     - 7 (+0.234)
     - 6 (+0.048)
   * - dft40 datapath: u_dft8 q0 to pair_im, u_scale_a
     - 3 (+0.229)
     - 1 (+0.154)
   * - demod phase: u_demod.u_phase y to x
     - 1 (+0.185)
     - 0

Ring link-table result
----------------------

The path from u_regs.ring_up_delay[0] to u_regs.ack_toggle, release-3's
worst, runs 4.3 ns east through 16 wire buffers to an and3 of the matcher
(u_match._22950_) and back: ABC had merged the regfile's condition
``lt_done && !abandoned && ring_live`` into the matcher's partition because
lt_done drives it. lt_done also enabled the 146 staging registers of
LT_TAG, LT_DATA0 to LT_DATA3 and LT_STATUS across the strip. The ring's
accesses carry no latency target of the specification; they reach the core
by handshake at 25 MHz. So the result now lands in registers beside the
register file with no logic in front, and the sequencer acts on it a cycle
later (commit 25961cb, doc/plan.rst, Register ring). At the tree stage of
run A on the new RTL the worst endpoint of u_regs has +5.68 ns.

SRAM read
---------

Every SRAM output is registered at once, and the SRAM clocks run 0.5 ns
ahead of their read registers, which leaves about 1.5 ns after the macro's
clock-to-output. But the placer pulls a read register toward the logic that
it feeds. In release-3 the channel-state read registers (u_demod.read_word)
stood up to 1,081 um from their pins, 171 of the 498 read registers more
than 200 um, and release-2's worst path spent 1.07 ns in four wire buffers
between u_cs1's A_DOUT[1] and read_word[33]. flow/global.tcl now pulls every
register fed straight from a macro output to within 100 um of its pin in x
and y after global placement (206 of 498 moved). Put right at the pins,
they filled the rows along the halos (90 squares over 90% cell density
after global placement, against 25). At the tree stage, on the placement
estimate, the worst read path went from +0.313 ns (run A) to +1.134 ns
(run C), while demod's own worst path went from +0.011 to -0.123 ns.

Repairs that undid themselves
-----------------------------

The new runs reached about 0 ns at global routing where release-3 reached
+0.131 ns, and the global-route logs show why. After the setup repair the
stage removes rebuffer chains of four or more cells (kept from route-9,
where one chain of 38 buf_1 cost 0.59 ns) and then repairs hold, without
repairing setup again.

.. list-table::
   :header-rows: 1

   * - Global route (slow, ns)
     - release-3
     - A
     - B
     - C
     - A2
   * - Setup repair reaches
     - +0.203
     - +0.032
     - -0.033
     - -0.039
     - +0.032
   * - Rebuffer cells removed in chains
     - 0
     - 88
     - 162
     - 105
     - 88, then a second setup repair: +0.200
   * - After hold repair, WNS / TNS
     - +0.131 / 0.0
     - -0.468 / -1.4
     - -0.856 / -5.9
     - -0.320 / -1.0
     - +0.006 / 0.0

The removal left weak drivers on the nets that the chains had driven (in
run B an o21ai_1 inside u_dft8 took 1.09 ns once its chain was gone). A2 is
run A's hold database through the global-route stage with one change, a
setup repair after each removal, and it got back to +0.200 ns. The hold
repair, the legalization after it and the incremental route then took that
to +0.006 ns. The hold repair may use up all the setup margin of a path it
buffers, so at global route it now keeps 0.1 ns of setup
(``-setup_margin 0.1``). It changed nothing on either placement. Run D's hold
database ended at -0.339 ns with and without it (cand1), after the second
repair had reached -0.147 ns, with the same 799 hold buffers, and run A's
ended at +0.006 ns both times (cand2 against A2). So the loss comes from
legalizing the repairs' and hold buffers and from the routes around them,
and not from hold buffers on the slow paths. The
tree stage also repairs setup again after a removal.

A, B and C are the runs of runs/density-2.rst: A the new RTL and the tree
stage of runs/clock-slew-1.rst, B with padded legalization, C with the read
registers pulled to their pins.
