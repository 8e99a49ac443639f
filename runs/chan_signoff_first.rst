Partition: first whole sign-off run
===================================

The partition at twelve lanes, with its pins on the interleaved grid, was
run through every check (``signoff run signoff/scdma_chan.toml -j 6``).
Twenty-three checks passed, among them slack, clocks, electrical, routing,
DRC, LVS, equivalence, RTL, coverage and the bench. The verdict was FAIL.

::

   FAIL  gatesim  fail pending/*: nothing fails under the pending row scdma_chan:gatesim: remove the row
   FAIL  power    fail pending/*: nothing fails under the pending row scdma_chan:power: remove the row
   OPEN  ir       fail drop/VDD: 1.1777 % (at most 1), 8.24 mV at clkbuf_1_0_0_clk (36.45, 46.71)
                  fail drop/VSS: 1.3739 % (at most 1), 9.62 mV at clkbuf_leaf_8__07266_ (31.32, 52.92)
   OPEN  mutants  fail all: 70 % (at least 85), 21 of 30 caught
   OPEN  record   runs/signoff.csv has no row for scdma_chan

Gate-level simulation and power had passed, so their stale pending rows
were removed. The drop misses the partition's 1.0% share on both rails,
and both worst points lie inside the M6 corridor, where the grid has no M6
straps and current reaches the cells only through the M5 straps from above
and below the corridor. The partition's mutant draw caught 21 of 30 in all
modules and 16 of 20 in control logic; the survivors went to the testbench.

.. table:: Main figures

   ===========================  ==================
   figure                       value
   ===========================  ==================
   setup slack, SS              +33.4 ps
   hold slack, FF               +8.9 ps
   clock latency / skew, SS     215 ps / 23 ps
   die                          142.992 x 102.06 um
   utilization                  54.2%
   placed cells                 30,242
   router violations / DRC      0 / 0
   lines / branches covered     94.5% / 92.4%
   power (estimate)             32.7 mW
   ===========================  ==================

The power includes 25.0 mW on the four SRAM macros, which is their
Liberty power plus the 3 mW and 2 mW per macro that the specification
assumes; the figures are estimates. Flat timing and the top were not part
of this run.

.. image:: pictures/chan_final.png
   :width: 60%
