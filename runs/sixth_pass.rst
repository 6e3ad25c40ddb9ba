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

Stage figures against sign-off follow in the sign-off section below.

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
