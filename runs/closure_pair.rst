Closure pair: unused registers, frozen outline, grid vias and pin exits
=======================================================================

These runs built the pair of layouts on which the port budgets were revised
and signed off. They removed logic that served no function at 12 lanes,
fixed the partition outline, removed the cause of the top's M4.W.3 markers,
and cleared two routing faults that the new outline brought out.

Registers that served no function
---------------------------------

At 12 lanes no pass puts more than three intervals on one chip macro, so
the stream registers of read phase 3 and the write buffer's second entry
were never used. Commit ``251db88`` generates them from 15 lanes on, the
first count at which a pass needs a fourth stream (``C`` = 2, ``K`` = 13). A
model test enumerates every setting for 12 to 21 lanes and checks the RTL's
threshold; it failed with the threshold set to 16. The lint is clean at 12,
15 and 20 lanes, apart from the unused phase-3 inputs of the read schedule
at 12. The bench passed unchanged (sign-off bench check, 15 of 15 items).

.. table:: First synthesis of the partition at 12 lanes (``make synth-chan``)

   ==========================  ===========  ===========================
   figure                      before       after
   ==========================  ===========  ===========================
   registers                   6,999        6,707
   cells, registers kept       25,756       25,043 (first budget),
                                            24,772 (revised budget)
   ==========================  ===========  ===========================

The 292 registers are the 192 of the phase-3 streams, 75 of the second
buffer entry and one count bit, and 24 of the phase-3 read schedule.

Frozen outline
--------------

The outline was derived once more at 1.4:1 and 54% utilization from that
synthesis and is now fixed in ``flow/chan/settings.tcl`` (commit
``d9706c8``): 141.264 x 100.980 um, 14,264.8 um2, 53.9% of the core, within
the goal of 14,600 um2. The top follows: 606.096 x 241.920 um,
146,627 um2, within 151,000 um2, with channels of 10.8 um.

M4.W.3 at its cause
-------------------

The top's second sign-off run found 2,529 M4.W.3 markers (an M4 width that
is an even multiple of the minimum) on the partition grid's M4-M5 vias over
the SRAM supply bars. The grid generator gives each such via an M4 pad as
tall as the bar, 96 nm, whatever the number of cut rows, and the SRAMs have
no layout in the GDS for the pad to merge with. A single row of cuts
(``-max_rows 1``) and the kit's VIA45 as a fixed via both left the 96 nm
pad. The grid script now replaces each via over a bar, after generation, by
a copy whose M4 pad is as tall as its one row of cuts, 24 nm (commit
``8837276``). A first version of that script reused a variable of the
floorplan script and put the corridor's obstruction on V4, which the
router's check reported as 2,990 cut shorts; the replacement now runs in a
procedure of its own.

``make via-arrays-chan`` queries the partition's database for every supply
via whose bottom is on M4:

.. table:: Supply vias from M4 to M5 in the partition's floorplan database

   ============================================  ===========  ==========
   via                                           before       after
   ============================================  ===========  ==========
   2 rows x 1 column of cuts, M4 pad 216 x 96 nm 1,166        0
   1 row x 1 column of cuts, M4 pad 216 x 24 nm  7,269        8,435
   kit via, M4 pad 46 x 24 nm                    31           31
   ============================================  ===========  ==========

The partition's IR drop with half the cuts at the bars stayed at 0.671%
(sign-off ir, limit 1.0%), and its sign-off DRC passed on its sample of 36
of 165 windows. Five more draws of the partition's DRC alone
(``signoff run --only drc --seed`` 1 to 5) passed as well, each on 36
windows, with no M4.W.3 marker; a sixth was stopped to free the machine for
the final run. How far the draws overlap was not measured.

Pin exits
---------

On the new outline the top's router left 8 violations, one in each
partition at ``reg_rdata[29]``, where the partition's own wire jogged along
the edge right above the M5 pin and the top's wire landing on the pin came
too close to it. Within 0.4 um of the pin edge, M3 and M5 are now blocked
except for a lane over each pin of that layer, with the 72 nm wide-metal
spacing on either side, and M2, M4 and M6 are closed (commit ``9ab55be``).
After the budget revision the top's router left 16 shorts at the pins of
the upper row: the abstract writer had merged the blockages and lanes into
one obstruction along the edge, which buried the pins. The abstract that
the top reads now has each lane cut out and its column above the pin added
to the pin (commit ``d640466``). Both levels then routed with no violation.

ECO stage
---------

``5_1_eco`` (commit ``1c01e9c``) found nothing to repair on either level:

::

   partition: before: setup 36.9 ps at SS, hold 9.3 ps at FF, 0 pins over a slew, load or fanout limit
              no violation: the routed database is saved unchanged
   top:       before: setup 102.0 ps at SS, hold 10.7 ps at FF, 0 pins over a slew, load or fanout limit
              no violation: the routed database is saved unchanged

A scratch run on the partition's routed database with a 965 ps clock showed
the repair path: setup -2.7 ps before, one cell resized, an incremental
reroute, +0.5 ps after. The stage times the functional mode only; the shift
mode's chains are timed by sign-off.

Not checked
-----------

The partition's sign-off DRC samples windows, so only the via query shows
that no 96 nm pad is left. The SRAMs have no layout, so the GDS holds
nothing under their supply bars, and the vias' M4 pads stand alone there.
