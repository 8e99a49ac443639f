Bridge reset mend
=================

Release 1.5 mends the fabric side of the register bridge at the fall of
``hresetn``. Until release 1.4 the bridge's flops saw the fabric reset
through a two-flop synchronizer, two or three ``hclk`` edges after the pin,
and went on taking transfers and raising requests meanwhile. A write cut by
``hresetn`` in its first data-phase cycle then reached the core with the
HWDATA that the master drove during the reset, and a STATUS read cut so
still cleared bit 7. From release 1.5 the bridge takes its reset from the
pin itself, as the specification, section Resets, states.

The change is made on release 1.4's routed top with release 1.3's spare
cells and new wires below M5, as release 1.4 was (see the plan "Metal-only
ECO"). The partition is release 1.4's, unchanged. The build is named
``eco3`` (``make eco3``, folder ``build/eco3``) and becomes the 1.0 GHz
build for integration.

RTL change
----------

``eco/bridge_reset.patch``, applied after ``eco/status_bit7.patch``, gives
the fabric side the pin itself as its reset and qualifies ``transfer``
with it:

.. code-block:: verilog

   scdma_bridge_fabric u_bridge_fabric (.rst_n (hresetn), ...);
   wire transfer = rst_n & hsel & htrans_active & hready;

``raise`` already has ``rst_n`` in it. Every ``hclk`` edge at which the pin
is low now resets the bridge's flops, so a pulse across the three edges
that the specification asks for resets them even when the fall comes too
close to the first edge for a flop to see it. The fabric reset synchronizer
is no longer used, and the patch removes ``reset_sync_release``. The
release from reset, the first transfer after it, the 32-cycle hold-off and
the core reset are unchanged. The bench change is ``tb/eco3_bench.patch``,
applied after ``tb/eco2_bench.patch``.

A first form of the mend kept the bridge's flops on the synchronizer and
qualified ``transfer`` and ``raise`` with the pin. The review below found
that a fall just before an edge can then be missed by the synchronizer's
first stage, so that a pulse of three edges never resets the flops and a
write taken at that edge is raised after the release (finding B1).

Logic on spare cells
--------------------

In release 1.4's netlist the bridge's reset is one AND2 of the
synchronizer's second stage (its QN) and the pin's complement, ``transfer``
is one AND3 whose inputs include the buffered ``hsel``, and
``bridge_request`` has one D net. The ECO finds each by function, as
release 1.4 found its inputs:

.. table:: Top: the change

   =====================  =======  ====================================================
   signal                 cell     change
   =====================  =======  ====================================================
   bridge's reset         AND2     the input from the synchronizer moves to the pin's
                                   complement, which the other input reads
   ``hsel_gated_n``       NAND2    ``!(hsel & hresetn)``
   ``hsel_gated``         INV      ``!hsel_gated_n``, the AND3's ``hsel`` input
   ``request_next_n``     NAND2    ``!(D & hresetn)``, with D the register's old input
   ``request_next``       INV      ``!request_next_n``, the new D of ``bridge_request``
   =====================  =======  ====================================================

The request's term is redundant with the reset, which already holds D low
while the pin is low, and equivalence is unaffected. It is there for its
timing: taken from the pin's input buffer, it stops the request before the
fall reaches the clock gates of the crossing registers through the long
path of the bridge's reset. The synchronizer's two flops stay in place with
no load.

The asynchronous fall
---------------------

The release of ``hresetn`` is timed as an AHB-Lite input (1.0 ns of the
2.5 ns ``hclk`` period outside), and every changed path is timed with it.
The fall is asynchronous to ``hclk``, so a fall close to an edge can reach
some flops before the edge and others after it.

- If ``bridge_request`` rises, the address, direction and data registers
  must load at the same edge, or the request carries the previous access's
  values, which repeats a write or a STATUS read. The fall therefore stops
  the request before it can disturb those registers' clock gates. At each
  corner, the latest fall that surely stops the request (capture clock less
  setup less the pin's longest delay to its D) must come after the latest
  fall that can still reach a gate's enable inside its window (clock plus
  hold less the pin's shortest delay to the enable), at the same edge and
  without clock uncertainty. The ECO stage measures this order on the
  routed, extracted top and stops if it is not positive. It also reports
  the order through the request's old D logic alone, which must come out
  negative, so that the measurement is seen to fail where the order is
  wrong.
- A clock gate or ``bridge_request`` may go metastable when the fall falls
  in its window. A marginal gate comes with the request stopped, by the
  order above, and a loaded register that no request follows is never
  read. A marginal ``bridge_request`` resolves within the cycle, and the
  core takes it through its synchronizer like any request, with the
  registers loaded. Every flop is reset at the next edge.
- The flops that take ``transfer`` may disagree on a fall near the edge
  that ends an address phase. Every outcome is harmless: the next edge
  resets them, and the address registers that ``transfer`` loads are loaded
  again by the next transfer before any request reads them.
- A request that rises at the edge after the fall carries the HWDATA that
  the bridge sampled at that edge. The master must hold HWDATA for the time
  after the fall that the ECO stage reports (the request's stop time
  against the hold window of ``bridge_wdata``), which the integration notes
  give.
- The constraints time ``hresetn`` as an AHB-Lite input, synchronous to
  ``hclk``, so neither timing analysis nor the sign-off's crossing check
  sees the asynchronous fall. The order measurement above stands for that
  check.

Routing, masks and checks
-------------------------

Routing and masks follow the metal-only ECO plan: only nets routed below M5
are joined, new wires stay on M2 to M4, and only M1 (pin patches), V1, M2,
V2, M3, V3 and M4 of the top may change. The partition's layout and views
are release 1.4's.

- ``make signoff-eco3``: the sign-off of ``scdma_chan_eco3`` (release 1.4's
  partition with the release 1.5 bench; every layer frozen) and
  ``scdma_top_eco3`` (base layers and M5 up frozen against release 1.4),
  then ``make eco3-checks``: flat timing in all eight contexts, the budget,
  the own checks, hold buffers, spares, masks and the equivalence of the
  top's ECO netlist with the patched RTL.
- The testbench's ``fabric_reset`` run cuts writes to CHANNEL_ENABLE,
  FRAME_LOAD and FRAME_CONFIG and a STATUS read after a drop by
  ``hresetn`` in their first data-phase cycle, with a master that drives
  other HWDATA from the fall, and trials in which the design sees the pin
  late; they fail on release 1.4's RTL and on the first form of the mend.
- ``make eco3-bench-bad``: the testbench's new checks on the bad inputs
  that each must fail on.
- The order and the hold of HWDATA above are reported by the ECO stage at
  both corners.
