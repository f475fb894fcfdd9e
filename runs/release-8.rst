release-8: make signoff of 4953e8b, stopped in the route stage
==============================================================

Release 1.4 lays the block out again with the CSA #1 counter wrap, the
carrier-offset estimate, the ring-drop confirmation and counter_hold in its
RTL. Two builds came before its release run.

Candidate-3
-----------

``make signoff`` ran from a clean clone of 6a3aeb0 (the three mends with
the first offset estimate of runs/demod-offset-1.rst) with an empty HOME,
from 00:11 UTC on 2026-12-24. The flow and views reached the final database
at 01:36, 1 h 25 min with other runs sharing the machine. The flow's own
reports::

    grt: after repair:   setup WNS -0.056 ns, TNS -0.1 ns (slow), hold WNS 0.100 ns (fast)
    route: 0 violations after the fourth pass
    eco: after: setup WNS 0.174 ns, TNS 0.0 ns (slow), hold WNS 0.026 ns (fast)

The whole signoff run was stopped at its start, because the review of the
offset estimate (findings R1 to R6 in doc/design_review.rst) had already
changed the demodulator. ``signoff run --only
bench,size,placement,routing,power,slack,exceptions,constrained`` on its
final database passed all eight checks::

    figures: synth_cells=63268 cell_area_um2=1.5888e+06 wire_length_um=5.457e+06 power_mw=106.49
             setup_slack_ns=0.17449 hold_slack_ns=0.026151 timed_endpoints=63001

Every figure lies within 2% of release-7's rows in runs/signoff.csv (power
106.49 against 106.34 mW, setup +0.174 against +0.174 ns, cell area
1,588,841 against 1,577,015 um2), so the release run was started with
those rows in place.

CI
--

``.ci/run`` of 4953e8b ran from a clean clone with an empty HOME at the
lowest priority beside the release run, and passed in 10 min 37 s. The
mutant check's sample of that commit left 3 and 8 (inside dft40), 99, 104
and 109 alive, 27 of 30 and 17 of 20.

Release run
-----------

``make signoff`` ran from a clean clone of 4953e8b beside the locked
limits, with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and
PYTHON_EXE set, from 01:29:34 UTC. It stopped at 01:57:42 in the route
stage::

    route: trunk pass left 0 markers and 1 unrouted nets
    Error: route_trunk.tcl, 118 the trunk pass left 0 markers and 1 unrouted nets
    make: *** [Makefile:157: build/route/ble_capture.odb] Error 1

The net was clknet_4_15__leaf_u_dft.u_dft.g_column[0].im_clk, whose only
pin was the output of its driver, clkbuf_4_15__f_u_dft.u_dft.g_column[0].im_clk
(a buf_8). It was already without loads after the tree stage::

    leaf slew target 200 ps at slow: 0 drivers sized up, 2 far leaves split, 4 clock pins still over

The tree stage gives the far sinks of a slow leaf to new buf_8 cells beside
them. On this placement every sink of that leaf lay more than 100 um from
its driver, so both groups moved and the driver was left driving nothing.
Candidate-3 split no leaf, so it never showed. Since 2bda644 the tree stage
removes a leaf driver whose sinks have all moved, and its report counts
them. The route stage's check stays as it is, since a clock net without a
wire is a fault wherever it comes from.

The release run was started again from a clean clone of 2bda644 as run
release-9 (runs/release-9.rst).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - release-8 (4953e8b)
     - candidate-3 (6a3aeb0)
   * - Tree, after repair
     - setup -0.249 ns, hold +0.031 ns
     - setup -0.094 ns, hold +0.030 ns
   * - Global route, after repair
     - setup -0.059 ns, hold +0.091 ns, overflow 0
     - setup -0.056 ns, hold +0.100 ns, overflow 0
   * - Route
     - stopped in the trunk pass
     - 0 violations
