=================
Bench and mutants
=================

The bench has nine runs (``workload``, ``core_reset``, ``reg_reset``,
``slots``, ``commands``, ``errors``, ``walks``, ``banks``, ``ecc``). Run B1
is ``signoff run --only lock,design,bench,mutants`` at both levels, as CI runs
it, from a clean clone of the commit named in the README.

.. list-table::
   :header-rows: 1

   * - Figure
     - axim_lpm
     - lpm_partition (tested where it stands, ``dut.u_lane0_west``)
   * - bench
     - 13 of 13 items, 48 s
     - 12 of 12 items, 43 s
   * - lookups per cycle (workload)
     - 1.9375
     - 1.9375
   * - largest latency
     - 41 cycles
     - 41 cycles
   * - mutants, all modules
     - 30 of 30 caught (one by a hang), 3 proved equivalent, 1 set aside
     - 26 of 30 caught (two by a hang), 1 set aside
   * - mutants, control logic
     - 15 of 20 caught (one by a hang)
     - 18 of 20 caught (one by a hang)

Both levels pass the bars (85 % and 70 %). The survivors are listed here
because each one needed a better test. The four that remain at the top
cannot reach a port of the top (B5).

- Top: the reset of ``read_active`` (stage 5) and of ``address_slot`` (stage
  1) in ``u_lane0_west`` lost, the register file's ``write_take`` inverted in
  the PARENT register's load, ``address_active`` inverted in stage 1 of
  ``u_lane1_east``, and ``out_root`` stuck at 0 in stage 2 of ``u_lane0_east``.
- Partition: bit 1 of the SECDED check recomputation stuck at 1 in stage 2,
  the reset of ``read_slot`` in stage 5 lost, ``address_active`` inverted in
  stage 2, bit 7 of the handle register in stage 3 inverted, ``read_root``
  stuck at 0 in stage 1, and ``address_root`` stuck at 0 in stage 5's reset
  branch.

On the way to B1, the first mutant runs caught 20 of 30 and 12 of 20 at the
top. The bench then gained the ``banks`` and ``ecc`` runs (blocks in the upper
SRAM of every stage, and a single error in every used bit of two entries a
stage) and sharper checks in the others.

One bench failure was a difference between the bench and the RTL over the
PARENT register: the bench expected bits [31:9] to be stored. The
specification says only bits [8:0] are stored and the rest read 0, so the
bench check was corrected.

Coverage was run once outside CI (``signoff run --only coverage``) on the same
commit: the top's RTL 776 of 778 lines (99.7 %) and 319 of 322 branches
(99.1 %), the partition's 177 of 177 lines and 43 of 43 branches. The lines
not reached are two in the command engine's move sequence
(``lpm_cmd_engine.sv`` lines 414 and 415) and the branches its ``else`` arms at
lines 343 and 386.

Core reset released two cycles later (B2)
=========================================

The core reset now reaches the ingress units, the formatters and the
partition pins through a second register, and each partition registers its
pin once more (*Axim-LPM specification*, Resets). Keys in the first two
cycles after ``rst_n`` is released are dropped and the key of the third cycle
is taken, results of earlier keys may still come out in the first two cycles
of a core reset, and ``resN_valid`` is 0 from its third cycle on.

The bench of commit ``a978e51``, run on that RTL with ``signoff run --only
lock,design,bench,mutants,coverage``, failed its ``core_reset`` run, so
coverage and mutants could not run at the top::

    FAIL  bench        12 of 13 items passed, 75 s
            fail run/test=core_reset,set=basic,verilator+error+limit+100: BENCH FAIL, after: [31139000] %Error: axim_lpm_tb.sv:179: Assertion failed in axim_lpm_tb.fail: cycle 35027: lane 0: unexpected result handle 226
    ERROR coverage     1 of 2 items passed, 76 s
    ERROR mutants      0 of 1 items passed, 114 s

The failures were the two results that the new reset lets out in the first
two cycles, and the keys of the first two cycles after release, which the old
bench expected to be taken (``result of handle 291 missing 41 cycles after its
key``). The partition's own run of that commit fails the same way, since the
top's bench tests the partition in place.

The top's bench now keeps the results due in the first two cycles of a core
reset as optional, checks them when they come, and fails on any result from
the third cycle of the reset until the first key taken after it. Both lanes
carry a key in each of the first three cycles after every release. The first
two must give no result, and the third must be taken and miss. Each of the
five core resets of the ``core_reset`` run prints lines such as these::

    cycle 75733: core reset of 4 cycles
    cycle 75738: released, 4 results came in the first two cycles of the reset

The partition bench drives lane state and a table write in each of the first
two cycles after its ``rst_n`` pin is released. The partition drops the first
of each and takes the second, and its model now drops a request whose request
register was still in reset.

Each new check was seen to fail on a copy of the RTL with the fault: the
top from before the change (``key of the first two cycles after the core reset
(handle 291) gave a result``), the formatters released one cycle late
(``result handle 228 in cycle 3 from the start of the core reset``), the
ingress released one cycle late (``the key of the third cycle after the core
reset (handle 293) was not taken``) and one cycle early. At the partition,
the faults were the request register and the lane input register reset from
the pin (``done 001000, expected 000000`` and ``the lane state of the first
cycle after the reset was taken``), and the old model failed against the
unchanged partition.

Run B2 is the same command on commit ``8a4923b`` at both levels, 2 cores
each. The top's lines are::

    PASS  bench        13 of 13 items passed, 124 s
            pass run/test=core_reset,set=basic,verilator+error+limit+100: BENCH PASS
            pass run/test=reg_reset,set=basic,verilator+error+limit+100: BENCH PASS
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  mutants      2 of 2 items passed, 970 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``a978e51`` bench on the new reset
     - B2
   * - top bench
     - 12 of 13 items, ``core_reset`` fails
     - 13 of 13 items
   * - top mutants, all modules
     - not run (bench fails)
     - 30 of 30 caught, 3 proved equivalent, 1 set aside
   * - top mutants, control logic
     - not run
     - 16 of 20 caught
   * - top coverage, lines and branches
     - not run
     - 783 of 785 (99.7 %), 319 of 322 (99.1 %)
   * - partition bench (the top's runs in place)
     - 11 of 12 items, ``core_reset`` fails
     - 12 of 12 items
   * - partition mutants, all modules
     - not run
     - 30 of 30 caught (90 % by the top's bench alone), 1 set aside
   * - partition mutants, control logic
     - not run
     - 20 of 20 caught (90 % by the top's bench alone)
   * - partition coverage, lines and branches
     - not run
     - 177 of 177, 43 of 43

The partition's extra bench (``test=lanes``) passes in its coverage and
mutant runs. The four survivors at the top are those listed in the README:
the lost resets of ``read_active`` (stage 5) and ``address_slot`` (stage 1)
in ``u_lane0_west``, ``address_active`` inverted in stage 1 of
``u_lane1_east`` and ``out_root`` stuck at 0 in stage 2 of ``u_lane0_east``.
Lock was not applicable in the working tree (no ``../shared/lock``), and
gate-level simulation was not run.

Where requests meet (B3)
========================

*Axim-LPM interface*, Where requests meet, now names a bench check for each
case, and gained the cases that it lacked. The checks that were missing were
added to the benches. Each new check was seen to fail on a copy of the RTL or
of the bench with the fault below, on a single run.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check (run)
     - Fault
     - First failure
   * - An entry rewritten under full traffic of its keys, each lane changing
       over once (``slots``)
     - A second and third WRITE of the entry inside the window, old and then
       new again
     - ``lane 1 handle 429: the old entry was read after an earlier key had
       read the new one``
   * - SET_ENABLE under full traffic in the same order (``core_reset``)
     - The enable set, cleared and set again inside the window
     - ``lane 0 handle 754: the old enable was used after an earlier key had
       used the new one``
   * - A block freed under its keys, busy for the drain time (``slots``)
     - FREE with a drain of 2 cycles
     - ``free ended within 12 cycles of its CMD write, inside the drain of
       41``
   * - CLEAR under a corrected read in nearly every cycle (``errors``)
     - CLEAR leaves CORRECTED as it is
     - ``CORRECTED reads 811 after a CLEAR under traffic, expected 121 to
       171``
   * - PARENT and DATA written during a MOVE (``commands``)
     - The engine reads the live PARENT and DATA instead of its copies
     - ``read stage 0 address 200 lane 0: data 000000086666830, expected
       000000086666810``
   * - CMD beside STATUS at eight alignments around the end of a FREE
       (``commands``)
     - CMD accepted while the engine is busy
     - ``CMD beside STATUS 00000045 at the end of a free answered 0``
   * - Writes beside lookups in every stage (partition bench ``lanes``)
     - The SRAM model commits a write one cycle late
     - ``key of cycle 11377: handle 373 match 0 nexthop 0 length 86,
       expected 373 1 9884 86``

The DATA written while a WRITE waits for its lane 1 slot did not fail on the
copy with live DATA, because the engine hands the data to both lanes within a
few cycles of taking the command, long before a later register write can
arrive. The check stands as a check of the outcome, but it does not separate
a copy from live registers. The late SRAM write was run with the new
partition check alone after the table load, since the whole ``lanes`` run
already fails earlier on it. In ``errors``, the CLEAR check read::

    cycle 41299: CLEAR under events: CORRECTED 151, expected 121 to 171

Three cases are covered only in part. The sticky flags are not checked in
the cycle in which CLEAR takes effect, because no port shows that cycle. The
core reset in mid-move is not timed to meet a marked slot, so no access made
by a stage in the first cycles of a reset is seen. Two accesses to one stage
are checked only through the results of moves under traffic.

Run B3 is ``signoff run --only lock,design,bench,mutants,coverage`` on commit
``399d8aa`` at both levels, 2 cores each.
The figures are those of B2::

    PASS  bench        13 of 13 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 185 s
            pass lines: 99.745 % (at least 90), 783 of 785 covered
            pass branches: 99.068 % (at least 90), 319 of 322 covered
    PASS  mutants      2 of 2 items passed, 952 s
            pass all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent, 1 set aside)
            pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The partition passes its 12 bench items, covers 177 of 177 lines and 43 of
43 branches, and catches 30 of 30 and 20 of 20 mutants (90 % and 90 % by the
top's bench alone). The four survivors at the top are the same as in B2, and
no new check reaches them, since none of them changes a port of the top.

Held responses and counter reads (B4)
=====================================

The two cases of *Axim-LPM interface*, Where requests meet, that had no bench
check now have one each. Their outcomes were first read against the
specification. By the register rules a ready rises one register cycle after
its valid is first seen with no response pending, so an access that waits
behind a held response is taken at the second register edge after the edge
that takes the response. Lookups adds all events of a cycle, and every root
read sits at the same place in the pipeline of *Axim-LPM specification*, so
each root-read event reaches its counter a fixed number of cycles after its
key. The reference model leaves out the register file and the event counters,
so it has nothing to say on either case. The RTL gives the stated outcome in
both.

- ``commands`` holds a write response with ``s_axil_bready`` low and presents
  a write to DATA_HI behind it. Neither ready may rise while the response
  waits, and the write must be taken at the second edge after the one that
  takes the response. The read channel gets the same check, and its read must
  return the value just written.
- ``errors`` writes a single error into one root entry and a double error
  into another, and sends keys through both on both lanes in every cycle but
  the marked slots, so each counter rises by 0, 1 or 2 in a cycle. The bench
  logs every key's events. It reads the counters 24 times at random edges,
  then at the edges where a count crosses a multiple of 256, alternately just
  after and just before the crossing, until both counts are past 2^16 + 512.
  Every read must equal the count at its edge for one delay from key to
  counter that is common to all reads, and each counter must be read at its
  crossing of 2^16.

The lines of both runs::

    cycle 34995: write behind a held response taken at register edge 2 after the response
    cycle 35033: read behind held read data taken at register edge 2 after the data
    cycle 109753: 529 counter reads under events, 505 at the aimed edge and 505 at a carry of bit 8 or above
    cycle 109753: CORRECTED 66101 and UNCORRECTABLE 66060 at the end, 1 delays fit, best 10 with 0 reads off

Only a delay of 10 cycles fits all 529 reads. Each new check was seen to fail
on a copy of the register file with the fault below, built and run alone and
not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Check (run)
     - Fault
     - First failure
   * - An access behind a held response (``commands``)
     - The readies rise at the edge that takes the response, one edge early,
       on both channels
     - ``write behind a held response taken at register edge 1 after the
       response, expected 2``, and the same for the read
   * - Counter reads under events (``errors``)
     - CORRECTED bits [31:16] read from a copy one register cycle old
     - ``CORRECTED read at cycle 109113 under events: 00000001, the count at
       that edge is 00010001 (delay 10)``, the only read of 529 that is off
   * - Counter reads under events (``errors``)
     - UNCORRECTABLE bits [31:8] read from a copy one register cycle old
     - ``UNCORRECTABLE read at cycle 42027 under events: 00000102, the count
       at that edge is 00000202 (delay 10)``, 128 reads off

The ``errors`` run now simulates 98 us instead of 37 us. Seeds 2, 3 and 7 of
both runs also pass. Run B4 is ``signoff run --only design,bench`` at both
levels and ``--only bench,coverage`` at the top, on commit ``70ddaac``, 4
cores::

    PASS  bench        13 of 13 items passed, 32 s
            pass run/test=commands,set=basic,verilator+error+limit+100: BENCH PASS
            pass run/test=errors,set=basic,verilator+error+limit+100: BENCH PASS
    PASS  coverage     3 of 3 items passed, 54 s
            pass lines: 99.745 % (at least 90), 783 of 785 covered
            pass branches: 99.068 % (at least 90), 319 of 322 covered

.. list-table::
   :header-rows: 1

   * - Figure
     - ``2350d9d``
     - B4
   * - top bench
     - 13 of 13 items
     - 13 of 13 items
   * - top bench, RTL simulation
     - 9.9 s
     - 12.9 s
   * - ``errors`` run
     - 0.86 s
     - 3.0 s
   * - partition bench (the top's runs in place)
     - 12 of 12 items
     - 12 of 12 items
   * - top coverage, lines and branches
     - 783 of 785, 319 of 322 (B3)
     - 783 of 785, 319 of 322

Mutants were not run. Two parts go unchecked. Carries into bits 17 to 31 of a
counter are not reached, since only CLEAR writes a counter and each further
bit doubles the events needed. A delay that is the same for every event
cannot be told apart at the ports from the edge at which the read samples, so
the check holds the reads to one edge each and not to a stated delay.

Top survivors read at the ports (B5)
====================================

The four control mutants that survive the top's bench (numbers 94, 95, 106
and 108 of T15's draw) were traced through ``rtl/lpm_stage.sv``,
``rtl/lpm_partition.sv`` and ``rtl/axim_lpm.sv`` to the top's ports. None of
them can reach a port, so no bench check at the top can catch them. The bench
and the design were left as they are.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Where it can differ
     - Why no port sees it
   * - 106, ``address_active`` inverted in stage 1 of ``u_lane1_east``
     - ``out_active`` of an empty slot
     - ``address_active`` feeds only ``read_active``, which reaches
       ``out_active`` only when no lookup is in the stage. ``active`` is read
       only together with ``valid``, and the last partition's ``active``
       output is not read in the top.
   * - 94, reset of ``read_active`` lost in stage 5 of ``u_lane0_west``
     - one cycle after a reset of one cycle
     - During a reset the register copies ``address_active``, which is
       itself reset, so after two reset cycles it is equal to the design's.
       A one-cycle reset leaves ``active`` set on an empty slot, as for 106.
   * - 95, reset of ``address_slot`` lost in stage 1 of ``u_lane0_west``
     - after a reset of one cycle, below the 4-cycle minimum of ``rst_n``
     - The register copies stage 0's ``out_slot``, which is reset. The extra
       marked slot of a one-cycle reset carries no access, since every
       stage's pending access is cleared at the same edge, and it leaves the
       lane during the 256-cycle free-map clear, in which the engine sends
       nothing.
   * - 108, ``out_root`` stuck at 0 in stage 2 of ``u_lane0_east``
     - keys that do not walk the trie
     - Every active key reads its root entry in stage 0, which clears
       ``root``, and a key that skips its lookup leaves with ``active`` at 0.
       ``root`` is 1 only on keys that are not walking, where it selects no
       read, no count and no other result.

The flags are ports of ``lpm_partition``, and the partition's bench catches
all 20 of its control mutants (P18). A comparison run, which is not part of
the repository and so cannot be repeated from it, simulated the top next to
a copy carrying each survivor in its named instance, plus caught mutant 101
as a control, and compared every output bit in every cycle. The tables were
filled with random valid entries and some single and double errors, with
random traffic on both lanes, random commands, register resets and 1,900
core resets of 1 to 6 cycles (about 1,800 of them shorter than the minimum).
Over three runs of 300,000 cycles from zero and all-ones starts, each
survivor's register differed from the design's (94: 15 to 26 cycles, 95: 10
to 282, 106: about 299,000, 108: 147,000 to 199,000), and no port ever did.
Mutant 101 differed at a port in 6,664 to 52,675 cycles.

This is a simulation argument, not a proof: sign-off's equivalence step did
not prove the four equivalent at the top (0 proved of 20 in the control
draw), so they count as survivors and the top's control figure stays at 80 %
against its 70 % bar. ``signoff run --only mutants`` and ``--only bench`` on
commit ``1969980`` (3 cores) give the same verdicts as T15: 30 of 30 and 16
of 20 caught, the same four survivors, and 13 of 13 bench items at 1.9375
lookups a cycle and a latency of 41 cycles. Coverage was not run again.
