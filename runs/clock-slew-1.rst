clock-slew-1: clock-pin slew at typical
=======================================

Sign-off's clocks check holds every clock pin to 150 ps at the typical
corner. rebuild-1 failed it on one pin (u_dft.g_lane[2].lane[7][30] at
167.03 ps), where release-3 had passed with 86.2 ps at its worst. The flow
never looked at typical, and neither run showed the pin to the flow's slow
and fast sessions as a problem, because 167 ps at typical is about 260 ps
at slow, inside the 0.35 ns limit.

Cause
-----

We read release-3's final database. Its worst clock pin at typical,
u_dft.g_lane[0].lane[2][22] at 86.2 ps, hangs straight on a branch net of
its lane's gated tree (clknet_3_5_0 of g_lane[0].lane_clk), beside four leaf
buffers and a dummy load, at the end of 564 um of wire. Every other pin is
at 75 ps or less. The tree builder hung 46 registers on branch nets this
way. In run B of runs/density-2.rst it also clustered dft40 lane registers
up to 700 um apart onto one leaf behind a buf_8 (212 ps at typical on the
placement estimate). dft40's lane registers stand spread along the front
stretch behind their column clock gates, so their trees are the long ones.
Release-3's clock pins read 0.65 of their slow slew at typical, on average.

Fix
---

flow/cts.tcl, after the tree builder:

- A register on a branch net moves to the nearest leaf net of its own tree
  with room under the fanout limit of 8 (46 of 46 moved in runs A and C).
- A leaf whose pins pass 200 ps at slow (about 130 ps at typical) gets a
  buf_8 in place of its buf_2 or buf_4 driver.
- A leaf still over the target behind a buf_8 gives its sinks further
  than 100 um from the driver to new buf_8 cells beside them, one for each
  group within 100 um, fed from the driver's input so that the stage count
  stays. In its first form, with one new buffer per leaf (run B2, the clock
  stage again on run B's placement), the worst pin at typical went from
  212.1 ps to 87.5 ps.

flow/report_clock_slew.tcl reads a stage's database at the typical corner
and reports the worst clock pin. The Makefile runs it after the tree
(placement estimate), after routing and after the ECO (extracted, nominal
RC), and the last fails the ECO over 150 ps. On release-3's final database
with its typical SPEF it reads 86.2 ps at u_dft.g_lane[0].lane[2][22], the
figure and pin of sign-off, over 12,972 pins. Held to 80 ps on the same
database it fails as it should::

   Error: report_clock_slew.tcl, 92 clock-pin slew at typical 86.2 ps is over 80.0 ps

Results after the tree (placement estimate, typical):

.. list-table::
   :header-rows: 1

   * - Run
     - Registers moved off branch nets
     - Leaves split
     - Worst clock pin at typical
   * - A (no padding)
     - 46 of 46
     - not in the flow yet
     - 94.6 ps
   * - B (padded legalization)
     - 44 of 44
     - not in the flow yet
     - 212.1 ps, 2 pins over 150 ps
   * - B2 (B's placement, one split)
     - 44 of 44
     - 1
     - 87.5 ps
   * - C (read registers near pins)
     - 46 of 46
     - not in the flow yet
     - 87.4 ps

The ECO does not repair a clock leaf, since it holds every clock wire while
it routes. A pin that passes the limit only after routing therefore stops
the ECO stage, and the tree stage is where it is fixed.
