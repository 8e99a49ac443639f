Lane count from the first synthesis
===================================

The partition's size is set by its lane count, which the plan fixes once
after the first synthesis so as to bring the partition nearest the planned
24,000 cells. The first syntheses of the whole partition, decoder included,
were made at the slow corner with a 1,000 ps clock.

.. table:: Partition cells against lane count

   =====  =================  ===========================  =========
   lanes  cells, flat trial  cells, every register kept   registers
   =====  =================  ===========================  =========
   12     24,184             25,756                       6,999
   16     25,779             27,509                       7,423
   20     27,491             29,059                       7,847
   =====  =================  ===========================  =========

Each lane costs about 410 cells. Twelve lanes come nearest 24,000 by either
count, so ``SCDMA_LANES`` is 12. The decoder alone is about 12,300 cells,
which is why the planned 16 lanes would have passed the estimate. At 12
lanes a full frame takes 171 passes, 21,888 cycles, and the frame-latency
budget is about 22,400 cycles against 25,000.

Keeping every register, as the synthesis script does so that sign-off's RTL
check can follow them, adds about 6% to the flat count. The trial figures
come from single runs of the synthesis tool on the partition alone; the
kept-register figures (last column too) from ``make synth-chan`` with ``LANES`` overridden in
a scratch copy. Timing was not judged at this step.
