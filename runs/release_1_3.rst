Release 1.3
===========

Release 1.3 is a new base of release 1.1 at 1.0 GHz, built by
implementation alone for less power and area, half the partition's hold
buffers or fewer, and spare cells for metal-only ECOs (plan: "Power and area
recovery"; build ``lp``). The RTL, constraints, port budget, margins,
uncertainties and derates are release 1.1's, and so are the ports, pins,
pin order, outline and macro places of both levels.

The release run is that of ``make signoff-lp SIGNOFF_ARGS=--release`` on a
fresh clone of commit ``6af60fa`` with an empty build folder and the lock
folder in place beside it, at 8 threads on this machine, from 22 December
02:00 to 03:38 UTC. ``signoff lock`` printed LOCK PASS before the first
step. The run built release 1.0's levels and release 1.1's ECO, which give
the pins and the start of the frozen checks, then both lp levels, and gave
SIGNOFF PASS at ``scdma_chan_lp`` (30 checks) and ``scdma_top_lp`` (31
checks) with the release bars, the lock, goals and record checks passing,
and every project check of ``make lp-checks`` passing. The lp DEFs are
byte-identical to those of the whole run on the working build that wrote
the record rows.

Breakdown before
----------------

The plan tabulates release 1.1's power, cells and area by kind, unit and
class, its hold buffers by endpoint, and the causes read from chain
neighbours and sample paths (``make lp-power-tables`` and ``make
lp-hold-causes`` on release 1.1's sign-off and databases). In short, the
partition's 21.1 mW held 13.98 mW of SRAM clock energy that only an RTL
change could touch, 4.13 mW of flops, 1,725 of them on free-running clocks,
and 1.79 mW of clock tree; 1,982 of its 2,590 hold buffers served scan
inputs whose chain neighbours hung on different clock branches; and the
top's hold repair spent 442 of its 575 hold buffers on 13 ends.

Causes, fixes and gains
-----------------------

Each fix was judged at global routing of the partition, one after the
other, on the lp flow with the later fixes left out (the settings of
``flow/lp/chan.tcl`` without ``scan_order`` and the spare cells, then
without the spare cells, in build folders of their own at 8 threads).
Power is only known from sign-off, which needs the whole run.

.. table:: Partition at global routing, fix by fix (the stage's reports; hold buffers by ``scripts/hold_buffers.py`` on the stage's netlist)

   =================================  ===========  =========  ==============  ============  ==========  ============
   build                              design area  hold bufs  SI hold bufs    wire (um)     setup (ps)  hold (ps)
   =================================  ===========  =========  ==============  ============  ==========  ============
   release 1.1                        7,139        2,590      1,982           184,493       +29.9       +11.0
   1: inferred clock gates            6,909        2,675      2,117           172,800       +25.4       +10.6
   2: and chains along the tree       6,748        696        15              178,781       +27.8       +11.7
   4: and spare cells (lp)            6,782        669        21              178,692       +17.6       +11.2
   =================================  ===========  =========  ==============  ============  ==========  ============

The design area is the stage's own report (um2, SRAMs and taps in), the
wire the global router's total. The clock gates took 230 um2 out: 271 gates replaced the
enable multiplexers of 2,484 register bits, and the repair that followed
had less to buffer. They added SI hold buffers, since the gated registers
hang on more branches. Stitching the chains again along the built tree
took them to 15 and cost 6,000 um of wire, the scan paths now running
between leaf groups. The spare cells add 360 cells and 43.3 um2. Setup at
global routing fell to +17.6 ps with the spare groups in the rows; after
detailed routing and extraction the sign-off reads +29.3 ps.

At the top, fix 3 was judged on trial builds of the whole top flow with
the lp partition's views: with fixes 1 and 2 and the default hold repair,
the repair on the global routes inserted 736 hold buffers for 22 ends under
the margin and the top ended with 795; repairing the misses alone, it
inserted 16 and the top ended with 100, with its hold at FF at +10.5 ps in
the flow's final report. The released top has 98 hold buffers and +8.9 ps
of hold at sign-off. In the partition, repair of misses alone left 337
hold buffers but a worst hold of 0.6 ps after detailed routing in its
trial, so the partition keeps the padding (design review, L2).

Before and after
----------------

Release 1.1's figures are those of its sign-off in the release run of
1.2.1; release 1.3's those of the whole run of ``make signoff-lp
SIGNOFF_ARGS=--record`` on the working build of commit ``764120a`` (the
flow of the release commit), which the release run repeated figure for
figure.

.. table:: Power on the workload (sign-off, TT; mW)

   ===========================  ===========  ==========  ==========  ==========
   kind                         1.1 chan     1.3 chan    1.1 top     1.3 top
   ===========================  ===========  ==========  ==========  ==========
   power_mw                     32.11        29.80       262.72      244.31
   internal                     18.48        16.46       4.38        4.36
   switching                    2.12         1.81        1.42        1.55
   leakage                      0.52         0.52        0.003       0.004
   sequential                   4.13         2.16        3.43        3.29
   clock tree and gates         1.79         1.60        2.09        2.35
   combinational                1.22         1.07        0.28        0.27
   SRAM views (partition)       13.98        13.98
   top's own logic                                       5.80        5.91
   ===========================  ===========  ==========  ==========  ==========

.. table:: Partition power by unit (sign-off; gates without a unit in their name attributed by fan-out; mW)

   ====================  =======  =======
   unit                  1.1      1.3
   ====================  =======  =======
   despread lanes        2.234    1.793
   control               1.276    0.250
   chip store            0.246    0.017
   registers and bridge  0.200    0.000
   decoder other         0.176    0.055
   branch metrics        0.144    0.143
   trace-back            0.124    0.055
   ACS                   0.123    0.102
   port registers        0.085    0.086
   clock gates           0.022    0.205
   clock tree            1.764    1.397
   hold buffers          0.080    0.028
   repair buffers        0.326    0.349
   shared                0.341    0.346
   SRAM macros           13.975   13.975
   ====================  =======  =======

Enable flops behind the new gates draw 0.14 uW each (0.59 uW behind the
RTL's gates and 1.17 uW on the free clock in 1.1), and the flops in all
2.16 mW against 4.13 mW. 5,438 flops sit behind one gate and 1,008 behind
two, and 249 still run free (``make lp-power-tables``, flops by the clock
gates on their path).

At the top the new gates cost more than they saved in power: 93 gates
draw 0.42 mW, the flops save 0.14 mW and the clock tree 0.16 mW, so the
top's own logic takes 5.91 mW against 5.80 mW. In area they pay: the
top's other logic falls from 454.7 to 397.9 um2 with the spare gates in
it, and the gates take 28.7 um2 (``make lp-power-tables``, cell classes). The top's power goal holds
through the partitions.

.. table:: Hold buffers by the endpoint they serve (``make lp-hold-buffers``)

   ============  ========  ========  ========  ========
   endpoint      1.1 chan  1.3 chan  1.1 top   1.3 top
   ============  ========  ========  ========  ========
   SI            1,982     21        197       9
   D             307       426       231       68
   SRAM          82        48        0         0
   output port   35        40        0         0
   gate          184       134       147       21
   total         2,590     669       575       98
   goal                    1,295               575
   ============  ========  ========  ========  ========

In the partition 6,278 of 6,690 chain neighbour pairs now share a leaf
buffer, against 3,126 of 6,661 in 1.1, and 11 pairs need hold buffers
(``make lp-hold-causes``, scan pairs). D-pin hold buffers rose by 119
between gated and free registers, as the plan expected.

.. table:: Cells, area, wires and clock tree (sign-off)

   ==============================  ==========  ==========  ==========  ==========
   figure                          1.1 chan    1.3 chan    1.1 top     1.3 top
   ==============================  ==========  ==========  ==========  ==========
   cell area (um2)                 4,695.5     4,337.9     2,108.1     2,059.6
   goal (um2)                                  4,601                   2,108.1
   synthesized cells               24,841      21,572      9,451       9,217
   placed cells                    29,033      24,139      13,952      13,416
   spare cells (groups)                        360 (30)                312 (48)
   utilization                     53.9%       51.2%
   wire length (um)                131,225     129,067     199,990     197,690
   vias                            266,279     229,547     147,883     139,671
   clock gates                     46          317         0           93
   clock latency at SS (ps)        199         229         501         524
   clock skew (ps)                 17.3        28.7        26.6        18.3
   clock slew, worst (ps)          32.1        32.0        26.3        49.0
   setup at SS (ps)                +46.1       +29.3       +101.7      +100.2
   hold at FF (ps)                 +9.3        +11.3       +9.2        +8.9
   static IR drop, worst           0.67%       0.62%       0.83%       1.21%
   ==============================  ==========  ==========  ==========  ==========

The partition's worst setup path is now the add-compare-select loop
(``u_decoder.u_acs.metric[2][0]`` to ``metric[3][2]``, +29.3 ps), whose
registers sit behind the new gates and get their clock 30 ps later on
average; release 1.1's was in the branch metrics (+46.1 ps). Its worst hold
path runs from ``u_writer.pack[10]`` to ``u_write_buffer.data0[26]``
(+11.3 ps). The top's worst clock slew, 49.0 ps against the limit that the
clocks check holds, is at flops that an inferred gate drives without a
tree (design review, L13). The top's worst static drop moved from
``u_chan3`` to the clock buffers near x 385 um in the band
(``clkbuf_leaf_68_clk_tree1916``, 8.48 mV, 1.21% against 1.5%); the cause
was not analysed further.

Flat timing across both levels (``make lp-checks``) gives setup +22.8 ps
at SS and hold +11.6 ps at FF in all eight copies, in both modes, and the
released budget holds in every context (every outside part within its
budget, every slack through a port positive).

Spare cells
-----------

.. table:: Spare cells (``make lp-spares``, from the final DEFs)

   ==================================  =============  =============
   figure                              partition      top
   ==================================  =============  =============
   groups                              30             48
   cells                               360            312
   share of placed cells               1.49%          2.32%
   area (um2)                          43.3           35.7
   farthest row point from a group     18.04 um       19.01 um
   farthest from a group of each kind  18.04 um       30.5 to 32.3 um
   ==================================  =============  =============

Every group's inputs are on its own tie net and its outputs open, which the
script checks. The partition's groups hold the full mix; the top's
alternate two mixes along the band.

Pictures
--------

.. image:: pictures/chan_lp.png
   :width: 60%

.. image:: pictures/top_lp.png
   :width: 90%

Sign-off
--------

.. code-block:: text

   LOCK PASS
   SIGNOFF PASS scdma_chan_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS scdma_top_lp: 31 passed; not applicable: antenna, rebuilt, faults
   goals (partition): power_mw 29.8 (at most 31); cell_area_um2 4337.9 (at most 4601)
   goals (top): power_mw 244.31 (at most 254); cell_area_um2 2059.6 (at most 2108.1)
   mutants (top): 29 of 30 caught, 17 of 20 in control logic; survivors 2, 99, 100, 108
   budget_record: every outside part lies within its budget and every slack through a port is positive
   scan shift: PASS, 2 chains / PASS, 18 chains; own checks: all passed
   scdma_chan: 669 hold buffers; scdma_top: 98 hold buffers
   spare table: largest distance to a group centre 18.04 um (partition), 19.01 um (top)

Every check of both runs passed; not applicable were the antenna check
(the kit has no antenna rules), ``rebuilt`` (no committed view), ``faults``
(none listed) and, at the partition, ``levels`` (no hardened block inside).

Earlier builds
--------------

The release run built release 1.0's levels and release 1.1's ECO as the lp
build needs them, and then the 1200 MHz grade (``make g1200``), from the
same clone. Every DEF equals the one recorded for it in run record
release_1_2, so the changes of this release leave the earlier builds as
they were.

.. table:: Final DEFs of the release run (sha256, first 16 digits)

   ======================  ================  ==========================
   build                   sha256            against run record
   ======================  ================  ==========================
   1.0 partition           8885d50c83c66416  equal (release_1_2)
   1.0 top                 0f756c7065e4798d  equal
   1.1 partition           878b93eba77c9a2c  equal
   1.1 top                 0f756c7065e4798d  equal (1.0's top)
   1.2 grade partition     dde373f7d24e532d  equal
   1.2 grade top           46eb63b8fb725e99  equal
   1.3 partition           71d17205fd21273a  equal to the whole run's
   1.3 top                 dd06128808da1b68  equal to the whole run's
   ======================  ================  ==========================

``make pictures`` in the clone drew the 1.0 pictures with bytes other
than the committed ones, from the same layouts; they were left as
committed.

What was not run
----------------

- Power is known from sign-off alone; the fixes' power was not measured
  one by one.
- The top's hold repair of misses alone was judged on trial builds whose
  databases were not kept; their figures come from their logs.
- A metal-only ECO with the spare cells was not tried.
- The cause of the top's higher static drop near the band's clock buffers
  was not analysed.
- DRC is sampled by the sign-off command; SRAM timing, power and IR drop
  are estimates, as in every release.
