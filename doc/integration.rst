Integration
===========

zeunerite-scdma is handed over as the hardened partition ``scdma_chan`` and
the top level ``scdma_top``. The top places the partition eight times, in
two rows of four, and holds the register bridge, the chip feed, the
frame-timing broadcast and the MAC arbiter in the band between the rows.
The partition is closed once against one constraint set and placed
unchanged in all eight positions. The specification derives the outline, the
corridor, the clock trees and the grids (sections Floorplan, Clocking and
Power), and the interface description gives the ports, registers and
handshakes.

Every figure names the run that made it. The closure pair is the pair of
layouts on which the port budgets were revised once and which the whole
sign-off runs of both levels checked (run records closure_pair and
budget_revision). Figures with no other name come from the whole sign-off
of the closure pair at their level. A figure from a flow stage or from one
of the project's own checks names its make target, which ran on the
closure pair.

Partition outline and pins
--------------------------

.. table:: Partition outline

   ===============  ==================================================
   figure           value
   ===============  ==================================================
   die              141.264 x 100.980 um, aspect 1.40
   core             136.944 x 96.660 um, 2.16 um inside each edge
   utilization      53.9% after routing
   routing layers   M1 to M6, with one third of the M6 tracks left free
   signal pins      148, all on the south edge, on M3 and M5
   supply pins      VDD and VSS, 12 M6 straps each
   ===============  ==================================================

The partition is placed in R0 in the upper row and in MX in the lower row,
with the pin edge facing the band in both. Its x origin must lie on the
0.432 um grid, which keeps the pins on their M3 and M5 tracks, and its pin
edge on the 2.16 um row grid. An MX copy has its pins at the same x and in
the same order, facing north.

Pins alternate between M3 and M5 in pairs of 0.576 um, and an M3 pin and
an M5 pin stand at least 0.285 um apart, centre to centre, because the
router of the level above cannot reach two pins of different layers at the
same x (run "pins interleaved"). No pin lies within 6 um of a corner.

Each pin has an exit lane, 0.4 um deep from the pin edge, in which only
the pin's own wire runs. Inside that depth the partition blocks M3 and M5
but for a lane over each pin of that layer, with 72 nm of spacing on
either side, and closes M2, M4 and M6, so its own wire leaves each pin
straight and no via sits at a pin. The top reads the hand-off
abstract with each lane cut out of the obstructions and the lane's column
added to the pin. An abstract with the lanes merged into one obstruction
along the edge buried the pins, and the top's router left 16 shorts at
them (run record closure_pair).

.. list-table:: Pin groups on the south edge, west to east (hand-off LEF of the closure pair)
   :header-rows: 1

   * - group
     - pins
     - x (um)
     - first pin
     - last pin
   * - ``chip_*``, ``frame_*``, ``reg_*``, ``rst_n``, ``scan_*``
     - 112
     - 24.057 to 56.028
     - ``reg_wdata[11]``, M3
     - ``scan_in[1]``, M5
   * - ``clk``
     - 1
     - 70.620
     - ``clk``, M5
     -
   * - ``dec_*``
     - 35
     - 77.697 to 87.489
     - ``dec_data[20]``, M3
     - ``dec_valid``, M3

Each group starts on M3. Within a group the pins follow the order that the
pin placer chose, not the order of the bus bits, and the hand-off LEF gives
the place of each pin.

Placement in the top
--------------------

The top's die is 606.096 by 241.920 um. The band runs from y 105.840 to
136.080 um, and the channels between the partitions of a row are 10.8 um
wide, within the specification's limit of 12 um (``make floorplan-top``).
The channels and the margins hold no rows and carry wires only, because a
row shorter than 14 um gets no tap cells. The channel between the
second and third columns carries ``clk``, ``rst_n`` and ``frame_strobe``
down from the north edge.

.. table:: Partitions in the top (closure pair, ``make floorplan-top``)

   ===========  =====  ======  ================  =========  ====================
   instance     row    orient  origin (um)       registers  ``scan_in``, ``scan_out`` bits
   ===========  =====  ======  ================  =========  ====================
   ``u_chan0``  upper  R0      4.320, 136.080    0x1000     1:0
   ``u_chan1``  upper  R0      156.384, 136.080  0x1100     3:2
   ``u_chan2``  upper  R0      308.448, 136.080  0x1200     5:4
   ``u_chan3``  upper  R0      460.512, 136.080  0x1300     7:6
   ``u_chan4``  lower  MX      4.320, 4.860      0x1400     9:8
   ``u_chan5``  lower  MX      156.384, 4.860    0x1500     11:10
   ``u_chan6``  lower  MX      308.448, 4.860    0x1600     13:12
   ``u_chan7``  lower  MX      460.512, 4.860    0x1700     15:14
   ===========  =====  ======  ================  =========  ====================

Copy ``u_chan<n>`` serves channel ``n``. It takes the chips with
``chip_channel`` equal to ``n``, is enabled by bit ``n`` of
CHANNEL_ENABLE, and its packets leave with ``n`` in bits 34:32 of their
first beat on ``mac_data``.

M6 corridor
-----------

The partition leaves one third of its M6 tracks to the level above, as one
horizontal band across the full width, for a neighbour's MAC-side bus. The
band holds no signal, clock or supply shape of the partition, whose M5
straps carry the supply underneath.

.. table:: M6 corridor (closure pair, ``make check-floorplan-chan``, ``make floorplan-top``)

   =========================  ======================================
   frame                      y (um)
   =========================  ======================================
   partition                  33.600 to 67.264, 526 of 1,577 tracks
   upper row of the top, R0   169.680 to 203.344
   lower row of the top, MX   38.576 to 72.240
   =========================  ======================================

The corridor is centred and lies at the same height within the outline,
to 0.12 um, in either orientation. Inside the outline the level above may
route on M6 within the corridor and on M7 and above anywhere. Layers M1 to
M5 belong to the partition, and a wire in the corridor enters and leaves at
the east or west edge or changes to M7. The hand-off LEF has no M6
obstruction in the corridor and carries the M1 to M5 shapes of the
partition as obstructions over the whole outline. The top's grid has no
M6, and its only shapes in the corridors are signal wires.

Clocks
------

``clk`` enters the partition on M5 at x 70.620 um, at the middle of the
south edge. The tree reaches the registers, and each of the five clock pins
of the four SRAMs through a separate leaf buffer beside the nearest
register leaf. The Liberty views carry the resulting insertion delay.

.. table:: ``clk`` at the partition's registers, from its pin

   ==============================================  ========  ========  ========
   figure                                          SS        TT        FF
   ==============================================  ========  ========  ========
   mean insertion delay                            199.1 ps  141.2 ps  109.7 ps
   largest offset of a port register from it       9.9 ps    7.7 ps    8.1 ps
   ==============================================  ========  ========  ========

The partition has 136 port registers. Its skew is 17.3 ps and its clock
slew at most 32.1 ps at TT.

The top's tree counts the insertion delay of each partition from its
timing view and clocks the partition pins early by about that much. In the
top's clock tree stage (``make cts-top``) the partition pins are clocked at
a mean of 390.7 ps and the band's registers at 574.1 ps at SS, 183 ps
apart, and at 228.7 ps and 329.2 ps at FF, 101 ps apart.

At the top, ``clk`` enters on M5 at the middle of the north edge
(x 303.08 um) and ``hclk`` on M4 at the east edge (y 118.86 um). The top's
constraints give both clocks their period at the pin and no source
latency. The level above must count the insertion delay in the table below.
The two clocks are asynchronous and meet only in the register bridge's
synchronizers.

.. table:: Clocks of the top

   ========  ==========  ==========  =============  ===================  =====================
   clock     functional  scan shift  uncertainty    mean arrival at the  port registers from
                                     setup / hold   registers, SS / TT   the mean, SS
                                                    / FF
   ========  ==========  ==========  =============  ===================  =====================
   ``clk``   1.0 ns      10 ns       30 / 8 ps      507 / 365 / 285 ps   4.6 ps
   ``hclk``  2.5 ns      10 ns       75 / 8 ps      105 / 75 / 59 ps     0.7 ps
   ========  ==========  ==========  =============  ===================  =====================

Resets
------

Each clock domain has an active-low reset, which may assert
asynchronously. Functional flops use synchronous reset, because no ASAP7
scan flop has an asynchronous one, and a reset reaches them on a clock
edge.

.. table:: Resets

   ===========================  ========  ===============================  =====================  ===================
   reset                        clock     assertion                        release                shortest pulse
   ===========================  ========  ===============================  =====================  ===================
   ``rst_n``, top, north edge   ``clk``   through a two-flop synchronizer  on a ``clk`` edge,     16 ``clk`` cycles
                                          with asynchronous clear and      behind the
                                          two plain flops                  synchronizer
   ``hresetn``, top, east edge  ``hclk``  at the next ``hclk`` edge, with  with the pin, which    3 rising ``hclk``
                                          no synchronizer; transfers and   AHB-Lite releases on   edges
                                          requests stop at the fall        an ``hclk`` edge
   ``rst_n``, partition         ``clk``   synchronous, from the top's      synchronous
                                          synchronizer, registered once
                                          more in the band
   ===========================  ========  ===============================  =====================  ===================

A reset of the core domain (``rst_n``) resets the partitions, the chip
feed, the frame-timing unit, the arbiter and the core side of the bridge.
Frames in flight are lost, ``mac_valid`` stays low and chips are ignored.
The frame counter is invalid until software writes FRAME_LOAD again and a
strobe takes it. The fabric side answers each access with ERROR until the
core is out of reset, and an access that starts within 12 ``hclk`` cycles
after ``rst_n`` rises may get either ERROR or OKAY.

A reset of the fabric domain (``hresetn``) resets the AHB-Lite side of the
bridge and abandons an access in flight, though a write that the core has
already seen takes effect. From the fall of the pin the bridge takes no
transfer and raises no request, so a write whose request has not risen has
no effect, whatever the master drives on ``hwdata`` during the reset.
``hreadyout`` is high while ``hresetn`` is low, and the first access to a
register afterwards waits with ``hreadyout`` low until 32 ``hclk`` cycles
have passed. A transfer that gets ERROR gets it at once. The specification,
section Resets, gives what each reset alone does in full.

The fall of ``hresetn`` is asynchronous to ``hclk``. A fall at least 64.1
ps before an ``hclk`` edge at the pins (SS; 21.5 ps at FF) surely keeps the
request from rising at that edge. After a later fall a request that rises
at the edge carries the HWDATA that the bridge sampled there, so the master
must hold HWDATA for 144 ps after the fall at the pin (SS; 73 ps at FF).
The ECO stage of release 1.5 measures these figures on the routed top
(``build/eco3/top/reports/eco3.rpt``). For a master whose data
register resets with ``hresetn``, its reset-to-output delay and the board
must give this time.

After a reset, software writes each channel's FRAME_CONFIG, then
CHANNEL_ENABLE, then FRAME_LOAD. The FRAME_LOAD write must end its data
phase at least 40 ``clk`` cycles before the strobe that is to take it.

Scan
----

Scan is full scan, one clock a chain. In the shift mode ``scan_en`` is
high, both clocks run at 10 ns and the clock gates are open. Each stage is
an SDFH flop, whose only output inverts, and a chain of odd length inverts
the shifted data once. The reset synchronizers and the first stages of the
clock-domain synchronizers are outside the chains. The top's scan ports
lie on its west edge. In release 1.5 the bridge takes ``hresetn`` as its
reset, and the fabric reset synchronizer's two flops stay in the layout
with no load. Test patterns must be made again for release 1.5, with
``hresetn`` free in capture so that the new gates on it are tested.

.. table:: Scan chains (closure pair, ``make scan-sim-chan``, ``make scan-sim-top``)

   ==========  ========================  ========  =====  =======
   top bit     chain                     clock     flops  inverts
   ==========  ========================  ========  =====  =======
   ``2n``      bit 0 of ``u_chan<n>``    ``clk``   3,353  once
   ``2n+1``    bit 1 of ``u_chan<n>``    ``clk``   3,354  no
   ``16``      the top's core chain      ``clk``   2,891  once
   ``17``      the top's fabric chain    ``hclk``  99     once
   ==========  ========================  ========  =====  =======

The top bit is the same in ``scan_in`` and ``scan_out``. The chains are
stitched by location after placement. In the partition and
in the top, ``scan_en`` reaches the flops through a buffer tree of three
stages with at most 16 loads a buffer. It has no timed path in either mode,
since both hold it constant.

Power
-----

Each level has a grid of its own. The partition's supply pins are its M6
straps, 0.288 um wide, in VSS and VDD pairs at a pitch of 5.760 um for each
net, and none lies in the corridor. The level above crosses them with M7
straps and joins them through V6 cuts at a pitch of 0.34 um, because the
default via arrays stand closer than the kit's deck allows. The top's M7
straps come in VSS and VDD pairs, 0.544 um wide at a pitch of 10.862 um,
with one pair on the centre line of each partition, and all eight
partitions see the same grid. They run over the whole die and are the top's
supply pins.

The drop in a partition adds to the drop in the top, because the
partition's current flows through the top's straps. The specification's
limit of 2.5% on each rail is therefore shared between the levels.

.. table:: Static IR drop on each rail (estimates)

   =========  ======  ======  ======  ==================================
   level      share   VDD     VSS     run
   =========  ======  ======  ======  ==================================
   partition  1.0%    0.634%  0.665%  whole sign-off of the closure pair
   top        1.5%    0.833%  0.948%  whole sign-off of the closure pair
   both       2.5%    1.467%  1.613%
   =========  ======  ======  ======  ==================================

The analysis of each level is static and takes ideal supplies at the pins
of that level. At the top each partition draws its 32.1 mW from one point
on each of its M6 straps, on its centre line. A drop in the chip's grid above
the top's M7 pins is in neither share. The two levels together leave 1.033%
of the limit on VDD and 0.887% on VSS. The top with its eight partitions
takes 262.9 mW at TT on the testbench's workload run.

Port budgets
------------

Each partition input goes to a register after at most a buffer, and each
output comes from a register. The delays count from the mean arrival of
``clk`` at the partition's rising-edge registers at each corner, with SRAMs
and clock gates left out. A ``BUFx4_ASAP7_75t_R`` drives each input and
each output sees 4 fF.

.. table:: Partition port budgets, min / max (ps)

   ================  ===  ====  =============  =============  ===========  ===========
   port              dir  bits  first budget   first budget   revised      revised
                                functional     scan shift     functional   scan shift
   ================  ===  ====  =============  =============  ===========  ===========
   ``clk``           in   1     clock, 1.0 ns  clock, 10 ns
   ``rst_n``         in   1     0 / 700        0 / 7,000      -5 / 435     -5 / 435
   ``chip_valid``    in   1     0 / 700        0 / 7,000      -5 / 390     -5 / 390
   ``chip_i``        in   8     0 / 700        0 / 7,000      -5 / 505     -5 / 505
   ``chip_q``        in   8     0 / 700        0 / 7,000      -5 / 455     -5 / 455
   ``frame_start``   in   1     0 / 700        0 / 7,000      -5 / 295     -5 / 295
   ``frame_number``  in   16    0 / 700        0 / 7,000      -5 / 475     -5 / 475
   ``reg_write``     in   1     0 / 700        0 / 7,000      -5 / 390     -5 / 390
   ``reg_read``      in   1     0 / 700        0 / 7,000      -5 / 330     -5 / 330
   ``reg_addr``      in   6     0 / 700        0 / 7,000      -5 / 395     -5 / 395
   ``reg_wdata``     in   32    0 / 700        0 / 7,000      -10 / 385    -10 / 385
   ``reg_rdata``     out  32    0 / 700        0 / 7,000      -10 / 395    -10 / 395
   ``dec_valid``     out  1     0 / 700        0 / 7,000      -15 / 620    -15 / 620
   ``dec_data``      out  32    0 / 700        0 / 7,000      -30 / 490    -30 / 490
   ``dec_last``      out  1     0 / 700        0 / 7,000      -15 / 410    -15 / 410
   ``dec_ready``     in   1     0 / 700        0 / 7,000      0 / 455      0 / 455
   ``scan_en``       in   1     0 / 700        0 / 7,000      0 / 700      0 / 7,000
   ``scan_in``       in   2     0 / 700        0 / 7,000      -40 / 550    -40 / 3,450
   ``scan_out``      out  2     0 / 700        0 / 7,000      -25 / 600    -25 / 3,500
   ================  ===  ====  =============  =============  ===========  ===========

The first budget gave the outside 70% of the period on every port. It was
revised exactly once, from flat timing of both levels (run record
budget_revision), and the specification derives the margin (section Port
budgets). Both modes' constraints of the partition and its sign-off
configuration hold the revised budget. ``scan_en`` carries a delay but no
timed path, and keeps its first budget. Bits 11, 15 and 24 to 31 of
``reg_wdata`` drive nothing inside the partition, because FRAME_CONFIG has
no field there.

In flat timing of the closure pair (``make flat-timing``) every port's
outside part lies within its revised budget in all eight positions, both
modes and both corners, and ``make budget-check`` fails if one does not.
The closest is ``scan_out`` in the functional mode, 581.8 ps against 600 ps
(``u_chan2``). The least setup slack through a partition port over all
eight positions is 169.7 ps at SS (``scan_out``, ``u_chan2``), and the
least hold slack 50.7 ps at FF (``reg_rdata``, ``u_chan7``).

The top's budgets count from the mean arrival of their clock at the top's
registers, with the same driver and load. The functional ports keep their
budgets in the shift mode.

.. list-table:: Top port budgets (ps)
   :header-rows: 1

   * - ports
     - edge
     - dir
     - clock
     - functional min / max
     - scan shift min / max
   * - ``chip_valid``, ``chip_channel``, ``chip_i``, ``chip_q``
     - west
     - in
     - ``clk``
     - 0 / 400
     - 0 / 400
   * - ``frame_strobe``
     - north
     - in
     - ``clk``
     - 0 / 450
     - 0 / 450
   * - ``mac_ready``
     - east
     - in
     - ``clk``
     - 0 / 500
     - 0 / 500
   * - ``mac_valid``, ``mac_data``, ``mac_last``
     - east
     - out
     - ``clk``
     - 0 / 550
     - 0 / 550
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``, ``hresetn``
     - east
     - in
     - ``hclk``
     - 0 / 1,000
     - 0 / 1,000
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - east
     - out
     - ``hclk``
     - 0 / 1,200
     - 0 / 1,200
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - west
     - in, out
     - ``clk``
     - 0 / 100
     - 0 / 3,000
   * - ``scan_in[17]``, ``scan_out[17]``
     - west
     - in, out
     - ``hclk``
     - 0 / 100
     - 0 / 3,000

``rst_n`` reaches only its synchronizer and is bounded to 1.0 ns with no
hold check. ``scan_en`` is held constant in both modes. ``hburst``,
``hprot`` and ``htrans[0]`` are not used, and ``hready`` must come from the
bus, which in a system with this slave alone is ``hreadyout``. One access
at a time crosses to the core, and each register access has wait states.

The constraints of both levels read the sign-off command's SDC procedures,
whose ``at_mean_arrival`` sets each delay against the register clock pin
nearest the mean arrival once the tree is built. A timer that reads them
needs those procedures installed.

Hand-off views
--------------

``make handoff-levels`` writes the views of each level of release 1.0 into
``build/handoff/scdma_chan/`` and ``build/handoff/scdma_top/`` from the
final database of that level. Each build with a folder of its own writes
the same views into that folder (``build/eco1/handoff``,
``build/g1200/handoff``, ``build/lp/handoff``, ``build/eco2/handoff``,
``build/eco3/handoff``), and ``make handoff`` builds those of release 1.5.
Release 1.5's folder holds the top's views alone, since its partition is
release 1.4's, in ``build/eco2/handoff/scdma_chan/``. The top is built
against the hand-off abstract and Liberty of the partition, and both
folders describe the same partition.

.. list-table:: Views of the partition, named after their level
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - ``scdma_chan.gds``
     - final layout merged with the kit's cells, the top's with the partition's
   * - LEF
     - ``scdma_chan.lef``
     - abstract, in which the partition leaves the M6 corridor open and drops the obstructions that repeat a pin, and each pin's exit lane is cut out of the obstructions and added to the pin
   * - Liberty
     - ``scdma_chan_ss.lib``, ``scdma_chan_tt.lib``, ``scdma_chan_ff.lib``
     - one corner a session, from the functional constraints without the port driver, which would otherwise be counted into each arc
   * - netlist
     - ``scdma_chan.v``
     - final gate-level netlist with the chains stitched, without fill cells (at the top also without taps and decaps)
   * - SPEF
     - ``scdma_chan_ss.spef``, ``scdma_chan_tt.spef``, ``scdma_chan_ff.spef``
     - extracted parasitics
   * - SDC
     - ``scdma_chan.func.sdc``, ``scdma_chan.shift.sdc``
     - the constraints of each mode as the flow reads them
   * - database
     - ``scdma_chan.odb``
     - final layout database

The top's folder holds the same views under ``scdma_top``.

The kit's extraction rules hold one model, and the three SPEF files of a
level carry the same parasitics. A ``MANIFEST`` in each folder lists each
file with its SHA-256 checksum and size, the commit it was built from, and
whether the working tree held uncommitted changes. None of these files is
committed.

To rebuild the views, check out the commit that the manifest names and run
``make handoff`` (release 1.5) or the build's own target. Each stage is stamped by its content and reruns only when
that changes. The target fails if a view is missing or belongs to the
other level. ``make signoff`` rebuilds both levels from a clean
checkout and runs the sign-off command on each.

Release 1.0's databases are those of one ``make signoff`` run on a clean
checkout of commit ``69ed017``, which gave SIGNOFF PASS for
``scdma_chan`` (28 checks) and for ``scdma_top`` (29 checks), with every
project check passing (run record release). The manifests name that
commit. The section Sign-off of the verification document gives each check
of both runs.

Release 1.1
-----------

Release 1.1 changes one register bit and nothing else at the ports:
STATUS bit 0 of each channel reads 1 only from the frame's first stored
chip until the frame's last chip or its drop (interface, section Channel
registers). In release 1.0 it read 1 from every ``frame_start`` with
settings in range, also on a channel that the top never enabled. Firmware
that polls the bit to see whether a channel receives chips reads it as it
stands in 1.1.

The change is an ECO on the released databases (run record eco1). The
released RTL and scripts still build release 1.0, and ``make eco1`` applies
``eco/status_bit0.patch`` to a copy of the sources and builds the 1.1
views into ``build/eco1/handoff/scdma_chan/`` and
``build/eco1/handoff/scdma_top/``, under the same names as the 1.0 views
and with the same manifest. The views handed over for 1.1 are those of the
release run of run record release_1_1, and its manifests name that
commit.

.. table:: What release 1.1 changes for integration

   ===========================  ===================================================================
   item                         release 1.1 against 1.0
   ===========================  ===================================================================
   partition outline, pins      unchanged (the LEF's pin shapes are identical)
   partition obstructions       M3 shapes inside the partition follow the new cells' wires
   partition Liberty            only the arcs of ``reg_rdata[0]`` move: at most 5.2 ps at SS and
                                1.9 ps at FF
   scan chains                  unchanged: no flop was added or removed, 3,353 and 3,354 flops
   partition cells              12 added, 4 removed, none moved or resized
   top netlist, placement,      unchanged (the top's DEF is identical to 1.0's)
   wiring
   top GDS                      holds the 1.1 partition in all eight places
   port budgets                 unchanged, and the revised budget holds in all eight contexts
   ===========================  ===================================================================

1200 MHz grade
--------------

The 1200 MHz grade is release 1.1 implemented again for a core clock of
0.833 ns at SS ("1200 MHz speed grade"). The RTL, the registers and the
behaviour at the ports are those of release 1.1. Both levels are
synthesized, placed and routed anew with LVT flops and with logic taken
from RVT, LVT and SLVT by its timing, so the netlists, clock trees and
timing views are new.

For chip integration the grade replaces release 1.1 in place. The outline,
pins, pin order, orientations and M6 corridor are those of release 1.0
(sections Partition outline and pins, Placement in the top and M6
corridor). The grade's floorplans take the layer and position of every pin
from the release 1.0 floorplans instead of placing the pins from the
netlist. The frozen check of each grade sign-off holds the ports, pins, pin
order and outline against the release 1.0 layout of the same level, and
also the places of the four SRAM macros in the partition and of the eight
partitions in the top. In both grade sign-offs it found no change. The
grade's hand-off LEF of the partition has the same 150 pin definitions as
release 1.1's and no M6 obstruction inside the corridor. The scan chains
keep their lengths (3,353 and 3,354 flops in the partition, 2,891 and 99
in the top's own chains).

``make g1200`` builds both levels to GDS and writes their views into
``build/g1200/handoff/scdma_chan/`` and ``build/g1200/handoff/scdma_top/``,
with the names, contents and manifest of section Hand-off views. The grade's
top is built against the grade's partition views. ``make signoff-1200``
builds both levels and runs the sign-off command and the project checks on
them.
The grade's views for integration are those of the release run of run
record release_1_2_1, built on a fresh clone of commit ``afdc3c3``, whose
manifests name that commit with a clean tree. Their layouts are those of
release 1.2, byte for byte (the DEFs' sha256 sums in that record), since
release 1.2.1 changed the testbench and the final stage's reports only.
Its sign-off verdict is SIGNOFF PASS at both levels with the release bars:
the grade is a signed-off release.

.. table:: Clocks of the grade's top (mean arrival from the top's grade sign-off)

   ========  ==========  ==========  =============  ===================
   clock     functional  scan shift  uncertainty    mean arrival at the
                                     setup / hold   registers, SS / TT
                                                    / FF
   ========  ==========  ==========  =============  ===================
   ``clk``   0.833 ns    10 ns       30 / 8 ps      554 / 395 / 305 ps
   ``hclk``  2.5 ns      10 ns       75 / 8 ps      108 / 78 / 61 ps
   ========  ==========  ==========  =============  ===================

Only the functional period of ``clk`` differs from release 1.1. The top's
port budgets keep their values in picoseconds (section Port budgets), and
the bounds on the core reset and on the bridge crossings become 833 ps.

The partition's arcs below are read from the hand-off Liberty views of the
grade and of release 1.1. They count from the partition's ``clk`` pin and
so include its clock tree, and a setup time below zero means that the data
may reach the pin after the clock edge does. The minimum period is the one
that each view states for the partition's own paths.

.. table:: Partition arcs, grade and release 1.1 (ps; hand-off Liberty, 40 ps slew at ``clk``, 20 ps at the data pin, 4 fF load, the larger of rise and fall, the worst bit of a bus)

   ==========================  =====  =======  =====  =======
   arc                         SS     SS 1.1   FF     FF 1.1
   ==========================  =====  =======  =====  =======
   minimum period              822.7  963.1    475.7  557.7
   clock tree, latest          229.1  215.2    130.1  127.1
   ``clk`` to ``dec_valid``    353.2  353.5    190.5  188.6
   ``clk`` to ``dec_data``     500.2  401.7    252.2  204.9
   ``clk`` to ``reg_rdata``    423.5  380.1    220.6  194.2
   setup of ``chip_i``         -8.3   38.3     -16.8  5.0
   setup of ``reg_wdata``      -22.8  6.0      -25.2  -9.8
   setup of ``dec_ready``      -29.9  -5.5     -26.6  -16.7
   ==========================  =====  =======  =====  =======

Outputs leave up to 98.5 ps later at SS than in release 1.1
(``dec_data``), and inputs may arrive up to 46.6 ps later (``chip_i``). A
top built around release 1.1 must therefore be timed again with the
grade's views.

.. table:: Partition port budgets, functional mode (ps; min / max from the constraints, outside parts from flat timing of the grade)

   ================  ============  ============  ================  ==================
   port              release 1.1   grade         outside, latest   outside, earliest
   ================  ============  ============  ================  ==================
   ``rst_n``         -5 / 435      -10 / 335     211.4             16.2
   ``chip_valid``    -5 / 390      -5 / 360      293.2             16.3
   ``chip_i``        -5 / 505      -15 / 390     304.2             13.9
   ``chip_q``        -5 / 455      -10 / 420     331.3             12.3
   ``frame_start``   -5 / 295      -10 / 245     181.7             15.3
   ``frame_number``  -5 / 475      -10 / 465     371.9             11.0
   ``reg_write``     -5 / 390      -15 / 340     306.3             12.3
   ``reg_read``      -5 / 330      -15 / 310     266.2             13.5
   ``reg_addr``      -5 / 395      -15 / 370     349.5             13.1
   ``reg_wdata``     -10 / 385     -15 / 410     360.7             12.3
   ``reg_rdata``     -10 / 395     -25 / 300     265.9             0.1
   ``dec_valid``     -15 / 620     -20 / 600     466.9             22.8
   ``dec_data``      -30 / 490     -50 / 265     212.2             2.2
   ``dec_last``      -15 / 410     -15 / 235     152.7             14.7
   ``dec_ready``     0 / 455       -5 / 295      207.2             17.3
   ``scan_en``       0 / 700       0 / 700       \-                \-
   ``scan_in``       -40 / 550     -45 / 465     394.9             -12.4
   ``scan_out``      -25 / 600     -25 / 595     486.7             12.7
   ================  ============  ============  ================  ==================

In the shift mode ``scan_in`` has a late budget of 3,365 ps (3,450 ps in
release 1.1) and ``scan_out`` 3,495 ps (3,500 ps), ``scan_en`` keeps
7,000 ps, and the other ports keep their functional budgets. The outside
parts are the latest and earliest over the eight positions at SS and FF.
Every one lies within the grade's budget in both modes, and the closest are
``reg_addr`` at 349.5 ps against 370 ps and ``frame_number`` at 11.0 ps
against -10 ps (``make g1200-budget-check``).

Flat timing of the grade with its own constraints at 0.833 ns gives
+10.3 ps of setup at SS and +8.5 ps of hold at FF in every instance
(``make g1200-flat-timing``). A first flat run had read release 1.1's top
constraints at 1.0 ns, because the flat-timing target named fixed files.
The target now takes each mode's constraints from the level's settings,
and the outside parts came out the same to the last digit, since they do
not depend on the period (run record grade_1200).

Power and IR drop are measured by the grade's sign-offs at TT on the
workload run, with the SRAM powers of section Estimates, and are estimates
as in release 1.1. The workload runs ``clk`` at 0.834 ns, because the
simulator rounds each half period to 1 ps.

.. table:: Power and static IR drop, grade and release 1.1 (grade sign-offs with ``--record``, and the release run of run record release_1_1)

   =====================================  ==============  ==============  =====
   figure                                 grade           release 1.1     limit
   =====================================  ==============  ==============  =====
   partition power at TT                  36.59 mW        32.12 mW
   partition standard-cell leakage at TT  0.041 mW        0.007 mW
   partition IR drop, VDD and VSS         0.764%, 0.767%  0.634%, 0.665%  1.0%
   top power at TT, partitions included   299.8 mW        262.7 mW
   top IR drop, VDD and VSS               0.949%, 0.759%  0.833%, 0.763%  1.5%
   both levels, VDD and VSS               1.713%, 1.526%  1.467%, 1.429%  2.5%
   =====================================  ==============  ==============  =====

The standard-cell leakage is summed from the instance table of each power
report, without the SRAMs.

Every flop of the partition is LVT, and so is every flop of the top but
the two RVT flops with asynchronous clear of the core reset synchronizer.
Each step from RVT to LVT or from LVT to SLVT costs about ten times the
leakage of a cell at TT ("1200 MHz speed grade", section Threshold
voltages). That plan estimated 0.11 mW of standard-cell leakage a partition
at TT and about 0.8 mW at SS for an SLVT share of 32%. The grade's share is
about a fifth of that. Sign-off computes power at TT only, and the leakage
at SS has not been computed.

.. table:: Cells by threshold voltage on the final netlists (``make g1200-checks``; taps, fillers, decaps and macros left out)

   ==============  ======  =====  =====  ======  ==========
   level           RVT     LVT    SLVT   total   SLVT share
   ==============  ======  =====  =====  ======  ==========
   ``scdma_chan``  18,520  9,246  2,005  29,771  6.73%
   ``scdma_top``   8,819   4,032  1,090  13,941  7.82%
   ==============  ======  =====  =====  ======  ==========

The limit is 32% at each level.

The grade is signed off in release 1.2.1. Release 1.2's testbench failed
its ``registers`` run at 0.833 ns, because it assumed a core clock of
exactly 1.0 ns, and release 1.2.1 fixed the testbench (verification,
sections "1200 MHz grade" and "Release 1.2.1"). Both grade sign-offs of
the release run gave SIGNOFF PASS with the release bars. The partition has setup +15.0 ps at SS and
hold +8.7 ps at FF, and the top +19.9 ps (``mac_ready`` into
``u_mac_arbiter.mac_data[32]``) and +9.1 ps.

Release 1.3
-----------

Release 1.3 was the 1.0 GHz build for integration until release 1.4,
which changes its metal alone (section Release 1.4). It implements release
1.1's RTL anew for power and area ("Power and area recovery"): synthesis
turns register enables into clock gates, the scan chains follow the built
clock tree, the top repairs hold only where the margin is missed, and both
levels carry spare-cell groups for metal-only fixes. The registers, the
behaviour at the ports and the constraints are those of release 1.1.

``make lp`` builds both levels in ``build/lp`` and writes their views into
``build/lp/handoff/scdma_chan/`` and ``build/lp/handoff/scdma_top/``, with
the names, contents and manifest of section Hand-off views; ``make
handoff`` built the same until release 1.4. ``make handoff-levels`` writes the views of
release 1.0's levels into ``build/handoff``, and the ECO and grade builds
keep their own folders. ``make signoff-lp`` builds both levels and runs the
sign-off command and the project checks on them. The views handed over
for 1.3 are those of the release run of run record release_1_3, built on
a fresh clone of commit ``6af60fa``, whose manifests name that commit with
a clean tree; its sign-off verdict is SIGNOFF PASS at both levels with the
release bars.

.. table:: What release 1.3 changes for integration

   ===========================  ===================================================================
   item                         release 1.3 against 1.1
   ===========================  ===================================================================
   partition outline, pins      unchanged: frozen check of both sign-offs, and the hand-off LEF's
                                150 pin definitions are identical to release 1.1's
   SRAM places, partition       unchanged (frozen check); the top's partitions in their places
   places
   partition obstructions       follow the new cells' wires; the M6 corridor stays open
   partition Liberty            new arcs and clock insertion delay, from the new tree
   scan chains                  same ports and lengths; new order, stitched again after the
                                clock tree (``scan_chains.txt`` of each level)
   clock gates                  271 inferred in the partition and 93 at the top, each with its
                                test enable on ``scan_en``, so every gate passes the clock in
                                shift as the RTL's own gates do
   spare cells                  groups in both levels' base layers (section Spare cells)
   port budgets                 unchanged, checked in all eight contexts (``make lp-checks``)
   ===========================  ===================================================================

Spare cells
~~~~~~~~~~~

Both levels carry spare-cell groups in their base layers, placed and
legalized with the rest of the cells and then kept from repair. A group
is a row of cells side by side with a tie-low cell of its own. Every input
of the group's cells, the flop's clock pin included, is on the group's tie
net ``spare_NN_tie``, and every output is open. Instances are named
``spare_NN_I``. The mixes are given in "Power and area recovery", section
Spare cells; the spare flop is a scan flop (``SDFHx1``) that stands outside
the chains. ``make lp-spares`` writes the table of every group (its centre,
size and cells) from each level's final DEF into ``build/lp/checks/``, with
the reach of each kind of cell.

A metal-only ECO uses them as follows. Every cell keeps its place and the
base layers stay as they are; only wires and vias change.

1. Pick the groups nearest to the logic to change from the spare table, and
   the cells of the fix from them.
2. In a copy of the routed database, disconnect the chosen inputs from the
   tie net and connect them, and the chosen outputs, to the fix's nets.
   A spare flop needs its clock pin on the nearest leaf net of the clock
   tree, and, to stay testable, ``SE`` on ``scan_en`` and ``SI`` and
   ``QN`` spliced into a chain next to its leaf's flops, whose order
   file then changes.
3. Remove the wires of every touched net, route them again incrementally
   (``global_route -start_incremental``, the edits, ``-end_incremental``,
   ``detailed_route``), and keep every instance ``FIXED``, so that no cell
   moves.
4. Sign off the result with a ``[frozen]`` table that keeps placement, with
   no cell added or removed, and the goal ``cells_moved`` at 0.

Unused inputs of a partly used group stay on the tie net. A fix that needs
more cells of one kind than a group holds takes them from the next group,
at the cost of longer wires.

Release 1.4
-----------

Release 1.4 was the 1.0 GHz build for integration until release 1.5,
which changes the top's metal alone (section Release 1.5). It adds STATUS bit 7 to
each channel and reads IDENTITY as 0x5CD70104 (interface description,
Channel registers and Contention), and it is made on release 1.3's routed
databases with release 1.3's spare cells and new wires alone ("Metal-only
ECO"). Every cell of release 1.3 keeps its master and place at both
levels, fill included, so integration re-orders metal and via masks only.
The outline, pins, pin order, ports, corridor and port budgets are those of
release 1.3.

``make eco2`` builds both levels in ``build/eco2`` from release 1.3's, and
writes their views into ``build/eco2/handoff/scdma_chan/`` and
``build/eco2/handoff/scdma_top/``, with the names, contents and manifest of
section Hand-off views; ``make handoff`` built the same until release 1.5.
``make signoff-eco2`` signs off both levels and runs the project checks on them.
The views handed over for 1.4 are those of the release run of run record
release_1_4.

.. table:: What release 1.4 changes for integration

   ===========================  ===================================================================
   item                         release 1.4 against 1.3
   ===========================  ===================================================================
   masks, both levels           M2, V1, V2, M3, V3 and M4 (``make eco2-masks``); every base layer,
                                M1, V4 and above as in release 1.3 (GDS compared layer by layer,
                                and the sign-off's frozen check)
   cells                        none added, removed, moved or resized; 11 spares taken in the
                                partition and 3 at the top
   partition Liberty            written anew from the ECO's database; the new register
                                ``drop_seen`` is inside, on a leaf of the free-running tree
   scan chains                  partition chain 0 grows from 3,353 to 3,354 flops and no longer
                                inverts; so do the top's chains ``2n`` (table below)
   partition abstract           obstructions of M2 to M4 follow the new wires; pins, M5 and the
                                M6 corridor unchanged
   port budgets                 unchanged, checked in all eight contexts (``make eco2-checks``)
   ===========================  ===================================================================

.. table:: Scan chains of release 1.4 (``make scan-sim-chan`` and ``make scan-sim-top`` on the eco2 build)

   ==========  ========================  ========  =====  =======
   top bit     chain                     clock     flops  inverts
   ==========  ========================  ========  =====  =======
   ``2n``      bit 0 of ``u_chan<n>``    ``clk``   3,354  no
   ``2n+1``    bit 1 of ``u_chan<n>``    ``clk``   3,354  no
   ``16``      the top's core chain      ``clk``   2,891  once
   ``17``      the top's fabric chain    ``hclk``  99     once
   ==========  ========================  ========  =====  =======

The new register sits at position 715 of the partition's chain 0 (counted
from 0 at ``scan_in``), between
``u_drain.hold_full`` and ``u_drain.out_valid``, on their leaf of the clock
tree (``scan_chains.txt`` of the eco2 build).

Spare cells left
~~~~~~~~~~~~~~~~

``make eco2-spares`` writes the spares taken, with the nets each joins and
its distance to the farthest pin, and the spares left in each group, into
``build/eco2/checks/``. The partition's fix took cells of groups 04, 09,
12 and 16, and the top's of groups 38 and 40. The other 26 groups of the
partition and 46 of the top are untouched, and groups 12 and 09 keep 5 and
8 cells. A later fix near the register bridge's read path in the partition
finds its nearest full groups a group further out.

Release 1.5
-----------

Release 1.5 is the 1.0 GHz build for integration. Its register bridge takes
the fabric reset from the ``hresetn`` pin itself, so that from the pin's
fall it takes no transfer and raises no request to the core (section
Resets, and the specification, section Resets). It is made on release 1.4's
routed top with four of release 1.3's spare cells and new wires alone
("Bridge reset mend"). The partition is release 1.4's, unchanged, and so
are its views. Every cell of release 1.4 keeps its master and place at both
levels, fill included, so integration re-orders the top's metal and via
masks only. The outline, pins, pin order, ports, corridor and port budgets
are those of release 1.4.

``make eco3`` builds release 1.4's levels, then the top in ``build/eco3``
from release 1.4's, and writes the top's views into
``build/eco3/handoff/scdma_top/``, with the names, contents and manifest of
section Hand-off views; the partition's views are release 1.4's, in
``build/eco2/handoff/scdma_chan/``. ``make handoff`` builds the same.
``make signoff-eco3`` signs off both levels and runs the project checks on
them. The views handed over for 1.5 are those of the release run of run
record release_1_5, built on a fresh clone of commit ``97ed06e``, whose
top manifest names that commit with a clean tree; its sign-off verdict is
SIGNOFF PASS at both levels with the release bars.

.. table:: What release 1.5 changes for integration

   ===========================  ===================================================================
   item                         release 1.5 against 1.4
   ===========================  ===================================================================
   masks, top                   M2, V1, V2, M3, V3 and M4 (``make eco3-masks``); every base layer,
                                M1, V4 and above as in release 1.4 (GDS compared layer by layer,
                                and the sign-off's frozen check)
   masks, partition             none: every layer of the partition in the top's GDS as in release
                                1.4 (``make eco3-masks``), its DEF byte-identical
                                (``make eco3-chan-unchanged``)
   cells                        none added, removed, moved or resized; 4 spares taken at the top,
                                in groups 44 and 46, and 257 of 264 left (``make eco3-spares``)
   partition views              release 1.4's, all of them
   top views                    written anew from the ECO's database
   ``hresetn``                  a fall at least 64.1 ps before an ``hclk`` edge (SS; 21.5 ps at FF)
                                stops the request at that edge; HWDATA held 144 ps after the fall
                                (SS; 73 ps at FF) (section Resets)
   scan chains                  release 1.4's ports, lengths and order (section Release 1.4); the
                                fabric reset synchronizer's two flops stay outside the chains with
                                no load, and test patterns must be made again with ``hresetn`` free
                                in capture (section Scan)
   port budgets                 unchanged, checked in all eight contexts (``make eco3-checks``)
   ===========================  ===================================================================

Estimates
---------

The kit's SRAM macros, ``fakeram_256x64`` and ``fakeregfile_128x64``, have
a typical timing view only and no layout. Both levels derate them by 10%
in place of 5% at all corners, and each timing figure on a path through
them is an estimate. They are empty cells in the GDS, and DRC and LVS see
nothing inside them.

Power and IR drop add 3 mW for each ``fakeram_256x64`` and 2 mW for each
``fakeregfile_128x64`` to their Liberty power, as the specification
assumes, and rest on the activity of the testbench's workload run. The
power and IR figures in the section Power are therefore estimates.
