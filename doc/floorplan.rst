Floorplan
=========

The block is a rectangle of 2645 x 1890 um (1.40:1) with its northeast corner
cut away for the chip's clock monitor and watchdog supervisor. The notch is 30%
of the width by 35% of the height (794 x 662 um, from x 1851.5 and y 1228.5). It
lies outside the core: it has no rows, cells, wires or pins, and the flow keeps
it as a placement blockage and a routing obstruction on every layer. The core
is inset 10 um from the die and from the notch edges, on the site grid
(0.48 x 3.78 um).

Size
----

Utilization is (standard cells + macros) / L-shaped core area on the placed
design, as ``scripts/check_floorplan.tcl`` measures it. The eight macros take
1.133 mm2. The placed design at ``RX_WINDOWS`` 8 has 1.137 mm2 of standard cells
with scan flip-flops, tie cells and repair buffers (runs/placement.rst, trial
5), 2.270 mm2 in all. At 52% that needs an L-shaped core of 4.37 mm2. The notch
and the core's 10 um inset take about 11% of the rectangle, so the die is
4.99 mm2, which at 1.40:1 gives 2645 x 1890 um; trial 6 measured 51.9%. The
outline is set once more from the frozen RTL's placed area.

Macros
------

All eight SRAMs keep their signal pins on their bottom edge (Metal2, Metal3)
and block Metal1 to Metal4, so they stand on the north and east sides, pins
facing the logic, and no pin edge faces the inner corner of the L. Places are
lower-left corners, computed by ``flow/geometry.tcl`` from the outline and the
kit's abstracts, and found by instance name and master in ``flow/macros.tcl``:

.. list-table::
   :header-rows: 1

   * - macro
     - place (um)
     - orientation
     - pin edge faces
   * - ``u_rx_staging_a``
     - (429.60, 1655.64)
     - R0
     - channel A region, down to ``u_rx_staging_b``
   * - ``u_rx_staging_b``
     - (429.60, 1145.34)
     - R0
     - channel B region
   * - ``u_rx_staging_c``
     - (229.44, 635.04)
     - R0
     - channel C region and the south strip
   * - ``u_tx_buffer_0``
     - (1155.36, 1655.64)
     - R0
     - the centre, where the transmit engine sits
   * - ``u_tx_buffer_1``
     - (1948.80, 994.14)
     - R0
     - a 134 um channel above the schedule table
   * - ``u_schedule_table``
     - (1789.92, 669.06)
     - R0
     - a 134 um channel above the window table
   * - ``u_window_table``
     - (1789.92, 343.98)
     - R0
     - the south strip
   * - ``u_rc_table``
     - (1143.84, 669.06)
     - R0
     - the dispatcher between the tables

The staging buffers form a column with a receive region of 290 um under each,
so each channel's logic sits between its pins and its own buffer. The top row
(``u_rx_staging_a``, ``u_tx_buffer_0``) is flush with the core's top edge, and
``u_tx_buffer_0`` ends against the notch, so the staging column starts 430 um
in from the west edge, which leaves the west strip for the port registers.
Every halo is at least 20 um, and every channel that a pin edge faces is at
least 130 um. The schedule and window tables stand 60 um in from the core's
east edge, and the rate-constrained table a full 130 um channel west of them:
with the tables flush against the edge and 40 um between the rate-constrained
and schedule tables, nets above and below the schedule table could only cross
it, and global routing did not converge (runs/route_trial.rst).

``u_rx_staging_c``, ``u_rc_table`` and ``u_schedule_table`` stand in one row
across the die (y = 635 to 860 um). Metal2 and Metal4, the only vertical
signal layers, are blocked over an SRAM, so every north-south net passes
through the west strip or the two channels of that row. With the staging
column straight and ``u_rc_table`` a channel west of the tables, those
channels were 130 um wide, and the fifth pass's router detoured nets 0.3 mm
long over 3.7 to 8.7 mm. ``u_rx_staging_c`` therefore stands 200 um west of the
column and ``u_rc_table`` midway between it and ``u_schedule_table``, which
makes both channels about 230 um wide; at global route this took the setup
miss after repair from -4.40 to -0.92 ns (runs/fifth_pass.rst, floorplan
trials). Two other places for ``u_rc_table`` (at the foot of the east column,
and beside ``u_window_table``) crowded the east tables' channels and made the
first global route worse.

The two channels between the east SRAMs take cells only in a band of
``CHANNEL_PIN_BAND`` (40 um) in front of the pin edge that each faces, for the
SRAM interface registers and their hold buffers; the rest of each channel, from
the tables' west edge to the core's east edge, is a hard placement blockage
(``flow/macros.tcl``). Without it the placer filled both channels with the
window bank's entries, and their nets crowded the channels' west mouths past
the router's capacity (runs/eighth_pass.rst).

The plan's first places do not fit the outline as built: its top row overflowed
the core, the staging column left no room for two halos beside
``u_tx_buffer_0``, and the east column overhung the core. The places above keep
the plan's arrangement.

Pins
----

West edge (Metal3, 3.36 um pitch), north to south in the MAC block's order:
channel A receive (``rx_a_data[31]`` down to ``[0]``, ``rx_a_be``,
``rx_a_valid``, ``rx_a_last``, ``rx_a_error``) then transmit, then B, then C;
each channel's 77 pins are centred on its receive region. South edge (Metal2,
4.8 um pitch): ``host_in_*``, ``host_out_*``, ``host_irq``, ``clk_reg``,
``rst_reg_n``, ``reg_*``, then ``scan_*``. East edge, in the channel under
``u_tx_buffer_1`` and below the notch: ``clk_core`` and ``rst_core_n``. The
notch edges carry no pins.

Regions
-------

The average density hides how the logic gathers. Standard-cell density of each
region on the placed design (``flow/region_density.tcl``, runs/placement.rst
trial 6):

.. list-table::
   :header-rows: 1

   * - region
     - size (um)
     - density
   * - west strip (port registers)
     - 430 x 1875
     - 22.0%
   * - channel A, under ``u_rx_staging_a``
     - 685 x 291
     - 3.8%
   * - channel B, under ``u_rx_staging_b``
     - 685 x 291
     - 46.4%
   * - centre (window bank, time base, synchronization, transmit engine)
     - 834 x 795
     - 32.6%
   * - south strip (host streams, buffer manager, register port, tables' logic)
     - 1850 x 635
     - 48.6%

The placer's target density is 0.60, so no region passes about 60% before
repair, and the centre holds the window bank, time base and clock
synchronization without spilling into the channel regions (the review's row
R10). The placement does not yet follow the plan's regions, though: channel A's
logic is not gathered under its staging buffer, but spread along the west strip
and pulled south towards the host output, and channel C shares the south strip
with the buffer manager. Region guides (soft fences) are open work.

Power grid
----------

Standard-cell rails are on Metal1. Metal5 carries horizontal straps of 1.8 um
at a 75.6 um pitch, each midway between two rails so that its via stack does
not land on a rail's. TopMetal1 carries vertical straps of 2.2 um at 75.6 um,
which are the block's supply pins. Over each SRAM a macro grid of Metal5 straps
(2 um at a 50 um pitch, about 8% of Metal5) crosses the SRAM's Metal4 supply
pins (VDD!, VDDARRAY!, VSS!) and leaves the remaining Metal5 tracks to signals
that pass over the macro. TopMetal2 is the chip's.

Clock trees
-----------

``clk_core`` enters on the east edge and reaches 9,230 registers and the
SRAMs' 13 clock pins across the L. Its tree is built on Metal3 to Metal5: the
nets above the leaves carry a non-default rule of double spacing at the default
width on those layers, and every clock net is routed on Metal3 and above, so
that no clock wire takes the crowded Metal2 tracks or the Metal1 rails'
neighbourhood. The fourth pass had the rule at double width as well; the router
left 128 of those nets in two pieces, which LVS and the extraction found, while
the same nets rerouted at the default width extracted whole.

Buffer spacing follows from the wire. On Metal4 at minimum width the flow's
layer model gives 0.63 ohm/um and 0.17 fF/um (Metal5, 0.68 ohm/um and
0.09 fF/um). An ``sg13g2_buf_16`` at the slow corner has about 0.27 kohm of
output resistance and 0.11 ns of intrinsic delay, so the delay-optimal repeater
spacing, sqrt(2 t / (r c)), is about 1.3 mm. The slew limit binds earlier: at
800 um the buffer sees 0.18 pF, and the far end of the wire slews about 0.14 ns
at slow (0.09 ns from the buffer, 0.11 ns from the wire's 0.5 kohm against
0.1 pF, combined as a root sum of squares). That is the layer model's wire;
routed, the clock nets detour round the SRAMs and couple to their neighbours,
and the tree of the sixth pass, with a buffer every 800 um, slewed up to 340 ps
at typical on its clock pins. The tree builder therefore places a buffer every
400 um, half the model's limit (the seventh pass's trials B and C, and the
flow since). The first tree, with a buffer every 100 um, had 19 to 21 buffer
levels and a mean insertion of 3.2 ns at slow; the fourth pass's, at 800 um,
had 6 to 9 levels (runs/fourth_pass.rst).

The tree builder models the clock wire on Metal4 and Metal5, where the long
nets run, instead of the platform's default (2.5 ohm/um, a Metal2-like figure),
and leaves have at most 7 sinks, one under the kit's fanout limit of 8. The
builder's upper levels drove up to 16 buffers each, so the clock stage halves
the loads of any tree buffer with more than 8 until every group has at most 8,
and gives each group but the nearest a copy of the buffer on the same input
net, at the group's centre; no level is added. That
room was planned for new flip-flops of the late-drop revision beside each
channel's window-closed register; the revision as built needs none, since its
status bits are the register file's ``EVENT[10:8]``, present in the base.

Clock gates stand beside their registers. The registers of the receive header
gates spread over 1.4 mm and those of each window entry over 1.3 mm, because
their fields feed logic all over the die, so the clock stage splits each gate's
registers across the longer side of their bounding box while a group stands on
both sides of an SRAM (above and below it within its width, or left and right
of it within its height), however few its registers, or while a group of 4
registers or more spans over 400 um, and gives every group a copy of the gate
at its centre, with the same clock, enable and test enable. A group that
straddles an SRAM has one branch routed round the macro: with only groups of 16
or more split, 26 registers behind two such copies arrived up to 0.95 ns after
the register mean once routed (runs/seventh_pass.rst, trial B).

The SRAM clock pins leave the register tree before it is built. Each SRAM gets
a buffer below its pins, fed through a tap buffer beside the tree net whose
arrival brings the SRAM about 0.3 ns before the register mean at the slow
corner (R12). The tap keeps the long wire to the SRAM off the register branch
below that net. Two leaves of at most 7 sinks lie within 30 um of each
window-closed register (R11), split from the nearest leaf where needed.

The skew budget is the project's own bound of 0.30 ns either side of the
register mean at each corner (``make check_clock``), inside sign-off's 0.5 ns
for port registers. It is judged on routed, extracted clock wires.
The tree is built on placement estimates, and once routed some groups behind
clock gates on chains of delay buffers, and leaves below one long branch,
arrive later than the bound. A clock round on the routed design (``make
close_clock``) moves each late group's gate, or its leaf, to the ungated tree
net whose arrival brings its latest register about 0.18 ns after the mean, and
routes the changed nets again; it repeats on each extracted result with
shorter moves only, since the load that a move adds to its new net delays that
net's other registers (runs/eighth_pass.rst, Clock round in the chain).

``clk_reg`` has its own small tree for the 93 register-port flip-flops.
