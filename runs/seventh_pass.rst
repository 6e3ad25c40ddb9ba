Seventh pass
============

The seventh pass takes clock trial B (runs/sixth_pass.rst, Clock stage trials)
through routing. It lives on branch ``pass7`` until it is judged, since its
clock and global route stages rerun every stage after them. This record is
written on the main line so that the run's state is seen where the results
are; the commits named are on that branch.

What the branch holds
---------------------

* Clock trial B (commit 636285f): clock-gate groups also halved where their
  box crosses a macro, tree buffers every 400 um.
* The global route stage takes its figures on the routed wires before the
  antenna repair (EST-0005 on trial B) and counts the congestion of its
  incremental reroute from the router's warning as well as its report
  (pending global-route-count), commit 636285f.
* The main line's closure round and sizing round (merged, 13c0fc2). The route
  repair, the closure round, the sizing round and the ECO share one file for
  opening a routed database and for a repair round's legalisation and routing
  (``flow/route_round.tcl``; commits cd77b65 and 014e14b), in place of the
  copies that ``duplicates`` found on the main line; tested by opening the
  sixth pass's route repair database (-2.28 / -17.88 ns, as the closure
  round's log reads at that point).
* When the incremental route after the global route stage's repair leaves
  congestion, every net is routed globally again (commit b7e145b), below.

Detailed route refused trial B's guides
---------------------------------------

The first detailed route of trial B (``make detail_route THREADS=8``, from the
global route stage of 636285f) stopped before its first iteration::

    [ERROR DRT-0352] Input route guides are congested.

That stage's incremental reroute after its repair had ended with the router's
congestion warning (GRT-0115, one congested cell counted, no report written),
and the guides through such a cell are marked congested, which the detailed
router refuses. The sixth pass's stage had ended its incremental reroute with
0 congested cells, so the fault did not show there. Fix (b7e145b): when the
incremental reroute leaves congestion, every net is routed globally again with
30 congestion iterations, as the route repair does after its repair, and any
overflow left stops the stage. The stage then read, at 8 threads::

    incremental global route after the repair: 1 congested cells
    full global route after the repair: 0 congested cells
    functional timing, scan_en and scan_mode held at 0
    worst slack max -0.59
    tns max -25.26
    worst slack min -0.45
    tns min -35.59

The worst slack is as after the incremental reroute (-0.59 ns), the total is
worse (-25.26 against -14.77 ns), and the full route's detours left 2 pins
over the slew limit (3.11 ns at ``_60019_/D``) and 3 over 300 fF (up to 320
fF), all for the route repair to mend.

Trial B routed
--------------

The detailed route (``make detail_route THREADS=8``) took 1 h 25 min, against
3 h 10 min in the sixth pass, and ended with 0 router violations after three
antenna rounds (65, 8 and 1 violations). Its extraction, against the sixth
pass's at the same stage::

    trial B        worst slack max -3.45   tns max -62.09    worst slack min -0.48   tns min -5.33
    sixth pass     worst slack max -2.81   tns max -116.47   worst slack min -0.21   tns min -2.06

``make check_clock CLOCK_DB=build/ttes/5_route.odb`` (extracted from the routed
wires) judges the tree that the route repair leaves as it is::

    clk_core slow registers  9230  insertion min 1.479 mean 1.738 max 2.683 ns  skew 1.204 ns
    FAIL  clk_core at slow: registers from 1.479 to 2.683 ns, more than 0.300 ns from the mean 1.738
    clk_core fast registers  9230  insertion min 0.619 mean 0.751 max 1.091 ns  skew 0.472 ns
    clk_reg  slow registers    93  insertion min 0.437 mean 0.443 max 0.452 ns  skew 0.015 ns
    clk_core slow sram lead over the register mean: average 0.297 ns, from 0.195 to 0.342 ns

Every register but 26 lies within 0.30 ns of the mean (the earliest 0.259 ns
before it), and the SRAMs lead by 0.195 to 0.342 ns, as planned. The 26 late
registers (read with a scratch script over the same extraction) are all the
sinks of two clock-gate copies, ``clock_gate_copy_net_100`` (13 sinks, up to
2.683 ns) and ``clock_gate_copy_net_95`` (13, up to 2.191 ns), whose
registers stand above and below ``u_schedule_table`` (x 1790 to 2574 um, y 669
to 860 um): trial B halves a group that crosses a macro only when it has 16
sinks or more. Clock-pin slew on the same extraction at typical: 60 pins over
150 ps on 17 leaves, at most 235 ps (the main line's closure round: 73 pins on
20 leaves, at most 340 ps on the same script), 12 of the 17 again leaves
of gate copies around ``u_schedule_table``, and two register-tree leaves of
470 to 480 um.

Trial C
-------

The clock stage then halves a group whose sinks stand on both sides of a
macro (above and below it within its width, or left and right within its
height) however few its sinks, and a group of 4 or more sinks over 400 um
(branch ``pass7``). A first form that halved every group whose box overlapped
a macro made 300 gate copies against trial B's 114 and was stopped at the
clock stage, since trial A's 245 copies had loaded the gate and scan enables.
Trial C (commits 3eec267 and the one after it) made 240 gate copies. At the
clock stage (placement estimates) it reads -0.98 / -16.81 ns setup and +0.03
ns hold (trial B: -0.84 / -3.19), and ``make check_clock`` passes::

    clk_core slow registers  9230  insertion min 1.431 mean 1.607 max 1.814 ns  skew 0.383 ns
    clk_core fast registers  9230  insertion min 0.670 mean 0.756 max 0.896 ns  skew 0.226 ns
    clk_core slow sram lead over the register mean: average 0.297 ns, from 0.228 to 0.344 ns
    clock skew check: passed
    late-term leaf check: passed

The global route stage (8 threads) ended with 0 congested cells after its
incremental reroute, so no full reroute was needed, and read -1.05 / -32.78
ns setup and -0.51 ns hold after its repair (trial B -0.59, the sixth pass
-0.92 ns).

Trial C routed (``make detail_route THREADS=8``, about 1 h 45 min, 0 router
violations): its extraction reads -3.83 / -123.33 ns setup and -0.30 / -3.06
ns hold, for the route repair to mend (trial B -3.45 / -62.09, the sixth pass
-2.81 / -116.47). ``make check_clock CLOCK_DB=build/ttes/5_route.odb``, on
parasitics extracted from the routed wires, passes::

    clk_core slow registers  9230  insertion min 1.527 mean 1.763 max 1.981 ns  skew 0.454 ns
    clk_core fast registers  9230  insertion min 0.652 mean 0.768 max 0.916 ns  skew 0.265 ns
    clk_reg  slow registers    93  insertion min 0.438 mean 0.444 max 0.452 ns  skew 0.014 ns
    clk_core slow sram lead over the register mean: average 0.298 ns, from 0.198 to 0.392 ns
    clock skew check: passed
    late-term leaf check: passed

This is the first routed tree of the project that keeps every register
within 0.30 ns of the mean at slow, with the SRAMs about 0.3 ns early as
planned and the free leaves beside each window-closed register. Clock-pin
slew on the same extraction at typical (the scratch script used above, not
sign-off): 3 pins over 150 ps, at most 226 ps, one on each of three leaves of
the register tree whose 6 or 7 sinks the tree builder's clustering spread
over 480 to 650 um (``clknet_8_186__leaf_clk_core_regs``,
``clknet_8_234__leaf_clk_core_regs``, ``clknet_8_116__leaf_clk_core_regs``);
no gate-copy leaf is over. The route repair, closure and sizing rounds, fill,
GDS and sign-off of trial C remain; the tree they leave as it is.

Trial B's route repair was stopped when trial C started, so trial B has no
repaired or signed-off figure; its clock stage, global route and routed
databases are kept outside the repository for comparison.

Rebuilt on the main line
------------------------

The build folder was lost with the machine, and the branch ``pass7`` with it;
its clock trial C was written again into the main line's ``flow/cts.tcl``
(commit f35be8f) from this record. From placement rebuilt from the committed
files, the clock stage made 240 gate copies and read -0.98 / -16.81 ns setup
and +0.03 ns hold, as trial C did, and ``make check_clock`` gave trial C's
register insertion at slow (1.431 / 1.607 / 1.814 ns).

The stage then gained a leaf step: a leaf whose farthest register lies over
450 um from its driver gets the driver at its registers' centre, or, where the
registers span over 450 um or straddle an SRAM, is split with copies of the
driver on the same input net. On trial C's clock stage database the three
leaves that slewed over 150 ps once routed had their farthest sink 801, 606
and 476 um from the driver (a scratch script, not in the flow); the step
moved 4 drivers and made 6 copies. Clock stage with it: -0.98 / -16.53 ns,
hold +0.03 ns; ``make check_clock``::

    clk_core slow registers  9230  insertion min 1.431 mean 1.607 max 1.814 ns  skew 0.383 ns
    clk_core fast registers  9230  insertion min 0.670 mean 0.756 max 0.842 ns  skew 0.172 ns
    clk_core slow sram lead over the register mean: average 0.297 ns, from 0.228 to 0.344 ns
    clock skew check: passed
    late-term leaf check: passed

The global route stage's incremental reroute after its repair then stopped
with ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (214,
14) usage=65535 limit=2800``. The stage now falls back to a full global route
(30 congestion iterations) when the incremental reroute stops or leaves
congestion; so run (8 threads) it read::

    incremental global route after the repair stopped: GRT-0229
    full global route after the repair: 0 congested cells
    worst slack max -0.94
    tns max -49.62
    worst slack min -0.54
    tns min -41.80

with two pins over the slew limit (2.56 against 2.51 ns) for the route repair
to mend.

Detailed route (``make detail_route THREADS=8``, flow of e6f6464, about 2 h 30
min with its three antenna rounds): 0 router violations; its extraction reads
-2.36 / -128.03 ns setup and -0.28 / -2.30 ns hold (trial C -3.83 / -123.33
and -0.30). ``make check_clock CLOCK_DB=build/ttes/5_route.odb``, on
parasitics extracted from the routed wires::

    clk_core slow registers  9230  insertion min 1.509 mean 1.748 max 1.964 ns  skew 0.455 ns
    clk_core fast registers  9230  insertion min 0.643 mean 0.761 max 0.875 ns  skew 0.231 ns
    clk_reg  slow registers    93  insertion min 0.438 mean 0.445 max 0.454 ns  skew 0.016 ns
    clk_core slow sram lead over the register mean: average 0.295 ns, from 0.196 to 0.392 ns
    clock skew check: passed
    late-term leaf check: passed

Clock-pin slew at typical on the stage's own typical extraction (a scratch
script reading the typical Liberty alone and ``5_route_typ.spef``, not
sign-off): 0 of 9,597 clock pins over 150 ps (trial C: 3, at most 226 ps; the
sixth pass: 73, at most 340 ps). Sign-off's own extraction judges it after the
repair rounds; the route repair, rounds, GDS and sign-off remain.

SRAM nets keep their wires
--------------------------

The rounds after detailed routing (route repair, closure round, sizing round,
diode splits, ECO) destroyed the wire of every net on an SRAM pin
(``unroute_changed``), because an earlier router had read those stored wires
back as non-orthogonal segments (DRT-1010); the sizing round's two SRAM
outputs over 64 fF came from that. A scratch session (not in the flow)
opened a copy of this pass's ``5_route.odb``, routed globally in full, and
started ``detailed_route`` with every stored wire in place: the router read
the design and its 79,762 nets without DRT-1010 and went on to pin access.
From the commit after cd11a66 the rounds keep those wires unless a net's pins
changed; should the router stop on DRT-1010 again, the macro nets lose their
wires and the route runs once more, and the log says so. The route repair was
restarted on this change.

Rebuilt again, routed through the rounds
----------------------------------------

The build folder was lost with the machine once more, and the flow of
13d8e0a was rebuilt from the committed files. Synthesis to the clock stage
(``make cts THREADS=8``) took 19 minutes and reproduced the figures above
exactly (-0.98 / -16.53 ns, hold +0.03 ns; 4 far leaves, 6 copies); the
global route stage (``make global_route THREADS=8``, 15 minutes) again
stopped its incremental reroute on GRT-0229 and routed in full to 0
congested cells, -0.94 / -49.62 ns and hold -0.54 ns. From the detailed route
on, the stages ran at 12 threads (``THREADS=12``). The detailed route took 1
h 20 min (2 h 30 min at 8 threads) with three antenna rounds (56, 4 and 1
violations) and 0 router violations, and its extraction gave the 8-thread
run's figures to the last digit: -2.36 / -128.03 ns setup and -0.28 / -2.30
ns hold. ``make check_clock CLOCK_DB=build/ttes/5_route.odb`` reads as
above (registers 1.509 to 1.964 ns at slow, mean 1.748; SRAMs 0.196 to
0.392 ns early; both checks pass).

Worst setup paths of the detailed route's extraction (a scratch script
reading ``5_route.odb`` and its three extractions, not in the flow), in
five classes over the 60 worst endpoints:

* ``u_window_bank.publish_entry[0]`` to ``loader_wdata[*]`` (22 of 60, the
  worst -2.359 ns): the path passes weak cells driving long routed nets,
  ``sg13g2_a21oi_1`` into 185 fF (1.976 ns), ``sg13g2_buf_2`` into 367 fF
  (0.886 ns) and ``sg13g2_buf_4`` into 401 fF;
* channel A's ``time_base`` to the window bank (``publish_pending``,
  ``occupied``, ``cooldown``, ``window_open``) and to the dispatcher
  (``schedule_addr``, ``slot_index``), 12 of 60, worst -1.691 ns;
* ``u_clock_sync.step_taken`` to ``step_ns[38..47]``, 9 of 60, worst -1.451
  ns;
* ``u_buffer_manager.u_host_out.beat_user[2]`` to ``host_out_tdata`` and
  the output stage's spare copies, 11 of 60, worst -1.381 ns;
* ``command_addr[12]`` to ``command_rdata`` (the register read mux), 4 of
  60, and channel C's CRC to ``pcf_valid`` and ``crc_good``, 2 of 60.

The worst path of each class, read in full (same scratch session), has
weak cells driving long routed nets: ``sg13g2_nand4_1`` into 132 fF (1.93
ns) on the ``time_base`` path, ``sg13g2_buf_1`` into 326 fF and
``sg13g2_and3_1`` into 330 fF on the ``step_ns`` path, ``sg13g2_a21oi_1``
into 242 fF and ``sg13g2_buf_1`` into 309 fF on the host output path,
``sg13g2_nand4_1`` into 156 fF (2.33 ns) on the register read mux, and
``sg13g2_nand4_1`` into 93 fF (1.41 ns) on the CRC path. Every class shows
the same fault as the sixth pass's (runs/sixth_pass.rst,
Closure round): weak drivers on nets that the router took round an SRAM or
across the die, over or near the 300 fF limit, which is what the route
repair's load repair and the closure round's buffers beside slow drivers
mend.

Route repair (``make route_repair THREADS=12``, 1 h 30 min): its repair on
the extraction reached -0.71 / -1.83 ns and hold +0.05 ns (345 buffers, 323
hold buffers), 3,764 nets changed, full global route with 0 congested cells,
detailed route with two antenna rounds and two diode-split rounds to 0 router
violations; no DRT-1010, so every SRAM net that the repair did not touch
kept its wire. Its own extraction of the written database::

    every signal net with two or more pins has a wire
    functional timing, scan_en and scan_mode held at 0
    worst slack max -2.62
    tns max -41.83
    worst slack min -0.07
    tns min -0.10

with 17 pins over the slew limit (the worst 4.01 ns at ``_69691_/B``) and 16
over a load limit (3 SRAM outputs at 70 to 80 fF, 13 nets at 300 to 320
fF), for the closure round. Clock-pin slew at typical on its typical
extraction (the scratch script above, not sign-off): 0 of 9,597 pins over 150
ps, the worst 89.3 ps.

``runs/clock_tree.png`` is the clock tree of this pass drawn from the
detailed route's database by ``flow/clock_image.tcl`` and
``flow/clock_image.py`` (the ``make clock_image`` scripts, pointed at
``5_route.odb``): tree nets and buffers in red, leaf nets in light blue, leaf
buffers in dark blue and clock gates in orange, over the SRAMs (grey) and
the notch; the rounds after it leave the tree as it is.

Closure round (``make close THREADS=12``, 2 h, flow of 13d8e0a) on the route
repair's extraction::

    worst slack max -2.62          (route repair's extraction)
    287 chained buffers removed
    407 buffers beside the drivers of slow nets
    6 buffers beside SRAM outputs
    worst slack max -0.08          (after the edits, new nets estimated)
    worst slack min -0.33
    [INFO RSZ-0051] Resized 49 instances: 49 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 22 hold buffers.
    worst slack max 0.09
    worst slack min 0.05
    1137 nets changed
    global route: 0 congested cells

then a detailed route to 0 router violations, three antenna rounds and two
diode-split rounds (29 nets split), no DRT-1010. Its own extraction::

    every signal net with two or more pins has a wire
    functional timing, scan_en and scan_mode held at 0
    worst slack max -0.07
    tns max -0.13
    worst slack min 0.01
    tns min 0.00

with one pin over a load limit (``place29392/X``, 350 fF against 300) and
none over the slew limit; no SRAM output is over 64 fF on this extraction
(the sixth pass's closure round: -0.30 / -0.99 ns and, at sign-off, one pin at
315.6 fF). The sizing round, GDS and sign-off follow.

Sign-off's timing groups on the closure round
---------------------------------------------

To judge the new tree at sign-off before the sizing round, the closure
round's database was finished and streamed outside the flow: a second
checkout of 2127e8c (``git worktree``) whose build folder held a copy of
``5_4_close.odb`` under the name that the finish stage reads, then
``flow/finish.tcl`` and ``flow/gds.py`` as ``make gds`` runs them (3
threads), and ``signoff run signoff/ttes.toml --only
parasitics,slack,clocks,electrical -j 3`` in that checkout::

    PASS  parasitics   3 of 3 items passed, 376 s
    PASS  slack        39 of 39 items passed, 376 s
    OPEN  electrical   15 of 19 items passed, 372 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place29392/X 347.5 fF (at most 300)
    FAIL  clocks       16 of 17 items passed, 824 s
            fail pending/*: nothing fails under the pending row ttes:clocks: remove the row
    figures: period_ns=8.7 setup_slack_ns=0.17707 hold_slack_ns=0.014622

Every clock item passes: clock-pin slew at most 88.651 ps at typical (0 of
9,323 pins over 150 ps; the sixth pass's tree 340.49 ps on 71), port
registers within 0.222 ns of the mean at slow (limit 0.5). Setup is met at
every corner (+0.177 ns at slow, ``beat_user[2]`` to ``host_out_tdata[0]``),
hold too (+0.070 ns at slow, +0.068 typical, +0.0146 fast on ``rx_c_valid``
to channel C's ``in_valid``; the same in shift mode). No SRAM output is over
its limit (the worst 43.93 fF at fast); the one miss is ``place29392/X``, a
placement-repair buffer whose routed net reads 347.5 fF at slow and 310.7
fF at typical, which the sizing round's load step is there to mend. The
pending row ``ttes:clocks`` was removed on this result.

.. list-table:: Stage by stage against sign-off (slow corner, functional mode)
   :header-rows: 1

   * - stage (flow of 13d8e0a)
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - parasitics
   * - clock stage
     - -0.98 / -16.53
     - +0.03
     - placement estimates
   * - global route stage, after repair
     - -0.94 / -49.62
     - -0.54
     - global routing
   * - detailed route
     - -2.36 / -128.03
     - -0.28
     - flow's extraction
   * - route repair
     - -2.62 / -41.83
     - -0.07
     - flow's extraction
   * - closure round
     - -0.07 / -0.13
     - +0.01
     - flow's extraction
   * - closure round, finished (sign-off)
     - +0.177 / 0
     - +0.0146 (fast)
     - sign-off's extraction
   * - sizing round (flow of 423a895), final database
     - -0.04 / -0.06
     - +0.04
     - flow's extraction
   * - final database (sign-off's whole run)
     - +0.258 / 0
     - +0.0149 (fast)
     - sign-off's extraction

The project's clock check on that finished database (``make check_clock
CLOCK_DB=build/ttes/6_final.odb`` in the second checkout, 3 threads)::

    clk_core slow registers  9230  insertion min 1.517 mean 1.757 max 1.975 ns  skew 0.459 ns
    clk_core fast registers  9230  insertion min 0.646 mean 0.765 max 0.878 ns  skew 0.232 ns
    clk_reg  slow registers    93  insertion min 0.438 mean 0.445 max 0.454 ns  skew 0.016 ns
    clk_core slow sram lead over the register mean: average 0.298 ns, from 0.209 to 0.388 ns
    clock skew check: passed
    late-term leaf check: passed

so the pending row ``clock-skew-script`` (the sixth pass's tree) was removed
as well; the sizing round leaves the tree as it is.

Sizing round: its first start stopped before any move with a segmentation
fault inside the global router's net callback (``grt::GlobalRouter::addDirtyNet``
from ``dbInst::swapMaster``, called by the setup repair's first resize; a
start without pin swaps stopped the same way). The round now starts the
router's incremental mode before its sizing and ends it before its full
global route, which the other rounds do not need since they route globally
in full after their edits; so started it sized and repaired hold without a
fault and went on to route (20 cells resized for setup, 9 hold buffers, 9
cells for their load, 189 nets changed).

The sizing round (``make close_size THREADS=12``, 1 h 35 min with the
failed start) then routed the changed nets (full global route, detailed
route to 0 router violations, antenna and diode-split rounds), and its own
extraction reads::

    every signal net with two or more pins has a wire
    functional timing, scan_en and scan_mode held at 0
    worst slack max -0.04
    tns max -0.06
    worst slack min 0.04
    tns min 0.00

with no pin over a slew, load or fanout limit. ``make gds THREADS=12``
followed (6 minutes).

Sign-off's timing groups on the final database (``signoff run
signoff/ttes.toml --only parasitics,slack,clocks,electrical -j 12 --out
build/signoff/size7``, flow of 423a895)::

    PASS  parasitics   3 of 3 items passed, 189 s
    FAIL  electrical   19 of 20 items passed, 189 s
            fail pending/*: nothing fails under the pending row ttes:electrical: remove the row
    PASS  slack        39 of 39 items passed, 189 s
    PASS  clocks       16 of 16 items passed, 382 s
    figures: period_ns=8.7 setup_slack_ns=0.25776 hold_slack_ns=0.014946

Setup +0.258 ns at slow (``u_rx_staging_c`` read data to the host output
word, an SRAM read path), hold +0.116 ns slow, +0.091 ns typical, +0.0149
ns fast (``rx_c_valid`` to channel C's ``in_valid``), the same in shift mode;
no pin over a slew, load or fanout limit (the worst SRAM output 54.83 fF at
slow); clock-pin slew at most 90.105 ps at typical, 0 of 9,323 pins over;
port registers within 0.223 ns of the mean. The pending row
``ttes:electrical`` was removed on this result: the electrical group's only
failed item was that row. ``make check_clock
CLOCK_DB=build/ttes/6_final.odb`` passes (registers 1.517 to 1.975 ns at
slow, SRAMs 0.209 to 0.389 ns early). The worst setup path and the clock
check are excerpted in runs/seventh_pass_excerpts.txt; runs/final.png is
this database's layout (``make final_image``).

Further groups on the same database (``signoff run signoff/ttes.toml --only
size,structure,crossings,placement,macros,grid,antenna,corners,sdc,constrained,exceptions,power
-j 8 --out build/signoff/size7_more``)::

    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  placement    3 of 3 items passed, 54 s
    PASS  crossings    8 of 8 items passed, 90 s
    PASS  antenna      1 of 1 items passed, 153 s
    PASS  grid         7 of 7 items passed, 208 s
    PASS  macros       15 of 15 items passed, 217 s
    PASS  corners      12 of 12 items passed, 286 s
    PASS  power        4 of 4 items passed, 360 s
    PASS  exceptions   3 of 3 items passed, 634 s
    PASS  constrained  19 of 19 items passed, 634 s
    PASS  sdc          21 of 21 items passed, 635 s
    figures: synth_cells=57404 die_area_um2=4.999e+06 core_area_um2=4.901e+06 cell_area_um2=1.3425e+06 power_mw=94.9 ...

and the project's own checks: ``make scan_shift
SCAN_DB=build/ttes/6_final.odb`` (SCAN SHIFT PASS, every chain flushed) and
``make check_floorplan check_sram CHECK_DB=build/ttes/6_final.odb
SCAN_CHAINS=8`` (floorplan check passed; 1,116 SRAM inputs, every one from a
register without asynchronous reset or a tie cell).

``signoff run signoff/ttes.toml --only equiv,rtl,frozen -j 12 --out
build/signoff/size7_eq``: equiv 6 of 6 items passed (39 s), rtl 6 of 6 (244
s), frozen not applicable (the base freezes nothing).

The four-state reset check (``make xcheck``, which simulates the RTL with
the kit's cell and SRAM models, not this database) passes on the tree.

Whole sign-off run
------------------

The build folder survived into the next session with every stage's input
checksum matching, so the final database above was judged whole as it
stood. The base's hand-off abstract was written first (``make
build/handoff/base/ttes.lef``), since the ``faults`` group damages a copy of
it, and then ``signoff run signoff/ttes.toml --record -j 8`` (1 h 29 min;
every printed line is in runs/seventh_pass_signoff.txt)::

    PASS  slack        39 of 39 items passed, 713 s
    PASS  routing      6 of 6 items passed, 1013 s
    PASS  gatesim      16 of 16 items passed, 1070 s
    PASS  ir           2 of 2 items passed, 1626 s
    PASS  lvs          12 of 12 items passed, 1728 s
    PASS  drc          3 of 3 items passed, 5153 s
    PASS  faults       5 of 5 items passed, 159 s
    figures: ... power_mw=94.9 period_ns=8.7 setup_slack_ns=0.25776 hold_slack_ns=0.014946 ...
    SIGNOFF PASS ttes: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures of the timing groups are those of the partial runs above. The
drop analysis reads 0.324% on VDD and 0.259% on VSS (limit 3%), fed at the
assumed chip strap crossings only; DRC ran the kit's 862 KLayout rules
with 0 markers, the SRAMs as black boxes and density not checked (the
group's notes); LVS found 0 opens and 0 shorts; all 16 gate-level items
pass (eight runs, four starts, both netlists); mutants 28 of 30 and 17 of
20, the same five survivors as before. runs/signoff.csv holds its 17
recorded figures. The base's hand-off views were then written from this
database (``make handoff_views HANDOFF_BUILD=build/ttes
HANDOFF_OUT=build/handoff/base HANDOFF_THREADS=1``; the abstract's pin
check: 463 pins on 3 edges in the order of the table).

Floorplan against the data flow, measured
-----------------------------------------

The floorplan finding asked for the transmit buffers to be moved or channel
A's logic to be gathered if the worst paths, after the clock fix, pass
through them. On the final database (the flow's extraction at slow, 200
worst endpoints of every path group, one path each, 691 in all, a scratch
script that walks each path's pins) 1 path passes through a transmit
buffer (``u_tx_buffer_1`` read data to ``u_tx_engine.rc_word[25]``, +0.256
ns on that extraction) and 44 through channel A's receive logic or its
staging buffer, against 200 worst endpoints that are led by the local-time
slew fan-out (57 of the 200 from ``correction_valid``), the host input's
held words (34) and the clock synchronization. The worst paths of channel
B (``g_rx[1]`` CRC, -0.042 ns on the flow's extraction) and channel A
(+0.089 ns) are alike, and sign-off's slack group passes with +0.258 ns.
The macros and regions were therefore left as they are; channel A's logic
stays spread along the west strip and the south (doc/floorplan.rst), a
weakness kept in the README, not a miss.

Release bars
------------

``signoff run signoff/ttes.toml --release -j 8 --out
build/signoff/release_base`` and ``signoff run signoff/ttes_eco.toml
--release -j 6 --out build/signoff/release_eco``, side by side on the same
two final databases (38 min; runs/release_signoff.txt): SIGNOFF PASS on
both, 31 groups on the base (frozen, rebuilt, levels not applicable) and 32
on the ECO (rebuilt, levels not applicable); the record group compares the
figures with runs/signoff.csv (19 and 20 items, all pass).
