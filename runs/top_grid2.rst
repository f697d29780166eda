================================
VSS straps across the spine (I4)
================================

The top's VSS hot spot at ``clkbuf_3_3_0_clk_regs`` (2.13 % by the stand-in
in C10, 1.96 % in C9) lies in the spine channel. The spine rails reach M7 only
through the stacks under the M7 straps that cross the spine, and over a
partition VSS has 12 straps to VDD's 18. Along the spine the VSS stacks
therefore stood up to 21.6 um apart, in eight gaps, while VDD's stood at most
16.2 um apart. The register clock's two BUFx12f buffers sit in one of those
gaps and draw from one VSS rail, so the whole drop along that rail lands on
them.

Fix
===

The grid stage adds a VSS M7 strap across the spine in every VSS gap wider
than the widest VDD gap, over the partition's VSS M5 strap nearest the middle
of the gap that is clear of the VDD straps. That gives four straps in each
partition column, at 17.298, 49.698, 82.098 and 190.098 um from the
partition's origin, which are the positions of I3's stubs. Each is a
full-height strap of the core grid, and M7 blockages over both rows cut it to
the spine. The blockages are removed once pdngen has run, and pdngen trims
each strap to the outermost rails it reaches (y = 105.273 to 112.347 um).

The stubs of I3 (C7) were drawn by the script itself, with copies of the
neighbouring strap's vias, and gave 196 markers each of ``M5.AUX.3`` and
``M6.AUX.3``. The copy took only the via boxes of each stack. pdngen also
places an M5 and an M6 fill rectangle at every stack between the via levels,
and the copies had none. With pdngen building the straps, every new stack has
its fill like every other stack of the grid. The stage now measures the
widest gap between M2-to-M7 stacks of each net along the spine rails and
stops when VSS's is wider than VDD's.

The grid of the 2.0 head was built on the routed partition of tag ``v1.2``,
before and after the change, on the same floorplan::

   pdn: VSS straps across the spine at 17.298, 49.698, 82.098, 190.098 um from each partition's origin
   pdn: VDD 37 stack columns along the spine, widest gap 16.200 um from x = 120.618 um
   pdn: VSS 33 stack columns along the spine, widest gap 16.200 um from x = 114.930 um
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   pdn: VDD 1157 M2 rails, 0 without a via up
   pdn: VSS 1157 M2 rails, 0 without a via up
   stack_keepouts: 119 blockages over 76 columns of via stacks, 1305.9 um2, around 14 fixed cells
   bump_sources: 28 VDD and 27 VSS bumps, 224 and 216 feed points

``make axim_lpm-bumps`` found the committed bump file equal to the grid. A
shape-by-shape comparison of the two grids found nothing removed or moved and
808 shapes added: the eight M7 straps, 112 stacks of five via levels with
their 112 M5 and 112 M6 fill rectangles, and eight M7-to-M8 vias. The
keep-outs cover the new stacks without change to
``flow/axim_lpm/stack_keepouts.tcl``. Placement and the clock tree ran on the
new grid (``make axim_lpm-cts``), and no cell other than a tap lies under any
of the 112 new M3 landings. The clock tree stage read setup -24.5 ps and hold
-82.7 ps ahead of the hold repair at global route. No build of the 2.0 head
without the straps went that far, so these figures have nothing to compare
with.

Results
=======

The DRC figures come from the kit's KLayout deck, run on eight windows of the
pdn-stage GDS (the partition's own layout streamed in), each 12 um wide and
13.9 um tall, centred on a new strap and reaching 2 um into both rows. The
same windows were cut from the GDS of the grid before the change. Both runs
found 54 marker classes. The only difference is 112 more ``M5.W.2`` markers,
each exactly on the M5 fill rectangle of a new stack (0.492 um wide, against
the rule's 0.480 um). That class stands at every stack of the grid, old ones
included (224 in the same windows before the change), and sign-off's DRC of
C16, whose grid has the same stacks, passed but for the tool row. No marker
moved or went away.

The IR estimate is OpenROAD's ``analyze_power_grid -net VSS`` on the clock
tree database of this build. It was fed at the 216 VSS points of the
committed bump file and used the stand-in's resistances (the kit's extraction
settings, with M8 and M9 at M7's sheet resistance). Instance power came from
OpenSTA with the functional constraints and its default activity, and the
partitions drew no current. The figure before the change comes from the same
database with the 800 shapes of the eight straps below M8 removed, so the
placement is the same in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - VSS stack columns along the spine
     - 25
     - 33
   * - Widest VSS gap along the spine
     - 21.6 um (eight gaps over 16.2 um)
     - 16.2 um
   * - Widest VDD gap along the spine
     - 16.2 um
     - 16.2 um
   * - Keep-outs under the stacks
     - 111 over 68 columns, 1270.0 um2
     - 119 over 76 columns, 1305.9 um2
   * - Deck markers in the eight windows
     - 3,624, of which 224 ``M5.W.2``, none of ``M5.AUX.3`` or ``M6.AUX.3``
     - 3,736, of which 336 ``M5.W.2``, none of ``M5.AUX.3`` or ``M6.AUX.3``
   * - VSS at ``clkbuf_3_3_0_clk_regs`` (72.52, 111.78)
     - 5.32 mV
     - 1.78 mV
   * - VSS at ``clkbuf_3_2_0_clk_regs`` (72.52, 112.32)
     - 4.34 mV
     - 1.23 mV
   * - Worst VSS in the spine, at ``place1275`` (22.22, 108.54)
     - 6.80 mV
     - 6.78 mV
   * - Mean VSS over the spine's 1,023 cells
     - 0.81 mV
     - 0.66 mV

The buffer pair falls by about 3.5 mV, and the spine's worst cell, at its west
end beside the west strip and outside every gap, is unchanged. 433 cells read
slightly more after the change, by at most 0.43 mV (``wire1982`` at 153.79,
106.38, from 1.18 to 1.61 mV), since the M8 strap over the spine now carries
the new straps' current. The worst VSS cell of the top in this estimate,
27.06 mV at (19.58, 146.88) in the west strip, is the same before and after.
With default activity and unloaded partitions these figures are not
comparable with the stand-in's, and only the differences count.

Not checked
===========

Routing, timing and sign-off were not run on the new grid, and neither was the
stand-in (``make check-ir-hier``), which needs sign-off's power run of a routed
top. The new straps take eight M7 tracks in the spine and add the same pads
on the VSS rails as the stacks beside them. Their effect on the router is not
known. The deck finished on the windows only. Its runs on the whole pdn-stage
GDS (grid and taps, partitions empty) and on one window over the whole spine
had not finished after more than an hour and were stopped. The top's drop
from this change comes from the first full 2.0 build.
