ECO 1: STATUS bit 0 from a frame's first chip (release 1.1)
===========================================================

Cause
-----

The interface left STATUS bit 0 ("a frame is being written") open for a
frame that has had a ``frame_start`` and no chip yet. Release 1.0 shows 1
from every ``frame_start`` with settings in range, so firmware reads "being
written" on a channel that receives no chips at all, such as one the top
never enabled, and 0 with settings out of range, although the partition
finds such settings only at the first chip. The interface now defines the
bit from the frame's first stored chip until its last chip or its drop,
with the exact cycles at the partition's pins (section Channel registers).

Change
------

``eco/status_bit0.patch`` changes the released RTL and main's testbench.
The writer's existing ``writing`` register and its count of stored chips
give ``frame_written = writing && chips_seen``, which replaces ``writing``
as the source of STATUS bit 0. No register is added, so the scan chains
keep their lengths. The testbench now checks the bit exactly where it
accepted either value, including a read in the first chip's cycle (0) and
in the next (1). On the patched copy all twelve runs pass; on 1.0's RTL the
registers run fails on seven checks.

ECO flow
--------

``make eco1`` applies the patch to a copy of ``rtl/`` and ``tb/`` under
``build/eco1/src/``, synthesizes the patched partition with the release's
script and settings, and then works on the routed databases that ``make``
builds from the frozen scripts.

The synthesis of the patched RTL has 24,845 cells against 24,772, and a
comparison of the two netlists by the structure of each register's input
cone found 5,453 of 13,845 endpoints changed: the synthesis restructures
the lanes' adders and much else from one run to the next. The changed
cones are therefore found by the equivalence checker, with registers
paired by name. It compared 13,991 points in 3 seconds and found one that
differs, the input of ``u_regs.reg_rdata[0]``, the read register's bit 0.

``scripts/eco_cones.py`` writes the new netlist's cone of that input, down
to registers, macros and ports, and stops at any net whose cone has the
same cells and sources as a net of the old netlist that the routed database
still holds. ``flow/chan/eco1.tcl`` then edits the routed database of
release 1.0:

::

   1 endpoints moved to new cones: u_regs.reg_rdata[0]$_SDFFE_PP0P_
   12 cells copied from the new synthesis, 29 cone inputs joined
   4 cells swept as dead: _26455_, _26450_, _26424_, _26449_
   12 cells legalized, 46 nets routed again
   after the edit, func: setup 36.9 ps and hold 27.0 ps at SS, setup 251.0 ps and hold 9.3 ps at FF
   after the edit, shift: setup 6209.4 ps and hold 27.0 ps at SS, setup 6351.0 ps and hold 9.3 ps at FF
   after the edit: 0 pins over a slew, load or fanout limit
   188131 fillers taken out, 188088 put back, 43 left out under new or changed cells
   29 cells added, 47 removed, 0 resized, 0 moved
   scan: 6707 scan flops, chains unchanged

The 29 cells added and 47 removed of the flow's own count include the
fillers (17 new in the gaps, 43 gone under the new cells). Every other cell
was locked while the new ones were legalized. The router drew the nets
without wires again in 1.4 seconds with no violation left. No check missed
in either mode at either corner, so no repair ran, and the figures equal
those of the 1.0 database (its own ECO stage: setup +36.9 ps at SS, hold
+9.3 ps at FF, in both modes).

The top was timed with the ECO'd partition's hand-off views in both modes
at SS and FF (``flow/top/eco1.tcl``): setup +100.6 ps and hold +37.8 ps
at SS, setup +162.9 ps and hold +9.3 ps at FF in the functional mode, and
nothing missed in the shift mode, so it was saved unchanged. Its DEF is
byte-identical to release 1.0's, and its synthesis from the patched RTL,
in which the partition is a black box, equals 1.0's netlist. Only its GDS
changes, which merges the 1.1 partition.

The partition's hand-off LEF keeps every pin shape of 1.0. Its M3
obstruction shapes follow the new wires inside the partition. In the
Liberty views only the arcs of ``reg_rdata[0]`` move, by at most 5.2 ps at
SS and 1.9 ps at FF, because the read register's own output gained a load
in the new cone (the register holds its value while ``reg_read`` is low).

Goals and the frozen check
--------------------------

The goals of the ECO's sign-off configurations are derived from the edit
before it ran. At the partition, the copied cone has 12 gates, so at most
40 cells may be added, which leaves room for the buffers of one repair
round. The edit touches the 12 new nets, the 29 nets that gain a load and
the register's input net, 42 in all, so at most 100 nets may be routed
again, as many neighbours again as the router moves. No cell may move. At
the top, no cell may be added, removed or resized.

The frozen check of the partition starts from the released DEF and keeps
ports, pins, pin order, outline, placement (no released cell moved or
removed) and the clock tree. The four swept gates are its exceptions. The
sign-off command takes no start that equals the final layout, and the top's
DEF equals 1.0's byte for byte. The top's frozen check therefore starts
from the released netlist and keeps ports, netlist, logic and the clock
tree, and ``make eco1-top-unchanged`` compares the two DEFs, which covers
placement, pins, pin order, outline and wiring.

.. table:: Frozen check and goals (record run)

   ==================  ==========  ===========  =======
   figure              partition   goal         top
   ==================  ==========  ===========  =======
   cells added         12          at most 40   0
   cells removed       4 (listed)               0
   cells resized       0                        0
   cells moved         0           0            (DEF identical)
   nets routed again   52          at most 100  (DEF identical)
   ==================  ==========  ===========  =======

The sign-off command counts 52 nets whose wiring changed, against the 46
whose wires the flow removed; the six others were not broken down (nets
that the router moved to make way, or that lost a swept gate).

Sign-off of the ECO pair
------------------------

A clone of commit ``2e29c86``, whose build folder held the release's
partition and top, ran ``make signoff-eco1 THREADS=8
SIGNOFF_ARGS=--record``, which wrote the partition's record. The top
failed its frozen check there (the start equal to the final layout,
above) and its goals on figures that check gives; with the frozen check
changed in ``6d53879``, ``signoff run signoff/scdma_top_eco1.toml -j 8
--record`` passed and wrote the top's record. The function checks of
these runs used the testbench before the mutant survivors' phases, and at
the top after them.

::

   SIGNOFF PASS scdma_chan_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS scdma_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   budget_record: every outside part lies within its budget and every slack through a port is positive, in every instance, mode and corner
   own checks: all passed

.. table:: Release 1.0 against the ECO pair (whole sign-off runs; 1.0 from its release run)

   ============================  =====================  =====================  ==================  ==================
   figure                        partition 1.0          partition 1.1          top 1.0             top 1.1
   ============================  =====================  =====================  ==================  ==================
   setup, func, SS / FF (ps)     +46.1 / +263.9         +46.1 / +264.7         +101.7 / +172.7     +101.7 / +172.7
   hold, func, SS / FF (ps)      +25.5 / +9.3           +25.5 / +9.3           +37.0 / +9.2        +37.0 / +9.2
   setup, shift, SS / FF (ps)    +6,207.5 / +6,363.9    +6,209.1 / +6,364.7    +714.7 / +862.5     +714.7 / +862.5
   hold, shift, SS / FF (ps)     +25.5 / +9.3           +25.5 / +9.3           +37.0 / +9.2        +37.0 / +9.2
   IR drop (estimate)            0.67%                  0.67%                  0.83%               0.83%
   cells placed                  29,025                 29,033                 13,952              13,952
   cells, all levels             24,764                 24,837                 207,560             208,144
   wire (um)                     131,133                131,225                199,990             199,990
   DRC / router markers          0 / 0                  0 / 0                  0 / 0               0 / 0
   mutants, all / control        29 / 30, 20 / 20       29 / 30, 20 / 20       29 / 30, 16 / 20    29 / 30, 17 / 20
   ============================  =====================  =====================  ==================  ==================

Flat timing of the ECO pair gave, as for 1.0, functional setup +32.1 ps
at SS (``u_chan1``; +36.9 ps in the other seven) and hold +9.4 ps at FF
in all eight copies. In the budget check every port's outside part is the
same as 1.0's to the tenth of a picosecond, and the slack through each
port moved by at most 0.1 ps. Scan shift passed through the partition's
two chains and the top's 18, and the four-state check, the chip-feed
latency (4 cycles at all eight) and the SLVT share (0%) passed.

Each gap below is the budget less the latest outside part, or the
earliest outside part less its budget, over the eight instances and both
corners. The outside parts are equal in both releases, so one gap serves
both. The shift mode gives the same outside parts for the functional
ports.

.. table:: Port budgets in the functional mode, release 1.0 against 1.1 (ps; release runs' budget checks)

   ==================  ======================  ===================  ========================  =======================
   port                budget, late / early    gap, late / early    setup slack, 1.0 / 1.1    hold slack, 1.0 / 1.1
   ==================  ======================  ===================  ========================  =======================
   ``chip_i``          505 / -5                147.1 / 27.6         418.9 / 418.9             65.6 / 65.6
   ``chip_q``          455 / -5                66.9 / 32.4          411.0 / 411.0             71.7 / 71.7
   ``chip_valid``      390 / -5                61.1 / 42.1          464.1 / 464.2             77.7 / 77.7
   ``dec_data``        490 / -30               263.7 / 13.6         506.1 / 506.1             51.9 / 51.9
   ``dec_last``        410 / -15               209.6 / 36.1         585.0 / 585.0             54.5 / 54.5
   ``dec_ready``       455 / 0                 193.7 / 34.1         533.9 / 533.9             79.1 / 79.1
   ``dec_valid``       620 / -15               53.1 / 29.8          209.9 / 209.9             59.1 / 59.1
   ``frame_number``    475 / -5                57.9 / 26.6          359.5 / 359.5             73.4 / 73.4
   ``frame_start``     295 / -5                80.3 / 30.2          568.2 / 568.1             80.5 / 80.6
   ``reg_addr``        395 / -5                79.8 / 29.3          480.5 / 480.4             75.8 / 75.8
   ``reg_rdata``       395 / -10               127.3 / 18.9         498.2 / 498.3             44.9 / 44.9
   ``reg_read``        330 / -5                53.5 / 33.3          517.7 / 517.6             74.2 / 74.3
   ``reg_wdata``       385 / -10               71.6 / 33.8          493.0 / 493.0             72.4 / 72.4
   ``reg_write``       390 / -5                82.4 / 37.4          483.0 / 483.1             75.1 / 75.0
   ``rst_n``           435 / -5                134.9 / 35.6         521.6 / 521.5             65.9 / 66.0
   ``scan_in``         550 / -40               118.2 / 29.1         229.7 / 229.7             64.8 / 64.8
   ``scan_out``        600 / -25               37.1 / 44.3          168.7 / 168.7             75.0 / 75.0
   ==================  ======================  ===================  ========================  =======================

The layout picture of the ECO'd partition is ``pictures/chan_eco1.png``.

Not run or not judged
---------------------

The repair rounds of the ECO scripts did not run, since nothing missed.
DRC is sampled, as for 1.0. The scan check inside the partition's ECO
script was seen to fail after the record run, as below. The top's
placement, pins and wiring are shown unchanged by the DEF comparison, not
by the sign-off command's frozen check. The function checks of these runs
used the testbench of their commits, which later gained checks (the
release run uses the final one).

The scan check was made to fail by ``make eco1-scan-test``, which runs
the partition's ECO in ``build/eco1_scan_test`` on the build tree's 1.0
database, with ``tests/cases/eco1_scan_moved.tcl`` appended to the ECO's
cone script. That edit moves one scan flop's scan input to another net.
The ``-o`` options keep make from rebuilding the two databases. The
router's error prefix is left out of the third line.

::

   make THREADS=4 -o build/eco1/chan/cones.tcl -o build/chan/6_final.odb eco1-scan-test
   scan test: chip_i_q\[0\]$_DFF_P_/SI moved from _03867_ to _03872_
   eco1: the scan chains changed (6707 scan flops, 1 scan inputs on other nets)
   PASS eco1 scan test: the scan check stopped the ECO run (exit 2)

The target took 7 s. With ``ECO1_SCAN_FAULT=`` the cone script ran
alone, the ECO run passed in 10 s with ``scan: 6707 scan flops, chains
unchanged``, and the test failed as it should. That run's DEF and netlist
equal the 1.1 partition's byte for byte. An edit script that stops with
an unrelated error also failed the test.
