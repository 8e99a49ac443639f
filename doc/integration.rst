Integration
===========

zeunerite-scdma is handed over as one hardened partition, ``scdma_chan``,
and the top level ``scdma_top`` that places it eight times. The partition
is closed once against one constraint set and placed unchanged in every
position. The derivation of the outline, the pins, the corridor, the clock
trees and the power grid is in the specification, sections Floorplan,
Clocking and Power. The ports and registers are in the interface
description.

Partition
---------

Views
~~~~~

The partition's flow writes every view under ``build/chan``. Nothing in
``build`` is committed, and ``make final-chan`` rebuilds it from the
checkout.

.. table:: Partition views

   ================================  ==========================================  ===================
   view                              file                                        made by
   ================================  ==========================================  ===================
   netlist, scan stitched            ``build/chan/6_final.v``                    ``make final-chan``
   layout                            ``build/chan/6_final.def``                  ``make final-chan``
   GDS                               ``build/chan/6_final.gds``                  ``make final-chan``
   abstract, corridor open           ``build/chan/scdma_chan.lef``               ``make final-chan``
   parasitics                        ``build/chan/6_final.spef``                 ``make final-chan``
   timing views at SS, TT and FF     ``build/chan/views/scdma_chan_CORNER.lib``  ``make views-chan``
   scan chain order                  ``build/chan/scan_chains.txt``              ``make place-chan``
   early abstract                    ``build/chan/scdma_chan_floorplan.lef``     ``make floorplan-chan``
   constraints, functional           ``constraints/scdma_chan.func.sdc``         committed
   constraints, scan shift           ``constraints/scdma_chan.shift.sdc``        committed
   ================================  ==========================================  ===================

Each timing view is written in a session of its own corner, from the
functional constraints without their port driving cell, which would
otherwise be counted into every arc. The constraints that made each view
stand beside it (``scdma_chan_CORNER.sdc``). The kit's SRAM macros have a
typical timing view only, which both levels derate by 10%, and no layout,
so they are empty cells in the GDS. Timing figures through them are
estimates.

Pins and budgets
~~~~~~~~~~~~~~~~

All signal pins lie on the south edge in R0, on M3 and M5, with the clock
at the middle, the chip, frame, register, reset and scan pins to the west
and the ``dec_*`` pins to the east. Every input goes to a register after
at most a buffer, and every output comes from a register, so each budget
below is the share of the period left to the outside. The delays count
from the mean clock arrival at the partition's registers, with a
``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on every output.

.. table:: First port budgets (ps)

   ========================================================  =====  =============  ==============
   ports                                                     dir    functional     scan shift
                                                                    min / max      min / max
   ========================================================  =====  =============  ==============
   ``chip_valid``, ``chip_i``, ``chip_q``                    in     0 / 700        0 / 7,000
   ``frame_start``, ``frame_number``, ``rst_n``              in     0 / 700        0 / 7,000
   ``reg_write``, ``reg_read``, ``reg_addr``, ``reg_wdata``  in     0 / 700        0 / 7,000
   ``reg_rdata``                                             out    0 / 700        0 / 7,000
   ``dec_ready``                                             in     0 / 700        0 / 7,000
   ``dec_valid``, ``dec_data``, ``dec_last``                 out    0 / 700        0 / 7,000
   ``scan_in``                                               in     0 / 700        0 / 7,000
   ``scan_out``                                              out    0 / 700        0 / 7,000
   ========================================================  =====  =============  ==============

``scan_en`` has no timed path, because both modes hold it constant. These
are the first budgets, 70% of the period outside. They are revised once
from flat timing, and the run record "Port budgets before revision" gives
every port's slack under them in all eight positions. In that record
(``make flat-timing``) the least setup slack is 191.2 ps (``dec_valid`` in
``u_chan1``), the least hold slack 23.0 ps (``scan_in`` in ``u_chan0``)
and 37.8 ps on a functional port (``dec_last`` in ``u_chan2``). The same
port differs by up to about 400 ps between positions.

``dec_ready`` has a ready latency of two cycles, so the station that
receives ``dec_*`` must lower it while it still has room for two more
words. The interface description, section Partition ports, gives the
``dec_*`` and ``reg_*`` handshakes.

Clock and reset
~~~~~~~~~~~~~~~

``clk`` has a period of 1.0 ns in the functional mode and 10 ns in scan
shift, with 30 ps of setup and 8 ps of hold uncertainty. The pin is on M5
at x 71.484 um. The partition's tree takes 227 to 249 ps from the pin
(``make cts-chan``), and the SRAMs are clocked from it. The top must clock
the partition pin early by that insertion delay, as the timing view gives
it, so that the band's registers and the partition's port registers see
nearly equal arrivals.

``rst_n`` is a synchronous, active-low reset. It must come from the top's
reset synchronizer, registered once more in the band, and it is timed like
any other input.

Scan
~~~~

.. table:: Partition scan

   ==================  ==============================================================
   item                value
   ==================  ==============================================================
   ports               ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
   chains              two, of 3,499 and 3,500 flops, stitched by location
   inversions          chain 0 inverts once, chain 1 not at all
   ``scan_en``         a buffer tree of three levels, at most 16 loads a buffer
   clock gates         open while ``scan_en`` is high
   shift clock         ``clk`` at 10 ns
   ==================  ==============================================================

The chain lengths and inversions are those that ``make scan-sim-chan``
measured on the final netlist. The reset synchronizers and the first
stages of synchronizers are outside the chains.

Supply
~~~~~~

``VDD`` and ``VSS`` are the partition's M6 straps, 0.288 um wide at a
pitch of 5.824 um for each net. No strap lies inside the corridor, and the
final layout has 12 straps of each net. The level above must
cross them with straps on M7 and join them through V6 cuts at a pitch of
0.34 um. The partition takes 1.0% of the 2.5% IR drop limit, and the level
above may take no more than the remaining 1.5%.

M6 corridor
~~~~~~~~~~~

The band of M6 from y 33.984 to 68.032 um, across the partition's full
width, holds no shape of the partition. The level above may route signal
wires on M6 there. The abstract has no M6 obstruction inside it, while
outside it the abstract carries the partition's own M1 to M6 shapes as
obstructions.

Placing the partition
~~~~~~~~~~~~~~~~~~~~~

The partition is placed in R0 or MX. In MX its pins face north. Its x
origin must lie on the 0.432 um grid, which keeps the pins on their M3 and
M5 tracks, and its pin edge on the 2.16 um row grid. The corridor is
centred, so it lies at the same height, within 0.05 um, in either
orientation. A row shorter than 14 um gets no tap cells, so a channel
narrower than that beside the partition carries wires only.

Top
---

The eight copies
~~~~~~~~~~~~~~~~

Copy ``u_chan<n>`` serves channel ``n``. It takes the chips with
``chip_channel`` = ``n``, is enabled by bit ``n`` of CHANNEL_ENABLE, has
its registers at 0x1000 + 0x100 ``n``, its scan chains on
``scan_in[2n+1:2n]`` and ``scan_out[2n+1:2n]``, and its packets leave with
``n`` in bits 34:32 of their first beat.

.. table:: Placement of the partitions (``make floorplan-top``)

   ===========  =====  ======  ===============
   instance     row    orient  origin (um)
   ===========  =====  ======  ===============
   ``u_chan0``  upper  R0      4.320, 138.240
   ``u_chan1``  upper  R0      158.112, 138.240
   ``u_chan2``  upper  R0      311.904, 138.240
   ``u_chan3``  upper  R0      465.696, 138.240
   ``u_chan4``  lower  MX      4.320, 5.940
   ``u_chan5``  lower  MX      158.112, 5.940
   ``u_chan6``  lower  MX      311.904, 5.940
   ``u_chan7``  lower  MX      465.696, 5.940
   ===========  =====  ======  ===============

The die is 613.008 by 246.240 um and the band runs from y 108.00 to
138.24 um. The partitions' M6 corridors lie at y 172.224 to 206.272 um in
the upper row and y 39.968 to 74.016 um in the lower row.

Top scan
~~~~~~~~

The top has 18 chains, shifted at 10 ns with ``scan_en`` high. Bits 0 to
15 of ``scan_in`` and ``scan_out`` are the partitions' chains, bit 16 is
the top's core chain of 2,891 flops on ``clk`` and bit 17 its fabric chain
of 99 flops on ``hclk``. Each partition's chain 0 and both of the top's
own chains invert once between ``scan_in`` and ``scan_out``, and the
other chains do not (``make scan-sim-top``). The scan
ports lie on the west edge.

Clock entry
~~~~~~~~~~~

``clk`` enters on M5 at the middle of the north edge (x 306.5 um), over
the channel between ``u_chan1`` and ``u_chan2``, with ``rst_n`` and
``frame_strobe`` within 4 um of it. ``hclk`` enters on the east edge with
the AHB-Lite ports. The top's constraints give both clocks their period at
the pin and no source latency.

.. table:: Top clocks

   =========  ======================  ===========  ===============  ===============
   clock      pin                     functional   scan shift       uncertainty
                                                                    setup / hold
   =========  ======================  ===========  ===============  ===============
   ``clk``    north edge, middle      1.0 ns       10 ns            30 / 8 ps
   ``hclk``   east edge               2.5 ns       10 ns            75 / 8 ps
   =========  ======================  ===========  ===============  ===============

``clk`` and ``hclk`` are asynchronous to each other.

Resets
~~~~~~

Both resets are active low and may assert asynchronously.

.. table:: Resets

   ===========  ========  ======================================  ==================================
   reset        clock     release                                 shortest pulse
   ===========  ========  ======================================  ==================================
   ``rst_n``    ``clk``   any time, synchronized inside           16 ``clk`` cycles
   ``hresetn``  ``hclk``  on an ``hclk`` edge, timed as an        3 rising ``hclk`` edges
                          AHB-Lite input (1.0 ns)
   ===========  ========  ======================================  ==================================

After ``rst_n`` the frame counter is invalid, and no frame is despread
until software writes the number of the next upstream frame into
FRAME_LOAD and a strobe takes it. An access that starts within 12
``hclk`` cycles after ``rst_n`` rises may get ERROR. While ``hresetn`` is
low ``hreadyout`` stays high, and the first access after it waits until
32 ``hclk`` cycles have passed. The specification, section Resets, gives
what a reset of each domain alone does.

To start, software writes each channel's FRAME_CONFIG, then
CHANNEL_ENABLE, then FRAME_LOAD. A write must end its data phase at least
40 ``clk`` cycles before the strobe that is to take it.

AHB-Lite
~~~~~~~~

The register bridge is an AHB-Lite slave on ``hclk``. It expects the
following.

- ``hsel`` from the bus decoder and ``hready`` from the bus. In a system
  with this slave alone, ``hready`` is its own ``hreadyout``.
- 32-bit transfers to word addresses. Any other size or an unaligned or
  unmapped address gets a two-cycle ERROR response.
- Each NONSEQ or SEQ transfer is one register access. ``hburst``,
  ``hprot`` and ``htrans[0]`` are not used.
- One access at a time crosses to the core. ``hreadyout`` stays low until
  it returns, so every register access has wait states.
- An input delay of 1.0 ns on every input, ``hresetn`` included, and an
  output delay of 1.2 ns on every output.

The address map and the responses are in the interface description,
section Address map.

MAC link
~~~~~~~~

``mac_valid``, ``mac_data[63:0]`` and ``mac_last`` leave on ``clk``, and a
beat moves in a cycle in which ``mac_valid`` and ``mac_ready`` are both
high. Once ``mac_valid`` is high it stays high with the same beat until
the beat moves. It may fall between the beats of a packet. The format of
the beats is in the specification, section Packets.

.. table:: MAC link timing at the east edge

   ================================================  =====  ====================
   port                                              dir    budget
   ================================================  =====  ====================
   ``mac_valid``, ``mac_data``, ``mac_last``         out    output delay 550 ps
   ``mac_ready``                                     in     input delay 500 ps
   ================================================  =====  ====================

A MAC that holds ``mac_ready`` low stalls the decoders and then the
despread. A frame whose chips need a slot that a stalled frame still
holds, or that finds four completed frames waiting, is dropped and
counted.

Chips and frame latency
~~~~~~~~~~~~~~~~~~~~~~~

``chip_valid`` may be high in every cycle, with the chips of the channels
in any order. A chip in the cycle of ``frame_strobe`` belongs to the frame
that the strobe starts. Chips reach every partition's input register in
the fourth cycle, for all eight copies alike (``make feed-latency``
measured 4 for chips and strobe at every copy).

Every frame's last beat leaves within 25,000 cycles of the frame's last
chip at the top's ports, provided ``mac_ready`` stays high and each
channel's chips arrive at no more than 5.12 Mchip/s. At 1.0 GHz that rate
is one chip every 195.3 cycles on each channel, so one spreading interval
of 128 chips takes 25,000 cycles. Frames are then at least 25,000 cycles
apart and none waits behind another's despread. A source that sends
faster can make frames queue, and a queued frame can exceed the limit. The
testbench sends one chip a cycle over all channels, and in its
``unused_codes`` run frame 1 of channel 6 left 25,758 cycles after its
last chip. The testbench's workload run, with the largest frame on all
eight channels at once and its frames spaced so that none waits for
another's despread, measured 22,167 cycles.
