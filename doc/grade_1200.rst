1200 MHz speed grade
====================

The 1200 MHz grade is a second implementation of release 1.1 (the released
RTL with the STATUS bit 0 change of record "ECO 1: STATUS bit 0 from a
frame's first chip (release 1.1)") for a core clock of 1200 MHz (0.833 ns)
at SS, 0.63 V, 100 C, with hold checked at FF. Both levels are synthesized,
placed, clocked, routed and repaired anew at the new period. The outline,
pins, pin order, macro placement, layers and power grids are those of
release 1.0, and so is every requirement other than the core period.

The RTL is not changed, so the add-compare-select recursion still takes one
trellis step a cycle with no pipeline inside its loop, and the chip feed
keeps its four cycles. The speed comes from the cells. Every flop is LVT
(release 1.1 had 114 LVT flops of 6,707), and synthesis and timing repair
take each logic cell from RVT, LVT or SLVT by its timing, with SLVT held to
at most 32% of the cells at each level.

This plan was written before any run of the grade. Its figures come from
the runs of releases 1.0 and 1.1 and from the kit's Liberty views, each
table names its source, and a figure scaled to the new period or to new
cells is marked as an estimate. Timing through the SRAMs, power and IR
drop rest on typical-only SRAM views and are estimates as in the releases.

Cycle budget
------------

A register path at SS gets the period less the setup uncertainty (30 ps),
the capturing flop's setup time and the part of the clock tree that launch
and capture do not share. The data path and the launching clock are timed
5% late and the capturing clock 5% early (10% on the SRAMs, whose views are
typical only), and the shared part of the tree is given back.

.. table:: Worst register path of the partition (ps; sign-off of release 1.1, SS)

   ====================================  =======  ======================  =======================
   term                                  1.0 GHz  0.833 ns, same cells    0.833 ns, LVT capture
   ====================================  =======  ======================  =======================
   period                                1000     833                     833
   setup uncertainty                     -30      -30                     -30
   launch less capture clock             -9.3     -9.3                    -9.3
   library setup time of ``SDFHx1``      -35.6    -35.6                   -26.6
   left for clock-to-output and logic    925.1    758.1                   767.1
   data path of the worst path           879.0    879.0                   879.0
   slack                                 +46.1    -120.9                  -111.9
   ====================================  =======  ======================  =======================

The clock term is the launch at 212.0 ps less the capture at 175.4 ps less
27.3 ps of reconvergence pessimism. The LVT setup time of 26.6 ps is the
Liberty value at that path's slews (SS corner). At 0.833 ns a path between
LVT flops may therefore take about 767 ps from the launching clock pin to
the D pin as timed, or about 730 ps in the Liberty's own delays, if its
clock costs 9.3 ps as in 1.0.

The worst path, the same in 1.0, runs from
``u_decoder.u_branch.column_second_distance_5[1][2]`` to
``u_decoder.u_branch.metric_6[50]`` through 28 cells. Nine are RVT
(326.3 ps) and nineteen LVT (552.6 ps, the launching flop included). It
must lose 111.9 ps, 12.7% of its delay. At the Liberty ratios below, LVT
for the nine RVT cells saves about 72 ps, and SLVT for the LVT logic up to
80 ps more, so the cells alone close it only if about half of its LVT logic
becomes SLVT as well. Synthesis at the new period is expected to shorten it
too.

On the layout of release 1.1, 633 endpoints of the partition would miss
0.833 ns (each slack less 167 ps), with a total of -40.7 ns. At the top the
worst path of the core clock, ``mac_ready`` into
``u_mac_arbiter.mac_data[36]`` at +101.7 ps, would read -65.3 ps, 24% of
its 270.6 ps data path (section Top port paths).

.. table:: Register paths of release 1.1 that miss 0.833 ns (sign-off of release 1.1, partition, SS, slack less 167 ps)

   ======================  ======================================  =========  =====================
   from                    to                                      endpoints  worst at 0.833 ns
   ======================  ======================================  =========  =====================
   ``u_decoder.u_branch``  ``u_decoder.u_branch``                  177        -120.9 ps
   lanes                   ``u_drain``                             96         -116.9 ps
   ``u_decoder.u_branch``  ``u_decoder.u_acs``                     96         -115.7 ps
   ``u_decoder.u_acs``     ``u_decoder.u_acs``                     19         -109.7 ps
   ``u_decoder.u_input``   ``u_decoder.u_branch``                  27         -106.0 ps
   ``u_sequencer``         ``u_sequencer``                         34         -103.2 ps
   lanes                   lanes                                   86         -99.2 ps
   ``u_pass_ctrl``         its own registers, chip SRAM addresses  61         -66.0 ps
   smaller groups                                                  37         -90.7 ps
   ======================  ======================================  =========  =====================

Threshold voltages
------------------

Flops are LVT only. Synthesis may map a register to ``DFFHQNx1``, ``x2`` or
``x3`` in LVT alone, and the scan swap replaces each by its LVT scan twin
(``SDFHx1``, ``x2``, ``x3``). The LVT scan flop gives every path 25 ps of
clock-to-output and 12 ps of setup time back at SS. SLVT flops would give
about 18 ps more, but flops are nearly a quarter of the cells (6,707 of
29,033), an SLVT flop leaks ten times an LVT one, and a faster flop costs
hold buffers at FF. The core reset synchronizer's two flops with an
asynchronous clear (``DFFASRHQNx1``) are RVT in release 1.1. The grade
bars neither flavour of that cell, and synthesis takes the one that its
timing needs; they sit on the reset path, which has a full period.

Synthesis chooses logic among RVT, LVT and SLVT by its timing and weighs
leakage, so logic off the critical paths is expected to stay RVT. The
clock tree and the hold buffers take the cells that the tree builder and
hold repair choose. Release 1.1 took RVT for both (242 clock buffers and
2,590 hold buffers in the partition, 207 and 575 at the top, final
netlists of release 1.1).

.. table:: Cell delay (ps; Liberty, SS and FF corners, 20 ps input slew, 2.88 fF load, mean of rise and fall)

   ==============================  =====  =====  =====  =====  =====  =====
   cell and arc                    SS R   SS L   SS SL  FF R   FF L   FF SL
   ==============================  =====  =====  =====  =====  =====  =====
   ``INVx1``                       26.8   21.6   18.3   15.2   12.7   10.9
   ``NAND2x1``, A to Y             29.5   23.1   19.0   15.9   13.0   11.1
   ``BUFx2``                       36.4   28.4   23.6   19.9   16.4   14.3
   ``FAx1``, A to CON              52.8   40.4   32.8   26.0   21.4   18.4
   ``DFFHQNx1``, CLK to QN         95.1   70.9   56.6   46.2   37.4   31.8
   ``DFFHQNx1``, setup of D        16.2   12.2   8.1    9.9    4.2    4.7
   ``SDFHx1``, CLK to QN           97.6   72.6   58.0   47.3   38.2   32.5
   ``SDFHx1``, setup of D          36.1   23.8   20.0   17.1   12.5   11.3
   ``SDFHx1``, hold of D           1.3    1.0    6.2    0.7    5.0    6.1
   ``SDFHx1``, hold of SI          4.4    4.0    8.0    4.7    2.7    6.2
   ==============================  =====  =====  =====  =====  =====  =====

Setup and hold times are the larger of rise and fall with 20 ps on both
pins. At SS each step from RVT to LVT takes 19% to 24% off a logic cell's
delay, and each step from LVT to SLVT 15% to 19%. At FF the steps are
smaller (16% to 18%, and 13% to 15%).

.. table:: Cell leakage (pW; Liberty, TT corner at 0.7 V and 25 C, SS corner at 0.63 V and 100 C, without state condition)

   ============  =====  =====  ======  =====  ======  =======
   cell          TT R   TT L   TT SL   SS R   SS L    SS SL
   ============  =====  =====  ======  =====  ======  =======
   ``INVx1``     51     503    5,104   707    4,832   30,699
   ``NAND2x1``   91     853    8,539   1,020  7,241   46,289
   ``BUFx2``     136    1,342  13,615  1,886  12,892  82,089
   ``FAx1``      212    2,015  20,383  2,874  19,612  124,900
   ``SDFHx1``    271    2,605  26,414  3,713  25,336  161,624
   ============  =====  =====  ======  =====  ======  =======

Each step costs about ten times the leakage at TT, the corner at which the
sign-off computes power, and 6.3 to 7.1 times at SS.

``make g1200-slvt`` checks the SLVT share on each level's final netlist,
counting standard cells without taps, fillers and decaps. At 32% of the
counts of release 1.1 (29,033 in the partition and 13,952 at the top) the
budget is 9,290 and 4,464 cells. With the hold buffers that the next
section expects it becomes about 9,570 and 4,510 (estimate).

Hold at the fast corner
-----------------------

An LVT flop's output comes 9.1 ps sooner at FF than an RVT flop's
(``SDFHx1``, Liberty, FF corner), so every short path launched by one loses
that much hold slack. An LVT capturing flop also needs 4.3 ps more hold on
D and 2.0 ps less on SI. A path into a D pin therefore loses about 13.4 ps
against release 1.1, where 98% of the flops were RVT, and a scan path into
an SI pin about 7.1 ps. The hold margins stay at 10 ps, and at 20 ps on
paths from input ports (specification, section Partition clock).

.. table:: Hold slack of the partition's endpoints at FF (sign-off of release 1.1, functional mode)

   ================  =======  =======  ======
   slack             SI pins  D pins   all
   ================  =======  =======  ======
   below 15 ps       311      3        314
   below 20 ps       1,556    40       1,663
   below 25 ps       4,362    196      4,704
   endpoints in all  6,707    6,699    13,741
   ================  =======  =======  ======

Endpoints whose slack less the loss falls under the 10 ps margin number 780
SI pins and 119 D pins, about 900 in all (estimate). With a loss 2 to 3 ps
smaller or larger the count lies between 350 and 1,500. Each needs about
one ``BUFx2`` (17.6 ps at FF), so the partition is expected to carry about
3,500 hold buffers instead of 2,590. That is 3% more cells and about
70 um2 more cell area, which raises the frozen core's fill from 54.0% to
about 54.5% (estimate). The same count at the top gives about 136 more
than its 575 (between 60 and 213). A re-timing of the 1.1 partition at FF
with every RVT flop swapped for its LVT twin, made in the review of this
plan (design review, G9), measured a loss of 7.0 ps on SI pins and 5.4 to
11.4 ps on D pins, and put 707 endpoints under the margin, so the figures
above err on the high side. It also put 97 SRAM write-data pins under
15 ps, which the table leaves out.

The floorplan check holds the partition's fill between 50% and 56%. Release
1.1 fills 53.9% of the core, which leaves about 270 um2, or 5.8% of its
cell area, for what the grade adds: hold buffers, larger cells and any
growth that synthesis at the new period brings. The grade's synthesized
area is therefore read before placement (run record grade_1200).

RVT is preferred for hold buffers. A ``BUFx2`` in RVT gives 17.6 ps at FF
against 14.5 ps in LVT and 12.6 ps in SLVT (Liberty, 20 ps slew, 1.44 fF),
so fewer cells cover a shortfall, and it leaks a tenth of an LVT buffer.
Its delay at SS is 1.78 times that at FF against 1.69 in LVT, so where a
D-pin repair lands on a path that is also long at SS, an LVT buffer costs
about 5% less setup time for the same hold.

Port budgets
------------

A port's budget is the outside part of the period, counted from the mean
clock arrival at the partition's registers (specification, section Port
budgets). The grade keeps the top's wires and band registers, whose delays
do not scale with the period. Its first budget is therefore the latest
outside part that flat timing of release 1.1 found over the eight
instances at SS and FF plus 30 ps, and on the hold side the earliest less
30 ps, both rounded outward to 5 ps. A hold-side budget is never raised
above the one that it replaces, here release 1.0's, so the top never gets
less room on the hold side than before. The budget is revised
exactly once, from flat timing of the grade's own pair of layouts. Each
port is widened to its worst outside part there plus 30 ps where the first
budget leaves less, and its hold side is lowered likewise. No budget is
narrowed, so the top keeps at least the time that the first budget gave
it. The tables before and after the revision are kept in run record
grade_1200_budget.

The time left inside is 803 ps less the budget. It is compared with the
inside delay of release 1.1, taken for each pin and instance at SS as
970 ps less the outside part less the slack through the pin, the largest
over the bus. That delay includes the flop's clock-to-output or setup time,
which LVT flops shorten by 25 ps or 12 ps, and it was made without
pressure (every port had 168.7 ps of slack or more), so it overstates what
the grade needs.

.. table:: Port budgets, functional mode, late side (ps; flat timing of release 1.1)

   ================  =========  ===========  ============  ===========  ===========  ============
   port              1.0        1.1 latest   grade budget  inside left  1.1 inside   flag
                     budget     outside
   ================  =========  ===========  ============  ===========  ===========  ============
   ``chip_i``        505        357.9        390           413          241.9
   ``chip_q``        455        388.1        420           383          240.8
   ``chip_valid``    390        328.9        360           443          192.6
   ``dec_data``      490        226.3        260           543          263.6
   ``dec_last``      410        200.4        235           568          200.0
   ``dec_ready``     455        261.3        295           508          175.9
   ``dec_valid``     620        566.9        600           203          209.7        short 6.7
   ``frame_number``  475        417.1        450           353          205.4
   ``frame_start``   295        214.7        245           558          202.2
   ``reg_addr``      395        315.2        350           453          196.3
   ``reg_rdata``     395        267.7        300           503          228.4
   ``reg_read``      330        276.5        310           493          193.3
   ``reg_wdata``     385        313.4        345           458          198.0
   ``reg_write``     390        307.6        340           463          197.2
   ``rst_n``         435        300.1        335           468          179.8
   ``scan_in``       550        431.8        465           338          317.6        20.4 left
   ``scan_out``      600        562.9        595           208          254.2        short 46.2
   ================  =========  ===========  ============  ===========  ===========  ============

On the hold side the rule gives -50 ps for ``dec_data``, -45 ps for
``scan_in``, -25 ps for ``reg_rdata`` and ``scan_out``, -20 ps for
``dec_valid``, -15 ps for ``dec_last``, 0 ps for ``dec_ready``, -10 ps for
``chip_i``, ``frame_number``, ``reg_addr`` and ``reg_wdata``, and -5 ps for
the rest. In the shift mode ``scan_in`` gets 3,365 ps and ``scan_out``
3,495 ps, with over 6 ns of slack in release 1.1, and the other ports
their functional values. ``scan_en`` is held constant and keeps 700 ps.

The grade's constraints (``constraints/grade1200``) and its partition
sign-off configuration hold these values. A first draft of them took its
outside parts from flat-timing reports of an earlier top of release 1.0
(the after half of record "Port budget revision"), which left five late
budgets below the outside parts of release 1.1. It was corrected before
the grade's budget was checked (run record grade_1200).

``scan_out`` is driven by the last flop of a chain, in release 1.1
``u_decoder.u_acs.row_decision_3[1]`` for bit 1, and its path to the pin
took 254.2 ps. The grade must end each chain near its pin or buffer the
wire. ``dec_valid`` is a register output and is expected to close on the
LVT flop alone.

Top port paths
--------------

The top's port delays stay in picoseconds, so each port path loses 167 ps
inside. The time left is 803 ps less the outside delay, and the time that
release 1.1 used is 970 ps less the outside delay less the slack, which
holds the clock offset, the path, and the setup or clock-to-output time.

.. table:: Top port paths at 0.833 ns (ps; sign-off of release 1.1, top, SS, functional mode)

   ==========================================================  =======  ====  =========  ======  ======
   path                                                        outside  left  1.1 used   1.1     0.833
                                                                                         slack   margin
   ==========================================================  =======  ====  =========  ======  ======
   ``mac_ready`` to ``u_mac_arbiter.mac_data[36]``             500      303   368.3      +101.7  -65.3
   ``chip_i[2]`` to ``u_chip_feed.port_i[2]``                  400      403   413.0      +157.0  -10.0
   ``chip_q[6]`` to ``u_chip_feed.port_q[6]``                  400      403   390.8      +179.2  +12.2
   ``chip_valid`` to ``u_chip_feed.port_valid``                400      403   374.7      +195.3  +28.3
   ``chip_channel[1]`` to ``u_chip_feed.port_channel[1]``      400      403   336.0      +234.0  +67.0
   ``frame_strobe`` to ``u_frame_timing.strobe``               450      353   320.4      +199.6  +32.6
   ``u_mac_arbiter.mac_data[62]`` to ``mac_data[62]``          550      253   217.1      +202.9  +35.9
   ``u_mac_arbiter.mac_valid`` to ``mac_valid``                550      253   186.8      +233.2  +66.2
   ``u_mac_arbiter.mac_last`` to ``mac_last``                  550      253   181.9      +238.1  +71.1
   ==========================================================  =======  ====  =========  ======  ======

The port delays count from the reference that the constraints take at the
mean clock arrival. In the ``mac_ready`` path it is a band register clocked
at 537.1 ps as timed late, while ``u_mac_arbiter.mac_data[36]`` captures at
458.3 ps as timed early, so the clock takes 78.8 ps of the cycle. About
50 ps of that is the 5% derate on two branches of about 500 ps that share
only the root, and about 29 ps the offset between the two registers. The
port registers lie within 14.1 ps of their 501 ps mean at SS (sign-off
clocks check of release 1.1), against a limit that was 50 ps at 1 ns and
500 ps at 10 ns in the release runs and is expected at 42 ps at 0.833 ns
(estimate).

The 270.6 ps data path of ``mac_ready`` holds three RVT hold buffers
(94.7 ps at SS), yet the paths from ``mac_ready`` have at least +42.8 ps of
hold slack at FF against the 10 ps margin. The ``chip_i[2]`` path holds
eight, and ``chip_i`` has at least +58.1 ps (``chip_q`` +57.8 ps). The
reports do not show why repair left this much. The excess is worth about
58 ps at SS on ``mac_ready`` and 85 ps on ``chip_i``, and SLVT on the rest
of the ``mac_ready`` path, which fans out to the enables of the 64 data
registers, about 30 ps more. The grade's top is therefore read after its
clock tree stage for the hold slack of these paths.

These gains are not independent. Every picosecond taken off the
``mac_ready`` path at SS also comes off it at FF, by the cell's ratio of SS
to FF delay (1.78 for an RVT ``BUFx2``, about 2.1 to 2.3 for a change of
threshold voltage), and the path has only about 29 ps to 33 ps of hold
room above the margin at FF (28.5 ps once the LVT flop's larger hold time
is counted). Removing hold buffers and changing cells to SLVT therefore
draw on the same room, and together they gain between 51 ps and 75 ps at
SS, plus about 12 ps from the LVT flop's shorter setup time. The path's
margin at 0.833 ns lies between -2 ps and +22 ps (design review, G2). The
larger lever is the 78.8 ps that the clock takes from the cycle, which
depends on where the tree puts the ``mac_data`` registers against the
reference register.

Chip feed
---------

The chip feed carries the chips from the west edge to every partition in
four cycles, equal for all eight (specification, section Top level). The
cycles do not change with the period, but each stage's wire must fit in
one cycle. The stages are the port registers, the feed's two copies (one
for columns 0 and 1, one for columns 2 and 3) with the channel decode, the
column registers, and the partition's input register.

.. table:: Chip feed stages (positions from the layout of release 1.1, slack from its sign-off at SS)

   =====  =====================================  ================  ========  ===========
   stage  worst path                             length along      1.1       margin at
                                                 the band          slack     0.833 ns
   =====  =====================================  ================  ========  ===========
   1      ``chip_i`` pin to ``port_i``           68 to 122 um      +157.0    -10.0
   1      ``chip_valid`` pin to ``port_valid``   407 um            +195.3    +28.3
   2      ``port_channel`` to ``feed_valid``     up to 170 um      +353.8    +186.8
   3      east copy to column 2 and 3 registers  up to 364 um      +250.6    +83.6
   3      ``feed_valid`` to column registers     up to 208 um      +426.4    +259.4
   4      column register to partition pin       up to 104 um      \-        see budgets
   =====  =====================================  ================  ========  ===========

The die is 606.1 um wide with columns at a pitch of 152.064 um. The
longest register-to-register stage runs from the east copy (x 114 to
157 um) to the registers of column 3 (x 461 to 478 um), up to 364 um or 2.4
column pitches, and holds 83.6 ps at 0.833 ns. The paths from the port
registers to the copies (+589.8 ps) and from the west copy to columns 0
and 1 (+540.7 ps) are short. The longest wire of the feed is the input
``chip_valid``, whose port register the placer put at x 406.6 um. Stage 4
is the partition's ``chip_*`` input budget (section Port budgets). The
only stage short at 0.833 ns is stage 1 of ``chip_i``, which carries the
hold buffers of the previous section. Nothing in the top's placement keeps
the feed's port registers near the west edge, and the grade places the top
anew, so the places of ``u_chip_feed.port_*`` and the setup slack of stage
1 are read on the grade's top (design review, G4).

Power and IR drop
-----------------

Dynamic power rises by 1.2 times at the same activity per cycle, and
leakage with the LVT and SLVT share. The leakage estimate takes 6,707 LVT
flops, 32% of the cells in SLVT and the rest in RVT, with the average
leakage per cell of release 1.1 at TT (99 pW for RVT logic, 2.9 nW for an
LVT flop) scaled by the Liberty ratios above. TT is the corner at which the
sign-off computes power. The SRAMs' stated powers (3 mW for each 256x64
macro and 2 mW for each 128x64 macro) stay as the requirements give them.

.. table:: Power at TT on the workload (mW; sign-off of release 1.1, and estimate)

   ===============================================  ===========  ================
   part                                             release 1.1  grade, estimate
   ===============================================  ===========  ================
   partition, cells and SRAMs, dynamic              20.59        24.71
   partition, SRAM leakage                          0.52         0.52
   partition, standard-cell leakage                 0.007        0.11
   partition, stated SRAM power                     11.0         11.0
   partition in all                                 32.1         36.3
   top's own cells                                  5.8          7.0
   top with its eight partitions                    262.7        298
   ===============================================  ===========  ================

The standard-cell leakage grows about sixteenfold but stays near 0.3% of
the partition's power at TT. At SS the same cells would leak about 0.8 mW
in each partition (estimate), which the sign-off does not compute.

Static IR drop scales with the current. The estimate scales the drops of
release 1.1 by the ratio of the powers (1.13 at both levels), and the
bound by 1.2, as if the stated SRAM power rose with the clock too. The
closure pair's whole sign-off read 0.948% on the top's VSS (specification,
section Power), more than the 0.763% of the release run. Scaled from that
figure the top's VSS would be 1.07% (1.14% at the bound) and the total
1.82% (1.94%), still within the limits.

.. table:: Static IR drop, VDD and VSS (sign-off of release 1.1, and estimate)

   =========  =====  ================  ================  ================
   level      limit  release 1.1       grade, estimate   bound at 1.2
   =========  =====  ================  ================  ================
   partition  1.0%   0.634%, 0.666%    0.72%, 0.75%      0.76%, 0.80%
   top        1.5%   0.833%, 0.763%    0.94%, 0.86%      1.00%, 0.92%
   total      2.5%   1.467%, 1.429%    1.66%, 1.62%      1.76%, 1.72%
   =========  =====  ================  ================  ================

Testbench at the grade's period
-------------------------------

The testbench is locked for the grade and runs at the core period of the
design file, 0.833 ns, with ``hclk`` at 2.5 ns as before. Its
``registers`` run fails there and at any period but 1.0 ns (design
review, G1). It writes FRAME_CONFIG 12 ``clk`` cycles after ``rst_n``
rises, which at 0.833 ns is 3.7 to 3.9 ``hclk`` cycles, inside the 12
``hclk`` cycles in which the specification (section Resets) allows an
ERROR response. It also starts each STATUS bit 0 trial on every fifth
``clk`` cycle, which gives the bridge a constant latency only when
``hclk`` is exactly 2.5 ``clk`` cycles. At 0.833 ns the read reaches the
partition 8 to 11 cycles after the start, so the trials meant for one
distance from an event land on others. At every distance that was
measured the RTL returned the value that the interface specification
gives. The run therefore stands in ``tb/pending`` for both grade levels,
with the coverage check that needs it, and the grade is not signed off
while it stands. ``ready_low`` passes at 0.833 ns, but its read latency
varies by one cycle with the ``hclk`` phase there, so it passes by the
phase that the run happens to have.

Release 1.2.1 fixed the testbench, with no change to the grade's RTL,
constraints or layouts: its waits follow the clock in which the
specification states them, and its bridge trials start at one phase of the
two clocks (verification document, section "Release 1.2.1"). The grade's
sign-off then passed at both levels with the release bars, and
``tb/pending`` is empty (run record release_1_2_1).

Flow and sign-off settings
--------------------------

The grade's settings stand in one place and are read over those of the
levels. Its constraints differ from release 1.1 in the core period, in the
partition's port budgets, and at the top in the three bounds on the core
reset and the bridge crossings, which become 833 ps.

.. table:: Settings of the grade against release 1.1

   ==============================  =======================================  ===========================
   setting                         grade                                    release 1.1
   ==============================  =======================================  ===========================
   core period, both levels        833 ps (grade constraints)               1000 ps
   cell libraries                  RVT, LVT, SLVT                           RVT, LVT
   flops barred                    ``DFFHQNx*`` in RVT and SLVT, besides    the common list
                                   the common list
   synthesis effort                high                                     default
   scan twins                      LVT pairs only                           RVT and LVT pairs
   detailed routing tried from     -17 ps (2% of the period)                -20 ps
   fill at the top                 RVT, LVT and SLVT fillers                RVT and LVT fillers
   starting point                  release 1.1 sources, synthesized anew    1.0 database and the ECO
   core period in the design file  0.833 ns                                 1.0 ns
   partition pins                  copied from the 1.0 floorplan            placed by the floorplan
   ECO stage repairs below         10 ps setup, 5 ps hold                   0 ps
   ==============================  =======================================  ===========================

The grade is built in ``build/g1200``. ``make g1200`` builds both levels
to GDS with their hand-off views, ``make g1200-checks`` runs flat timing,
the budget check, the floorplan check and the project's own checks on
them, and ``make signoff-1200`` runs both and the sign-off command on each
level. Any level target can be built for the grade as
``make g1200-TARGET``. The sign-off configurations of the grade take its
locked limits, with a ``[frozen]`` table whose start is the release 1.0
layout of the same level and which keeps its ports, pins, pin order,
outline and macro placement. The sign-off command runs the testbench with
the core period of the design file, and its power check compares the
workload's period with the mode's, so the grade's design files are copies
of release 1.1's with the core clock at 0.833 ns.

The last three rows were added after the first trial placement and route
(run record grade_1200). The pin placer follows the netlist, so the
grade's new netlist moved 139 pins, and the floorplan now takes each pin's
layer and position from release 1.0's floorplan. The ECO stage of release
1.1 repairs only what misses, and the grade's top came out of routing with
-16.2 ps, which one round mended to +0.5 ps, so the grade asks the ECO
stage for 10 ps of setup and 5 ps of hold.

Risks
-----

The lanes take their chip words from three SRAMs and send their results to
the decoder over an M6 that has lost a third of its tracks, and the
grade's extra buffers add to that routing. A path that three different,
well-founded attempts do not close is listed with its best figure and
cause, and the grade is then not signed off.

.. table:: Known risks (figures at 0.833 ns on the layout of release 1.1)

   ==================================  ======================  ========================================
   risk                                figure                  step in the grade
   ==================================  ======================  ========================================
   branch-metric unit                  -120.9 ps               LVT and SLVT, synthesis effort high
   branch metrics into the ACS         -115.7 ps               the same
   add-compare-select loop             -109.7 ps               the same, loop kept at one step a cycle
   lanes into ``u_drain``              -116.9 ps               the same, M6 use read at global routing
   chip SRAM addresses                 -63.5 ps, estimate      the same, typical-only SRAM view
   ``scan_out`` and ``scan_in``        46.2 short, 20.4 left   chain ends placed near their pins
   ``dec_valid``                       6.7 ps short            LVT output flop
   ``mac_ready`` and ``chip_i``        -65.3 and -10.0 ps      hold buffers held to the margin, SLVT
   hold repair                         about 900 more buffers  RVT buffers, SLVT share checked
   ==================================  ======================  ========================================
