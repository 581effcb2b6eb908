Pessac-LSU integration notes
============================

Pessac-LSU sits between the operand collector and register file of one
compute unit on one side and that unit's L1 on the other. It is one hard block
(``pessac_lsu``) of 307.368 x 290.25 um, with four copies of the hardened
slice (``lsu_slice``) inside it. These notes give what chip integration needs
to place the block, connect it, and time it, and what the surrounding chip
must do for the block to work as the Pessac-LSU interface document describes.

Every figure names its source. Figures of a run name the run, which is
recorded in ``runs/``.

Outline and pins
----------------

The block is placed as one macro. Its outline, the slices inside it and the
spine between them are fixed by the Pessac-LSU plan, section Outlines after
the first synthesis.

===================== ==================================================
item                  value
===================== ==================================================
outline               307.368 x 290.25 um, origin at the lower left
spine band            y = 95.04 to 195.21 um, the full width
channel               x = 148.608 to 158.76 um, between the slice columns
``u_slice0`` NW, R0   (0, 195.21)
``u_slice1`` NE, MY   (158.76, 195.21)
``u_slice2`` SW, MX   (0, 0)
``u_slice3`` SE, R180 (158.76, 0)
===================== ==================================================

Every signal pin is on an edge of the outline. Issue and return are on the
west edge, the line port on the east edge, and APB, test, the resets and both
clocks on the south edge, in the channel between the south slices (Pessac-LSU
plan, Pins). The side pins use the horizontal layers M4 and M6 and stay inside
the spine band, so no pin stands beside a slice. The positions below are those
that the top's floorplan stage placed, read from the clock-tree database of
run ``top_cts_rtl11_c``. The abstract repeats them exactly.

=================================== ======= ======= ====== =========================
interface                           edge    layers  pins   span along the edge (um)
=================================== ======= ======= ====== =========================
issue (``iss_``)                    west    M4, M6  1,484  y = 95.12 to 195.15
return (``ret_``)                   west    M4, M6  1,035  y = 115.47 to 174.80
line port (``line_``)               east    M4, M6  2,092  y = 95.12 to 195.15
APB (``apb_``)                      south   M5      81     x = 148.67 to 155.00
``pclk``, ``presetn``, ``rst_n``    south   M5      3      x = 155.05 to 155.24
test (``scan_``, ``test_mode``)     south   M5      44     x = 155.29 to 158.70
``clk``                             south   M7      1      x = 152.34
=================================== ======= ======= ====== =========================

Along each side edge the narrow controls sit at the middle of the spine band,
and the data buses of the north slices fill outward to the north and those of
the south slices to the south. The chip should bring each bus to its own part
of the edge, because the block's input and output registers stand in bands
right behind these pins.

The block routes signals on M1 to M7, and its abstract blocks M1 to M7 over
the whole outline. M8 and M9 carry only its supply straps, which are its
supply pins.

Clock pin and tree
------------------

``clk`` enters on M7 on the south edge, in the gap between the two M7 supply
strap pairs nearest the middle of the channel. The
block's own H-tree starts right at the pin (Pessac-LSU plan, Clock tree). The
pin drives an M7 trunk of about 145 um up the channel to the spine centre,
where three buffers take it, one for each arm and one for the spine. Each arm
runs on M6 along the spine centre line and drops on M7 to the taps in front of
the two slices on its side. There is no buffer between the pin and the trunk,
so the chip's driver sees the trunk wire and those three buffer inputs.

The chip must therefore drive ``clk`` at least as strongly as the
``BUFx4_ASAP7_75t_R`` that the constraints assume at every input, and count
the block's insertion delay as part of its own clock tree. The block's timing
views carry that insertion as the clock tree path of ``clk``.

=========================================== ========== ===================================
figure (SS)                                 budget     measured
=========================================== ========== ===================================
``clk`` pin to the tap inputs               250 ps     185.9 to 186.5 ps (``top_cts_rtl11_c``)
spread of the four tap arrivals             20 ps      1.7 ps (tap report of the tree script)
insertion, every register of the block      595 ps     533.5 ps (``top_cts_rtl11_c``)
skew, every register of the block           100 ps     72.3 ps (``top_cts_rtl11_c``)
=========================================== ========== ===================================

The budgets are the specification's and the Pessac-LSU plan's, section Clock
tree. The measured figures of ``top_cts_rtl11_c`` are from the tree of the
frozen RTL on estimated wires, before routing. The tap report was drawn on the
100 um spine with extracted tree wiring.

``pclk`` (100 MHz) enters on M5 beside the resets, and its registers get a
tree from the flow's tree builder.

Supplies
--------

The block's supply pins are its M8 and M9 straps, 1.6 um wide, over the whole
outline (Pessac-LSU plan, Power). M8 runs west to east and M9 south to north.
Inside the block they drop through M7 and M6 to the spine's straps and to the
M5 supply pins of the slices.

========= ======= ============================================= ==================================
supply    layer   straps                                        positions (um)
========= ======= ============================================= ==================================
``VDD``   M8      14, across the whole width                    y = 7.0 to 8.6, then every 21.6
``VDD``   M9      14, from y = 7.0 to 289.4                     x = 12.4 to 14.0, then every 21.6
``VSS``   M8      14, across the whole width                    y = 4.6 to 6.2, then every 21.6
``VSS``   M9      14, from y = 4.6 to 287.0                     x = 10.0 to 11.6, then every 21.6
========= ======= ============================================= ==================================

The IR-drop figures assume that the chip's grid feeds each M9 strap of a rail
wherever it crosses an M8 strap of the same rail, so every 21.6 um along it.
The top's sign-off configuration takes its feed points by this rule from the
power grid database (``make top-sources``). A chip grid that reaches the block
more sparsely raises the top's drop.

The specification allows 3% of static IR drop per rail. Because the drops of
the two levels add, the limit is shared out between them (Pessac-LSU plan,
Power), and each share is a locked limit of its level.

=============== ====== ========== ================================ ==============================
level           share  at 0.63 V  measured on VDD                  run
=============== ====== ========== ================================ ==============================
``lsu_slice``   1%     6.3 mV     1.14% (open)                     ``slice_signoff_f``
``pessac_lsu``  2%     12.6 mV    38.1% (open)                     ``top_signoff_f``
together        3%     18.9 mV    not measured
=============== ====== ========== ================================ ==============================

The drop is computed with the specification's SRAM power estimates, 74.4 mW
for the 36 macros together (Pessac-LSU plan, Power). The top's figure is from
the layout of ``top_route_e``, of earlier RTL and floorplan, whose worst drop
lay on the spine rails along a slice edge. The floorplan has since removed
those rows, and the top has not been measured again.

Monitor keep-out
----------------

The chip's process and thermal monitor takes a 10 x 10 um box in the spine,
30% of the outline's width from the west edge on the spine centre line
(Pessac-LSU plan, Keep-out). The box is widened to the site and row grid and
runs from (87.21, 139.86) to (97.254, 150.39) um in the block's own
coordinates. It lies at the same spot in every copy of the block.

- No cell of the block is placed in the box, which carries a placement
  blockage.
- No wire of the block on M1 to M7 enters it, and no supply strap below M8
  crosses it. Routing obstructions on M1 to M7 cover the box in the database.
- One ``VSS`` strap on M9 (x = 96.4 to 98.0 um) passes over its east edge.
  M8 and M9 are the block's supply layers and are not kept clear.

The block's abstract keeps the box under its M1 to M7 obstructions like the
rest of the outline, so no chip wire enters it by accident. The chip must
therefore take the box from these coordinates, not from the abstract, when it
places and wires the monitor.

Port timing
-----------

The port budgets are the specification's, held in the locked limits of the
top and set in its constraints (Pessac-LSU plan, Timing budgets). Each delay
counts from the mean arrival of the port's clock at the block's registers, not
from the clock pin. Sign-off holds every register on a port path within 50 ps
of that mean at 1 GHz. In the hand-off constraints the mean is given as the
clock pin of the register nearest to it (``-reference_pin``).

============================== ======== ============= ============== ==============
ports                          clock    input delay   output delay   minimum delay
============================== ======== ============= ============== ==============
issue (``iss_``)               ``clk``  400 ps        400 ps         0
return (``ret_``)              ``clk``  500 ps        500 ps         0
line port (``line_``)          ``clk``  550 ps        550 ps         0
APB (``apb_``)                 ``pclk`` 4.5 ns        4.5 ns         0
test, scan chains 0 to 19      ``clk``  400 ps        400 ps         0
scan chain 20                  ``pclk`` 4 ns          4 ns           0
every port in shift mode       as above 4 ns          4 ns           0
============================== ======== ============= ============== ==============

The input delay is the time that the chip takes outside the block, counted
from the mean clock arrival, so an issue input must reach its pin within
400 ps of that edge. The output delay is the time that the chip needs after
the pin. The minimum delays are 0, so the chip must hold every input until
the mean arrival, and every output holds its value until then.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries
10 fF in the constraints, as the specification's limits state. Uncertainty is
30 ps for setup and 8 ps for hold, with 5% OCV. The path from ``iss_store`` to
``iss_ready`` goes through the block in one cycle and has the 200 ps that the
two issue budgets leave (Pessac-LSU interface, Issue port).

Resets and clock domains at the ports
-------------------------------------

``clk`` and ``pclk`` are asynchronous. Every crossing between them is inside
the block, behind its own synchronizers and a four-phase handshake, so the
chip relates no port of one clock to the other.

=========================================== ========== =================================================
ports                                       clock      rule
=========================================== ========== =================================================
``iss_``, ``ret_``, ``line_``               ``clk``    sampled and driven at the rising edge
``apb_``                                    ``pclk``   APB3 at the rising edge
``rst_n``                                   none       asserted asynchronously, released through a
                                                       two-stage synchronizer on ``clk``
``presetn``                                 none       asserted asynchronously, released through a
                                                       two-stage synchronizer on ``pclk``
``scan_in``, ``scan_out``, chains 0 to 19   ``clk``    shift at 100 MHz
``scan_in``, ``scan_out``, chain 20         ``pclk``   shift at 100 MHz
``scan_en``                                 both       changes only at the shift rate or with the
                                                       clocks stopped, at least 10 ns before the next
                                                       rising edge of either clock
``test_mode``                               none       0 in functional use, 1 for scan
=========================================== ========== =================================================

The rules come from the Pessac-LSU interface document, sections Clocks and
resets, Resets and Test.

- No port accepts a transfer while the logic behind it is in reset. The issue
  port holds ``iss_ready`` low during a core reset and for the 64-cycle tag
  clear after it, and the APB port answers with wait states for two ``pclk``
  cycles after ``presetn`` rises.
- A reset of one domain alone leaves the other running. A core reset drops
  every line in the cache, dirty data included.
- The constraints bound each reset port to 1 ns, so that the clear reaches its
  synchronizer within a cycle, and drop its hold check, because the release is
  synchronized inside.
- Paths between ``clk`` and ``pclk`` are bounded to 1 ns with no hold check,
  because each lands in a two-flop synchronizer or in data held stable behind
  one.
- In scan shift mode ``test_mode`` is high, which holds the synchronizers'
  asynchronous clears inactive, and ``scan_en`` opens every clock gate.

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

Slice budgets
-------------

Each slice is timed alone against one constraint set that holds in all four
placements. Every slice port splits the 1 ns cycle at the slice pin into a part
outside the slice, in the spine, and a part inside. Both parts count from the
mean clock arrival at the slice's registers, and the spine registers in front
of each slice hang from the same tap as the slice and are held within 30 ps of
its port registers (Pessac-LSU plan, Clock tree). The budgets are those of the
slice's constraints and of its sign-off configuration.

============ ===== ===== ========== ========== ============================== ============ ============
group        dir   bits  outside    inside     derivation                     flat slack   flat slack
                                                                              outside      inside
============ ===== ===== ========== ========== ============================== ============ ============
``op_``      in    36    600 ps     400 ps     spine register in front of     not yet run  not yet run
                                               the slice, input register at
                                               the pin
``st_``      in    263   600 ps     400 ps     as ``op_``                     not yet run  not yet run
``fill_``    in    260   600 ps     400 ps     as ``op_``                     not yet run  not yet run
``rd_``      in    19    600 ps     400 ps     as ``op_``                     not yet run  not yet run
``ld_``      out   256   350 ps     650 ps     transpose bank read of 218 ps, not yet run  not yet run
                                               muxes and 80 um of wire
``ev_``      out   256   350 ps     650 ps     data SRAM read of 218 ps and   not yet run  not yet run
                                               wire, no logic
``scan_``    in    5     600 ps     400 ps     the input budget, and 4 ns of  not yet run  not yet run
                                               10 ns outside in shift mode
``scan_``    out   4     350 ps     650 ps     the output budget, and 4 ns    not yet run  not yet run
                                               of 10 ns outside in shift mode
============ ===== ===== ========== ========== ============================== ============ ============

The bit counts are those of the slice's abstract. The ``scan_`` inputs
include ``scan_en``, and ``test_mode`` and the slice's synchronous ``rst_n``
take the input budget as well. Every minimum delay is 0 on both sides. The
flat slack columns are to be filled from the flat timing of the release run,
which has not been made.

The budgets are derived in the Pessac-LSU plan, sections Timing budgets and
Hold across the slice boundary.

- Inputs. Every input is launched by a spine register in the 6 um band in
  front of the slice and captured by a register at the slice pin. Outside, the
  path takes about 295 ps of its 600 ps at SS: 97 ps of clock to output, two
  hold buffers of 39 ps, 30 ps of wire and 90 ps of uncertainty, OCV and skew.
  Inside, only the pin wire and the input register's setup remain. ``op_valid``
  also passes one select after its spine register, which takes a little of
  the outside budget.
- ``ld_`` outputs. The path starts at a transpose bank, whose 218 ps read is
  derated by 10% to 240 ps, because the macro has a typical view only.
  Un-rotation, element-size mux and lane mask take about 120 ps in three
  levels, and about 80 um of buffered wire to the spine edge about 150 ps. The
  SRAM clock leads its registers by 30 ps, so the path needs about 480 ps of
  its 650 ps.
- ``ev_`` outputs. The data SRAM's read leaves the slice with no logic and
  needs about 360 ps of 650 ps.
- Outside the outputs. Each output needs about 146 ps of its 350 ps: 20 ps of
  wire to the spine register, 36 ps of setup, and 30 ps each of uncertainty,
  OCV and skew.
- Hold. The hold margin of every boundary path is kept on the spine side. The
  spine adds about 22 ps to each input at FF, and the outputs start at a macro
  read of at least 196 ps, so neither side needs hold buffers on them.

Every figure that rests on an SRAM read is an estimate, because the kit's
SRAM models have a typical view only.

Flat timing
-----------

The slice's Liberty views hide the paths inside it, so the block must also be
timed flat, with both netlists and the parasitics of both levels, at SS and FF.
``make flat-timing`` does this for both modes, one corner in each session.

- By default it reads the final netlists and parasitics of the two levels'
  sign-off runs under ``build/signoff``, so those runs come first.
- ``make flat-timing FLAT_ARGS=--flow`` reads the final stages' netlists and
  parasitics instead.
- The hand-off views can be named one by one, for example
  ``FLAT_ARGS="--top-netlist build/handoff/netlist/pessac_lsu.v
  --slice-netlist build/handoff/netlist/lsu_slice.v --top-spef-ss
  build/handoff/spef/pessac_lsu_ss.spef --slice-spef-ss
  build/handoff/spef/lsu_slice_ss.spef"``, with the ``ff`` files alike.

It joins the parasitics of the two levels at the slice pins, reads the top's
constraints with propagated clocks, and writes its reports to ``build/flat``.
The figures (setup and hold at each corner, the worst slack of the boundary
bits, insertion and skew over every flip-flop) go to
``build/targets/flat_timing.txt``, and the target fails on any miss. The last
flat run is ``flat_timing_e``, of earlier RTL and floorplan.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the routed
databases of both levels, each in a session of its own. The README lists the
targets and which views a check compares with the layout.

=================== ========================================= ===============================================
view                files                                     notes
=================== ========================================= ===============================================
GDS                 ``gds/lsu_slice.gds``,                    the top holds the slice's own layout four
                    ``gds/pessac_lsu.gds``                    times, and the SRAM models are empty cells
abstract            ``lef/lsu_slice.lef``,                    pins as above, supply pins on M5 in the slice
                    ``lef/pessac_lsu.lef``                    and on M8 and M9 at the top
timing              ``liberty/LEVEL_ss.lib``, ``_tt``,        SS, TT and FF, written with undriven clocks
                    ``_ff``
netlist             ``netlist/LEVEL.v``,                      the top instantiates ``lsu_slice``, which the
                    ``netlist/LEVEL_supplies.v``              slice's netlist defines
parasitics          ``spef/LEVEL_ss.spef``, ``_tt``, ``_ff``  the kit has one set of extraction rules, so
                                                              the three corners carry the same values
constraints         ``sdc/LEVEL_func.sdc``, ``_shift``        as sign-off reads them, clocks propagated
=================== ========================================= ===============================================

The top has not been routed on the frozen RTL yet, so only the slice's views
exist so far. The top's views must be written from its routed database, and
the block's timing must still be checked flat.
