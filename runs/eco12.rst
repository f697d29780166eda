================================
The functional ECO of release 1.2
================================

The ERROR_SOURCE register was added to the routed top of 1.1 by the ECO stage
of ``eco/`` (*Axim-LPM specification*, Functional ECO of release 1.2). The
stage was tried by hand on the top of the clean rebuild C10 (run E8, in
several rounds), then ran in the chain of the clean rebuild C11, the build of
release 1.2 (run E9).

Trial on C10 (E8)
=================

The patched RTL synthesized to 7,174 cells against 6,941 for 1.1, with seven
new flops, all ``DFFHQNx1``. The stage found 17 registers to build (the seven
new ones, seven bits of ``s_axil_rdata``, both bits of ``s_axil_rresp`` and
one of ``s_axil_bresp``) and 290 gates in their cones::

  eco: 17 registers to build, 290 gates in their cones
  eco: 297 cells added, 71 removed, 297 nets created
  eco: cells of the change placed in 2.2 118.2 20.6 200.6 um
  eco: 7 registers stitched ahead of u_mnt_master.rd_data_q\[39\]$_DFF_P_

The rounds each stopped on one fault, fixed in the stage before the next:

- The hold repair's buffers found no free site beside their pins, since the
  rows are filled (``DPL-0036`` on ``hold8979``). The fill now goes before
  the edits, and the rows are filled again at the end. Sign-off's ``frozen``
  check counts no fill cell, as a run that only refilled C10's top showed
  (0 cells added, removed or moved).
- A line copied from the ECO stage of 1.1 ended the router's incremental mode
  a second time, and ``global_route`` crashed in
  ``dbBlockCallBackObj::removeOwner``.
- Extracted, the top read setup -212.9 ps on the UNCORRECTABLE counter's
  path, from ``u_mnt_master.uncorrectable_events[6]`` to
  ``u_cmd_engine.uncorrectable_add[2]``. The event register's QN took 291.0
  ps, since its own net now also carried the new priority logic's wire to the
  west strip. A register of 1.1 that feeds the change from over 10 um away
  now gets a buffer beside it for the new loads (65 in C10's top).
- Sign-off's ``electrical`` found 24 pins over the 320 ps slew limit, up to
  455.2 ps at ``eco_11819/B``, on the net of a leaf buffer at x = 274.6 um
  that drove 258 um to the west strip. The repair sees no wire on new nets
  (``EST-0027``), so a far leaf now gets a repeater every 80 um at most.
- Sign-off's ``equiv`` left ``u_cmd_engine.acc_data[58]`` and ``[63]``
  undecided against the patched netlist, whose synthesis maps their cones
  otherwise than 1.1's. Their cones are now copied from the patched netlist
  too (``eco/changed_registers``).

The round before the last two fixes routed with no marker and read, after
extraction, setup +10.9 ps and hold +3.5 ps in the flow, and at sign-off
setup +20.0 ps and hold +3.5 ps. The register file's worst path, from
``rst_n`` to ``u_axil_regs.cmd_word[17]``, went from +29.1 ps before the
change to +19.1 ps after it in the flow's reports
(``reports/regs_path_before.rpt`` and ``regs_path_after.rpt`` of the stage)::

  PASS  frozen       4 of 4 items passed, 66 s
  ERROR equiv        5 of 6 items passed, 84 s
  FAIL  electrical   7 of 13 items passed, 46 s
  PASS  slack        36 of 36 items passed, 46 s
  PASS  lvs          7 of 7 items passed, 300 s
  PASS  routing      6 of 6 items passed, 269 s
  PASS  bench        14 of 14 items passed, 95 s
  PASS  gatesim      20 of 20 items passed, 182 s
  PASS  goals        7 of 7 items passed, 0 s
  figures: cells_added=378 cells_removed=71 cells_resized=0 cells_moved=0 nets_rerouted=1080

Its ``ir`` (6.26 % and 8.45 %) and ``drc`` (4,548 ``M4.W.3`` markers) items
fail for the causes of the top's two ``tool:`` rows. That run's figures were
recorded in ``runs/signoff.csv`` as the first of the ECO configuration.

``axim_lpm_eco_e8.png`` is that round's top drawn by ``make eco-image``,
with the change's cells highlighted: the cones and new registers in the west
strip beside the register file, and the leaf buffers at the event registers
along the spine.

E9 on the top of 1.1 as C9 built it
===================================

E9 ran the stage of commit ``fcbff4b`` (``make eco``) in a second checkout
whose databases of both levels of 1.1 equal C9's (``runs/rebuild6.rst``), at
8 threads, as the clean rebuild C11 runs it. The top of 1.1 read setup
+1.6 ps in the stage's session with the views of 1.2, where C10's read
+17.6 ps. The two data registers' cones, copied from the patched netlist,
brought 340 more gates::

  eco: 19 registers to build, 630 gates in their cones
  eco: 637 cells added, 119 removed, 637 nets created
  eco: 106 buffers beside registers that feed the change from over 10 um
  eco: repaired: setup WNS 1.6 ps, TNS 0.0 ps, hold WNS 5.3 ps, 0 setup and 0 hold endpoints failing
  eco: 782 cells new, resized or moved, 14 nets ending on a pin at a grid line, 2003 nets to route (1221 wires removed)
  eco: against the start, 228394 cells added, 119 removed, 0 resized, 0 moved, 2003 nets routed again

The router took 33 shorts on M3 in the west strip down to none over its
later iterations, about 45 minutes in all. Extracted, the top read::

  eco final: setup WNS -150.6 ps, TNS -183.0 ps, hold WNS 9.3 ps, 2 setup and 0 hold endpoints failing

Both misses end at the copied registers: ``u_cmd_engine.phase[6]`` to
``u_cmd_engine.acc_data[63]`` through 14 cells of the copied cone, most of
them of size 1, at -150.6 ps, and to ``acc_data[58]`` at -32.4 ps. The
repair before routing saw those nets without wire, and the stage has no
timing repair after extraction. The 782 cells are also over the plan's goal
of 600, and 2,003 nets over its 1,500. Copying those cones settles the
equivalence but costs more than the change itself, so the next step is to
keep the two registers' gates of 1.1 and settle their proof otherwise, and to
add a repair round on the extracted top.

Its sign-off (``signoff run signoff/axim_lpm_eco.toml`` in that checkout)
read::

  PASS  electrical   13 of 13 items passed, 50 s
  FAIL  slack        35 of 36 items passed, 51 s
        fail setup/func/SS: -0.15057 ns (at least 0), u_cmd_engine.phase[6]$_DFF_P_/QN to u_cmd_engine.acc_data[63]$_DFFE_PP_/D; 2 of 4118 endpoints miss, by 0.183 ns in all
  PASS  equiv        6 of 6 items passed, 78 s
  PASS  frozen       4 of 4 items passed, 81 s
  PASS  routing      6 of 6 items passed, 224 s
  OPEN  ir           0 of 2 items passed, 290 s
  PASS  lvs          7 of 7 items passed, 307 s
  OPEN  drc          3 of 4 items passed, 546 s
  FAIL  goals        5 of 7 items passed, 0 s
        fail cells_added: 782 (at most 600)
        fail nets_rerouted: 2412 (at most 1500)
  FAIL  record       17 of 20 items passed, 0 s
  SIGNOFF FAIL axim_lpm_eco (not signed off): 26 passed; failed: slack, goals, record; open: ir, drc; not applicable: antenna, rebuilt, faults

The repeaters cleared the slew misses and the copied cones settled the
equivalence. ``ir`` (6.26 % and 8.45 %) and ``drc`` (4,776 ``M4.W.3``
markers) are open on their ``tool:`` rows. The record item compares with
E8's figures, taken on C10's top, and fails on setup, cell area and wire
length.

The project's checks on E9's top (``make -k -j4 checks-eco`` in that
checkout) read::

  scan_flush: axim_lpm, 20 chains, 17075 flops, 1963 shift cycles
  scan_flush: PASS
  four_state: PASS
  slvt_share: flat             6605 of 101663 cells SLVT,  6.50 % (limit 28 %) pass
  channels: pass
  flat_timing: func  slow  setup worst   -150.6 ps, total     -183.0 ps FAIL
  flat_timing: func  fast  hold  worst      1.5 ps, total        0.0 ps met
  flat_timing: shift fast  hold  worst      9.3 ps, total        0.0 ps met
  port_budgets: u_lane1_east 345 ports timed, untimed unread 100, 0 misses
  drc_nested: 4776 M4.W.3 markers at the top, 0 off the 5280 M4 supply pins of fakeram_256x64 in 4 copies of lpm_partition; 0 in the block's own run
  ir_hier: VDD landing worst own drop 11.99 mV (1.90 %, share 2.25 %) pass, clkbuf_3_3_0_clk_regs at (71.1720, 112.0500)
  ir_hier: VSS landing worst own drop 12.35 mV (1.96 %, share 2.25 %) pass, hold7359 at (439.9650, 31.8600)

Flat ``func`` setup fails on the same two paths as sign-off. The seven new
flops joined a top chain (17,075 flops against 17,068). The per-context check
found no miss at any port in any of the four places in either mode.

With ``-j4`` the IR split ran before the stand-in had written its results and
failed on the missing files. It has no rule that orders it after the
stand-in, which ``scripts/checks.mk`` now has. Run alone afterwards it read::

  ir_split: VDD partition 0.63 % (share 0.75 %), top 1.90 % (share 2.25 %), together 2.54 % (limit 3.00 %) pass
  ir_split: VSS partition 0.58 % (share 0.75 %), top 1.96 % (share 2.25 %), together 2.55 % (limit 3.00 %) pass

The top's drop by the stand-in, before and after the change, on the same
top of 1.1 (C9's, whose checks C9 ran):

.. list-table::
   :header-rows: 1

   * - Rail
     - C9, before
     - E9, after
   * - VDD
     - 1.56 %
     - 1.90 % at ``clkbuf_3_3_0_clk_regs`` in the spine channel
   * - VSS
     - 1.96 %
     - 1.96 %, in the east strip

Both stay within the top's 2.25 % share. The change's leaf buffers and
repeaters along the spine draw from the channel's rails, where the register
clock's two BUFx12f buffers already sit on a stretch of 21.6 um with no VSS
stack to M7 (the cause of C10's VSS hot spot at the same buffer, README). The
strap segment that would mend it is not applied, since both rails are inside
the share.

E10: cones cut at nets that the top already computes
====================================================

Commit ``aa7aca5`` stops each copied cone at the first net that the routed
top already computes (``eco/cut_points.py``, random simulation on 512
patterns, each candidate proved by exhaustive simulation over at most 14
inputs). On the C9 top it proved 133 of the cones' 630 nets, and the cones
fell to 495 gates. None of the proved nets lies in the cones of
``acc_data[58]`` and ``[63]`` (87 and 277 gates, over 80 and 136 inputs):
the new synthesis shares no internal net with 1.1's there. The candidates
found by random simulation in the read-data cones but not proved differ at
address 0x030 alone, which 512 patterns did not reach. Near leaves were
buffered only with under 30 ps of slack, and new nets were given the wire
capacitance of their bounding box before the repair::

  eco: 19 registers to build, 495 gates in their cones
  eco: 502 cells added, 114 removed, 502 nets created
  eco: 21 leaves buffered, being over 40 um from their new loads, or over 10 um with under 30 ps of slack
  eco: repaired: setup WNS 1.6 ps, TNS 0.0 ps, hold WNS 8.2 ps, 0 setup and 0 hold endpoints failing
  eco: 560 cells new, resized or moved, 14 nets ending on a pin at a grid line, 1485 nets to route (925 wires removed)

The router started from 460 markers, mostly M3 shorts in the west strip
between y = 135 and 156 um where the copied parity trees sit, and reached
none after about 50 minutes. Extracted, the top read setup -135.9 ps, on the
same path as E9 (``phase[6]`` through ``place1201`` of 1.1 and eleven copied
gates of size 1 to ``acc_data[63]``). The same path read +31.0 ps with each
new net given the capacitance of its bounding box and no resistance: the
routed nets took 1.9 times that capacitance on average, and their slews
doubled. ``signoff run --only frozen,goals`` on E10 counted 2,298 nets
rerouted against the plan's 1,500. The router rerouted over 800 nets that the
stage left alone, around the shorts it cleared.

A scripted round on the extracted E10 top (``eco/repair.tcl``, run by hand
into a scratch folder at 4 threads) sized the change's cells with every cell
of 1.1 held: 20 cells up and 104 to SLVT, 26 pin swaps, setup -135.9 ps to
-11.3 ps before routing again. With buffering allowed it stopped on a buffer
before a held pin (``RSZ-3006``), so both setup repairs now size only.

E11: a repair round after routing
=================================

Commit ``bf79306`` gave new nets twice their box before the first repair,
sized the change's cells there with every cell of 1.1 held, and added the
round ``make eco-repair``: extraction of the routed change, setup repair by
sizing and threshold swaps of the change's cells at 10 ps of margin, hold
repair, legalization with the cells of 1.1 locked and a second incremental
route. E11 ran it in the second checkout at 8 threads::

  eco: placed: setup WNS -97.1 ps, TNS -102.4 ps, hold WNS -12.4 ps, 2 setup and 3 hold endpoints failing
  eco: repaired: setup WNS 0.3 ps, TNS 0.0 ps, hold WNS 5.1 ps, 0 setup and 0 hold endpoints failing
  eco: against the start, 557 cells added, 114 removed, 0 resized, 0 moved, 1479 nets routed again
  eco: extracted: setup WNS -68.9 ps, TNS -68.9 ps, hold WNS 3.0 ps, 1 setup and 0 hold endpoints failing
  eco: repaired: setup WNS -23.9 ps, TNS -23.9 ps, hold WNS 6.8 ps, 1 setup and 0 hold endpoints failing
  eco: against the start, 1 cells added, 0 removed, 62 resized, 0 moved, 254 nets routed again

The last line of the final session read ``setup WNS -53.6 ps, hold WNS
6.8 ps``, one endpoint failing: the second routing lost 30 ps against the
repair's estimate. The path is still ``phase[6]`` to ``acc_data[63]``. Its
worst stage is ``place1201``, a BUFx2 of 1.1 that buffers a phase decode of
the command engine: the cut at nets that the top already computes gave it 35
loads of the copied parity trees beside its 7 of 1.1, 45.8 fF, 289 ps of
slew and 169 ps of delay. It was not buffered, being near and having had
slack before the new loads were counted. In a scratch session on E11's
extracted top, a threshold swap of the cells of 1.1 on the path
(``repair_timing -sequence vt_swap``, which keeps each cell's outline, pins
and wires) took the path from -23.9 ps to +10.5 ps. Commit ``ffb450f``
therefore buffers any net of 1.1 that takes eight new loads or more (four
nets on the C9 top, up to 37 new loads), lets the repair round swap
thresholds of cells of 1.1, leaves the wires of a cell that only changed
threshold, and repairs at 20 ps of margin.

The clean rebuild C12, ``make signoff`` from a fresh clone of ``bf79306``
with an empty ``build/`` (started 00:45), built both levels of 1.1 with
``final.odb`` equal to C9's byte for byte (``5365967f`` and ``b9e03d14``). It
was stopped at 02:46 in its ECO stage, whose outcome E11 had shown.

E12: the stage of ``ffb450f``
=============================

E12 ran ``make eco`` at commit ``ffb450f`` in the second checkout, on the
top of 1.1 equal to C9's, at 8 threads (functional round 02:48 to 03:37,
repair round to 04:09)::

  eco: 19 registers to build, 495 gates in their cones
  eco: 502 cells added, 114 removed, 502 nets created
  eco: 25 leaves buffered, with eight new loads or more, over 40 um from them, or over 10 um with under 30 ps of slack
  eco: placed: setup WNS -97.1 ps, TNS -102.4 ps, hold WNS -12.4 ps, 2 setup and 3 hold endpoints failing
  eco: repaired: setup WNS 1.6 ps, TNS 0.0 ps, hold WNS 5.1 ps, 0 setup and 0 hold endpoints failing
  eco: against the start, 561 cells added, 114 removed, 0 resized, 0 moved, 1489 nets routed again
  eco: extracted: setup WNS -25.3 ps, TNS -25.3 ps, hold WNS 1.0 ps, 1 setup and 0 hold endpoints failing
  eco: repaired: setup WNS 21.5 ps, TNS 0.0 ps, hold WNS 7.4 ps, 0 setup and 0 hold endpoints failing
  eco: against the start, 1 cells added, 0 removed, 63 resized, 0 moved, 35 nets routed again
  eco final: setup WNS 16.4 ps, TNS 0.0 ps, hold WNS 7.4 ps, 0 setup and 0 hold endpoints failing

The buffers on the four heavily loaded nets of 1.1 took the extracted miss
from -68.9 ps (E11) to -25.3 ps. The repair round swapped 63 cells to SLVT,
one sized up, and rerouted 35 nets, since a threshold swap keeps its wires.
The first routing started from 3,961 markers and took 49 minutes; the
second, from 221, took 15. The top's worst setup path after the change is
the register file's, ``rst_n`` to ``u_axil_regs.cmd_word[16]``, at +16.4 ps
in the final session, against +21.8 ps before the change in the stage's
first session (``reports/regs_path_before.rpt`` and ``regs_path_after.rpt``).

Its sign-off (``signoff run signoff/axim_lpm_eco.toml --record`` in that
checkout, 04:16 to 04:31) read::

  PASS  electrical   13 of 13 items passed, 56 s
  PASS  slack        36 of 36 items passed, 57 s
  PASS  frozen       4 of 4 items passed, 77 s
  PASS  equiv        6 of 6 items passed, 77 s
  PASS  routing      6 of 6 items passed, 243 s
  PASS  rtl          7 of 7 items passed, 300 s
  PASS  lvs          7 of 7 items passed, 322 s
  OPEN  ir           0 of 2 items passed, 325 s
  OPEN  drc          3 of 4 items passed, 564 s
  FAIL  goals        6 of 7 items passed, 0 s
        fail nets_rerouted: 1826 (at most 1500)
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL axim_lpm_eco (not signed off): 27 passed; failed: goals; open: ir, drc; not applicable: antenna, rebuilt, faults, record

Setup is +7.5 ps at SS (``rst_n`` to ``u_axil_regs.cmd_word[16]``) and hold
+7.5 ps at FF. The frozen figures are 562 cells added, 114 removed, 8
resized, 0 moved and 1,826 nets rerouted; ``equiv`` proved all 1,647
registers against the patched netlist. ``ir`` (6.26 % and 8.45 %) and
``drc`` (4,776 ``M4.W.3`` markers) stayed open on their ``tool:`` rows when
tried again with signoff 1.6d. The ``nets_rerouted`` goal is missed for the
third time (E9 2,412, E10 2,298, E12 1,826). It is now a pending row of its
own, with that figure and its cause, which turns the goal's FAIL into OPEN
(``signoff run --only frozen,goals`` with the row read it as open).

The project's checks on E12's top (``make -k`` of the checks with
``CHECK_TOP_BUILD=build/axim_lpm_eco``, as ``make checks-eco`` runs them)::

  scan_flush: axim_lpm, 20 chains, 17075 flops, 1963 shift cycles
  scan_flush: PASS
  four_state: PASS
  slvt_share: flat             6639 of 101448 cells SLVT,  6.54 % (limit 28 %) pass
  flat_timing: func  slow  setup worst      8.3 ps, total        0.0 ps met
  flat_timing: func  slow  hold  worst     19.8 ps, total        0.0 ps met
  flat_timing: func  fast  hold  worst      1.5 ps, total        0.0 ps met
  flat_timing: shift slow  hold  worst     28.9 ps, total        0.0 ps met
  flat_timing: shift fast  hold  worst      7.5 ps, total        0.0 ps met
  port_budgets: FAIL u_lane1_west mnt_rsp_rd_data[3] outside -64.1 ps under its minimum -63.0 ps
  drc_nested: 4776 M4.W.3 markers at the top, 0 off the 5280 M4 supply pins of fakeram_256x64 in 4 copies of lpm_partition; 0 in the block's own run
  ir_split: VDD partition 0.63 % (share 0.75 %), top 1.61 % (share 2.25 %), together 2.24 % (limit 3.00 %) pass
  ir_split: VSS partition 0.58 % (share 0.75 %), top 1.96 % (share 2.25 %), together 2.55 % (limit 3.00 %) pass

The seven new flops lengthen top chain 17 from 498 to 505. The channels check
passed. The per-context check misses by 1.1 ps on one output of one copy,
on the hold side at FF in mode ``shift``; every other port of the four
copies lands within revision 2 in both modes. That port read -57.8 ps in
shift and -52.5 ps in func on the top of 1.1 (the checks of the same
checkout), and -64.1 ps and -58.9 ps on E12: its outside time fell by 4 to
6.4 ps in all four copies and both modes. The path, one ``OR4x1`` of 1.1
into ``u_mnt_master.rd_data_q[3]`` on ``clknet_leaf_25_clk_regs``, keeps the
cells and clock leaf of 1.1. Its capture clock comes 3.2 ps later at FF on
E12 than on the top of 1.1 (350.0 against 346.8 ps, ``report_checks -path_delay
min`` on both routed tops with their own parasitics): the leaf buffer
``clkbuf_leaf_25_clk_regs`` takes 2.4 ps more, the trunk the rest. The data
arrival is unchanged (380.1 ps). The cause is read under E13 below.

The top's drop by the stand-in, before and after the change:

.. list-table::
   :header-rows: 1

   * - Rail
     - C9, before
     - E9, after
     - E12, after
   * - VDD
     - 1.56 %
     - 1.90 %
     - 1.61 %, at ``clkbuf_3_3_0_clk_regs`` in the spine channel
   * - VSS
     - 1.96 %
     - 1.96 %
     - 1.96 %, in the east strip

``axim_lpm_eco_e12.png`` is E12's top drawn by ``make eco-image``, with the
change's cells highlighted in the west strip and the leaf buffers along the
spine.

E13: partition outputs held to their budgets
============================================

E12's miss was read again on its databases. The net that feeds clock leaf 25,
``clknet_3_3_0_clk_regs``, keeps in E12's ``eco.odb`` exactly the wire points
that it has in the top of 1.1, so the stage did not route it again. Its
extracted capacitance rose from 30.5 fF to 33.0 fF (SPEF of 1.1's top
against ``eco.spef``), the load that its driver sees from 76.5 to 79.2 fF,
because the change's new wires run beside it in the west strip. The top's own
hold check on the path keeps 27.0 ps of slack at FF (30.1 ps on 1.1), while
the port's budget asks for more: its minimum output delay of -63 ps lets
``mnt_rsp_rd_data[3]`` change 203.9 ps after the partition's clock pin in
``shift``, and the fast view's arc, the partition's earliest path, is
232.2 ps. Keeping clock nets out of the reroute rule would not have helped,
and every top path already met its hold check.

The repair round now runs a second hold repair with the partition's outputs
at their budgets (commit ``19628a7``, specification section Functional ECO
of release 1.2). ``eco/budget_arcs.tcl`` times the partition alone at FF in
each mode and writes each output's earliest time, counted from the register
that the per-context check takes as the reference (``pending_data[34]`` at
137.5 ps in ``func``, ``address_valid`` at 132.9 ps in ``shift``, where the
constraints' own reference is another register). The repair gives every
output arc of the four copies the earlier of the two times, scaled by the
top's early derate of 0.95, and repairs hold with 2 ps of margin. Its log on
E13::

  eco: partition outputs at their budgets, arcs scaled by 0.950
  eco: budgets before: setup WNS 21.5 ps, TNS 0.0 ps, hold WNS -1.3 ps, 0 setup and 1 hold endpoints failing
  [INFO RSZ-0032] Inserted 5 hold buffers.
  eco: budgets after: setup WNS 21.5 ps, TNS 0.0 ps, hold WNS 2.2 ps, 0 setup and 0 hold endpoints failing
  eco: against the start, 6 cells added, 0 removed, 63 resized, 0 moved, 59 nets routed again
  eco final: setup WNS 17.5 ps, TNS 0.0 ps, hold WNS 7.6 ps, 0 setup and 0 hold endpoints failing

The -1.3 ps at ``u_mnt_master.rd_data_q[3]`` is the check's -1.1 ps read in
the top alone. E13 is the repair round of commit ``19628a7`` run in the
second checkout on E12's functional round, whose inputs did not change
(repair round 05:25 to 05:51, its routing from 524 markers). Its sign-off
(``signoff run signoff/axim_lpm_eco.toml`` without ``--record``, 05:56 to
06:09)::

  PASS  frozen       4 of 4 items passed, 72 s
  PASS  equiv        6 of 6 items passed, 66 s
  OPEN  ir           0 of 2 items passed, 351 s
  OPEN  drc          3 of 4 items passed, 752 s
  OPEN  goals        6 of 7 items passed, 0 s
        fail nets_rerouted: 1863 (at most 1500)
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF OPEN axim_lpm_eco (not signed off): 28 passed; open: ir, drc, goals; not applicable: antenna, rebuilt, faults

Setup is +9.0 ps at SS and hold +7.5 ps at FF; 567 cells added, 114
removed, 8 resized, 0 moved, 1,863 nets rerouted. The goal row stays open
(1,863 against 1,500). The project's checks on E13's top all passed::

  slvt_share: flat             6639 of 101453 cells SLVT,  6.54 % (limit 28 %) pass
  flat_timing: func  slow  setup worst     10.6 ps, total        0.0 ps met
  flat_timing: func  fast  hold  worst      1.5 ps, total        0.0 ps met
  flat_timing: shift fast  hold  worst      7.5 ps, total        0.0 ps met
  port_budgets: shift fast pass
  drc_nested: 4776 M4.W.3 markers at the top, 0 off the 5280 M4 supply pins of fakeram_256x64 in 4 copies of lpm_partition; 0 in the block's own run
  ir_split: VDD partition 0.63 % (share 0.75 %), top 1.61 % (share 2.25 %), together 2.24 % (limit 3.00 %) pass
  ir_split: VSS partition 0.58 % (share 0.75 %), top 1.96 % (share 2.25 %), together 2.55 % (limit 3.00 %) pass

Scan flush, four-state reset and channels passed as well, and every port of
the four copies lands within revision 2 in both modes. The closest at FF are
``lane_out_nexthop[17]`` of ``u_lane1_east`` in ``func`` (-42.2 ps against
-44 ps) and ``mnt_rsp_rd_data[5]`` of ``u_lane0_west`` in ``shift`` (-60.0
ps against -63 ps). ``mnt_rsp_rd_data[3]`` of ``u_lane1_west`` no longer
appears among the closest. Only the repair round was run, so the ECO's
functional round is E12's.

C13: clean rebuild of ``8309214``
=================================

C13 was started from a fresh clone of ``8bde8fe`` with an empty ``build/``:
``make partition top`` built both levels of 1.1 (05:05 to 06:45), with
``final.odb`` equal to C9's byte for byte (``5365967f`` and ``b9e03d14``).
The checkout was then moved to ``8309214``, which changes ``eco/`` and
documents only, and ``make signoff`` ran (06:54 to 08:54), keeping the 1.1
stages by their inputs' content. The partition signed off (SIGNOFF PASS, 29
checks). The ECO's functional round retraced E12's routing marker for marker
(3,961, 674, 463 and on to 0), and the ECO'd ``final.odb`` equals E13's byte
for byte (``54500cb1``). Its sign-off read as E13's, SIGNOFF OPEN on ``ir``,
``drc`` and ``goals`` (``nets_rerouted`` 1,863), and every check of ``make
checks-eco`` passed. C13 is therefore not the release: the goal row was the
only open item that is not a fault of the command, and E14 met it.

E14: M2 wires kept over cells with no M2 shapes
===============================================

Of the 928 wires of 1.1 that E12's functional round removed, 814 belonged to
nets with a shape on M1, V1 or M2 over a new cell, counted on C9's top with
E12's placement of the change. ASAP7 cells have their pins on M1, and only
78 masters (flops, clock gates and a few wide gates) have M2 shapes. An M2
wire over any other cell shorts nothing, as the router leaves such wires over
placed cells in every routed block, and only 182 of those nets have a shape
on M1 or V1, or on M2 over a cell with M2 shapes. The rule now routes only
those again (commit ``80ddd57``). E14 ran ``make eco`` with it in the second
checkout on C9's top (07:11 to 08:41)::

  eco: 561 cells new, resized or moved, 15 nets ending on a pin at a grid line, 929 nets to route (368 wires removed)
  eco: against the start, 561 cells added, 114 removed, 0 resized, 0 moved, 929 nets routed again
  eco: extracted: setup WNS -24.7 ps, TNS -24.7 ps, hold WNS 0.5 ps, 1 setup and 0 hold endpoints failing
  eco: budgets before: setup WNS 21.8 ps, TNS 0.0 ps, hold WNS -1.4 ps, 0 setup and 1 hold endpoints failing
  eco: budgets after: setup WNS 21.8 ps, TNS 0.0 ps, hold WNS 2.3 ps, 0 setup and 0 hold endpoints failing
  eco: against the start, 6 cells added, 0 removed, 71 resized, 0 moved, 68 nets routed again
  eco final: setup WNS 14.7 ps, TNS 0.0 ps, hold WNS 7.1 ps, 0 setup and 0 hold endpoints failing

The first routing started from 2,793 markers (3,961 in E12) and ended with
none, the second from 1,052. Sign-off (``signoff run
signoff/axim_lpm_eco.toml`` in that checkout, 08:57 to 09:09) counted 1,388
nets rerouted, which meets the plan's 1,500, with 567 cells added, 114
removed, 10 resized and 0 moved, setup +9.2 ps at SS and hold +7.2 ps at FF,
and every other check as in E13. The goal's pending row then had nothing
failing under it, which sign-off reports as a failure of its own ("remove
the row"), so the row was taken out (commit ``558df7f``).

C14: release run of 1.2
=======================

C14 ran in the checkout of C13, whose 1.1 stages were built from a fresh
clone with an empty ``build/``. ``make signoff`` at commit ``80ddd57``
(08:58 to 10:46) kept every stage of 1.1 and the ECO's sources and synthesis
by their content, and rebuilt the ECO from its functional round on. At 09:10,
before its sign-off step, the checkout moved to ``558df7f``, which only takes
the met goal's row out of ``signoff/pending``. The partition's sign-off ran
again beside the ECO. The ECO's routing retraced E14's marker for marker,
and its ``final.odb`` equals E14's byte for byte (``d36db729``)::

  SIGNOFF PASS lpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  OPEN  ir           0 of 2 items passed, 227 s
  OPEN  drc          3 of 4 items passed, 469 s
  SIGNOFF OPEN axim_lpm_eco (not signed off): 29 passed; open: ir, drc; not applicable: antenna, rebuilt, faults

Only the two tool rows stay open. The ECO's figures are 567 cells added, 114
removed, 10 resized, 0 moved and 1,388 nets rerouted, setup +9.2 ps at SS
(``rst_n`` to ``u_axil_regs.cmd_word[16]``) and hold +7.2 ps at FF, 4,776
``M4.W.3`` markers, and 15,273 cells in the top. Every check of ``make
checks-eco`` passed::

  scan_flush: axim_lpm, 20 chains, 17075 flops, 1963 shift cycles
  scan_flush: chain 17 length 505, inverting
  four_state: PASS
  slvt_share: flat             6644 of 101453 cells SLVT,  6.55 % (limit 28 %) pass
  channels: west spine channel 9.888 um (limit 10 um)
  flat_timing: func  slow  setup worst      8.4 ps, total        0.0 ps met
  port_budgets: shift fast pass
  drc_nested: 4776 M4.W.3 markers at the top, 0 off the 5280 M4 supply pins of fakeram_256x64 in 4 copies of lpm_partition; 0 in the block's own run
  ir_split: VDD partition 0.63 % (share 0.75 %), top 1.61 % (share 2.25 %), together 2.24 % (limit 3.00 %) pass
  ir_split: VSS partition 0.58 % (share 0.75 %), top 1.96 % (share 2.25 %), together 2.55 % (limit 3.00 %) pass

``make lpm_partition-check-fast-view`` failed on 1.1's view (224 ports more
than 2 ps late, up to +22.5 ps) and passed on 1.2's, as it must.

.. list-table:: The top before and after the change
   :header-rows: 1

   * - Figure
     - Top of 1.1 (C9, T17)
     - ECO'd top (C14)
   * - Setup, sign-off
     - +12.8 ps
     - +9.2 ps
   * - Hold, sign-off
     - +18.2 ps
     - +7.2 ps
   * - Flat setup, ``func`` at SS
     - +11.0 ps
     - +8.4 ps
   * - Flat hold, ``func`` at FF
     - +1.5 ps
     - +1.5 ps
   * - IR drop by the stand-in, VDD and VSS
     - 1.56 % and 1.96 %
     - 1.61 % and 1.96 %
   * - ``M4.W.3`` markers
     - 4,745
     - 4,776
   * - Cells in the top
     - 14,820
     - 15,273

``axim_lpm_eco.png`` is C14's top drawn by ``make eco-image``, with the
change's cells in the west strip. ``make handoff`` and ``make
check-handoff`` then passed on both levels (12 files of the ECO'd top, 14 of
the partition), and their manifests are in ``handoff/1.2/``.

After the hand-off, ``signoff run --record`` (11:34 to 11:46) wrote C14's
figures to ``runs/signoff.csv`` and ended SIGNOFF OPEN on ``ir`` and ``drc``.
``signoff run --release`` (11:46 to 11:52) then read::

  SIGNOFF FAIL axim_lpm_eco (not signed off): 29 passed; failed: ir, drc; not applicable: antenna, rebuilt, faults

The release bars allow nothing open, so the two tool rows fail there, as on
the top of 1.1. The record item passed against the figures just written.

C15: release run stopped by a machine shutdown
==============================================

C15 ran ``make signoff`` from a fresh clone of ``4afe77e`` (the design of tag
``v1.2``; the commit adds one README line) with an empty ``build/``, from
12:25. Both levels of 1.1 came out equal to C9's byte for byte: the
partition's ``final.odb`` ``5365967f`` and the top's ``b9e03d14`` (13:48).
The partition's sign-off read as C14's (SIGNOFF PASS, 29 passed, setup
+88.2 ps, hold +1.5 ps), and its GDS and C14's differ only in their time
stamps (``strmcmp`` exit 0). The ECO stage started at 13:49 and was in
detailed routing when the machine was shut down at about 14:35, which
stopped the run and took its ``build/`` with it. C15 has no ECO'd top and
no figures of it, and is not a release run.

C16: unbroken release run of 1.2
================================

C16 ran ``make signoff`` from a fresh clone of ``6283ed9`` with an empty
``build/``, on a new machine (after C15's was shut down, nothing of the earlier builds remained on it),
from 14:47 to 18:17 (3 h 30 min, in one command). ``6283ed9`` holds the
design, flow and configuration of tag ``v1.2`` (``3e000ed``); the two commits
between them change only the README, ``runs/`` and ``doc/``. The run built
both levels of 1.1, then the ECO, the partition's views of 1.2 and their
check, the sign-off of both levels and the project's checks on the ECO'd
top. Every database came out equal to the release's byte for byte: the
partition's ``final.odb`` ``5365967f`` (15:20) and the top's ``b9e03d14``
(16:24), as C9's, and the ECO'd top's ``d36db729`` (17:50), as E14's and
C14's. The ECO's lines were C14's, line for line::

  eco: 561 cells new, resized or moved, 15 nets ending on a pin at a grid line, 929 nets to route (368 wires removed)
  eco: against the start, 561 cells added, 114 removed, 0 resized, 0 moved, 929 nets routed again
  eco: extracted: setup WNS -24.7 ps, TNS -24.7 ps, hold WNS 0.5 ps, 1 setup and 0 hold endpoints failing
  eco: budgets before: setup WNS 21.8 ps, TNS 0.0 ps, hold WNS -1.4 ps, 0 setup and 1 hold endpoints failing
  eco: budgets after: setup WNS 21.8 ps, TNS 0.0 ps, hold WNS 2.3 ps, 0 setup and 0 hold endpoints failing
  eco: against the start, 6 cells added, 0 removed, 71 resized, 0 moved, 68 nets routed again
  eco final: setup WNS 14.7 ps, TNS 0.0 ps, hold WNS 7.1 ps, 0 setup and 0 hold endpoints failing

The sign-off lines::

  SIGNOFF PASS lpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  OPEN  ir           0 of 2 items passed, 314 s
  OPEN  drc          3 of 4 items passed, 668 s
  SIGNOFF OPEN axim_lpm_eco (not signed off): 29 passed; open: ir, drc; not applicable: antenna, rebuilt, faults

The partition's figures are P20's (setup +88.2 ps, hold +1.5 ps). The ECO'd
top's are C14's: 567 cells added, 114 removed, 10 resized, 0 moved, 1,388
nets rerouted, setup +9.2 ps at SS and hold +7.2 ps at FF, IR drop 6.26 %
and 8.45 %, 4,776 ``M4.W.3`` markers. ``make lpm_partition-check-fast-view``
failed on 1.1's view (224 ports, up to +22.5 ps) and passed on 1.2's (+0.1 ps
at worst). Every check of ``make checks-eco`` passed with C14's figures::

  scan_flush: axim_lpm, 20 chains, 17075 flops, 1963 shift cycles
  scan_flush: chain 17 length 505, inverting
  four_state: PASS
  slvt_share: flat             6644 of 101453 cells SLVT,  6.55 % (limit 28 %) pass
  channels: west spine channel 9.888 um (limit 10 um)
  flat_timing: func  slow  setup worst      8.4 ps, total        0.0 ps met
  flat_timing: func  fast  hold  worst      1.5 ps, total        0.0 ps met
  flat_timing: shift fast  hold  worst      7.2 ps, total        0.0 ps met
  port_budgets: shift fast pass
  drc_nested: 4776 M4.W.3 markers at the top, 0 off the 5280 M4 supply pins of fakeram_256x64 in 4 copies of lpm_partition; 0 in the block's own run
  ir_split: VDD partition 0.63 % (share 0.75 %), top 1.61 % (share 2.25 %), together 2.24 % (limit 3.00 %) pass
  ir_split: VSS partition 0.58 % (share 0.75 %), top 1.96 % (share 2.25 %), together 2.55 % (limit 3.00 %) pass

``make handoff`` and ``make check-handoff`` then passed in C16's checkout
(18:19 to 18:21; 12 files of the ECO'd top and 14 of the partition). Their
manifests equal those in ``handoff/1.2/`` in every row but six: the GDS and
the three SPEF of each level, whose sizes are equal and whose SHA-256
differ. Those files carry the time of writing (the GDS in its BGNLIB and
BGNSTR records, the SPEF in its ``*DATE`` line). C14's files are not on this
machine, so the rest of those six files was not compared byte for byte;
every ``database_sha256`` is equal. ``signoff run --record`` and ``--release``
were not run on C16, since they would read the same database as C14's.
