Release 1.5
===========

Release 1.5 gives the register bridge its fabric reset from the ``hresetn``
pin itself: from the pin's fall the bridge takes no AHB transfer and raises
no request to the core, and every ``hclk`` edge at which the pin is low
resets its flops (specification, section Resets). It is made on release
1.4's routed top with four of release 1.3's spare cells and new wires
below M5 (plan: "Bridge reset mend"; build ``eco3``). The partition is
release 1.4's, unchanged. No cell is added, removed, moved or resized at
either level, fill included, and only M2, V1, V2, M3, V3 and M4 of the top
change.

The release run is that of ``make signoff-eco3 SIGNOFF_ARGS=--release`` on
a fresh clone of commit ``97ed06e`` with an empty build folder and the
lock folder in place beside it, at 8 threads on this machine, on 23
December from 01:42 to 02:28 UTC.
``signoff lock`` printed LOCK PASS before the first step. The run built
release 1.0's levels, release 1.3's and release 1.4's, then the eco3 top,
and gave SIGNOFF PASS at ``scdma_chan_eco3`` (30 checks) and ``scdma_top_eco3``
(31 checks) with the release bars, the lock, frozen, goals and record checks
passing, and every project check of ``make eco3-checks`` passing. The eco3
top's DEF (sha256 ``7874c424a0fc43f4``) and the partition's
(``dc84db74d64f0465``) are byte-identical to those of the working build,
whose whole ``make signoff-eco3 SIGNOFF_ARGS=--record`` run wrote the rows
of ``runs/signoff.csv`` (the sign-off command refuses ``--record`` with
``--release``).

The fault
---------

Until release 1.4 the bridge's flops took the fabric reset through a
two-flop synchronizer, two or three ``hclk`` edges after the pin, and went
on taking transfers and raising requests meanwhile. A write cut by
``hresetn`` in its first data-phase cycle reached the core with the HWDATA
that the master drove from the fall, and a STATUS read cut so cleared bit
7. Release 1.5's testbench shows it on release 1.4's RTL: all 12 cut writes
read back the data of the reset (``cut trial 0: CHANNEL_ENABLE write of
0xa519f3ee cut by hresetn reads back 0x00000039, the HWDATA driven from the
fall (0xbd5f4639)``), and every cut STATUS read loses bit 7.

The first form of the mend qualified ``transfer`` and ``raise`` with the
pin and kept the flops on the synchronizer. Its review (design review,
section Release 1.5 plan) found that a fall just before an edge can be
missed by the synchronizer's first stage, so that a pulse of three edges
never resets the bridge and a write taken at that edge is raised after the
release with the HWDATA of that time (B1), and that a fall near an edge can
reach the request and the crossing registers' clock gates in either order
(B2). That form was built and checked once (sign-off trials of the logic,
timing, layout and deck checks, all passing) and then replaced. The
released form takes the reset from the pin, and the ECO orders the request
ahead of the clock gates.

The change
----------

``eco/bridge_reset.patch`` connects the bridge's ``rst_n`` to the pin,
qualifies ``transfer`` with it and removes ``reset_sync_release``.
``tb/eco3_bench.patch`` adds the cut trials, the late-pin trials, the
held-write trials, the port checks on ``hreadyout`` and ``hresp`` in reset
and the bridge scoreboard (verification plan, section on the fabric reset
and the checks of release 1.5's testbench). The ECO finds its nets by
function (``flow/eco3/top_nets.txt``, ``build/eco3/top/nets.txt``): the
bridge's reset gate, ``transfer``, ``hsel`` and the copies of the pin.

.. table:: Top: the change, the spare each gate took and its reach (ECO report ``build/eco3/top/reports/eco3.rpt``; reach to the farthest pin of the nets it joins)

   ==================  ==========  =========  =========================================  ==========
   signal              spare       cell       joins                                      reach (um)
   ==================  ==========  =========  =========================================  ==========
   bridge's reset      (AND2)      none       ``_09719_/A`` moved from the                none
                                              synchronizer's QN to the pin's complement
   ``hsel_gated_n``    spare_46_3  NAND2x1    ``net1507`` (hsel), ``net17`` (pin)        46.5
   ``hsel_gated``      spare_46_1  INVx2      the AND3's C pin (``transfer``)            21.4
   ``request_next_n``  spare_44_3  NAND2x1    the request's old D, ``net17`` (pin)       46.5
   ``request_next``    spare_44_1  INVx2      ``bridge_request``/D                       18.2
   ==================  ==========  =========  =========================================  ==========

The pin is tapped after ``rebuffer17`` (``net17``). The port's own net is
routed on M5 and M6, so joining it would change kept masks; the copies at
the input buffer and after the hold buffer carry the ``hresetn`` to
``hreadyout`` path, whose slack is the top's least (107.6 ps at SS), while
``net17`` had 860.9 ps. The synchronizer's two flops stay with no load.
The top's spares left: 257 of 264 (``make eco3-spares``).

Routing and masks
-----------------

Eleven nets were routed again on M2 to M4, all routed below M5 before:
the two that the AND2 input left and joined, the four new nets, ``hsel``'s
buffered net, the pin's copy, the request's old D net and the two groups'
tie nets. The router took them first and without timing.

.. table:: Masks of the top, release 1.5 against release 1.4 (``build/eco3/checks/masks_top.rst``; the partition within the top's GDS: 42 layers, all unchanged)

   ======  =====  ==========  ==========  ============  ==============
   layer   mask   old shapes  new shapes  XOR polygons  result
   ======  =====  ==========  ==========  ============  ==============
   M1      yes    7,597,442   7,597,445   0             unchanged
   M2      yes    2,955,890   2,955,908   33            changed
   V1      yes    11,616,070  11,616,073  43            changed
   V2      yes    1,070,931   1,070,942   43            changed
   M3      yes    2,038,168   2,038,220   37            changed
   V3      yes    487,295     487,318     37            changed
   M4      yes    766,039     766,074     18            changed
   V4, M5  yes    as before   as before   0             unchanged
   ======  =====  ==========  ==========  ============  ==============

M1 gains three shapes that coincide with existing ones, so its XOR is
empty. Every base layer and every layer from V4 up is unchanged.

Timing and order
----------------

The ECO stage timed both modes at SS and FF after the route and would have
stopped on a miss. The top's worst slacks are release 1.4's: setup +99.9 ps
at SS and hold +6.2 ps at FF in the stage's own analysis.

.. table:: Paths through the changed pins, functional mode, before and after the ECO (ps)

   ==============================================  ================  ===============
   through                                         setup SS          hold FF
   ==============================================  ================  ===============
   the AND3's C pin (``transfer``)                 +1015.7 / +856.8  +36.0 / +63.6
   ``bridge_request``/D                            +899.1 / +808.1   +57.7 / +45.1
   the reset gate's moved input                    +1923.6 / +809.8  +55.7 / +70.3
   ``rebuffer17``/Y (the tapped copy of the pin)   +860.9 / +808.1   +12.6 / +19.2
   ==============================================  ================  ===============

.. table:: Order at the fall of hresetn and the hold of HWDATA (ECO report)

   ==============================================================  ========  ========
   figure                                                          SS        FF
   ==============================================================  ========  ========
   request stopped ahead of the crossing registers' clock gates    +133.0    +69.3
   the same through the request's old D logic alone (bad input)    -272.2    -127.3
   HWDATA hold needed after the fall at the pin                    143.9     73.1
   latest fall before an ``hclk`` edge that stops the request      64.1      21.5
   ==============================================================  ========  ========

The last row is the bound that the stage's order check uses, taken against
the ``hclk`` edge at the pins with no clock uncertainty: a fall at the
``hresetn`` pin at least that long before an edge keeps the request from
rising at that edge. The release run's stage computed it without writing
it; ``make eco3`` on the working build at commit ``8640db3`` with the stage
changed to write it (23 December, 03:43 to 03:47 UTC; of the layout
stages only the ECO stage was redone, and the GDS files and manifests were
written again) gave the figures above and the other rows unchanged, with the top's
DEF sha256 equal to the release run's (``7874c424a0fc43f4``).

.. table:: Sign-off and flat timing, release 1.4 against 1.5 (ps)

   ======================================  ==============  ==============
   figure                                  release 1.4     release 1.5
   ======================================  ==============  ==============
   partition setup at SS / hold at FF      +29.3 / +11.3   +29.3 / +11.3
   top setup at SS / hold at FF            +100.2 / +8.9   +100.2 / +8.9
   flat, all eight copies, setup / hold    +22.8 / +11.6   +22.8 / +11.6
   port budget in every context            holds           holds
   ======================================  ==============  ==============

Flat timing and the budget check are those of ``make eco3-checks``
(``build/eco3/top/reports/flat_timing.rpt``, ``budget_check.rst``).

Sign-off
--------

.. table:: Sign-off of release 1.5 (release run; the whole ``--record`` run gave the same figures)

   ============================  ===========================  ===========================
   figure                        ``scdma_chan_eco3``          ``scdma_top_eco3``
   ============================  ===========================  ===========================
   verdict                       PASS, 30 checks              PASS, 31 checks
   frozen                        ports, netlist, logic and    base layers, ports, pins,
                                 clock tree against 1.4's     pin order, outline, M5 to
                                 netlist; DEF sha256 equal    M9 and V4 to V8 against
                                 to 1.4's                     1.4: 0 changes
   power (goal 31.0 / 254.0)     29.802 mW (1.4: 29.802)      244.33 mW (1.4: 244.33)
   cell area (equal to 1.3)      4,337.9 um2                  2,059.6 um2
   static IR drop, VDD / VSS     0.62% / 0.62%                1.21% / 1.14%
   bench, gate-level runs        15 of 15, 24 of 24           16 of 16, 24 of 24
   coverage, lines / branches    99.7% / 98.9%                99.8% / 99.1%
   mutants, all / control        30 of 30 / 20 of 20          29 of 30 / 17 of 20
   equiv, rtl                    pass, pass                   pass, pass
   DRC, LVS, routing             pass                         pass
   ============================  ===========================  ===========================

::

   PASS  frozen       4 of 4 items passed, 27 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS scdma_chan_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       15 of 15 items passed, 70 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS scdma_top_eco3: 31 passed; not applicable: antenna, rebuilt, faults

The top's mutant survivors are 2, 99, 100 and 108, as in release 1.4, and
none was drawn in the bridge. The sign-off's bench runs release 1.5's
testbench without the bridge scoreboard.

Checks of the project
---------------------

``make eco3-checks`` passed in the release run: flat timing and the budget
in all eight contexts, scan shift of both levels (2 and 18 chains), the
four-state check, the chip-feed latency (4 cycles at all eight), the SLVT
share, the partition's DEF against release 1.4's sha256, hold buffers (669
and 98, as in release 1.4), the spare table, the mask comparison and the
equivalence of the top's ECO netlist with the patched RTL (EQUIVALENT;
release 1.4's netlist, the bad input, came out NOT EQUIVALENT on the
working build). ``make eco3-bench-bad`` and ``make eco3-bench-periods``
(120 of 120 with the bridge scoreboard) passed on the working build and in
the CI dry run, a fresh clone of ``97ed06e`` run with an empty home folder:
"ci: 21 passed, 0 failed" in 12 min 34 s.

Picture
-------

.. image:: pictures/top_eco3_region.png
   :width: 100%

The top's changed region (``make eco3-picture``): the four spares taken, in
groups 44 and 46 at the east end beside the bridge, with the new nets'
wires on M3 (green) and M4 (orange) and the nets routed again paler.

Earlier builds
--------------

In a first release clone of ``049afea`` (the same design files and flow;
its sign-off stopped at once because ``--record`` and ``--release`` were
given together), ``make eco1 g1200`` built the remaining earlier releases
after ``make eco3-checks`` had passed there. Every final DEF equals its run record.

.. table:: Final DEFs (sha256, first 16 digits)

   ======================  ================  ==========================
   build                   sha256            against run record
   ======================  ================  ==========================
   1.0 partition           8885d50c83c66416  equal (release_1_4)
   1.0 top                 0f756c7065e4798d  equal
   1.1 partition           878b93eba77c9a2c  equal
   1.1 top                 0f756c7065e4798d  equal (1.0's top)
   1.2 grade partition     dde373f7d24e532d  equal
   1.2 grade top           46eb63b8fb725e99  equal
   1.3 partition           71d17205fd21273a  equal
   1.3 top                 dd06128808da1b68  equal
   1.4 partition           dc84db74d64f0465  equal (release 1.5's partition)
   1.4 top                 b95f37646bf5f960  equal
   1.5 top                 7874c424a0fc43f4  equal to the working build
   ======================  ================  ==========================

Not run
-------

- No simulation reaches a fall of ``hresetn`` close enough to an edge for
  the bridge's flops to see the pin apart; the order is a timing
  measurement of the ECO stage.
- The bridge scoreboard is not part of the sign-off's bench.
- No test patterns were made; the top's equivalence job leaves glitches on
  clocks and resets unjudged.
- DRC is sampled by the sign-off command.
