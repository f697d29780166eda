============================
Clean rebuilds C6 and C7
============================

Clean rebuild C6
================

C6 is one ``make signoff`` from a fresh clone of commit ``bf29f9a`` with an
empty ``build/``, started at 20:56 and not touched, at 8 threads. It carried
the changes after release 1.0: the per-partition event counts in the command
engine (review row R16), budget revision 2 as corrected from C5 with the
partition tree regrouped by place (P16), the reset gate kept from hold repair
and the top's ECO stage in the chain (E5), and the spine's VSS stubs (I3).
It ended by itself at 22:59.

The partition (P17) came out as P16, with the same figures at every stage,
and signed off::

  SIGNOFF PASS lpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on it passed too, with 29 items. P17 read setup
+88.2 ps, hold +1.5 ps at FF, port skew 21.8 ps, IR drop 0.633 %, 21,545
cells and 3,021.6 um2 of cell area.

The top (T14) stopped in its global-route stage on the first route after the
clock tree::

  [INFO GRT-0096] Final congestion report:
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              397268         89791           22.60%             1 /  0 / 60
  M3              461988         96046           20.79%             0 /  1 / 18
  M4              373203         75845           20.32%             1 /  0 / 32
  M5              344526         44246           12.84%             0 /  1 /  1
  M6              259625         57083           21.99%             1 /  0 / 68
  M7              234948         32054           13.64%             0 /  1 /  1
  Total          2071558        395065           19.07%             3 /  3 / 180
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The top's sign-off and the project's checks then failed for want of its
layout. C5's top had no overflow on the same route.

Cause
-----

141 of the 149 congestion markers lie between x = 20 and 30 um and y = 95
and 120 um, the west mouth of the spine, where the maintenance bus leaves
the west strip between the two west partitions. The maintenance master's
event registers are placed there, beside the partitions' response pins. The
new count logic of each partition's events sits between those registers and
the command engine, and the placer put it in the mouth as well.

.. list-table:: Placement of the top, 4_place
   :header-rows: 1

   * - Figure
     - C5 (T13)
     - C6 (T14)
     - V1
   * - legalized HPWL
     - 142,683.7 um
     - 153,291.4 um
     - 142,681.2 um
   * - cells in the spine's west mouth (x < 40 um, within the spine)
     - 396 + 78 of the master
     - 491 + 96 of the master
     - 404 + 79 of the master
   * - maintenance master's centroid
     - (22.8, 101.9) um
     - (31.7, 100.6) um
     - (22.5, 101.7) um

V1 is C6's commit with the frozen command engine, built by hand through the
clock tree at four threads on P17's views. It places as C5 did, with the VSS
stubs in its grid, and the route that stopped C6 ended on V1's tree with no
overflow, 13 extra iterations and 174,832 um of wire (C6: 180 overflows
after 50 iterations, 259,750 um). A global route of C6's RTL placed without
the stubs (on P13's views, before the tree) ended with 12 markers in the same
mouth, so the stubs are not the cause.

Fix
---

The engine's change was withdrawn (commit ``99d8be0``). Its path is met
through the flow: in E5, with the frozen engine, T13's tree read setup
+27.8 ps at sign-off after the ECO stage, the counter path among the paths
that met. The bench keeps the cases that came with the change, which pass on
the frozen engine, and coverage and mutants stay at their bars on it.

Not done in C6: the top's layout, its sign-off, flat timing, the per-context
check and the IR split. ``make handoff`` was run on the partition alone.

Clean rebuild C7
================

C7 is one ``make signoff`` from a fresh clone of commit ``9c7f10a`` with an
empty ``build/``, started at 23:03 and not touched, at 8 threads. It is C6
with the command engine as frozen. The partition (P18) took 34 minutes to
GDS, and the top (T15) took from 23:38 to 00:51: 16 minutes of global route
with no overflow, 26 of detailed routing (5,122 violations to 0) and 26 of
ECO, whose routing also ended at 0.

P18 signed off as P17 did, and so did its release run::

  SIGNOFF PASS lpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's sign-off read::

  PASS  slack        36 of 36 items passed, 60 s
  FAIL  clocks       14 of 16 items passed, 110 s
        fail slew/func/TT: 166.81 ps (at most 60), u_ingress0.lane_valid$_SDFF_PN0_/CLK; 1 of 1640 pins over
        fail slew/shift/TT: 166.81 ps (at most 60), u_ingress0.lane_valid$_SDFF_PN0_/CLK; 1 of 1640 pins over
  OPEN  ir           0 of 2 items passed, 280 s
  PASS  lvs          7 of 7 items passed, 299 s
  FAIL  drc          3 of 6 items passed, 691 s
        fail rule/M5.AUX.3: 196 of 'M5 may not bend' at (71.28, 105.28) in axim_lpm, ...
        fail rule/M6.AUX.3: 196 of 'M6 may not bend' at (71.28, 105.28) in axim_lpm, ...
  FAIL  record       16 of 20 items passed, 0 s
  SIGNOFF FAIL axim_lpm (not signed off): 26 passed; failed: drc, clocks, record; open: ir; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` on the top ended ``SIGNOFF FAIL axim_lpm (not
signed off): 26 passed; failed: ir, drc, clocks, record``. The record item
compares with C5's figures, and ``signoff run --record`` on placement,
routing, slack and power took C7's into ``runs/signoff.csv``.

.. list-table:: The top in C5 and C7, sign-off
   :header-rows: 1

   * - Figure
     - C5 (T13)
     - C7 (T15)
   * - setup, SS
     - -8.3 ps, 4 endpoints
     - +30.9 ps
   * - hold, FF
     - -3.1 ps, 3 endpoints
     - +21.7 ps
   * - clock pin slew, TT
     - 27.8 ps at most
     - 166.8 ps at one pin
   * - ``M5.AUX.3``, ``M6.AUX.3``
     - none
     - 196 and 196
   * - router markers
     - 0
     - 0
   * - own cells, cell area
     - 14,128, 1,822.0 um2
     - 15,818, 1,972.7 um2
   * - port skew, SS
     - 24.1 ps
     - 24.7 ps

The timing items that failed C5 pass: the reset gate kept from hold repair
and the ECO in the chain do at the top what E5 did on T13's tree.

Two new misses
--------------

Every ``M5.AUX.3`` and ``M6.AUX.3`` marker lies at one of the VSS stubs
across the spine (x = 38, 71, 249, 281 um and their copies), where the stub's
copied via stacks meet the partitions' straps. The stubs (I3) were first
built in C7. They are out of the grid now (commit ``d64dc22``); C5 without
them read 2.04 % on VSS by the stand-in.

``u_ingress0.lane_valid`` was left by the tree builder on a branch net, not a
leaf: its driver stood in the spine at (78.6, 111.5) um and fed six leaf
buffers in the north-west corner as well as the register, at (12.5, 192.8)
um. The leaf balancing then put its delay buffers on that whole branch net.
The tree stage now moves such a register to the nearest leaf before the
leaves are balanced (commit ``ef6c160``). Run again by hand on C7's placement
at 8 threads, the stage put ``lane_valid`` on ``clkbuf_leaf_55_clk_regs``
9.6 um away, with 8,632 own cells against 8,802 and a mean flop arrival of
477.9 ps at SS against 518.6. Routing and sign-off were not run on it.

No clean rebuild has run with either fix.

The project's checks
--------------------

``make checks`` ran on P18 placed four times in T15. Scan flush (20 chains,
17,068 flops), four-state reset, SLVT share (6.93 % partition, 3.40 % top,
6.38 % flat), channels, the DRC stand-in (4,745 ``M4.W.3`` markers, none off
the SRAMs' M4 supply pins) and the IR stand-in and split passed::

  ir_split: VDD partition 0.63 % (share 0.75 %), top 1.52 % (share 2.25 %), together 2.15 % (limit 3.00 %) pass
  ir_split: VSS partition 0.58 % (share 0.75 %), top 1.97 % (share 2.25 %), together 2.55 % (limit 3.00 %) pass

Flat timing missed hold at FF in ``func`` by 2.0 ps on two key inputs into
``u_ingress0``, and met everything else::

  flat_timing: func  slow  setup worst     44.5 ps, total        0.0 ps met
  flat_timing: func  slow  hold  worst      9.0 ps, total        0.0 ps met
  flat_timing: func  fast  setup worst    230.7 ps, total        0.0 ps met
  flat_timing: func  fast  hold  worst     -2.0 ps, total       -2.5 ps FAIL
  flat_timing: shift slow  hold  worst     10.6 ps, total        0.0 ps met
  flat_timing: shift fast  hold  worst      6.9 ps, total        0.0 ps met
  flat_timing: func  fast  u_lane0_west setup inside   379.0 setup in   452.8 setup out   517.2 hold inside     1.5 hold in    40.2 hold out    22.1
  flat_timing: func  fast  u_lane0_east setup inside   379.1 setup in   353.7 setup out   340.7 hold inside     1.5 hold in    45.0 hold out    23.8

The two key inputs count their input delay from a register inside a
partition, so the top's own sign-off, which times the partition by its view,
reads them with margin, and the ECO judges by flat timing only the paths
across a partition's edge. Every path inside, into and out of each copy
meets.

The per-context check passed the setup side of every port in all four
copies in both modes, ``scan_en`` included (358.4 ps inside of 365.9 ps in
the west copies). It missed the hold side at outputs: ``mnt_rsp_*`` in the
west copies down to -69.2 ps outside in ``func`` and -74.6 ps in ``shift``
against the -63 ps minimum, and ``lane_out_*`` in the east copies down to
-48.5 ps against -44 ps, 30 misses in ``func`` and 45 in ``shift``. The
minimums came from C5, and C7's top clocks the registers that capture those
outputs later against the partitions than C5's did (mean flop arrival at FF
316.3 ps at the top, 305.3 and 316.6 ps in the west and east copies).

``make check-handoff`` passed at both levels (14 and 12 files), with the
top's views made from the database that sign-off judged, and its Liberty now
states the whole clock latency (``clk`` 371.1 to 526.0 ps at SS).

Open after C7
-------------

- The two new misses of the top, the register on a branch net and the
  stubs. The flow has a change for each since C7, and neither has been
  through a rebuild.
- Flat hold at FF on the key inputs (-2.0 ps). The ECO's flat step now
  charges a path from a top input port to its endpoint (commit c187357). Run on
  C7's flat data at FF, it lists ``key0_addr[63]``, ``[37]`` and ``[55]``
  into ``u_ingress0`` at -2.0, -0.5 and -0.0 ps among 107 pins; no ECO has
  run with it.
- The hold side of the per-context check at ``mnt_rsp_*`` and ``lane_out_*``.
- The tool rows, unchanged with signoff 1.6d.
- The top flow's own final report read setup -8.8 ps on 60 endpoints, all
  from ``scan_en`` to scan-enable pins. The flow leaves ``scan_en`` free in
  ``func`` so that shift paths get their hold repair, and the ECO's hold
  buffers lengthened those paths. Sign-off holds ``scan_en`` at 0 in
  ``func`` and times it at 100 MHz in ``shift``, so the line is no sign-off
  figure, but the stage reports cannot show a real setup miss behind it.
