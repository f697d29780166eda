# Axim-LPM

Axim-LPM is the IPv4 and IPv6 longest-prefix-match engine of one packet
pipeline, in ASAP7 at 1.125 GHz. Two lanes each take one key a cycle and walk
a twelve-stage multibit trie held in single-port SRAMs, returning the next-hop
index of the longest match a fixed 41 cycles later. The trie stages are built
as one hardened partition, `lpm_partition` (six stages, twelve 256x64 SRAMs),
placed four times about a west-east spine by the top, `axim_lpm`, which adds
ingress, result formatters, the AXI4-Lite register file, the command engine
with the node allocator and its free-map SRAM, and the maintenance bus.

![Routed top, run T13 of release 1.0](runs/axim_lpm_route.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, integration notes in `doc/integration.rst`, the budget
revisions in `doc/budgets.rst`, the review table in `doc/design_review.rst`
and the release notes in `doc/release.rst`.

**Release 1.0 (commit `259514e`) is not signed off.** Its figures come
from the clean rebuild C5: one `make signoff` from a fresh clone of commit
`6d55d9b` with an empty `build/`, started once and not touched, followed by
`make handoff` and `signoff run --release` at both levels. The partition ends
SIGNOFF PASS (run P13). The top ends SIGNOFF FAIL under the release bars, 27 items passed (run T13): setup misses by 8.3 ps on 4 endpoints and hold by 3.1 ps on 3, and its IR drop and M4 markers fail as open items of the command.
Two of the top's sign-off items, its IR drop and its M4 markers, are faults
of the command, with the project's own checks standing in.

## Targets

Figures name their run. P13 and T13 are the partition and top of C5; records
are in `runs/` (`runs/rebuild3.rst` for C3 and C5).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, partition | 888.9 ps at SS and FF with 5 % OCV, extracted | sign-off setup +23.5 ps, hold +0.9 ps, port skew 15.2 ps against 44.4 ps, on revision 2 | P13 |
| Clock, top | the same | sign-off setup -8.3 ps (4 endpoints, the event counters' adder and `rst_n` into the register file), hold -3.1 ps at FF (3 scan hops) | T13 |
| Clock, flat | the same, across the hierarchy, one partition layout in four places | setup -8.3 ps at SS in `func`; hold -3.4 ps at FF in `func`, +3.2 ps at SS; `shift` met at SS and FF. Every miss is a path inside the top | P13 + T13 |
| Key-to-result latency | at most 6S+9 = 45 cycles (S = 6) | 41 cycles, fixed | C5 bench |
| Throughput | 1.9375 lookups a cycle | 1.9375, with 12 moves completed and 17,546 results checked, none wrong, in the `workload` run | C5 bench |
| Partition outline | 2:1, long edge on the spine, die at most 20,600 um2 | die 202.50 x 101.25 um (20,503 um2), core 200.34 x 100.17 um | P13 |
| Partition utilization | 54 % at first placement | 54.93 % | P8 (the same floorplan in P13) |
| Top outline | die at most 97,000 um2 | 96,149 um2 | T13 |
| Top channels | at most 10 um | 9.89 um spine, 7.88 um west-east | T13 |
| Port budgets in place | revision 2 at every partition port in all four places | all but `scan_en` inside against the rows as corrected from C5 (384.2 to 400.7 ps against 365.9 ps, all four copies, from P13's `scan_en` tree) | P13 + T13 |
| Routing layers | partition M1-M6; top M1-M7, power M8-M9 | met at both levels, with no router violation | P13, T13 |
| SLVT share | at most 28 % of cells | 5.91 % partition, 3.78 % top, 5.63 % flat | P13, T13 |
| Static IR drop | 3 %: 0.75 % partition, 2.25 % top | partition 0.66 % VDD, 0.70 % VSS; top by the stand-in 1.58 % VDD, 2.04 % VSS, so 2.25 % and 2.75 % together. Sign-off reads 6.27 % and 8.46 % at the top, with each partition's current at one node | P13, T13 |
| Size | about 98,000 cells, 41 SRAMs (plan) | 23,212 a partition and 14,128 own cells in the top after routing, 106,976 in all, 49 SRAMs | P13, T13 |
| Mutants | 85 % of 30, 70 % of 20 | top 100 % of all and 80 % of control; partition 100 % and 100 % | P13, T13 |
| Coverage | 90 % of lines and branches | top 99.7 % and 99.1 %, partition 100 % and 100 % | P13, T13 |

## Closed and open

Closed:
- Specification, interface (every place where requests meet, each with its bench check), integration notes, budget revisions 1 and 2, the review table and release notes.
- Reference model with case sets, and two Murphi models of the maintenance protocol (`make model`, outside CI); each counterexample is a bench check.
- RTL of every unit at full size, six stages a partition, with the core reset registered at the west edge and beside each user.
- Self-checking bench with nine runs and a partition bench, with every reset checked in its first cycles; coverage and mutants at their bars at both levels.
- One unbroken `make signoff` from a fresh clone with an empty `build/` (C5, commit `6d55d9b`), then `make handoff`, `make check-handoff` and `signoff run --release` at both levels.
- Partition: SIGNOFF PASS in that build and under the release bars (P13), with setup +23.5 ps, hold +0.9 ps, no slew pin, port skew 15.2 ps and IR drop 0.70 %.
- Top: LVS (the n-wells under the stack keep-outs are filled since C3), routing with no marker, slew, port buffers, clocks, bench, gate-level simulation, coverage, mutants, equivalence and the level check pass (T13).
- IR drop by the project's stand-in at the top (1.58 % VDD, 2.04 % VSS) and the split over both levels (2.25 % and 2.75 % against 3 %), on one build.
- Hand-off views of both levels with their manifests (`runs/handoff/`), made from the databases that sign-off judged.

Open (`signoff/pending` holds each item with its figure and cause):
- Top setup and hold. Release 1.0's top (T13) misses setup by 8.3 ps (the event counters' adder across the spine, and `rst_n` into the register file's CMD word through hold buffers) and hold by 3.1 ps at FF on 3 scan hops. After the release the flow keeps the reset gate's nets from hold repair and runs the top's ECO stage in the chain: T13's clock tree taken through both reads setup +27.8 ps and hold +19.8 ps at sign-off (run E5), and the slack rows are off the pending list. The clean rebuild C6 signed off its partition (P17, also under the release bars) but stopped in the top's global route with 180 overflows in the spine's west mouth, where a change of the command engine's counters had put its logic; that change is withdrawn (`runs/rebuild4.rst`). No clean rebuild has yet finished a top with the new flow.
- Flat timing: release 1.0 reads setup -8.3 ps and hold -3.4 ps on the same paths inside the top. Flat timing now also reports the worst paths inside, into and out of each partition copy.
- Partition clock tree: with C3's `rst_n` rows the partition (C4's P12) missed port skew (74 ps), because one branch of the register tree drove far leaves and eight SRAM clock buffers (150 ps of slew), and P14 did the same on the corrected rows (port registers up to 102 ps late at global route). The flow now shares the leaves out between branch buffers by place (P16 signs off on the corrected rows with 21.7 ps of port skew and 0.63 % drop). No clean rebuild of both levels has run with it yet.
- Per-context budgets: revision 2 was corrected from C5's flat timing (`rst_n` 165 ps outside instead of C2's 619 ps, `scan_en` 496 ps, `scan_in` 491 ps, `scan_out` 600 ps). Against the corrected rows C5 misses only `scan_en` inside, by up to 34.8 ps in all four copies, since P13's `scan_en` tree takes 384.2 to 400.7 ps of the 365.9 ps. P16 builds a faster tree, 362.6 ps inside on its own timing, and has not been placed in the top yet.
- Top IR drop and `M4.W.3` DRC markers, faults of the command: sign-off sets each partition's current at one node (6.27 % and 8.46 %), and the deck sees the SRAMs' M4 pins without their layout (4,498 markers, all on those pins). `make check-ir-hier` and `make check-drc-nested` stand in, and both pass.
- The top's hand-off Liberty of release 1.0 states only the arrival at the partitions' clock pins as the `clk` insertion (183.8 to 205.3 ps at SS). After release 1.0 the hand-off step writes the whole latency into those arcs (316.6 to 485.5 ps at SS on C5's T13, in the integration notes); no `make handoff` has run with it yet.
- Short VSS stubs over the spine channel (run I3, an estimate of 2.30 % to 1.92 % on C3's layout) were built once, in C7, where their via stacks gave 196 markers each of `M5.AUX.3` and `M6.AUX.3` (M5 and M6 may not bend), all at the stubs. They are out of the grid again; C5 without them read 2.04 % on VSS by the stand-in.
- The partition's fast view gives clock-to-output arcs about 16 ps above its own minimum path at FF, which the top's 25 ps hold margin covers in C5 (flat hold misses only inside the top).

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

- `bash .ci/run` is the test command: lock, design, bench, mutants and coverage at both levels, the partition flow through global placement with its floorplan check, and the early constraint checks.
- `make partition` and `make top` run the flows at 8 threads; `make signoff` builds both levels from scratch, runs `signoff` on each (the partition's beside the top's flow) and then the project's own checks (`make checks`). C5 took from 16:15 to 18:17, with the partition to GDS in 32 minutes, the top's global route in 30 and its detailed routing in 28.
- `make handoff` writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC of each mode (the partition's revision 2, with revision 1 beside it) and the database of both levels, each with a manifest, and `make check-handoff` holds them to the database that sign-off judged.
- `make checks` runs the project's own checks: scan flush, four-state reset, SLVT share, channels, flat timing, per-context budgets, the IR split, and the two stand-ins for sign-off's top-level DRC and IR drop (`check-drc-nested`, `check-ir-hier`).
- `make axim_lpm-bumps` compares the committed IR feed points in `signoff/axim_lpm.bumps.toml` with the top's grid.
- `make cases` regenerates the case sets from the reference model; `make model` runs the Murphi models.
- `build/` holds every result and is made from scratch by `make`; a stage runs again when the content of its inputs changes.
