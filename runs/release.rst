Release 1.0
===========

Release 1.0 hands over both levels signed off. One ``make signoff`` run on
a clean checkout gave SIGNOFF PASS at both levels with every project check
passing, and wrote the recorded figures. The release bars of the sign-off
command (``--release``) are applied to both levels in a run of their own
on the release commit (section Release run), because the command refuses
to write the record and apply the release bars in one run.

Sign-off run
------------

A fresh clone of commit ``69ed017`` with an empty build folder ran::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

It built the partition and the top to GDS with their ECO stages and their
hand-off views, ran the sign-off command on the partition and then on the
top, and then flat timing, the budget check, the floorplan check and the
other project checks. The whole run took 57 minutes. A first attempt with
``--record --release`` together stopped at the sign-off command
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``) after its builds and project checks, which all
passed; the build folder was emptied again before this run.

::

   SIGNOFF PASS scdma_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scdma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   budget_record: every outside part lies within its budget and every slack through a port is positive, in every instance, mode and corner
   own checks: all passed

.. table:: Figures of the sign-off run

   ==============================  ======================  ======================
   figure                          scdma_chan              scdma_top
   ==============================  ======================  ======================
   setup slack, SS                 +46.1 ps                +101.7 ps
   hold slack, FF                  +9.3 ps                 +9.2 ps
   clock skew / port skew          17.3 ps / 9.9 ps        26.6 ps / 14.1 ps
   IR drop, VDD / VSS (estimate)   0.63% / 0.67% (1.0%)    0.83% / 0.76% (1.5%)
   power at TT (estimate)          32.1 mW                 262.7 mW
   die                             14,265 um2              146,627 um2
   cells                           24,764                  9,448 (207,560 in all)
   lines / branches covered        99.7% / 98.9%           99.8% / 99.1%
   mutants, all / control          29 of 30 / 20 of 20     29 of 30 / 16 of 20
   router violations / DRC         0 / 0                   0 / 0
   DRC windows sampled             36 of 165               305 of 1,525
   frame latency                   22,167 cycles           22,167 cycles
   ==============================  ======================  ======================

Flat timing of the pair gave setup +32.1 ps at SS and hold +9.4 ps at FF
in the functional mode, both on paths inside the partition, and every
port within its revised budget. The scan shift passed through the
partition's two chains (3,353 and 3,354 flops) and the top's 18, the
four-state check, the chip-feed latency (4 cycles at all eight copies) and
the SLVT share (0% at both levels) passed, and so did the floorplan check
(31 items).

The layout pictures of this run are ``pictures/chan_final.png`` and
``pictures/top_final.png``.

Not run or not judged
---------------------

The sign-off command samples DRC windows (36 of the partition's 165, 305 of
the top's 1,525). The SRAMs have no layout and typical-only timing views,
so timing through them, power and IR drop are estimates. The kit has no
LVS deck, so LVS traced metal and vias to the cells' pins. The frozen,
rebuilt, antenna and faults checks had nothing to judge. The mutants that
survive are listed in the verification document.

Release run
-----------

A fresh clone of the release commit ``7ca0aa3`` (tag ``v1.0``), which adds
to ``69ed017`` only the records of the sign-off run, with an empty build
folder, ran::

    make signoff THREADS=8 SIGNOFF_ARGS=--release

It built both levels again, applied the release bars of the sign-off
command at both levels, under which nothing may be open and the figures
must lie within 2% of the record, and ran every project check. It took
53 minutes.

::

   SIGNOFF PASS scdma_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scdma_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   budget_record: every outside part lies within its budget and every slack through a port is positive, in every instance, mode and corner
   own checks: all passed

The builds came out as in the sign-off run: every figure of both levels
equals the recorded one (setup +46.1 ps and +101.7 ps, hold +9.3 ps and
+9.2 ps, 24,768 and 9,451 synthesized cells, 14,265 and 146,627 um2). The
hand-off manifests name commit ``7ca0aa3`` with a clean tree.

Sign-off run after the survivors' tests
---------------------------------------

The testbench on main gained two phases for mutant survivors, and the
ECO stages were changed to time both modes (both after the release). A
clone of commit ``6d53879``, whose build folder held the release's
databases, ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in 56
minutes. The ECO stages found nothing to repair at either level in either
mode, so the databases are those of the release (the DEFs are identical to
the release run's byte for byte), and every recorded figure stayed the
same.

::

   SIGNOFF PASS scdma_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scdma_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   budget_record: every outside part lies within its budget and every slack through a port is positive, in every instance, mode and corner
   own checks: all passed

With the new phases the mutant check caught 30 of 30 and 20 of 20 at the
partition, and 29 of 30 and 17 of 20 at the top (16 before). Coverage is
unchanged (99.7% and 98.9%, 99.8% and 99.1%), and the twelve runs took
24.0 s of simulation at the partition and 21.6 s at the top.
