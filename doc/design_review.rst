Design review
=============

The plan was reviewed twice, each time by reviewers who had no part in it
and were given only the requirements and the plan. The first round read the
architecture (R1 to R11). The second read the specification and interface
description that replaced it (S1 to S16). A third set of cases (P1 to P5)
came from a further reading of the architecture. The change of release 1.1
was reviewed in the same way (E1 to E10), and so was the plan of the
1200 MHz grade (G1 to G9). Two findings on the records of release 1.2
(V1 and V2) were fixed in release 1.2.1. The plans of release 1.3 (L1 to
L13), release 1.4 (M1 to M5) and release 1.5 (B1 to B12) were reviewed in the same way. Each row gives the failing
case, its severity, the fix or the reason for none, and the test or run
that covers it. Testbench runs are named by their ``+test`` argument.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight channels in step at K = 16, C = 32, 128-QAM: a grant held
       while a 96-word mini-slot is still being decoded puts the last word
       at about 47,800 cycles after the last chip.
     - serious
     - Packets of at most 16 words behind a header; ``dec_valid`` only for
       a packet that is whole in the FIFO; FIFO of two packets.
     - ``workload`` (frame latency figure)
   * - R2
     - Two channels with the same settings send identical headers.
     - serious
     - The arbiter puts the channel number in bits 34:32 of the first beat.
     - ``same_config``
   * - R3
     - 24 lanes, K = 13, C = 2: one macro serves five streams.
     - serious
     - ``LANES`` within 12 to 20, with the reason in the specification.
     - assertion in the read scheduler; ``c2k13``
   * - R4
     - A toggle handshake replays the last write after ``rst_n`` alone, or
       completes a new access at once after ``hresetn`` alone.
     - serious
     - Four-phase handshake, each side low in its own reset, core-in-reset
       flag in ``hclk``.
     - ``core_reset``, ``fabric_reset``, ``first_cycle``
   * - R5
     - A registered ``dec_ready`` loses one word and repeats another.
     - serious
     - The ``dec_`` link has a stated ready latency and the first station
       keeps room for the words in flight (two, see P4).
     - ``backpressure``
   * - R6
     - After ``rst_n`` alone the frame counter restarts at 0 and every
       later hop is wrong.
     - serious
     - The counter is invalid until a register write gives the next
       frame's number.
     - ``core_reset``
   * - R7
     - ``mac_ready`` low for 250,000 cycles at K = 16: frame n + 1
       overwrites interval 0 of frame n.
     - serious
     - A frame holds its slots until its last pass ends; the frame being
       written is dropped and counted.
     - ``ready_low``
   * - R8
     - The chip macros' pins can't face south without a quarter turn.
     - serious
     - Macros in R0 or MY with their pin sides facing vertical channels.
     - floorplan check in CI; placement run record
   * - R9
     - Four partitions and three channels leave 1 um of margin in a
       530 um die.
     - minor
     - Die derived from the partition outline with its margins.
     - top floorplan run record
   * - R10
     - Balancing the top's port registers to the partitions puts their
       clock about 0.5 ns late.
     - minor
     - Built first as planned: the separate group sat at 421 ps against a
       645 ps mean and missed ``mac_ready`` to ``mac_data`` by 37.9 ps, and
       sign-off holds port registers within 30 ps of the clock's mean
       arrival. The port registers are on the common balanced tree instead.
     - top clock tree run (port registers within +4.6/-1.8 ps of the mean);
       flat timing
   * - R11
     - A 127-chip m-sequence sums to -1, so its shifts are not orthogonal
       to code 0 without the right leading chip.
     - minor
     - Leading chip of the sequence's minority value.
     - model test of every pair of the 128 codes

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The specification gave no outline, macro placement, pin layers, band
       width, M6 corridor or split of the IR limit.
     - serious
     - Floorplan and power sections derived in the specification.
     - floorplan check in CI; IR figures of the sign-off runs
   * - S2
     - No clock plan and no budget for any partition port.
     - serious
     - Clocking section and the partition's port budgets in its sign-off
       configuration.
     - partition sign-off timing; flat timing
   * - S3
     - QPSK, C = 2, K = 2, z = (-60,-60), (-60,16), (60,60), (60,60): a
       branch with ``x2`` = 1 wins and the released bit is wrong.
     - serious
     - QPSK compares only the two branches with ``x2`` = 0.
     - model test of this case; ``modulations``
   * - S4
     - A transfer in the first cycle after ``hresetn`` rises meets flops
       still in reset and ends with OKAY but no effect.
     - serious
     - The fabric reset releases with the pin; assertion stays
       synchronized.
     - ``first_cycle``
   * - S5
     - LANES = 20, C = 2, K = 10: a frame's last chip word can still be in
       the write buffer when its first pass reads the row.
     - serious
     - A frame's last word is written at once, before the frame enters the
       queue.
     - ``c2k13`` and the read scheduler's assertion
   * - S6
     - After ``hresetn``, a new transfer overwrites the address and data
       registers that an abandoned access still uses.
     - serious
     - Crossing registers load only with the request; the core copies them.
     - ``fabric_reset``
   * - S7
     - The metric spread claim of below 1,024 is false (1,083 in the S3
       case).
     - minor
     - Stated bounds 1,278 and 1,533, both below 2,048.
     - model test of the spread
   * - S8
     - The lane range is narrowed from 12 to 32 down to 12 to 20, and
       262,144 / LANES is not exact when LANES does not divide 2,048.
     - minor
     - No change to the range: the requirements accept any lane count from
       12 to 32 as the design's size, and the design takes one within 12
       to 20 for the stated reason. Figures use 128 ceil(N / LANES).
     - ``workload`` (despread figure)
   * - S9
     - With chips every cycle at 12 lanes a frame waits for others and
       takes about 32,500 cycles; one budget line was 63 instead of 119.
     - minor
     - The latency promise is conditioned on the rated chip rate; the
       budget is totalled.
     - ``workload``
   * - S10
     - The queue and ring rules leave drop outcomes open.
     - minor
     - Queue of four besides the frame in despread; start slot and check
       cycle stated.
     - ``ready_low``
   * - S11
     - A channel disabled and enabled again in mid-frame joins two frames'
       chips into one.
     - minor
     - ``frame_start`` reaches every channel; a frame cut short is dropped.
     - ``registers`` (a channel disabled in mid-frame); enabling it again
       within the same frame is not tested
   * - S12
     - Register writes one cycle before ``frame_start``, reads of changing
       counters, CHANNEL_ENABLE and FRAME_LOAD races had no outcome.
     - minor
     - Rows added to the interface's contention table.
     - ``unused_codes`` (setting change between frames)
   * - S13
     - A short ``rst_n`` pulse can be missed by the fabric, which then
       repeats an access.
     - minor
     - ``rst_n`` at least 16 cycles; the core takes a request only after
       seeing it low; ERROR window stated.
     - ``core_reset``, ``first_cycle``
   * - S14
     - On ``rst_n`` the partitions can still send words into stations that
       are already in reset.
     - minor
     - Receiving stations take the reset through the same two registers.
     - ``core_reset``
   * - S15
     - The write-stall rule was stated two ways.
     - minor
     - One rule: first in, first out, forced on a third word or a frame's
       last, stall only when a stream needed the macro.
     - ``workload`` (despread figure)
   * - S16
     - Packet split, first grant after reset, what DESPREAD_CYCLE counts
       and the 32-cycle hold-off were open.
     - minor
     - Each stated in the specification.
     - ``workload``, ``same_config``, ``fabric_reset``

Further cases
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - After ``hresetn`` alone, the core acknowledges an abandoned read and
       the fabric completes a new access with it.
     - serious
     - Hold-off of 32 ``hclk`` cycles and a low acknowledge before a new
       request; crossing registers are not reset.
     - ``fabric_reset``
   * - P2
     - An asynchronously asserted reset reaching synchronous-reset flops
       clears the address flops but not the request flop, creating a write.
     - serious
     - Reset assertion is synchronized in both domains before it reaches
       functional flops.
     - ``core_reset``, ``fabric_reset``
   * - P3
     - Frames overlap, but K, C, modulation and frame number were not tied
       to a frame.
     - serious
     - Settings and number are captured at ``frame_start`` and kept with
       the frame; completed frames queue in order.
     - ``unused_codes``
   * - P4
     - The ``dec_`` link's ready latency is two cycles, not one, so a
       one-word margin loses data.
     - serious
     - Ready latency two; the first station keeps room for two words.
     - ``backpressure``
   * - P5
     - C = 3, K = 16 leaves two codes in each interval in no mini-slot.
     - minor
     - A frame has floor(128 / C) mini-slots; the rest of the codes are
       unused.
     - model test; ``unused_codes``

Changed plan
------------

After RTL freeze the stream registers of a fourth read phase and the write
buffer's second entry were made to depend on the lane count (one entry and
three phases up to 14 lanes, two and four from 15). The changed
specification was reviewed once more in the same way, by a reviewer given
only the requirements and the changed plan, who worked the stream counts for
every lane count from 12 to 32 and a cycle model of the buffer. No case lost
a word under the read schedule that the design uses. The four faults found
were in the text.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The one-entry buffer relies on a fixed read phase per stream and on
       a word being writable in its first cycle in the buffer, neither of
       which the plan stated. With a free choice of phase per pass, 12
       lanes, C = 2, K = 7 and a chip every cycle, a word meets a full
       entry.
     - minor
     - The read schedule (stream ``p`` reads word ``w`` in pass cycle
       ``4w - 6 + p``, phases 0 to 2 up to 14 lanes) and the write timing
       are stated.
     - the buffer's overflow assertion in every bench run; ``workload``,
       ``c2k13``
   * - C2
     - The latency budget's 29 write stalls came from the old rule, under
       which every word could be forced.
     - minor
     - At most one stall at the rated chip rate.
     - ``workload``
   * - C3
     - "Worst at C = 2, K = 7" read as the only setting with three
       streams, though many reach it, some inside one mini-slot.
     - minor
     - "First reached at", with the other settings named as existing.
     - model test of the read phases (every C and K, 12 to 21 lanes)
   * - C4
     - The forced write of a frame's last word did not say that the words
       ahead of it are forced too, so the last word could wait for many
       passes at 19 or 20 lanes.
     - minor
     - Each word ahead is forced in order; at most two forced writes and
       two stalls follow a frame's last chip.
     - ``c2k13`` (four streams at 24 lanes, smoke run only)

Release 1.1 change
------------------

The definition of STATUS bit 0 for release 1.1 and its patch were reviewed
by a reviewer given only the requirements, the changed interface
description and the patch, who drove the patched partition at its pins in
49 directed checks and built mutants of the bit. The RTL matched the text
in every case. The faults were in the text and in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A ``frame_start`` that drops a short frame, with a chip beside it
       that the new frame's settings drop, reads 1 and then 0, where the
       table gave 1 and 1 for every chip beside such a strobe.
     - minor
     - The table separates a chip that the new frame takes (1, 1) from one
       dropped for its settings (1, 0).
     - model test of the bit; reviewer's directed run
   * - E2
     - No check read the clearing edge to the cycle. A bit that clears one
       cycle early passed all twelve runs.
     - minor
     - Reads in the event's cycle and the next for the last chip, a short
       drop, a short drop with a chip, a queue drop and a ring drop.
     - ``registers``
   * - E3
     - A short drop with a chip that the new frame takes was not checked.
     - minor
     - Checked, 1 in both cycles and after.
     - ``registers``
   * - E4
     - A frame dropped by the queue was not checked, so a bit cleared by
       the record's push instead of the last chip passed.
     - minor
     - Bit 0 is 0 after a queue drop, and its clearing edge is read.
     - ``registers``
   * - E5
     - A pause after exactly 128 chips of a frame of two intervals was not
       read, so a bit taken from the chip index alone passed.
     - minor
     - Bit 0 is 1 in such a pause. The text says that a pause leaves the
       bit as it is.
     - ``registers``
   * - E6
     - The sweep's arm with the chip one cycle after the strobe accepted 0
       in every read.
     - minor
     - That arm requires 1 in the trial just after the chip.
     - ``registers``
   * - E7
     - The rules for a STATUS read or a FRAME_CONFIG write near a chip or
       strobe were given at the partition's pins only, not at the top's.
     - minor
     - Contention rows at the top's pins, with the 40-cycle window of the
       other bridge accesses.
     - ``registers`` (writes and strobes 40 cycles apart)
   * - E8
     - The interface did not say that a strobe with the counter invalid
       and no load waiting sends no ``frame_start``.
     - minor
     - Stated under Global registers.
     - ``registers``
   * - E9
     - IDENTITY is the same in both releases, so firmware can't tell the
       meaning of bit 0 from the registers.
     - note
     - Stated in the interface. Changing IDENTITY would change a second
       register, which the change must not do.
     - none
   * - E10
     - "First stored chip" could be read as the chip's word reaching the
       SRAM.
     - note
     - "The first chip that the frame takes, that is, one that is not
       dropped".
     - none

1200 MHz grade
--------------

The plan of the 1200 MHz grade (its own document, "1200 MHz speed grade")
was given to a reviewer who had no part in it, with the requirements and
the records of release 1.1. The reviewer re-timed the 1.1 layouts in STA,
re-read the Liberty figures and ran the release 1.1 testbench at the
grade's period. The plan was then fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The release 1.1 testbench at ``+period_ns=0.833``, as the sign-off
       command runs it: 11 of 12 runs pass, ``registers`` fails 17 checks
       (7 writes answered ERROR, 10 STATUS bit 0 edge checks). It passes
       only at exactly 1.0 ns.
     - serious
     - None in the design. The testbench writes 12 ``clk`` cycles after
       ``rst_n`` rises, inside the 12 ``hclk`` cycles in which the
       specification (Resets) allows ERROR, and aligns its STATUS trials
       on every fifth ``clk`` cycle as if ``hclk`` were 2.5 of them. The
       RTL answers as specified at each measured distance. The testbench
       is locked for the grade, so the run stands in ``tb/pending`` and the
       grade is not signed off.
     - sign-off bench of both grade levels; run record grade_1200 (the
       registers run at 0.833, 0.9, 0.95 and 1.0 ns). Release 1.2.1 fixed
       the testbench, with no change to the design: every wait that the
       specification gives in ``hclk`` cycles or in time is taken from
       ``hclk`` edges or the time, the accesses that a run depends on
       start after the reset window, one write inside it is judged by its
       answer, and trials that measure a distance through the bridge start
       at one phase of the two clocks. ``make bench-periods`` (twelve runs
       at five core periods and two ``hclk`` phases, all passing) and the
       sign-off bench, coverage, mutants and gate-level runs of both grade
       levels at 0.833 ns cover it (run record release_1_2_1).
   * - G2
     - ``mac_ready`` into ``u_mac_arbiter.mac_data`` needs 65.3 ps at SS,
       but the plan added the gains of removing hold buffers and of SLVT,
       which draw on the same 29 ps to 33 ps of hold room at FF.
     - serious
     - The plan derives the window: 51 ps to 75 ps at SS from that room,
       a margin of -2 ps to +22 ps, and names the clock's 78.8 ps as the
       larger lever.
     - grade top: sign-off setup at SS and hold at FF through ``mac_ready``
   * - G3
     - The plan gives both grade sign-off configurations a ``[frozen]``
       table; the top's had none.
     - moderate
     - ``[frozen]`` added to the top's configuration (start: the 1.0 top;
       ports, pins, pin order, outline, placement of the partitions).
     - frozen check of the top's grade sign-off
   * - G4
     - Nothing keeps the chip feed's port registers near the west edge; in
       1.1 ``port_valid`` stood 407 um from its pin with +28.3 ps left at
       0.833 ns.
     - moderate
     - None: the registers are placed by timing, and the plan has the
       grade's places and stage 1 slack read.
     - run record grade_1200 (``port_valid`` at x 444 um, +84.7 ps at SS)
   * - G5
     - Five hold-side budgets (``dec_last``, ``scan_out``, ``chip_valid``,
       ``reg_write``, ``rst_n``) are lower than the earliest outside part
       of 1.1 less 30 ps.
     - minor
     - The plan states the rule: a hold-side budget is never raised above
       the one it replaces (release 1.0's), so the top keeps its room.
     - ``make g1200-budget-check``
   * - G6
     - The plan allowed the budget to be revised "at most once"; the
       requirements revise it exactly once, recorded before and after.
     - minor
     - The plan names the one revision, from the grade's own flat timing,
       and its record.
     - run record grade_1200_budget
   * - G7
     - The utilization estimate counts hold buffers only, with 5.8% of
       cell area left before the floorplan check's 56%.
     - minor
     - The plan has the grade's synthesized area read before placement.
     - ``make g1200-check-floorplan-chan``; sign-off placement
   * - G8
     - The IR estimate scales the top's VSS from 0.763%, where the
       closure pair read 0.948%.
     - minor
     - The plan gives both: 1.07% (1.14% at the bound) from the larger.
     - sign-off ir of both grade levels
   * - G9
     - Re-timing the 1.1 partition at FF with LVT flops measured a loss of
       7.0 ps (SI) and 5.4 to 11.4 ps (D), not 13.4 ps, with 707 endpoints
       under the margin, and 97 SRAM write-data pins under 15 ps that the
       plan left out.
     - minor
     - The plan cites the measurement beside its estimate.
     - hold reports of the grade partition; sign-off hold at FF

Release 1.2 records
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The final stage's own report (``final.rpt``) read the constraints
       before the parasitics, so the reference latency of the port budgets
       came from placement estimates: the grade top's setup read +4.4 ps
       there against +15.2 ps in the ECO stage and sign-off.
     - minor
     - Both levels' final stages read the parasitics for each corner and
       then the constraints again, as the ECO stage does. Reports only:
       the database, DEF, netlist and GDS are written before.
     - release run of 1.2.1: ``final.rpt`` against the ECO stage's figures
       at every level of the three builds, and the six DEFs' sha256 sums
       against release 1.2's (run record release_1_2_1)
   * - V2
     - In the release run of 1.2 the sign-off of release 1.0 reported the
       lock check as not applicable, since the lock folder was put beside
       the clone only after that run.
     - minor
     - The release procedure (README, Release procedure) puts the lock
       folder in place and runs ``signoff lock`` before the first step.
     - release run of 1.2.1: lock passes in all six sign-off runs

Release 1.3 plan
----------------

The plan of release 1.3 (its own document, "Power and area recovery") was
given to a reviewer who had no part in it, with the requirements, the
targets of the release, release 1.1's sign-off outputs and databases and
the trial builds of the ``lp`` flow. The reviewer recomputed the plan's
tables from those outputs, ran the project's scan-shift check on the trial
netlists and timed them read-only. The plan and the flow were then fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The scan-shift check on the trial partition: chain 1 inverts once
       where 0 is expected, 385 mismatches; at the top the partitions'
       odd chains fail alike. Stitching again after the clock tree moved
       the input of a repair's inverter to the new last stage, and the
       equivalence checks, which hold ``scan_en`` at 0 and leave the scan
       outputs out, cannot see it.
     - serious
     - The walks from a scan port to a chain's first or last stage pass
       only non-inverting buffers, so the moved pin sees the chain's own
       polarity; the plan states that the re-stitch keeps each chain's
       polarity.
     - ``make lp-own-checks`` (scan shift through both levels' chains) in
       the release run (run record release_1_3)
   * - L2
     - Hold repair of misses alone in the partition left the worst hold at
       0.6 ps after detailed routing, against the 4 to 6 ps that flat
       timing takes off a block's hold.
     - serious
     - Item 3 is kept to the top; the partition keeps the padding of hold
       repair (684 hold buffers, sign-off hold 10.8 ps in the trial).
     - flat timing of the lp pair in all eight contexts (``make
       lp-checks``) and both levels' sign-off hold at FF
   * - L3
     - The plan's own figures gave item 1 about 1.0 mW against 1.12 mW
       asked, and the estimate counted the 1,008 already gated bits as
       new and left out the gates' own power and the clock tree.
     - moderate
     - Item 1 splits the flops by the project's tables (1,464 free
       enable flops gated, 103 left with their multiplexer, 1,008 behind
       RTL gates gated again), counts the gates and the leaf buffers, and
       says that the measured power decides.
     - sign-off power of the lp partition (run record release_1_3)
   * - L4
     - "No implementation changes" the SRAMs' 13.98 mW: a clock gate on
       each SRAM clock pin would, since the chip SRAMs are enabled in 6.5
       to 7.1% of the workload's cycles.
     - moderate
     - The plan gives the reason it stays out: the gate changes the
       netlist at the macro's pins, where the equivalence checks compare
       it with the RTL, so it needs an RTL change.
     - none; stated as outside the release
   * - L5
     - The spare flop (``DFFHQNx1``) has no scan input, so a metal-only
       fix that uses it adds a register that no chain reaches.
     - moderate
     - The spare flop is ``SDFHx1`` with every input tied, excluded from
       the chains by name until an ECO joins it; the scan-shift check
       counts it out by the same name.
     - ``make lp-spares``, ``make lp-own-checks`` and the floorplan check
       of the lp partition
   * - L6
     - At the top no group holds a multiplexer's AO22 with an inverter,
       each kind but the nearest group lies up to 30 to 36 um away, and
       the spares are 1.8% of the cells, not about 1%.
     - moderate
     - The top's second mix carries an inverter; the plan states the
       reach of each kind (about 32 um at the top) and the share, which
       the narrow band, channels and margins force for a 20 um reach;
       ``scripts/spare_table.py`` reports the reach of each kind and the
       share.
     - ``make lp-spares`` (run record release_1_3)
   * - L7
     - Several tables (flops by clock, the area split, the sample hold
       paths, the neighbour pairs, the trial syntheses) came from scratch
       scripts, not from the project's.
     - moderate
     - ``scripts/hold_causes.tcl`` (``make hold-causes``) writes the
       neighbour pairs and the sample paths; ``scripts/power_breakdown.py``
       the flops by clock; the trial synthesis is the lp synthesis, whose
       log gives the gates.
     - the make targets named, on release 1.1's databases
   * - L8
     - Insertion sampled every fourth row to the planned centre, the check
       every row to the placed group: the trial top read 19.96 um against
       20 um.
     - minor
     - The stage aims at 18 um in the partition and 19 um at the top.
     - ``make lp-spares``
   * - L9
     - The flops-by-clock table gave internal power under a plain power
       heading.
     - minor
     - Column labelled.
     - the plan
   * - L10
     - 31.0 mW is 5.3% off the 21.1 mW, not 5%; 8 x 31.0 + 5.8 is 253.8.
     - minor
     - The plan and the lp configurations state 1.12 mW (5.3%) and the
       top's own 6.0 mW under 254.0 mW.
     - the plan
   * - L11
     - The buffers of synthesis in the area table held the 465-cell
       scan-enable tree.
     - minor
     - Split into its own row.
     - the plan
   * - L12
     - One of the three port samples (``dec_data[25]``) would fall under
       the margin without its buffer, against the text.
     - minor
     - All three samples shown and the sentence corrected.
     - the plan
   * - L13
     - The top's clock tree script builds no tree behind the inferred
       gates, which the plan did not say.
     - minor
     - Stated: each gate drives at most 11 flops itself, and the sign-off
       clock slew and arrival checks judge it.
     - clocks check of the lp top's sign-off

Release 1.4 plan
----------------

The plan of release 1.4 (its own document, "Metal-only ECO") was given to
a reviewer who had no part in it, with the requirements, the plan, the
register description it implements and release 1.3's layouts, netlists and
record. The reviewer replayed the plan's tables as a Verilog edit of
release 1.3's routed partition netlist, ran the equivalence checker and
the simulator on it and timed release 1.3's netlist read-only. No routing
was part of the review. The plan and the flow were then fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The project's equivalence job on the ECO netlist ends with no
       answer (exit 2, "319 registers have no partner") while the spare
       register keeps its spare name, with either synthesis's hints; with
       the register named as the patched synthesis names it and that
       synthesis's hints it proves equal in 21 s.
     - serious
     - ``make eco2-equiv-chan`` gives the checker a copy of the netlist in
       which the spare register takes the synthesized register's name
       (``scripts/eco_rename.py``) and the patched synthesis's hints. The
       layout keeps the spare's name. The sign-off's ``equiv`` and
       ``rtl`` checks pair registers by function and need no rename.
     - ``make eco2-equiv-chan``; sign-off ``equiv`` and ``rtl``
   * - M2
     - The AO22 of ``chip_drop_cause`` has four inputs and the table gave
       three signals: with B2 left on the tie, settings drops never set
       bit 7 (STATUS 0x00 after a settings drop in the reviewer's
       simulation).
     - moderate
     - The table gives B1 and B2 both ``settings_bad``, as the flow joins
       them, and the ECO stage stops if any input of a taken spare is left
       on a tie net.
     - ECO stage; ``drops`` and ``registers`` settings-drop checks;
       equivalence
   * - M3
     - The top's chains 0 to 15 pass the partitions' chains through, so
       eight of the eighteen change length and polarity; release 1.3's
       top chain description fails 8 of 18 chains with the ECO partition.
     - moderate
     - The top's scan-shift check reads the partition's chain table from
       the ECO, which lists the new register; the hand-off description in
       the integration notes gives the new lengths.
     - ``make scan-sim-top`` in ``make eco2-checks``
   * - M4
     - Release 1.3's spare table requires every spare to be free, so it
       fails on a correct ECO.
     - minor
     - ``scripts/spare_table.py --base`` reports the spares taken and
       those left by group, and fails only on a cell added, moved or
       resized or an input left open.
     - ``make eco2-spares``
   * - M5
     - The spare of a gate is chosen by what it reads only, so
       ``read_data`` can land far from the register it feeds (48 um in the
       reviewer's replay).
     - minor
     - A gate that drives an existing pin is also drawn to that pin (its
       anchor), at both levels.
     - ECO report (distance of each spare to the farthest pin it joins)

Release 1.5 plan
----------------

The first form of release 1.5's plan ("Bridge reset mend") qualified
``transfer`` and ``raise`` with the pin and kept the bridge's flops on the
fabric reset synchronizer. It was given to a reviewer who had no part in
it, with the requirements, the plan, its RTL patch, the bridge's RTL and
the top's constraints. The reviewer simulated the RTL with a delayed pin, a
master that changes its outputs after the fall and a scoreboard at the
bridge's core side, on the mended RTL, release 1.4's and four variants. No
layout was part of the review. The plan, the patch and the ECO were then
changed to the form that the plan now gives.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - ``hresetn`` falls 0.1 ns before the address-phase edge of a write
       and stays low across three edges; the design sees the pin 0.3 ns
       late. The synchronizer's first stage misses the first edge, so the
       bridge's flops are never reset, and the write is raised after the
       release with the HWDATA of that time and no hold-off.
     - serious
     - The bridge takes its reset from the pin itself, so every low edge
       resets it; the synchronizer is removed (``eco/bridge_reset.patch``).
     - ``fabric_reset`` late-pin trials; ``make eco3-bench-bad`` (the
       first form fails them)
   * - B2
     - A fall near the edge that raises the request can reach the request
       and the crossing registers' clock gates in either order; a positive
       margin is not enough, and hold buffers move the pin's paths.
     - serious
     - The request's D is stopped from the pin's buffer, ahead of the long
       reset path to the gates. The ECO stage measures the order on the
       routed, extracted top with setup and hold windows and stops if it is
       not positive; the order through the old D logic alone is reported
       as the bad input.
     - ECO stage report: +133.0 ps (SS), +69.3 ps (FF); -272.2 / -127.3
       ps without the term
   * - B3
     - A request that carries the previous access's address and data (a
       repeated write) passes the cut-write checks.
     - serious
     - A scoreboard at the partitions' register pins checks every core
       access against a transfer the bus took. The sign-off's bench
       refuses references into the design, so it runs in the project's
       own runs only, and it can't see global registers or read data.
     - ``make eco3-bench-bad`` (``bridge_request_late_reset``);
       ``make eco3-bench-periods``
   * - B4
     - Removing the pin from ``transfer`` survives every run.
     - minor
     - None possible at the pins: with the flops reset at every low edge
       the change is invisible there, as the held-write trial shows. The
       qualification stays, since the address registers must not take
       AHB inputs in reset. Listed as a weakness.
     - held-write trial of ``fabric_reset`` (fails on release 1.4)
   * - B5
     - A STATUS read cut after its first data-phase cycle clears bit 7
       and returns nothing.
     - minor
     - Specified: a STATUS read that the core has taken clears bit 7 even
       when ``hresetn`` abandons it (interface description, Channel
       registers).
     - not tested (verification plan, weaknesses)
   * - B6
     - A fall 0.25 ns before the edge with HWDATA changing at the fall
       raises the request with the data of the reset.
     - serious
     - The ECO stage measures how long HWDATA must hold after the fall
       (143.9 ps at SS, 73.1 ps at FF); the integration notes give it.
     - ECO stage report; integration notes, Resets
   * - B7
     - The fall now reaches D and enable pins directly, and neither timing
       analysis nor the crossing check models it, since the constraints
       time ``hresetn`` as a synchronous input.
     - minor
     - Stated in the plan; the order measurement of B2 stands for it.
     - ECO stage report
   * - B8
     - The plan's bench patch did not exist yet, so nothing showed the
       test failing on release 1.4.
     - minor
     - ``tb/eco3_bench.patch`` is in the tree and its checks are run on
       the bad inputs.
     - ``make eco3-bench-bad``
   * - B9
     - A tap on the pin's buffer loads the ``hresetn`` to ``hreadyout``
       path, whose budget is 225 ps.
     - minor
     - The ECO taps the copy after ``rebuffer17``, off that path, and
       reports the slack through every moved pin before and after; the
       top's worst setup is unchanged (+99.9 ps at SS).
     - ECO stage report; top sign-off timing
   * - B10
     - ATPG patterns must be made again, and the new NAND inputs on the
       pin are untestable if ``hresetn`` is held in capture.
     - minor
     - Noted in the integration notes: ``hresetn`` must be free in
       capture for those faults. The request's term is redundant, so one
       of its faults can't be detected.
     - not run (no ATPG in the project)
   * - B11
     - IDENTITY reads 0x5CD70104 in release 1.5 as in 1.4, so software
       can't tell whether the mend is there.
     - minor
     - Kept: the change asks for no register change. The hand-off
       manifest names the release (interface description, Global
       registers).
     - none
   * - B12
     - The plan and the patch comment said the flops see the reset two
       edges after the pin; it can be three.
     - minor
     - The synchronizer is gone, and the texts say the next edge.
     - document change

Results
-------

Each covering test or run was made on the design at RTL freeze. Testbench
runs are those of the sign-off command's bench check, which passed all
twelve at both levels.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - ID
     - Result
     - Run
   * - R1
     - Frame latency 22,167 cycles at K = 16, C = 32, 128-QAM, eight
       channels in step, against 25,000.
     - ``workload``
   * - R2
     - Every packet's channel number checked for two identical channels;
       pass.
     - ``same_config``
   * - R3
     - The read scheduler's assertion fired at LANES = 24, C = 2, K = 13
       and never at 12; ``c2k13`` passes.
     - ``c2k13``; smoke run at 24 lanes
   * - R4, P1, P2, S4, S6, S13
     - No access created or repeated after 48 ``rst_n`` pulses and 40
       ``hresetn`` pulses at many phases; a transfer in the first cycle
       after ``hresetn`` waits and completes; after ``rst_n`` both ERROR
       and OKAY occur with matching effect.
     - ``core_reset``, ``fabric_reset``, ``first_cycle``
   * - R5, P4
     - Every word checked under random ``mac_ready`` and 12% ready;
       246 round-robin grants judged.
     - ``backpressure``
   * - R6
     - Counter invalid after ``rst_n`` until reloaded; later frames decode
       with the reloaded numbers.
     - ``core_reset``
   * - R7, S10
     - First frame decodes after ``mac_ready`` returns, second dropped and
       counted in DROPS_RING.
     - ``ready_low``
   * - R8
     - Chip macros in MY, R0, R0, pin columns facing 18.6 um channels;
       floorplan check passes 31 items.
     - ``make check-floorplan-chan``
   * - R9
     - Die 613.008 by 246.240 um, derived from the 142.992 um partition
       with 10.8 um channels and 4.32 um margins.
     - top floorplan
   * - R10
     - Port registers on the common tree within +4.6 and -1.8 ps of the
       mean arrival; the sign-off clocks check passes.
     - top clock tree; top sign-off
   * - R11, P5, S7
     - Zero correlation of every pair of the 128 codes; unused codes give
       no packet; metric spread bounds reached and never passed.
     - model tests (192 pass)
   * - S3
     - The worked QPSK case releases x1 = 1; QPSK at four times its usual
       gain decodes correctly.
     - model test; ``modulations``
   * - S5
     - The first pass waits for a frame's last word; no row in the buffer
       was read in smoke runs at 20 lanes with 94 forced writes.
     - ``c2k13``; smoke runs at 20 lanes
   * - S11, S12, S14, P3
     - Drop rules, settings captured at ``frame_start`` and register races
       outside their order-free windows; pass.
     - ``registers``, ``drops``, ``unused_codes``
   * - S1, S2, S8, S9, S15, S16
     - Stated in the specification; figures in the README's table.
     - sign-off runs of both levels
