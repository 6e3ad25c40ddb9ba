Integration notes
=================

These notes state what the chip around ``ttes`` must provide and what it can
rely on. Signals and registers are specified in the interface document.

Hand-off views
--------------

Both revisions, the base and the late-frame drop, are handed over as the views
below. ``make handoff`` writes them into ``build/handoff/base/`` and
``build/handoff/eco/`` from each revision's routed database. It reads the
databases as they stand, so ``make gds``, ``make eco`` and ``make eco_gds``
must have built them, and it stops at the first input that is missing. One
revision is built with ``make handoff_views HANDOFF_BUILD=folder
HANDOFF_OUT=folder``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ttes.gds``
     - layout, as streamed by the flow
   * - ``ttes.lef``
     - abstract, pins in the order of the pin table below, supply pins last
   * - ``ttes.v``, ``ttes.pg.v``
     - gate-level netlist without and with the supply pins ``VDD`` and ``VSS``,
       both without fill cells
   * - ``ttes_slow.lib``, ``ttes_typ.lib``, ``ttes_fast.lib``
     - timing model of the functional mode at 1.08 V 125 C, 1.20 V 25 C and
       1.32 V -40 C
   * - ``ttes_slow.spef``, ``ttes_typ.spef``, ``ttes_fast.spef``
     - parasitics of the routed database at each corner
   * - ``ttes_func.sdc``, ``ttes_shift.sdc``
     - constraints of each mode, written out as read on the revision's database

A placed database gives early views for the chip's floorplan.
``HANDOFF_STAGE=3_place HANDOFF_PARASITICS=placement HANDOFF_CLOCK_TREE=0``
builds every view but the GDS from placement estimates with ideal clocks, so
their timing is an estimate.

LEF gives a macro only a rectangular ``SIZE``, which is the bounding box of
2645 x 1890 um. The L is drawn as a polygon on the ``OVERLAP`` layer, and the
obstructions on Metal1 to TopMetal1 are cut back to the same L, so the notch
(794 x 662 um from x 1851.5 and y 1228.5) is free on every layer for the clock
monitor and watchdog supervisor. No pin, wire or cell of the block lies in the
notch. TopMetal2 is free over the whole block. ``make check_lef_pins`` holds the
abstract's pins to the pin table.

The abstract has no antenna figures, so the chip's antenna check cannot see the
gates behind the block's inputs or the drivers behind its outputs. The chip
places an antenna diode (``sg13g2_antennanp``) beside each input of the block
and beside each gate that an output of the block drives.

Each timing model is written in a session that has only its own corner loaded,
because with several corners loaded every model takes the slow corner's
clock-to-output and hides hold misses at the top. The session reads the
functional constraints and the routed parasitics of that corner. No input
carries a driving cell there, since ``write_timing_model`` would count the
driver's delay into the arcs (a clock port's into every arc), and the chip
times its own drivers into the block's pins. Each clock pin of a model has min and max
``clock_tree_path`` arcs with the block's insertion delay, and the setup, hold
and output arcs count from the clock port, so the chip's tree must allow for
that latency. The shift mode has no model and is timed flat on the netlist with
the SPEF and ``ttes_shift.sdc``.

The SPEF files are the flow's own extraction of the routed database. Its rules
are the kit's nominal ones, so the flow scales the capacitance of the slow and
fast corners by 1.12 and 0.88, the spread that sign-off takes for its max and
min RC corners.

The constraints of each mode give port delays from the register clock pin
nearest the mean clock arrival (``-reference_pin``), as sign-off reads them.
That pin is chosen on the revision's database with its routed parasitics at all
three corners.

Pins
----

Pins lie on the west, south and east edges, each edge in the order below. A
bus runs from its most significant bit, and each row goes on where the row
above it on the same edge ends. The north edge and both edges of the notch
carry no pins. The supply pins are the TopMetal1 straps (section Power).

.. list-table:: Pin order
   :header-rows: 1

   * - edge
     - order
     - layer
     - ports
   * - west
     - north to south
     - Metal3
     - ``rx_a_data``, ``rx_a_be``, ``rx_a_valid``, ``rx_a_last``, ``rx_a_error``, ``tx_a_data``, ``tx_a_be``, ``tx_a_valid``, ``tx_a_last``
   * - west
     - north to south
     - Metal3
     - ``rx_b_data``, ``rx_b_be``, ``rx_b_valid``, ``rx_b_last``, ``rx_b_error``, ``tx_b_data``, ``tx_b_be``, ``tx_b_valid``, ``tx_b_last``
   * - west
     - north to south
     - Metal3
     - ``rx_c_data``, ``rx_c_be``, ``rx_c_valid``, ``rx_c_last``, ``rx_c_error``, ``tx_c_data``, ``tx_c_be``, ``tx_c_valid``, ``tx_c_last``
   * - south
     - west to east
     - Metal2
     - ``host_in_tdata``, ``host_in_tkeep``, ``host_in_tlast``, ``host_in_tvalid``, ``host_in_tready``, ``host_in_tuser``
   * - south
     - west to east
     - Metal2
     - ``host_out_tdata``, ``host_out_tkeep``, ``host_out_tlast``, ``host_out_tvalid``, ``host_out_tready``, ``host_out_tuser``, ``host_irq``
   * - south
     - west to east
     - Metal2
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``, ``reg_ack``
   * - south
     - west to east
     - Metal2
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   * - east
     - south to north
     - Metal3
     - ``clk_core``, ``rst_core_n``

MAC block
---------

The channel ports abut the MAC block on the west edge in the MAC block's pin
order, which the pin table gives: channel A receive then transmit, then B, then
C. Both directions carry one word per cycle with no back-pressure.

* Receive: ``rx_X_valid`` stays high for every word of a frame; a frame may
  follow the previous one in the next cycle. The frame includes its FCS.
* Transmit: a frame leaves the block at one word per cycle, 3.7 times the line
  rate, so the MAC must buffer one whole frame (1518 bytes) per channel. The
  block never starts a frame before the line time of the previous one,
  (bytes + 20) x 8 ns, has passed, so one frame of buffer is enough, and a
  time-triggered frame always finds the line free at its slot. The transparent
  clock of a protocol control frame counts to the first word at the port; the
  MAC's own fixed delay to the line is the MAC's to add.

Host bridge
-----------

Both AXI4-Stream ends of the host bridge must be reset with ``rst_core_n``. A
core reset cuts frames on both streams; the first-beat marker in ``tuser[0]``
lets both sides find the next frame start. The register port is a four-phase
handshake on ``clk_reg``, and ``host_irq`` is synchronous to ``clk_core``.

Clocks and resets
-----------------

``clk_core`` (8.70 ns) enters on the east edge in the channel under
``u_tx_buffer_1``, nearest the chip's clock pads beside the notch, and
``rst_core_n`` beside it. ``clk_reg`` (40 ns) and ``rst_reg_n`` enter on the
south edge. The two clocks are asynchronous. Both resets may be asserted at any
time and need no relation to either clock; each is released through a
synchronizer inside the block.

The models give these insertion delays from the clock port to the register
clock pins, and these pin loads (base revision, seventh routed pass, the
revision that reads SIGNOFF PASS; views from ``make handoff``, printed by
``make handoff_figures``). Every net of that pass has a wire and extracts
whole (runs/seventh_pass.rst):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` insertion, min to max (ns)
     - ``clk_reg`` insertion, min to max (ns)
     - ``clk_core`` / ``clk_reg`` pin load (fF)
   * - slow, 1.08 V 125 C
     - 1.19 to 1.83
     - 0.26 to 0.30
     - 86.5 / 83.0
   * - typical, 1.20 V 25 C
     - 0.76 to 1.22
     - 0.17 to 0.20
     - 80.3 / 80.2
   * - fast, 1.32 V -40 C
     - 0.51 to 0.87
     - 0.12 to 0.15
     - 68.6 / 74.1

The late-frame drop revision's views (``build/handoff/eco/``, from its run on
the seventh pass) give the same figures to within 1 ps, since the ECO keeps
the base's clock tree and ports; its abstract passes the pin check. The
earlier (sixth) pass's tree spread ``clk_core`` over 0.97 to 1.98 ns at slow,
from one clock-gate copy whose registers lay on both sides of the SRAM row
(runs/sixth_pass.rst); the seventh pass's clock stage splits such groups.

Input pin loads at the slow corner are 2.4 to 85.2 fF on the channel receive
ports, up to 20.5 fF on the host input stream (the unread
``host_in_tuser[15:11]`` load nothing), 4.2 to 58.5 fF on the register port,
3.1 to 85.1 fF on the scan ports and 5.7 to 10.8 fF on the resets.

Scan
----

Eight chains, seven on ``clk_core`` (``scan_in[6:0]`` to ``scan_out[6:0]``) and
one on ``clk_reg`` (``scan_in[7]`` to ``scan_out[7]``). In shift mode both clocks
run at 25 MHz, ``scan_en`` and ``scan_mode`` are 1, and ``scan_mode`` passes the
resets straight to the flip-flops, so the tester holds them.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS). TopMetal2 is the
chip's: its straps cross the block's TopMetal1 straps and feed them through
vias at the crossings. The static drop budget of the block is 3% of the supply
per rail (36 mV at 1.20 V), computed with feed points only at those crossings;
the chip's own drop comes on top of it.

The chip's TopMetal2 straps are assumed to run east to west over the block, a
VDD strap and a VSS strap in every 100 um, centred at y = 25 + 100k um (VDD)
and y = 75 + 100k um (VSS) in the block's coordinates, each joined by vias to
every block TopMetal1 strap of its own net that it crosses. Sign-off's drop
analysis is fed at those crossings only (``scripts/power_sources.tcl`` writes
them from the grid; ``make check_power_sources`` holds the committed list to
the current grid). A chip with sparser straps must give the block its own
drop figure again.
