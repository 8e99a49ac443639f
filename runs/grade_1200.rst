1200 MHz grade: trials, fixes and sign-off
==========================================

These runs built the 1200 MHz grade of release 1.1 (plan: "1200 MHz speed
grade") with ``make g1200`` in ``build/g1200``, from the released RTL with
``eco/status_bit0.patch`` applied, at 0.833 ns. Each stage of the flow takes
under two minutes at eight threads, so every idea below was judged on a
whole build to GDS and read at placement, global route and the ECO stage.
The first trial ran before the plan was committed, with the settings that
the plan then described.

Trial 1: synthesis and placement
--------------------------------

Synthesis at the default effort gave 25,189 cells and an estimated miss of
11 ps. Its worst endpoint, -50.6 ps by the estimate, ran from
``u_decoder.u_branch.row_second_size_4[1][1]`` to
``row_second_distance_5[1][19]`` through a ripple chain of nine ``FAx1``
cells in LVT. At high effort synthesis gave 24,525 cells (area 6,150.6 um2
against 6,184.1) with 1,365 SLVT cells against 2,243, and the same kind of
path at -51.9 ps by its estimate. High effort stays in the grade's settings.

Placed with scan, clock gates, derates and uncertainty in and the clock
ideal, the partition met 0.833 ns at SS by +32.1 ps (``make
g1200-place-chan``). Its worst paths were the add-compare-select loop:

::

   u_decoder.u_acs.pair_metric[2][0]  ->  u_decoder.u_acs.best_state[1]   +32.10
   u_decoder.u_acs.metric[5][0]       ->  u_decoder.u_acs.metric[5][3]    +35.41
   u_decoder.u_acs.metric[5][0]       ->  u_decoder.u_acs.metric[5][7]    +37.24
   u_sequencer.offset[0]              ->  u_sequencer.offset[6]           +41.74
   u_decoder.u_acs.row_decision_3[12] ->  scan_out[1]                     +42.57

Placement was within 5% of the period, so the partition went on to
routing. Behind the clock tree it held +10.0 ps, and at global route
+7.6 ps, now on the branch metrics into the loop and on the branch unit's
own distances:

::

   u_decoder.u_branch.metric_6[16]               ->  u_decoder.u_acs.metric[1][1]                 +7.58
   u_decoder.u_branch.column_second_size_4[0][1] ->  u_decoder.u_branch.column_second_distance_5[0][19]  +8.51
   u_decoder.u_branch.row_near_distance_5[1][1]  ->  u_decoder.u_branch.uncoded_6[21]              +8.64

Global routing started with 390 tracks short on 377 edges and ended with
none. Hold repair at FF added 3,600 buffers (2,590 in 1.1), and SLVT took
1,941 of 31,741 cells. The routed partition held +12.3 ps at SS and
+8.2 ps of hold at FF, with no router violation. No path needed a fix of
its own: the add-compare-select loop stayed one trellis step a cycle, and
the threshold voltages, sizes and buffering that synthesis and repair chose
closed it.

The first top on that partition came out of routing at -16.2 ps at SS.
Every failing path ran from ``mac_ready`` into ``u_mac_arbiter.mac_valid``
and ``mac_data``, through three hold buffers (98 ps at SS), with the
reference register of the port budget clocked at 516.4 ps as timed late
and the capturing register at 445.8 ps as timed early. The ECO stage's one
round of setup repair in the functional mode resized 4 cells and routed
9 nets again, to +0.5 ps.

Fixes and later trials
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - change
     - cause
     - result
   * - ECO stage repairs under 10 ps setup and 5 ps hold (grade setting),
       and times hold again after a setup repair
     - the top ended at +0.5 ps after repairing only what missed
     - top -1.0 ps before the ECO, +9.0 ps after (4 cells resized, 7 nets
       routed again)
   * - LVT clock tree at the top (trial, not kept)
     - the port paths lose about 50 ps to the 5% derates on two 500 ps
       branches of the top's tree
     - band registers at 502 ps instead of 602 ps at SS, but the top came
       out of routing at -12.7 ps and at +4.5 ps after the ECO (2 added,
       14 resized, 2 moved, 35 nets), worse than the RVT tree
   * - pins copied from the 1.0 floorplans at both levels
     - the pin placer follows the netlist; the grade moved 139 partition
       pins and 181 top pins, and the frozen checks failed
     - both frozen checks pass; 15 pins that ``place_pin`` had snapped
       36 nm to 48 nm off are now copied as shapes
   * - design files with the core clock at 0.833 ns
     - the sign-off command runs the bench at the design file's period, and
       its power check compares the workload's period with the mode's
     - bench, power and goals at 0.833 ns
   * - port budget revised once (run record grade_1200_budget)
     - with the 1.0 pins, flat timing put ``reg_wdata`` of ``u_chan0`` at
       376.5 ps against its budget of 345 ps
     - partition +10.3 / +8.5 ps and top +15.2 / +9.9 ps at the ECO stage;
       the budget holds in all eight contexts

With the 1.0 pins the pair held +11.1 / +8.6 ps (partition) and +22.6 /
+7.0 ps (top) before the revision. The final pair is the one after it.

Repair rounds of the ECO stage
------------------------------

.. list-table:: Rounds of ``flow/common/repair.tcl`` that ran (ECO stage ``5_1_eco``)
   :header-rows: 1

   * - build
     - level
     - mode and corner that missed
     - before
     - changes
     - after
   * - first pair, no margin
     - top
     - func, setup at SS
     - -16.2 ps
     - 4 cells resized, 9 nets routed again
     - +0.5 ps
   * - first pair, 10 ps margin
     - top
     - func, setup at SS
     - -1.0 ps
     - 4 cells resized, 7 nets routed again
     - +9.0 ps
   * - LVT clock tree trial
     - top
     - func, setup at SS
     - -12.7 ps
     - 2 cells added, 14 resized, 2 moved, 35 nets routed again
     - +4.5 ps

In every build the shift mode and the hold checks were above their margins
and no repair ran for them, and the partition's ECO stage never repaired
anything. In the final pair neither level falls under the margins, and
both databases are saved unchanged. The hold repair behind a setup repair
has therefore not run.

Against release 1.1
-------------------

Figures from the sign-off reports of release 1.1's release run and of the
grade's record runs, and instance counts from the final netlists. Slacks
are in ps, 1.1 at 1.0 ns and the grade at 0.833 ns. Power and IR drop are
estimates (typical-only SRAM views, stated macro powers), and the top's
power includes its eight partitions.

.. table:: Release 1.1 and the 1200 MHz grade

   ============================  ===============  ===================  =======  ========
   figure                        partition 1.1    partition 1200       top 1.1  top 1200
   ============================  ===============  ===================  =======  ========
   setup, func, SS               +46.1            +15.0                +101.7   +19.9
   setup, func, TT               +215.0           +91.5                +154.1   +99.8
   setup, func, FF               +264.6           +119.4               +172.7   +141.1
   setup, shift, SS              +6,209.1         +6,311.9             +714.7   +582.8
   hold, func, SS                +25.5            +15.3                +37.0    +18.7
   hold, func, TT                +17.5            +13.0                +20.9    +13.8
   hold, func, FF                +9.3             +8.7                 +9.2     +9.1
   hold, shift, FF               +9.3             +8.7                 +9.2     +9.1
   synthesized cells             24,841           24,161               9,451    9,373
   placed cells                  29,033           29,771               13,952   13,941
   cell area (um2)               4,695.5          4,784.7              2,108.1  2,079.4
   utilization of the core       53.9%            54.6%                \-       \-
   clock tree buffers            247              225                  207      239
   hold buffers                  2,590            3,739                575      569
   other buffers                 971              967                  3,461    3,460
   RVT share                     89.4%            62.2%                92.1%    63.3%
   LVT share                     10.6%            31.1%                7.9%     28.9%
   SLVT share                    0.0%             6.7%                 0.0%     7.8%
   power on the workload (mW)    32.12            36.59                262.72   299.84
   leakage, SRAMs included (mW)  0.522            0.557                0.003    0.027
   clock power (mW)              1.79             2.22                 2.09     2.46
   static IR drop, VDD           0.634%           0.764%               0.833%   0.949%
   static IR drop, VSS           0.665%           0.767%               0.763%   0.759%
   wire length (um)              131,225          132,145              199,990  198,597
   wire length on M6 (um)        5,600            6,273                36,709   34,874
   least late budget gap         37.1 (scan_out)  20.5 (reg_addr)      \-       \-
   least early budget gap        13.6 (dec_data)  21.0 (frame_number)  \-       \-
   ============================  ===============  ===================  =======  ========

Hold buffers are RVT in the partition (2,599 ``BUFx2`` and 1,140
``BUFx4``), where the plan expected about 3,500. At the top 525 are RVT,
3 LVT and 41 SLVT, which hold repair sized up on paths that are also long
at SS. Summed over the levels the IR drop is 1.713% on VDD and 1.526% on
VSS, against the 2.5% limit; the plan estimated 1.66% and 1.62%. The
budget gaps are each port's budget less its worst outside part in the
eight contexts, from the budget checks of the two releases.

Sign-off
--------

Both levels were signed off with ``--record`` on the final pair (commit
``f6a4575``), the partition first, since the top's levels check reads its
run:

::

   SIGNOFF OPEN scdma_chan_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS  0.014979 ns, u_decoder.u_branch.row_near_distance_5[0][7] to u_decoder.u_branch.uncoded_6[29]
   hold/func/FF   0.008701 ns, u_decoder.u_output.g_word[7].stored[17] to u_decoder.u_output.dec_data[16]/SI
   drop/VDD 0.76386 %, drop/VSS 0.76729 % (at most 1); power 36.59 mW on test=workload at TT

   SIGNOFF OPEN scdma_top_1200 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels;
     not applicable: antenna, rebuilt, faults, record
   setup/func/SS  0.019932 ns, mac_ready to u_mac_arbiter.mac_data[32]
   hold/func/FF   0.009052 ns, g_column[2].u_column.chain_out[3] to g_column[2].u_column.chain_out[4]/SI
   drop/VDD 0.94914 %, drop/VSS 0.75886 % (at most 1.5); power 299.83 mW on test=workload at TT
   frozen: pins 0 changes, placement 0 changes beyond the listed standard cells

Every check that failed is the ``registers`` run of the locked testbench
at 0.833 ns, listed in ``tb/pending`` (design review, G1), and at the top
the levels check, which is open because the partition's run is. The testbench
writes 12 ``clk`` cycles after ``rst_n`` rises, inside the 12 ``hclk``
cycles in which the specification (section Resets) allows ERROR, and it
starts its STATUS bit 0 trials on every fifth ``clk`` cycle as if ``hclk``
were 2.5 of them. A scratch diagnosis with copies of the bench (the
repository's testbench unchanged) found the RTL answering as the interface
specifies at every measured distance. The same run fails at 0.9 ns, fails
with ``ready_low`` at 0.95 ns and passes at 1.0 ns. With both assumptions
removed in a scratch copy, all twelve runs passed at all four periods.

The chip feed's port registers are placed by timing alone (design review,
G4). In the final top ``u_chip_feed.port_valid`` stands at x 444 um, and
its path from ``chip_valid`` holds +84.7 ps at SS and +67.6 ps of hold at
FF; ``chip_i`` holds +64.2 ps and ``frame_strobe`` +72.1 ps. The path from
``mac_ready`` holds +23.8 ps of setup at SS and +9.9 ps of hold at FF (the
flow's timing of the final top, constraints read behind the parasitics as
sign-off reads them).

The grade's own checks all passed (``make g1200-checks``): flat timing in
both modes at SS and FF (+10.3 ps setup at SS and +8.5 ps hold at FF in
every instance), the budget check in all eight contexts, the
partition's floorplan check (52.0% placed), scan shift through 2 and 18
chains, the four-state check, the chip-feed latency (4 cycles at all
eight) and the SLVT share (6.73% and 7.82%).

Flat timing first read the wrong constraints
--------------------------------------------

The Makefile's flat-timing rule named the top's constraint files of
release 1.0, so the grade's first flat runs timed both levels at 1.0 ns
and reported every partition path 167 ps easier than it is (+177.3 ps
instead of +10.3 ps at SS). The rule now takes each mode's constraints
from the level's settings (commit ``ffd967c``). Outside parts
count from the mean clock arrival and do not depend on the period, so the
budget check and the revision stand: the before pair was built again from
its commit and timed with the grade's constraints, and its outside parts
came out identical to the last digit, with ``reg_wdata`` of ``u_chan0`` at
376.5 ps as before.

Not run or not judged
---------------------

No mutant or coverage figure exists at 0.833 ns, since both need the
failing run. The final stage's own report reads the constraints before the
parasitics, so its reference pin for the port budgets is chosen on
placement estimates and its setup figure differs from the ECO stage's and
sign-off's (top: +4.4 ps in ``final.rpt`` against +15.2 ps); the figures
here are the ECO stage's and sign-off's. DRC is sampled by the sign-off
command. Power and IR drop rest on typical-only SRAM views and the stated
macro powers, and are estimates.
