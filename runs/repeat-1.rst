repeat-1: the same commit built twice
=====================================

A second ``make signoff`` of 21cc737 (rebuild-1) came out 45 cells larger
after synthesis than release-3 from the same RTL, script and thread count,
and its clock tree and margins moved with it. repeat-1 finds the cause,
fixes it and shows two clean clones in different folders building the same
files through global placement and on to global routing.

Cause
-----

We synthesized one commit (21cc737) from three clones at once, in folders
whose paths differ in length (``a``, ``a2`` and ``bbbbbbbb_longer``), with
an empty HOME::

   clone              cells   netlist lines that differ from clone a
   a                  63,035  0
   bbbbbbbb_longer    63,035  2
   a2                 62,990  25,799
   release-3          63,038  50,282

So synthesis alone does not repeat, even with equal inputs. We dumped the
design after every command of flow/synth.tcl in two runs and compared the
dumps. They agree through the first flatten and optimization and first
differ after ``splitnets``, then after ``submod``:

- ``splitnets`` creates the single-bit wires in the order of the original
  wires' addresses in memory, so the order of the module's wires changes
  from run to run.
- ``submod`` names each unit port that it makes from an unnamed wire
  ``n1``, ``n2`` and so on, in the order of the wires' addresses
  (``connect \A { $flatten\u_regs.$105y \n8 }`` in one run is ``\n6`` in
  the other). ABC then reads its inputs in another order and maps a
  slightly different netlist.

Memory addresses follow everything that the process allocated before,
the checkout's path among it, so the result changed with the folder as well
as from run to run. Slang's parser threads are not the cause: with
``--threads 1`` the dumps still differed after ``submod``.

Fix
---

flow/synth.tcl sorts the design after each ``splitnets`` and after
``submod``, and before ``submod`` gives every unnamed wire that crosses
between units a name, ``unit_link_N``, numbered in sorted order (13 wires
on the current RTL). With that, every dump of the two runs was equal, and
so were the netlists.

Check
-----

Two clean clones of 91e3a19 (the fix, on the RTL of 25961cb), one in
/var/cache/rep1/a and one in
/var/cache/repeat_b/second_checkout_folder/ble_capture, ran ``make
global`` side by side, each with an empty HOME of its own, 8 threads, and
different locales (LANG=C against LANG=de_DE.UTF-8 with LC_ALL=C.UTF-8).
The DEF was written from each global database afterwards. The second clone
was then brought to 2d025d8 (the tree-stage changes) and ran ``make -o
build/global/ble_capture.odb grt`` beside a third clone of 2d025d8 in
/var/cache/runA that had been given the first clone's files up to global
placement (run A of runs/density-2.rst)::

   file                              SHA-256, both builds
   build/synth/ble_capture.v         48b98a356bc34c323eae4b3bec3f7ae756176dd54eb0f5a9644d3dc4f4fd83e6
   build/floorplan/ble_capture.odb   4684a44cddc4960290ff314c1487ccd659ca4d7d4ffb804fefcd46525ba44745
   build/pdn/ble_capture.odb         17431c2b5840ea1035a8cea77e2b0fcd3bdfc7b6ae17d240b2e1992453080814
   build/global/ble_capture.odb      734027610a3fbc33cbb2e6376a86b92c21dc94f87fe302c707735ed2be80d4fe
   build/global/ble_capture.def      b0bea8562a5d022afd8cff169df4f0a2cc789e4713620e5c9c7ab335e010817d
   build/place/ble_capture.odb       e692ef6288d391b9c7bcae4a92a2d40ea078d741f15c32b9dc844dcc460d2b30
   build/place/ble_capture.def       7c917ce976ba752e60552aed670197e6cdc6458f796ad16871ef4c4009da4303
   build/cts/ble_capture.odb         57b0cb898f63efc377e8a581cab77efb37204dca02482c2a46207f4202793ec3
   build/hold/ble_capture.odb        0c4bf447c9dadc82cb4b2c71e867134b7e5b2438f0fd2990249ddc3dfde880bd
   build/grt/repaired.odb            6aba8eb6712c023fb781ff0360b96b892f94682cef70ff0430cdf11167a7ea19
   build/grt/ble_capture.odb         d54d173b2e72d5ec2d3dff96f4f3c3765e695b7d18738bf08187f7d1e26baa80

Every file is equal in the two builds, so the stages after synthesis
(floorplan, grid, global placement with its scan stitching, placement with
its repair, the clock trees, the shift hold stage and global routing with
its repair and antenna diodes) repeat at 8 threads on equal inputs, with
HOME, locale and folder changed. The synthesized netlist has 63,089 cells.
Two more builds agree with this: cand2 took run A's hold database through
the global-route stage of 43b6005 and ended at the same +0.006 ns and 849
hold buffers as A2, which had the same stage without the hold repair's kept
margin. Detailed routing, the ECO and the final stage were not compared in
two builds. The router runs on 8 threads, and the next clean release run
is where its result will be compared with a candidate build of the same
commit.
