release-6: make signoff of 1e4ce2c, release 1.1
===============================================

``make signoff`` ran from a clean clone of 1e4ce2c beside the locked
limits, with an empty HOME, only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE
set, and the default of 8 threads, from 20:20 UTC on 2026-12-22. The flow
reached the GDS at 21:38, the signoff command ran from 21:41 to 22:50 (its
DRC decks took 4,114 s), and the own checks ended at 22:52, 2 h 32 min in
all. Its verdict::

    PASS  antenna      1 of 1 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 4114 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ble_capture: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks gave seven PASS and ``FAIL placed_density`` (133 squares of
20 um over 90%, worst 100.0% at x 1,460 um, y 680 um), so ``make signoff``
ended with an error and the block is not signed off.
``signoff run signoff/ble_capture.toml --release`` was not run.

1e4ce2c differs from release-5's 65a9827 in the bench (the ageing check of
the hopwb run and the single_connect case), the SPEF's date line,
runs/signoff.csv and signoff/pending. Its final database, DEF, netlist, GDS
and pictures are byte for byte those of release-5, and its SPEF files those
of a second final stage in another clone (runs/repeat-3.rst).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - func
     - +0.1920 / +1.9600 / +2.5946
     - +0.0625 / +0.0417 / +0.0269
   * - shift
     - +17.491 / +18.100 / +18.368
     - +0.0625 / +0.0416 / +0.0270

Recovery is at least +3.309 ns (func, slow), and removal +0.208 ns (func,
fast) and +0.228 ns (shift, fast). Setup at slow with maximum RC is 0.049 ns
above the 0.143 ns (2% of the period) aimed at. Static IR drop is 0.10%
(1.18 mV) on VDD and 0.19% (2.31 mV) on VSS at 139.3 mW. From sign-off's
report::

    all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
    control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    lines    97.129 % (at least 90), 2402 of 2473 covered
    branches 94.981 % (at least 90), 984 of 1036 covered

The survivors are 4, 8 and 23 over all modules and 103 and 108 in control
logic (runs/mutants-9.rst).

Clock figures
-------------

The worst clock-pin slew at typical was 94.6 ps after the tree, 85.2 ps
after routing and 88.4 ps after the ECO, all at
u_dft.g_lane[1].lane[6][18], against 150 ps. From the own clock_skew check
(build/own/clock_skew.log, sign-off's parasitics)::

    slow corner (planned SRAM lead 0.500 ns)
    clock      registers macro pins     min    mean     max    skew
    core_clk       12626         14   2.198   2.353   2.515   0.317
    smp_clk          304          0   2.266   2.279   2.297   0.032
    ring_clk         175          0   2.218   2.225   2.238   0.020

    fast corner (planned SRAM lead 0.227 ns)
    core_clk       12626         14   0.942   1.069   1.112   0.170
    smp_clk          304          0   0.940   0.946   0.952   0.012
    ring_clk         175          0   0.925   0.930   0.937   0.012

The scan shift simulation passed on all 8 chains (3,340 cycles at 25 MHz).
The clock nets above the leaf buffers have 71,981 um of wire on Metal4 and
102,124 um on Metal5, and none below.

Flow figures
------------

63,089 cells after synthesis (sign-off's synth_cells 63,079); setup
-0.349 ns after the tree's repair and +0.006 ns after the global-route
repair, with overflow 0; 75 delay cells between the trees; the ECO's round
1 added 24 buffers and 56 diodes, and round 2 a diode and a buffer in front
of u_match._22804_/A, after which the route's antenna check found no net.
The ECO's extracted figures were +0.192 ns setup and +0.027 ns hold.

Hand-off
--------

``make -o build/final/ble_capture.gds handoff HANDOFF_RUN=release-6`` ran on
a copy of this build's setup, synthesis, grid and final files in a clone of
1e4ce2c. Every view read back (build/handoff/MANIFEST.txt), and its
integration tables equal doc/integration_tables.rst.
