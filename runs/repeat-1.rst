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
The DEF was written from each global database afterwards. Both clones were
then brought to 2d025d8 (the clock-tree changes) and ran ``make -o
build/global/ble_capture.odb grt`` side by side::

   file                              SHA-256, both clones
   build/synth/ble_capture.v         48b98a356bc34c323eae4b3bec3f7ae756176dd54eb0f5a9644d3dc4f4fd83e6
   build/floorplan/ble_capture.odb   4684a44cddc4960290ff314c1487ccd659ca4d7d4ffb804fefcd46525ba44745
   build/pdn/ble_capture.odb         17431c2b5840ea1035a8cea77e2b0fcd3bdfc7b6ae17d240b2e1992453080814
   build/global/ble_capture.odb      734027610a3fbc33cbb2e6376a86b92c21dc94f87fe302c707735ed2be80d4fe
   build/global/ble_capture.def      b0bea8562a5d022afd8cff169df4f0a2cc789e4713620e5c9c7ab335e010817d
   build/place/ble_capture.odb       e692ef6288d391b9c7bcae4a92a2d40ea078d741f15c32b9dc844dcc460d2b30
   build/place/ble_capture.def       7c917ce976ba752e60552aed670197e6cdc6458f796ad16871ef4c4009da4303

Every file is equal in the two clones, the databases included, so the
stages after synthesis (floorplan, grid, global placement with its scan
stitching and placement with its repair) repeat at 8 threads on equal
inputs. The synthesized netlist has 63,089 cells.
