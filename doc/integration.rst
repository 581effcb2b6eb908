Pessac-LSU integration notes
============================

Pessac-LSU sits between the operand collector and register file of one
compute unit on one side and that unit's L1 on the other. These notes list
what the surrounding chip must do for the block to work as the interface
document describes.

L1 side of the line port
------------------------

- The L1 is reset by the same ``rst_n`` as the block. It drops every response
  to a request made before the reset, and starts with ``STAGE_DEPTH`` (5)
  line-in credits. The block starts with ``LINE_OUT_CREDITS`` (8) line-out
  credits, so the L1's request buffer must hold 8 messages.
- Neither side passes credits at reset. A credit pulse that arrives in a
  cycle in which the receiver is still in reset is lost, which is why both
  sides must leave reset on the same ``clk`` edge.
- Evicts and fill requests leave in one ordered stream. The L1 must keep that
  order for messages to the same line, so that an evict reaches memory before
  a later fill request for the same line.
- A fill whose id has no open request is dropped and flagged in ``ERROR``. Its
  line-in credit is still returned.

Clocks and resets
-----------------

- ``clk`` and ``pclk`` are asynchronous. Every crossing between them is inside
  the block, behind its own synchronizers and a four-phase handshake.
- Both resets are asserted asynchronously and released through two-stage
  synchronizers inside the block. The APB port answers with wait states for
  two ``pclk`` cycles after ``presetn`` rises, and ``iss_ready`` stays low for
  the 64-cycle tag clear after ``rst_n`` rises.
- In scan shift mode ``test_mode`` is high, which holds the synchronizers'
  asynchronous clears inactive, and ``scan_en`` opens every clock gate.

Placement in the compute unit
-----------------------------

- The 10 x 10 um keep-out for the process and thermal monitor is at the same
  spot in every copy of the block, 30% of the die width from the west edge on
  the spine centre line. It is free of cells and of metal from M1 to M7.
- The block uses M1 to M7 for signals and M8 and M9 for its power straps,
  which the chip's grid must reach. Its IR-drop figures assume that the chip's
  grid meets each M9 strap of a rail wherever it crosses an M8 strap of the same
  rail, every 21.6 um along it (the feed points of the top's sign-off
  configuration).
- Issue and return pins are on the west edge, the line port on the east edge,
  and APB, test, resets and clocks on the south edge.

Hand-off views
--------------

Each level is to be handed over as GDS, a LEF abstract, one Liberty view per
corner (SS and FF), its netlist, SPEF and the SDC of each mode. Both levels
are placed but not yet routed, so only the slice's placement-based LEF and
Liberty views exist so far. The block's timing must be checked flat, with both
netlists and each slice's SPEF, because the slice's Liberty views hide the
paths inside it.
