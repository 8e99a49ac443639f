Interface
=========

All signals are active high unless their name ends in ``_n`` or is an AHB
reset. Every partition input goes to a flop, after at most a buffer, and
every partition output comes from a flop.

Top ports
---------

.. table:: scdma_top ports

   =================  =====  =====  ======  ==========================================
   port               width  dir    edge    function
   =================  =====  =====  ======  ==========================================
   clk                1      in     north   core clock, 1.0 GHz
   rst_n              1      in     north   core reset, asynchronous assertion
   frame_strobe       1      in     north   start of an upstream frame, one cycle
   chip_valid         1      in     west    a chip is present
   chip_channel       3      in     west    its channel
   chip_i, chip_q     8, 8   in     west    its I and Q, two's complement
   mac_valid          1      out    east    beat valid
   mac_data           64     out    east    beat
   mac_last           1      out    east    last beat of a packet
   mac_ready          1      in     east    MAC accepts the beat
   hclk               1      in     east    AHB-Lite clock, 400 MHz
   hresetn            1      in     east    AHB-Lite reset
   hsel               1      in     east    slave select
   haddr              16     in     east    byte address
   htrans             2      in     east    transfer type
   hwrite             1      in     east    write
   hsize              3      in     east    transfer size
   hburst             3      in     east    burst type, not used
   hprot              4      in     east    protection, not used
   hwdata             32     in     east    write data
   hready             1      in     east    previous transfer done
   hreadyout          1      out    east    transfer done
   hrdata             32     out    east    read data
   hresp              1      out    east    ERROR when high
   scan_en            1      in     west    scan shift enable
   scan_in            18     in     west    scan chain inputs
   scan_out           18     out    west    scan chain outputs
   =================  =====  =====  ======  ==========================================

A beat moves on ``mac_*`` in a cycle in which ``mac_valid`` and
``mac_ready`` are both high. ``mac_valid`` may fall between the beats of a
packet; once high, it stays high with the same beat until the beat moves.

``chip_valid`` may be high in every cycle. A chip whose channel is not
enabled is ignored. ``frame_strobe`` and a chip in the same cycle: the chip
belongs to the frame that the strobe starts.

Partition ports
---------------

All partition pins lie on the south edge in R0, the edge that faces the
band.

.. table:: scdma_chan ports

   ================  =====  =====  ==============================================
   port              width  dir    function
   ================  =====  =====  ==============================================
   clk               1      in     core clock
   rst_n             1      in     synchronous reset, from the top's synchronizer
   chip_valid        1      in     a chip for this channel
   chip_i, chip_q    8, 8   in     its I and Q
   frame_start       1      in     a frame starts, one cycle
   frame_number      16     in     its number, valid with ``frame_start``
   reg_write         1      in     register write strobe, one cycle
   reg_read          1      in     register read strobe, one cycle
   reg_addr          6      in     register index
   reg_wdata         32     in     write data
   reg_rdata         32     out    read data
   dec_valid         1      out    word valid
   dec_data          32     out    header or data word
   dec_last          1      out    last word of a packet
   dec_ready         1      in     top can take words, latency two cycles
   scan_en           1      in     scan shift enable
   scan_in           2      in     scan chain inputs
   scan_out          2      out    scan chain outputs
   ================  =====  =====  ==============================================

A word moves on ``dec_*`` in every cycle in which ``dec_valid`` is high.
There is no handshake in that cycle: the partition sends a word in cycle
``n`` only if ``dec_ready`` was high in cycle ``n - 2``. The top's first
station lowers ``dec_ready`` while it still has room for two more words.

``reg_write`` and ``reg_read`` are never high together. ``reg_rdata`` gives
the register that the last ``reg_read`` named, from the second cycle after
the strobe at the partition's pins, and holds it until the next read. A
read returns the register as it stands in the cycle after the strobe at the
pins. A write takes effect in the second cycle after the strobe. A read of
STATUS clears its bit 7 (see Channel registers), and no other read has a
side effect.

Address map
-----------

The bridge decodes ``haddr[15:0]``. Only 32-bit transfers to word addresses
are accepted. A transfer of another size, to an unaligned or unmapped
address, or while the core is in reset, gets a two-cycle ERROR response.
IDLE and BUSY transfers get a zero-wait OKAY response. A read of a
write-only field returns zero, and a write to a read-only register is
ignored. Bits that no table lists read 0 and ignore writes.

.. table:: Address map

   =================  ==================================================
   address            contents
   =================  ==================================================
   0x0000 to 0x0013   global registers
   0x1000 + 0x100*n   registers of channel ``n`` (0 to 7), 64 words each
   =================  ==================================================

Global registers
~~~~~~~~~~~~~~~~

.. table:: Global registers

   =======  ==============  ====  =====  ===========  =================================
   address  name            bits  type   reset        function
   =======  ==============  ====  =====  ===========  =================================
   0x0000   IDENTITY        31:0  RO     0x5CD70104   block identity and version
   0x0004   CAPABILITY      7:0   RO     LANES        lanes in each partition
   0x0004   CAPABILITY      11:8  RO     8            channels
   0x0008   CHANNEL_ENABLE  7:0   RW     0            chips reach channel n
   0x000C   FRAME_LOAD      15:0  RW     0            number of the next frame
   0x000C   FRAME_LOAD      31    RO     0            a load is waiting for the strobe
   0x0010   FRAME_STATUS    15:0  RO     0            number of the current frame
   0x0010   FRAME_STATUS    16    RO     0            frame counter valid
   =======  ==============  ====  =====  ===========  =================================

A ``frame_strobe`` sends ``frame_start`` to the channels only while the
frame counter is valid or a load is waiting. A strobe with neither sends
nothing, so STATUS bit 6 stays 1 and chips are not taken.

A write to FRAME_LOAD arms a load, which the next ``frame_strobe`` takes.
A second write before the strobe replaces the number. A strobe in the same
cycle as the write (at the core side) is taken with the previous state and
the load waits for the next strobe.

Channel registers
~~~~~~~~~~~~~~~~~

Offsets are from the channel's base. Index ``reg_addr`` is the offset
divided by four.

.. table:: Channel registers

   ======  ==============  =====  =====  =====  ===================================
   offset  name            index  bits   type   function (reset value 0)
   ======  ==============  =====  =====  =====  ===================================
   0x00    FRAME_CONFIG    0      3:0    RW     ``K - 1``
   0x00    FRAME_CONFIG    0      10:4   RW     ``C``
   0x00    FRAME_CONFIG    0      14:12  RW     modulation code
   0x00    FRAME_CONFIG    0      23:16  RW     gain ``g``
   0x04    STATUS          1      0      RO     a frame is being written, from its
                                                  first stored chip
   0x04    STATUS          1      1      RO     a frame is in despread
   0x04    STATUS          1      4:2    RO     completed frames waiting
   0x04    STATUS          1      5      RO     decoder or output busy
   0x04    STATUS          1      6      RO     no frame yet since reset
   0x04    STATUS          1      7      RO     a drop since the last STATUS read
   0x08    DROPS_RING      2      15:0   RO     ring drops, saturating
   0x08    DROPS_RING      2      31:16  RO     queue drops, saturating
   0x0C    DROPS_FRAME     3      15:0   RO     short-frame drops, saturating
   0x0C    DROPS_FRAME     3      31:16  RO     settings drops, saturating
   0x10    DESPREAD_CYCLE  4      31:0   RO     cycles of the last frame's despread
   0x14    FRAMES_DONE     5      31:0   RO     frames whose last packet has left
   0x18    LAST_FRAME      6      15:0   RO     number of the last frame that left
   0x1C    CAPABILITY      7      7:0    RO     LANES
   ======  ==============  =====  =====  =====  ===================================

Every field resets to 0 except STATUS bit 6, which is 1 from reset until the
first ``frame_start``. Other indices read zero and ignore writes.

STATUS bit 0 is set by the first chip that the frame takes, that is, one
that is not dropped, and cleared by the frame's last chip or by its drop.
A ``frame_start`` alone never sets it, whatever the settings and whether or
not the top has enabled the channel, and neither does a chip that is
dropped as the frame's first (a ring drop or a settings drop).
A chip or ``frame_start`` at the partition's pins in cycle ``n`` is in the
input register in cycle ``n + 1``, and bits 0 and 6 show its effect from
cycle ``n + 2``. Since a read returns the register as it stands in the cycle after its
strobe, a ``reg_read`` of STATUS in cycle ``m`` sees, in bits 0 and 6, every
chip and ``frame_start`` that was at the pins in cycle ``m - 1`` or earlier,
and none from cycle ``m`` on.

.. table:: STATUS bit 0 read near an event at the partition's pins in cycle n

   ==========================================================  ================  ================
   event in cycle ``n``                                        read in ``n``     read in ``n + 1``
   ==========================================================  ================  ================
   first chip taken, with no other frame being written         0                 1
   last chip of the frame, also one whose frame the queue      1                 0
   drops
   chip that finds its slot held, after chips taken            1                 0
   ``frame_start`` that drops a short frame                    1                 0
   ``frame_start`` that drops a short frame, with a chip       1                 1
   that the new frame takes
   ``frame_start`` that drops a short frame, with a chip       1                 0
   dropped for the new frame's settings
   chip dropped as the frame's first, for the ring or the      0                 0
   settings
   ==========================================================  ================  ================

A pause in the chips, also at an interval's end, leaves the bit as it is.

Release 1.0 shows bit 0 as 1 from every ``frame_start`` with settings in
range until the frame's last chip or its drop. IDENTITY reads 0x5CD70100 in
releases 1.0 to 1.3, and firmware can't tell from the registers which
meaning of bit 0 a block of these releases has. Their release is named in
the hand-off views' manifest. Release 1.4 reads 0x5CD70104, whose low half
is the version (major 1, minor 4). Release 1.5 changes no register and
reads 0x5CD70104 as well.

STATUS bit 7 is set by every drop of any of the four kinds (ring, queue,
short-frame and settings), also one whose counter is already saturated. A
``reg_read`` of STATUS (``reg_addr`` = 1) clears it, and a read of any other
index leaves it as it is. Releases 1.0 to 1.3 show bit 7 as 0.

Every drop is caused by a chip or a ``frame_start`` at the partition's pins.
A ring or settings drop is caused by a chip, a queue drop by the frame's
last chip and a short-frame drop by a ``frame_start``. A ``reg_read`` of
STATUS in cycle ``m`` shows bit 7 as 1 exactly when a drop was caused in
cycle ``m - 1`` or earlier and in the cycle of the previous STATUS read
strobe or later. A drop caused in cycle ``n`` is therefore shown by the
first STATUS read strobe in cycle ``n + 1`` or later and by no other read,
unless a core reset comes between. In the table, the drop in cycle ``n`` is
the only one, bit 7 is clear before it, and one STATUS read strobe falls in
cycles ``n - 2`` to ``n + 2``. The next STATUS read after that one shows the
opposite value.

.. table:: STATUS bit 7 read near a drop at the partition's pins in cycle n

   ==========================================  =========  =========  =====  =========  =========  =========
   drop caused in cycle ``n``                  ``n - 2``  ``n - 1``  ``n``  ``n + 1``  ``n + 2``  next read
   ==========================================  =========  =========  =====  =========  =========  =========
   chip that finds its slot held (ring)        0          0          0      1          1          opposite
   chip dropped for the frame's settings       0          0          0      1          1          opposite
   last chip of a frame that the queue drops   0          0          0      1          1          opposite
   ``frame_start`` that drops a short frame    0          0          0      1          1          opposite
   ==========================================  =========  =========  =====  =========  =========  =========

A core reset (``rst_n``) clears bit 7. A drop caused in a cycle in which
``rst_n`` is low at the partition's pins is not shown, and a STATUS read
strobe in such a cycle returns zero. The first STATUS read after the reset
shows the drops caused after it. A reset of the fabric alone (``hresetn``)
leaves bit 7 as it is. A STATUS read that the core has taken clears bit 7
even when ``hresetn`` abandons its transfer, and the drop then shows only in
its counter.

Contention
----------

.. table:: Requests that meet on one resource

   ===============================================  ===============================================
   case                                             outcome
   ===============================================  ===============================================
   chip write and stream read on one macro          the read goes first and the write waits in
                                                    the write buffer; a frame's last word, or a
                                                    word that finds the buffer full, is written
                                                    at once and stalls the despread for one cycle
   register write to FRAME_CONFIG during a frame    acts from the next ``frame_start``
   register write and ``frame_start`` together      the frame takes the old settings
   several channels with a packet at the arbiter    round robin from the channel after the last
                                                    granted; a grant lasts one whole packet; the
                                                    next grant is made when the granted packet's
                                                    last word has left the arbiter, also while
                                                    ``mac_ready`` is low, so that while the link
                                                    is stopped at most one packet after the one
                                                    on ``mac_*`` is already granted, among the
                                                    channels that had a packet then
   ``frame_strobe`` and a chip in one cycle         the chip is chip 0 of the new frame
   ``dec_ready`` falls with words in flight         up to two more words arrive; the first
                                                    station has room for them
   AHB access while the core is in reset            ERROR response
   AHB access within 32 cycles after ``hresetn``    an access to a register waits with
                                                    ``hreadyout`` low, then proceeds; a transfer
                                                    that gets ERROR gets it at once
   AHB transfer cut by ``hresetn`` before the       never reaches the core: a write has no effect
   bridge raises its request                        and a STATUS read leaves bit 7 as it is
   FRAME_LOAD write near ``frame_strobe``           the order is free when the write's data phase
                                                    ends less than 40 ``clk`` cycles before the
                                                    strobe at the pin; otherwise the strobe takes
                                                    the load
   FRAME_CONFIG write strobe in cycle n at the      a ``frame_start`` at the pins in cycle n + 1 or
   partition's pins                                 later takes the new settings; one in cycle n or
                                                    earlier takes the old
   ``reg_read`` of a counter that changes in the    the order is free: the old or the new value
   cycle after the strobe
   ``reg_read`` of STATUS with a chip or            bits 0 and 6 read as before the chip or
   ``frame_start`` at the partition's pins in the   ``frame_start`` (see Channel registers)
   same cycle
   drop caused at the partition's pins in the       bit 7 reads as before the drop and the next
   cycle of a ``reg_read`` of STATUS                STATUS read shows it, so the drop is never
                                                    lost and never shown twice
   STATUS read over AHB near a chip or              the order is free when the read's data phase
   ``frame_strobe`` at the top's pins               ends less than 40 ``clk`` cycles before or
                                                    after the chip or strobe at the pin, and a
                                                    drop that they cause is shown in bit 7 by
                                                    this read or by the next STATUS read, never
                                                    by both
   FRAME_CONFIG write over AHB near                 the order is free when the write's data phase
   ``frame_strobe`` at the top's pins               ends less than 40 ``clk`` cycles before the
                                                    strobe at the pin; otherwise the strobe takes
                                                    the new settings
   CHANNEL_ENABLE write near a chip of the channel  the order is free for chips at the pin less than
                                                    40 ``clk`` cycles after the write's data phase
   ===============================================  ===============================================
