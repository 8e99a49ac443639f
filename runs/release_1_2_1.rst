Release 1.2.1
=============

Release 1.2.1 fixes the testbench so that it holds at any core clock
period, and with it the 1200 MHz grade of release 1.2 is signed off.
Nothing in ``rtl/``, the constraints, ``eco/`` or the layouts changed; the
final stage's own timing report now reads the constraints again after the
parasitics, as the ECO stage and sign-off do, which changes reports only.

Cause
-----

The ``registers`` run timed a window that the specification (section
Resets) gives in ``hclk`` cycles with ``clk`` cycles. ``settle_core`` and
``wait_cycles(20)`` put the first writes after a core reset 32 ``clk``
cycles after ``rst_n`` rose: 12.8 ``hclk`` cycles at 1.0 ns, just past the
12 in which an access may get ERROR, and 10.7 at 0.833 ns, inside them
(the release 1.1 STATUS trials wrote after 12 ``clk`` cycles, 4.8 ``hclk``
cycles at 1.0 ns, and got OKAY there by the design's margin). The STATUS
bit 0 trials also started on every fifth ``clk`` cycle, as if ``hclk``
were 2.5 ``clk`` cycles, and the LAST_FRAME trials of ``ready_low`` on
every even ``hclk`` edge, as if two ``hclk`` cycles were five ``clk``
cycles (design review, G1).

What changed
------------

Every wait that the specification states in ``hclk`` cycles or in time is
taken from ``hclk`` edges or from the time, and every wait stated in
``clk`` cycles from ``clk`` edges (verification document, section Release
1.2.1, which also tables each place changed). In short:

- ``settle_core`` (after every core reset) waits 12 ``clk`` cycles for the
  core side and then until 12 ``hclk`` periods have passed since ``rst_n``
  rose at the pin; the writes that a run depends on start after that.
- ``align_clocks`` starts the STATUS bit 0 trials (``status_read_trial``,
  ``status_edge_trial``; lines that the locked release 1.1 patch adds, so
  the change is ``tb/eco1_bench.patch``, which ``make eco1-src`` applies
  after it) and the FRAMES_DONE and LAST_FRAME trials of ``ready_low``
  (``link_read_trial``) at a rising ``hclk`` edge at the run's reference
  phase of ``clk``, so that the bridge's latency is the same in every
  trial at any pair of periods.
- The fabric clock's period and start come from ``+hclk_ns`` and
  ``+hclk_offset_ns`` (2.5 ns and 0.37 ns by default, as before); the
  ``hresetn`` delays after an ``hclk`` edge and the phase times of a
  transfer follow the ``hclk`` period, and the first-cycle test's windows
  are 12 ``hclk`` periods (reset window) and one ``hclk`` period (first
  access after ``hresetn``).
- The contention part of ``registers`` begins with one FRAME_CONFIG write
  inside the reset window, judged by its answer: ERROR with the reset
  value read back, or OKAY with the written value read back.
- The watchdog bounds a run's own cycles: waits for the clocks' phase are
  added to it. Without that, ``registers`` at 0.833 ns used 94 to 96% of
  its watchdog; with it every run stays at or under 78% of its own (make
  bench-periods logs, ``run ended at clk cycle``).
- Nothing changed in ``tests/cases/``: the case generators write records
  in order, with no time, period or clock ratio in them.

Checks before and after
-----------------------

``make bench-checks`` counts, on instrumented copies, the checks that each
run evaluates at 1.0 ns: in each copy the condition of every ``if`` that
calls ``report_error`` is wrapped in a counter that returns the same truth
value (``scripts/bench_checks.py``; it stops on a ``report_error`` that
follows no ``if``, and was seen to stop on a copy with ``else
report_error``). "Sites" is the number of such checks in the file,
"reached" the number that the run evaluated at least once (each of them
passed every time), and "evaluations" the count of all evaluations, most of
them the per-cycle monitors. Release 1.2's testbenches are those of commit
``88f62a3``, with the release 1.1 patch for release 1.1's.

.. table:: Checks that each run evaluates at 1.0 ns, release 1.2 -> release 1.2.1 (release 1.0's bench on ``rtl/``; release 1.1's patched bench on its RTL)

   =====================  ===========  ==================  ===========  ==================
   run                    1.0 reached  1.0 evaluations     1.1 reached  1.1 evaluations
   =====================  ===========  ==================  ===========  ==================
   sites in the file      102 -> 105                       111 -> 114
   workload               35 -> 35     383,673 -> 383,691  35 -> 35     383,673 -> 383,691
   modulations            32 -> 32     81,518 -> 81,536    32 -> 32     81,518 -> 81,536
   c2k13                  39 -> 39     288,412 -> 288,826  39 -> 39     288,412 -> 288,826
   same_config            31 -> 31     47,289 -> 47,307    31 -> 31     47,289 -> 47,307
   backpressure (seed 1)  35 -> 35     77,532 -> 77,550    35 -> 35     77,532 -> 77,550
   ready_low              44 -> 45     332,968 -> 333,116  44 -> 45     332,968 -> 333,116
   core_reset             38 -> 38     105,318 -> 106,042  38 -> 38     105,318 -> 106,042
   fabric_reset           36 -> 36     117,152 -> 117,170  36 -> 36     117,152 -> 117,170
   first_cycle            41 -> 41     42,129 -> 42,523    41 -> 41     42,129 -> 42,523
   unused_codes           37 -> 37     141,572 -> 141,590  37 -> 37     141,572 -> 141,590
   registers              58 -> 60     496,781 -> 497,221  67 -> 70     527,637 -> 530,982
   drops                  34 -> 34     631,231 -> 631,409  35 -> 35     633,532 -> 633,710
   =====================  ===========  ==================  ===========  ==================

Every run reaches the same checks as before. ``ready_low`` reaches one
more (the phase wait's own failure check), and ``registers`` two more
(the reset-window write's start and answer) and, in release 1.1's bench,
the phase wait's check as well. The evaluations grow a little because the
runs are longer. What each changed check now waits for:

- the checks after a core reset (register values after ``rst_n``, the
  writes of the contention, STATUS, forced-phase, LAST_FRAME and
  drop-saturation phases): the end of the 12 ``hclk`` periods after
  ``rst_n`` rose, in time, in place of 32 ``clk`` cycles;
- the STATUS bit 0 edge checks and the sweep that finds their offset: an
  ``hclk`` edge at the run's reference phase of ``clk``, in place of every
  fifth ``clk`` cycle;
- the FRAMES_DONE boundary and LAST_FRAME checks: the same phase, in place
  of an even ``hclk`` edge;
- the first-cycle and reset-window checks: 12 ``hclk`` periods of the
  run's ``hclk``, in place of 24 fixed half periods of 1.25 ns;
- the watchdog: the run's own cycles, with the phase waits added.

The core periods
----------------

``make bench-periods`` runs all twelve runs of release 1.1's testbench (the
patched copy, on release 1.1's RTL) with the project's simulator at five
core periods and two ``hclk`` offsets, 120 runs, in the release clone:

::

   core period (ns) / hclk offset (ns); each cell is the run's verdict
   run                         0.833/0.37  0.833/1.61    0.9/0.37    0.9/1.61   0.95/0.37   0.95/1.61    1.0/0.37    1.0/1.61    1.1/0.37    1.1/1.61
   test=workload                     pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=modulations                  pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=c2k13                        pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=same_config                  pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=backpressure,seed=1          pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=ready_low                    pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=core_reset                   pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=fabric_reset                 pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=first_cycle                  pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=unused_codes                 pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=registers                    pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=drops                        pass        pass        pass        pass        pass        pass        pass        pass        pass        pass

   120 of 120 runs passed

The same target on release 1.2's testbench (``make bench-periods-1-2``,
commit ``88f62a3`` with the release 1.1 patch) fails, as it must. That
testbench has no ``+hclk_offset_ns``, so its two columns of each period
are the same run:

::

   core period (ns) / hclk offset (ns); each cell is the run's verdict
   run                         0.833/0.37  0.833/1.61    0.9/0.37    0.9/1.61   0.95/0.37   0.95/1.61    1.0/0.37    1.0/1.61    1.1/0.37    1.1/1.61
   test=workload                     pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=modulations                  pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=c2k13                        pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=same_config                  pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=backpressure,seed=1          pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=ready_low                    pass        pass        pass        pass        FAIL        FAIL        pass        pass        pass        pass
   test=core_reset                   pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=fabric_reset                 pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=first_cycle                  pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=unused_codes                 pass        pass        pass        pass        pass        pass        pass        pass        pass        pass
   test=registers                    FAIL        FAIL        FAIL        FAIL        FAIL        FAIL        pass        pass        FAIL        FAIL
   test=drops                        pass        pass        pass        pass        pass        pass        pass        pass        pass        pass

   110 of 120 runs passed

At 0.833 ns the release 1.2 testbench's writes after a core reset were
answered ERROR inside the reset window, and its STATUS trials, aligned on
2.5 ``clk`` cycles of ``hclk``, read at the wrong distances:

::

   registers at 0.833 ns: 17 checks failed; at 0.9 ns: 16; at 0.95 ns: 5; at 1.1 ns: 1
   ready_low at 0.95 ns: 1 check failed (no FRAMES_DONE boundary found in 14 frames)
   registers, 0.833 ns, first lines:
   check failed at 85042.870 ns, cycle 101970: write of 0x1300 got ERROR
   check failed at 85145.562 ns, cycle 102093: channel 3 STATUS 0x00000000 from a read after the first frame_start and its chip, expected bit 0 at 1
   check failed at 85172.870 ns, cycle 102126: write of 0x1300 got ERROR
   bench periods: FAIL: 10 of 120 runs failed

The sign-off command's own simulator ran every run at 1.0 ns (release 1.0
and 1.1 sign-offs) and at 0.833 ns (grade sign-offs), on the RTL and on
both netlists. Before the release run, a build of the release 1.1 testbench
in that simulator, outside sign-off, with two debug prints added and before
the watchdog change, passed all 120 runs of the five periods and two
offsets as well. That build first failed the STATUS trials
at 0.833 ns, because a function that read ``$realtime`` got whole
nanoseconds there (a measured ``clk`` period of 1,000 ps); the testbench now
reads the time in the task itself.

Mutants and coverage
--------------------

.. list-table:: Mutants caught (all, control) and coverage (lines, branches)
   :header-rows: 1

   * - build
     - period
     - partition mutants
     - top mutants
     - partition coverage
     - top coverage
   * - release 1.1, its own release run
     - 1.0 ns
     - 30/30, 20/20
     - 29/30, 17/20
     - 99.7%, 98.9%
     - 99.8%, 99.1%
   * - release 1.0, this run
     - 1.0 ns
     - 30/30, 20/20
     - 29/30, 17/20
     - 99.7%, 98.9%
     - 99.8%, 99.1%
   * - release 1.1, this run
     - 1.0 ns
     - 30/30, 20/20
     - 29/30, 17/20
     - 99.7%, 98.9%
     - 99.8%, 99.1%
   * - 1200 MHz grade, this run
     - 0.833 ns
     - 30/30, 20/20
     - 29/30, 17/20
     - 99.7%, 98.9%
     - 99.8%, 99.1%

The first row is from run record release_1_1. Nothing is lower. The top's survivors are the four of release 1.1
(verification document, section "Mutant survivors"): 2, 99, 100 and
108, at both periods. No survivor is new, so no test was added.

Sign-off
--------

The release run's sign-off verdicts, each with the lock check passing:

::

   SIGNOFF PASS scdma_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS scdma_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS scdma_chan_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scdma_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   eco1: the top's DEF equals release 1.0's
   SIGNOFF PASS scdma_chan_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scdma_top_1200: 31 passed; not applicable: antenna, rebuilt, faults
   budget_record: every outside part lies within its budget and every slack through a port is positive, in every instance, mode and corner
   scan shift: PASS, 2 chains
   scan shift: PASS, 18 chains
   xcheck: PASS
   feed latency: PASS, 4 cycles for chips and 4 for the frame strobe at all 8 instances, limit 4
   slvt: PASS, limit 32% at each level
   own checks: all passed

A few report lines of the grade's sign-off (``build/signoff/*/report.json``
of the clone):

::

   scdma_chan_1200  bench 15 of 15 passed; gatesim 24 of 24; coverage lines 99.678 % (928 of 931),
                    branches 98.925 % (460 of 465); mutants all 30 of 30, control 20 of 20
   scdma_top_1200   bench 16 of 16 passed; gatesim 24 of 24; coverage lines 99.759 % (1242 of 1245),
                    branches 99.144 % (579 of 584); mutants all 29 of 30, control 17 of 20;
                    IR drop VDD 0.949 %, VSS 0.759 % (estimate); frozen 6 of 6

.. table:: Figures of the release run (setup at SS, hold at FF)

   ====================  ===================  ===================  ===================
   figure                release 1.0          release 1.1          1200 MHz grade
   ====================  ===================  ===================  ===================
   partition setup       +46.1 ps             +46.1 ps             +15.0 ps
   partition hold        +9.3 ps              +9.3 ps              +8.7 ps
   top setup             +101.7 ps            +101.7 ps            +19.9 ps
   top hold              +9.2 ps              +9.2 ps              +9.1 ps
   flat setup / hold     +32.1 / +9.4 ps      +32.1 / +9.4 ps      +10.3 / +8.5 ps
   power (estimate)      32.11 / 262.72 mW    32.11 / 262.72 mW    36.59 / 299.83 mW
   budget check          pass                 pass                 pass
   own checks            pass                 pass                 pass
   ====================  ===================  ===================  ===================

The final stage's report
------------------------

The final stages of both levels read the parasitics for each corner and
then the constraints again, as the ECO stage and sign-off do (design
review, V1). In the release run each final report agrees with the ECO
stage's figures of its level (functional mode); the grade top's had read
+4.4 ps of setup in release 1.2.

.. table:: Final stage report (``final.rpt``, the partition's ``final_wns.rpt``) against the ECO stage (``5_1_eco.rpt``, release 1.1's ``eco1.rpt``), functional mode, ps

   ======================  =====================================  =====================================
   level                   final stage                            ECO stage
   ======================  =====================================  =====================================
   1.0 partition           setup +36.9, hold +9.3                 setup +36.9 SS, hold +9.3 FF
   1.0 top                 setup +100.6 SS, hold +9.3 FF          setup +100.6 SS, hold +9.3 FF
   1.1 partition           setup +36.9, hold +9.3                 setup +36.9 SS, hold +9.3 FF
   1.1 top                 setup +100.6 SS, hold +9.3 FF          setup +100.6 SS, hold +9.3 FF
   grade partition         setup +10.3, hold +8.5                 setup +10.3 SS, hold +8.5 FF
   grade top               setup +15.2 SS, hold +9.9 FF           setup +15.2 SS, hold +9.9 FF
   ======================  =====================================  =====================================

The partition's final report gives the worst slack over both corners.
The flow's figures differ from sign-off's, which extracts again (+46.1 ps
and +15.0 ps in the partitions).

The six DEFs equal release 1.2's byte for byte (run record release_1_2):

::

   8885d50c83c66416b14b7a05fd40133c065035fc15b7343128c5c9cd05da93f6  build/chan/6_final.def
   0f756c7065e4798d099cf3477d567978c5753fdea8225a8a86389925bc22f789  build/top/6_final.def
   878b93eba77c9a2c0ca08ca70786258875df46ba957a2eca74054cb16e4941aa  build/eco1/chan/6_final.def
   0f756c7065e4798d099cf3477d567978c5753fdea8225a8a86389925bc22f789  build/eco1/top/6_final.def
   dde373f7d24e532d55ab33d28a91d57d810e77ac4905aa098ff12654c769f1e7  build/g1200/chan/6_final.def
   46eb63b8fb725e9984ddb37b38c4f246da0780cf88883778e089e07e1be2dc09  build/g1200/top/6_final.def

The layout pictures of release 1.2 (``runs/pictures``) therefore show these
layouts, and none was drawn again.

What ran
--------

A fresh clone of commit ``afdc3c3`` (the commits after it change records
and documents only, the specification's text and the tools' README among
them), with an empty build folder,
ran these steps at eight threads on 21 December 2026 from 18:51 UTC. The
lock folder that the sign-off command compares stood beside the clone
before the first step (design review, V2), and ``signoff lock`` printed
LOCK PASS (0 of 48 locked files missing or changed, 0 pending rows off
the locked list).

.. table:: Steps of the release run

   =====================================================  ===============  ======
   step                                                   started, ended   exit
   =====================================================  ===============  ======
   ``signoff lock``                                       18:51, 18:51     0
   ``make final-chan final-top handoff eco1-src``         18:51, 18:59     0
   ``make signoff SIGNOFF_ARGS=--release`` (1.0)          18:59, 20:18     0
   ``make eco1`` (1.1, beside the step above)             18:59, 19:06     0
   ``make g1200`` (the grade, beside the steps above)     18:59, 19:12     0
   ``make signoff-eco1 SIGNOFF_ARGS=--release`` (1.1)     20:18, 21:44     0
   ``make signoff-1200 SIGNOFF_ARGS=--release`` (grade)   21:44, 22:57     0
   ``make bench-periods``                                 22:57, 22:58     0
   ``make bench-periods-1-2``                             22:58, 22:59     2
   ``make bench-checks``                                  22:59, 23:00     0
   =====================================================  ===============  ======

``make bench-periods-1-2`` exits 2 because the release 1.2 testbench fails,
as the record above shows. The clone's tree was clean at the end.

The builds ran side by side, and the sign-off runs one at a time. A
clean-clone run of ``.ci/run`` with an empty home folder ran beside the
first steps, on the same commit: ``ci: 13 passed, 0 failed`` in 16 min
44 s.

Before the release run, the function checks (lock, design, bench, coverage,
mutants) of all six sign-off configurations ran on the working tree at
commit ``8725ea6``, with the testbench before its watchdog change; they gave
the figures of the table above.

Not run or not judged
---------------------

``make bench-periods`` uses the project's simulator; the sign-off
command's simulator judged 1.0 ns and 0.833 ns only, and the other periods
once outside sign-off. The bench at other ``hclk`` periods than 2.5 ns
(``+hclk_ns``) was not run. The sign-off command samples DRC windows. The
SRAMs have no layout and typical-only timing views, so timing through
them, power and IR drop are estimates. The kit has no LVS deck, so LVS
traced metal and vias to the cells' pins. The repair rounds of the ECO
stage had nothing to repair, as in release 1.2.
