First full sign-off pass
========================

Both levels were built from the checkout to GDS (``make final-chan
final-top``) with the strengthened grids, and the sign-off command was run
whole on each, partition first, with ``--record``.

Partition
---------

``signoff run signoff/scdma_chan.toml --record`` gave SIGNOFF PASS, with
27 checks passed and six not applicable (no antenna rules on the kit, no
frozen start, no hardened block below it, no goal, no fault, no rebuilt
view). A first attempt failed only on a pending row that had gone stale
once the run recorded its figures; the row was removed and the run
repeated.

.. table:: Partition sign-off figures

   ====================================  ====================
   figure                                value
   ====================================  ====================
   setup slack, func, SS                 +41.0 ps
   setup slack, shift, SS                +2,745 ps
   hold slack, FF                        +9.0 ps
   clock latency / skew, SS              210 ps / 25 ps
   port skew                             12 ps
   IR drop (estimate)                    0.69%
   power (estimate)                      32.7 mW
   die / core                            14,594 / 13,554 um2
   utilization                           54.2%
   cells, synthesized / placed           26,006 / 30,215
   router violations / DRC markers       0 / 0
   lines / branches covered              98.4% / 98.1%
   mutants, all / control                30 of 30 / 19 of 20
   ====================================  ====================

After this run the partition's RTL changed in its assertions only (see
the top's gatesim below); synthesis gives the same netlist, and the layout
was not rebuilt. Its whole run was repeated on the new RTL for the top's
levels check.

Top
---

``signoff run signoff/scdma_top.toml --record`` gave SIGNOFF FAIL: 24
checks passed and five failed.

::

   FAIL  electrical  slew/func/SS: 103 pins over; worst u_mac_arbiter.g_input[0].u_station.main_valid$_SDFFE_PP0P_/SE 0.3632 ns (at most 0.32)
   FAIL  gatesim     synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: chan_frame_queue.v:60: Assertion failed
   FAIL  routing     rules/Lef58EolKeepOut/M5: 16: clknet_leaf_0_clk_tree1881 and inst:u_chan0 at 75.792 138.324 um and 15 more
   FAIL  drc         rule/M4.W.3: 2569 markers; rule/V6.S.1-2-3: 8742 markers (in the grid's via arrays)
   FAIL  levels      scdma_chan: report.json says PASS, but changed since: rtl/chan/chan_write_buffer.v, ...

The gate-level runs simulate the partitions as RTL, from random and
all-ones starts, and a frame-queue assertion fired before the first reset
had acted. The assertions now wait for a reset to have been seen, which
passes the testbench from random starts in the simulator; this changed the
partition's RTL and so its levels entry. The slew misses are on the SE
pins of the band's scan flops, fed by too weak a ``scan_en`` tree. The
routing markers sit where the top's clock leaf wire ends at each
partition's clock pin. The V6 markers lie in the grid's M6-M7 via arrays,
whose cuts stand closer than the deck allows. The M4.W.3 markers lie near
the upper row's pins.

.. table:: Top sign-off figures

   ====================================  ====================
   figure                                value
   ====================================  ====================
   setup slack, func, SS                 +93.6 ps
   hold slack, FF                        +10.4 ps
   clock skew / port skew                19 ps / 10 ps
   IR drop (estimate)                    0.85%
   power, with eight partitions          267 mW (estimate)
   die                                   150,947 um2
   cells, all levels                     217,464
   lines / branches covered              98.8% / 98.5%
   mutants, all / control                29 of 30 / 16 of 20
   router violations / DRC markers       16 / 11,311
   despread cycles x lanes               262,656
   ====================================  ====================

Second top run
--------------

The scan_en tree is now built after the timing-driven placement and kept
as built, the band's via stacks take the 0.34 um V6 pitch, and the top
reads a copy of the partition's abstract without the obstruction that
repeated the clock pin's own 24 nm M5 stub. The partition's whole run was
repeated on its new RTL (SIGNOFF PASS, 28 checks). The top's second whole
run (``signoff run signoff/scdma_top.toml --record``) then passed
electrical, gatesim, routing and levels, which failed only on their stale
pending rows, and left DRC open on one rule.

::

   OPEN  drc  fail rule/M4.W.3: 2529 of 'M4 vertical width may not be an even integer
              multiple of its minimum width' at (137.48, 144.29) in scdma_top ...

.. table:: Top, before and after

   ================================  ===============  ===============
   figure                            first run        second run
   ================================  ===============  ===============
   setup slack, SS                   +93.6 ps         +104.4 ps
   hold slack, FF                    +10.4 ps         +6.5 ps
   SE pins over the slew limit       103              0
   router violations                 16               0
   V6.S.1-2-3 markers                8,742            0
   M4.W.3 markers                    2,569            2,529
   gate-level runs passing           0 of 24          24 of 24
   IR drop (estimate)                0.85%            0.85%
   ================================  ===============  ===============

Every M4.W.3 marker sits on a two-row M4-M5 via array where the
partition's 0.216 um M5 straps cross the SRAMs' M4 supply bars; its
216 by 96 nm M4 pad stands alone because the SRAMs have no layout, and 96
nm is an even multiple of the 24 nm minimum width. The arrays came with
the wider straps of the grid fix. The partition's own DRC samples 36 of its
165 windows and did not reach them, so its PASS does not cover them.
Single-row arrays there are the next change, followed by a rebuild and a
whole run of both levels; the DRC deck sampled 310 of the top's 1,550
windows.

.. image:: pictures/top_final.png
   :width: 100%
