# Axim-LPM

Axim-LPM is the IPv4 and IPv6 longest-prefix-match engine of one packet
pipeline, in ASAP7 at 1.125 GHz. Two lanes each take one key a cycle and walk
a twelve-stage multibit trie held in single-port SRAMs, returning the next-hop
index of the longest match a fixed 41 cycles later. The trie stages are built
as one hardened partition, `lpm_partition` (six stages, twelve 256x64 SRAMs),
placed four times about a west-east spine by the top, `axim_lpm`, which adds
ingress, result formatters, the AXI4-Lite register file, the command engine
with the node allocator and its free-map SRAM, and the maintenance bus.

![Routed top, run T15 of the clean rebuild C7](runs/axim_lpm_route.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, integration notes in `doc/integration.rst`, the budget
revisions in `doc/budgets.rst`, the review table in `doc/design_review.rst`
and the release notes in `doc/release.rst`.

**The design is not signed off.** Release 1.0 is commit `259514e`, from the
clean rebuild C5 (its release notes are in `doc/release.rst`). The figures
below come from the newest clean rebuild, C7: one `make signoff` from a fresh
clone of commit `9c7f10a` with an empty `build/`, started once and not
touched (23:03 to 01:19), followed by the hand-off of both levels, `make
check-handoff` and `signoff run --release` at both levels. The partition ends
SIGNOFF PASS, also under the release bars (run P18). The top ends SIGNOFF FAIL,
26 items passed (run T15): it meets setup and hold, and fails on the clock
slew of one register and on 196 markers each of `M5.AUX.3` and `M6.AUX.3` at
the spine's VSS stubs. Since C7 the stubs are out of the grid and the tree
stage moves such a register to a leaf (checked at the tree stage only); no
clean rebuild has run with either change. Its IR drop and `M4.W.3` markers are
faults of the command, with the project's own checks standing in and passing.

## Targets

Figures name their run. P18 and T15 are the partition and top of C7; records
are in `runs/` (`runs/rebuild4.rst` for C6 and C7).

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock, partition | 888.9 ps at SS and FF with 5 % OCV, extracted | sign-off setup +92.9 ps, hold +1.5 ps, port skew 22.0 ps against 44.4 ps, on revision 2 as corrected from C5 | P18 |
| Clock, top | the same | sign-off setup +30.9 ps, hold +21.7 ps at FF, in both modes; one register's clock pin at 166.8 ps of slew against 60 ps | T15 |
| Clock, flat | the same, across the hierarchy, one partition layout in four places | setup +44.5 ps at SS and +230.7 ps at FF in `func`; hold +9.0 ps at SS and -2.0 ps at FF in `func` (two key inputs into the north ingress), `shift` met at SS and FF. Every path inside, into and out of each partition copy meets | P18 + T15 |
| Key-to-result latency | at most 6S+9 = 45 cycles (S = 6) | 41 cycles, fixed | C7 bench |
| Throughput | 1.9375 lookups a cycle | 1.9375, with 12 moves completed and 17,546 results checked, none wrong, in the `workload` run | C7 bench |
| Partition outline | 2:1, long edge on the spine, die at most 20,600 um2 | die 202.50 x 101.25 um (20,503 um2), core 200.34 x 100.17 um | P18 |
| Partition utilization | 54 % at first placement | 54.93 % | P8 (the same floorplan in P18) |
| Top outline | die at most 97,000 um2 | 96,149 um2 | T15 |
| Top channels | at most 10 um | 9.89 um spine, 7.88 um west-east | T15 |
| Port budgets in place | revision 2 at every partition port in all four places | the setup side of every port in all four copies in both modes; the hold side misses at `mnt_rsp_*` in the west copies (down to -74.6 ps against -63 ps) and `lane_out_*` in the east copies (-48.5 ps against -44 ps) | P18 + T15 |
| Routing layers | partition M1-M6; top M1-M7, power M8-M9 | met at both levels, with no router violation | P18, T15 |
| SLVT share | at most 28 % of cells | 6.93 % partition, 3.40 % top, 6.38 % flat | P18, T15 |
| Static IR drop | 3 %: 0.75 % partition, 2.25 % top | partition 0.63 % VDD, 0.58 % VSS; top by the stand-in 1.52 % VDD, 1.97 % VSS, so 2.15 % and 2.55 % together. Sign-off reads 6.26 % and 8.45 % at the top, with each partition's current at one node | P18, T15 |
| Size | about 98,000 cells, 41 SRAMs (plan) | 21,543 a partition and 15,818 own cells in the top after routing, 101,990 in all, 49 SRAMs | P18, T15 |
| Mutants | 85 % of 30, 70 % of 20 | top 100 % of all and 80 % of control; partition 100 % and 100 % (90 % and 90 % in its release run) | P18, T15 |
| Coverage | 90 % of lines and branches | top 99.7 % and 99.1 %, partition 100 % and 100 % | P18, T15 |

## Closed and open

Closed:
- Specification, interface (every place where requests meet, each with its bench check), integration notes, budget revisions 1 and 2 (revision 2 corrected from C5's flat timing), the review table and release notes of 1.0.
- Reference model with case sets, and two Murphi models of the maintenance protocol (`make model`, outside CI); each counterexample is a bench check.
- RTL of every unit at full size, six stages a partition, with the core reset registered at the west edge and beside each user.
- Self-checking bench with nine runs and a partition bench, with every reset checked in its first cycles; coverage and mutants at their bars at both levels.
- Unbroken `make signoff` runs from fresh clones with an empty `build/`: C5 (release 1.0) and C7.
- Partition: SIGNOFF PASS on the corrected revision 2 and under the release bars (P18), with its clock tree regrouped by place, setup +92.9 ps, hold +1.5 ps, port skew 22.0 ps and IR drop 0.63 %.
- Top timing: setup and hold met at sign-off in both modes (T15), with the reset gate kept from hold repair and the ECO stage in the chain. LVS, routing with no marker, slew, port buffers, bench, gate-level simulation, coverage, mutants, equivalence and the level check pass.
- IR drop by the project's stand-in at the top (1.52 % VDD, 1.97 % VSS) and the split over both levels (2.15 % and 2.55 % against 3 %), on one build (C7).
- Hand-off views of both levels with their manifests (`runs/handoff/`, from C7), made from the databases that sign-off judged; the top's Liberty states the whole clock latency to its registers.

Open (`signoff/pending` holds each item with its figure and cause):
- Top clock slew at one register (T15, 166.8 ps at TT): the tree builder left `u_ingress0.lane_valid` on a branch net about 100 um long. The tree stage now moves such a register to the nearest leaf (run by hand on C7's placement); no clean rebuild has run with it.
- Top `M5.AUX.3` and `M6.AUX.3` (196 markers each, T15), all at the short VSS stubs over the spine that C7 was the first to build (run I3 had estimated them on C3). The stubs are out of the grid again; no clean rebuild has run without them since C5.
- Flat timing: hold -2.0 ps at FF in `func` on two key inputs into the north ingress, whose input delay counts from a register inside a partition, a path that the top's own sign-off does not see. Since C7 the ECO's flat step charges such input paths to their endpoint (tried on C7's flat data only, where it lists the three key inputs).
- Per-context budgets: the hold side misses at the partitions' `mnt_rsp_*` and `lane_out_*` outputs (30 ports in `func`, 45 in `shift`), against minimums set from C5.
- Top IR drop and `M4.W.3` DRC markers, faults of the command: sign-off sets each partition's current at one node (6.26 % and 8.45 %), and the deck sees the SRAMs' M4 pins without their layout (4,745 markers, all on those pins). `make check-ir-hier` and `make check-drc-nested` stand in, and both pass.
- The command engine's per-partition event counts (review row R16) were tried and withdrawn: in C6 their logic crowded the spine's west mouth and the top's global route overflowed (`runs/rebuild4.rst`).
- The partition's fast view gives clock-to-output arcs about 16 ps above its own minimum path at FF; every flat hold path through a partition meets in C7.
- Four control mutants in the stage logic survive the top's bench (80 % of control against the 70 % bar). Each changes a lane flag that no port of the top reads, so no top-level test can catch them; the partition's bench catches all 20 of its control draw (record B5 in runs/bench.rst, a simulation argument, not a proof).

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
- `make partition` and `make top` run the flows at 8 threads; `make signoff` builds both levels from scratch, runs `signoff` on each (the partition's beside the top's flow) and then the project's own checks (`make checks`). C7 took from 23:03 to 01:19, with the partition to GDS in 34 minutes, the top's global route in 16, its detailed routing in 26 and its ECO stage in 26.
- `make handoff` writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC of each mode (the partition's revision 2, with revision 1 beside it) and the database of both levels, each with a manifest, and `make check-handoff` holds them to the database that sign-off judged.
- `make checks` runs the project's own checks: scan flush, four-state reset, SLVT share, channels, flat timing, per-context budgets, the IR split, and the two stand-ins for sign-off's top-level DRC and IR drop (`check-drc-nested`, `check-ir-hier`).
- `make axim_lpm-bumps` compares the committed IR feed points in `signoff/axim_lpm.bumps.toml` with the top's grid.
- `make cases` regenerates the case sets from the reference model; `make model` runs the Murphi models.
- `build/` holds every result and is made from scratch by `make`; a stage runs again when the content of its inputs changes.
