Top level: first routing
========================

The first top layout reached the clock tree at +6.8 ps of setup slack at
SS, but detailed routing left 24 violations, 16 metal spacing and 8
end-of-line keep-out on M5, at three partition pins in each of the eight
copies. The partition's pin placer had put M3 and M5 pins at the same or
adjacent x (``chip_i[5]`` and ``chip_i[7]`` both at 64.224 um), as close as
0.003 um apart, and the top's router could not reach both.

Each pin group is now placed in M3/M5 pairs, 0.576 um per pair, so that
pins of different layers are at least 0.285 um apart, centre to centre. The
partition's floorplan stage stops if two such pins come closer than
0.096 um edge to edge; it reported 83 pairs on the old floorplan.

.. table:: Before and after (SS setup, FF hold, ps)

   ===============================  ==============  ==============
   figure                           before          after
   ===============================  ==============  ==============
   partition setup / hold, final    +41.6 / +10.1   +29.3 / +9.2
   top router violations            24              0
   top setup, extracted             not reached     +95.5
   top hold, extracted              not reached     +9.2
   top global-route overflow        0               0
   ===============================  ==============  ==============

The top's die is 613.008 by 246.240 um, with 10.8 um channels and a
30.24 um band; its synthesis gives 9,459 cells with the partition as a
black box. Sign-off's routing, placement and macros checks pass on the new
layout (``--only routing,placement,macros``). DRC and LVS of the top were
not run in this step.

.. image:: pictures/top_final.png
   :width: 100%
