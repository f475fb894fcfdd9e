repeat-2: the release candidate built twice, to the GDS
=======================================================

repeat-1 showed equal files through global routing from two clones of an
earlier commit. repeat-2 repeats the check on commit 59523dc, the flow and
RTL of release-4, on a newly installed machine of the same kind, and goes on
through detailed routing, the ECO and the final stage.

Two clean clones of 59523dc were built side by side, each with an empty HOME
of its own and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, at the
default of 8 threads:

* /var/cache/release_4/ble_capture ran ``make signoff`` (run release-4,
  LANG unset),
* /var/cache/repeat_2/another/deeper_path/ble_capture ran ``make grt`` from
  11:31 to 12:18 UTC, beside it, and then ``make final`` from 14:26 UTC,
  with LANG=de_DE.UTF-8 and LC_ALL=C.UTF-8.

Both folders are on one machine, so the check covers the checkout's path,
HOME and locale, not a second host. The two builds loaded the machine
differently while they ran (release-4's signoff command and a record run
shared it with the second build's routing).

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
   build/eco/round2.odb              5a2db8f6670c33c5c8ec40afe788afaa60cf695c884dd23a5344f6d2c4374110
   build/eco/edited.odb              1e66ff732f79fbe8881b5c0dfb641ac900d7ff667d81f0fd392fe87c0d7f7d6b
   build/eco/ble_capture.odb         7045aa191e3b9cb0dd04f01e507e9c07545c1ac6267da8c4c397e140992caa6c
   build/final/ble_capture.odb       878fbedcbd36d98526a81c86797a2f79aacd37c83476bab2dd43fec75d6221a6
   build/final/ble_capture.def       f355ba908c7fc38ec1a2a6c1b0724e96b231af877d828ac2d514196ce86c0443
   build/final/ble_capture.v         ff712a0d729d5e7d3d664e2a259c485b31afef1c342bada506f4bb98b2a57b43

The netlist, floorplan, grid, global placement and placement hashes are
also the ones that repeat-1 recorded on the previous machine for 91e3a19
and 2d025d8, whose RTL, synthesis script and placement scripts are those of
59523dc. The tree database differs from repeat-1's (57b0cb89...) because
the tree stage's script changed after 2d025d8 (the leaf-slew block before
the repairs, the split of far sinks and the repair after each chain
removal). A third build of that later tree script, a clean clone of
c2fe80f on the previous machine, had written the same tree database as both
builds here (988e4fe1...).

Every database from synthesis to the final stage is equal in the two
builds, detailed routing and the three ECO rounds included, and so are the
final DEF and netlist. The two GDS files differ (8d8e30f9... against
f2fabbae...). They are streamed by KLayout from the equal DEF, and the GDS
header holds the time of writing, but the two files were not compared
shape by shape, so that cause is not shown. The second build ended at
16:26 UTC.
