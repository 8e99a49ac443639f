Mutant check: RTL read two ways
===============================

The first mutant run of the top (``signoff run signoff/scdma_top.toml
--only coverage,mutants``) stopped before judging any mutant: with no
mutant on, the workload run failed on the RTL as the mutant tool reads it,
while the same run passed on the RTL in the simulator, also from random
start states.

::

   error run: with no mutant on, run test=workload of scdma_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL
   check failed at 19270.000 ns, cycle 19270: channel 0 word 26:
   expected 0xb5aa5ec7 (data), got 0x090b44cf (data)

Every channel failed from about word 26 of its first mini-slot. Replacing
one module at a time with its second reading isolated ``chan_sequencer``,
and a side-by-side run found the first divergence at cycle 18,031, in the
stream-row map. Two writes with a variable part-select base
(``next_stream_row[3 * stream +: 3] <= stage_row``) are read as a masked
shift by a negative amount, which the simulator used for mutants reads as
no shift, so every stream row but the first was stored as zero and the
lanes read the wrong chip rows from interval 4 on.

Both writes are now made entry by entry in a loop of fixed indices. The
function is unchanged, and the synthesized netlist of the partition is
identical.

.. table:: Before and after

   ======================================  =====================  ==========
   figure                                  before                 after
   ======================================  =====================  ==========
   workload on the second reading          3,478 words wrong      passes
   top mutants, all (bar 85%)              not judged             26 of 30
   top mutants, control logic (bar 70%)    not judged             14 of 20
   ======================================  =====================  ==========

The run took 977 s at four jobs. Ten survivors remained and were given to
the testbench for better tests.
