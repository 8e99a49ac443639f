Static IR drop: partition and top grids
=======================================

The partition's first whole sign-off run (see the record Partition: first
whole sign-off run) missed its 1.0% share of the static IR drop on both
rails, with 8.24 mV (1.18%) on VDD and 9.62 mV (1.37%) on VSS. This record
covers the grid changes in the partition and at the top that followed, and
the top's drop with the partitions' power counted.

Partition
---------

Both worst points lay inside the M6 corridor (y 33.984 to 68.032 um),
which holds no M6 of the partition. The cells there draw their current
from the M6 straps above and below the corridor, along the M5 straps
(0.12 um wide, 5.184 um pitch) and down the via stacks to the M2 and M1
rails. The current report of that run shows the M5 strap at x 34.75 um
carrying 0.19 mA where it leaves the last M6 strap. Summed along the strap
with the kit's M5 resistance, the drop to the point where its current
turns is about 7.2 mV of the 8.24 mV on VDD. The rails and stacks take the
rest. VSS was worse because its strap just above the corridor (y 67.896
to 68.184 um) overlapped the corridor by 0.15 um and was removed, so the
M5 straps had to bridge 42.9 um on VSS against 37.5 um on VDD. Outside
the corridor the worst drop was 4.5 mV (VDD) and 5.7 mV (VSS).

Two changes were made in the partition's grid. The M6 pitch is now derived
from the corridor, so that a strap pair stands 0.112 um clear of each edge
and six pitches (5.824 um each) apart, and both nets bridge 34.66 um. The
M5 straps are 0.216 um wide at the same pitch, which is the width of the
kit's wide power cut from M4 to M5. The stacks from M5 down to the rails
keep to three cuts across, because full-width stacks would block 0.198 um
of M3 under every strap at every rail. No M6 shape or via to M6 lies in the
corridor, and the CI floorplan check (``make check-floorplan-chan``)
passes with the corridor empty.

The partition was rebuilt with ``make final-chan THREADS=6`` and run once
with ``signoff run signoff/scdma_chan.toml --only power,ir,routing,drc,slack
-j 6``, with an output folder of its own.

::

   power   total          pass  32.67 mW on the run test=workload, mode func, corner TT
   ir      drop/VDD       pass  0.66157 % (at most 1), 4.63 mV at clkbuf_leaf_8__07266_ (27.864, 50.49)
   ir      drop/VSS       pass  0.68743 % (at most 1), 4.81 mV at clkbuf_leaf_8__07266_ (27.864, 50.22)
   ir      pending/*      fail  nothing fails under the pending row scdma_chan:ir: remove the row
   routing opens          pass  0 of 31540 signal nets open
   routing rules          pass  0 violations
   slack   setup/func/SS  pass  0.040987 ns (at least 0), u_decoder.u_input.head[62]$_DFF_P_/QN to u_decoder.u_branch.low_i_1[15]$_DFF_P_/D
   slack   hold/func/FF   pass  0.00904 ns (at least 0), u_regs.reg_rdata[25]$_SDFFE_PP0P_/QN to reg_wdata_q[21]$_DFF_P_/SI

The drop now meets the share on both rails. The ir check fails only on
its stale pending row. Outside the corridor the worst drop fell to 3.3 mV
(VDD) and 3.6 mV (VSS), and at the SRAM pins from 4.5 mV to 2.8 mV.

.. table:: Partition before and after

   ==============================  =====================  =====================
   figure                          0.12 um M5, M6 5.4 um  0.216 um M5, M6 5.824 um
   ==============================  =====================  =====================
   IR drop, VDD                    1.18% (8.24 mV)        0.66% (4.63 mV)
   IR drop, VSS                    1.37% (9.62 mV)        0.69% (4.81 mV)
   power (estimate)                32.75 mW               32.67 mW
   setup slack, SS                 +33.4 ps               +41.0 ps
   hold slack, FF                  +8.9 ps                +9.0 ps
   global route overflow           0                      0
   tightest global route area      99%                    102%
   router violations               0                      0
   DRC violations / stock markers  0 / 12,722             0 / 12,981
   M5 / M6 signal wire             18,205 / 6,839 um      18,220 / 6,336 um
   ==============================  =====================  =====================

The tightest area is the same gcell in both runs (49.0, 47.9 um, inside
the corridor), and detailed routing closed with no violation. Among the
stock markers, which sign-off does not judge, V4.M5.AUX.2 fell from 4,485
to 5 because the new M5 width matches the cut, while V2.M3.AUX.2 rose
from 2,186 to 6,609 and V5.M6.AUX.2 from 711 to 1,046.

Top
---

After the partition was rebuilt, the top was rebuilt with
``make final-top THREADS=6`` and run with ``signoff run
signoff/scdma_top.toml --only power,ir -j 6``. Sign-off counted each of the
eight partitions at 32.67 mW, the figure of the partition run above, for
267.05 mW in all.

::

   ir      drop/VDD       fail  2.2803 % (at most 1.5), 16 mV at u_chan2 (383.4, 189.44)
   ir      drop/VSS       fail  2.3006 % (at most 1.5), 16.1 mV at u_chan0 (75.816, 189.056)

The analysis draws each partition's current from one point on each
of its M6 straps, at the partition's centre line, so that current flows
along the M6 strap to the nearest M7 strap of its net and down through the
V6 cuts. With M7 straps every 10.8 um, which does not divide the column
pitch of 153.792 um, that distance differed from column to column, and the
drop followed it.

.. table:: Top drop at each partition with the first M7 grid

   =========  ================  =========  ================  =========
   column     VDD strap offset  VDD drop   VSS strap offset  VSS drop
   =========  ================  =========  ================  =========
   0          0.70 um           7.39 mV    4.70 um           16.10 mV
   1          1.89 um           11.32 mV   3.51 um           14.86 mV
   2          4.48 um           15.96 mV   0.92 um           8.20 mV
   3          3.73 um           15.17 mV   1.67 um           10.69 mV
   =========  ================  =========  ================  =========

The top's M7 straps now stand in VSS and VDD pairs, 0.096 um apart, with
the pitch set to the column pitch divided by the nearest whole number of
10.8 um pitches (14, so 10.985 um). A pair stands on every partition's
centre line, 0.32 um from it for each net, and all eight partitions see
the same grid. The first build of this grid left one M3 gcell edge over
capacity at the end of global routing, with its tightest area in the band
at x 382 to 384 um, under the pair on the centre line of column 2. There
the stacks from the band's rails to the two straps of a pair, 15 cuts
across each, stood side by side. The band's stacks now keep to four cuts
across. Global routing then ends with no overflow, and its first routes
overflow 1,143 tracks where the first grid's overflowed 1,601.

::

   ir      drop/VDD       pass  0.64757 % (at most 1.5), 4.53 mV at u_chan0 (75.816, 189.44)
   ir      drop/VSS       pass  0.84529 % (at most 1.5), 5.92 mV at u_chan3 (537.192, 189.056)

Column 0 reads 4.53 mV on both nets and the other columns 5.90 to 5.92 mV
on VSS, with 4.53 mV on VDD. The cause of that difference was not traced.
The band's own worst drop is 2.50 mV (VDD) and 2.76 mV (VSS).

.. table:: Top before and after

   ==============================  ===================  ===================
   figure                          M7 every 10.8 um     M7 pairs, 10.985 um
   ==============================  ===================  ===================
   IR drop, VDD                    2.28% (16.0 mV)      0.65% (4.53 mV)
   IR drop, VSS                    2.30% (16.1 mV)      0.85% (5.92 mV)
   power (estimate)                267.05 mW            267.04 mW
   setup slack, SS (flow)          not kept             +89.7 ps
   hold slack, SS / FF (flow)      not kept             +32.3 / +11.9 ps
   global route overflow           0                    0
   router violations               0                    0
   ==============================  ===================  ===================

With both levels, the drop is 1.31% on VDD and 1.53% on VSS against the
2.5% limit of the specification (section Power).

Not checked
-----------

- On the partition only power, ir, routing, drc and slack were run. The
  grid, LVS, placement, macro, clock and electrical checks were not rerun
  on the new grid. The analysis reported every shape of both nets
  connected. The DRC deck ran on 36 of the die's 165 windows.
- On the top only power and ir were run. Routing, DRC, LVS, the grid check,
  slack and flat timing were not run on the new top grid. The router
  finished with no violation. The top's flow timing before the grid change
  was not kept.
- Every drop rests on the SRAM power that the specification assumes (3 mW
  for each 256x64 and 2 mW for each 128x64 macro) and on activity from a
  run without cell delays, so all figures here are estimates.
- The top's figure measures the analysis's model of a partition, a single
  current at the middle of each M6 strap. The spread of the current over
  all V6 cuts of a partition is not modelled, and the top's figure after
  the change depends on the M7 pairs standing on the partitions' centre
  lines.
- The partition's ir check stays FAIL until its pending row is removed.
