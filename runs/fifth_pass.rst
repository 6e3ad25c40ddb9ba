Fifth routed pass: trunk rule, fanout copies and the extracted repair
=====================================================================

The RTL of 65c0d26 (the skid buffer's reset written as a loop; synthesis gives
the same netlist as 3592256, so the fourth pass's synthesis, floorplan and
placement were kept) through the flow of 8d81b17, ``make gds`` at 8 threads
from the clock stage. What changed against the fourth pass, each from a
finding of that pass:

* Clock trunk rule at double spacing and the default width (128 clock nets at
  double width were in two pieces in LVS and extraction).
* Tree buffers with more than 8 loads copied on the same input net (17 clock
  fanout misses); 17 copies were made. The SRAM tap's net is named apart from
  the tap, which the fourth pass's extraction read back as pins of the tap.
* Route repair on the extraction with placement estimates for the new and
  changed nets only (the fourth pass's second repair on estimates for every
  net cost 1.4 ns once routed), and a split of nets that antenna diodes take
  over the fanout limit of 8 (12 nets in the fourth pass).
* Routing steps shared in ``flow/route_common.tcl`` by the global routing,
  detailed routing, route repair and ECO stages.

A rehearsal of the new route repair stage on the fourth pass's routed database
ran beside it at 4 threads (figures below).

Global route: three attempts
----------------------------

The first route of every attempt needed 18 of its 30 extra iterations and left
no overflow (total wirelength 7,445,865 um; setup -5.31 ns, TNS -424.8 ns,
hold -0.75 ns before repair).

1. The committed stage as in the fourth pass (hold repair, then the changed
   nets routed incrementally) stopped in the incremental route::

      [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

   Its report named one cell: horizontal capacity 0, usage 1, at
   (2570.4, 496.8) - (2577.6, 504.0), the east edge of ``u_window_table``, on a
   net of the repair. The router's error was not caught by the stage's
   ``catch``, so no database was kept. The hold repair before it had run
   40 minutes and inserted 9 buffers against 1,221 endpoints.
2. A full route after the repair removed the overflow by detours: total
   wirelength 7,769,066 um, and nets spanning 0.3 mm routed over 8.7 mm
   (``_27179_``, 8 x 302 um, 418 guides). Setup at the end of the stage was
   -13.12 ns with slew up to 17.9 ns; the detailed route on it was stopped.
3. Committed (0cb3903): the incremental mode starts before the repair, the
   changed nets are routed incrementally with any cell it cannot clear left
   to the detailed router (none was left), and hold is left to the repair on
   the extracted wires.

Stages against sign-off
-----------------------

Functional view at every stage (scan enable and scan mode held at 0, setup at
slow, hold at every corner).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
     - notes
   * - clock tree and repair
     - -0.50 / -3.29
     - +0.03
     - 738 hold buffers; `make check_clock` passes on placement estimates
       (registers 1.35 to 1.81 ns at slow, mean 1.57 ns; SRAMs 0.21 to 0.32 ns
       early)
   * - global route, before repair
     - -5.31 / -424.8
     - -0.75
     -
   * - global route, after repair
     - -4.40 / -184.2
     - -1.68
     - 250 buffers for slew and capacitance, 405 for setup; no hold repair
   * - detailed route (flow's extraction)
     - -7.03 / -486.7
     - -0.53
     - 0 router violations after three antenna rounds (88 and 3 diodes)
   * - repair stage, before rerouting (extraction, estimates for new nets)
     - -4.73 / -5.50
     - +0.05
     - 5,023 nets changed, 2,381 SRAM nets rerouted

The route repair stage then rerouted the changed and SRAM nets (0 router
violations after three antenna rounds of 12, 1 and 1 nets), split two nets that
their diodes took over the fanout limit (1 and 6 diodes), rerouted them (0
violations after their antenna rounds) and read, on its own extraction,
-5.06 ns setup (TNS -59.07 ns) and -0.19 ns hold (TNS -0.87 ns). The finish
stage wrote the GDS.

Sign-off of the fifth pass
--------------------------

``signoff run signoff/ttes.toml --record -j 6`` on the fifth pass's final
database (runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - check
     - fifth pass
     - fourth pass
   * - setup at slow
     - -4.946 ns, 87 of 19,256 endpoints, -42.24 ns
     - -2.42 ns, 135 endpoints, -99.5 ns
   * - hold
     - -0.131 ns at typical (3 endpoints), -0.203 ns at fast (6 endpoints,
       -0.61 ns); met at slow
     - -0.067 ns at slow, -0.080 ns at typical, -0.128 ns at fast
   * - slew / capacitance at slow
     - 48 / 35 pins (worst 9.93 ns, 665.7 fF on one net)
     - 64 / 22 pins
   * - clock buffer fanout
     - met
     - 17 clock buffers with 16 sinks
   * - clock-pin slew at typical
     - 642.55 ps on 116 of 9,323 pins
     - 908 ps on 128 pins
   * - own clock check (``make check_clock``, slow)
     - registers 1.477 to 2.444 ns, mean 1.782 ns; SRAMs from 0.106 ns late
       to 0.359 ns early; fails
     - registers 1.141 to 2.563 ns, mean 1.474 ns; fails
   * - LVS, routing check, extraction
     - 783 opens, each a net with no wire at all; no open clock net and no
       spacing or minimum-area marker
     - 128 open clock nets at double width, 249 minimum-area and 3 spacing
       markers

Excerpts from the sign-off run's ``timing/func/slow_1p08V_125C/setup.rpt``
(the worst ``clk_core`` path, launch side from the register's clock pin) and
from ``make check_clock`` on the final database::

        5  103.7006    0.0634    0.2311    1.8907 ^ clkbuf_8_42__f_clk_core_regs/X (sg13g2_buf_16)
        7   32.4592    0.0352    0.1335    2.0241 ^ clkbuf_leaf_1070_clk_core_regs/X (sg13g2_buf_16)
                       0.0352    0.0010    2.0251 ^ command_addr[15]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
        3   22.5192    0.0997    0.4121    2.4372 v command_addr[15]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
        1    3.3213    0.1831    0.2554    2.6926 ^ _62988_/Y (sg13g2_nor4_1)
        2   12.5265    0.0985    0.2464    2.9390 ^ _62989_/X (sg13g2_and2_1)
        2   21.7191    0.1720    0.2729    3.2118 ^ _62990_/Y (sg13g2_nor2b_2)
        2    8.8721    0.1727    0.2193    3.4312 v _62993_/Y (sg13g2_nand3_1)
        2   80.5161    0.5286    0.5057    3.9368 ^ _62994_/Y (sg13g2_nor2_2)
        2   15.0747    0.0577    0.2952    4.2320 ^ place28553/X (sg13g2_buf_8)
        2   53.9631    0.3352    0.2589    4.4910 v _69033_/Y (sg13g2_nand2_2)
        4   27.5914    0.0532    0.2603    4.7513 v place28327/X (sg13g2_buf_8)
        1  665.6665    9.8569    7.0676   11.8188 ^ _69589_/Y (sg13g2_o21ai_1)
        1    6.3095    1.3695    1.7071   13.5259 v _69590_/Y (sg13g2_a221oi_1)
        1    9.8901    0.3123    0.4200   13.9459 ^ _69591_/Y (sg13g2_nand4_1)
        1  180.1122    0.1677    0.2901   14.2359 ^ place27440/X (sg13g2_buf_8)
        1   27.4014    0.1730    0.2677   14.5037 v _69592_/Y (sg13g2_nor3_2)
        1    3.7310    0.1093    0.1584   14.6621 ^ _69593_/Y (sg13g2_a21oi_1)
                       0.1093    0.0003   14.6624 ^ command_rdata[19]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                          14.6624   data arrival time

   clk_core slow registers  9230  insertion min 1.477 mean 1.782 max 2.444 ns  skew 0.967 ns
   FAIL  clk_core at slow: registers from 1.477 to 2.444 ns, more than 0.300 ns from the mean 1.782
   clk_core fast registers  9230  insertion min 0.642 mean 0.816 max 1.244 ns  skew 0.602 ns
   FAIL  clk_core at fast: registers from 0.642 to 1.244 ns, more than 0.300 ns from the mean 0.816
   clk_reg  slow registers    93  insertion min 0.413 mean 0.423 max 0.433 ns  skew 0.020 ns
   clk_reg  fast registers    93  insertion min 0.168 mean 0.178 max 0.188 ns  skew 0.019 ns
   clk_core slow sram lead over the register mean: average 0.183 ns, from -0.106 to 0.359 ns
   FAIL  an sram clock pin trails the register mean at slow
   FAIL  sram lead at slow is 0.183 ns, not 0.2 to 0.4

The double-width rule's opens are gone, as are the clock fanout misses. The
783 opens are a new fault of the route repair stage, found by this run:

* Each of them is a net that the repair made (its driver is one of the
  repair's hold, rebuffer, wire, fanout or load_slew buffers); 783 of the 785
  new nets had no guide and no wire. The two that were routed are the diode
  splits' nets, made after the global router's incremental mode started. The
  stage starts that mode after the repair, and reconnecting one pin of each
  new net did not bring the net to the router. The router's own check looks
  only at the nets that it routed, and the extraction left those nets without
  parasitics, so the stage's -5.06 ns counted them as wires of no length.
* The nets that the repair changed and that already existed kept the guides of
  the global routing stage: in a test on the fifth pass's detailed-route
  database, two buffers inserted before the incremental mode started left
  their new nets with no guide, and the two old nets kept 37 and 61 guides;
  with the nets made again after the start, the new nets got 2 and 5 guides
  and the old ones 19 and 16. So the repair's fix of a detoured net was routed
  along the old detour: the worst setup path still loses 7.07 ns on
  ``_69589_`` (``sg13g2_o21ai_1``, 665.7 fF), the net that crosses
  ``u_rc_table``.

Fix (7bf6fae): the nets that the repair made or changed are made again, under
their names and with their pins, once the incremental mode has started, and
the stage stops on any signal net with two or more pins and no wire. That
check fails on this pass's final database (783 nets) and passes on its
detailed-route database. The sixth pass then showed that routing the
2,624 nets made again incrementally left congested guides, and the stage now
routes globally in full after its repair instead (runs/sixth_pass.rst); the
check for nets without a wire stays.

Cause: one wall of SRAMs across the die
----------------------------------------

The worst path after detailed route, ``command_addr[15]`` to
``command_rdata[19]`` (-7.03 ns), loses 7.09 ns on one ``sg13g2_o21ai_1``
driving net ``_27179_``: 0.663 pF for two pins 302 um apart vertically, at
x = 1381 um from y = 583 to 886 um. ``u_rc_table`` lies between them
(x 1243 to 1660 um, y 669 to 860 um). Metal2 and Metal4, the only vertical
signal layers, are blocked over an SRAM, so every north-south net has to pass
beside the SRAMs, and three SRAMs stand in one row across the die at
y = 635 to 860 um: ``u_rx_staging_c`` (x 430 to 1115), ``u_rc_table`` (1243 to
1660) and ``u_schedule_table`` (1790 to 2574). Between them are two channels of
130 um and the west strip. The other detoured nets of the stage sit in the same
channels: ``_29342_`` (x = 1195 to 1215 um, y = 473 to 1033 um, 4.7 mm of
guides in the channel between ``u_rx_staging_c`` and ``u_rc_table``) and
``net32667`` (the time base to the three receive ports and the register file,
7.0 mm of guides, slew 6.6 ns). Which nets detour depends on where the
repair's buffers land; the fourth pass's nets were not measured this way.

This is the floorplan's fault rather than the repair's: the placer does not
see that the macro row blocks vertical wiring, and the repair's estimates draw
those nets straight across the SRAM. The next pass moves ``u_rc_table`` out of
the row.

Floorplan trial: ``u_rc_table`` at the foot of the east column
------------------------------------------------------------------

A trial in a build folder of its own (4 threads, not committed) placed
``u_rc_table`` in the east column, 130 um below ``u_window_table`` and 13 um
above the core's edge, which leaves a corridor of about 675 um between
``u_rx_staging_c`` and ``u_schedule_table``. Placement read -0.23 ns setup
(TNS -3.72 ns) against -0.28 ns (TNS -2.07 ns) on the committed floorplan, and
the clock stage -0.32 ns (TNS -3.97 ns). Its first global route did not
converge: after 70 minutes it had started 137 extra iterations to remove
overflow without finishing (the committed floorplan's first route needs 18),
and it was stopped. The corner between ``u_window_table``, the core's edge and
the south edge's pins is the likely place of that overflow; the congestion
report was not written, since the run was stopped inside the router. The wall
stays the cause to remove; the next trials are a wider channel through the row
and a place for ``u_rc_table`` outside the bottom corner, judged at global
route first.

Floorplan trial: ``u_rc_table`` beside ``u_window_table``
-----------------------------------------------------------

A second trial (build folder of its own, 4 threads, flow of 72527fd with one
line of ``flow/geometry.tcl`` changed, not committed) kept ``u_rc_table`` at
its x (1243 to 1660 um) and lowered it to the row of ``u_window_table``
(y = 344 to 535 um). The row at y = 635 to 860 um then holds only
``u_rx_staging_c`` and ``u_schedule_table``, with a corridor of 675 um between
them. The partners of ``u_rc_table``'s pins lie around (1484, 637) um on the
committed floorplan, so the SRAM stays among them.

.. list-table::
   :header-rows: 1

   * - stage
     - committed floorplan (fifth pass)
     - trial
   * - placement repair, setup
     - -0.28 ns
     - -0.02 ns
   * - clock stage, setup / hold
     - -0.50 / +0.03 ns
     - -0.53 / -0.07 ns
   * - first global route
     - 0 overflow after 18 extra iterations
     - 1 congested cell after 30 extra iterations (43 min)
   * - setup on that route, before any repair
     - -5.31 ns, TNS -424.8 ns
     - -8.69 ns, TNS -1535.0 ns
   * - hold on that route
     - -0.75 ns
     - -2.08 ns

The congested cell is on Metal5 at (1793, 630) um, the west mouth of the
channel between ``u_schedule_table`` and ``u_window_table``, and its nets are
the schedule table's read data. With ``u_rc_table`` beside ``u_window_table``
that mouth faces a 130 um gap instead of open floor, and the east tables'
wiring, which leaves them westward, is squeezed through it. The worst path
on the congested route is the register-port read, ``command_valid`` to
``command_rdata[20]``, through a ``sg13g2_nor2b_1`` driving 0.43 pF and a
``sg13g2_nor2_1`` driving 0.44 pF (3.9 and 4.1 ns): the read multiplexer's nets
are drawn round the SRAMs as in the committed floorplan, only further. The
timing was read from the stage's congested database
(``5_1_grt_congested.odb``) with the stage's own commands, since the stage
stops on any overflow. Rejected: both trials that took ``u_rc_table`` out of
the row made the first global route worse, by crowding the channels that the
east tables' wiring needs. What is left untried is to make the channels wider
without crowding the east column: a narrower staging column, or the row's
SRAMs moved apart along x.

Floorplan trial: wider channels through the row
-----------------------------------------------

The third trial (build folder of its own, 4 threads) keeps every SRAM in its
row and widens the two channels through it: ``u_rx_staging_c`` stands 200 um
west of the staging column (x = 229 to 915 um) and ``u_rc_table`` midway between
it and ``u_schedule_table`` (x = 1144 to 1560 um), so that both channels are
about 230 um wide instead of 130. The receive pins keep their places, since
they follow the staging SRAMs' y only; channel C's west strip narrows from
430 to 200 um beside its staging SRAM.

.. list-table::
   :header-rows: 1

   * - stage
     - committed floorplan (fifth pass)
     - u_rc_table beside u_window_table
     - wider channels
   * - placement repair, setup
     - -0.28 ns
     - -0.02 ns
     - -0.66 ns (TNS -2.35 ns)
   * - clock stage, setup / hold
     - -0.50 / +0.03 ns
     - -0.53 / -0.07 ns
     - -0.87 / +0.03 ns (707 hold buffers)
   * - first global route
     - 18 extra iterations, 8 min 47 s, 7,445,865 um
     - 1 congested cell after 30 extra iterations, 43 min
     - 8 extra iterations, 5 min 44 s, 7,098,710 um
   * - setup on that route, before repair
     - -5.31 / -424.8 ns
     - -8.69 / -1535.0 ns
     - -1.90 / -313.1 ns
   * - global route stage, after repair
     - -4.40 / -184.2 ns, hold -1.68 ns
     - not run
     - -0.92 / -21.5 ns, hold -0.38 ns

The wider channels take 0.4 ns more at placement and the clock stage, where
the estimates draw wires straight across SRAMs, and give it back several
times over once the router has to go round them: 4.7 mm less wire, 3.4 ns
less setup miss before repair and 3.5 ns less after it. This is the first
change of the floorplan that improves the routed figures at the point where
the flow's experiments are judged, and the flow takes it (``flow/geometry.tcl``).
The trial's build goes on to a routed database as the sixth pass.

Rehearsal of the route repair on the fourth pass
------------------------------------------------

The rehearsal ran the route repair stage that the fifth pass's sign-off later
found at fault (the nets it made were left without a wire, and the extraction
gave them none). The check that the stage now ends with finds 539 nets
without a wire in the rehearsal's database, so its figures below do not stand
as a measure of the stage.

The new ``flow/route_repair.tcl`` on the fourth pass's detailed-route
database (build folder of its own, 4 threads): the extraction read -1.83 ns;
the repair on it with estimates for its new nets reached -0.22 ns (TNS
-0.48 ns) with hold met; the reroute of 3,091 changed nets and 2,479 SRAM
nets ended with 0 router violations, and 4 nets over the fanout limit through
their diodes were split and routed again, again with 0 router violations.
Extracted after that reroute, it read -0.68 ns setup (TNS -8.01 ns) and
-0.29 ns hold (TNS -11.55 ns), against -2.59 ns and -0.14 ns for the fourth
pass's own repair stage on the same database: the setup loss on rerouting fell
from 1.40 ns to 0.46 ns. Its worst slew is on ``_27179_`` again (3.70 ns at
``_69590_/C1``), the net that crosses ``u_rc_table`` (below). Its first start, with the
incremental global route started before the repair, stopped in the repair::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

so the stage now starts the incremental mode after the repair and marks the
changed nets by connecting one pin of each again (8d81b17).
