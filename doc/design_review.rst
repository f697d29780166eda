======================
Axim-LPM design review
======================

The plan was reviewed before any design work by working concrete cases through
it, at five stages a partition. Each row is a case that failed against the
first plan, with its severity, the fix that the specification now carries or
the reason for none, and the bench run (``+test=NAME``) or flow run that
covers it. The bench runs are workload, core_reset, reg_reset, slots,
commands, errors, walks, banks and ecc. Flow runs are named as in the run
table of ``runs/``. Runs P8 (partition) and T9 (top) come from the clean
rebuild C2, in which both levels went through routing and sign-off. A case
that no run covers in full says so.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 29 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Keys K1 to K31 are followed by a marked slot with valid 0. With the
       whole lane-state register gated on valid, the register holds K31, the
       next stage takes K31 a second time, and the marker never reaches a
       stage, so no table access ever completes. A synchronous reset behind a
       closed gate is lost the same way.
     - high
     - The valid, slot, root and active flops are clocked in every cycle and
       take the reset. Only the payload is gated.
     - workload, slots, core_reset
   * - R2
     - A stride of 0 meant both the root read and a skipped stage. Either the
       root was never read, or a /24 walk that had ended read a stray block in
       stage 4 and lost its match. The first stage of an east partition could
       not tell a root entry from a node entry.
     - high
     - Root and active bits in the lane state. A stage reads only when active
       and either root or a nonzero stride.
     - walks
   * - R3
     - Keys A and B in consecutive cycles. The lane state was not registered
       in the address cycle, so A's entry was evaluated with B's handle and
       key.
     - high
     - The whole lane state is registered at the end of every stage cycle.
     - workload, walks
   * - R4
     - One more register inside each stage costs 2S cycles, 45 against the
       bound of 39 at five stages (53 against 45 at six), so the reserve of
       four cycles cannot pay for it.
     - medium
     - The reserve is kept for registers outside the stages, and the stage is
       split into address, read and evaluate cycles.
     - Latency: every bench run (41 cycles at S = 6). Stage-path timing at
       SS: sign-off of P8, extracted with OCV, where the worst setup path of
       the whole partition is a lane input at +64.2 ps, so every stage path
       has at least that much slack.
   * - R5
     - A corrected-error pulse launched on an odd core edge is never seen on
       ``reg_clk``, and a command strobe one register cycle long is seen on two
       core edges, so the command runs twice.
     - medium, high for commands
     - Counters and sticky bits live in the core domain, and a command crosses
       as a level held until the core acknowledges it.
     - errors (single errors in both register clock phases, and counter
       reads that each equal the count at their own edge while both lanes
       add events in nearly every cycle), commands (each command runs once)
   * - R6
     - Command state in the register domain. A core reset during a move left
       busy set for ever. A register reset cleared busy during a move, so a
       second command started. An ALLOC just after a core reset raced the
       free-map clear and handed out one block twice.
     - high
     - Busy, status, result, enable and counters live in the core command
       engine, which stays busy until the free-map clear ends. The reset table
       states what each domain's reset does alone.
     - core_reset, reg_reset
   * - R7
     - A move copied a double-bit error from lane 0, encoded it again as good
       and wrote it to both lanes. The parent write could not replace the
       pointer alone, because the SRAM has no write mask and SECDED covers the
       whole entry.
     - high
     - The move corrects what it reads, stops before the parent write on an
       uncorrectable read, and writes the parent as a whole entry encoded
       again.
     - errors, walks
   * - R8
     - Four separate maintenance buses need about 640 nets through an 8 um
       spine mouth that has about 513 horizontal tracks.
     - high
     - Common request wires with one valid per partition, ORed read data,
       spine pins at the west end of the spine edge and a 10 um spine channel.
     - Global route of T9: no overflow on any layer (0 / 0 / 0), and
       detailed routing with no open net.
   * - R9
     - At six stages, six columns of 38 um need 228 um in a 192 um core, and
       the sizing rule is likely to choose six.
     - high
     - The outline is set from the first synthesis at 54 %, with one column
       per stage. At six stages it is 200.34 x 100.17 um with columns of
       33.39 um.
     - partition placement and its floorplan check
   * - R10
     - The drop along the partition's M6 pins was measured at neither level.
       The partition run was fed over whole M6 pins and the top run stopped at
       them.
     - medium
     - The partition run is fed at the landing points of the top's M7 straps
       (20 um pitch) and the top run at the bumps, both at SS.
     - Covered at the partition, and at the top by the stand-in. Sign-off
       ir of P20 (C9), fed at the landing points, reads 0.633 % on VDD and
       0.585 % on VSS against 0.75 % (P8 had 0.98 %). The top's sign-off ir
       lumps each partition at one node, so the top's share is read by the
       project's stand-in (``make check-ir-hier``), 1.56 % and 1.96 % in C9.
   * - R11
     - The M4 supply stripes of two stacked SRAMs came 0.048 um apart, and the
       core height was not a whole number of rows.
     - low
     - One row between the SRAMs of a column, and a core of whole rows (371
       rows at six stages).
     - P8: detailed routing with 0 violations, and sign-off's routing, DRC
       and LVS pass.
   * - L1
     - The channel budget was given as 177 ps, but the flat path from a west
       to an east partition carries one uncertainty, not two.
     - low
     - 205 ps.
     - Flat timing on C2's databases (P8 in all four places with T9), which
       times the west-to-east lane state with one uncertainty.
   * - L2
     - M5 straps over the SRAM columns alone leave the logic columns without
       supply, and the lane state has to cross an SRAM column.
     - low
     - M5 straps across the whole core, and the lane state crosses on M6.
     - partition placement. The drop: sign-off ir of P20 (C9), 0.633 %
       against 0.75 % (P8 had 0.98 %).
   * - L3
     - The free-map polarity, the block sizes and the order of strides were
       open.
     - low
     - A set bit marks an entry in use. Blocks hold 2 to 256 entries, because
       a stride of 0 is never read. Strides run from stage 1 without gaps,
       then zeros.
     - commands, walks
   * - L4
     - A lane without slots, an invalid command and the state of the tables
       after a core reset had no defined outcome.
     - low
     - Starvation status after 1,024 cycles, refusal of invalid commands, and
       a rebuild of both lanes after a core reset.
     - slots, commands, core_reset
   * - L5
     - ``scan_en`` reaches every flop and gate without a register, and the
       platform bars scan flops and ICG cells.
     - low
     - ``scan_en`` has a budget of its own, and the flow lifts the bar.
     - partition placement and its floorplan check (scan flops and chains).
       The ``scan_en`` budget: sign-off timing of P8 in both modes, which
       passes, and the top's placement report of ``scan_en`` into the
       partitions (T9).
   * - L6
     - The partition's clock latency of 200 to 300 ps lands on top of the
       top's own tree.
     - low
     - The top's tree reaches each partition clock pin early by that
       latency.
     - Sign-off clocks of T9: the port registers lie within 25.4 ps of
       their mean arrival at SS, against 44.4 ps. Flat timing on C2 times
       each partition's flops with the top's tree in front of it.
   * - L7
     - Each SRAM input needs about five hold buffers, for 50 ps of hold at
       every corner.
     - low
     - The logic columns leave room for them.
     - Sign-off of P8: hold +0.6 ps at FF after the flow's hold repair.
   * - L8
     - Sign-off adds 3 mW to each SRAM's Liberty power.
     - low
     - None, because the sum is conservative against the 3 mW that is
       required.
     - Sign-off power and ir of P8 count each SRAM with its Liberty power
       plus 3 mW (79.7 mW for the partition).

Later cases
===========

R12 to R14 were found later in the fixed plan, still at five stages, and R15
and R16 in the routed top at six. The specification now settles each of them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 29 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R12
     - ``clk`` enters at the west end of the spine, and a top balanced to the
       partitions' internal flops clocks the result registers some 370 to
       470 ps after the pin. The plan counted the 444 ps output delay from the
       ``clk`` pin, which left 418 ps for that insertion delay, clock to output
       and the output buffer.
     - medium
     - Every port budget counts from the mean clock arrival at the port
       registers (``at_mean_arrival`` in the constraints), and the block
       states its insertion delay in its views, so the chip's tree aligns the
       downstream stage with that arrival. What remains is the spread of the
       port registers about the mean, 5 % of the period or 30 ps at sign-off,
       between the key registers at the west edge and the result registers at
       the east edge.
     - Sign-off clocks on the routed top (run T6): the port registers lie
       within the window at every corner.
   * - R13
     - The top's IR run had no current for the partitions. Treated as
       timing-only macros, they would leave the M7 to M9 grid checked with one
       SRAM and the top's own cells, and both levels would pass while the real
       drop was several times larger.
     - high
     - Each landing point carries the current measured there by the
       partition's own run, SRAM power included, and the top's run checks that
       the total equals four partitions' power.
     - Covered by the project's stand-in. Sign-off's top run counts each
       partition at its own run's 79.7 mW, but places that current at one
       node in the middle of the instance (8.45 % drop on VSS in C9, a
       pending row with a ``tool:`` reason). The stand-in (``make
       check-ir-hier``) places at each of the 342 VDD and 228 VSS landing
       points the current that the partition's own run drew there, SRAM
       power included, and fails unless the four instances add up to four
       partitions' power (318.633 mW placed against 318.63 mW in C9). It
       reads 1.56 % on VDD and 1.96 % on VSS for T17.
   * - R14
     - During a long move, a restarted driver writes ALLOC. Held as a level,
       the request survives a core reset that abandons the move, and after the
       free-map clear it marks a block that nobody owns. A request raised just
       before a reset on an idle engine does the same.
     - high
     - A CMD write while a request waits, a command runs or drains, or the map
       is cleared answers SLVERR without effect. The request is cleared while
       the core reports init, so one raised before a core reset never runs.
       The command gate closes with the engine's reset register, so a CMD
       write taken at the first edge of a core reset answers OKAY and is
       discarded as one written a cycle earlier, and a later one answers
       SLVERR (release 2.0, RC1).
     - commands (CMD during a move), core_reset (a command raised at the
       first edge of the reset and one cycle before it, a table write
       raised at the first edge and read back unchanged)
   * - R15
     - ``rst_n`` fanned out without a register from the west-edge port to the
       ingress and across up to 220 um of spine to the four partition pins.
       In T9 it missed setup into the ingress by 38.8 ps through 151 ps of
       buffering, and flat timing had it reach the east partitions 599.7 ps
       after the clock, against their 533.3 ps budget.
     - medium
     - The core reset is registered at the west edge and again beside each
       ingress unit, formatter and partition pin. The lane pipeline leaves
       reset two cycles later, and keys are taken from the third cycle after
       release.
     - core_reset (keys in the first three cycles after release, and
       results in the first three cycles of a reset). Sign-off of the routed
       top T13 (release 1.0): no path from the port across the spine, and
       ``rst_n`` through the register file's gate at -6.7 ps, where hold
       buffers of the core reset register sat on the same net. The flow then
       gave that register its own branch and kept the gate's nets from hold
       repair, and E5 read the gate at +27.8 ps. Release 2.0 takes the port
       out of the gate and that step out of the flow (RC1). Flat timing of C5
       reads 84.7 to 139.4 ps outside at the partitions' ``rst_n`` pins
       (``runs/flat_c5.rst``). In the clean rebuild C7, T15's sign-off
       reads the gate at +30.9 ps, its worst setup path, and flat timing
       reads 64.4 to 148.6 ps outside at those pins, against 165 ps. In
       the clean rebuild C9 (T17) the gate reads +12.8 ps, still the
       worst setup path, and flat timing reads 58.9 to 123.8 ps outside at
       those pins.
   * - R16
     - The event counters added all 24 event bits of a cycle in one sum and
       registered it at the command engine. In T13 (release 1.0) the path
       from ``u_mnt_master.uncorrectable_events[22]``, placed at the spine,
       to ``u_cmd_engine.uncorrectable_add`` missed setup at SS by 8.3 ps
       (bit 2) and 0.3 ps (bit 4), and ``corrected_add`` met by 40.0 ps.
       Two levels of the sum sat by the event registers, ahead of 299.5 ps
       of buffered wire and nine more levels at the engine.
     - medium
     - A register of each partition's event count at the engine, with the
       four counts added in the counter's cycle, was tried and withdrawn:
       in C6 its logic crowded the spine's west mouth and the top's global
       route ended with 180 overflows (GRT-0116). The engine stays as
       frozen, and the path is met by the flow's ECO stage (with the reset
       gate then kept from hold repair, a step that release 2.0 removed).
     - errors (counter reads under events, CLEAR under events, events of
       four or more stages of a partition in one cycle), ecc. E5 on T13's
       tree: setup +27.8 ps at sign-off, the counter path among those met.
       Clean rebuild C7 with the frozen engine: T15's sign-off setup is
       +30.9 ps, and flat setup +44.5 ps at SS, so the counter path meets.
       In C9, T17's sign-off setup is +12.8 ps, on the reset gate, and
       flat setup +11.0 ps at SS.

Release 1.2 change
==================

The ERROR_SOURCE register of release 1.2 was reviewed before its RTL patch,
with only the requirements and the change's specification text as input.
The cases below failed against that first text. The interface now carries
each fix, and the runs named are those of the patched bench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 29 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - ES1
     - A one-cycle core reset while a key's double-bit read is in flight. The
       text said events of keys in flight are dropped, but with the engine
       out of reset one edge before the partitions clear their event
       register, the event still reaches ERROR_SOURCE after the reset.
     - high
     - The interface gives the guarantee for a reset of at least two cycles,
       which clears every event register on the way, and states that a
       one-cycle reset can let the event of its first cycle through.
     - core_reset (reset in mid-traffic with a stage reporting every key)
   * - ES2
     - Reset entry and exit were counted from ``rst_n`` while the register
       follows the registered reset. A read at the second edge of the reset
       could return a capture of the first, which the counter, reset at the
       same edge, never counts.
     - high
     - The rule is given in edges from the first edge that samples ``rst_n``
       at 0: a read at T+1 may return that capture, reads from T+2 and in the
       first register cycle after the reset return 0.
     - core_reset
   * - ES3
     - The edge at which ERROR_SOURCE takes an event against the counter had
       two readings. In one of them a CLEAR at the capture edge drops the
       event from the counter but keeps it in ERROR_SOURCE.
     - high
     - ERROR_SOURCE takes an event at the edge at which the counter's adder
       takes it, the counter adds it one edge later, and a CLEAR at edge C
       drops the events of C-1 from both and keeps those of C in both.
     - error_source (CLEAR under reads in nearly every cycle)
   * - ES4
     - The edge at which a CLEAR acts was not tied to the CMD write, so a
       bench could not decide an event that arrives a few cycles after it.
     - high
     - The engine decides the edge, and STATUS.busy reads 0 only after it. The
       bench accepts either outcome between the CMD write and the end of the
       command, and checks both registers agree after it.
     - error_source
   * - ES5
     - Events that arrive between software's read of ERROR_SOURCE and the
       CLEAR edge are lost from both registers without trace.
     - high
     - None in the register, whose clear is defined by the change. The
       interface states the loss, and that a CLEAR after rewriting the table
       shows whether errors remain.
     - Stated only. No bench check.
   * - ES6
     - A CLEAR with no event at its edge left lane, stage and more undefined.
     - medium
     - The register becomes what a capture into an all-zero register gives,
       so 0 without an event.
     - error_source
   * - ES7
     - An uncorrectable lookup read was not tied to a key, so an idle stage
       reading a stale entry could count.
     - medium
     - None needed in the change. The events are exactly those the counter
       adds, and a stage makes a lookup read only for a key still walking,
       as Lookups states.
     - errors, error_source
   * - ES8
     - The tie-break by lane and stage assumed the same delay from every
       source, which the text did not say.
     - medium
     - The interface gives the delay, two edges after the evaluate cycle,
       the same for every stage of both lanes.
     - error_source (several stages at one edge)
   * - ES9
     - more is set by a repeat of the captured table, so it cannot tell a
       second damaged table from a frequently read bad entry.
     - medium
     - None. more is defined by the change. The interface says so, and a
       CLEAR after the rewrite separates the cases.
     - error_source
   * - ES10
     - Whether ERROR_SOURCE captures during a register reset had two readings.
     - medium
     - It is a core register and captures during the register reset.
     - reg_reset
   * - ES11
     - The register names the table but not the entry.
     - medium
     - None in the change. READ returns UNCORRECTABLE for a bad entry, so
       software finds it by reading the table, and MOVE already stops on an
       uncorrectable read.
     - commands, errors (1.1 runs)
   * - ES12
     - The sizes were written for S = 6 only, and codes 2S to 15 of the stage
       field were not stated.
     - low
     - The fields are given in terms of S, and codes 2S to 15 never occur.
     - error_source (field encoding)

Release 2.0 change
==================

The command gate change of release 2.0 came from the top's setup reports,
not from a review of the plan. Its case is kept here, as for every change to
the RTL after its freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 29 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RC1
     - The register file's command gate read the ``rst_n`` port beside the
       core reset register, and the port's path through it to
       ``u_axil_regs.cmd_word`` was the top's worst setup path at sign-off,
       +12.8 ps in T17 and +9.2 ps in C14, and it moved with placement.
     - medium
     - The gate reads ``core_reset_n`` alone, with the engine's ready. A CMD
       write taken at the first edge of a core reset then answers OKAY, and
       its request is dropped before the engine, reset from the next edge,
       can take it. The gate stays closed at the first edge after the reset
       and through the free-map clear.
     - core_reset (ALLOC and table write taken at the first edge, CMD at the
       second edge of a reset that starts between register edges, CMD and
       STATUS at the first edge after the reset)

Spare cells
===========

The spare-cell plan of release 2.0 was reviewed on its own, with only the
requirements, its section of the specification and the integration notes, by
working two metal-only fixes through it: one bit of the register file's read
data changed in function, and one gate added on a stage's index path in the
partition. Both fixes can be made in metal with the plan's groups, the first
with an XOR2x1 or an AO22x1 and an INVx2 within 16.5 um of the register file
(about 61 to 68 ps at SS with the derate), the second with a NAND2x1 or an
AO22x1 and an INVx2 ahead of the address driver (about 50 to 62 ps), each
routed on the level's own signal layers with V1 onto the cells' M1 pins. The
figures are the review's estimates from the Liberty tables, not runs. The
cases below failed against the first version of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 29 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A register-clock spare flop takes D from a core-domain register beside
       it. At FF with the derates the data arrives at 282.2 ps and is
       required at 291.3 ps, so hold fails by 9.1 ps. The first group had one
       BUFx2 (13.9 ps at FF) and no rule for hold.
     - high
     - Two BUFx2 in each group, and a fix that opens a short path is timed
       at FF with the derates before it is taken (Spare cells, Using a spare).
     - not covered until a trial fix is run on 2.0
   * - S2
     - A new gating input into an SRAM address pin from a register 3 to 5 um
       away arrives after 49.8 ps at FF with the derate, against 50 ps of SRAM
       hold and 8 ps of uncertainty, so it fails by 8.2 ps.
     - high
     - As S1. Every new input into an SRAM pin is padded.
     - as S1
   * - S3
     - The spread was derived for a NAND2x1 with no derate. With the 5 %
       derate and slews carried through, an AO22x1 at 19.0 um adds 73.7 ps and
       passes the 70 ps allowance only up to 17.4 um (XOR2x1 17.9 um).
     - medium
     - The plan states the reach of the mux and the XOR. The spare check
       prints the farthest point of the logic from a placed group, which a
       fix compares with them.
     - ``scripts/check_spares.tcl`` in CI (partition) and in ``make checks``
   * - S4
     - The 70 ps allowance rested on the slack of 1.1 and 1.2, which had no
       spares, and the top had no figure for its register-file paths.
     - medium
     - The slack of 2.0 at sign-off is given for both levels in its run
       record, and a fix reads the slack of its own path.
     - the run record of 2.0
   * - S5
     - A mux put on an SRAM address net (two pins up to 42 um apart, 17.3 fF,
       driven by a BUFx4) adds 106.5 ps and fails. Ahead of the BUFx4 it adds
       58.7 ps.
     - medium
     - A spare goes in ahead of the driver of a net with more than a few
       femtofarads of load (Using a spare).
     - not covered until a trial fix is run on 2.0
   * - S6
     - Nothing held an ECO to the metal layers. A repair or a legalization in
       the fix's script would move or resize cells and still pass sign-off,
       and the hand-off's checksums cannot tell metal from base layers.
     - medium
     - The fix's sign-off configuration holds every cell of the release in
       place, and its GDS is compared with the release's below M1.
     - the configuration of the first metal-only fix
   * - S7
     - Two groups of one 7.24 um row at x = 11.9 and 17.0 um beside the
       free-map SRAM overlap and cross into the keep-out and the partition.
       A point of the band south of the SRAM lay 19.8 um from a group. The
       east strip is narrower than a group's row.
     - low
     - The top's groups are laid in two rows of at most 4.4 um, and the
       west strip outside the band has four groups south and four north. The
       check measures the placed groups.
     - ``scripts/check_spares.tcl`` on the placed top
   * - S8
     - A partition fix lands in all four copies, which the partition cannot
       tell apart, so a fix for global stage 3 also changes stage 9.
     - low
     - None in the layout, since the partition has no strap by design. A fix
       meant for one stage is gated by a lane-state field.
     - not covered
   * - S9
     - A spare that a fix uses cannot be connected while it is ``dont_touch``
       (ODB-0370), keeps its ``spare_`` name, and the scan table of the
       integration notes was that of 1.x.
     - low
     - A fix clears ``dont_touch`` on the spares it takes and lists them. The
       integration notes give 2.0's chains.
     - the run record of 2.0

Protocol model cases
====================

The Murphi models of the maintenance protocol found the cases below. M1 to M3
are counterexamples to rules that the specification left open, and it now
carries each fix. M4 and M5 came from altered copies of the pipeline model and
confirm rules that the specification already had.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 29 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - The register file raises ALLOC, the core is reset, and the free-map
       clear ends before the register file drops the request. The engine then
       runs a command from before the reset.
     - high
     - The register file clears its request while the core is not ready,
       which covers the reset and the 256-cycle free-map clear, and the engine
       takes no request during the clear.
     - core_reset (a command raised at the edge where the reset starts and
       one cycle before it)
   * - M2
     - A stage makes an access, the core is reset, and the partition, which
       registers ``rst_n``, sends its done a cycle later to a master that
       holds no access.
     - medium
     - A done for a stage with no access outstanding is ignored.
     - core_reset (reset in mid-move), which is not timed to meet a done.
   * - M3
     - With busy as the request, a running command or the map clear: ALLOC is
       acknowledged, a register reset drops the request before the register
       file sees the acknowledge, and a CMD write in the first cycle after the
       reset raises a new request while the acknowledge is still high. The old
       acknowledge is taken for the new command, which never runs, but its
       write gets OKAY.
     - high
     - STATUS.busy also covers the acknowledge until it drops, so that CMD
       write answers SLVERR.
     - reg_reset (a register reset at the first register edge after an
       ALLOC or a FREE is taken, then an ALLOC in the first register cycle
       after the reset, answered as STATUS.busy reads in that cycle)
   * - M4
     - The old block is freed after the parent write's done in lane 0 only, or
       the drain is counted from the time the parent write is sent. Lane 1 has had no
       slot yet, its parent still points at the freed block, and a lane 1 key
       reads it.
     - high
     - The drain starts when the parent write is done in both lanes.
     - slots (a move in which lane 1 gets one marked slot for each copy and
       none for the parent write for 600 cycles, with lane 1 keys through the
       block, then an ALLOC that reuses the old block)
   * - M5
     - The copies are written to lane 0 only, and a lane 1 key follows the new
       pointer to an entry that was never written.
     - high
     - Every table write goes to both lanes.
     - workload, walks (moves under traffic on both lanes)

The models also showed that a drain of zero still gives no failure, because a
key that read the old parent entry is ahead of the slot that wrote it. The
drain of 6S+5 cycles is therefore a margin and not a condition of
correctness.
