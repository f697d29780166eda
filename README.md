# Axim-LPM

Axim-LPM is the IPv4 and IPv6 longest-prefix-match engine of one packet
pipeline, in ASAP7 at 1.125 GHz. Two lanes each take one key a cycle and walk
a twelve-stage multibit trie held in single-port SRAMs, returning the next-hop
index of the longest match a fixed 41 cycles later. The trie stages are built
as one hardened partition, `lpm_partition` (six stages, twelve 256x64 SRAMs),
placed four times about a west-east spine by the top, `axim_lpm`, which adds
ingress, result formatters, the AXI4-Lite register file, the command engine
with the node allocator and its free-map SRAM, and the maintenance bus.

![Routed top, run T17 of the clean rebuild C9](runs/axim_lpm_route.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, integration notes in `doc/integration.rst`, the budget
revisions in `doc/budgets.rst`, the review table in `doc/design_review.rst`
and the release notes in `doc/release.rst`.

Release 1.1 (tag `v1.1`, commit `1a0cfb1`) comes from the clean rebuild C9: one `make signoff`
from a fresh clone of commit `8af2279` with an empty `build/`, started once
and not touched (04:45 to 07:00), followed by the hand-off of both levels,
`make check-handoff` and `signoff run --release` at both levels. The
partition ends SIGNOFF PASS, also under the release bars (run P20). The top
ends SIGNOFF OPEN (run T17): every item passes but two, its IR drop and its
`M4.W.3` markers, which are faults of the command, with the project's own
checks standing in and passing. The release bars allow nothing open, so the
top's release run fails on those two. Flat timing meets everywhere with one
partition layout in all four places, and every partition port lands within
budget revision 2 in each of the four places. Release 1.0 (commit
`259514e`, C5) is described in `doc/release.rst` as well.

## Release 1.2, in progress

Release 1.2 adds the ERROR_SOURCE register (0x030) as a functional ECO on the
routed top of 1.1 (`eco/`, specification section Functional ECO of release
1.2), reads the partition through corrected timing views, and makes builds
repeat. It is not released: its clean rebuild and hand-off are not yet made.
What stands:

- The RTL and bench patches pass design, bench (10 runs), coverage (99.75 %
  and 99.09 %) and mutants (30 of 30, 16 of 20 control) under the ECO's
  sign-off configuration, and CI (9 of 9 passed at commits `ffb450f` and `145f040`, 10 min).
- The ECO stage copies the cones of new and changed registers from the
  synthesis of the patched RTL, cut at nets that the routed top already
  computes (proved by exhaustive simulation), places them beside the register
  file with every cell of 1.1 locked, repairs, routes incrementally, and then
  repairs setup again on the extracted top and routes once more. Its trials,
  E8 to E12, are in `runs/eco12.rst`. Each fixed the cause that the one before
  showed: the prover's two undecided parity registers (E8), a far leaf's slew
  (E8), the copied cones' size (E9, 782 cells), their wire (E10, -135.9 ps),
  and a phase decode of 1.1 loaded by 35 new pins (E11, -53.6 ps).
- E12, the stage of commit `ffb450f` run on the top of 1.1 as C9 built it (a
  second checkout, `runs/eco12.rst`), adds 562 cells, removes 114, moves
  none and reroutes 1,826 nets. Its sign-off (`signoff/axim_lpm_eco.toml`)
  passes 27 checks, equivalence with the patched netlist, `frozen`, LVS,
  routing, electrical, bench and gate-level simulation among them, with
  setup +7.5 ps at SS and hold +7.5 ps at FF. It fails one goal,
  `nets_rerouted` (1,826 against the plan's 1,500, the best of three stages
  that missed it), now a pending row, and leaves `ir` and `drc` open on their
  `tool:` rows. Its project checks pass scan flush (17,075 flops, chain 17
  now 505), four-state reset, SLVT share (6.54 % flat), channels, flat
  timing at SS and FF in both modes (func setup +8.3 ps, hold +1.5 ps inside
  the partitions), the DRC stand-in and the IR stand-in and split (top 1.61 %
  VDD and 1.96 % VSS, together 2.24 % and 2.55 %). The per-context check
  found one miss, `mnt_rsp_rd_data[3]` of `u_lane1_west` at FF in mode
  `shift`, -64.1 ps outside against its -63.0 ps minimum, on a path with
  27 ps of hold slack in the top: the budget asks for more than the view's
  arc, and the new wires beside the register clock trunk took 3.2 ps of it.
  Its figures are recorded in `runs/signoff.csv`.
- C13, the clean rebuild of commit `8309214`, reproduced E13's ECO'd top byte for byte. E14 (commit `80ddd57`) keeps the M2 wires of 1.1 over new cells that have no M2 shapes and reroutes 1,388 nets, meeting the goal of 1,500; its sign-off leaves only the two tool rows open (`runs/eco12.rst`).
- E13 (commit `19628a7`) adds to the repair round a second hold repair that
  sees every partition output at the earliest time its budget allows. On
  E12's functional round it inserted 5 hold buffers, and its top signs off as
  E12's did (setup +9.0 ps, hold +7.5 ps, 567 cells added, 1,863 nets
  rerouted, the goal row open) with every project check passing, the
  per-context check in all four places and both modes among them.
- The clean rebuilds C11 (commit `fcbff4b`) and C12 (commit `bf79306`),
  `make signoff` from fresh clones with an empty `build/`, built both levels
  of 1.1 with `final.odb` equal to C9's byte for byte (the databases of
  release 1.1). Both were stopped in their ECO stage, whose outcome a trial
  on the same start had already shown.
- The partition's fast view of 1.1 gave clock-to-output arcs 16.5 to 22.5 ps
  later than its earliest path at FF, because `write_timing_model` sets the
  derates aside and writes the latest path. The views of 1.2 time every
  clocked arc again, and `make lpm_partition-check-fast-view` fails on 1.1's
  view and passes on 1.2's (+0.1 ps at worst). The cause is in the tool, so
  the views script corrects what it writes.
- Builds repeat: the flow sorted two clock and scan lists by memory address,
  and now sorts them by name (commit `36433b8`, no change to the design).
  Two checkouts in different folders, and the clean rebuilds C11 and C12,
  built C9's databases of both levels byte for byte (`runs/rebuild6.rst`). A
  rebuild is checked against a release by the `database_sha256` column of
  its manifests.

## Targets

Figures name their run. P20 and T17 are the partition and top of C9; records
are in `runs/` (`runs/rebuild5.rst` for C8 and C9).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, partition | 888.9 ps at SS and FF with 5 % OCV, extracted | sign-off setup +88.2 ps, hold +1.5 ps, port skew 21.8 ps against 44.4 ps, on revision 2 as corrected from C5 | P20 |
| Clock, top | the same | sign-off setup +12.8 ps, hold +18.2 ps at FF, in both modes; clock slew 24.2 ps at most against 60 ps, port skew 21.2 ps | T17 |
| Clock, flat | the same, across the hierarchy, one partition layout in four places | `func`: setup +11.0 ps at SS and +191.0 ps at FF, hold +19.8 ps at SS and +1.5 ps at FF (inside the partitions; into and out of each copy at least 24.7 ps); `shift`: hold +32.5 ps at SS and +10.0 ps at FF | P20 + T17 |
| Key-to-result latency | at most 6S+9 = 45 cycles (S = 6) | 41 cycles, fixed | C9 bench |
| Throughput | 1.9375 lookups a cycle | 1.9375, with 12 moves completed and 17,546 results checked, none wrong, in the `workload` run | C9 bench |
| Partition outline | 2:1, long edge on the spine, die at most 20,600 um2 | die 202.50 x 101.25 um (20,503 um2), core 200.34 x 100.17 um | P20 |
| Partition utilization | 54 % at first placement | 54.93 % | P8 (the same floorplan in P20) |
| Top outline | die at most 97,000 um2 | 96,149 um2 | T17 |
| Top channels | at most 10 um | 9.89 um spine, 7.88 um west-east | T17 |
| Port budgets in place | revision 2 at every partition port in all four places | every port in all four copies, in both modes, setup at SS and hold at FF; closest: `scan_en` of the east copies 456.0 ps outside against 496 ps, `lane_out_*` of the east copies -42.2 ps against its -44 ps minimum | P20 + T17 |
| Routing layers | partition M1-M6; top M1-M7, power M8-M9 | met at both levels, with no router violation | P20, T17 |
| SLVT share | at most 28 % of cells | 6.93 % partition, 3.61 % top, 6.44 % flat | P20, T17 |
| Static IR drop | 3 %: 0.75 % partition, 2.25 % top | partition 0.63 % VDD, 0.58 % VSS; top by the stand-in 1.56 % VDD, 1.96 % VSS, so 2.19 % and 2.55 % together. Sign-off reads 6.26 % and 8.45 % at the top, with each partition's current at one node | P20, T17 |
| Size | about 98,000 cells, 41 SRAMs (plan) | 21,545 a partition and 14,820 own cells in the top after routing, 101,000 in all, 49 SRAMs | P20, T17 |
| Mutants | 85 % of 30, 70 % of 20 | top 100 % of all and 80 % of control; partition 100 % and 100 % | P20, T17 |
| Coverage | 90 % of lines and branches | top 99.7 % and 99.1 %, partition 100 % and 100 % | P20, T17 |

## Closed and open

Closed:
- Specification, interface (every place where requests meet, each with its bench check), integration notes, budget revisions 1 and 2 (revision 2 corrected from C5's flat timing), the review table and release notes of 1.0 and 1.1.
- Reference model with case sets, and two Murphi models of the maintenance protocol (`make model`, outside CI); each counterexample is a bench check.
- RTL of every unit at full size, six stages a partition, with the core reset registered at the west edge and beside each user.
- Self-checking bench with nine runs and a partition bench, with every reset checked in its first cycles; coverage and mutants at their bars at both levels.
- Unbroken `make signoff` runs from fresh clones with an empty `build/`: C5 (release 1.0), C7, C8 and C9 (release 1.1).
- Partition: SIGNOFF PASS on the corrected revision 2 and under the release bars (P20), with setup +88.2 ps, hold +1.5 ps, port skew 21.8 ps and IR drop 0.63 %.
- Top: SIGNOFF OPEN with only the two tool rows open (T17). Setup and hold in both modes, clocks, LVS, routing with no marker, DRC but for the tool row, slew, port buffers, bench, gate-level simulation, coverage, mutants, equivalence, the level check and the record pass.
- Flat timing met at SS and FF in both modes with one partition layout in all four places, and every partition port within revision 2 in each place (C9). The top's ECO repairs by flat timing, in the top only, the hold of paths across a partition's edge, the outputs below their hold minimum and the inputs over their setup budget (runs E6, E7).
- IR drop by the project's stand-in at the top (1.56 % VDD, 1.96 % VSS) and the split over both levels (2.19 % and 2.55 % against 3 %), on one build (C9).
- Hand-off views of both levels with their manifests (`runs/handoff/`, from C9), made from the databases that sign-off judged; the top's Liberty states the whole clock latency to its registers.

Open (`signoff/pending` holds each item with its figure and cause):
- Top IR drop and `M4.W.3` DRC markers, faults of the command: sign-off sets each partition's current at one node (6.26 % and 8.45 %), and the deck sees the SRAMs' M4 pins without their layout (4,745 markers, all on those pins). `make check-ir-hier` and `make check-drc-nested` stand in, and both pass. The release bars allow nothing open, so the top's release run fails on these two.
- The command engine's per-partition event counts (review row R16) were tried and withdrawn: in C6 their logic crowded the spine's west mouth and the top's global route overflowed (`runs/rebuild4.rst`).
- The partition's fast view of 1.1 gives clock-to-output arcs 16.5 to 22.5 ps above its own earliest path at FF (C10). The top of 1.1 keeps that view, and its hold margin covers it: every flat hold path into or out of a partition meets in C9, by at least 24.7 ps at FF. The views of release 1.2 are corrected.
- Release 1.2 is open: the clean rebuild C13 of commit `8309214` ran to its end (the partition SIGNOFF PASS, the ECO'd top SIGNOFF OPEN on the two tool rows and the goal `nets_rerouted`, 1,863 against 1,500, with every project check passing). The trial E14 of commit `80ddd57` meets that goal (1,388) and leaves only the two tool rows open, so the goal's row is gone from `signoff/pending`. The release run of that stage, its hand-off and the tag are not yet made.
- The top's VSS hot spot at `clkbuf_3_3_0_clk_regs` (2.13 % by the stand-in in C10, 1.96 % in C9, against the 2.25 % share) comes from a 21.6 um stretch of the spine channel with no VSS stack to M7, where two BUFx12f clock buffers share one rail. A VSS strap segment there read 1.89 % at the top's worst point in a scratch copy. It is not applied, since it changes the grid of 1.1 and the ECO'd top E12 stays within the share (1.61 % VDD, 1.96 % VSS by the stand-in).
- Four control mutants in the stage logic survive the top's bench (80 % of control against the 70 % bar). Each changes a lane flag that no port of the top reads, so no top-level test can catch them; the partition's bench catches all 20 of its control draw (record B5 in runs/bench.rst, a simulation argument, not a proof).
- The top's worst setup path, `rst_n` through the register file's command gate, meets by +12.8 ps at sign-off, less than C7's +30.9 ps; it depends on placement.

## RTL freeze

The RTL was frozen at commit `0b21dc5`. One change was made after it, in
commit `d26b837`: the core reset is registered at the west edge and again
beside each ingress unit, formatter and partition pin, for T9's setup miss on
`rst_n` and the east copies' reset budget. A second, a register of each
partition's event count in the command engine (commit `3c7ab8e`), was
withdrawn after the clean rebuild C6, whose top it left with global-route
overflow in the spine's west mouth. The specification's freeze
section gives the reason and what moved. CI runs coverage at both levels.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3 and, for `make model` only, rumur from
Debian's packages.

## Use

- `bash .ci/run` is the test command: lock, design, bench, mutants and coverage at both levels and of release 1.2's patched RTL and bench (`make eco-sources` first), the partition flow through global placement with its floorplan check, and the early constraint checks. 9 of 9 passed from a fresh clone with an empty HOME at commits `ffb450f` and `145f040`, in 10 minutes (the later commits change documents only).
- `make partition` and `make top` run the flows of 1.1 at 8 threads, and `make eco` the ECO stage of 1.2 on the routed top, with its repair round on the extracted top (8 threads). `make signoff` builds both levels of 1.1 from scratch, then the ECO and the partition's views of 1.2 with their check (`make lpm_partition-check-fast-view`), runs `signoff` on the partition (beside the top's flow) and on the ECO'd top (`signoff/axim_lpm_eco.toml`), and then the project's checks on the ECO'd top (`make checks-eco`). `make signoff-1.1` keeps the sequence of 1.1, which C9 ran from 04:45 to 07:00.
- `make handoff` writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC of each mode (the partition's revision 2, with revision 1 beside it) and the database of both levels, each with a manifest, and `make check-handoff` holds them to the database that sign-off judged. They take the ECO'd top and the partition's views of 1.2; `make handoff-1.1` and `make check-handoff-1.1` take those of 1.1.
- `make checks` runs the project's own checks on the top of 1.1, and `make checks-eco` on the ECO'd top into `build/checks_eco`: scan flush, four-state reset, SLVT share, channels, flat timing, per-context budgets, the IR split, and the two stand-ins for sign-off's top-level DRC and IR drop (`check-drc-nested`, `check-ir-hier`).
- `make axim_lpm-bumps` compares the committed IR feed points in `signoff/axim_lpm.bumps.toml` with the top's grid.
- `make cases` regenerates the case sets from the reference model; `make model` runs the Murphi models.
- `build/` holds every result and is made from scratch by `make`; a stage runs again when the content of its inputs changes.
