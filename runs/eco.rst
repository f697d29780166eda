=====================
ECO on the routed die
=====================

Both levels have an ECO stage for the routed database. The partition's is
in the flow's chain since run E3, and fill reads its ``7_eco.odb``. The
top's is in the chain since run E5, and its final stage reads its
``7_eco.odb``. The routed database is
extracted in a session of its own (``7_route.spef``), since
``extract_parasitics`` rewrites every wire of the database it reads and drops
the router's patches. The ECO session then reads ``7_route.odb`` with that
SPEF at both corners, repairs slew and capacitance, setup and hold with the
margins of the global-route stage, and legalizes the new and resized cells
with every other cell locked. It routes again the nets whose pins changed or
moved, the nets whose M2 or lower wires cross a new cell, and the nets whose
wire ends on a pin at a line of the routing grid (see E3). Every other net
keeps its wire, the router is given the whole routed design, and the result
is written to ``7_eco.odb``. At the top, hold on paths across a partition's
edge is judged by flat timing (see below). Run E1 is the partition stage on
P8 and E2 the top stage on T9, both with the untouched nets held as special
wires. E3 is the partition stage and E5 the top stage as they now stand.

Partition, E1
=============

E1 started from P8's ``7_route.odb`` (rebuild C2) at four threads.
Extraction took 12 s and the ECO session 27 min 41 s, 21 min of it in
detailed routing. On the extracted parasitics it found::

  7_eco_before: setup WNS 6.9 ps, TNS 0.0 ps
  7_eco_before: hold WNS 0.6 ps, TNS 0.0 ps
  [INFO RSZ-0034] Found 19 slew violations.
  [INFO RSZ-0039] Resized 3 instances.
  [INFO RSZ-0038] Inserted 16 buffers in 16 nets.
  [INFO RSZ-0046] Found 194 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 198 hold buffers.
  eco: 217 cells new or resized, 217 moved, 346 beside them, 913 nets to route (699 wires removed)

The setup repair worked on ``scan_en`` into a clock gate (6.9 ps against the
10 ps margin), which sign-off does not time at speed, and changed nothing.

Routing was first left to a plain ``detailed_route`` on the whole database.
Its first pass took every net up again (23 min, 989 violations), and the
third stopped after 57 minutes on a pin of a net that the ECO had not
touched::

  [ERROR DRT-1231] Pin g_stage\[1\].u_stage.read_key\[1\]$_DFF_P_/SI does not have access point

The stage then held every routed net that it did not route: the wire was
detached, its segments, vias and patches were copied into special wires,
which the router kept as they were, and the wire was attached again
afterwards. The access points that global routing stored were removed
first, or the router stopped on those of the held pins (``DRT-0300
Preferred access point is not found``). A run without the nets whose wires cross a new cell
left five M2 shorts on the pins of new hold buffers. The router then ended
clean::

  [INFO DRT-0199]   Number of violations = 635.
  [INFO DRT-0199]   Number of violations = 35.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.
  eco: 21541 nets held and given back their wires

E1 was carried through fill and GDS and judged by ``signoff run
signoff/lpm_partition.toml --only timing,routing,placement``:

.. list-table::
   :header-rows: 1

   * - Figure
     - P8
     - E1
   * - setup slack, SS
     - +64.2 ps
     - +64.0 ps
   * - hold slack, FF
     - +0.6 ps
     - +4.2 ps
   * - slew, SS
     - 1 pin, ``place1448/A`` 0.3255 ns
     - 0 pins, worst 0.2488 ns
   * - routing rules
     - 0 markers
     - 67 markers
   * - cells, cell area
     - 21,543, 3,029.5 um2
     - 21,757, 3,045.2 um2

The slew pin is cleared and setup and hold hold, but the routing check fails::

  fail rules/Corner_Spacing/M2: 15 in .../routing/violations.txt: _00014_ and _08712_ at 139.206 39.051 um, ...
  fail rules/Corner_Spacing/M3: 52 in .../routing/violations.txt: _00009_ and clknet_4_2_0_g_stage[5].u_stage.address_clk at 142.407 28.411 um, ...

The router reported none of these. Each lies between a net that the ECO
routed and one that it held: the router does not keep its new wires at the
corner spacing from the special wires that stand in for the held nets. The
copies without patches had also left end-of-line markers, which the patches
removed. Placement is legal, and the electrical check fails only on its two
pending rows for the slew pin, which must now be removed. The stage is not
fit to land until the routing check passes.

Top, E2
=======

E2 started from T9's ``7_route.odb`` with the partition of E1, whose views
the flow wrote afresh, at four threads (extraction and the flat step at one).
Extraction took 13 s. On the extracted parasitics the top's own report read
what sign-off had read on T9::

  7_eco_before: setup WNS -39.0 ps, TNS -212.6 ps
  7_eco_before: hold WNS -10.7 ps, TNS -101.4 ps
  7_eco_before: 11 setup and 19 hold endpoints failing

Flat timing (``scripts/flat_design.tcl`` with E1's netlist and SPEF in each
copy and the top's netlist and SPEF of ``7_route.odb``) took 3 min for both
modes at FF and listed the hold paths that cross a partition's edge::

  eco_flat: func fast, 412 boundary paths under 25 ps of hold slack, at 104 pins of the top; worst hold slack -15.6 ps
  eco_flat: shift fast, 335 boundary paths under 25 ps of hold slack, at 104 pins of the top; worst hold slack -6.0 ps

The worst slack named there is the whole design's. Every boundary path under
the margin runs from a partition's ``mnt_rsp_*`` outputs into the
maintenance master (``rd_data_q``, ``done_q``, ``corrected_events``,
``uncorrectable_events``), and the worst of them is -2.4 ps, at
``u_mnt_master.rd_data_q[31]``. The ECO session then repaired::

  [INFO RSZ-0034] Found 52 slew violations.
  [INFO RSZ-0039] Resized 18 instances.
  [INFO RSZ-0038] Inserted 27 buffers in 36 nets.
  [INFO RSZ-0094] Found 23 endpoints with setup violations.
  [INFO RSZ-0051] Resized 23 instances: 13 up, 0 up match, 0 down, 10 VT
  [INFO RSZ-0046] Found 560 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 467 hold buffers.
  eco: 104 boundary pins under 25 ps by flat timing, 119 buffers added before them, 0 short
  eco: 1132 cells new or resized, 1132 moved, 1751 beside them, 4148 nets to route (3045 wires removed)

The setup repair left the core reset into the ingress, which a change of the
RTL removes. The top's own hold repair brought every endpoint to 25 ps on the
views, yet the boundary pins still short of 25 ps by flat timing then took
119 buffers, which is the fast view's optimism at work. That error is
covered, not removed: the ECO judges the boundary paths by flat timing with
the top's 25 ps hold margin, and the view script is unchanged. Flat timing
after E2, the run that would show the margin to be enough, was not run.

Routing took up 4,148 nets, a third of the top's wire (56,873 um of
160,104 um), since the 613 new buffers sit on nets across the die, and held
the rest. Pin access took 3 min 29 s, and the router's passes went::

  [INFO DRT-0199]   Number of violations = 3719.
  [INFO DRT-0199]   Number of violations = 1154.
  [INFO DRT-0199]   Number of violations = 1013.

in 11 min 49 s, 13 min 51 s and 5 min 55 s. The fourth pass was at 414
at 70 % when the run was stopped, about 45 minutes into the session, to
keep to the time given to this work. E2 was therefore not carried to fill,
extraction, flat timing or sign-off, and it has no figures after the ECO.
The partition's corner-spacing fault would meet it too, since the top holds
its untouched nets in the same way.

Partition, E3
=============

E3 started from the routed partition of the clean rebuild C3 (P11, commit 35e93a4),
which signs off as routed, at four threads. Extraction took 9 s. On the
extracted parasitics the ECO found::

  7_eco_before: setup WNS 14.3 ps, TNS 0.0 ps
  7_eco_before: hold WNS 2.3 ps, TNS 0.0 ps
  [INFO RSZ-0034] Found 3 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
  [INFO RSZ-0046] Found 39 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 42 hold buffers.

Every routed net now keeps its wire, and ``detailed_route`` is given the
whole design. Its first three passes take up only the nets without a wire,
and the passes after them move any net where it meets a marker. The nets of
the cells beside a new cell are no longer routed again, since the router
moves them where it needs to. Two tries came before the run that is
recorded here.

In the first, ``pin_access`` ran in the ECO session ahead of
``detailed_route -no_pin_access``, to compare each pin's preferred access
point before and after the repair. The router then routed every net
afresh: its first pass left as many markers as the first pass of a full
route (4,768, against 4,809 in the release route). That try was stopped after 32
minutes. No untouched pin had changed its preferred access point, here or in
a test on ``6_grt.odb`` with 780 hold buffers, so the comparison was dropped.

The second try, with ``detailed_route`` alone, stopped in its third pass on
a net that the ECO had not touched::

  [INFO DRT-0199]   Number of violations = 390.
  [INFO DRT-0199]   Number of violations = 151.
  [ERROR DRT-1231] Pin g_stage\[1\].u_stage.read_word\[17\]$_DFF_P_/SE does not have access point

The scan enable pin of ``SDFHx1`` is a bar on M2 (60.961 to 61.979 um
here). The first route had left the net's M2 wire ending on that bar at
x = 60.990 um, which is gcell line 107 of the 0.57 um grid. In the third
pass the router's tiles are seven gcells wide and shifted by five, so a
tile edge lies on that line, and a tile beside it holds the end of the wire
but, as the router reports, none of the pin's access points. E1's stop on
a scan-in pin, also an M2 bar, fits the same cause (P8's database was not
examined again). In ``7_route.odb``, 80 nets end on one of their pins at a
grid line: 19 on the M2 pins of scan flops (11 scan-in, 6 scan enable, 2
data), the failing one among them, and 61 on SRAM pins (M4).

The stage therefore routes those nets again as well, 79 of them here (one
was touched already). Should another pin stop the router with DRT-1231, the
stage removes that net's wire and starts the router again, up to three
times. E3 did not need it::

  eco: 45 cells new or resized, 45 moved, 79 nets ending on a pin at a grid line, 240 nets to route (195 wires removed)
  [INFO DRT-0199]   Number of violations = 598.
  [INFO DRT-0199]   Number of violations = 166.
  [INFO DRT-0199]   Number of violations = 167.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

Of the nets that were routed before, 303 have a new wire: the 195 whose
wires were removed, and about 108 that the router moved where they met
markers. Pin access took 2 min 3 s and the passes 11 min 0 s,
11 min 3 s, 2 min 54 s, 2 min 46 s and 27 s, so routing took 28 min 11 s
and the ECO session 31 min 23 s. The first three passes cover every tile of
the die, whatever the number of nets to route, and the second and third of
them could not clear the 166 markers between new and old wires, which the
fourth pass did.

A stepped variant was tried afterwards on the same database: ``detailed_route
-single_step_dr``, one incremental pass, then passes in the router's marker
mode (``drt::step_dr``), to skip the second and third passes over the whole
die. Its first marker pass still visited most tiles, took 13 min 15 s and
left 211 of the 598 markers, so it was stopped and not kept.

E3 was carried through fill and GDS (the stage scripts run by hand at four
threads, with the repository's paths) and judged by ``signoff run
signoff/lpm_partition.toml --only routing,placement,timing,electrical``.
Placement, routing, parasitics, electrical, slack, corners, clocks and
constraints pass::

  PASS  routing      6 of 6 items passed, 128 s

.. list-table::
   :header-rows: 1

   * - Figure
     - P11 (C3)
     - E3
   * - router markers, flow
     - 0
     - 0
   * - routing rules, sign-off
     - 0 markers
     - 0 markers
   * - setup slack, SS
     - +27.0 ps
     - +23.7 ps
   * - hold slack, FF, between registers
     - +2.3 ps
     - +6.5 ps
   * - hold slack, FF, at the outputs
     - +1.4 ps
     - +1.1 ps
   * - slew, SS
     - 0 pins, worst 0.2798 ns
     - 0 pins, worst 0.2537 ns
   * - cells, cell area
     - 23,212, 3,155.3 um2
     - 23,257, 3,158.6 um2
   * - signal wire
     - 194,271 um
     - 194,227 um

The P11 figures are its own sign-off in C3. The worst hold slack in
both is at the output ``mnt_rsp_uncorrectable[4]``.

Top, E4
=======

E4 ran the top's stage, with E3's routing, on T11's routed database (the
clean rebuild C3, whose own sign-off had 15 slew pins, hold -15.1 ps on 68
endpoints and setup -8.9 ps), at six threads, by hand with the repository's
paths. Extraction, the flat step and the ECO session took 25 minutes, the
routing about 20 of them::

  7_eco_before: hold WNS -19.7 ps, TNS -567.2 ps
  [INFO RSZ-0034] Found 46 slew violations.
  [INFO RSZ-0046] Found 685 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1294 hold buffers.
  eco: 19 boundary pins under 25 ps by flat timing, 21 buffers added before them, 0 short
  eco: 1353 cells new or resized, 1353 moved, 17 nets ending on a pin at a grid line, 3946 nets to route (2608 wires removed)
  [INFO DRT-0199]   Number of violations = 4422.
  [INFO DRT-0199]   Number of violations = 315.
  [INFO DRT-0199]   Number of violations = 0.

The final stage then read ``7_eco.odb`` (a copy of ``final.tcl`` with that
one path changed, with the keep-outs removed before fill), and
``signoff run --only slack,electrical,routing,placement,lvs,clocks`` judged
the result. Routing, LVS, clocks and placement passed, slew and hold passed
in both modes, and one item failed::

  fail setup/func/SS: -0.017028 ns, rst_n to u_axil_regs.cmd_word[13]$_SDFFE_PN0P_/D; 7 of 4104 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - T11
     - E4
   * - router markers, sign-off routing
     - 0
     - 0
   * - setup, SS
     - -8.9 ps, 3 endpoints
     - -17.0 ps, 7 endpoints
   * - hold, FF
     - -15.1 ps, 68 endpoints
     - met
   * - slew, SS
     - 15 pins
     - 0 pins

The hold repair put one more buffer on ``rst_n`` ahead of its input buffer,
for the core reset register beside the port, and every register of the CMD
word keeps a hold buffer on its D pin for the short AXI path. Both sit on the
path from ``rst_n`` through the register file's gate. The cause is that one
net carries both the path that needs hold delay and the one that cannot take
it. Flat timing, IR drop, DRC and the views were not run on E4, and the other
sign-off items were not run.

Top, E5
=======

E5 takes the cause found in E4 away and runs the top's stage in the chain.
The global-route stage now gives the core reset register its own buffer on
the ``rst_n`` input net, so that its hold buffers sit on a branch of their
own, and the nets of every setup path from ``rst_n`` into the register
clock's registers are set ``dont_touch`` during each hold repair, at global
route and in the ECO (``flow/axim_lpm/reset_gate.tcl``, 82 nets). Hold
buffers that the CMD word's data pins need then go on the other inputs of
their multiplexers. The final stage reads ``7_eco.odb``.

E5 started from T13's clock tree database (``5_cts.odb`` of C5, release 1.0,
the RTL before the counter change) and ran global route, detailed routing,
extraction, the flat step, the ECO and the final stage by hand with the
repository's scripts at four threads, beside other runs. Global route took
14 minutes, detailed routing 53 (0 violations), and the ECO 31, of which
routing took most::

  reset_gate: 1 registers on a branch of their own
  6_grt: setup WNS -4.0 ps, TNS -5.9 ps
  6_grt: hold WNS 20.7 ps, TNS 0.0 ps
  7_eco_before: setup WNS 17.6 ps, TNS 0.0 ps
  7_eco_before: hold WNS 5.5 ps, TNS 0.0 ps
  [INFO RSZ-0046] Found 483 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 605 hold buffers.
  eco: 74 boundary pins under 25 ps by flat timing, 88 buffers added before them, 0 short
  eco: 698 cells new or resized, 698 moved, 15 nets ending on a pin at a grid line, 2308 nets to route (1614 wires removed)
  [INFO DRT-0199]   Number of violations = 0.

``signoff run --only slack,electrical,clocks,routing,placement`` read::

  PASS  placement    4 of 4 items passed, 18 s
  FAIL  slack        36 of 39 items passed, 52 s
        fail pending/setup/func/SS: nothing fails under the pending row axim_lpm:slack:setup/func/SS: remove the row
        fail pending/hold/func/FF: nothing fails under the pending row axim_lpm:slack:hold/func/FF: remove the row
        fail pending/hold/shift/FF: nothing fails under the pending row axim_lpm:slack:hold/shift/FF: remove the row
  PASS  electrical   13 of 13 items passed, 52 s
  PASS  clocks       16 of 16 items passed, 104 s
  PASS  routing      6 of 6 items passed, 109 s

Slack fails only on the three pending rows that no longer have a miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - T13
     - E5
   * - setup, SS
     - -8.3 ps, 4 endpoints
     - +27.8 ps (``rst_n`` to ``u_axil_regs.cmd_word[17]``)
   * - ``rst_n`` to the CMD word, SS
     - -6.7 ps
     - +27.8 ps
   * - hold, FF
     - -3.1 ps, 3 endpoints
     - +19.8 ps
   * - router markers, sign-off routing
     - 0
     - 0
   * - own cells, cell area
     - 14,128, 1,822.0 um2
     - 14,811, 1,872.3 um2

The counter adder path, which T13 missed by 8.3 ps with the same RTL, met
here without the counter change, so its slack depends on placement and
routing. The RTL change that shortens it (review row R16) is not in E5.
Flat timing, IR drop, DRC, LVS, the bench and the views were not run on E5.

Outputs below their hold minimum (E6)
=====================================

C7's per-context check found the partition's outputs below their hold
minimum in two places: ``mnt_rsp_*`` of the west copies down to -74.6 ps
against -63 ps, and ``lane_out_*`` of the east copies down to -48.5 ps
against -44 ps. Flat hold on those paths met by 22 ps or more, so the top's
hold repair, which aims at 25 ps of flat slack, left them alone. An output's
figure in that check rises one for one with the hold slack of the worst
flat path out of the port, since both count from the required time at the
port's driver, so the shortfall can be added in the top on the capturing
side.

The flat step now runs the per-context check at FF in each mode on the
routed top first, and charges every path out of an output short of its
minimum plus 5 ps with the slack that the worst path out of that port would
need, written as its slack less the extra over the 25 ps margin. The ECO's
loop at the flat pins then adds buffers until that target is reached, with
the setup guard it already had. The key input paths of commit ``c187357``
are charged in the same step.

E6 is that flat step and the ECO run by hand on C7's routed top and P18
(commit ``1969980``, eight threads, build ``/var/cache/axim_lpm/ctx``), then
the final stage, ``signoff run --only timing`` and the project's flat timing
and per-context checks::

  eco_flat: func fast, 353 boundary paths under 25 ps of hold slack and 219 paths out of 62 outputs short of their minimum, at 126 pins of the top; worst hold slack -9.1 ps
  eco_flat: shift fast, 132 boundary paths under 25 ps of hold slack and 129 paths out of 68 outputs short of their minimum, at 111 pins of the top; worst hold slack -0.4 ps
  eco: 147 boundary pins under 25 ps by flat timing, 265 buffers added before them, 0 short
  eco: 1031 cells new or resized, 1031 moved, 18 nets ending on a pin at a grid line, 3016 nets to route (1996 wires removed)
  [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - C7 (T15)
     - E6
   * - sign-off setup, SS
     - +30.9 ps
     - +30.0 ps
   * - sign-off hold, FF
     - +21.7 ps
     - +20.4 ps
   * - flat setup, SS, ``func``
     - +44.5 ps
     - +45.0 ps
   * - flat hold, FF, ``func``
     - -2.0 ps (``key0_addr[63]``)
     - +1.5 ps, inside the partitions
   * - flat hold, FF, ``shift``
     - met
     - +10.0 ps
   * - ``mnt_rsp_*`` of the west copies, hold side at FF
     - -69.2 ps ``func``, -74.6 ps ``shift`` (minimum -63)
     - -56.3 ps, -61.7 ps
   * - ``lane_out_*`` of the east copies, hold side at FF
     - -48.5 ps, -44.2 ps (minimum -44)
     - -40.7 ps, -41.7 ps
   * - per-context misses, ``func`` and ``shift``
     - 30 and 45
     - 0 and 0
   * - own cells, cell area
     - 15,818, 1,972.7 um2
     - 16,064, 1,990.6 um2

All four runs of the per-context check pass, and so do all four runs of flat
timing. The worst setup-side figure of ``mnt_rsp_*`` in a west copy rose
from 142.1 to 187.6 ps of its 468 ps. The shortfall was taken at the routed
top with a 5 ps margin, and the ECO's own routing then took part of it back
(``shift`` reads 1.3 ps above its minimum in ``u_lane1_west``). Sign-off's
clock check fails on E6 as on T15, at the register that C7's tree left on a
branch net (173.4 ps at TT). E6 was not streamed, and its DRC, LVS, IR drop
and views were not run.

Inputs over their setup budget (E7)
===================================

The clean rebuild C8 missed the per-context check at ``scan_en`` of both
east copies, 505.5 and 502.4 ps outside against 496 ps (*Clean rebuild C8*).
The flat step now runs the check at SS as well and lists each partition input
over its budget less 10 ps, and the ECO sizes up the buffers on the top's
worst path to that pin, slowest stage first. A change stays only if the
pin's arrival at SS drops, no hold slack falls under the margin and no new
setup miss appears.

E7 is that flat step and the ECO run by hand on C8's routed top and P19
(commit ``0de07b8``, eight threads, build ``/var/cache/axim_lpm/ctx2``),
then the final stage, ``signoff run --only timing`` and the project's flat
timing and per-context checks::

  eco_flat: func, 2 partition inputs over their setup budget less 10 ps
  eco: 100 boundary pins under 25 ps by flat timing, 104 buffers added before them, 0 short
  eco: u_lane0_east/scan_en arrives at 966.1 ps at SS, 987.0 ps before sizing, to gain 18.9 ps
  eco: u_lane1_east/scan_en arrives at 943.4 ps at SS, 962.7 ps before sizing, to gain 15.8 ps
  eco: 2 partition inputs over their setup budget, 6 buffers sized up, 0 still late
  [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - C8 (T16)
     - E7
   * - sign-off setup, SS
     - +12.6 ps
     - +12.8 ps
   * - sign-off hold, FF
     - +19.0 ps
     - +18.2 ps
   * - sign-off clocks
     - pass
     - pass
   * - flat setup, SS, ``func``
     - +10.5 ps
     - +11.0 ps
   * - flat hold, FF, ``func`` and ``shift``
     - +1.5 ps, +10.0 ps
     - +1.5 ps, +10.0 ps
   * - ``scan_en`` of the east copies, outside at SS
     - 505.5 ps, 502.4 ps (budget 496)
     - 456.0 ps, 455.0 ps
   * - per-context misses, four runs
     - 2, 0, 0, 0
     - 0, 0, 0, 0

The outside figure fell by about 49 ps where the ECO measured 19 to 21 ps at
the partition pin, because the check reads the arrival at the first pin
inside, which also gains from the faster edge at the pin. E7 was not
streamed, and its DRC, LVS, IR drop and views were not run. The change is
in the clean rebuild C9.

Open
====

- Routing time. Each of the router's first passes covers every tile of the
  die, whatever the number of nets to route, so E3's routing took 28 min at
  four threads and E5's 31.
- The restart on DRT-1231 was reached in the second try (the net lost its
  wire and the router started again) but that run was stopped before it
  ended, and neither E3 nor E5 needed it.
- E3 and E5 were judged by the routing, placement, timing and electrical
  checks of sign-off only. A clean rebuild with both stages in the chain is
  the first whole sign-off of an ECO database.

``make lpm_partition-fill`` and ``make axim_lpm-final`` run the extraction
and the ECO after routing at both levels.
