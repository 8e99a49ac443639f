Runs
====

One row for each run that decided something. Slacks are at sign-off's
corners where the stage is final (setup at SS, hold at FF) and from the
flow's own reports otherwise. Records of the runs are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - partition
     - synthesis
     - about 0
     -
     -
     -
     -
     - 25,756 cells at 12 lanes
     - lanes_first_synthesis
   * - first layout
     - partition
     - GDS
     - +41.6
     - 0
     - +10.1
     - 0
     - 0 router
     - die 14,594 um2
     -
   * - first top layout
     - top
     - detailed route, 24 violations
     - +6.8 (tree)
     - 0
     - +10.2
     - 0
     - 24 router
     - die 150,946 um2
     - top_first_route
   * - pins interleaved
     - partition, top
     - GDS
     - +29.3 / +95.5
     - 0
     - +9.2 / +9.2
     - 0
     - 0 router
     - as above
     - top_first_route
   * - first mutants
     - top
     - mutants
     -
     -
     -
     -
     -
     -
     - mutant_rtl_reading
   * - budget before revision
     - both, flat
     - flat timing
     - +29.3
     - 0
     - +9.2
     -
     -
     -
     - budget_before
   * - first whole sign-off
     - partition
     - sign-off, FAIL
     - +33.4
     - 0
     - +8.9
     - 0
     - 0
     - core 13,554 um2
     - chan_signoff_first
   * - grids strengthened
     - partition, top
     - power and drop checks
     - +41.0 / +89.7
     - 0
     - +9.0 / +11.9
     - 0
     - 0
     - as above
     - ir_grid
   * - first full sign-off pass
     - partition
     - sign-off, PASS
     - +41.0
     - 0
     - +9.0
     - 0
     - 0
     - core 13,554 um2
     - signoff_first_pass
   * - first full sign-off pass
     - top
     - sign-off, FAIL
     - +93.6
     - 0
     - +10.4
     - 0
     - 11,311 markers, 16 router
     - die 150,947 um2
     - signoff_first_pass
   * - second top sign-off
     - top
     - sign-off, DRC open
     - +104.4
     - 0
     - +6.5
     - 0
     - 2,529 markers (M4.W.3), 0 router
     - die 150,947 um2
     - signoff_first_pass
   * - unused registers removed
     - partition
     - synthesis
     - about 0
     -
     -
     -
     -
     - 25,043 cells, 6,707 registers
     - closure_pair
   * - frozen outline, bar vias, pin exits
     - partition, top
     - GDS
     - +32.3 / +82.3
     - 0
     - +6.6 / +11.8
     - 0
     - 0 router (8 at the top before the pin exits)
     - die 14,265 / 146,627 um2
     - closure_pair
   * - budget before revision
     - both, flat
     - flat timing
     - +25.8
     - 0
     - +9.6
     -
     -
     -
     - budget_before
   * - sign-off of the pair before revision
     - partition
     - sign-off, record only failing
     - +30.7
     - 0
     - +9.4
     - 0
     - 0, IR 0.67%
     - die 14,265 um2
     - closure_pair
   * - budget revised, first top
     - both, flat
     - flat timing, 2 ports over budget
     - +32.1
     - 0
     - +9.4
     - 0
     - 16 router shorts, then 0
     - as above
     - budget_revision
   * - column regions in the top
     - top, flat
     - flat timing, budget holds
     - +32.1 / +102.0
     - 0
     - +9.4 / +10.7
     - 0
     - 0 router
     - as above
     - budget_revision
   * - whole sign-off of the closure pair
     - partition, top
     - sign-off: partition all but record; top all but routing, levels, record
     - +46.1 / +103.7
     - 0
     - +9.3 / +11.4
     - 0
     - 0 DRC; 32 routing markers at the top's clock pins
     - die 14,265 / 146,627 um2
     - closure_pair
   * - final sign-off run
     - partition, top
     - sign-off, PASS at both levels
     - +46.1 / +101.7
     - 0
     - +9.3 / +9.2
     - 0
     - 0 router, 0 DRC
     - die 14,265 / 146,627 um2
     - release
   * - release run (v1.0)
     - partition, top
     - sign-off with release bars, PASS at both levels
     - +46.1 / +101.7
     - 0
     - +9.3 / +9.2
     - 0
     - 0 router, 0 DRC
     - die 14,265 / 146,627 um2
     - release
   * - ECO 1, record runs
     - partition, top
     - sign-off, PASS at both levels (top after its frozen check was changed)
     - +46.1 / +101.7
     - 0
     - +9.3 / +9.2
     - 0
     - 0 router, 0 DRC
     - 12 cells added, 4 removed, 52 nets rerouted; top unchanged
     - eco1
   * - release run (1.1)
     - partition, top
     - sign-off of the ECO pair with release bars, PASS at both levels
     - +46.1 / +101.7
     - 0
     - +9.3 / +9.2
     - 0
     - 0 router, 0 DRC
     - die 14,265 / 146,627 um2
     - release_1_1
   * - 1200 MHz grade, first placement
     - partition
     - placement, clock ideal
     - +32.1
     - 0
     - -18.6 (before hold repair)
     -
     -
     - 6,877 um2 of cells, 52% placed
     - grade_1200
   * - 1200 MHz grade, first pair
     - partition, top
     - GDS, ECO stage
     - +12.3 / +0.5 (top -16.2 before one ECO round)
     - 0
     - +8.2 / +9.4
     - 0 (390 tracks on the first global route)
     - 0 router
     - 3,600 hold buffers in the partition; SLVT 1,941 of 31,741
     - grade_1200
   * - 1200 MHz grade, LVT clock tree at the top (not kept)
     - top
     - GDS, ECO stage
     - +4.5 (-12.7 before one ECO round)
     - 0
     - +8.9
     - 0
     - 0 router
     - band registers at 502 ps instead of 602 ps at SS
     - grade_1200
   * - 1200 MHz grade, pins of 1.0, first budget
     - partition, top
     - GDS, flat timing
     - +11.1 / +22.6
     - 0
     - +8.6 / +7.0
     - 0
     - 0 router
     - budget broken: ``reg_wdata`` 376.5 ps against 345 ps
     - grade_1200_budget
   * - 1200 MHz grade, record runs
     - partition, top
     - sign-off, OPEN at both levels (the locked testbench's registers run)
     - +15.0 / +19.9
     - 0
     - +8.7 / +9.1
     - 0
     - 0 router, 0 DRC
     - die 14,265 / 146,627 um2; SLVT 6.7% / 7.8%
     - grade_1200
   * - release run (1.2), with releases 1.0 and 1.1 again
     - partition, top
     - sign-off of the grade with release bars, FAIL at both levels (the
       locked testbench's registers run); 1.0 and 1.1 PASS
     - +15.0 / +19.9 (grade)
     - 0
     - +8.7 / +9.1 (grade)
     - 0
     - 0 router, 0 DRC
     - die 14,265 / 146,627 um2; SLVT 6.7% / 7.8%
     - release_1_2
   * - release run (1.2.1): the testbench at any core period, the grade
       and releases 1.0 and 1.1 with release bars
     - partition, top
     - sign-off with release bars, PASS at all six levels; layouts
       byte-identical to 1.2's
     - +15.0 / +19.9 (grade)
     - 0
     - +8.7 / +9.1 (grade)
     - 0
     - 0 router, 0 DRC
     - die 14,265 / 146,627 um2; SLVT 6.7% / 7.8%
     - release_1_2_1
   * - ``make bench-periods`` (release run)
     - top bench
     - twelve runs at five core periods and two ``hclk`` offsets: 120 of
       120 pass; release 1.2's bench fails ``registers`` at four periods
     -
     -
     -
     -
     -
     -
     - release_1_2_1
   * - lp partition fix by fix (release 1.3): clock gates, then chains
       along the tree, then spare cells
     - partition
     - global routing
     - +25.4 / +27.8 / +17.6
     - 0
     - +10.6 / +11.7 / +11.2
     - 0
     -
     - cells 4,464.0 / 4,303.9 / 4,337.9 um2; hold buffers 2,675 / 696 /
       669
     - release_1_3
   * - lp top trials (release 1.3): default hold repair, then misses
       alone
     - top
     - final
     -
     - 0
     - +10.5 (flow, misses alone)
     - 0
     -
     - hold buffers 795, then 100
     - release_1_3
   * - whole run of ``make signoff-lp --record`` (release 1.3)
     - partition, top
     - sign-off, PASS at both levels; lp checks pass
     - +29.3 / +100.2
     - 0
     - +11.3 / +8.9
     - 0
     - 0 router, 0 DRC
     - cells 4,337.9 / 2,059.6 um2; 29.80 / 244.31 mW; hold buffers 669 /
       98
     - release_1_3
   * - release run (1.3): ``make signoff-lp`` with release bars on a fresh
       clone of ``6af60fa``
     - partition, top
     - sign-off with release bars, PASS at both levels; lp checks pass;
       DEFs equal to the whole run's
     - +29.3 / +100.2
     - 0
     - +11.3 / +8.9
     - 0
     - 0 router, 0 DRC
     - cells 4,337.9 / 2,059.6 um2; 29.80 / 244.31 mW; hold buffers 669 /
       98
     - release_1_3
   * - first ECO route of release 1.4: changed nets on M2 to M4 guides,
       router given the full range
     - partition, top
     - ECO stage, routed
     - +22.8 / +99.9
     - 0
     - +11.6 / +6.2
     - 0
     - 0 router
     - 89 and 28 wire and via entries on M5 (VIA45 and jogs): not kept
     - release_1_4
   * - ECO route of release 1.4 with the changed nets first and without
       timing (kept)
     - partition, top
     - ECO stage, routed
     - +22.8 / +99.9
     - 0
     - +11.6 / +6.2
     - 0
     - 0 router
     - no shape from V4 up changed; 11 and 3 spares taken; no cell
       added, moved or resized
     - release_1_4
   * - whole run of ``make signoff-eco2 --record`` (release 1.4)
     - partition, top
     - sign-off, PASS at both levels; eco2 checks pass
     - +29.3 / +100.2
     - 0
     - +11.3 / +8.9
     - 0
     - 0 router, 0 DRC
     - cells 4,337.9 / 2,059.6 um2; 29.80 / 244.33 mW; hold buffers 669 /
       98
     - release_1_4
   * - release run (1.4): ``make signoff-eco2`` with release bars on a
       fresh clone of ``de8727c``
     - partition, top
     - sign-off with release bars, PASS at both levels; eco2 checks pass;
       DEFs equal to the whole run's
     - +29.3 / +100.2
     - 0
     - +11.3 / +8.9
     - 0
     - 0 router, 0 DRC
     - cells 4,337.9 / 2,059.6 um2; 29.80 / 244.33 mW; hold buffers 669 /
       98; masks M2 to M4 and V1 to V3
     - release_1_4
   * - first form of the bridge mend (release 1.5, replaced): metal-only
       ECO of the top with ``transfer`` and ``raise`` qualified by the pin
     - top
     - ECO and sign-off trials of logic, timing, layout and decks, all
       passing; replaced after review finding B1
     - +100.2
     - 0
     - +8.9
     - 0
     - 0 router, 0 DRC
     - 4 spares
     - release_1_5
   * - whole run of ``make signoff-eco3 --record`` (release 1.5)
     - partition, top
     - sign-off, PASS at both levels; eco3 checks pass
     - +29.3 / +100.2
     - 0
     - +11.3 / +8.9
     - 0
     - 0 router, 0 DRC
     - cells 4,337.9 / 2,059.6 um2; 29.80 / 244.33 mW; hold buffers 669 /
       98; order at the fall of ``hresetn`` +133.0 / +69.3 ps (SS / FF)
     - release_1_5
   * - release run (1.5): ``make signoff-eco3`` with release bars on a
       fresh clone of ``97ed06e``
     - partition, top
     - sign-off with release bars, PASS at both levels; eco3 checks pass;
       DEFs equal to the whole run's
     - +29.3 / +100.2
     - 0
     - +11.3 / +8.9
     - 0
     - 0 router, 0 DRC
     - cells 4,337.9 / 2,059.6 um2; 29.80 / 244.33 mW; hold buffers 669 /
       98; masks M2 to M4 and V1 to V3 of the top
     - release_1_5
   * - ECO stage of release 1.5 again (``make eco3`` on the working build),
       reporting the latest fall of ``hresetn`` that stops the request
     - top
     - ECO; DEF sha256 equal to the release run's
     - +99.9
     - 0
     - +6.2
     - 0
     - 0 router
     - latest fall that stops the request 64.1 / 21.5 ps before the
       ``hclk`` edge at the pins (SS / FF)
     - release_1_5
