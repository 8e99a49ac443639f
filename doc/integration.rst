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

Every figure names the run that made it, by its name in the table of runs.
Partition figures with no other name come from the partition's run "first
full sign-off pass", and top figures from "second top sign-off". A figure
from a flow stage or from one of the project's own checks names its make
target, which ran on the build that its level's sign-off run checked.

Partition outline and pins
--------------------------

.. table:: Partition outline (first full sign-off pass)

   ===============  ==================================================
   figure           value
   ===============  ==================================================
   die              142.992 x 102.060 um, aspect 1.40
   core             138.672 x 97.740 um, 2.16 um inside each edge
   utilization      54.2%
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

.. list-table:: Pin groups on the south edge, west to east (first full sign-off pass)
   :header-rows: 1

   * - group
     - pins
     - x (um)
     - first pin
     - last pin
   * - ``chip_*``, ``frame_*``, ``reg_*``, ``rst_n``, ``scan_*``
     - 112
     - 32.121 to 64.092
     - ``reg_wdata[11]``, M3
     - ``chip_i[7]``, M5
   * - ``clk``
     - 1
     - 71.484
     - ``clk``, M5
     -
   * - ``dec_*``
     - 35
     - 83.241 to 93.033
     - ``dec_data[20]``, M3
     - ``dec_valid``, M3

Each group starts on M3. Within a group the pins follow the order that the
pin placer chose, not the order of the bus bits, and the hand-off LEF gives
the place of each pin.

Placement in the top
--------------------

The top's die is 613.008 by 246.240 um. The band runs from y 108.000 to
138.240 um, and the channels between the partitions of a row are 10.8 um
wide, within the specification's limit of 12 um (``make floorplan-top``).
The channels and the margins hold no rows and carry wires only, because a
row shorter than 14 um gets no tap cells. The channel between the
second and third columns carries ``clk``, ``rst_n`` and ``frame_strobe``
down from the north edge.

.. table:: Partitions in the top (``make floorplan-top``)

   ===========  =====  ======  ================  =========  ====================
   instance     row    orient  origin (um)       registers  ``scan_in``, ``scan_out`` bits
   ===========  =====  ======  ================  =========  ====================
   ``u_chan0``  upper  R0      4.320, 138.240    0x1000     1:0
   ``u_chan1``  upper  R0      158.112, 138.240  0x1100     3:2
   ``u_chan2``  upper  R0      311.904, 138.240  0x1200     5:4
   ``u_chan3``  upper  R0      465.696, 138.240  0x1300     7:6
   ``u_chan4``  lower  MX      4.320, 5.940      0x1400     9:8
   ``u_chan5``  lower  MX      158.112, 5.940    0x1500     11:10
   ``u_chan6``  lower  MX      311.904, 5.940    0x1600     13:12
   ``u_chan7``  lower  MX      465.696, 5.940    0x1700     15:14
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

.. table:: M6 corridor (``make check-floorplan-chan``, ``make floorplan-top``)

   =========================  ======================================
   frame                      y (um)
   =========================  ======================================
   partition                  33.984 to 68.032, 532 of 1,594 tracks
   upper row of the top, R0   172.224 to 206.272
   lower row of the top, MX   39.968 to 74.016
   =========================  ======================================

The corridor is centred and lies at the same height within the outline,
to 0.05 um, in either orientation. Inside the outline the level above may
route on M6 within the corridor and on M7 and above anywhere. Layers M1 to
M5 belong to the partition, and a wire in the corridor enters and leaves at
the east or west edge or changes to M7. The hand-off LEF has no M6
obstruction in the corridor and carries the M1 to M5 shapes of the
partition as obstructions over the whole outline. The top's grid has no
M6, and its only shapes in the corridors are signal wires.

Clocks
------

``clk`` enters the partition on M5 at x 71.484 um, at the middle of the
south edge. The tree reaches the registers, and each of the four SRAM clock
pins through a separate leaf buffer beside the nearest register leaf. The
Liberty views carry the resulting insertion delay.

.. table:: ``clk`` at the partition's registers, from its pin (first full sign-off pass)

   ==============================================  =======  =======  =======
   figure                                          SS       TT       FF
   ==============================================  =======  =======  =======
   mean insertion delay                            210 ps   149 ps   116 ps
   largest offset of a port register from it       12.1 ps  10.2 ps  9.0 ps
   ==============================================  =======  =======  =======

The partition has 136 port registers. Its skew is 25 ps at SS and its
clock slew at most 33 ps at TT.
The top's tree counts the insertion delay of each partition from its
timing view and clocks the partition pins early by about that much. In the
top's clock tree stage (``make cts-top``) the partition pins are clocked at
a mean of 398.7 ps and the band's registers at 610.6 ps at SS, 212 ps
apart, and at 233.7 ps and 346.8 ps at FF, 113 ps apart.

At the top, ``clk`` enters on M5 at the middle of the north edge
(x 306.54 um) and ``hclk`` on M4 at the east edge (y 120.2 um). The top's
constraints give both clocks their period at the pin and no source
latency. The level above must count the insertion delay in the table below.
The two clocks are asynchronous and meet only in the register bridge's
synchronizers.

.. table:: Clocks of the top (second top sign-off)

   ========  ==========  ==========  =============  ===================  =====================
   clock     functional  scan shift  uncertainty    mean arrival at the  port registers from
                                     setup / hold   registers, SS / TT   the mean, SS
                                                    / FF
   ========  ==========  ==========  =============  ===================  =====================
   ``clk``   1.0 ns      10 ns       30 / 8 ps      546 / 392 / 305 ps   4.4 ps
   ``hclk``  2.5 ns      10 ns       75 / 8 ps      137 / 98 / 76 ps     1.4 ps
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
   ``hresetn``, top, east edge  ``hclk``  through a two-flop synchronizer  with the pin, which    3 rising ``hclk``
                                                                           AHB-Lite releases on   edges
                                                                           an ``hclk`` edge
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
already seen takes effect. ``hreadyout`` is high while ``hresetn`` is low,
and the first access afterwards waits with ``hreadyout`` low until 32
``hclk`` cycles have passed. The specification, section Resets, gives what
each reset alone does in full.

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
lie on its west edge.

.. table:: Scan chains (``make scan-sim-chan``, ``make scan-sim-top``)

   ==========  ========================  ========  =====  =======
   top bit     chain                     clock     flops  inverts
   ==========  ========================  ========  =====  =======
   ``2n``      bit 0 of ``u_chan<n>``    ``clk``   3,499  once
   ``2n+1``    bit 1 of ``u_chan<n>``    ``clk``   3,500  no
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
straps, 0.288 um wide, in VSS and VDD pairs at a pitch of 5.824 um for each
net, and none lies in the corridor. The level above crosses them with M7
straps and joins them through V6 cuts at a pitch of 0.34 um, because the
default via arrays stand closer than the kit's deck allows. The top's M7
straps come in VSS and VDD pairs, 0.544 um wide at a pitch of 10.985 um,
with one pair on the centre line of each partition, and all eight
partitions see the same grid. They run over the whole die and are the top's
supply pins.

The drop in a partition adds to the drop in the top, because the
partition's current flows through the top's straps. The specification's
limit of 2.5% on each rail is therefore shared between the levels.

.. table:: Static IR drop on each rail (estimates)

   =========  ======  ======  ======  ===========================
   level      share   VDD     VSS     run
   =========  ======  ======  ======  ===========================
   partition  1.0%    0.66%   0.69%   first full sign-off pass
   top        1.5%    0.65%   0.85%   second top sign-off
   both       2.5%    1.31%   1.53%
   =========  ======  ======  ======  ===========================

The analysis of each level is static and takes ideal supplies at the pins
of that level. At the top each partition draws its 32.7 mW from one point
on each of its M6 straps, on its centre line. A drop in the chip's grid above
the top's M7 pins is in neither share. The two levels together leave 1.19%
of the limit on VDD and 0.97% on VSS. The top with its eight partitions
takes 267.4 mW at TT on the testbench's workload run.

Port budgets
------------

Each partition input goes to a register after at most a buffer, and each
output comes from a register. The delays count from the mean arrival of
``clk`` at the partition's rising-edge registers at each corner, with SRAMs
and clock gates left out. A ``BUFx4_ASAP7_75t_R`` drives each input and
each output sees 4 fF.

.. table:: Partition port budgets (ps)

   ================  ===  ====  =============  =============  =============
   port              dir  bits  functional     scan shift     revised
                                min / max      min / max
   ================  ===  ====  =============  =============  =============
   ``clk``           in   1     clock, 1.0 ns  clock, 10 ns
   ``rst_n``         in   1     0 / 700        0 / 7,000      (final run)
   ``chip_valid``    in   1     0 / 700        0 / 7,000      (final run)
   ``chip_i``        in   8     0 / 700        0 / 7,000      (final run)
   ``chip_q``        in   8     0 / 700        0 / 7,000      (final run)
   ``frame_start``   in   1     0 / 700        0 / 7,000      (final run)
   ``frame_number``  in   16    0 / 700        0 / 7,000      (final run)
   ``reg_write``     in   1     0 / 700        0 / 7,000      (final run)
   ``reg_read``      in   1     0 / 700        0 / 7,000      (final run)
   ``reg_addr``      in   6     0 / 700        0 / 7,000      (final run)
   ``reg_wdata``     in   32    0 / 700        0 / 7,000      (final run)
   ``reg_rdata``     out  32    0 / 700        0 / 7,000      (final run)
   ``dec_valid``     out  1     0 / 700        0 / 7,000      (final run)
   ``dec_data``      out  32    0 / 700        0 / 7,000      (final run)
   ``dec_last``      out  1     0 / 700        0 / 7,000      (final run)
   ``dec_ready``     in   1     0 / 700        0 / 7,000      (final run)
   ``scan_en``       in   1     0 / 700        0 / 7,000      (final run)
   ``scan_in``       in   2     0 / 700        0 / 7,000      (final run)
   ``scan_out``      out  2     0 / 700        0 / 7,000      (final run)
   ================  ===  ====  =============  =============  =============

``scan_en`` carries a delay but no timed path. Bits 11, 15 and 24 to 31 of
``reg_wdata`` drive nothing inside the partition, because FRAME_CONFIG has
no field there. In flat timing of both levels the least setup slack through
a partition port over all eight positions is (final run) at SS, and the
least hold slack (final run) at FF.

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

The constraints of both levels read the sign-off command's SDC helpers,
whose ``at_mean_arrival`` sets each delay against the register clock pin
nearest the mean arrival once the tree is built. A timer that reads them
needs those helpers installed.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/scdma_chan/`` and ``build/handoff/scdma_top/`` from the
final database of that level. The top is built against the hand-off
abstract and Liberty of the partition, and both folders describe the same
partition.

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
     - abstract, in which the partition leaves the M6 corridor open and drops the obstructions that repeat a pin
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
``make handoff``. Each stage is stamped by its content and reruns only when
that changes. The target fails if a view is missing or belongs to the
other level. ``make signoff`` rebuilds both levels from a clean
checkout and runs the sign-off command on each. The databases handed over
gave (final run) at the partition and (final run) at the top.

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
