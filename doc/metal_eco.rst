Metal-only ECO
==============

Release 1.4 adds STATUS bit 7 to each channel (a drop of any kind since the
last STATUS read) and reads IDENTITY as 0x5CD70104. Its function is given in
the interface description (Channel registers, Contention). The change is
made on release 1.3's routed databases of both levels with the spare cells
that release 1.3 placed and with new wires alone, so that integration
re-orders only metal and via masks. The build is named ``eco2`` (``make
eco2``, folder ``build/eco2``), and it becomes the 1.0 GHz build for
integration.

The sources of release 1.4 are release 1.1's patched copy with
``eco/status_bit7.patch`` applied after ``eco/status_bit0.patch``, RTL and
reference model together. The bench change is ``tb/eco2_bench.patch``,
applied after ``tb/eco1_bench.patch``. The released RTL, scripts and the
flows of releases 1.0 to 1.3 are unchanged, so ``make`` still builds those
releases with the DEF sums of ``runs/release_1_3.rst``.

RTL change
----------

In ``chan_regs`` a register ``drop_seen`` is added, with synchronous reset
from the partition's reset register like every other register of the unit:

.. code-block:: verilog

   wire status_read = reg_read && reg_addr == STATUS;
   wire any_drop = ring_drop || queue_drop || short_drop || settings_drop;
   drop_seen <= !rst_n ? 1'b0 : any_drop || (drop_seen && !status_read);

STATUS bit 7 reads ``drop_seen``. A drop in the cycle of the read strobe
sets the register again after the read has taken its old value, which gives
the exactly-once rule of the interface description. At the top,
``SCDMA_IDENTITY`` becomes 0x5CD70104, which changes bit 2 of the bridge's
read data on a read of IDENTITY.

Inputs of the new logic
-----------------------

The drop signals of the RTL are not nets of release 1.3's netlist. Synthesis
restructured them into the counters' enables and the writer's state logic.
Each input of the new logic is therefore expressed as a function of signals
that do survive, and a net of the routed netlist that carries the function
exactly is found:

.. table:: Functions that the partition's new logic reads

   =================  =====================================================  ========================
   role               function                                               source of the function
   =================  =====================================================  ========================
   ``ring_full_n``    not ``ring_full``                                      writer, kept net
   ``accepting``      ``frame_start ? settings_ok : writing``                writer, kept net
   ``settings_bad``   ``frame_start ? !settings_ok : settings_pending``      writer, kept net
   ``frame_start``    ``frame_start_q``                                      register
   ``written_seen``   ``writing & chips_seen``                               register, kept net
   ``frame_end``      last chip of the frame's last interval                 writer, kept net
   ``record_push_n``  not ``frame_end & !queue_full``                        writer, kept net
   ``chip_valid``     ``chip_valid_q``                                       register
   ``in_reset``       not ``rst_n_q``                                        register
   ``read_n``         not ``reg_read_q``                                     register
   ``status``         ``reg_addr_q == 1``                                    registers
   ``status_n``       ``reg_addr_q != 1``                                    registers
   =================  =====================================================  ========================

With them the four drops are

- ring and settings: ``chip_valid & (accepting & ring_full | settings_bad)``
- short frame: ``frame_start & writing & chips_seen``
- queue: ``frame_end & queue_full``, that is ``frame_end & record_push_n``

The writer's functions come from a reference synthesis of the patched
partition by the release's script in which these nets are kept by name
(``SYNTH_KEEP_NETS``). ``scripts/eco_nets.py`` evaluates both netlists on
8,000 patterns at once, with every register, clock gate, macro output and
port given the same values in both by its name, a fifth of the patterns at
an even chance and the rest biased to ones or zeros so that wide compares
and rare events come true. A net of the routed netlist whose values equal
the function's on every pattern is a candidate, and a role without one
stops the build. The patterns only find candidates. The proof is the
equivalence check of the finished netlist against the patched RTL, by the
sign-off's ``equiv`` and ``rtl`` checks and by ``make eco2-equiv-chan``.

Logic on spare cells
--------------------

The register has only QN, so the logic is written around its complement.
The partition's groups each hold one TIELO, INVx2, INVx4, BUFx2, BUFx4,
NAND2, NOR2, AOI21, OAI21, XOR2, AO22 and SDFHx1.

.. table:: Partition: new logic

   ====================  =======  =====================================================
   signal                cell     function
   ====================  =======  =====================================================
   ``ring_full``         INV      ``!ring_full_n``
   ``chip_drop_cause``   AO22     ``accepting & ring_full | settings_bad & settings_bad``
   ``short_or_queue``    AO22     ``frame_start & written_seen | frame_end & record_push_n``
   ``no_drop``           AOI21    ``!(chip_valid & chip_drop_cause | short_or_queue)``
   ``drop_seen_next``    AOI21    ``!(no_drop & kept_n | in_reset)``
   ``drop_seen_n``       SDFHx1   register, QN
   ``drop_seen``         INV      ``!drop_seen_n``
   ``kept_n``            OAI21    ``!((read_n | status_n) & drop_seen)``
   ``shown_n``           NAND2    ``!(status & drop_seen)``
   ``read_data_n``       INV      complement of ``reg_rdata[7]``'s present D input
   ``read_data``         OAI21    ``!((in_reset | shown_n) & read_data_n)``
   ====================  =======  =====================================================

``read_data`` is the new D input of ``reg_rdata[7]``: its old value, or
``!in_reset & status & drop_seen``. The register is clock-gated on
``reg_read_q | !rst_n_q`` as before, so the new term acts on a read alone,
and the ``in_reset`` term keeps the read data at 0 in reset. Every input of
a taken spare is joined to a signal (the AO22's B1 and B2 both take
``settings_bad``), and the ECO stage stops if one is left on its group's
tie.

At the top, bit 2 of ``bridge_rdata`` is ORed with a read of IDENTITY,
from the functions ``read_done_n`` (not ``finish & !request_write``) and
``identity_n`` (not ``request_global & request_index[2:0] == 0``), both of
the top's registers. The register has a hold multiplexer in its D logic and
no clock gate, so the read's enable is part of the term. The top's groups
alternate two mixes, and the group beside the register holds INVx2, BUFx4,
NAND2, NOR2 and SDFHx1, so the term is built from NOR2 and INV:

.. table:: Top: new logic

   ===================  =======  ================================================
   signal               cell     function
   ===================  =======  ================================================
   ``read_identity``    NOR2     ``!(read_done_n | identity_n)``
   ``read_data_n``      NOR2     ``!(present D input | read_identity)``
   ``read_data``        INV      ``!read_data_n``
   ===================  =======  ================================================

No constant is needed at either level.

Each gate takes, in the order of the tables, the free spare of its kind
nearest to the mean place of what it joins (the drivers of the existing
nets, the spares already taken for the new nets) and of the register pin
that its output will drive, if any. A spare is free while its
output is open and its inputs are on its group's tie net. Where several
nets carry a role, the one nearest to the spare is taken, among those
routed below M5 only (see Routing). The ECO scripts are
``flow/eco2/chan.tcl`` and ``flow/eco2/top.tcl`` with the procedures of
``flow/eco2/spares.tcl``; they find spares by their name pattern and
distance and name no instance.

The new register
----------------

- Its D input is ``drop_seen_next``, whose AOI21 holds the synchronous
  reset: ``in_reset`` is a net of the partition's reset register
  ``rst_n_q``.
- Its clock is the leaf net of the free-running tree that clocks the chain
  link it joins (below), so that its neighbours in the chain are on its own
  leaf and the shift paths need no hold buffer. A leaf behind a clock gate
  is refused, since the register must take every cycle.
- Scan: it goes into one of the partition's two chains, between the two
  flops of the nearest chain link whose flops share such a leaf. SI takes
  the first flop's QN net, and the second flop's SI takes the new
  register's QN. Each SDFH stage inverts, as in every chain of the design.
  The chain grows by one flop, and the ECO writes the chain table anew.
  The top's chains 0 to 15 pass the partitions' chains through, so eight of
  them grow by one flop too; the top's scan-shift check reads the
  partition's new table.
- Equivalence: the spare keeps its name in the layout. The sign-off's
  checks pair registers by function. The project's equivalence job renames
  it, in a copy of the netlist, to the name that the patched synthesis
  gives ``drop_seen``, so that the checker pairs the two and reads that
  synthesis's hints (``scripts/eco_rename.py``).
- Scan enable: the nearest net of the scan-enable tree that is routed below
  M5.

Routing
-------

A net that an ECO joins loses its wires and is routed anew. New wires stay
on M2 to M4:

- only nets routed below M5 in release 1.3 are joined, so that no shape on
  M5 and above is taken away; the stage stops if another net's pins change;
- the incremental global route runs on M2 to M4 alone;
- the detailed router needs the full stack to reach the partition's M5 port
  pins, so it is given the design's whole range, with the changed nets
  routed first and without timing, which keeps them to their guides'
  layers.

Masks
-----

Expected to change: M1 (pin patches), V1, M2, V2, M3, V3 and M4 at both
levels. Unchanged: every base layer, V4 and every layer above. This is held
by the sign-off's ``[frozen]`` check (``base_layers`` and ``layers`` of M5
to M9 and V4 to V8, from release 1.3's final DEF) and measured by
``scripts/gds_layers.py`` (``make eco2-masks``), a comparison by GDS layer
of release 1.4 against release 1.3 after flattening.

Checks
------

- ``make signoff-eco2``: the sign-off of ``scdma_chan_eco2`` and
  ``scdma_top_eco2`` (the locked 1.0 limits, ``[frozen]``, power goals of
  release 1.3 and the cell area of release 1.3 exactly), then
  ``make eco2-checks``: flat timing in the eight contexts, the budget, scan
  shift with the new chain length, the four-state check and the chip-feed
  latency on the patched RTL, the SLVT share, hold buffers (no more than
  669 and 98), the spare table, the mask comparison and the equivalence of
  the partition's ECO netlist with the patched RTL.
- Timing is held without margin given away. The ECO stage stops if setup,
  hold or an electrical limit is missed in either mode at either corner.
  Repair may only reroute or take spare cells, and the stage does not call
  the repair commands, which would add cells.
