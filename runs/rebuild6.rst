=====================================
Clean rebuild C10 and build determinism
=====================================

Clean rebuild C10
=================

C10 is one ``make signoff`` of commit ``0a90f27`` (release 1.1 with its
notes) in the main checkout with an empty ``build/``, at 8 threads, started
at 15:34 and not touched. It ended with the verdicts of C9: the partition
SIGNOFF PASS with 29 items, and the top SIGNOFF OPEN with only ``ir`` and
``drc`` open, each on its ``tool:`` row, and every project check passing.
Its databases were not C9's. The partition's ``final.odb`` hashed
``760cda65`` against ``5365967f`` in the hand-off manifest of 1.1, and the
figures moved as follows.

.. list-table:: C9 and C10, release 1.1 built twice from the same scripts
   :header-rows: 1

   * - Figure
     - C9 (P20, T17)
     - C10
   * - partition setup, sign-off
     - +88.2 ps
     - +92.9 ps
   * - top setup, sign-off
     - +12.8 ps
     - +30.3 ps
   * - flat ``func`` setup at SS
     - +11.0 ps
     - +36.3 ps
   * - top ``M4.W.3`` markers (tool row)
     - 4,745
     - 4,652
   * - top VSS drop by the stand-in
     - 1.96 %
     - 2.13 % at ``clkbuf_3_3_0_clk_regs``
   * - VSS split over both levels
     - 2.55 %
     - 2.71 %

The record item of both levels passed, since every figure lay within 2 % of
the recorded ones.

Where two builds part
=====================

Two copies of the repository in folders of different name lengths
(``/work/detA`` and ``/work/detB_with_a_much_longer_name``) built the
partition stage by stage at 8 threads. The synthesized netlists differ only
in the source paths of their attributes, and the floorplan, grid, global and
detailed placement databases were equal. The first database to differ was the
clock tree's ``5_1_tree.odb``. Its DEF showed the cause::

  <     - port_clock_02054 BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 175014 58320 ) N ;
  <     - port_clock_02055 BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 82350 18090 ) FS ;
  ---
  >     - port_clock_02054 BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 82350 18090 ) FS ;
  >     - port_clock_02055 BUFx12f_ASAP7_75t_L + SOURCE TIMING + PLACED ( 175014 58320 ) N ;

The port clock buffers were made in another order. ``port_registers`` in
``flow/common/port_clock.tcl`` returned the port registers' clock pins sorted
as STA handles, whose text holds the object's memory address, which differs
from run to run and with the folder's name. The scan stitch's sweep of dead
nets (``flow/common/scan_stitch.tcl``) sorted database handles the same way.
Commit ``36433b8`` sorts both by name. It changes the order of work only,
and no RTL, constraint or setting, so the design of 1.1 is as it was.

With that commit both copies built equal databases at every partition stage,
and the partition's ``final.odb`` hashed ``5365967f``, the database of C9 in
the hand-off manifest of 1.1. The top built from it in ``/work/detA`` gave
``final.odb`` ``b9e03d14``, also C9's. C9 happened to take the order that the
names give, and C10, like the rebuild on another host, did not.

Clean rebuild C11
=================

C11 is ``make signoff`` from a fresh clone of commit ``fcbff4b`` with an
empty ``build/``, started at 20:19. Its partition's ``final.odb``
(``5365967f``), its top's ``7_route.odb`` and its top's ``final.odb``
(``b9e03d14``) equal those of C9 and of the second checkout that ran E9. It
was stopped at 22:04 as its ECO stage began, because E9 had run the same
stage on the same start and missed setup after extraction
(``runs/eco12.rst``). C11 therefore gives no sign-off of release 1.2.
