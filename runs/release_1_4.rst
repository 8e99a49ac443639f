Release 1.4
===========

Release 1.4 adds STATUS bit 7 to each channel, set by any drop since the
last STATUS read and shown exactly once around a read, and reads IDENTITY as
0x5CD70104 (interface description, Channel registers and Contention). It
is made on release 1.3's routed databases of both levels with release 1.3's
spare cells and new wires alone (plan: "Metal-only ECO"; build ``eco2``).
No cell is added, removed, moved or resized at either level, fill included,
and only M2, V1, V2, M3, V3 and M4 change.

The release run is that of ``make signoff-eco2 SIGNOFF_ARGS=--release`` on
a fresh clone of commit ``de8727c`` with an empty build folder and the lock
folder in place beside it, at 8 threads on this machine, from 22 December
07:27 to 09:02 UTC. ``signoff lock`` printed LOCK PASS before the first
step. The run built release 1.0's levels and release 1.3's, which give the
pins and the start of the ECO and of the frozen checks, then both eco2
levels, and gave SIGNOFF PASS at ``scdma_chan_eco2`` (30 checks) and
``scdma_top_eco2`` (31 checks) with the release bars, the lock, frozen,
goals and record checks passing, and every project check of ``make
eco2-checks`` passing. The eco2 DEFs (sha256 ``dc84db74d64f0465`` and
``b95f37646bf5f960``) are byte-identical to those of the whole run on the
working build that wrote the record rows, and the clone's tree stayed
clean.

The change
----------

The patch ``eco/status_bit7.patch`` adds the register ``drop_seen`` to
``chan_regs``, with its synchronous reset from the partition's reset
register, and bit 7 of the STATUS read value. The defines give IDENTITY
0x5CD70104. The model gains ``status_drop_seen`` and its tests, and the
bench patch ``tb/eco2_bench.patch`` checks the bit (verification plan,
section Release 1.4). The drop signals of the RTL are not nets of release
1.3's netlist, so the ECO reads twelve functions that are
(``flow/eco2/chan_nets.txt``), found by ``scripts/eco_nets.py`` against a
reference synthesis of the patched partition with the writer's nets kept by
name (``build/eco2/chan/nets.txt``). Every role had an exact net routed no
higher than M4; the nearest to each spare was taken.

.. table:: Partition: the new logic, the spare each gate took and its reach (ECO report ``build/eco2/chan/reports/eco2.rpt``; reach to the farthest pin of the nets it joins, centre to centre)

   ====================  ======  ============  ==========  ===========================================
   signal                cell    spare         reach (um)  inputs
   ====================  ======  ============  ==========  ===========================================
   ``ring_full``         INV     spare_09_1    7.5         ``_07921_`` (ring_full_n)
   ``chip_drop_cause``   AO22    spare_09_10   18.3        ``_07791_`` (accepting), ``ring_full``,
                                                           ``_07826_`` (settings_bad) twice
   ``short_or_queue``    AO22    spare_04_10   36.7        ``net1797`` (frame_start), ``_07690_``
                                                           (written_seen), ``_07301_`` (frame_end),
                                                           ``_07303_`` (record_push_n)
   ``no_drop``           AOI21   spare_09_7    21.9        ``net25`` (chip_valid), ``chip_drop_cause``,
                                                           ``short_or_queue``
   ``drop_seen_next``    AOI21   spare_12_7    29.0        ``no_drop``, ``kept_n``, ``net819``
                                                           (in_reset)
   ``drop_seen_n``       SDFHx1  spare_12_11   30.8        ``drop_seen_next``; clock
                                                           ``clknet_leaf_55_clk``; scan enable
                                                           ``scan_en_tree_1_141395``; SI ``_04954_``
   ``drop_seen``         INV     spare_12_2    4.1         ``drop_seen_n``
   ``kept_n``            OAI21   spare_12_8    28.2        ``_04951_`` (read_n), ``_20612_``
                                                           (status_n), ``drop_seen``
   ``shown_n``           NAND2   spare_12_5    31.2        ``_20593_`` (status), ``drop_seen``
   ``read_data_n``       INV     spare_12_1    32.4        ``_20654_`` (old D of ``reg_rdata[7]``)
   ``read_data``         OAI21   spare_16_8    32.4        ``net467`` (in_reset), ``shown_n``,
                                                           ``read_data_n``
   ====================  ======  ============  ==========  ===========================================

.. table:: Top: the new logic (ECO report ``build/eco2/top/reports/eco2.rpt``)

   =====================  =====  ===========  ==========  ===========================================
   signal                 cell   spare        reach (um)  inputs
   =====================  =====  ===========  ==========  ===========================================
   ``read_identity``      NOR2   spare_38_4   24.8        ``net3711`` (read_done_n), ``_03838_``
                                                          (identity_n)
   ``read_data_n``        NOR2   spare_40_4   24.8        ``_03818_`` (old D of ``bridge_rdata[2]``),
                                                          ``read_identity``
   ``read_data``          INV    spare_40_1   19.1        ``read_data_n``
   =====================  =====  ===========  ==========  ===========================================

The partition's spare register joins chain 0 at position 715 (from 0),
between ``u_drain.hold_full`` and ``u_drain.out_valid``, which share its
leaf ``clknet_leaf_55_clk`` of the free-running tree; the two links take
24.4 um of wire. ``make eco2-spares`` gives the spares taken and left by
group (``build/eco2/checks/spares_*.rst``): the partition keeps 319 of its
330 spares other than tie cells and the top 261 of its 264.

Routing and masks
-----------------

The ECO stage removes the wires of every net whose pins change and routes
them again: 32 nets in the partition (11 new, 4 spare tie nets, the clock
leaf, a scan-enable net and 15 nets of the logic) and 8 at the top. Each
was routed no higher than M4 in release 1.3, which the stage checks. The
incremental global route ran on M2 to M4.

The first route of the partition gave the detailed router the design's
full range, which it needs to reach the M5 port pins, and it drew 89 wire
and via entries on M5 (VIA45 and M5 jogs) for the new nets although their
guides stopped at M4; the top's first route drew 28. Routing the changed
nets first and without timing (``-first_nets``, ``-no_timing``), under
which the router keeps them to their guides' layers, left every shape from
V4 up as in release 1.3 at both levels, on the first try. The DEF
comparison of all wires and vias on M5 and above (NETS and SPECIALNETS)
found no difference, and the router ended with no violation.

.. table:: Nets routed again: layers of their wires in release 1.3 and 1.4 (final DEFs)

   =================================  ==============  ==============
   nets                               release 1.3     release 1.4
   =================================  ==============  ==============
   partition, 11 new ``eco2_*``       none            M1 to M4
   partition, 21 joined nets          M1 to M4        M1 to M4
   top, 3 new ``eco2_*``              none            M1 to M4
   top, 5 joined nets                 M1 to M4        M1 to M4
   =================================  ==============  ==============

.. table:: Masks changed against release 1.3 (``make eco2-masks``, GDS XOR by layer after flattening)

   ==========================  =====================================  =====================================
   level                       changed                                unchanged
   ==========================  =====================================  =====================================
   partition                   M2, V1, V2, M3, V3, M4                 every base layer, V0, M1, V4, M5, V5,
                                                                      M6 and the pin and label layers
   top                         M2, V1, V2, M3, V3, M4 (its own and    every base layer, V0, M1, V4 to M7
                               in the eight partitions)               and the pin and label layers
   ==========================  =====================================  =====================================

Lines of ``build/eco2/checks/masks_chan.rst`` (the partition; at the top
every figure is eight partitions' and the top's own, M4 68.8 um2 of XOR):

::

   layer   name  mask  old shapes  new shapes  XOR polygons  XOR area (um2)  result
   19/0    M1    yes   810030      810039      0             0.0000          unchanged
   20/0    M2    yes   347206      347259      156           1.2960          changed
   21/0    V1    yes   1238797     1238806     149           0.0483          changed
   30/0    M3    yes   237481      237780      214           4.4479          changed
   40/0    M4    yes   87426       87657       113           8.4506          changed
   45/0    V4    yes   18094       18094       0             0.0000          unchanged
   50/0    M5    yes   28156       28156       0             0.0000          unchanged
   masks to order  M2, V1, V2, M3, V3, M4

M1 gains nine shapes that coincide with existing ones (the XOR is empty),
so its mask does not change.

Timing
------

The ECO stage timed both modes at SS and FF after the route and would stop
on a miss; it did not repair. Its figures equal release 1.3's final
reports at both levels.

.. table:: Worst slack of each level, ECO stage against release 1.3's final report (ps)

   ===============  ================  ================  ================  ================
   level            setup SS, 1.3     setup SS, 1.4     hold FF, 1.3      hold FF, 1.4
   ===============  ================  ================  ================  ================
   partition        +22.8             +22.8             +11.6             +11.6
   top              +99.9             +99.9             +6.2              +6.2
   ===============  ================  ================  ================  ================

.. table:: Paths through the new logic, functional mode (``scripts/eco_paths.tcl`` on the final databases and SPEF)

   ========================================  =============  ============
   net or end point                          setup SS (ps)  hold FF (ps)
   ========================================  =============  ============
   partition, ``drop_seen_next`` (D)         +306.2         +51.0
   partition, ``drop_seen_n`` (QN, to SI)    +684.1         +33.1
   partition, ``read_data``                  +172.7         +61.8
   partition, ``reg_rdata[7]``/D, 1.3        +253.3         +32.2
   partition, ``reg_rdata[7]``/D, 1.4        +172.7         +61.8
   partition, ``u_drain.out_valid``/SI, 1.3  +809.4         +35.6
   partition, ``u_drain.out_valid``/SI, 1.4  +816.4         +33.1
   top, ``read_identity``                    +438.9         +93.9
   top, ``read_data`` (``bridge_rdata[2]``)  +372.8         +66.3
   ========================================  =============  ============

In shift mode the same paths have the same hold slack and 9 ns more setup.

.. table:: Sign-off and flat timing, release 1.3 against 1.4 (ps)

   ======================================  ==============  ==============
   figure                                  release 1.3     release 1.4
   ======================================  ==============  ==============
   partition setup at SS / hold at FF      +29.3 / +11.3   +29.3 / +11.3
   top setup at SS / hold at FF            +100.2 / +8.9   +100.2 / +8.9
   flat, all eight copies, setup / hold    +22.8 / +11.6   +22.8 / +11.6
   port budget in every context            holds           holds
   ======================================  ==============  ==============

Flat timing and the budget check are those of ``make eco2-checks``
(``build/eco2/top/reports/flat_*.rpt``, ``budget_check.rst``).

Scan
----

.. table:: Scan chains before and after (``make scan-sim-chan`` and ``make scan-sim-top``, 0 mismatches)

   ===============================  ==================  ==================
   chain                            release 1.3         release 1.4
   ===============================  ==================  ==================
   partition chain 0                3,353, inverts      3,354, no inversion
   partition chain 1                3,354               3,354
   top chains ``2n`` (n = 0 to 7)   3,353, inverts      3,354, no inversion
   top chains ``2n+1``              3,354               3,354
   top core and fabric chains       2,891 and 99        2,891 and 99
   ===============================  ==================  ==================

Picture
-------

.. image:: pictures/chan_eco2_region.png
   :width: 100%

The partition's changed region (``make eco2-picture``): the eleven spares
taken, in four groups, with the new nets' added wires on M2 (blue), M3
(green) and M4 (orange) and the rerouted nets paler.

Sign-off
--------

.. table:: Sign-off of release 1.4 (release run; the whole ``--record`` run gave the same figures)

   ============================  ===========================  ===========================
   figure                        ``scdma_chan_eco2``          ``scdma_top_eco2``
   ============================  ===========================  ===========================
   verdict                       PASS, 30 checks              PASS, 31 checks
   frozen                        base layers, ports, pins,    the same
                                 pin order, outline, M5 to
                                 M9 and V4 to V8: 0 changes
   power (goal 31.0 / 254.0)     29.802 mW (1.3: 29.800)      244.33 mW (1.3: 244.31)
   cell area (equal to 1.3)      4,337.9 um2                  2,059.6 um2
   static IR drop, VDD / VSS     0.62% / 0.62%                1.21% / 1.14%
   bench, gate-level runs        15 of 15, 24 of 24           16 of 16, 24 of 24
   coverage, lines / branches    99.7% / 98.9%                99.8% / 99.1%
   mutants, all / control        30 of 30 / 20 of 20          29 of 30 / 17 of 20
   equiv, rtl                    pass, pass                   pass, pass
   DRC, LVS, routing             pass                         pass
   ============================  ===========================  ===========================

::

   PASS  frozen       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS scdma_chan_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       15 of 15 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS scdma_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Coverage leaves the same lines and branches uncovered as release 1.3's
(``chan_lane.v`` and ``dec_packer.v``), so every new line is covered. No
mutant of either draw fell in the new lines; the top's survivors are 2, 99,
100 and 108, as in release 1.3. The bench's bit-7 checks were seen to fail
on every fault planted in the new logic (verification plan, section Release
1.4). The project's equivalence job proved the partition's ECO netlist
equal to the patched RTL (``make eco2-equiv-chan``, the spare register
renamed as the patched synthesis names it), and ``make eco2-checks``
passed: flat timing, budget, scan shift of both levels, four-state check,
chip-feed latency, SLVT share, hold buffers (669 and 98, as in release
1.3), spares and masks.

Earlier builds
--------------

The earlier releases were built again from a fresh clone of commit
``63bb1e0`` (the release commit less its sign-off record rows, with the same
flow, sources and scripts) at 8 threads, 22 December 07:10 to 07:34 UTC:
``make eco1``, ``make g1200`` and ``make lp``. Every final DEF equals the one
recorded in run record release_1_3, so the changes of this release leave
releases 1.0 to 1.3 as they were.

.. table:: Final DEFs of the earlier builds (sha256, first 16 digits)

   ======================  ================  ==========================
   build                   sha256            against run record
   ======================  ================  ==========================
   1.0 partition           8885d50c83c66416  equal (release_1_3)
   1.0 top                 0f756c7065e4798d  equal
   1.1 partition           878b93eba77c9a2c  equal
   1.1 top                 0f756c7065e4798d  equal (1.0's top)
   1.2 grade partition     dde373f7d24e532d  equal
   1.2 grade top           46eb63b8fb725e99  equal
   1.3 partition           71d17205fd21273a  equal
   1.3 top                 dd06128808da1b68  equal
   ======================  ================  ==========================

Findings of release 1.3's record
--------------------------------

Two findings of the release 1.3 run record were analysed for release 1.4,
without a design change and without a sign-off run. Everything below was
read from the release run's sign-off output of ``scdma_top_lp`` (IR
reports, current reports, power table and activity), from release 1.1's
sign-off of ``scdma_top_eco1`` in the release run of 1.2.1, from the final
DEFs and netlists of ``build/lp/top`` and ``build/eco1/top``, from the
clock tree stage's logs of both tops, and from the kit's LEF, RC settings
and TT libraries. Two scripts were written for it,
``scripts/ir_cluster.py`` and ``scripts/clock_gate_payback.py``. Their
commands are at the end of each section.

Static drop at the band's clock buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's IR reports of the top (``ir/VDD.log`` and ``ir/VSS.log``):

::

   release 1.3, VDD
   Worstcase IR drop: 8.48e-03 V
   Percentage drop  : 1.21 %
   release 1.3, VSS
   Worstcase IR drop: 7.96e-03 V
   Percentage drop  : 1.14 %
   release 1.1, VDD
   Worstcase IR drop: 5.83e-03 V
   Percentage drop  : 0.83 %
   release 1.1, VSS
   Worstcase IR drop: 5.34e-03 V
   Percentage drop  : 0.76 %

Release 1.1's worst point was a partition's current point (``u_chan3``,
5.83 mV), and its band reached 5.55 mV on VDD. In release 1.3 the
partitions draw less (worst 5.41 mV at ``u_chan3``) and the worst point of
both nets is in the band, on the row at y 126.09 um (VDD rail 126.09, VSS
rail 126.36) between the VDD stacks at x 379.408 and 390.270 um.

The band has no straps of its own below M7. Its M1 and M2 rails (0.018 um
each, tied by a cut array along their whole length) carry the current
sideways to the nearest M7 strap of their net, and a stack from M2 to M7
takes it up at every crossing. The straps are 0.544 um wide in VSS and
VDD pairs every 10.862 um, so a cell is at most about 5.4 um from a stack
of its net. Each stack has two cuts on V2, V3, V4 and V6 and one on V5,
39.0 ohm by the kit's cut resistances. The grid script is the same in
both releases and the DEFs hold the same grid (2,664 VDD and 2,719 VSS
stacks).

The cause is the current drawn on that one rail segment. Eight clock tree
buffers sit side by side within 10.3 um of the row: the level-10 buffer
``clkbuf_10_6__f_clk_tree1916``, its branch buffer
``clkbuf_leaf_34_clk_tree1916`` (seven leaf buffers and two gates behind
it), five BUFx12f leaf buffers of 24 flops each, and one BUFx4. They draw
142.5 uA of the segment's 152.2 uA, against 3.2 uA on an average segment
of the band. The rows around them have free sites, so the placement of the
tree, not a lack of room, put them together. The sign-off's current report
gives 93.8 and 102.1 uA through the two stacks. Of the 8.48 mV, 3.75 mV is
already lost at the node beside the stack at x 379.408 and 4.73 mV more
along the rail to the point. Release 1.1 had three BUFx8 leaf buffers
(44.6 uA) on the same segment and 3.84 mV at the same point.

.. table:: Release 1.1 against release 1.3 at the top (sign-off figures; buffers from the final DEFs)

   =============================================  =======================  =======================
   figure                                         release 1.1              release 1.3
   =============================================  =======================  =======================
   worst drop, VDD (level)                        5.83 mV, ``u_chan3``     8.48 mV, band
   worst drop, VSS (level)                        5.34 mV, band            7.96 mV, band
   worst drop in the band, VDD                    5.55 mV at x 123.1 um    8.48 mV at x 385.5 um
   drop at x 385.5, y 126.09 um (VDD)             3.84 mV                  8.48 mV
   current of that rail segment                   58.3 uA                  152.2 uA
   of which clock buffers                         44.6 uA (3 BUFx8)        142.5 uA (7 BUFx12f,
                                                                           1 BUFx4)
   current through its two stacks                 61.8 and 52.2 uA         93.8 and 102.1 uA
   drop in the stack, then along the rail         2.58 + 1.27 mV           3.75 + 4.73 mV
   most current on one segment of the band        100.1 uA                 152.2 uA
   tree buffers, BUFx8 / 12f / 16f / 4            100 / 61 / 28 / 18       21 / 121 / 21 / 12
   tree buffers on the rows at y 115.56, 126.09   102 of 207               120 of 175
   tree levels, leaf buffers (tree stage log)     12, 132                  13, 105
   current of a leaf buffer with 22 to 24 flops   14.0 to 15.2 uA (BUFx8)  17.6 to 17.9 uA (BUFx12f)
   =============================================  =======================  =======================

The tree puts most of its band buffers on two rows, the ones with rails at
y 115.83 and 126.09 um (VDD) and 115.56 and 126.36 um (VSS), in both
releases. Every one of the eight segments with the most current lies on
those rails, and 82 to 95% of their current is clock buffers. Release 1.3's
tree has fewer buffers but twice as many BUFx12f, each leaf drawing about
20% more than release 1.1's BUFx8 leaves, and its branch and leaf buffers
near x 385 um ended up on one segment. Why the tree builder chose BUFx12f
leaves this time was not traced.

What a later base-layer build would change was estimated with a model of
the studied rail: a line of the rail's resistance, a stack of 39.0 ohm at
each M7 crossing, the M7 straps held at the supply as the sign-off's
analysis holds them, and each cell's sign-off power drawn at its centre.
With the wires' own 27.9 ohm/um the model gives 10.40 mV at the point,
because the sign-off's solver also carries current along the rail through
its M1 to M2 cut edges. One factor on the rail resistance, fitted to the
sign-off's voltages on the same rail (0.724, so 20.2 ohm/um), brings the
model to 8.53 mV at the point, 0.050 mV rms and 0.383 mV at most off over
the rail's 8,779 nodes. The factor fitted on the other rails studied was
0.76 to 0.78.

.. table:: Peak drop between the two stacks by the rail model (estimates; VDD rail y 126.09, VSS rail y 126.36 um)

   ===================================================  =========  =========  ==============================
   change                                               VDD (mV)   VSS (mV)   note
   ===================================================  =========  =========  ==============================
   as built                                             8.53       7.96       sign-off 8.48 and 7.96
   the segment's clock buffers drawing nothing          1.70       1.57       the other cells alone
   one clock buffer left, each other on a rail of its   3.50       3.23       those rails reach 1.92 and
   own at the same x                                                          2.28 mV
   the clock buffers beside the nearer stack            4.18       4.29
   one strap of the net more, midway                    4.08       4.10
   M7 pairs at half the pitch (5.431 um) over the band  3.75       3.77       worst of the whole band
   V5 of two cuts in every stack (33.1 ohm)             7.98       7.47
   ===================================================  =========  =========  ==============================

Spreading the tree buffers does most for the fewest changes. One buffer to
a rail segment takes this point to 3.50 mV (0.50%) and the second cluster
(x 129.6 to 140.4 um, y 115.83 um, four BUFx12f and a BUFx16f, 5.83 mV in
the sign-off) to 3.09 mV by the same model. The band's worst would then be
set by the next segments, with three or four BUFx12f each and 4.7 to 5.2
mV, unless they are spread too. Smaller leaves help less: with release
1.1's 14.5 uA for each of the five BUFx12f leaves of 24 flops, the point
would reach about 7.8 mV, scaled in proportion from the first two rows of
the table. M7 pairs at half the pitch give 3.75 to 3.83 mV over the whole
band, but double the band's stacks (now 2,664 for VDD and 2,719 for VSS),
where full-width stacks once overflowed M3 (run record Static IR drop:
partition and top grids), and would also change the current points of the
partitions. A second V5 cut gains about 0.5 mV. A smaller cluster size
changes where the tree builder puts its buffers, which the model cannot
foresee, so it was not estimated.

The script lists the current of every rail segment between stacks, the
cells on the worst one, the clock buffers within two rails of it and the
changes above, for the worst node of a net or for ``--point X Y``. It
fails on an unreadable DEF, report or table line (tried once on a cut
strap line of a DEF copy and once on a truncated current report).

.. code-block:: sh

   P=$FLOW_HOME/platforms/asap7
   python3 scripts/ir_cluster.py --def build/lp/top/6_final.def \
     --signoff build/signoff/scdma_top_lp --net VDD \
     --lef $P/lef/asap7_tech_1x_201209.lef $P/lef/asap7sc7p5t_28_R_1x_220121a.lef \
       $P/lef/asap7sc7p5t_28_L_1x_220121a.lef $P/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
       $P/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef build/lp/handoff/scdma_chan/scdma_chan.lef \
       $P/lef/fakeram_256x64.lef $P/lef/fakeregfile_128x64.lef \
     --rc $P/setRC.tcl

Release 1.1's figures come from the same command on
``build/eco1/top/6_final.def``, its partition LEF in
``build/eco1/handoff`` and its sign-off folder ``scdma_top_eco1``, with
``--point 385.506 126.09`` for the point of release 1.3. Each run takes
under a minute.

Inferred clock gates at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis inferred 93 gates at the top. In the final database they are
ICGx4 (78), ICGx5 (14) and ICGx3 (1), all of the L threshold, since the
flow's repair resized them, and each drives 4 to 11 flops with no tree. A
gate pays when the clock power it saves on its flops exceeds its own
power, its enable logic and the load of its clock pin on the tree. All
figures below are the sign-off's, at TT on the workload.

.. table:: Figures the payback rests on (release 1.3 sign-off; per toggle, and in uW at 1.0 GHz)

   ================================================  ======================  ===========================
   figure                                            value                   from
   ================================================  ======================  ===========================
   flop clock pin, internal power                    0.577 fJ, 1.155 uW      line fit over 2,999 flops
                                                                             against their clock toggle
                                                                             rate, 0.073 uW rms
   clock net switching for one flop pin              0.150 fJ, 0.300 uW      median of 89 leaf buffers
                                                                             that drive flops alone
   leaf buffer internal power for one flop pin       0.111 fJ, 0.222 uW      same buffers
   gate internal and leakage power                   0.212 + 0.712 x share   fit over the 93 gates,
                                                     fJ, 0.424 + 1.424 x     0.035 fJ rms
                                                     share uW
   gate clock pin on the tree (2.272 fF and 0.136    0.590 fJ, 1.18 uW       libraries, and wire from
   fF wire, against 0.477 fF of a flop)                                      the leaf switching
   enable logic that serves the gates alone          0.0003 fJ a gate        6 cells in all
   ================================================  ======================  ===========================

The share is the fraction of clock cycles that a gate passes, from its
output's toggle rate against its clock pin's. The enables are almost free
at the top. Only six cells serve the enables alone, and every other enable
comes from logic or a buffer that also feeds other cells. A gate
at share ``a`` costs 1.604 + 1.424 a uW and saves 1.455 (1 − a) uW on each
flop, so the least count is (1.604 + 1.424 a) / (1.455 (1 − a)), rounded
up. A tree that also sheds a leaf buffer's share for every pin taken off it
would add 0.222 uW to both sides.

.. table:: Least flops for a gate to pay at the top (1.0 GHz clock)

   ======================  ========  ==============  ===========  =========================
   share of cycles passed  gate      saved a flop    least flops  least flops, leaf share
                           (uW)      (uW)                         counted
   ======================  ========  ==============  ===========  =========================
   0.00                    1.604     1.455           2            2
   0.25                    1.960     1.091           2            2
   0.50                    2.316     0.727           4            3
   0.75                    2.672     0.364           8            5
   0.90                    2.885     0.145           20           9
   0.95                    2.957     0.073           41           11
   0.99                    3.014     0.015           208          14
   ======================  ========  ==============  ===========  =========================

The tree that sheds pins alone is the one that matches the two sign-offs.
Against release 1.1 it expects the flops to fall by 0.151 mW, the tree by
0.182 mW and the gates to add 0.394 mW, and the sign-offs show 0.142,
0.164 and 0.423 mW. Counting a leaf buffer's share as well would expect
the tree to fall by 0.375 mW, which the rebuilt tree did not do.

.. table:: The 93 gates by the share of cycles they pass (tree that sheds pins alone)

   ============  =====  =====  ============  ===========  =============  ==========  ==========
   share         gates  flops  flops a gate  below least  below, leaf    gates (mW)  saved (mW)
                                                          share counted
   ============  =====  =====  ============  ===========  =============  ==========  ==========
   0.00 to 0.05  12     105    4 to 11       0            0              0.0134      0.1001
   0.05 to 0.50  3      32     10 to 11      0            0              0.0054      0.0423
   0.90 to 0.95  36     396    11            36           0              0.1063      0.0384
   0.95 to 1.00  42     461    10 to 11      42           42             0.1256      0.0091
   all           93     994                  78           42             0.2508      0.1899
   ============  =====  =====  ============  ===========  =============  ==========  ==========

78 of the 93 gates fall below the least count, every gate whose share is
0.909 or more, and none of those with a share of 0.091 or less. The gates
below serve the data registers of the arbiter's input stations and of the
far relays (``main_data``, ``spare_data``) and ``spare_beat``, whose
enables are asserted in 91 to 100% of the workload's cycles. They cost
0.232 mW to save 0.048 mW, so leaving them ungated would give back about
0.18 mW of the top's power. The 15 that pay (bridge, frame timing, the
arbiter's ``grant`` and ``low_word``) save 0.142 mW for 0.019 mW. The
gates below drive 10 or 11 flops, as do most of those that pay, so a count
alone cannot tell them apart. A
later build needs the enables' activity, or a list of the registers to
leave ungated, to choose which gates to infer.

The script checks each gate's clock pin and output against the netlist and
fails on a gate output that is not a flop's clock pin, a missing activity
line or a library without the cells (tried once with the activity line of
``clockgate$_7.GCLK`` removed and once without the L library).

.. code-block:: sh

   P=$FLOW_HOME/platforms/asap7
   python3 scripts/clock_gate_payback.py --signoff build/signoff/scdma_top_lp \
     --before build/signoff/scdma_top_eco1 --netlist build/lp/top/6_final.v \
     --lef $P/lef/asap7sc7p5t_28_R_1x_220121a.lef $P/lef/asap7sc7p5t_28_L_1x_220121a.lef \
       $P/lef/asap7sc7p5t_28_SL_1x_220121a.lef $P/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
       build/lp/handoff/scdma_chan/scdma_chan.lef $P/lef/fakeram_256x64.lef $P/lef/fakeregfile_128x64.lef \
     --liberty $P/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
       $P/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib

What the analysis did not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No sign-off, IR analysis or layout was run on any changed grid,
  placement or tree. Every figure of the change table is the rail model's,
  an estimate. The model takes one rail alone and one fitted factor, so its
  figures for other rails use the studied rail's factor.
- Where the tree builder puts its buffers, and why it chose BUFx12f leaves
  in release 1.3, was not traced. The tree buffers were counted by row
  from the DEFs only.
- The routing cost of more stacks or straps in the band was not checked,
  nor the effect of extra M7 straps on the partitions' current points.
- The gates' figures rest on the workload's activity from a run without
  cell delays, at TT, as in the sign-off. The tree's saving per flop was
  not measured gate by gate. It was judged by the sum over all gates
  against the two sign-offs, which agree to within 0.06 mW.
- The gates studied are the resized ICGx3, x4 and x5 cells of the final
  database, not the ICGx2 that synthesis inferred.
- Every IR figure rests on the SRAM power that the specification assumes,
  as in every release. Release 1.1's figures come from its sign-off in the
  release run of 1.2.1.
- The run record Static IR drop: partition and top grids gives the top's
  M7 pair pitch as 10.985 um. The built grid of both releases has
  10.862 um (14 pairs to a column of 152.064 um, as the floorplan stage
  logs), so that figure is out of date.

What was not run
----------------

- The project's equivalence job ran on the partition's ECO netlist alone.
  The top's ECO netlist rests on the sign-off's ``equiv`` and ``rtl``
  checks of ``scdma_top_eco2``.
- The ECO needed no timing repair, so the rule that a repair may only take
  spares or reroute was not exercised; the stage would have stopped on a
  miss.
- The first route's M5 shapes were counted in the DEF (NETS and
  SPECIALNETS), not in a GDS; only the kept route was compared by GDS layer.
- The GDS comparison's deep-mode XOR was checked against KLayout's tiled
  flat XOR on two cases only.
- The bench drives no queue drop with its counter saturated, and the effect
  on bit 7 of a STATUS read abandoned by ``hresetn`` is neither specified
  nor tested.
- DRC is sampled by the sign-off command (36 of 165 windows in the
  partition). Power and IR drop are estimates on the SRAMs' assumed power.
- The IR and clock-gate findings were analysed without a changed layout;
  their figures for a later build are estimates.
