Sixth routed pass: widened channels through the SRAM row
========================================================

The RTL of 65c0d26 (synthesis as in the fifth pass) through the flow of
77bf060 (``u_rx_staging_c`` 200 um west of the staging column and
``u_rc_table`` midway between it and ``u_schedule_table``, so that both
channels through the SRAM row are about 230 um; doc/floorplan.rst) and, from
the route repair stage on, of 7bf6fae and the commit after it (nets that the
repair makes or changes made again after the incremental router starts, the
check for nets without a wire, diode names closed after a split). Built in a
build folder of its own: floorplan to global route at 4 threads (the third
floorplan trial of runs/fifth_pass.rst, whose stage results this pass keeps),
detailed route and later stages at 8 threads.

Stages against the fifth pass
-----------------------------

Functional view at every stage (scan enable and scan mode held at 0, setup at
slow, hold at every corner).

.. list-table::
   :header-rows: 1

   * - stage
     - sixth pass, setup WNS / TNS (ns), hold WNS (ns)
     - fifth pass
   * - placement repair
     - -0.66 / -2.35
     - -0.28 / -2.07
   * - clock tree and repair
     - -0.87 / -3.29, +0.03 (707 hold buffers)
     - -0.50 / -3.29, +0.03 (738 hold buffers)
   * - first global route (8 extra iterations, 0 overflow)
     - -1.90 / -313.1, -0.48
     - -5.31 / -424.8, -0.75 (18 extra iterations)
   * - global route stage, after repair
     - -0.92 / -21.5, -0.38
     - -4.40 / -184.2, -1.68
   * - detailed route (flow's extraction)
     - -2.81 / -116.47, -0.21; 0 router violations after two antenna rounds
       (103 and 3 diodes)
     - -7.03 / -486.7, -0.53
   * - route repair (its own extraction of the written database)
     - -2.28 / -17.88, 0.00
     - not comparable: the fifth pass's stage left 783 nets without a wire
   * - sign-off (``signoff run signoff/ttes.toml``)
     - -2.149 / -15.65 (12 endpoints); hold +0.079 slow, +0.071 typical,
       +0.048 fast
     - -4.946 / -42.24; hold -0.203 fast

Route repair
------------

The stage's first start was stopped once the diode-name fix was found to
rename diodes after a detailed route (the ECO's DRT-0297, runs/eco.rst). The
second, with the corrected flow, repaired on the extraction to -0.85 ns setup
(TNS -2.39 ns) and +0.05 ns hold, made the 2,624 changed nets again for the
incremental global router, and stopped at the start of the detailed route::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    incremental global route: 0 congested cells left to the detailed router
    ...
    [ERROR DRT-0352] Input route guides are congested.

The incremental route writes no congestion report, and the stage's count read
the missing file as no congestion. Routed incrementally, against the fixed
wires of every other net, the 2,624 nets could not be spread. The stage now
routes globally in full after the repair (every net gets new guides, the
changed ones weighed against all others), and judges a global route by the
router's congestion warning as well as its report
(``global_route_checked`` in ``flow/route_renew.tcl``; in a session where a
stub in place of ``global_route`` printed the router's GRT-0115 warning it
counted 1, and 0 without it). The third start, with that flow (commit b158968, 8 threads, about 3 hours),
ran to its end:

* repair on the detailed route's extraction: -0.85 ns setup (TNS -2.39 ns),
  +0.05 ns hold; 2,664 nets made or changed;
* full global route: 0 congested cells by both counts;
* detailed route and antenna rounds: 0 violations after 216, 15 and 7 diodes;
* diode split, first pass: 29 nets whose diodes were moved behind a split
  buffer, their incremental route (0 congested cells), detailed route and
  antenna rounds (26 and 1 diodes) to 0 violations; second pass: 2 nets,
  2 diodes, 0 violations;
* ``every signal net with two or more pins has a wire`` (the wire check that
  failed the fifth pass's database with 783 nets);
* on its own extraction of the written database (functional view, as sign-off
  times it): setup -2.28 ns (TNS -17.88 ns), hold 0.00 ns; 19 pins over the
  slew limit (worst 3.73 ns against 2.51 ns, ``_56814_/A2``), 21 over 300 fF
  (worst 340 fF) and 3 clock buffers over the fanout limit (11 loads against
  8, the leaf buffers of clock-gate copies 49, 67 and 73).

The fill stage reads the same figures. The repair's own estimate (-0.85 ns)
did not survive the route of its changed nets: -2.28 ns after it.

Stage figures against sign-off are in the table above and the sign-off section below.

Clock after detailed route
--------------------------

``make check_clock`` on the detailed-route database (``5_route.odb``, the
check's own extraction) fails on one figure::

    clk_core slow registers  9230  insertion min 1.469 mean 1.703 max 2.122 ns  skew 0.652 ns
    FAIL  clk_core at slow: registers from 1.469 to 2.122 ns, more than 0.300 ns from the mean 1.703
    clk_core slow sram lead over the register mean: average 0.299 ns, from 0.087 to 0.540 ns

(fifth pass, final database: 1.477 to 2.444 ns around 1.782 ns, SRAM lead
-0.106 to 0.359 ns). A scratch listing of every leaf net with its sinks'
arrivals at slow, read from the same extraction, found 2 of 1,709 leaves with
a register more than 0.30 ns after the mean, both under one clock-gate copy
(``clock_gate_copy_80``); the next latest leaf's registers arrive at
1.914 ns, 0.211 ns after the mean. The slow clock path to one of its registers
(``report_checks -format full_clock_expanded``)::

    0.069    0.001    9.760 ^ clock_gate_copy_80/CLK (sg13g2_slgcp_1)
    0.516    0.460   10.220 ^ clock_gate_copy_80/GCLK (sg13g2_slgcp_1)     81 fF
    0.517    0.019   10.239 ^ clkbuf_0_clock_gate_copy_net_80/A (sg13g2_buf_16)
    0.065    0.257   10.496 ^ clkbuf_0_clock_gate_copy_net_80/X (sg13g2_buf_16)
    0.088    0.132   10.631 ^ clkbuf_1_1__f_clock_gate_copy_net_80/X (sg13g2_buf_16)
    0.154    0.060   10.692 ^ u_window_bank.entry_close_time[182]$_DFF_P_/CLK

(columns: slew, delay, time in ns). The gate's registers lie on both sides
of the SRAM row (one leaf spans y 597 to 952 um); the clock stage places a
gate copy at its group's centre, which falls in the row, so the legalized gate
stands south of it and the kit's only clock gate (``sg13g2_slgcp_1``) drives
81 fF to the first buffer of its tree: 0.46 ns and 0.52 ns of slew. The groups
are split by span only (400 um), not at a macro.

The same listing, by the worst slew at any load of a clock net at slow
(sign-off's clock-pin limit is 150 ps at typical): 0.532 ns on that gate's
output net, 0.447 ns on ``clknet_2_0_0_clk_core_regs`` (a buf_16 driving 8
buffers spread by the fan-out split), 0.435 ns on a leaf of another gate copy,
and 0.20 to 0.35 ns on about 30 more nets, most of them upper-level nets of
the register tree, for which the clock stage allows 800 um between buffers.
These are the clock stage's faults that the next pass has to fix; a trial of
them at global route follows.

Clock stage trials on the sixth pass's placement
------------------------------------------------

Two trials of the clock stage, each from the sixth pass's scan-stitched
placement (``4_1_scan.odb``) through the global route stage at 4 threads, in a
scratch build folder; the flow's own ``flow/cts.tcl`` is unchanged. Both
halve a clock gate's register group also where its box crosses an SRAM (the
fault above), and allow 400 um between tree buffers instead of 800. Trial A
also lowered the smallest group that is split from 16 sinks to 4.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass
     - trial A
     - trial B
   * - clock-gate copies
     - 97
     - 245
     - 114
   * - clock stage: setup WNS / TNS (ns), hold WNS
     - -0.87 / -3.29, +0.03
     - -1.21 / -24.48, +0.04
     - -0.84 / -3.19, +0.02
   * - clock stage, ``make check_clock`` (placement estimates): registers at
       slow, min / mean / max (ns)
     - 1.354 / 1.575 / 1.776
     - 1.470 / 1.678 / 1.841
     - 1.349 / 1.592 / 1.770
   * - first global route: setup WNS / TNS, hold WNS
     - -1.90 / -313.1, -0.48
     - -1.73 / -355.75, -0.37
     - -1.81 / -292.06, -0.49
   * - global route stage's repair, its own view (scan enable free): worst
       before, WNS after
     - -3.52 (``clock_gate_copy_55/SCE``), -0.764
     - -7.33 (``clock_gate_copy_178/SCE``), -0.535
     - -6.40 (``clock_gate_copy_68/SCE``), -0.530
   * - global route stage, functional, after repair
     - -0.92 / -21.5, -0.38
     - -1.59 / -413.9, -0.90
     - not reached: the stage stopped (below)

Trial A's 245 gate copies load the scan enable and the gate enables (its worst
endpoint in the repair's view is a gate copy's SCE pin) and made every figure
after the clock stage worse; it is dropped. Trial B's stage stopped after its
antenna repair::

    [INFO GRT-0012] Found 0 antenna violations.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Its antenna repair used all five of its iterations (324 violations, then 189,
22, 11 and 1 left on one net), against fewer in the sixth pass's stage, and the
global route was no longer loaded when the stage then estimated parasitics.
That is a fault of the global route stage, which a change of the clock stage
can bring out; it is not fixed here. Neither trial's clock was judged on routed
wires, which is what the clock check measures. Trial B is the candidate
for the next pass's clock stage, once the global route stage estimates its
parasitics in a way that survives the antenna repair.

Trial B through a corrected global route stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route stage was then changed on branch ``pass7`` (commit 636285f,
with trial B's clock stage): it takes its figures on the routed wires before
the antenna repair, and counts its incremental reroute's congestion by
``global_route_checked``, which reads the router's warning as well as its
report (pending global-route-count). Rerun on trial B's clock stage at 6
threads (``make global_route``, about 16 minutes)::

    global route: 1 congested cells
    incremental global route after the repair: 1 congested cells left to the detailed router
    functional timing, scan_en and scan_mode held at 0
    worst slack max -0.59
    tns max -14.77
    worst slack min -0.37
    tns min -31.46

Its antenna repair again ran all five iterations (324, 189, 22, 11, 1, 1, 1
and 0 violations) and the stage ended with 0 antenna violations and its
database written. After the repair, setup reads -0.59 ns against the sixth
pass's -0.92 ns at the same stage, with the same hold figure class (-0.37
against -0.38, left to the route repair by design). ``make check_clock`` on
this database (placement estimates, since it is not yet routed) passes:
registers at slow 1.351 / 1.595 / 1.775 ns, SRAMs 0.295 ns early on average
(0.212 to 0.343). This is not yet a routed figure; detailed routing and the
route repair of this candidate take about 8 hours at 8 threads in the sixth
pass's timings, more than was left in this session, so it is the seventh
pass's start and decides nothing about the routed clock yet.

Sign-off
--------

``signoff run signoff/ttes.toml --record -j 6`` on the final database
(flow of b158968, RTL of 65c0d26; runs/signoff.csv). Verdict SIGNOFF FAIL,
for two reasons of different kinds:

* failed: routing, lvs and parasitics, each only because its pending row
  (fifth pass, 783 nets without a wire) no longer fails ("nothing fails under
  the pending row ... remove the row"). The rows are removed; a run of those
  three groups alone with the rows gone (``signoff run signoff/ttes.toml
  --only routing,lvs,parasitics`` on the same database) passed all three:
  routing 6 of 6, LVS 12 of 12, parasitics 3 of 3 (SIGNOFF PARTIAL, as
  ``--only`` gives).
* open: slack, clocks and electrical, as listed in ``signoff/pending``.

Passed: lock, design, size, structure, placement, crossings, antenna, equiv,
grid, corners, bench, constrained, exceptions, sdc, power, ir (0.256% VSS,
0.274% VDD, at the 595 and 599 assumed feed points; 88.73 mW), gatesim (16 of
16), rtl, mutants, DRC (kit's deck, 5,337 s), goals, faults (4 of 4).

.. list-table::
   :header-rows: 1

   * - figure
     - sixth pass
     - fifth pass
   * - setup at slow
     - -2.149 ns, 12 of 19,258 endpoints, -15.65 ns in all
     - -4.946 ns, 87 endpoints, -42.24 ns
   * - hold (slow / typical / fast)
     - +0.079 / +0.071 / +0.048 ns
     - met / -0.131 / -0.203 ns
   * - slew, capacitance at slow
     - 19 and 20 pins (worst 3.726 ns, 338.5 fF); 3 SRAM outputs over 64 fF at
       typical
     - 48 and 35 pins (worst 9.93 ns, 665.7 fF)
   * - clock-pin slew at typical
     - 328.59 ps on 64 of 9,323 pins
     - 642.55 ps on 116 pins
   * - nets without a wire (LVS, routing, parasitics)
     - 0
     - 783
   * - port-register skew (clk_core, slow)
     - 0.169 ns (0.5 allowed)
     - within 0.5 ns
   * - wire
     - 5,746,180 um
     - 6,024,640 um

The project's own checks on the final database: ``make scan_shift`` passes
(SCAN SHIFT PASS, eight chains); ``make check_floorplan`` passes;
``make check_sram`` first stopped at 362 SRAM inputs fed through the hold
repair's delay cells (``sg13g2_dlygate4sd3_1``), which it did not pass through;
with the check corrected to pass through delay cells it passes, and it fails on
a placement copy where one SRAM input is fed straight from a flip-flop with a
reset (a fault entry in ``signoff/ttes.toml`` now holds it to that);
``make check_clock`` fails::

    clk_core slow registers  9230  insertion min 1.476 mean 1.705 max 2.131 ns  skew 0.655 ns
    FAIL  clk_core at slow: registers from 1.476 to 2.131 ns, more than 0.300 ns from the mean 1.705
    clk_core fast registers  9230  insertion min 0.631 mean 0.764 max 0.924 ns  skew 0.293 ns
    clk_reg  slow registers    93  insertion min 0.429 mean 0.435 max 0.445 ns  skew 0.016 ns
    clk_core slow u_rx_staging_c.u_sram/A_CLK          insertion 1.618 ns  lead 0.087 ns
    clk_core slow u_tx_buffer_0.u_sram/A_CLK           insertion 1.163 ns  lead 0.542 ns
    clk_core slow sram lead over the register mean: average 0.300 ns, from 0.087 to 0.541 ns
    clk_core fast sram lead over the register mean: average 0.162 ns, from 0.084 to 0.305 ns
    clock skew check: 1 failures

(one SRAM line of each end shown; the late registers are those of
``clock_gate_copy_80``, as on the detailed-route database above).

Worst setup path at slow, data part (sign-off's ``setup.rpt``; columns
fanout, capacitance in fF, slew, delay, time in ns)::

     7  248.1141    1.2843    1.2051    2.9494 v g_rx[0].u_rx_port.time_base[19]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     5  108.0453    0.4363    0.6005    3.5499 ^ _50818_/Y (sg13g2_inv_4)
     3  136.8700    0.2323    0.4902    4.0401 ^ diode_split_0/X (sg13g2_buf_4)
     2  210.6851    0.3454    0.4738    4.5140 ^ diode_split_30/X (sg13g2_buf_4)
     4  149.1541    0.4804    0.6030    5.1170 ^ place31029/X (sg13g2_buf_2)
     2    9.7917    0.2039    0.3662    5.4832 v _61865_/Y (sg13g2_a22oi_1)
     1    4.4897    0.1219    0.1235    5.6067 ^ _61888_/Y (sg13g2_o21ai_1)
     1    3.5890    0.0827    0.1283    5.7350 v _61889_/Y (sg13g2_a21oi_1)
     1    3.6204    0.1119    0.1475    5.8825 ^ _61890_/Y (sg13g2_o21ai_1)
     1    8.9079    0.1259    0.1660    6.0485 v _61891_/Y (sg13g2_a21oi_1)
     1   18.1008    0.0376    0.1653    6.2139 v place27721/X (sg13g2_buf_8)
     1   28.5174    0.1104    0.2712    6.4850 v _61892_/X (sg13g2_a21o_2)
     1    6.5700    0.1615    0.1117    6.5968 ^ _61893_/Y (sg13g2_o21ai_1)
     1   13.5473    0.2235    0.2813    6.8781 v _61897_/Y (sg13g2_nand3_1)
     1   11.4122    0.0850    0.1202    6.9982 ^ _61918_/Y (sg13g2_nand2_2)
     1  148.5909    2.6415    2.1171    9.1154 v _61922_/Y (sg13g2_nand4_1)
     1   66.6241    0.9734    1.3958   10.5112 ^ _61969_/Y (sg13g2_nand4_1)
     2  137.5184    0.1598    0.4512   10.9624 ^ wire35499/X (sg13g2_buf_8)
     1   10.8520    0.3884    0.2768   11.2392 v _61985_/Y (sg13g2_nand3_1)
                                       12.0444   data arrival time   (slack -2.1490)

Two single-drive gates (``sg13g2_nand4_1``, the kit's only size) drive
149 fF and 67 fF, 3.5 ns of the path; the time-base register's own output
carries 248 fF. The worst slew and capacitance pins are of the same kind: a
scratch listing of their nets on the final database (``report_net`` at slow)
found one driver and one load each, on opposite sides of the SRAM row at the
same x (``_56812_`` at y 888 um to ``_56814_`` at y 635 um, 290 fF of wire;
``_70161_`` at y 563 to ``_70165_`` at y 880, 160 fF; ``_69429_`` at y 903
to ``_69430_`` at y 517, 170 fF). The placer sees such pins as about 250 um
apart; the router, with Metal2 and Metal4 blocked over the SRAM, takes the net
round it through a channel. The route repair's estimate for the nets it makes
is the straight distance, which is why its -0.85 ns came out as -2.28 ns.

Closure round trial on the routed database
------------------------------------------

A scratch script (not in the flow) on a copy of the route repair's database
(``5_3_repair.odb``, its extraction read at each corner, 3 threads): a
``sg13g2_buf_8`` inserted beside the driver of every signal net whose worst
slew at slow is at least 0.8 ns and whose driver's slack is under 0.3 ns (or
whose slew passes the limit), so that the long wire round the SRAM is driven
strongly while its topology stays; then ``repair_timing -setup`` with buffering,
cloning and buffer removal left out (sizing and pin swaps only), legalization,
and the route repair's routing of the changed nets (incremental global route,
detailed route, antenna rounds, diode splits, wire check). On the repair's
estimates (new nets by placement, all others extracted):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ns), hold WNS
   * - start (route repair's extraction)
     - -2.28 / -17.87, +0.01
   * - 111 buffers beside their drivers
     - -2.06 / -2.16, -0.02
   * - sizing (26 cells)
     - -1.69 / -1.69, -0.02

The legalization changed 1,008 nets, routed with the 2,566 SRAM nets (0
congested cells); the detailed route and its antenna rounds (36, 10 diodes)
reached 0 violations, and the diode split's reroute was in its antenna rounds
when that session stopped, after about 3 h 50 min. It left no routed figure.

Closure round stage (``make close``)
-----------------------------------

The trial became a stage of the flow, ``flow/close.tcl`` (database
``5_4_close.odb``, between the route repair and fill), after reading the
sign-off's five worst setup paths whole (``setup.rpt``, slow corner). They
fall in two classes:

* weak cells driving nets routed round an SRAM: ``_61922_`` (sg13g2_nand4_1)
  into 148.6 fF, 2.12 ns, then ``_61969_`` into 66.6 fF, 1.40 ns, on the
  -2.149 ns path; ``_70161_`` (sg13g2_a221oi_1) into 164.4 fF, 2.18 ns, then
  ``_70165_`` (sg13g2_nand4_1) into 148.9 fF, 3.65 ns, on the -2.130 ns path to
  ``command_rdata[5]``;
* chains of single-fanout ``sg13g2_buf_1`` that the setup repair strung on one
  path: 31 and then 32 ``rebuffer`` cells in a row on channel C's CRC path
  (``in_data[1]`` to ``crc[5]``, -1.902 ns), about 7 ns of buffers. The
  route repair's database holds 470 ``rebuffer`` cells; counted as chains
  (each feeding the next alone): 355 single, 6 pairs, one of 3 and eight of 4
  to 32, the last holding 100 cells.

The stage, on the route repair's database with its extraction read at each
corner (new and changed nets on placement estimates):

1. removes the chains of four or more (100 cells);
2. puts a ``sg13g2_buf_8`` beside the driver of each signal net whose worst
   pin slew at slow is at least 0.8 ns with the driver's slack under 0.3 ns, or
   whose slew is over 2.2 ns, or whose load at slow is over 270 fF (399
   buffers); 38 nets over 270 fF already driven by a ``sg13g2_buf_8`` or
   ``_16`` are left to the repair and listed in the log;
3. puts a ``sg13g2_buf_4`` beside each SRAM output whose load at slow is over
   56 fF (13 buffers, the worst ``u_window_table`` ``A_DOUT[13]`` at 78.1 fF);
4. with ``CLOSE_CLOCK_SPLITS`` = 1, gives the registers of a clock leaf that
   stand on the far side of a macro from its buffer, or the farther half of a
   leaf loaded past 170 fF at typical, a copy of the leaf buffer of their own
   (57 copies). The clock-pin slew misses of the sixth pass are all on such
   leaves (199 to 323 fF at typical, read on the final database's extraction
   with a scratch script);
5. then ``repair_design``, ``repair_timing -setup`` with sizing and pin swaps
   only, and ``repair_timing -hold``; every cell that kept its master is
   locked through legalization, so that only new and resized cells move;
6. routes the changed nets after a full global route, then detailed route,
   antenna rounds, diode splits and the check that every net has a wire, and
   extracts each corner.

Its log, in the order of the steps (the run with the clock splits)::

    worst slack max -2.28          (route repair's extraction)
    100 chained buffers removed
    399 buffers beside the drivers of slow nets
    13 buffers beside SRAM outputs
    57 clock leaves split
    worst slack max -0.06          (after the edits, new nets estimated)
    worst slack min -0.21
    [INFO RSZ-0051] Resized 20 instances: 20 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 30 hold buffers.
    worst slack max 0.15
    worst slack min 0.05
    1253 nets changed, 2544 macro nets unrouted
    global route: 0 congested cells

Without the clock splits the figures are the same up to the hold repair (20
hold buffers, 1,011 nets changed).

Three starts went wrong first, each fixed in the stage:

* started with the global router's incremental mode before the edits, the
  buffer removal stopped (``[ERROR GRT-0703] No segment was found in the
  routing that connects to the pin position``);
* started after the edits, the incremental mode routed the nets whose pins
  changed but none of the 437 that the edits made; the detailed route and its
  antenna rounds reported 0 violations and the stage's wire check then stopped
  it (``437 nets have no wire: close_net_9936402 ...``). The stage now routes
  globally in full after the edits, as the route repair does;
* the clock-leaf copies made with odb before the buffer removal stopped it
  (``[ERROR EST-0104] inconsistent parasitics state``); they are now made after
  the repairs' own edits. A start with the copies and the incremental global
  route did not converge in detailed routing (15,139 violations at its 0th
  optimization iteration, 732 at the 11th, 706 at the 12th and 1,086 at the
  13th, when it was stopped); with the full global route it reached 0 at its
  4th.

Routed result without the clock step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make close THREADS=7 CLOSE_CLOCK_SPLITS=0`` (flow of 09c6845, about 2 h 45 min:
edits and repairs 20 minutes, full global route, detailed route to 0
violations, three antenna rounds, two rounds of diode splits), then ``make
gds`` (fill and GDS of that flow). The stage's own extraction::

    every signal net with two or more pins has a wire
    functional timing, scan_en and scan_mode held at 0
    worst slack max -0.30
    tns max -0.99
    worst slack min 0.01

Sign-off's timing groups on it (``signoff run signoff/ttes.toml --only
parasitics,slack,clocks,electrical -j 7 --out build/signoff/close_a``)::

    PASS  parasitics   3 of 3 items passed, 137 s
    OPEN  slack        38 of 39 items passed, 138 s
            fail setup/func/slow_1p08V_125C: -0.15958 ns (at least 0), g_rx[0].u_rx_port.time_base[6]$_DFF_PN0_/Q to u_window_bank.publish_pending[2]$_DFF_PN0_/D; 3 of 19258 endpoints miss, by 0.2303 ns in all
    OPEN  electrical   17 of 19 items passed, 134 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place29386/X 315.6 fF (at most 300)
    OPEN  clocks       14 of 16 items passed, 292 s
            fail slew/func/typ_1p20V_25C: 340.29 ps (at most 150), g_rx[2].u_rx_port.pcf_membership[28]$_DFFE_PP_/CLK; 72 of 9323 pins over
    figures: period_ns=8.7 setup_slack_ns=-0.15958 hold_slack_ns=0.044085

.. list-table::
   :header-rows: 1

   * - figure (sign-off, slow unless named)
     - sixth pass
     - closure round, no clock step
   * - setup WNS / TNS (ns), failing endpoints
     - -2.149 / -15.65, 12
     - -0.160 / -0.230, 3
   * - hold WNS, every corner (ns)
     - +0.048
     - +0.044
   * - slew misses / capacitance misses
     - 19 / 20 + 3 SRAM outputs at typical
     - 0 / 1 (315.6 fF)
   * - clock-pin slew at typical
     - 328.59 ps, 64 pins
     - 340.29 ps, 72 pins

The remaining worst path runs from ``time_base[6]`` of channel A through the
route repair's fan-out buffers and two diode-split buffers
(``diode_split_42``, a ``sg13g2_buf_4`` into 166.5 fF, 0.60 ns) and 17 gates of
the window bank's compare to ``publish_pending[2]``. LVS, DRC, antennas, IR,
gatesim and the rest of the whole sign-off run were not run on this layout.

The round with its clock step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same stage with ``CLOSE_CLOCK_SPLITS=1`` ran beside it from the same
database in a scratch build folder (7 threads, about 4 hours, its diode splits
taking two passes with three antenna rounds each). It routed every net
without a router violation, but its own extraction came out worse than the
round without the clock step::

    every signal net with two or more pins has a wire
    functional timing, scan_en and scan_mode held at 0
    worst slack max -1.36
    tns max -6.42
    worst slack min -0.14
    tns min -1.35

with 6 slew pins up to 2.79 ns at slow, ``u_window_table`` ``A_DOUT[33]``
over its load limit, and nine clock buffers over the fanout limit of 8 (9 to
11 loads), the parents that gained a copy. The copies are fed from their leaf
buffer's parent net, whose wire then crosses the SRAM row to reach them; the
repairs timed those clock nets on placement estimates, so the registers moved
to copies (and the 57 leaves they left) were clocked at other times once
routed, which the hold and setup repair did not see. That step is off in the
flow (``CLOSE_CLOCK_SPLITS ?= 0``) and was not taken to GDS or sign-off. It is
the third attempt at the clock-pin slew (after trials A and B of the clock
stage); a copy would need its own branch on the far side of the row, and the
clock nets routed globally before any repair that relies on their delays,
which is what trial B does at the clock stage.


The project's own checks on the closure round's final database (no clock
step): ``make scan_shift`` passes (SCAN SHIFT PASS), ``make check_floorplan
check_sram`` pass (eight chains hold all 9,323 scan flops; 1,116 SRAM inputs,
each from a register without asynchronous reset or a tie cell), and ``make
check_clock`` fails as on the sixth pass, whose tree the round leaves as it
was::

    clk_core slow registers  9230  insertion min 1.481 mean 1.711 max 2.159 ns  skew 0.677 ns
    FAIL  clk_core at slow: registers from 1.481 to 2.159 ns, more than 0.300 ns from the mean 1.711
    clk_core slow sram lead over the register mean: average 0.298 ns, from 0.084 to 0.544 ns

Whole sign-off run on the closure round (``signoff run signoff/ttes.toml
--record -j 12``, about 1 h 30 min; runs/signoff.csv)::

    PASS  drc          3 of 3 items passed, 4786 s
    PASS  lvs          12 of 12 items passed, 1340 s
    PASS  ir           2 of 2 items passed, 1120 s
    SIGNOFF OPEN ttes (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

The open groups read as in the timing-groups run above (setup -0.15958 ns,
315.6 fF, 340.29 ps), each under its pending row; power 88.943 mW.

Sizing round stage (``make close_size``)
----------------------------------------

The closure round's three setup misses lie on cells that it placed after its
own sizing: the diode splits' ``sg13g2_buf_4`` (``diode_split_42`` into 166
fF, 0.60 ns; ``diode_split_15`` into 147 fF) on channel A's time base fan-out
to the window bank's compare, after a ``sg13g2_buf_2`` of the placement
repair into 116 fF. A second stage on the closure round's routed database
(``flow/close_size.tcl``, database ``5_5_size.odb``, which ``finish`` now
reads) sizes gates and swaps pins on the closure round's extraction (no new
buffers), repairs hold, and routes only what changed, with the closure
round's steps for legalising with unchanged cells locked and for routing
(now in ``flow/route_round.tcl``). On that extraction, with the changed nets
estimated::

    before     worst slack max -0.30   tns max -0.99   worst slack min 0.01
    after      worst slack max 0.15    tns max 0.00    worst slack min 0.05
    16 cells resized (diode_split_42 to sg13g2_buf_8, place32261 to sg13g2_buf_4, ...), 15 pin swaps, 19 hold buffers

First start (flow of 93b6269, 7 threads, about 52 minutes; its log was
overwritten by the second start, and these lines come from the session's
notes): its own extraction read -0.01 / -0.01 ns setup and +0.02 ns hold,
and sign-off's timing groups (``signoff run signoff/ttes.toml --only
parasitics,slack,clocks,electrical -j 7 --out build/signoff/size_a``)::

    figures: period_ns=8.7 setup_slack_ns=0.13134 hold_slack_ns=0.047887
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst place29386/X 316 fF (at most 300), place31453/X 303 fF (at most 300)
    (the third: u_tx_buffer_1.u_sram/B_DOUT[5], 66.3 fF against 64 fF)
    fail slew/func/typ_1p20V_25C: 339.62 ps (at most 150) ... 72 of 9323 pins over

Setup was met. The repair had left ``place29386`` alone although its
extracted load was 316 fF: the resizer judges a load on placement
estimates, on which that wire (a ``sg13g2_buf_1`` to one register) is short,
and ``place31453`` and the SRAM output gained load from cells that the round
upsized. The stage then gained a load step on the extraction (6e9b09f):
after the sizing it reads the closure round's extraction again under the new
pins, gives each driver within 10% of its limit the next drive strength of
its kind (limits read from the slow Liberty), gives each SRAM output over 56
fF a ``sg13g2_buf_4`` beside the pin, and repairs hold again (on estimates
taken afresh; cells swapped outside the resizer had stopped its next command
with EST-0104 in a scratch run). On the same database it changed 13 cells:
two SRAM-output buffers, 8 drivers up one size (``place29386`` and
``place31453`` among them) and 3 registers.

Second start (flow of 6e9b09f, 6 to 7 threads, about 1 h 50 min, the diode
split's antenna round repeating on one net): own extraction +0.01 ns setup,
-0.05 ns hold; sign-off's timing groups (``--out build/signoff/size_b``)::

    figures: period_ns=8.7 setup_slack_ns=0.14715 hold_slack_ns=-0.024223
    fail hold/func/fast_1p32V_m40C: -0.024219 ns (at least 0), u_reg_file.event_flags[10]$_DFF_PN0_/Q to slew_rate[10]$_DFF_PN1_/SCD; 1 of 19254 endpoints miss
    fail slew/func/typ_1p20V_25C: 340.4 ps (at most 150), g_rx[2].u_rx_port.pcf_membership[28]$_DFFE_PP_/CLK; 72 of 9323 pins over
    electrical: no capacitance or slew pin over its limit (the group failed only on its pending row, now removed)

Setup and every load limit were met; hold missed on one scan data input.
Reading that path against the first start's: the capture register's clock
arrived 0.070 ns later at fast (0.9376 against 0.8680 ns), its pin slew 0.28
against 0.15 ns, because its clock leaf had been routed again. Nothing on
that leaf had changed but the names of two antenna diodes: the round renames
diodes to close gaps in their names (the antenna repair needs that) after
taking the nets' shapes, so every net with a renamed diode read as changed
and lost its wire, and none of the repairs had timed the new wires. The
closure round did the same with its 62 renamed diodes. Fix (the commit after
6e9b09f): the shapes taken before the edits follow the renaming, and the
load step leaves registers at their size, since a new master changes the
clock pin and with it the leaf's wire. The whole sign-off run below is of the
second start's database; the third start, with the fix, was begun at the
same time.

``duplicates --change`` on the main line finds 4 pairs: the sizing round's
session setup against the closure round's, the route repair's and the ECO's,
and ``flow/route_round.tcl``'s routing sequence against the closure round's
own copy. On branch ``pass7`` the route repair, both rounds and the ECO open
their database through one procedure and route through ``route_round.tcl``
(one same-shape pair of 8 lines left); that enters the main line with the
seventh pass, since changing ``close.tcl`` or ``route_repair.tcl`` here would
rerun those stages on a database that no longer needs them.

Third start (flow of b82f2a9, with the diode-name fix; 6 threads, about 1 h
35 min): 128 nets changed against 137, the load step left the three
registers within 10% of their limit at their size; own extraction +0.05 ns
setup and +0.02 ns hold. Sign-off's timing groups (``--out
build/signoff/size_c``, ``-j 4``)::

    figures: period_ns=8.7 setup_slack_ns=0.25241 hold_slack_ns=0.045346
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_rc_table.u_sram/A_DOUT[28] 69.58 fF (at most 64), u_schedule_table.u_sram/A_DOUT[21] 65.32 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 340.49 ps (at most 150), g_rx[2].u_rx_port.pcf_membership[28]$_DFFE_PP_/CLK; 71 of 9323 pins over
    (slack: every item passed; the group failed only on its pending row, now removed)

Setup and hold are met at every corner in both modes. The two SRAM outputs
were under the step's 56 fF on the closure round's extraction, but every
round routes all 2,574 macro nets again (``unroute_changed``, since the router
reads their stored wires back as non-orthogonal segments, DRT-1010), so
their loads after the round are not those the step read. That is the open
item of the design review's electrical finding: the SRAM nets should keep
their wires, or the step must leave margin for their reroute.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, slow unless named)
     - closure round
     - sizing round, 1st start
     - 2nd start
     - 3rd start
   * - setup WNS (ns)
     - -0.160 (3 endpoints)
     - +0.131
     - +0.147
     - +0.252
   * - hold WNS, every corner (ns)
     - +0.044
     - +0.048
     - -0.024 (fast, 1 endpoint)
     - +0.045
   * - pins over a load limit
     - 1 (315.6 fF)
     - 3 (316, 303 fF; an SRAM output at 66.3 fF)
     - 0
     - 2 SRAM outputs (69.58, 65.32 fF)
   * - clock-pin slew at typical
     - 340.29 ps, 72 pins
     - 339.62 ps, 72 pins
     - 340.4 ps, 72 pins
     - 340.49 ps, 71 pins

Whole sign-off runs: the second start's database was judged whole from a
snapshot of build/ttes in a separate checkout of 6e9b09f (``signoff run
signoff/ttes.toml --record -j 4``); the third start's whole run (``--record
-j 10``) was started at the end of the session.

The second start's whole run (snapshot checkout of 6e9b09f, ``-j 4``, about 1
h 50 min beside two routing runs; runs/signoff.csv)::

    PASS  lvs          12 of 12 items passed, 3818 s
    PASS  routing      6 of 6 items passed, 4837 s
    PASS  gatesim      16 of 16 items passed, 5823 s
    PASS  ir           2 of 2 items passed, 6015 s
    PASS  mutants      2 of 2 items passed, 6213 s
    PASS  drc          3 of 3 items passed, 6541 s
    PASS  faults       5 of 5 items passed, 120 s
    SIGNOFF FAIL ttes (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: lock, frozen, rebuilt, levels, record

The verdict is FAIL only because the snapshot's pending list still held the
capacitance row when the run read it (``nothing fails under the pending row
ttes:electrical: remove the row``); slack is open on the hold miss above and
clocks on the clock-pin slew. The lock group does not apply outside the
project's own checkout. Power 88.958 mW.

The third start's whole run (``signoff run signoff/ttes.toml --record -j 10``,
flow of b82f2a9; runs/signoff.csv)::

    PASS  lvs          12 of 12 items passed, 1466 s
    PASS  drc          3 of 3 items passed, 4972 s
    SIGNOFF OPEN ttes (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, record

Slack (setup and hold) passes; open are only the two SRAM outputs and the
clock-pin slew, each under its pending row.
