Release 1.1
===========

Release 1.1 hands over both levels with the STATUS bit 0 change of run
record eco1, made as an ECO on the databases of release 1.0. The release
bars of the sign-off command were applied to both ECO levels in one run
on a fresh clone of the release commit with an empty build folder.

Release run
-----------

A fresh clone of commit ``14bf00a``, with an empty build folder, ran::

    make signoff-eco1 THREADS=8 SIGNOFF_ARGS=--release

It built release 1.0 from the frozen RTL and scripts (both levels to GDS
with their ECO stages, and the partition's hand-off views), applied the
patch to a copy of the sources, synthesized the patched partition, made the
ECO on the partition and timed the top with the ECO'd views, built the 1.1
hand-off views, and then ran the sign-off command with its release bars on
the partition and on the top, the comparison of the top's DEF with 1.0's,
flat timing, the budget check and the project checks on the ECO pair. It
took 60 minutes. Flat timing gave functional setup +32.1 ps at SS and
hold +9.4 ps at FF, as for 1.0. Scan shift passed through the partition's
two chains and the top's 18, and the four-state check, the chip-feed
latency (4 cycles at all eight) and the SLVT share (0%) passed. The
hand-off manifests name commit ``14bf00a`` with a clean tree.

::

   SIGNOFF PASS scdma_chan_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scdma_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   eco1: the top's DEF equals release 1.0's
   budget_record: every outside part lies within its budget and every slack through a port is positive, in every instance, mode and corner
   own checks: all passed

The release 1.0 databases that this clone built from an empty folder have
DEFs identical byte for byte to those of the 1.0 release run, and the ECO
repeated its record run exactly: one changed point, 12 cells copied, 29
cone inputs joined, 4 cells swept, 46 nets with new wires, nothing to
repair in either mode, and the top saved unchanged.

.. table:: Figures of the release run

   ===============================  =====================  =====================
   figure                           scdma_chan_eco1        scdma_top_eco1
   ===============================  =====================  =====================
   setup slack, SS                  +46.1 ps               +101.7 ps
   hold slack, FF                   +9.3 ps                +9.2 ps
   IR drop (estimate)               0.67%                  0.83%
   die                              14,265 um2             146,627 um2
   cells, all levels                24,837                 208,144
   lines / branches covered         99.7% / 98.9%          99.8% / 99.1%
   mutants, all / control           30 of 30 / 20 of 20    29 of 30 / 17 of 20
   frozen: cells added / removed    12 / 4                 0 / 0
   frozen: moved, nets rerouted     0, 52                  DEF identical
   router violations / DRC          0 / 0                  0 / 0
   DRC windows sampled              36 of 165              305 of 1,525
   ===============================  =====================  =====================

Not run or not judged
---------------------

The sign-off command samples DRC windows. The SRAMs have no layout and
typical-only timing views, so timing through them, power and IR drop are
estimates. The kit has no LVS deck, so LVS traced metal and vias to the
cells' pins. The top's frozen check starts from the released netlist, and
its placement, pins, outline and wiring are shown unchanged by the DEF
comparison (run record eco1). The rebuilt, antenna and faults checks had
nothing to judge. The repair rounds of the ECO scripts did not run,
because nothing missed. Four mutants survive at the top, listed in the
verification document.
