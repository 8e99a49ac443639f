Power and area recovery
=======================

Release 1.3 is a new base of release 1.1 at 1.0 GHz. The RTL (release 1.1's,
with the STATUS bit 0 patch), the constraints, the port budget as revised
once at 1.0, the hold margins of the specification, the uncertainties and
the 5% derates are those of release 1.1. Each level keeps release 1.1's
ports, pins, pin order and outline, and the partition keeps the places of
its four SRAMs, so the top's floorplan and the partition's abstract stay
valid. Inside those, the base is built anew: synthesis settings, scan
order, placement, clock tree and repair. The build is named ``lp`` (``make
lp``, folder ``build/lp``).

The release has three aims beside every target of release 1.1: less power
on the workload, less cell area, half the hold buffers of the partition,
and spare-cell groups in the base layers of both levels, so that a later
fix can be made in metal alone.

.. table:: Targets against release 1.1's sign-off (same workload and corner)

   ==============================  ============================  ============================
   figure                          partition                     top
   ==============================  ============================  ============================
   hold buffers                    at most 1,295 (1.1: 2,590)    at most 575 (1.1: 575)
   power on the workload           at most 31.0 mW (32.12)       at most 254.0 mW (262.72)
   cell area, spare cells in       at most 4,601 um2 (4,695.5)   at most 2,108.1 um2
   ==============================  ============================  ============================

The partition's power target takes 1.12 mW, 5.3%, off the 21.1 mW that is
not the fixed 11 mW which the sign-off adds for the four SRAMs (3 mW for
each 256x64 and 2 mW for the 128x64, as the specification assumes for IR
drop). The top's target leaves its own logic 6.0 mW beside eight partitions
at 31.0 mW (release 1.1: 5.8 mW).

This plan was written from release 1.1's sign-off (``make signoff-eco1`` in
the release run of 1.2.1, ``runs/release_1_2_1.rst``), from its final
databases, and from the first syntheses and trial layouts of the ``lp``
flow. The power, cell and area tables come from
``scripts/power_breakdown.py`` on that sign-off (``make lp-power-tables``
with ``POWER_SIGNOFF`` and ``POWER_BUILD`` naming the release run's
folders), the hold-buffer tables from ``scripts/hold_buffers.py`` and the
neighbour pairs and sample paths from ``scripts/hold_causes.tcl`` on the
final databases (``make lp-hold-causes``).

Where the power goes
--------------------

Of the partition's 21.1 mW, the four SRAMs take 13.98 mW. Their views give
each clock edge a fixed energy whatever the access (1.345 pJ a rising and a
falling edge of a 256x64), and the RTL clocks them every cycle, though the
chip SRAMs are enabled in only 6.5 to 7.1% of the cycles of the workload.
A clock gate ahead of an SRAM's clock pin would save most of that, but it
changes the netlist at the macro's pins, where the equivalence checks
compare it with the RTL, so it needs an RTL change and stays outside this
release. The standard cells take the other 7.14 mW, and the target asks
1.12 mW of it, about 16%.

.. table:: Partition power by kind (release 1.1 sign-off, TT, workload; mW)

   ===========================  ======
   kind                         power
   ===========================  ======
   internal                     18.48
   switching                    2.12
   leakage                      0.52
   sum over instances           21.11
   of which SRAM views          13.98
   of which flops               4.13
   of which clock tree          1.79
   of which other logic         1.22
   fixed SRAM figure            11.00
   power_mw                     32.11
   ===========================  ======

The flops' 4.13 mW is nearly all internal power at the clock pin. A flop on
a free-running clock takes about 1.2 uW, and one behind a clock gate 0.35
to 0.97 uW, by how often its gate opens. At the top all 2,999 flops run
free. 1,725 of the 6,707 flops run free,
and 1,567 of those have an enable that synthesis built as a multiplexer on
the D pin (register names ``$_DFFE_`` and ``$_SDFFE_``): together 1.84 mW.
The RTL's own 46 clock gates cover the rest.

.. table:: Partition flops by clock (release 1.1 sign-off; activity of each CLK pin)

   ================================  =====  =============  ==========  ============
   register kind                     flops  internal (mW)  total (mW)  uW per flop
   ================================  =====  =============  ==========  ============
   plain, free-running clock         91     0.112          0.113       1.25
   plain, behind an RTL clock gate   3,826  1.205          1.348       0.35
   enable, free-running clock        1,027  1.203          1.204       1.17
   enable, behind an RTL clock gate  1,008  0.576          0.598       0.59
   reset, free-running clock         67     0.080          0.081       1.21
   reset, behind an RTL clock gate   148    0.136          0.144       0.97
   reset and enable, free-running    540    0.640          0.645       1.19
   total                             6,707  3.952          4.133       0.62
   ================================  =====  =============  ==========  ============

The power by unit follows in section Results of the run record; every
unit's logic is a small share next to the flops and the clock tree.

Where the area goes
-------------------

.. table:: Partition cell area by class (release 1.1 sign-off; um2)

   ======================================  ======  ========
   class                                   cells   area
   ======================================  ======  ========
   flops (scan)                            6,707   2,444.9
   logic, buffers and inverters of         17,921  1,833.6
   synthesis
   hold buffers                            2,590   214.9
   repair buffers                          1,057   83.8
   clock tree buffers                      247     58.1
   scan-enable tree                        465     47.2
   clock gates                             46      13.0
   total                                   29,033  4,695.5
   ======================================  ======  ========

The enable multiplexers of the free-running flops sit in "other logic".
Synthesis of release 1.1's sources with inferred clock gates
(``ICGx2_ASAP7_75t_R``, the cell of the RTL's own gates), as the lp build
runs it, puts 271 gates on 2,484 register bits and goes from 24,845 cells
and 6,146.3 um2 to 21,576 cells and 5,913.7 um2 (SRAMs included), 232.6 um2
less (the synthesis logs of release 1.1 and of the lp build).

At the top, 3,535 repair buffers (most of them slew buffers of the band's
long nets) take 320.9 um2 of its 2,108.1 um2 and its 575 hold buffers
45.7 um2.

Hold buffers
------------

.. table:: Hold buffers by the endpoint that they serve (release 1.1 final netlists)

   ========================================  =========  =====
   endpoint                                  partition  top
   ========================================  =========  =====
   scan input (SI) of a flop                 1,982      197
   D pin of a flop                           307        231
   SRAM input                                82         0
   output port                               35         0
   gate input, endpoint further on           184        147
   total                                     2,590      575
   ========================================  =========  =====

Scan inputs take three quarters of the partition's hold buffers. The
chains were stitched by place after the first placement, before the clock
tree existed, so chain neighbours often hang on different branches of the
tree. Of 6,661 neighbour pairs, the 3,126 that share a leaf buffer need no
hold buffer at all. Of the pairs whose clock paths part four or five levels
above their flops, 80 to 100% needed one. A scan path is a clock-to-output
and a wire, about 40 ps at FF, against the SI pin's hold time (about
10 ps), the 8 ps hold uncertainty, the flow's 10 ps margin, and whatever
the capture clock arrives after the launch clock beyond the shared path.
The 5% derate on the unshared clock path and the tree's skew take that.

.. table:: Sample hold paths of release 1.1's partition (FF, function mode, three of each class drawn with seed 1; ps)

   =====  ============================================  ======  =======  ====  =====  ========  =======
   class  endpoint                                      launch  capture  CRPR  hold   buffers   slack
                                                        clock   clock           time            without
   =====  ============================================  ======  =======  ====  =====  ========  =======
   SI     ``u_decoder.u_output.g_word[26].stored[22]``  98.1    121.7    5.3   9.5    16.9      5.8
   SI     ``u_sequencer.next_code[52]``                 100.5   117.7    0.0   9.1    15.7      5.6
   SI     ``u_streams...staged.current[62]``            99.9    122.4    0.0   9.8    20.2      -1.5
   D      ``reg_wdata_q[5]``, from its port             100.7   113.6    0.0   7.6    45.4      -26.0
   D      ``lanes[0].u_lane.select[3]``                 99.5    121.0    0.0   8.1    11.6      19.7
   D      ``reg_addr_q[0]``, from its port              100.7   112.9    0.0   7.8    45.6      -15.4
   SRAM   ``u_ram2`` ``wd_in[21]``                      107.4   125.2    5.3   50.0   43.5      2.8
   SRAM   ``u_ram1`` ``addr_in[7]``                     100.9   129.9    9.7   50.0   32.2      2.3
   SRAM   ``u_ram2`` ``wd_in[56]``                      106.2   125.2    5.3   50.0   38.2      -6.6
   gate   ``u_ram0`` ``wd_in[47]``, behind a gate       106.2   130.0    14.7  50.0   13.5      6.0
   gate   ``u_ram1`` ``wd_in[25]``, behind a gate       106.6   129.9    14.7  50.0   13.4      7.1
   gate   ``u_decisions`` ``wdata_in[8]``               101.0   121.1    9.3   50.0   31.4      1.3
   port   ``dec_data[10]``                              96.0    119.1    5.3   30.0   16.1      9.9
   port   ``dec_data[20]``                              95.7    119.1    5.3   30.0   16.2      11.7
   port   ``dec_data[7]``                               97.5    119.1    5.3   30.0   16.2      9.7
   =====  ============================================  ======  =======  ====  =====  ========  =======

In the SI samples the capture clock comes 17 to 24 ps after the launch
clock and at most 5.3 ps of it is shared pessimism given back, which is the
skew between branches and the derate on the unshared path. Two of the D
samples are port registers, whose input paths carry the 20 ps port margin
of the flow. The SRAM samples, and the gate samples that lead to SRAM
inputs, carry the SRAMs' 50 ps hold time. The port samples carry the 30 ps
of the port's hold budget, and two of the three would stand at or just
under the flow's 10 ps margin without their buffer. The slack without
buffers is an estimate, since a removed buffer also takes its load off the
net. The hold time column gives the library's hold time or the port's
output delay.

At the top, hold repair on the global routes inserted 442 of the 575 hold
buffers for 13 ends that missed the 10 ps margin (log of the top's routing
stage of release 1.1). The repair pads by default every end near the
margin too, not only those that miss it.

Causes and fixes
----------------

.. table:: Causes, fixes and expected gains

   ====  =================================================  ===========================================================  ==============================================
   item  cause                                              fix                                                          gain expected
   ====  =================================================  ===========================================================  ==============================================
   1     1,567 enable flops on free-running clocks, with    clock gates inferred by synthesis from the register          about 1 mW of flop and clock-tree power in the
         their enables built as multiplexers                enables (``ICGx2_ASAP7_75t_R``); each gate's test enable     partition; about 230 um2 of logic; fewer cells
                                                            is joined to ``scan_en`` in the floorplan stage, so that     to place and route
                                                            every gate passes the clock in shift
   2     chains stitched by place, across clock branches    chains stitched again after the clock tree, in the order     nearly all 1,982 SI hold buffers of the
                                                            of a walk over the built tree that takes the nearest         partition and 197 of the top, about 160 um2
                                                            branch first; neighbours then share a leaf buffer or part    and 15 um2
                                                            low in the tree
   3     hold repair at the top pads ends that meet the     hold repair of the ends that miss the margin alone, at       most of the top's 442 route-stage buffers
         margin                                             every stage of the top, with the flow's margins unchanged
   4     no spare cells                                     spare-cell groups (section Spare cells)                      costs about 45 um2 in each level, leakage only
   ====  =================================================  ===========================================================  ==============================================

Item 1 puts 271 gates on 2,484 bits. Of the 1,567 enable flops that ran
free in release 1.1, 1,464 get a gate and 103 keep their multiplexer, and
the 1,008 enable flops behind an RTL gate get a second gate behind it
(flops by kind and clock of ``make lp-power-tables`` on release 1.1 and on
the lp build). The 1,464 flops at the 0.59 uW of release 1.1's gated
enable flops save about 0.9 mW, the leaf buffers that fed them lose part
of their load and activity, and the new gates take about 0.13 mW at the
0.49 uW of release 1.1's gates. The estimate is therefore about 1 mW, close
to the 1.12 mW asked, and the power of the first placed and routed build
decides. The hold buffers of item 2 draw only 0.08 mW in all, so item 2
gains area, not power.

The re-stitch keeps each chain's port bits, its length within one flop of
the other chain's, and the chain's polarity: the walk from a scan port to
the first or last stage passes only non-inverting buffers, so a repair's
inverter pair stays in place or drops out whole. Inferred gates put
registers behind branches that arrive later than the free clock's, which
is expected to add D-pin hold buffers between gated and free flops.

Item 3 is kept to the top. Tried in the partition, repair of misses alone
left 337 hold buffers but the worst hold fell from 10.1 ps on the global
routes to 0.6 ps after detailed routing (flow report of the trial), which
flat timing across the levels, 4 to 6 ps worse than a block alone, would
not leave met. The partition keeps the padding.

The SRAM-pin, port and port-register hold buffers rest on the SRAMs' hold
time and on the specification's margins, which stay as they are. Fixes 1
and 2 apply to the top as well, where synthesis puts 93 gates on 994 bits. The top's clock tree script builds its trees on the nets that it
names, so no tree is built behind the new gates. No inferred gate drives
more than 11 flops there, so each gate drives its flops itself; the sign-off
checks of clock slew and arrival judge that.

Together the fixes are expected to take the partition to about 31 mW,
under 4,450 um2 with the spare cells, and under 800 hold buffers, and the
top under its own 6.0 mW, 2,108.1 um2 and 575 hold buffers. The measured
figures, with the run that made each, are in the run record of release
1.3.

Spare cells
-----------

Each level gets spare-cell groups in its base layers, placed by the
placement stage after the incremental global placement and before
legalization (``flow/common/spares.tcl``). The stage reads the rows, the
fixed cells (taps, macros, partitions) and the placement blockages from the
database, and takes the free stretches of every row. Group centres are
chosen over sample points of those stretches (every fourth row, 2 um
apart): each new centre is the point farthest from the centres chosen so
far, until every sample point lies within the stage's radius of one (18 um
in the partition, 19 um at the top, so that every row point lies within
20 um of a placed group). Each group then sits side by side in one free
stretch of a row next to its centre, is placed as ``FIRM`` and marked
don't-touch, so that legalization moves the other cells around it and no
repair resizes or removes it.

Every group has a tie-low cell of its own, and every input of the group's
cells, flop clock pins included, is on that tie net, so the spares draw no
dynamic power. Outputs are left open. The spare flop is a scan flop
(``SDFHx1``), so that an ECO can join it to a chain, and it stays outside
the chains until then. Instances are named ``spare_NN_I`` (group NN, index
I, the tie cell first) and the tie net ``spare_NN_tie``.

.. table:: Spare-cell mixes

   =========  ======================================================================  =====
   level      cells of one group                                                      cells
   =========  ======================================================================  =====
   partition  TIELOx1, INVx2, INVx4, BUFx2, BUFx4, NAND2x1, NOR2x1, AOI21x1,          12
              OAI21x1, XOR2x1, AO22x1, SDFHx1
   top        in turn: TIELOx1, INVx2, BUFx4, NAND2x1, NOR2x1, SDFHx1; and            6, 7
              TIELOx1, INVx4, BUFx2, AOI21x1, OAI21x1, XOR2x1, AO22x1
   =========  ======================================================================  =====

The kit's cell library has no two-input multiplexer, so ``AO22x1`` with an
inverter on the select serves as one. The top's band, channels and margins
are long and narrow, so a 20 um reach takes about twice the groups of the
partition for under half its cells. Its groups are therefore smaller and
alternate their mix along the band, so that each kind of cell lies within
about 32 um rather than 20 um, and the spares come to more than 1% of the
top's cells. ``scripts/spare_table.py`` writes the table of every group
from the final DEF, with the reach of each kind and the spares' share of the
cells, checks that each group's inputs are on its tie net and its outputs
open, and fails if any row point lies more than 20 um from a group's centre
(``make lp-spares``). The integration notes say how a metal-only ECO uses
them.
