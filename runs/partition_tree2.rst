==============================================
Partition clock tree on the corrected rows
==============================================

Budget revision 2 was corrected from flat timing of C5 (see *Axim-LPM
partition budgets*, Revision 2). ``rst_n`` now has 165 ps outside instead of
619 ps, ``scan_en`` 496 ps instead of 461 ps, ``scan_in*`` 491 ps and
``scan_out*`` 600 ps, with smaller changes at ``lane_in_*``, ``mnt_rsp_*`` and
two minimum delays. Three partition runs followed, each by ``make`` in its own
copy of the checkout and build folder at 4 threads:

- P14 built the partition to the corrected rows with the flow of release 1.0.
- P15 took P14's placement through the tree and global route with the tree
  fix below.
- P16 is a full build with the tree fix and a faster ``scan_en`` tree, taken to
  GDS and sign-off.

Cause
=====

P14 failed as C4's P12 had (see *Partition clock tree on P12's inputs*).
With the tree builder's own clustering the register tree has 28 leaves, so
its H-tree has one level and each of the two branch buffers drives half the
block. The east branch ``clkbuf_1_1_0_clk_regs`` at (115.7, 41.0) took 12
leaves, five of them in the west half up to 96 um away, and eight SRAM clock
buffers hung at the SRAM pins up to 126 um away. ``clkbuf_leaf_20``,
with 21 port registers of the spine edge, was one of the far leaves::

  5_1_tree: 3857 registers at 296.0 ps on average (slow), the 432 at ports from -7.7 to +85.5 ps of it
  6_grt: 3857 registers at 307.6 ps on average (slow), the 432 at ports from -8.3 to +102.1 ps of it

A second level of the tree builder's H-tree does not help on this floorplan.
With ``-sink_clustering_size 12`` the register tree got 37 leaves and four
branch buffers, but the builder placed all four between x = 40 and 79 um, and
shared the leaves out by count, so that ``clkbuf_2_0__f_clk_regs`` drove a leaf
151 um away. Moving stray loads to the nearest branch (``attach_stray_loads
50``, as tried on X1) then found no branch near the east leaves, and the port
registers read -11.8 to +67.8 ps at the tree stage. The logic lies in the
channels between six SRAM columns and along the west and spine edges, which
the builder's geometry does not follow.

Fix
===

The tree stage now rebuilds the upper levels of the register tree by place
(``regroup_clock_tree`` in ``flow/common/port_clock.tcl``), between the
repeater step and legalization:

- The leaves under the clock port are shared out between the branch buffers
  by k-means, seeded with the leaves farthest apart, and each branch buffer is
  placed at the centroid of its leaves.
- Where a leaf would still be more than 25 um from its branch buffer (half the
  builder's cluster diameter), a branch buffer of the same master is added on
  the same parent net, and the sharing is run again. The tree builder's dummy
  loads move with their driver.
- The level above is shared out the same way, without added buffers.

The tree builder is asked for clusters of at most 12 sinks, so that its
second H-tree level gives four branch buffers to start from. After the
regrouping, ``attach_stray_loads 50`` moves each register that is more than
50 um from its leaf to the nearest leaf of the same gate and depth (13
registers in P16). The SRAM clock buffers stay at their SRAM pins and are fed
from the net above their nearest leaf, as in P13, which is now a branch of
their own part of the block.

In P16 the regrouping added five branch buffers, three of them for a single
far leaf each::

  clock branch: clkbuf_2_1__f_clk_regs to (35.4, 2.0), 12 loads, farthest 24.3 um
  clock branch: clkbuf_2_3__f_clk_regs to (3.8, 70.6), 6 loads, farthest 15.2 um
  clock branch: clock_branch_1 to (3.1, 17.4), 5 loads, farthest 19.9 um
  clock branch: clkbuf_1_1_0_clk_regs to (31.0, 32.4), 6 loads, farthest 66.1 um

The ``scan_en`` row leaves 365.9 ps inside, against the 384.2 to 400.7 ps that
P13's tree takes in place. On P14's placement P15 missed setup at global route
by 62.9 ps on 1,685 endpoints, every one reached from ``scan_en``. The worst
are the clock gates' ``SE`` pins, which are checked at the gate's own clock,
about 150 ps before the flops, with 52.7 ps of setup time. The flops missed
by up to 55.4 ps, behind the port's two repeaters, four tree levels and the
repair's rebuffering. The ``scan_en`` tree (``buffer_tree`` at global
placement) now has a fanout of 8 above its leaves instead of 4, which saves a
level (256, 32 and 8 buffers), and the clock gates' ``SE`` pins join it two
levels up, on the same buffers as the second level.

Results
=======

.. list-table:: Port registers against the mean clock arrival, flow reports
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage, corner
     - P14
     - P15
     - P16
   * - Clock tree, SS
     - -7.7 to +85.5 ps
     - -11.3 to +9.4 ps
     - -11.3 to +9.4 ps
   * - Clock tree, FF
     - -5.2 to +78.2 ps
     - -4.2 to +7.9 ps
     - -4.2 to +7.9 ps
   * - Global route, SS
     - -8.3 to +102.1 ps
     - -6.8 to +5.1 ps
     - -10.2 to +11.7 ps
   * - Global route, FF
     - -6.5 to +91.6 ps
     - -3.0 to +5.4 ps
     - -2.4 to +14.7 ps
   * - Routed and extracted, SS
     - ``-``
     - ``-``
     - -26.0 to +2.0 ps
   * - Routed and extracted, FF
     - ``-``
     - ``-``
     - -11.1 to +5.3 ps

.. list-table:: Tree and timing figures
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - P14
     - P15
     - P16
   * - Slowest register-tree net at SS, tree stage
     - ``clkbuf_1_1_0_clk_regs``, 21 loads, 152.5 ps
     - ``clkbuf_1_1_0_clk_regs``, 6 loads, 58.6 ps
     - ``clkbuf_1_1_0_clk_regs``, 6 loads, 58.6 ps
   * - Farthest clock load, tree stage
     - 125.9 um (``macro_clock_10``)
     - 72.5 um (``macro_clock_8``)
     - 72.5 um (``macro_clock_8``)
   * - Worst register clock pin slew at SS, tree stage
     - 60.9 ps
     - 44.2 ps
     - 44.2 ps
   * - Clock tree stage setup, hold
     - -55.8 ps, +7.6 ps
     - -39.1 ps, +7.6 ps
     - +1.3 ps, +7.9 ps
   * - Global route setup, hold
     - -38.1 ps, -26.0 ps
     - -62.9 ps, +6.7 ps
     - -9.0 ps, +7.8 ps
   * - Cells at global route
     - 26,733
     - 21,184
     - 21,047

The branch slews and distances were read from each tree stage database in a
separate timing session with the stage's own wire model. The other figures
are the flow's own report lines. P15 and P16 built the same register tree,
with the same regrouping lines and branch nets. The branch buffers drive at
most 12 loads, with 48.3 ps of slew at most.

P16's only misses at global route are five ``scan_en`` paths to clock gates of
stages 4 and 5 (-9.0 ps at ``g_stage[5].u_stage.u_address_gate.u_icg/SE``).
Every flop's ``SE`` pin met. Detailed routing ended with 0 violations, and on
extracted parasitics the ECO stage found hold at -4.5 ps on 31 endpoints and
put in 494 hold buffers, whose routing again ended with 0 violations::

  7_eco_before: setup WNS 3.4 ps, TNS 0.0 ps
  7_eco_before: hold WNS -4.5 ps, TNS -42.9 ps
  8_final: setup WNS 3.3 ps, TNS 0.0 ps
  8_final: hold WNS 1.3 ps, TNS 0.0 ps
  8_final: 3857 registers at 277.6 ps on average (slow), the 432 at ports from -26.0 to +2.0 ps of it
  8_final: 21544 cells (7120 buffers), 3021.5 um2 of cells

The final setup figure is a ``scan_en`` path, since the flow leaves the enable
free. Its worst path, to the same clock gate, leaves the pin at 821.9 ps and
reaches ``SE`` at 944.1 ps through two repeaters and one tree buffer, with
3.3 ps to spare at SS. The partition's own timing thus reads 362.6 ps inside
for ``scan_en``, against the row's 365.9 ps (P13 was built to 400.9 ps). Flat
timing reads an inside share in place somewhat larger than the partition
alone (*Axim-LPM partition budgets*, Checking), so P16's figure in the top is
not known until it is placed there. The routed port registers came out
earlier than at global route, which leaves 18 ps of sign-off's 44.4 ps window
on the early side.

Sign-off of P16
===============

The whole sign-off ran on P16 from a clone of the branch at the flow's commit,
with ``--record``, since the cell area and slacks moved more than 2 % from
P13's row in ``runs/signoff.csv``::

  PASS  clocks       10 of 10 items passed, 428 s
  PASS  ir           2 of 2 items passed, 500 s
  PASS  drc          3 of 3 items passed, 700 s
  SIGNOFF PASS lpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off, P13 (release 1.0, the uncorrected rows) and P16
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - P13
     - P16
   * - Port skew, func, SS
     - 15.2 ps (``g_stage[5].u_stage.out_key[63]``, late)
     - 21.7 ps (``in_length[0]``, early)
   * - Port skew, func, FF
     - 10.3 ps
     - 13.2 ps
   * - Clock pin slew at TT
     - 44.0 ps
     - 46.3 ps
   * - Setup at SS, output paths included
     - +23.5 ps (``rst_n`` to ``reset_n``)
     - +89.7 ps (``in_plan[13]`` to ``scan_out[3]``)
   * - Hold at FF
     - +0.9 ps
     - +1.3 ps
   * - Drop on VDD
     - 0.663 % at ``macro_clock_2``
     - 0.633 % at ``macro_clock_2``
   * - Drop on VSS
     - 0.703 % at ``clkbuf_1_1_0_clk_regs``
     - 0.585 % at ``macro_clock_0``
   * - Cells, cell area
     - 23,212, 3,155.3 um2
     - 21,544, 3,021.5 um2

Both dies are 202.50 x 101.25 um. The VSS drop no longer sits on a branch
buffer, and the VDD drop is at the same SRAM clock buffer as in P13, which
stays at its SRAM pin. P13's worst setup path was ``rst_n``, whose 619 ps
outside P16 no longer carries.

Not done
========

P14 and P15 were stopped in detailed routing, P14 because its port registers
were already 102 ps late at global route, and P15 because of its ``scan_en``
paths. P16 reused P15's build folder, so P15's stage logs were overwritten,
and its figures above are the report lines read while it ran. The top was not
rebuilt, so P16 has not been timed in its four places, and its views (built by
``make partition``) were not checked against the top.

With the corrected rows, flat timing of C5 (P13 in T13) was checked again by
``scripts/port_budgets.tcl`` on C5's data, in both modes at SS and FF. Every
port lands within its budget except ``scan_en`` inside, 384.2 to 400.7 ps
against 365.9 ps in all four copies::

  port_budgets: FAIL u_lane0_west scan_en inside 400.7 ps over its 365.9 ps
  port_budgets: FAIL u_lane0_east scan_en inside 385.8 ps over its 365.9 ps
  port_budgets: FAIL u_lane1_west scan_en inside 398.4 ps over its 365.9 ps
  port_budgets: FAIL u_lane1_east scan_en inside 384.2 ps over its 365.9 ps
