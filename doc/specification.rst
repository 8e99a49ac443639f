Specification
=============

zeunerite-scdma despreads and decodes the eight S-CDMA upstream channels of a
cable modem termination system. Each channel is served by one instance of the
hardened partition ``scdma_chan``. The top level ``scdma_top`` holds the
AHB-Lite register bridge, the chip feed, the frame-timing broadcast and the
arbiter that merges the decoded streams onto the link to the MAC. The kit is
ASAP7 and the core clock runs at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C).

Ports and registers are given in the interface description. This document
gives the function, which the reference model (``model/scdma_model.py``)
implements bit for bit, and the floorplan and clocking. The Viterbi decoder
follows section 2.1 (Viterbi algorithm) and section 3 (triple-mode MAP/VA
timing analysis, VA part) of "Unified Convolutional/Turbo Decoder
Architecture Design Based on Triple-Mode MAP/VA Kernel" (Li, Shen and Wu).
Its MAP and turbo modes are not used.

Overview
--------

.. table:: Main figures

   ==================================  ===============================================
   figure                              value
   ==================================  ===============================================
   channels                            8, one partition each
   chips                               8-bit I and Q, two's complement
   spreading interval                  128 chips
   chip rate                           up to 5.12 Mchip/s for each channel
   frame                               ``K`` intervals, ``K`` = 1 to 16
   codes                               128, one symbol per code and interval
   mini-slot                           ``C`` codes over all ``K`` intervals, ``C`` = 2 to 32
   lanes (``LANES``)                   12 (accepted range 12 to 20)
   despread of a full frame            128*ceil(2048 / ``LANES``) cycles plus stalls
   trellis code                        8 states, rate 2/3, four branches per state
   modulations                         QPSK, 8-, 16-, 32-, 64- and 128-QAM
   frame latency                       at most 25,000 cycles from the frame's last chip
   ==================================  ===============================================

Normal operation
----------------

Software writes each channel's frame settings (``K``, ``C``, modulation and
gain), writes the number of the next upstream frame into the top's frame-load
register and enables the channels. From the next ``frame_strobe`` on, every
strobe starts a frame on every enabled channel. A channel stores the frame's
chips, and after the frame's last chip it correlates them against the 128
codes, decodes each mini-slot and sends the decoded bits as packets. The top
merges the packets of all channels onto ``mac_*``.

Chip storage
------------

Chips arrive at the partition on ``chip_valid``, ``chip_i`` and ``chip_q``.
A chip can arrive in every cycle. Four chips are packed into one 64-bit word.
Chip ``n`` of an interval (``n`` = 0 to 127) lies in word ``n div 4``, with
``I`` in bits ``16*(n mod 4) + 7`` to ``16*(n mod 4)`` and ``Q`` in the eight
bits above.

The words are kept in a ring of 24 interval slots held in three
``fakeram_256x64`` macros. Slot ``s`` lies in macro ``s mod 3``, rows
``32*(s div 3)`` to ``32*(s div 3) + 31``, and word ``w`` of the interval is
in row ``32*(s div 3) + w``. Interval ``t`` of a frame whose first slot is
``s0`` is held in slot ``(s0 + t) mod 24``. The first frame after a reset
starts at slot 0. Each later frame starts at the slot after the last slot of
the last frame that entered the queue, so a dropped frame gives its first
slot to the next frame.

A frame begins with ``frame_start``. A chip that arrives in the same cycle as
``frame_start`` is chip 0 of the new frame. The frame takes ``128*K`` chips.
Chips that arrive after the last of them and before the next
``frame_start``, and chips before the first ``frame_start`` after a reset,
are ignored.

At ``frame_start`` the partition captures the frame's settings from its
registers (``K``, ``C``, modulation, gain) together with ``frame_number``.
They stay with the frame until its last packet has been sent, so a register
write acts from the next frame on. A register write in the cycle of
``frame_start`` acts from the frame after that.

Chip words wait in a write buffer, first in, first out, for a cycle in which
no stream reads their macro. A word can be written from the cycle after its
fourth chip is in the input register. Stream ``p`` of a macro reads its word
``w`` only in pass cycle ``4w - 6 + p`` (modulo 128, so cycles 122 to 127
read the first words of the next pass), also when a pass starts from idle.
Up to 14 lanes a macro serves at most three streams (see Despread), which
take read phases 0 to 2, so every despread cycle of phase 3 is free for
writes on every macro, and so is every cycle without a despread step. Words
come at least four cycles apart, so each word is written before the next
one arrives, and the buffer has one entry. From 15 lanes it has two, and
when a third word arrives with both entries full, the word at the head is
written in that cycle regardless of the streams. A frame's last word is
written at once in the same way, and so is each word ahead of it, in order,
so at most two forced writes and two stall cycles follow a frame's last
chip (one and one up to 14 lanes). The
despread stalls in such a cycle only if a stream read of the same macro was
due in it. A frame's record enters the queue at its last chip, and its first
pass waits until its last word is in the ring, so no stream can read a row
that is still in the buffer.

Slot ownership and drops
~~~~~~~~~~~~~~~~~~~~~~~~

A frame holds a slot from its first chip in that slot until the last pass of
its despread ends. The slot is checked in the cycle in which the first chip
of each interval is in the partition's input register, against the
ownership in that cycle, and a slot released in that cycle still counts as
held. If another frame holds it, the frame being written is dropped: its
slots are freed, the ring-drop count is incremented, and writing resumes at
the next ``frame_start``. A frame in despread, or waiting for it, is never
overwritten. A frame is dropped and counted once, so a frame already dropped
is not counted again at the next ``frame_start``.

A frame is also dropped, and counted, in these cases.

.. table:: Other drops

   =====================================================  ================
   case                                                   counter
   =====================================================  ================
   ``frame_start`` after some but not all of its chips    short-frame drop
   last chip while four completed frames wait             queue drop
   settings out of range, at the frame's first chip       settings drop
   =====================================================  ================

A first chip that finds the settings out of range and its slot held counts
one settings drop and no ring drop.

Settings are out of range when ``C`` is below 2 or above 32, when the
modulation code is 6 or 7, or when a mini-slot has fewer than four symbols
(``C*K`` below 4), because the trellis needs three steps to return to state
0. A dropped frame sends no packet.

A frame that has received no chip by the next ``frame_start`` is discarded
without a count, which is what a channel that the top has not enabled sees.

Completed frames wait in a queue of four records in arrival order, besides
the frame in despread, and are despread one after another with no idle
cycle between their passes. A frame dropped from a full queue does not
enter it.

Codes and code hopping
----------------------

The base sequence ``a`` is the maximal-length sequence of the primitive
polynomial x^7 + x + 1, with ``a[0]`` to ``a[6]`` equal to 1, 0, 0, 0, 0, 0,
0 and ``a[k+7] = a[k+1] xor a[k]``. It has period 127, with 64 ones and 63
zeros. A bit ``b`` is sent as the chip value ``1 - 2b``.

Code 0 is +1 in all 128 chips. Code ``P`` (1 to 127) is +1 in chip 0 and
``1 - 2 a[(n + P - 2) mod 127]`` in chip ``n`` = 1 to 127. The leading +1
is the sequence's minority value, so every code sums to zero against code 0,
and two different shifts correlate to zero.

Logical code ``L`` of interval ``t`` in frame number ``F`` is sent on
physical code ``P``::

    h = (16*F + t) mod 127
    P = 0                          if L = 0
    P = 1 + ((L - 1 + h) mod 127)  otherwise

Every instance computes the same hop from ``frame_number`` and the interval
index, so all eight channels hop alike.

Symbol order
------------

A frame has ``M = floor(128 / C)`` mini-slots. Mini-slot ``m`` holds the
logical codes ``m*C`` to ``m*C + C - 1`` in all ``K`` intervals. Codes from
``M*C`` to 127 are unused: they are not despread and produce no packet.

The frame's ``N = M*C*K`` symbols are numbered in mini-slot order: mini-slot,
then interval, then code within the mini-slot. Symbol ``k`` is::

    m = k div (C*K)
    t = (k mod (C*K)) div C
    c = k mod C
    L = m*C + c

Despread
--------

The despread runs in passes of 128 cycles. Pass ``p`` gives lane ``j`` the
symbol ``k = p*LANES + j``, and the last pass of a frame leaves the lanes
beyond ``N`` idle. In each cycle of a pass every active lane takes the next
chip of its interval and adds it to its two sums, with the sign of its code
chip::

    sum_i = sum over n of chip_i[n] * code_P[n]
    sum_q = sum over n of chip_q[n] * code_P[n]

Both sums are 16-bit two's complement values and cannot overflow.

Lanes on the same interval share one chip stream. A stream needs one word
every four cycles, so a macro can serve at most four streams, and a stream
read can't be delayed. The worst case is ``C`` = 2 with a pass that spans two
mini-slots. Up to 20 lanes no macro then serves more than four streams; from
21 lanes some pass needs five. ``LANES`` is therefore limited to 12 to 20.
Up to 14 lanes no macro serves more than three streams (first reached at
``C`` = 2, ``K`` = 7, and at many other settings, some within one mini-slot),
and from 15 lanes a pass with ``C`` = 2 and ``K`` = 13 needs a fourth. The partition has stream registers for three read phases of each
macro up to 14 lanes and for four from 15 lanes on.

At the end of a pass the sums move to a holding register and drain to the
decoder one symbol a cycle, in order. The next pass starts in the following
cycle. If the holding register has not drained when the next pass ends, the
lanes wait. A frame takes ``ceil(N / LANES)`` passes of 128 cycles, 21,888
cycles at 12 lanes for ``N`` = 2,048, plus the stall cycles of the write
buffer. When no frame is in despread, a frame's first pass starts
``LANES + 16`` cycles after its last chip is in the input register, 28
cycles at 12 lanes. The first frame after a core reset starts one cycle
sooner.

The despread-cycle register gives the cycles from the start of a frame's
first pass to the end of its last pass, with stalls and waits for the
holding register included.

Trellis code
------------

The encoder has three state bits ``(r1, r2, r3)``, numbered as state
``4*r1 + 2*r2 + r3``. Each step takes two coded input bits ``x1`` and ``x2``
and gives the three-bit subset label ``s = 4*x2 + 2*x1 + r3``. The next
state is::

    (r1, r2, r3) <- (r3, r1 xor x2, r2 xor x1)

This is the systematic feedback form of parity-check polynomials
h0 = 1 + D^3, h1 = D and h2 = D^2. Each state has four successors and four
predecessors, and all four branches into a state carry labels with the same
lowest bit.

Every mini-slot starts in state 0. Its last three steps are tail steps, in
which ``x2 = 0`` and ``x1 = r2``. They bring any state back to state 0.

Modulations and subsets
-----------------------

All constellations are rectangular, with ``Mx`` columns and ``My`` rows.
Column ``ia`` (0 to ``Mx - 1``) and row ``qa`` (0 to ``My - 1``) give the
point ``I = 2*ia - (Mx - 1)``, ``Q = 2*qa - (My - 1)``.

.. table:: Modulations

   ====  ==========  ====  ====  ==============  =============
   code  modulation  Mx    My    uncoded bits w  coded bits ci
   ====  ==========  ====  ====  ==============  =============
   0     QPSK        2     2     0               1
   1     8-QAM       4     2     0               2
   2     16-QAM      4     4     1               2
   3     32-QAM      8     4     2               2
   4     64-QAM      8     8     3               2
   5     128-QAM     16    8     4               2
   ====  ==========  ====  ====  ==============  =============

Write ``a = ia mod 2``, ``b = qa mod 2``, ``ki = ia div 2``, ``kq = qa div 2``
and ``e = (ki + kq) mod 2``. The point belongs to subset::

    s = 4*e + 2*a + (a xor b)

This is set partitioning of the integer lattice into eight cosets. Nearest
neighbours differ in the lowest label bit; points that share it are at a
squared distance of 8 or more, and points of one subset at 32 or more. Within its subset, the point carries the uncoded value
``u``. For ``My`` = 8, ``u = 2*ki + (kq div 2)``. For ``My`` = 4,
``u = ki``. For ``My`` = 2 there are no uncoded bits. From a label and
``u`` the transmitter finds the point as follows.

- ``a = s[1]``, ``b = s[0] xor s[1]``, ``e = s[2]``
- ``My`` = 8: ``ki = u div 2``, ``kq = 2*(u mod 2) + (e xor (ki mod 2))``
- ``My`` = 4: ``ki = u``, ``kq = e xor (ki mod 2)``
- ``My`` = 2: ``kq = 0``, ``ki = e``
- ``ia = 2*ki + a``, ``qa = 2*kq + b``

QPSK uses only subsets 0 to 3, one point each. Its encoder input ``x2`` is
always 0, so it carries one coded bit a step, and its add-compare-select
compares only the two branches with ``x2`` = 0.

Each step carries, in this order, ``x1``, then ``x2`` unless the modulation
is QPSK, then ``u`` from its lowest bit to its highest. Tail steps carry only
``u``. A mini-slot of ``S = C*K`` steps therefore carries
``D = (S - 3)*ci + S*w`` data bits.

Branch metrics
--------------

The branch-metric unit scales each symbol by the frame's gain ``g`` (0 to
255)::

    z = clamp((sum * g) >>> 8, -512, 511)

for ``I`` and ``Q`` alike, where ``>>>`` is an arithmetic shift. A lattice
unit is then 16, so the point ``(I, Q)`` lies at ``(16*I, 16*Q)``.

For each subset the unit finds the nearest point of that subset. In each
dimension, with ``M`` points (``Mx`` or ``My``), the parity ``a`` (or ``b``)
of the subset and the index ``k`` (``ki`` or ``kq``) from 0 to
``M/2 - 1``, the candidates lie at::

    v(k) = 64*k + 16*(2*a - M + 1)
    k1   = clamp(floor((z - v(0) + 32) / 64), 0, M/2 - 1)

The second candidate ``k2`` does not exist when ``M`` = 2. Otherwise it is
1 when ``k1`` = 0, ``k1 - 1`` when ``k1 = M/2 - 1``, ``k1 + 1`` when
``z >= v(k1)``, and ``k1 - 1`` when ``z < v(k1)``.

The point ``(k1i, k1q)`` is taken when ``(k1i + k1q) mod 2`` equals the
subset's ``e``. Otherwise the nearer of ``(k2i, k1q)`` and ``(k1i, k2q)`` is
taken, by their exact squared distances and the first on a tie, and any
that does not exist is skipped. The
branch metric is::

    bm = min(255, ((z_i - vi)^2 + (z_q - vq)^2) >> 6)

and the subset's uncoded value ``u`` is that of the point taken. A subset
with no candidate (QPSK subsets 4 to 7) has ``bm`` = 255 and ``u`` = 0.

Add-compare-select
------------------

Path metrics are 12-bit numbers that wrap modulo 4096. Metric ``A`` is
smaller than ``B`` when ``(A - B) mod 4096`` is 2048 or more. At the start
of a mini-slot state 0 has metric 0 and the others 1023, which is more than
three steps of the largest branch metric, so every surviving path starts in
state 0.

For each new state ``(n1, n2, n3)`` and each decision ``d = 2*x2 + x1``, the
predecessor is ``(n2 xor x2, n3 xor x1, n1)`` and the branch label is
``4*x2 + 2*x1 + n1``. The new metric is the smallest of the four sums
``PM[predecessor] + bm[label]``, and the decision ``d`` is kept; on a tie the
smallest ``d`` wins. In QPSK only ``d`` = 0 and 1 take part. The recursion
takes one trellis step a cycle, with no pipeline inside the loop.

The spread between the largest and smallest metric is at most
1023 + 255 = 1,278 after the first step of a mini-slot (1023 + 2*255 = 1,533
in QPSK, whose trellis needs three steps to reach every state), and at most
3*255 = 765 from the fourth step on. Both are below 2,048, so the modulo
compare is always right and no normalization is needed.

Each step writes its eight decisions (16 bits), the eight subsets' uncoded
values (32 bits) and the step's best state (the state of smallest metric
after the step, the lowest index on a tie) into one row of the
``fakeregfile_128x64`` decision memory.

Trace-back
----------

The trace-back follows section 3 of the reference, with a window of
``L`` = 24 steps and a release of ``R`` = 24 steps. With ``r`` the first
step not yet released in the mini-slot (0 at its start):

- When step ``t = r + R + L - 1`` is written and is not the mini-slot's last
  step, the trace-back starts at the best state after step ``t``, goes back
  to step ``r`` and releases steps ``r`` to ``r + R - 1``. Then ``r``
  increases by ``R``.
- When the mini-slot's last step ``S - 1`` is written, the trace-back starts
  at state 0 after that step and releases steps ``r`` to ``S - 1``.

From state ``(n1, n2, n3)`` after step ``t``, with stored decision
``d = 2*x2 + x1``, the step's bits are ``x1`` and ``x2``, its label is
``4*x2 + 2*x1 + n1``, its uncoded value is the stored one of that label, and
the state before the step is ``(n2 xor x2, n3 xor x1, n1)``. Released bits
leave in step order.

Packets
-------

Each mini-slot's ``D`` bits are packed into ``W = ceil(D / 32)`` words, bit
``j`` in word ``j div 32`` at bit ``j mod 32``, with zeros after the last
bit. The words leave in packets of at most 16 words, each behind a header
word.

.. table:: Packet header

   ======  =========================================================
   bits    field
   ======  =========================================================
   31:16   frame number
   15:10   mini-slot index ``m``
   9:7     packet index within the mini-slot
   6:2     word count, 1 to 16
   1       last packet of the mini-slot
   0       last packet of the frame
   ======  =========================================================

A mini-slot's words leave in packets of 16 words in order, the last packet
holding the rest. The output FIFO holds two whole packets. ``dec_valid`` rises for a packet
only once all of it is in the FIFO, so a packet that has started leaves at
link speed unless ``dec_ready`` falls. ``dec_last`` marks the packet's last
word. ``dec_ready`` has a latency of two cycles: a word can leave in cycle
``n`` only if ``dec_ready`` was high in cycle ``n - 2``. A full FIFO stalls
the trace-back, the add-compare-select and the drain, and the lanes then
wait at the end of their pass.

At the top each packet becomes beats of 64 bits on ``mac_*``. The first beat
carries the header in bits 31:0 and the channel number in bits 34:32, with
zeros above. Each further beat carries two data words, the earlier in bits
31:0, and a zero word where the packet has an odd count. ``mac_last`` marks
the packet's last beat. A packet of ``W`` words takes ``1 + ceil(W/2)``
beats.

The MAC arbiter grants one channel for a whole packet, in round-robin order
starting after the channel last granted. After a reset it starts at
channel 0. The next grant is made when the granted packet's last word has
left the arbiter, also while ``mac_ready`` is low, so that while the link is
stopped at most one packet after the one on ``mac_*`` is already granted,
among the channels that had a packet then.

Frame latency
-------------

Every frame's last beat leaves within 25,000 cycles of the frame's last chip
at the top's ports while ``mac_ready`` is high and each channel's chips
arrive at no more than 5.12 Mchip/s. Frames are then at least 25,000 cycles
apart, so no frame waits for another one's despread. The budget at 12 lanes
and the largest frame (``K`` = 16, ``C`` = 32, 128-QAM, all eight channels
in step) is as follows.

.. table:: Frame latency budget

   =====================================  ==============
   step                                   cycles
   =====================================  ==============
   chip feed                              4
   last chip to the first pass            28
   despread, 171 passes                   21,888
   write stalls at 5.12 Mchip/s           at most 1
   drain and decoder of the last pass     about 250
   trace-back of the last window          about 100
   top relays and arbiter                 about 20
   seven packets of other channels        119
   total                                  about 22,400
   =====================================  ==============

A 16-word packet takes 17 cycles on ``dec_*``, which sets the arbiter's
pace. The margin of about 2,600 cycles also covers chips that arrive faster
than the rated rate, as in the testbench, as long as a frame's chips take
at least as long as the previous frame's despread. Such chips can still find
a slot held: when two frames in a row have more than 24 intervals together,
the later one is dropped for the ring if its interval ``24 - K``, with ``K``
the earlier frame's, arrives before the earlier frame's despread has ended.

Top level
---------

The chip feed registers ``chip_*`` at the west edge, decodes
``chip_channel`` into one valid for each enabled channel, and carries the
chips along the band. Every instance's path has three top registers, so the
partition's input register is the fourth for all eight. A chip for a channel
that is not enabled is not sent.

The frame-timing unit registers ``frame_strobe`` and keeps the frame
counter. After ``rst_n`` the counter is invalid until software writes the
number of the next frame into the frame-load register. The counter takes
that number at the next strobe and counts up by one at every strobe after
it. Only strobes with a valid counter send ``frame_start``, with the frame's
number, to all eight channels, through the same depth as the chips. A
channel that is disabled in the middle of a frame therefore sees the next
``frame_start`` with the frame incomplete, and counts a short-frame drop.

The register bridge is an AHB-Lite slave on ``hclk``. It passes one register
access at a time to the core through a four-phase request and acknowledge
handshake, with two-flop synchronizers on the request and the acknowledge,
and address and data held stable while the request is high.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a rectangle of aspect 1.4, wider than tall, whose core is
filled to 54% by its standard cells and macros together. The floorplan
stage derives the core area from the synthesized netlist. The closure pair
is the pair of partition and top layouts on which the port budgets were
revised and which the whole sign-off runs checked (run record
closure_pair). Its figures below name the make target that produced them.
The outline was
derived from the synthesis of the 12-lane RTL against the first port budget
(``make synth-chan``, 25,043 cells) and is now frozen. Later syntheses are
placed in the same outline, and the floorplan stage reports the outline
that they would give beside the frozen one.

.. table:: Partition core area (um2)

   ============================================  =============  ============
   item                                          at the freeze  closure pair
   ============================================  =============  ============
   standard cells after synthesis                3,830          3,804
   scan flops in place of plain flops            489            489
   clock tree, hold and repair buffers (10%)     432            429
   three ``fakeram_256x64`` of 16.72 x 42 um     2,107          2,107
   one ``fakeregfile_128x64`` of 8.36 x 33.6 um  281            281
   cells and macros                              7,138          7,110
   core at 54%                                   13,218         13,166
   ============================================  =============  ============

The scan term is the area difference between each flop and its scan twin.
With a core margin ``m`` of 2.16 um, the die height ``h`` solves
``(1.4 h - 2 m)(h - 2 m) = 13,218 um2``, which gives ``h`` = 100.87 um.
The height is rounded to a multiple of 0.54 um (two rows), so that the top
and bottom rails belong to opposite nets, and the width, 1.4 times the
height, to the 0.432 um placement grid. The closure pair was synthesized
against the revised port budget (24,772 cells). Its netlist would give a
die of 140.832 x 100.440 um, and it fills the frozen core to 53.7% by the
same count.

.. table:: Partition outline (closure pair, ``make final-chan``)

   ===============  ===============================
   figure           value
   ===============  ===============================
   die              141.264 x 100.980 um, 14,265 um2
   aspect           1.399
   core margin      2.16 um on every side
   core             136.944 x 96.660 um, 13,237 um2
   utilization      54% after routing (52% placed)
   ===============  ===============================

A first estimate of about 123 by 88 um assumed 0.125 um2 a cell. The
synthesized cells average 0.153 um2, so the outline is larger.

Macros
~~~~~~

Every signal pin of ``fakeram_256x64`` lies on M4 along one of its 42 um
sides. A quarter turn would face the pins south, but the three chip macros
would then take 126 um of the 137 um core width on their own, and their M4
supply bars would run across the M4 routing direction. The macros are
therefore placed in R0 or MY only.

The three chip macros stand side by side along the north edge of the core,
with a vertical channel between each pair that opens south into the lane
array. The first is mirrored (MY), so that its pins face east into the
first channel, where the second macro's pins face west. The third macro's
pins face west into the second channel. The decision memory stands in R0
in the south-east corner, with its pins facing west towards the decoder
and close to the ``dec_*`` pins.

.. table:: Macro placement

   ==================================  ======================  ======  ===============  ================
   instance                            cell                    orient  origin (um)      pins face
   ==================================  ======================  ======  ===============  ================
   ``u_chip_store.u_ram0.u_macro``     ``fakeram_256x64``      MY      2.160, 56.160    east, channel 1
   ``u_chip_store.u_ram1.u_macro``     ``fakeram_256x64``      R0      37.584, 56.160   west, channel 1
   ``u_chip_store.u_ram2.u_macro``     ``fakeram_256x64``      R0      73.008, 56.160   west, channel 2
   ``u_decoder.u_decisions.u_macro``   ``fakeregfile_128x64``  R0      130.464, 2.160   west
   ==================================  ======================  ======  ===============  ================

Every macro has a halo of 2.16 um. A row shorter than 14 um beside a macro
gets no tap cells, so each channel is set to 18.576 um, which leaves
18.576 - 2 x 2.16 = 14.256 um of rows between the halos. Snapped to the
0.432 um grid, the channels are 18.704 um wide. The chip macros stand at
the highest point of the 2.16 um grid at which they fit below the core
edge, so their top edges lie at y 98.16 um. The standard cells fill the
rest of the core, the channels included.

No M5 is drawn over a macro's column of signal pins, and those pins are
reached along M4. The decision memory's pins stand 0.144 um apart, and vias
dropped onto them from M5 broke the cut spacing (323 router violations
before the keep-out was added).

Pins
~~~~

All 148 signal pins lie on the south edge. Pins alternate between M3 and
M5, and each pair of one M3 and one M5 pin takes 0.576 um (16 M3 tracks and
12 M5 tracks). Pins on different layers stand at least 0.285 um apart,
centre to centre, because the top's router can't reach an M3 pin and an M5
pin at the same x. The floorplan stage stops if two pins are closer than
0.096 um edge to edge. No pin lies within 6 um of a corner.

Each pin's wire leaves it straight. Within 0.4 um of the pin edge, M3 and M5
are blocked except for an exit lane over each pin of that layer, with the
72 nm wide-metal spacing on either side, and M2, M4 and M6 are closed, so
no via sits at a pin. Without the lanes the partition's own wire jogged
along the edge above an M5 pin (``reg_rdata[29]``) and came too close to
the top's wire landing on it, one router violation in each of the eight
partitions (run record closure_pair). The abstract that the top reads has each lane cut out of its
obstructions and the lane's column added to the pin.

.. table:: Pin groups on the south edge (closure pair, final DEF of ``make final-chan``)

   ================================================================  ====  ============  ======
   group                                                             pins  x (um)        layers
   ================================================================  ====  ============  ======
   ``chip_*``, ``frame_*``, ``reg_*``, ``rst_n`` and ``scan_*``      112   24.1 to 56.0  M3, M5
   ``clk``                                                           1     70.620        M5
   ``dec_*``                                                         35    77.7 to 87.5  M3, M5
   ================================================================  ====  ============  ======

The west group takes 56 pairs, 32.3 um, within the west 45% of the edge.
The ``dec_*`` group takes 18 pairs, 10.4 um, between 55% of the width and
the decision memory's halo.

M6 corridor
~~~~~~~~~~~

A neighbour's MAC-side bus crosses the array on M6. The partition
therefore leaves one third of its M6 tracks to the top, as one horizontal
corridor across its full width that holds no signal, clock or supply shape
of the partition. The die height holds 1,577 M6 tracks at a pitch of
0.064 um, and a third, rounded up, is 526 tracks. The corridor is centred,
with 525 tracks below it and 526 above.

.. table:: M6 corridor, in the partition's own frame

   ===========  ==========================
   figure       value
   ===========  ==========================
   y            33.600 to 67.264 um
   height       33.664 um, 526 tracks
   x            0 to 141.264 um
   ===========  ==========================

Because the corridor is centred, an MX copy has it at the same height,
within 0.12 um, as an R0 copy. The partition's router sees a blockage over
it. The abstract view that the top reads leaves it open.

Top floorplan
~~~~~~~~~~~~~

The top places the eight partitions in two rows of four. The upper row
(``u_chan0`` to ``u_chan3``) is R0 and the lower row (``u_chan4`` to
``u_chan7``) is MX, so that every pin edge faces the band between the
rows. The die follows from the partition outline.

.. table:: Top die

   ======  ===========================================  ==========
   axis    sum                                          um
   ======  ===========================================  ==========
   width   2 x 4.32 + 4 x 141.264 + 3 x 10.8             606.096
   height  2 x 4.86 + 2 x 100.980 + 30.24                241.920
   ======  ===========================================  ==========

The west and east margins are 4.32 um. The north and south margins start
at 4.32 um and grow to 4.86 um, so that the band's edges and the die's
edge fall on the 2.16 um row grid. The channels between partitions in a
row are 10.8 um wide, under the 12 um limit, and give a column pitch of
152.064 um on the 0.432 um grid. Channels and margins hold no rows, since rows that short
would get no taps, so all of the top's cells stand in the band. The
channel between the second and third columns carries ``clk``, ``rst_n``
and ``frame_strobe`` down from the north edge.

The band runs from y 105.84 to 136.08 um, 14 rows of 2.16 um. Its height is
set by the wires that run along it. At each channel the place stage
(``make place-top``) counts the nets that cross the band against the band's
M4 and M6 tracks (630 + 472 = 1,102).

.. table:: Nets along the band (closure pair, ``make place-top``)

   =====================  ====  ===================
   cut                    nets  share of the tracks
   =====================  ====  ===================
   west channel           271   25%
   middle channel         321   29%
   east channel           291   26%
   =====================  ====  ===================

The busiest cut is the middle one, not the east end as first estimated.
In the closure pair's global routing of the top (``make route-top``) the
tightest routing cell, at x 276 um in the band, was filled to 98% of what
detailed routing can fill, so the band keeps its 30.24 um.

``clk`` lies at the middle of the north edge on M5, with ``rst_n`` and
``frame_strobe`` within 4 um of it. ``chip_*`` and ``scan_*`` lie on the
west edge and ``mac_*`` and the AHB-Lite ports on the east edge, all
within the band's height, on M4 and M6. The partitions route on M1 to M6
and the top on M1 to M7.

Clocking
--------

Partition clock
~~~~~~~~~~~~~~~

``clk`` enters the partition on M5 at the middle of its south edge. The
tree is built from that pin over the whole core on M4 to M6, with its skew
bounded to 30 ps so that timing repair can't spend it. The SRAM clock
pins are taken off the clock net before the tree is built, because the
tree builder would otherwise give the macros a tree of their own, clocked
apart from the flops. After the build, every SRAM clock pin gets a leaf
buffer of its own, of the same cell as the nearest leaf buffer of the
register tree and fed from the same net, so that it shares that leaf's
latency. Hanging the SRAM pins straight on the leaf nets broke the 60 ps
clock-slew limit on 76 pins.

In the closure pair's clock tree stage (``make cts-chan``) the latency from
the pin is 212 to 229 ps and the skew 17.4 ps. The whole sign-off of the
closure pair puts the mean arrival at the partition's registers at 199 ps at
SS, 141 ps at TT and 110 ps at FF, and the 136 port registers within 10 ps
of it.

The port budgets count from the mean clock arrival at the partition's
registers, so the constraints are read again once the tree is built, ahead
of timing repair. Hold repair leaves 10 ps of margin, and 20 ps on paths
from input ports. Hold inside the partition read 4 to 6 ps worse in flat
timing than in the partition alone, and an input-port path that the flow
had left 10 ps clear read 2.5 ps short at sign-off.

Port budgets
~~~~~~~~~~~~

The partition is closed once against one budget for every port and placed
unchanged eight times. A port's budget is the part of the period that lies
outside the partition, counted from the mean clock arrival at the
partition's registers: for an input its arrival at the pin, for an output
the period less the required time at the pin. The first budget gave the
outside 70% of the period (700 ps, or 7,000 ps at the shift rate) and 0 ps
on the hold side. It is revised exactly once, from flat timing of both
levels in both modes at SS and FF. Each port or bus then gets the latest
outside part found in any of the eight instances and both corners plus a
margin, and on the hold side the earliest less the margin, both rounded
outward to 5 ps. ``scan_en`` is held constant in both modes, has no timed
path and keeps its first budget.

The margin is 30 ps. It covers what moves between the layouts that flat
timing reads and those that are signed off after the revision. An outside
part is counted against the partition's own mean clock arrival, so a shift
of the whole top tree moves launch and capture alike and cancels. What does
not cancel is the partition's own latency from its clock pin to its
registers, which changes when the partition is closed again against the new
budget, and the skew between the band's registers and the partition clock
pins in the rebuilt top, which the mean arrival at the partition registers
shows to differ by up to 6 ps between the instances of one build. The
report takes each pin's worst time over both transitions and every path
through it, up to 5 ps away from the worst path's own figure, and counts
the 0.3 ps to 1.5 ps of wire across the pin as outside on the late side.
With about 10 ps for the partition's latency these add to about 23 ps,
and the margin rounds them up to the core clock's setup uncertainty. In
the revision made (record "Port budget revision") the partition's mean
arrival moved by 8.1 ps at SS between its sign-off runs before and after,
and the least late gap between an outside part and its revised budget was
18.2 ps.

Top clock
~~~~~~~~~

``clk`` enters at the middle of the north edge and drops through the
channel between the second and third columns to a root buffer at the
middle of the band. From there one balanced tree runs east and west along
the band to the eight partition clock pins and to every register of the
band, on M4 to M7, with its skew bounded to 30 ps. The tree builder counts
each partition's insertion delay as the partition's timing view gives it,
so the partition clock pins are clocked earlier than the band's
registers by about that much.

.. table:: Mean clock arrival after the top's tree (closure pair, ``make cts-top``)

   ======================  ========  ========
   sinks                   SS        FF
   ======================  ========  ========
   partition clock pins    390.7 ps  228.7 ps
   band registers          574.1 ps  329.2 ps
   ======================  ========  ========

The difference of 183 ps at SS stands for the partition's own tree as its
timing view gives it. The tree measured 212 to 229 ps from the pin in the
partition's clock tree stage.

The top's port registers are the first registers behind ``chip_*`` and
``frame_strobe`` and the registers that drive ``mac_*``. They hang on the
same tree as the other band registers. Sign-off requires the registers on
port paths to lie within 30 ps of the clock's mean arrival on ASAP7. A first
version of the tree gave the port registers a balanced group of their own
at their pins. Built that way, the group arrived at 421 ps against a mean of 645 ps,
missed setup from ``mac_ready`` to ``mac_data`` by 37.9 ps (TNS -1,731 ps)
and broke that rule. On the common tree, the tree stage's report
(``cts.rpt``) of the closure pair puts the port registers within 0.9 ps
below and 6.8 ps above the band registers' mean at SS, and within 2.8 ps
below and 6.4 ps above it at FF. The tree's cells are kept through timing
repair so that the port registers stay at the mean. In the whole sign-off
of the closure pair the top passes the clocks check: its 89 port registers
on ``clk`` lie within 5.5 ps of the mean arrival at every corner, and its
98 on ``hclk`` within 1.1 ps.

``hclk`` enters on the east edge and has a tree of its own, built in the
same step, for the fabric side of the register bridge. The two clocks meet
only in the bridge's synchronizers and the data that they qualify. In the
shift mode both clocks run at 10 ns on the same trees.

Power
-----

Each level has its own grid, and the top's grid feeds the partitions'
through their M6 supply pins.

.. table:: Power grid (closure pair, ``make floorplan-chan``, ``make floorplan-top``)

   =========  =====  ==============================  ==========  ==========
   level      layer  shape                           width (um)  pitch (um)
   =========  =====  ==============================  ==========  ==========
   partition  M1     rails along the rows            0.018       row
   partition  M2     rails along the rows            0.018       row
   partition  M5     vertical straps                 0.216       5.184
   partition  M6     horizontal straps, supply pins  0.288       5.760
   top        M1     rails along the band's rows     0.018       row
   top        M2     rails along the band's rows     0.018       row
   top        M7     vertical strap pairs            0.544       10.862
   =========  =====  ==============================  ==========  ==========

In the partition the rails join the M5 straps, and the M5 straps join the
M6 straps. The SRAMs' M4 supply bars meet the M5 straps that cross them
through one row of cuts. The grid generator gives each of these vias an M4
pad as tall as the bar (96 nm), which the deck forbids (M4.W.3) because the
SRAMs have no layout for the pad to merge with. The floorplan stage
therefore replaces each such via by one whose M4 pad is 24 nm, as tall as
its cuts. In the closure pair it replaced 1,166 of them, and a query of the
supply vias from M4 (``make via-arrays-chan``, run record closure_pair)
found none with a 96 nm pad.

No M6 strap or via to M6 is drawn inside the corridor, so the supply pins
are the M6 straps above and below it, and the M5 straps carry the supply
across it. The M6 pitch is derived from the corridor, so that a pair of
straps stands 0.112 um clear of each of its edges and the M5 straps cross
34.27 um on both nets. At the top the band's rails tie straight to the M7
straps, which come in pairs at the column pitch divided by 14 (152.064 /
14 = 10.862 um), one pair on every partition's centre line, so that all
eight partitions see the same grid. The M7 straps
run over the whole die and join the partitions' M6 straps through
V6 cuts at a pitch of 0.34 um, because the default via arrays stand closer
than the design rules allow.

The static IR drop on each rail is at most 2.5% in total. A partition's
drop adds to the top's, because its grid draws its current through the
top's straps, so the limit is shared between the levels.

.. table:: Static IR drop on each of VDD and VSS

   =========  ======  ======  ======  ==================================
   level      limit   VDD     VSS     run
   =========  ======  ======  ======  ==================================
   partition  1.0%    0.634%  0.665%  whole sign-off of the closure pair
   top        1.5%    0.833%  0.948%  whole sign-off of the closure pair
   total      2.5%    1.467%  1.613%
   =========  ======  ======  ======  ==================================

The analysis takes 3 mW for each ``fakeram_256x64`` and 2 mW for each
``fakeregfile_128x64`` on top of their Liberty power, and counts each
partition at its own run's 32.1 mW, so every figure is an estimate. At the
top, a partition's current is drawn from one point on each of its M6
straps, on its centre line, which is why the M7 pairs sit on those lines.
With the first grids the drop was 1.18% and 1.37% in the partition and
2.28% and 2.30% at the top; the run record ``ir_grid`` gives the cause and
the fix.

Resets
------

Each clock domain has its own active-low reset, which may assert
asynchronously. Functional flops use synchronous reset, because no ASAP7
scan flop has an asynchronous reset, so each domain's reset reaches its
flops only on a clock edge.

The core reset ``rst_n`` is taken through a two-flop synchronizer with
asynchronous clear, followed by two plain flops, so that the core's flops
see the reset both assert and release on a clock edge. Each partition
receives it on ``rst_n``, registered once more in the band, and the top's
stations that receive ``dec_*`` take it through the same two registers, so
that they enter and leave reset with the partitions. ``rst_n`` must stay low
for at least 16 ``clk`` cycles, so that the fabric side always sees it.

The fabric reset ``hresetn`` reaches the bridge's flops without a
synchronizer, so every ``hclk`` edge at which it is low resets them, and it
releases with ``hresetn`` itself, which AHB-Lite deasserts on an ``hclk``
edge. The bridge therefore takes a transfer in the first cycle after
``hresetn`` rises. From the fall of ``hresetn`` the bridge takes no
transfer and raises no request to the core. The fall is asynchronous: a
flop may take its reset at the first edge after it or at the next, and the
request is stopped before the registers that cross to the core can miss
their load. ``hresetn`` must stay low for at least three ``hclk`` edges,
and ``hreadyout`` is high whenever ``hresetn`` is low.

A reset of the core domain alone (``rst_n``) resets the partitions, the
chip feed, the frame-timing unit, the arbiter and the core side of the
bridge. ``mac_valid`` is low and chips are ignored, and every frame in
flight is lost. The frame counter is invalid until it is loaded again. The
fabric side sees the core's reset through a synchronizer: it completes a
waiting access with an ERROR response, drops its request, and answers every
later access with ERROR until the core is out of reset. An access whose
address phase ends at the third ``hclk`` edge or later after the fourth
``clk`` edge that follows the fall of ``rst_n`` at the pin gets ERROR, and
an earlier one may complete. After its reset,
the core side takes a request only once it has seen the request low, so a
request that was high across the reset is never served. An access that
starts within 12 ``hclk`` cycles after ``rst_n`` rises at the pin gets
either ERROR, and has no effect, or OKAY, and takes effect.

A reset of the fabric domain alone (``hresetn``) resets the AHB side of the
bridge and abandons an access in flight. A write that the core has seen
takes effect, and a later read shows whether it did. An access never reaches
the core if ``hresetn`` falls at least 64.1 ps (SS; 21.5 ps at FF) before
the ``hclk`` edge at which its request would rise, both taken at the top's
pins as the ECO stage of release 1.5 measures on the routed top, so a write
cut so in its first data-phase cycle has no effect and a read cut so leaves
STATUS bit 7 as it is. After a later fall the request may still rise at that
edge, and a request that has risen carries the address and data of its own
transfer. The fabric side loads
the address, data and direction registers that cross to the core only when
it raises its request, and the core copies them into its own registers in
the cycle in which its synchronizer shows the request, so a later transfer
can't change an abandoned access. After ``hresetn`` ends, an access to a
register is accepted at once but waits with ``hreadyout`` low until 32
``hclk`` cycles have passed and the acknowledge is low. A transfer that gets
ERROR gets it at once. A core access takes at most about
14 ``clk`` cycles (request synchronizer 2, decode 1, band registers to the
partition 3, the partition's read 2, band registers back 3, acknowledge 2
and margin): 5.6 ``hclk`` cycles at the 1.0 ns core clock, 4.7 at 0.833 ns
and 6.2 at 1.1 ns. The acknowledge synchronizer adds 2 more, so 32 cycles
leave a wide margin at any core period under 5 ns, and an acknowledge of an
abandoned access can never complete a new one. Neither reset can create or repeat a
core access.

Scan
----

Scan is full scan, one clock a chain. In shift mode (``scan_en`` high) the
clock gates are open. The reset synchronizers and the clock-domain
synchronizers' first stages are left out of the chains. The partition has
two chains and the top has two of its own, so the top has 18 scan inputs
and outputs: ``scan_in[2*i+1:2*i]`` and ``scan_out[2*i+1:2*i]`` are the
chains of ``u_chan<i>``, and bits 17:16 are the top's own chains.
