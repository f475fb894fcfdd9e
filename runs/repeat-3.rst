repeat-3: the release commit built twice, GDS included
======================================================

repeat-2 found every database equal in two builds of 59523dc, but the two
GDS files differed. KLayout writes the time of writing into the library and
into every structure of a GDS by default, and flow/stream_gds.py now writes
the GDS without it (65a9827). repeat-3 builds 65a9827 twice on one machine:

* /work/rel_1_1, a clean clone, ran ``make signoff`` from 18:23 UTC on
  2026-12-22 (run release-5, LANG unset),
* /var/cache/repeat_3/x/y/ble_capture, a second clean clone, ran ``make
  final`` beside it from 18:38 to 19:58 UTC, with LANG=de_DE.UTF-8 and
  LC_ALL=C.UTF-8.

Each had an empty HOME of its own, only PATH, PDK_ROOT, FLOW_HOME and
PYTHON_EXE set, and the default of 8 threads. Both folders are on one
machine, so the check covers the checkout's path, HOME and locale, not a
second host.

::

   file                              SHA-256, both builds
   build/synth/ble_capture.v         48b98a356bc34c323eae4b3bec3f7ae756176dd54eb0f5a9644d3dc4f4fd83e6
   build/floorplan/ble_capture.odb   4684a44cddc4960290ff314c1487ccd659ca4d7d4ffb804fefcd46525ba44745
   build/pdn/ble_capture.odb         17431c2b5840ea1035a8cea77e2b0fcd3bdfc7b6ae17d240b2e1992453080814
   build/global/ble_capture.odb      734027610a3fbc33cbb2e6376a86b92c21dc94f87fe302c707735ed2be80d4fe
   build/place/ble_capture.odb       e692ef6288d391b9c7bcae4a92a2d40ea078d741f15c32b9dc844dcc460d2b30
   build/cts/ble_capture.odb         988e4fe11ad8793d04e7b9f81b3aba24e1f507a216a7a8bcff155520fd29d94c
   build/hold/ble_capture.odb        297c66694c047caa1d8047416bbf83ff631ef096084dbb16f4988c3a97f88be1
   build/grt/repaired.odb            7463b066d4d841a7cba95dafaa7e30b6ad722f9a3437d1798a6fa1a0c1dec3d1
   build/grt/ble_capture.odb         0cc4e9e8a04d0ee70d6afc0cb39f82eca4f8392e253ac188d65667d3c52f149c
   build/route/trunk.odb             a74e9bda3fa98a2c53a74b7f8207a0714ef470027d8d018730f98a8ca3725b10
   build/route/ble_capture.odb       e4d22f37e8c61a3caab22f226e01f792bab977ecd36868b58e280fd77d8dfe9e
   build/eco/round1.odb              54183c9afb514a7e3c30c49cccee12beb6097a3e327325b7913b6e7f9f672b14
   build/eco/edited.odb              54e972bb6b36c91ece9a76dbac7007d152d048b9299d728e43957c6153b4689c
   build/eco/ble_capture.odb         920dfe08f54a59d360f85015c1f9a7afd3ac8e8783655441fae04e8eaebf6fce
   build/final/ble_capture.odb       a20749010a3fe987281b6a018d8c9173ebc6d220d09f0834f7228e624428b98e
   build/final/ble_capture.def       0eb300bb39bb7fd38412580f349343718a942bf9a54e8cf8ca636a16b486f733
   build/final/ble_capture.v         3e75273e8af9d11930a1b8b7b916d1c58f2016fe8024d565d85a7461af79424c
   build/final/ble_capture.gds       f3f64b7d68483ca19ad3b22d7df83b9336b90c67a2621f9a03aee2736bc5bf9b

Every file from the netlist to the GDS is equal. The stages up to the
ECO's first round also equal repeat-2's hashes for 59523dc, whose scripts
up to that round are the same. From the ECO's second round on, the
databases differ from repeat-2's, because that round now puts a buffer in
front of u_match._22804_/A instead of a third diode (doc/plan.rst, ECO).

The final SPEF files differ in one line, the ``*DATE`` of the header that
OpenROAD's write_spef fills with the time of writing (19:40:45 against
19:57:38). With the first four lines left out, ble_capture.spef is equal in
both builds. The corner files written from it by flow/scale_spef.py carry
the same line. The Liberty views were not built in the second clone, and
nothing after the final stage was compared.

SPEF with a fixed date line
---------------------------

The final stage then wrote the *DATE line with a fixed text (1e4ce2c). The
second clone checked out 1e4ce2c and ran ``make final`` again, which redid
only the final stage, since no earlier stage's inputs had changed. Its
SPEF files equal those of run release-6, a clean clone of 1e4ce2c::

   build/final/ble_capture.spef        9ab7d646c1ff5188...
   build/final/ble_capture_slow.spef   d9931cdf6c3d06d1...
   build/final/ble_capture_fast.spef   4683f3b2326d8ca9...

release-6's final database, DEF, netlist and GDS also equal release-5's
(a2074901..., 0eb300bb..., 3e75273e..., f3f64b7d...).
