============================
Axim-LPM partition budgets
============================

The partition ``lpm_partition`` is hardened once and placed four times, as
``u_lane0_west`` and ``u_lane0_east`` in the north row (R0) and
``u_lane1_west`` and ``u_lane1_east`` in the south row (MX). The south row
reverses the order of the west-edge pins. The partition cannot tell where it
is placed, so one set of port budgets and one set of constraints must hold in
all four places. A budget splits the core period of 888.9 ps at a port into
the share outside the partition, the share inside it and the 27 ps setup
uncertainty. The constraints state the outside share as an input or output
delay, and the partition's own timing closes the inside against it. The top's
own port budgets are given in *Axim-LPM integration notes*, Port budgets.

Revision 2 is the set in force. It is derived from flat timing with extracted
parasitics across both levels. Revision 1 is kept so that either can be
rebuilt.

Counting a budget
=================

Every budget counts from the clock's mean arrival at the partition's own
registers. The constraints take the reference with ``at_mean_arrival``, which
picks the register nearest the mean of all the partition's flops (SRAMs and
clock gates left out). The timer then counts an input or output delay from
that register's late arrival for setup and its early arrival for hold. On P8
timed alone at SS the mean is 258.0 ps after the clock edge, and the reference
register (``g_stage[0].u_stage.out_key[53]``) is reached at 279.2 ps late and
236.9 ps early.

Flat timing measures a port in a place the same way, from the same register
chosen among that copy's own flops at the same corner and mode.

- An input's outside share is the latest data arrival at the first cell
  inside the partition, less the reference's late arrival.
- An output's outside share is the output delay that would give the pin the
  required time that flat timing gives it: the period, less the setup
  uncertainty, less the required time at the driver inside the partition
  counted from the reference. The uncertainty stays out of the figure because
  the constraints apply it again.
- The inside share is the rest of the period that the flat path leaves, so
  that outside, inside, uncertainty and slack add up to the period.
- On the hold side an input's figure is the earliest arrival less the
  reference's early arrival, and an output's is the minimum output delay that
  gives the pin the hold requirement of flat timing. A minimum delay holds if
  it is at most the figure.

A net that crosses the partition's edge belongs to the outside, since the
first cell stands next to the pin. The constraints also put a
``BUFx4_ASAP7_75t_L`` driver in front of every input, so that driver counts
inside as well, and a figure read this way is slightly pessimistic.

Between a west and an east copy the lane state passes through one flat path,
from the west copy's output register to the east copy's input register. Both
ends are budgeted: the west copy's ``lane_out_*`` figure holds the channel and
the east copy's input path, and the east copy's ``lane_in_*`` figure holds the
west copy's output path and the channel.

Revision 1
==========

Revision 1 was set before any layout. It gives 60 % of the period outside
every registered lane and maintenance port and half the period outside the
scan ports, in both modes, with 0 ps minimum delays. The files are kept as
``constraints/lpm_partition/revision1/func.sdc`` and ``shift.sdc``.

.. list-table:: Revision 1
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Outside, func
     - Inside, func
     - Outside, shift
   * - ``lane_in_*``, ``mnt_req_*``, ``rst_n``, ``lane_out_*``,
       ``mnt_rsp_*``
     - 533.3 ps
     - 328.6 ps
     - 6,000 ps
   * - ``scan_en``, ``scan_in*``, ``scan_out*``
     - 444.4 ps
     - 417.4 ps
     - 5,000 ps

Against the clean rebuild C2 (P8 and T9) revision 1 misses at ``rst_n`` in
both east copies (593.4 ps against 533.3 ps) and at ``scan_out*`` in both east
copies (up to 549.5 ps against 444.4 ps). Its 0 ps minimum output delay is
optimistic by up to 47.2 ps at ``mnt_rsp_*``, 32.6 ps at ``lane_out_*`` and
3.9 ps at ``scan_out*``.

Margins
=======

Each outside budget of revision 2 is the worst flat figure of its port group
over the four places, plus a margin for what changes before the next build,
rounded outward to a whole picosecond.

The setup margin is 25 ps. An ECO or timing repair in the top can put one more
buffer on a boundary path. A ``BUFx2_ASAP7_75t_L`` driving a short net costs
21.0 to 22.4 ps at SS with the late derate (the eight buffers ahead of
``in_key[3]`` in P8 timed alone), so one such stage is allowed, rounded up
with 2.6 ps for extraction and routing differences on the boundary wires. The
channel nets read at most 3.2 ps in all, and the spine nets are buffered.

The hold margin is 10 ps. Extra buffers on the data side only add delay. What
can move a hold figure down is the top's tree reaching its capturing registers
later, and one more buffer stage costs 9.4 ps and up at FF (median 10.2 ps
over the 205 ``BUFx2_ASAP7_75t_L`` stages in C2's flat FF report).

Revision 2
==========

Revision 2 was first derived from flat timing of C2, P8 placed four times in
T9. The top of release 1.0 then registered the core reset beside each
partition pin and gained port buffers and repeaters on the scan ports, so every
row was checked again against flat timing of C5, the run of release 1.0 (P13
placed four times in T13). Both runs are read with parasitics extracted from
both final databases (``make check-port-budgets`` on the run's data). Setup
figures are at SS, hold figures at FF.

A row takes C5's figure where the path outside has changed (``rst_n``) or
where C5's worst figure plus the margin lies beyond the row. Every other row
keeps C2's figure, which is still the worse of the two. The run column names
the run whose figures set the row, and the four place columns give that run's
worst figure in each place.

.. list-table:: Revision 2, functional mode, setup at SS
   :header-rows: 1
   :widths: 12 8 8 6 10 10 10 10 7 19

   * - Ports
     - Outside
     - Inside
     - Run
     - ``u_lane0_west``
     - ``u_lane0_east``
     - ``u_lane1_west``
     - ``u_lane1_east``
     - Margin
     - Worst port
   * - ``lane_in_*``
     - 242
     - 619.9
     - C5
     - 166.3
     - 216.9
     - 179.6
     - 216.9
     - 25
     - ``lane_in_key[28]``, east copies
   * - ``lane_out_*``
     - 302
     - 559.9
     - C2
     - 276.1
     - 251.2
     - 276.2
     - 236.8
     - 25
     - ``lane_out_nexthop[15]``, west copies
   * - ``mnt_req_*``
     - 456
     - 405.9
     - C2
     - 263.4
     - 431.0
     - 260.9
     - 431.0
     - 25
     - ``mnt_req_data[62]``, east copies
   * - ``mnt_rsp_*``
     - 468
     - 393.9
     - C5
     - 211.2
     - 402.4
     - 211.7
     - 442.9
     - 25
     - ``mnt_rsp_rd_data[3]``, ``u_lane1_east``
   * - ``rst_n``
     - 165
     - 696.9
     - C5
     - 139.4
     - 84.7
     - 95.6
     - 86.5
     - 25
     - ``rst_n``, ``u_lane0_west``
   * - ``scan_en``
     - 496
     - 365.9
     - C5
     - 418.2
     - 470.1
     - 417.3
     - 467.5
     - 25
     - ``scan_en``, ``u_lane0_east``
   * - ``scan_in*``
     - 491
     - 370.9
     - C5
     - 305.9
     - 465.7
     - 306.1
     - 452.0
     - 25
     - ``scan_in[0]``, ``u_lane0_east``
   * - ``scan_out*``
     - 600
     - 261.9
     - C5
     - 286.8
     - 562.2
     - 277.7
     - 575.0
     - 25
     - ``scan_out[2]``, ``u_lane1_east``

All values are in ps. The inside is 888.9 - 27 ps less the outside. The
functional sign-off holds ``scan_en`` at 0, so its figures are read with that
case analysis lifted, as the flow times it. C2 read 431.0 ps outside at
``mnt_req_*`` and 276.2 ps at ``lane_out_*``, where C5 reads 397.2 ps and
255.7 ps.

The ``scan_en`` row leaves less inside than P13 takes: C5 reads 384.2 to
400.7 ps inside the four copies, against 365.9 ps. A partition built to this
row needs a faster ``scan_en`` tree than P13's. P16's tree takes 362.6 ps on
the partition's own timing (*Partition clock tree on the corrected rows*). Every other inside share is
above what C5 reads (at most 273.9 ps, at ``lane_in_*``).

In mode ``shift`` the period is 10 ns, the scan flops' data checks are off,
and the top gives its own scan ports 2,000 ps outside, which the ``scan_in*``
and ``scan_out*`` figures include. The 2,000 ps at the top's reset port ends
at its reset registers, so ``rst_n`` reads about as in the functional mode.
The shift file takes the worst figure of the shift mode in the same way. The
top gives ``scan_en`` no input delay in this mode and both levels hold it at
1, so it keeps its functional budget.

.. list-table:: Revision 2, shift mode, setup at SS
   :header-rows: 1
   :widths: 12 8 8 6 10 10 10 10 7 19

   * - Ports
     - Outside
     - Inside
     - Run
     - ``u_lane0_west``
     - ``u_lane0_east``
     - ``u_lane1_west``
     - ``u_lane1_east``
     - Margin
     - Worst port
   * - ``lane_in_*``
     - 190
     - 9,783
     - C2
     - 164.3
     - 140.4
     - 153.8
     - 140.5
     - 25
     - ``lane_in_valid``, ``u_lane0_west``
   * - ``lane_out_*``
     - 271
     - 9,702
     - C2
     - 178.6
     - 246.0
     - 178.6
     - 231.6
     - 25
     - ``lane_out_valid``, ``u_lane0_east``
   * - ``mnt_req_*``
     - 462
     - 9,511
     - C2
     - 268.6
     - 436.1
     - 266.1
     - 436.2
     - 25
     - ``mnt_req_data[62]``, east copies
   * - ``mnt_rsp_*``
     - 460
     - 9,513
     - C2
     - 219.1
     - 422.0
     - 217.6
     - 434.8
     - 25
     - ``mnt_rsp_rd_valid``, ``u_lane1_east``
   * - ``rst_n``
     - 175
     - 9,798
     - C5
     - 149.4
     - 94.8
     - 105.6
     - 96.5
     - 25
     - ``rst_n``, ``u_lane0_west``
   * - ``scan_en``
     - 496
     - 9,477
     - ``-``
     - held
     - held
     - held
     - held
     - ``-``
     - the functional budget
   * - ``scan_in*``
     - 2,272
     - 7,701
     - C5
     - 2,086.9
     - 2,246.8
     - 2,087.1
     - 2,233.1
     - 25
     - ``scan_in[0]``, ``u_lane0_east``
   * - ``scan_out*``
     - 2,375
     - 7,598
     - C5
     - 2,061.7
     - 2,337.1
     - 2,052.7
     - 2,349.9
     - 25
     - ``scan_out[2]``, ``u_lane1_east``

The minimum delays are one set for both modes. Revision 1's 0 ps is kept at
every input, where the earliest figure in any place and mode is 36.4 ps in C2
and in C5. Flat timing gives a reason to change it at the three output
groups, whose capturing registers (the east copies' input registers, the
formatters and the maintenance master) are clocked after the partition's
reference. There the minimum becomes the worst figure less the 10 ps margin.
C5 sets it at ``lane_out_*`` and ``mnt_rsp_*``, where its figures lie below
C2's.

.. list-table:: Revision 2, minimum delays, hold at FF
   :header-rows: 1
   :widths: 12 9 6 10 10 10 10 10 23

   * - Ports
     - Minimum
     - Run
     - ``u_lane0_west``
     - ``u_lane0_east``
     - ``u_lane1_west``
     - ``u_lane1_east``
     - Worst in shift
     - Reason
   * - ``lane_in_*``
     - 0
     - C2
     - 49.1
     - 37.8
     - 58.2
     - 37.9
     - 36.4
     - revision 1 holds
   * - ``lane_out_*``
     - -44
     - C5
     - 5.8
     - -33.3
     - 5.8
     - -33.8
     - -28.6
     - ``lane_out_nexthop[12]``, ``u_lane1_east``
   * - ``mnt_req_*``
     - 0
     - C5
     - 67.1
     - 145.8
     - 70.8
     - 145.9
     - 69.4
     - revision 1 holds
   * - ``mnt_rsp_*``
     - -63
     - C5
     - -46.1
     - -40.5
     - -50.4
     - -35.0
     - -52.7
     - ``mnt_rsp_corrected[2]``, ``u_lane1_west``, shift
   * - ``rst_n``
     - 0
     - C5
     - 73.1
     - 43.0
     - 58.7
     - 43.8
     - 45.1
     - revision 1 holds
   * - ``scan_en``
     - 0
     - C5
     - 95.4
     - 137.1
     - 92.6
     - 134.7
     - held
     - revision 1 holds
   * - ``scan_in*``
     - 0
     - C5
     - 40.1
     - 123.0
     - 36.4
     - 115.1
     - 44.2
     - revision 1 holds
   * - ``scan_out*``
     - -14
     - C2
     - 8.0
     - 139.9
     - 2.7
     - 134.9
     - -3.9
     - ``scan_out[1]``, ``u_lane1_west``, shift

The four place columns are the functional mode.

Revision 2 in C7
================

The clean rebuild C7 is the first build of both levels to revision 2 as
corrected from C5, with P18 placed four times in T15. ``make
check-port-budgets`` read its flat timing with both levels' extracted
parasitics, setup at SS and hold at FF in both modes. The table gives the
worst figure of each port group over the four places in the functional mode.

.. list-table:: Revision 2 against C7, functional mode
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Ports
     - Outside
     - C7 outside
     - Inside
     - C7 inside
     - Minimum
     - C7 at FF
     - Misses
   * - ``lane_in_*``
     - 242
     - 197.3
     - 619.9
     - 256.8
     - 0
     - 47.9
     - 0
   * - ``lane_out_*``
     - 302
     - 243.5
     - 559.9
     - 217.9
     - -44
     - -48.5
     - 5
   * - ``mnt_req_*``
     - 456
     - 417.1
     - 405.9
     - 258.9
     - 0
     - 73.2
     - 0
   * - ``mnt_rsp_*``
     - 468
     - 413.5
     - 393.9
     - 255.9
     - -63
     - -69.2
     - 25
   * - ``rst_n``
     - 165
     - 148.6
     - 696.9
     - 237.1
     - 0
     - 32.0
     - 0
   * - ``scan_en``
     - 496
     - 469.5
     - 365.9
     - 358.4
     - 0
     - 87.2
     - 0
   * - ``scan_in*``
     - 491
     - 471.9
     - 370.9
     - 244.5
     - 0
     - 35.9
     - 0
   * - ``scan_out*``
     - 600
     - 580.2
     - 261.9
     - 186.5
     - -14
     - 17.7
     - 0

All values are in ps. Every port lands within its setup budget, outside and
inside, in all four places and in both modes. The ``scan_en`` row, which C5
missed inside by up to 34.8 ps, holds with P18's faster tree (342.4 to
358.4 ps inside the four copies against 365.9 ps). The closest outside
figures are at ``rst_n`` (148.6 ps against 165 ps in ``u_lane0_west``, and
167.5 ps against 175 ps in mode ``shift``) and at ``scan_in*`` (471.9 ps
against 491 ps in ``u_lane1_east``).

The hold side fails at the two output groups with a negative minimum delay.
``mnt_rsp_*`` of both west copies reads down to -69.2 ps in ``func`` and
-74.6 ps in ``shift`` against -63 ps, and ``lane_out_*`` of both east
copies down to -48.5 ps against -44 ps, with 30 ports below their minimum in
``func`` and 45 in ``shift``. A figure below its minimum means that the
partition's own hold check at that pin is optimistic by the difference. Flat
hold on these paths meets in C7, by at least 22.1 ps out of every copy at FF.
The rows were not changed for C7.

Since C7 the top's ECO makes up such a shortfall on the capturing side
(*Axim-LPM specification*, ECO stage): each path out of an output below its
minimum plus 5 ps gets the hold slack that raises the output's figure to
that mark, with buffers in front of the capturing pins in the top. The rows
stay as they are, so the partition's own hold check at those pins is not
optimistic. Run by hand on C7's routed top (run E6), the four runs of the
check passed with no miss. The closest hold-side figures were ``mnt_rsp_*``
of ``u_lane1_west`` at -56.3 ps in ``func`` and -61.7 ps in ``shift``, and
``lane_out_*`` of ``u_lane1_east`` at -40.7 ps and -41.7 ps.

Revision 2 in C9
================

The clean rebuild C9 is the release build of 1.1, with P20 placed four
times in T17 and the top's ECO making up the hold minimums at outputs and
the setup budgets at inputs in the top (*Axim-LPM specification*, ECO
stage). The table gives the worst figure of each port group over the four
places in the functional mode, read by ``make check-port-budgets`` with both
levels' extracted parasitics.

.. list-table:: Revision 2 against C9, functional mode
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Ports
     - Outside
     - C9 outside
     - Inside
     - C9 inside
     - Minimum
     - C9 at FF
     - Misses
   * - ``lane_in_*``
     - 242
     - 196.1
     - 619.9
     - 252.0
     - 0
     - 37.9
     - 0
   * - ``lane_out_*``
     - 302
     - 250.2
     - 559.9
     - 204.3
     - -44
     - -42.2
     - 0
   * - ``mnt_req_*``
     - 456
     - 386.2
     - 405.9
     - 251.8
     - 0
     - 66.5
     - 0
   * - ``mnt_rsp_*``
     - 468
     - 439.6
     - 393.9
     - 255.7
     - -63
     - -55.8
     - 0
   * - ``rst_n``
     - 165
     - 123.8
     - 696.9
     - 232.9
     - 0
     - 29.7
     - 0
   * - ``scan_en``
     - 496
     - 456.0
     - 365.9
     - 353.2
     - 0
     - 88.4
     - 0
   * - ``scan_in*``
     - 491
     - 472.3
     - 370.9
     - 238.9
     - 0
     - 36.4
     - 0
   * - ``scan_out*``
     - 600
     - 583.7
     - 261.9
     - 204.2
     - -14
     - 22.5
     - 0

All values are in ps. Every port lands within its budget, setup at SS and
hold at FF, in all four places and in both modes. The closest figures are
``scan_in*`` of ``u_lane0_east`` (472.3 ps outside against 491 ps),
``scan_out*`` of ``u_lane0_east`` (583.7 ps against 600 ps) and ``mnt_rsp_*``
of ``u_lane1_east`` (439.6 ps against 468 ps) on the setup side, and on the
hold side ``mnt_rsp_*`` of ``u_lane1_west`` at -61.0 ps in ``shift`` against
-63 ps and ``lane_out_*`` of ``u_lane1_east`` at -42.2 ps against -44 ps.
``scan_en`` of the east copies, which C8 missed at 505.5 ps, reads
456.0 ps against 496 ps.

Constraints
===========

``constraints/lpm_partition/func.sdc`` and ``shift.sdc`` hold revision 2.
After the clocks, case analysis, derates, drivers and loads, each file takes
the reference with ``at_mean_arrival clk`` and sets one maximum and one
minimum delay for each port group, as plain numbers in ps from the tables
above. The groups are arranged by interface: lane state, maintenance bus,
core reset and scan ports. The flow reads the two files by these names, so a
build of revision 1 copies the two files of ``revision1/`` over them.

Checking
========

``scripts/port_budgets.tcl`` reads every partition port in each of the four
places from flat timing and holds it to the constraints in force: it
evaluates the partition's SDC of the mode for its numbers, so a new revision
needs no change to the script. ``make check-port-budgets`` runs it for both
modes, setup at SS and hold at FF, and fails if any port misses.

- At SS a port misses when its outside figure is over its delay, or its inside
  figure is over the rest of the period that the delay leaves.
- At FF a port misses when its figure is below its minimum delay.
- A port without a timed path must be an input tied off in the top or an
  output that the top does not read (in the east copies, the lane-state
  fields that the formatter drops). In shift a port may also meet no enabled
  check, and ``scan_en`` may have no input delay.
- A port held constant by case analysis is read again with it lifted.

The inside check asks more of the budget-setting ports than the outside one.
A port whose outside figure is the worst of its group needs flat slack of at
least the margin. On C2 that fails at ``rst_n`` in both east copies, whose
flat slack is 19.7 ps. Note that an inside share read in place is larger than
the partition's own timing reads for the same path (248.8 ps against 205.3 ps
at ``rst_n``), because the derates also act on the top's part of the clock
path, which the partition alone does not see. ``BUDGET_SDC`` points the script
at another file, for a run by hand.
