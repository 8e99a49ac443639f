Release 1.2
===========

Release 1.2 adds the 1200 MHz grade of release 1.1 (run record
grade_1200). It was built and judged with the release bars of the sign-off
command on a fresh clone of the release commit with an empty build folder,
and the same clone built and signed off releases 1.0 and 1.1 again. The
grade is not signed off: the release bars allow nothing open, and the
locked testbench's ``registers`` run fails at 0.833 ns for the testbench's
own timing assumptions (design review, G1).

What ran
--------

A fresh clone of commit ``88f62a3`` (the commits after it change records,
documents and CI only), with an empty build folder, ran these steps at
eight threads on 21 December 2026, from 12:25 to 16:23 UTC:

.. table:: Steps of the release run

   ======================================================  ===============  ======
   step                                                    started, ended   exit
   ======================================================  ===============  ======
   ``make final-chan final-top handoff eco1-src``          12:25, 12:30     0
   ``make signoff`` (release 1.0)                          12:30, 13:48     0
   ``make eco1`` (release 1.1, beside the step above)      12:30, 12:34     0
   ``make g1200`` (the grade, beside the steps above)      12:30, 12:38     0
   ``make signoff-eco1`` (release 1.1)                     13:48, 15:07     0
   ``make signoff-1200 SIGNOFF_ARGS=--release`` (grade)    15:07, 16:23     2
   ======================================================  ===============  ======

The builds ran side by side; the sign-off runs ran one at a time. The
last step's exit code 2 is make's, from the grade's failed verdicts below. The
sign-off command compares the project with its lock from a folder beside
the checkout, which was in place from the sign-off of release 1.1 on: the
sign-off of release 1.0 ran before it and reports the lock check as not
applicable, and the later runs passed it on the same checkout.

Release run of the grade
------------------------

``make signoff-1200`` found both grade levels built to GDS with their ECO
stages and hand-off views, ran the sign-off command with its release bars
on the partition and then on the top, and then ``make g1200-checks``.

::

   SIGNOFF FAIL scdma_chan_1200 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
     not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL scdma_top_1200 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels;
     not applicable: antenna, rebuilt, faults
   budget_record: every outside part lies within its budget and every slack through a port is positive, in every instance, mode and corner
   scan shift: PASS, 2 chains
   scan shift: PASS, 18 chains
   slvt: PASS, limit 32% at each level
   own checks: all passed

Every check that failed is a row of ``tb/pending``: the ``registers``
run of the bench at 0.833 ns, and the coverage, mutant and gate-level
checks that need it (at the top also the levels check behind the
partition's verdict). Under the release bars a pending row counts as a
failure. Every other check passed at both levels, and so did the
project's checks on the grade: flat timing (+10.3 ps setup at SS and +8.5 ps hold at FF in every instance), the budget
check, the partition's floorplan check (52.0% placed), scan shift
through 2 and 18 chains, the four-state check, the chip-feed latency (4
cycles at all eight) and the SLVT share (2,005 of 29,771 cells or 6.73% in the partition, 1,090 of 13,941 or 7.82% in the top). The hand-off
manifests name commit ``88f62a3`` with a clean tree.

.. table:: Figures of the release run of the grade

   ===============================  =====================  =====================
   figure                           scdma_chan_1200        scdma_top_1200
   ===============================  =====================  =====================
   setup slack, SS (0.833 ns)       +15.0 ps               +19.9 ps
   hold slack, FF                   +8.7 ps                +9.1 ps
   IR drop, worse rail (estimate)   0.77%                  0.95%
   power, workload (estimate)       36.59 mW               299.83 mW
   die                              14,265 um2             146,627 um2
   cell area                        4,784.7 um2            2,079.4 um2
   placed cells                     29,771                 13,941
   SLVT share                       6.73%                  7.82%
   frozen: pins, order, outline     unchanged              unchanged
   router violations / DRC          0 / 0                  0 / 0
   DRC windows sampled              36 of 165              305 of 1,525
   ===============================  =====================  =====================

Releases 1.0 and 1.1 from the same clone
----------------------------------------

``make signoff`` and ``make signoff-eco1`` ran without release bars, since
both releases were signed off with them before; they show that the grade's
changes to shared scripts (pins from a template, ECO margins, flat-timing
constraints, synthesis effort, all unset for the releases) leave both as
released.

::

   SIGNOFF PASS scdma_chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scdma_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS scdma_chan_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scdma_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   eco1: the top's DEF equals release 1.0's
   budget_record: every outside part lies within its budget and every slack through a port is positive, in every instance, mode and corner
   own checks: all passed

Release 1.0 gave the figures of its release run: setup +46.1 ps and
+101.7 ps at SS, hold +9.3 ps and +9.2 ps at FF, 32.12 mW and 262.72 mW,
flat timing +32.1 ps setup at SS and +9.4 ps hold at FF, the budget check,
the partition's floorplan check (51.9% placed) and the own checks passed.
Release 1.1 gave its release run's figures as well: setup +46.1 ps and
hold +9.3 ps in the partition, the top's DEF equal to release 1.0's, and
flat timing as for 1.0.

The earlier release runs and the grade's record runs kept no checksums,
and their databases were on a machine that has since been replaced, so
this run cannot show its DEFs to be identical byte for byte to theirs.
What it shows is that the figures that the sign-off command reports for
the six layouts and that those records give (setup and hold slack, cell
area, wire length to the micrometre, power and IR drop) are equal at the
precision the records give them (run records release_1_1, eco1 and
grade_1200). The checksums of the DEFs that this clone built, for later runs
to compare:

::

   8885d50c83c66416b14b7a05fd40133c065035fc15b7343128c5c9cd05da93f6  build/chan/6_final.def
   0f756c7065e4798d099cf3477d567978c5753fdea8225a8a86389925bc22f789  build/top/6_final.def
   878b93eba77c9a2c0ca08ca70786258875df46ba957a2eca74054cb16e4941aa  build/eco1/chan/6_final.def
   0f756c7065e4798d099cf3477d567978c5753fdea8225a8a86389925bc22f789  build/eco1/top/6_final.def
   dde373f7d24e532d55ab33d28a91d57d810e77ac4905aa098ff12654c769f1e7  build/g1200/chan/6_final.def
   46eb63b8fb725e9984ddb37b38c4f246da0780cf88883778e089e07e1be2dc09  build/g1200/top/6_final.def

Not run or not judged
---------------------

No coverage or mutant figure exists at 0.833 ns, since both need the
failing run. The sign-off command samples DRC windows. The SRAMs have no
layout and typical-only timing views, so timing through them, power and
IR drop are estimates. The kit has no LVS deck, so LVS traced metal and
vias to the cells' pins. The repair rounds of the ECO stage did not run in
the final pair, because nothing fell under the grade's margins (their
trial rounds are in run record grade_1200). An earlier release run of the
same commit, on the machine that has since been replaced, was cut off
during the top's sign-off of release 1.1; its logs were lost with that
machine, and no figure here comes from it.
