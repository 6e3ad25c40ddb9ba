Eighth pass
===========

The eighth pass lays out the RTL after five repairs found by failing cases on
the seventh pass's design, and the review of those repairs (doc/design_review.rst,
rows D1 to D4 and S7 to S17). The flow is that of the seventh pass, unchanged.

RTL changes and the bench
-------------------------

.. list-table::
   :header-rows: 1

   * - fault (row)
     - repair
     - bench case, fails on the seventh pass's RTL
   * - decisions in slot order deliver a rate-constrained copy twice (D1)
     - decisions in request order (end order, ties A, B, C), the oldest in any
       free slot
     - E13, E14 (run ``errors``)
   * - a rate-constrained head that fits no gap holds the queue (D2)
     - dropped after two passes of the walk over the last slot, with
       ``EVENT.rc_length_error``
     - T9 (run ``transmit``)
   * - the core-reset view is data at ``clk_reg`` edges (D3)
     - two-flop synchronizer for its data use, and it clears the request level
       as a reset (S16)
     - C8 (run ``core_reset``) sweeps the assertion across the acknowledge edge;
       it passes on the old RTL as well, since no two-state simulation shows
       the race. ``make check_reset_view`` holds the structure and fails on a
       planted path (sign-off fault ``reset_view_as_data``)
   * - windows opening as as many close are loaded late (D4, S4)
     - 2 x ``RX_WINDOWS`` bank entries; a clear of ``schedule_enable`` drops
       the windows loaded ahead (S7)
     - W9 (run ``windows``)
   * - the revision's three status flip-flops were already in the base
     - ``EVENT[11:8]`` not stored in the base; the revision's patch and gate
       edit add three flip-flops
     - G9 (run ``registers``) passes on both, since the old flip-flops were
       never set; the revision's run ``late_drop``, now in its sign-off
       configuration, checks the bits

The first form of the decision order issued the oldest decision only in its own
port's slot, behind that port's link row read. A cycle model of the slots,
written for the purpose and not kept, found 21 of the 1,024 phase alignments of
back-to-back 64-byte frames on the three channels in which a decision was done
16 or 17 cycles after its frame's last word, so the port's next frame was
refused (OVERFLOW); issuing the oldest decision in any free slot brought the
worst to 13 cycles with no alignment failing. The pipeline model was updated
with the rule (``make model``: 6,303,782 states, 196 s, no error; with the old
rule its bound assertion fails).

The bench on the final RTL (``signoff run signoff/ttes.toml --only
lock,design,bench,coverage,mutants -j 4``)::

    PASS  bench        12 of 12 items passed, 59 s
    PASS  coverage     4 of 4 items passed, 60 s
    PASS  mutants      2 of 2 items passed, 355 s

Seven mutants survive. Five are those of the seventh pass. Two are new: the
acknowledge edge detector's previous value held at 0 (``rtl/reg_port.sv``),
which the core-ready synchronizer's two cycles after a register-port reset hide,
and the core-reset view's second stage left without reset
(``rtl/reset_sync.sv``), which makes the port see a core reset a cycle later.

Synthesis and placement
-----------------------

Synthesis gives 62,191 cells (seventh pass 57,404), within the 64,000-cell
ceiling; the 16-entry window bank is most of the difference. The placed design
fills 54.1% of the locked L-shaped core (cells 1,234,759 um2 and macros
1,133,175 um2 over 4,376,275 um2), against 51.9% at RTL freeze.

.. list-table:: Stage by stage (slow corner, functional mode, ``THREADS=8``)
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - seventh pass
   * - detailed placement (ideal clocks)
     - -0.19 / -0.41
     - -0.71
     -
   * - clock stage
     - -0.57 / -4.24
     - +0.04
     - -0.98 / -16.53, +0.03

Global route stopped by congestion
----------------------------------

The first global route of the clock stage's database reached 0 overflow only
after 26 extra iterations (25 minutes at 8 threads; the sixth pass's first
route needed 18) and read -3.43 / -882.13 ns setup before repair, the route's
detours on the crowded layers. The repair that follows runs inside the
router's incremental mode, and there ``repair_design`` stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: global_route.tcl, 83 GRT-0232

A route of the same database with no extra iteration (a scratch probe, not in
the flow) left 11,220 congested cells, on the SRAMs, where only Metal5 passes
and the grid shares it, and at the SRAMs' pin edges; the logic's own area shows
none. The repairs' 4,800 cells add to the demand at those edges, since every
table and buffer path crosses a channel to an SRAM's pins.

Two runs followed, side by side:

* The stage caught the stop inside the incremental repair and meant to repair
  again on the global route's estimate; but the router's stop had taken the
  route with it::

      repair in the incremental global route stopped: GRT-0232
      [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

  The stage now repairs outside the incremental mode from the start, on the
  first route's estimate (a changed net is estimated from its placement), and
  then routes every net again with 30 congestion iterations. The seventh pass
  ended the same way, since its incremental reroute after the repair stopped
  on GRT-0229 and it routed every net again (runs/seventh_pass.rst).
* The placer's target density lowered from 0.60 to 0.55, to spread the logic
  at the SRAMs' pin edges (``PLACE_DENSITY=0.55``, build/ttes_d55, 6 threads).
  It read -1.25 / -24.62 ns at the clock stage (-0.57 / -4.24 at 0.60), and
  after 50 minutes its first global route was in its fifth round of extra
  iterations, where the 0.60 placement's had converged in two rounds and 25
  minutes (at 8 threads against 6). It was stopped; spreading the logic does
  not relieve the SRAM edges.

Repaired outside the incremental mode, the stage's repair took -3.43 ns to
-1.536 / -128.3 ns on its estimate (180 buffers, 441 cells resized; worst
endpoint ``u_window_bank.publish_pending[8]``, the bank's opening compare
against the time base), and the full route after it ended its 30 congestion
iterations with 3 cells of overflow 1, at x 1793 to 1951 um and y 547 to
1001 um, where the window bank's entries sit between the east SRAMs::

    Error: global_route.tcl, 84 global route left 3 congested cells; see build/ttes/reports/5_1_congestion_full.rpt

The full route after the repair now has 50 congestion iterations. A reroute of
the stopped stage's database with 50 (a scratch script at 6 threads, not in
the flow) was started beside the stage's run, to judge it early; its one-hour
time-out stopped it in its fourth round of extra iterations, so it decided
nothing. The stage's own run (``make global_route THREADS=8``) had repaired to
the same -1.536 / -128.3 ns and, 2 h 20 min after its start, had spent all 50
iterations of the full route, taken the double spacing off one clock net and
begun 50 more, when the session's end stopped it. It decided nothing either;
three rounds without convergence are reason enough to look at the placement
instead.

East channels blocked
---------------------

The congested cells lay at the west mouths of the two channels between the
east SRAMs, through which every net of a cell in those channels leaves, and the
placer had filled the channels with the window bank: on the clock stage's
database 888 of the bank's 3,392 cells stand between the SRAMs' edges (488 above
the window table, 400 above the schedule table; counted by a scratch script
that also drew the bank's, loader's and arbiter's cells in colour). The floorplan now blocks each channel for placement from
the tables' west edge to the core's east edge, except a band of 40 um
(``CHANNEL_PIN_BAND``) in front of the pin edge that the channel faces, which
keeps the SRAM interface registers beside their pins (``flow/macros.tcl``,
doc/floorplan.rst). The RTL, the settings and the other stages are those of
the runs above; the flow ran from the floorplan at ``THREADS=8``, with the
synthesis netlist copied in.

.. list-table:: With the east channels blocked (slow corner, functional mode)
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - without the blockage
   * - global placement
     - -1.80 / -66.10
     -
     - -1.21 / -83.20
   * - detailed placement (ideal clocks)
     - -0.68 / -1.99
     - -0.71
     - -0.19 / -0.41, -0.71
   * - clock stage
     - -1.04 / -5.94
     - +0.01
     - -0.57 / -4.24, +0.04
   * - first global route, before repair
     - -4.09 / -633.58
     - -0.45
     - -3.43 / -882.13, -0.34
   * - global route stage, after repair and the full route
     - -1.63 / -150.28
     - -0.49 (left to the route repair)
     - not reached

The bank now sits west of the east column, under the notch west of
``u_tx_buffer_1`` and south of ``u_window_table``; 97 of its cells stand
between the SRAMs' edges, all in the pin bands (placed database;
runs/eighth_place.png, drawn by ``make place_image``, shows the placed cells,
the macros, the notch and the two blocked strips hatched). A route of the clock stage's
database with no extra iteration (the scratch probe above) leaves 10,426
congested cells against 11,220, fewer in every 200 um square east of x = 1800
um and more over the staging SRAMs, where only Metal5 passes. The first route
reached 0 overflow after 42 extra iterations in 16 minutes (26 in 23 minutes
before), the repair took the estimate to -1.730 ns (222 buffers, 505 cells
resized; worst ``step_ns[5]``, the step adder of clock synchronization), and
the full route after it reached 0 overflow in 3 minutes and 13 iterations. The
clock stage's worst paths are the step adder (-1.04 ns) and ``host_in_tready``
(-0.64 ns); no path of the window bank is among the 30 worst.

Detailed route and route repair
-------------------------------

Both stages ran as in the seventh pass, at ``THREADS=12``, on the flow of commit
7ca583d.

.. list-table:: Routed stages (slow corner, functional mode, each stage's own extraction)
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - time
     - seventh pass
   * - detailed route
     - -3.93 / -321.29
     - -0.27
     - 1 h 20 min
     - -2.36 / -128.03, -0.28
   * - route repair
     - -1.50 / -93.40
     - +0.03
     - 1 h 27 min
     - -2.62 / -41.83, -0.07

The detailed route ended with 0 violations (107 antenna diodes, then routed
again clean). On its extraction the worst path (``host_out_tdata[19]``, -3.93
ns) passes a ``sg13g2_nand2_1`` driving 365 fF and a ``sg13g2_buf_1`` driving
446 fF; the stage's repair input listed 191 slew, 222 load and 55 fanout
misses, up to 6.1 ns of slew, on nets whose driver stands south of
``u_rx_staging_c`` or ``u_rc_table`` and whose load stands north of it (for
example ``_077709_`` at (861, 582) um to ``_077711_`` at (860, 998) um), routed
round the SRAM. The route repair buffered them (138 buffers, 113 cells sized),
repaired setup to -1.307 ns on its estimate (260 buffers, 312 sized) and hold to
+0.051 ns (25 buffers), and routed the 4,644 changed nets again with 0
violations. Its worst path, ``step_ns[5]`` (clock synchronization's step
adder), runs through a chain of 46 single-fanout ``rebuffer`` buffers
(``rebuffer36972`` to ``rebuffer37018``, 5.9 ns) that the global route stage's
setup repair strung, a known fault of that repair; the closure round removes
such chains of four or more before it sizes (``flow/close.tcl``, step 1). The
route repair's extraction still lists load misses of up to 320 fF against 300,
which the closure round's step 2 buffers.

Closure round
-------------

The closure round (``make close THREADS=12``) removed 206 chained
``rebuffer`` cells in eight chains of 5 to 48, among them the step adder's
(47), put strong buffers beside the drivers of slow nets, sized and repaired
hold: +0.09 ns setup and +0.05 ns hold on its estimate. Its full global route of
every net after the edits, with 30 congestion iterations, left 5 cells of
overflow 1 in the west strip beside ``u_rx_staging_c`` (x 0 to 230 um, y 612 to
633 um) and stopped the stage. Both closing rounds now route with 50 iterations,
as the global route stage's full route does (commit 3362a7f); run again from the
route repair's database, the same edits routed globally with 0 congested cells.
The round then routed with 0 router violations and, on its own extraction,
reads -1.24 / -52.29 ns setup and -0.13 / -0.23 ns hold (seventh pass: -0.07 /
-0.13 ns, +0.01 ns), so the estimate's +0.09 ns did not hold once routed.

Its worst paths (slow corner, the round's extraction, read with
``report_checks`` in a scratch session) end at clock synchronization's
``frame_pp`` (-1.24 ns, from ``max_delay[8]`` through the step adder's carry
chain), the window bank's ``publish_pending`` and ``occupied`` (-0.91 ns, from
channel A's ``time_base[5]``), channel C's ``reply_open_time`` (-0.89 ns) and
channel A's ``window_open`` (-0.84 ns). Each passes one to four nets of 0.37
to 0.73 pF that take 0.5 to 1.3 ns at slow. Their routed lengths
(``report_wire_length``) are two to five times their pins' half-perimeter::

    net             half-perimeter   route repair   closure round
    net34663        1,325 um         1,353 um       3,481 um
    net29193          665 um         1,306 um       3,052 um
    net40359          343 um           977 um       1,638 um
    net30394          478 um         1,774 um       1,807 um

The first three are nets that the round changed (a buffer beside the driver,
or a removed chain), which its route made longer. The global router keeps
every net that has a wire as it stands and routes only the nets without one,
so each changed net is routed round the wires of all the others. Of the 1,686
nets on paths under 0.1 ns, 44 are routed at more than 1.5 times their
half-perimeter plus 100 um: 83.8 mm against 29.0 mm. In global route trials
on the round's database with those 44 wires removed (scratch sessions at 4
threads, not kept), they came to 84.6 mm with the stock options, 92.5 mm with
``-critical_nets_percentage 2`` and 52.5 mm with ``-critical_nets_percentage
2 -resistance_aware``. The sizing round therefore now removes the wires of such
nets after its sizing and routes them, and the nets that it changes, with
both options (commit abdcd28, ``unroute_detoured`` in
``flow/route_round.tcl``).

Sizing round
------------

The sizing round (``make close_size THREADS=12``, flow of commit abdcd28, 22
min) on the closure round's extraction: the resizer's design repair (7 buffers
in 113 nets, 1 cell resized), sizing and pin swaps on 162 failing endpoints (50
cells up, 48 pin swaps), 2 hold buffers, and 5 cells changed or added for their
load on the extraction (two buffers beside SRAM outputs of 59.9 and 57.3 fF):
53 cells resized and 15 added in all. Read again on the extraction, setup was
-1.04 / -28.71 ns. Then 19 of the 1,229 routed nets on paths under 0.15 ns
had routes over 1.5 times their half-perimeter plus 100 um (30.1 mm against
10.5 mm; ``build/ttes/reports/5_5_detoured.txt``) and lost their wires. With
the 262 nets that the round changed, they were routed again with
``-critical_nets_percentage 2 -resistance_aware`` (0 congested cells); the
detailed route ended with 0 router violations, one antenna round for 5 nets,
and every net wired. On its own extraction::

    worst slack max -0.09
    tns max -0.24
    worst slack min 0.02
    tns min 0.00

(closure round -1.24 / -52.29 ns and -0.13 ns; seventh pass's sizing round,
on the flow's extraction: +0.258 ns at sign-off from -0.07 ns at the closure
round.) Two kinds of pin are still over a limit on this extraction:

* the data inputs of ``u_window_table.u_sram`` (``A_DIN[50]``, ``[52]``,
  ``[54]``, ``[55]`` and ``[9]``), 0.61 to 0.64 ns of slew against the view's
  0.60 ns at slow; they were so on the closure round as well;
* the clock leaf ``clkbuf_leaf_676_clk_core_regs`` (a ``sg13g2_buf_16`` at
  (1795, 1225) um) drives 7 registers of the host input queue, about 280 um
  north of it, and four antenna diodes that the route repair's antenna rounds
  put on that leaf net: fanout 11 against 8, since the route repair.

Neither closing round mends these: the SRAM inputs' slew and a clock net's
diodes are outside what they read (slow nets on failing paths, loads near a
limit, SRAM outputs). ``make gds`` then finished the database (fill, 148,285
filler cells; the same figures) and streamed the GDS.

Sign-off of the sizing round
----------------------------

``signoff run signoff/ttes.toml --record -j 8`` on the sizing round's GDS (the
finish stage and ``make gds`` after it, the same figures), in 1 h 5 min:
SIGNOFF FAIL, 28 groups passed, electrical and faults failed
(``runs/eighth_pass_signoff.txt``, figures in ``runs/signoff.csv``). Among the
groups that pass are slack (39 of 39), clocks (16 of 16), corners, exceptions,
crossings, equivalence, gate-level simulation (16 of 16), LVS (12 of 12), DRC
(the kit's deck, density not checked), routing, antenna, power (92.3 mW) and
IR. Setup
and hold as sign-off reads them (functional mode; shift mode gives the same
hold)::

    slow     setup +0.081 ns  g_rx[0].u_rx_port.time_base[2] to window_open[1]
    slow     hold  +0.070 ns  u_rx_staging_a.u_sram/A_DIN[27]
    typical  hold  +0.054 ns  u_rx_staging_a.u_sram/A_DIN[27]
    fast     hold  +0.017 ns  rx_c_data[17] to channel C's in_data[17]

The flow's extraction read -0.09 ns on the same database, 0.17 ns worse
(seventh pass: 0.3 ns). The electrical group fails, 17 of 19 items: five
``u_window_table.u_sram`` data inputs at up to 0.6412 ns of slew against
0.5952 ns at slow, in both modes. Sign-off counts antenna diodes as
capacitance and not as fanout, so the clock leaf at fanout 11 of the flow's
report passes. The faults group failed on two of its six items, both the
project's own: the four-state reset check's planted fault
(``tests/faults/xcheck_no_reset.patch``) no longer applied to the register
port as repaired, and was written again on the current RTL (then seen caught
by ``signoff run signoff/ttes.toml --only faults``); the abstract's pin-order
fault needs the base's hand-off LEF, which has not been built for this pass.

.. image:: eighth_final.png

The sizing round's GDS (``make final_image``, ``flow/layout_image.py``):
SRAMs in grey, the power grid's straps in black, signal wires by layer.

Limit round
-----------

The limit round (``make close_limits THREADS=4``, flow of commit 9ca1284) is
the scripted stage for that miss: it sizes one step up the driver of each net
with a pin over its slew limit on the sizing round's extraction, and of each
SRAM input from 95% of its limit (0.57 ns). It sized eight ``sg13g2_buf_2`` to
``sg13g2_buf_4`` (the five failing inputs and ``A_DIN[48]``, ``[53]`` and
``[3]`` at 0.578 to 0.590 ns), repaired hold to +0.05 ns on its estimate and
routed 37 changed nets again: 0 router violations, every net wired, and on its
own extraction -0.09 / -0.24 ns setup and +0.02 ns hold, no pin over its slew
or load limit, and the clock leaf's fanout of 11 (its four diodes) as the only
line of the fanout report. ``make gds THREADS=12`` finished it (fill, the same
figures) and streamed the GDS.

ECO on the sizing round
-----------------------

``make eco_gds ECO_THREADS=6`` on the sizing round's final database: 92 cells
added, 0 moved, 216 nets changed, longest new output 926.8 um, 0 router
violations, and on the flow's extraction -1.01 / -1.26 ns setup (worst
``command_rdata[8]``, the register file's read of the new status bits) and
+0.02 ns hold. Its whole sign-off run (``signoff run signoff/ttes_eco.toml
--record -j 6``) read SIGNOFF FAIL on slack and electrical:

* setup -0.8806 ns at slow, ``command_addr[11]`` to ``command_rdata[8]``. The
  edit put the event bit's gate (``late_drop_a_event_rdata``) at the mean of
  its inputs, 220 um from the register, so the base's read multiplexer (0.84 ns
  of slack in the base) drove that wire (1.03 ns at 0.99 ns slew) and passed
  two gates (0.70 and 0.29 ns) instead of none;
* fanout 9 on ``place32220``, the reset leaf of channel A's late-term
  register, which the new flag's reset pin joined at eight loads;
* the base's five SRAM data inputs over their slew limit.

The gate edit now merges the flag and CONFIG's revision bit first, so that the
base's term passes one gate beside ``command_rdata[8]``, and a new flag's reset
and scan-enable pins join the nearest net up their trees with room for one more
load (commit e19be5c).

Sign-off of the limit round
---------------------------

``signoff run signoff/ttes.toml --record -j 8`` on the limit round's GDS, in
1 h 5 min: SIGNOFF PASS, 30 groups passed, frozen, rebuilt, levels and record
not applicable (``runs/eighth_pass_signoff.txt``, figures in
``runs/signoff.csv``). The hand-off views of the base were built first, so the
faults group's abstract pin-order fault had its LEF (faults 6 of 6). Setup and
hold as sign-off reads them (both modes give the same hold)::

    slow     setup +0.081 ns  g_rx[0].u_rx_port.time_base[2] to window_open[1]
    slow     hold  +0.070 ns  u_rx_staging_a.u_sram/A_DIN[27]
    typical  hold  +0.054 ns  u_rx_staging_a.u_sram/A_DIN[27]
    fast     hold  +0.017 ns  rx_c_data[17] to channel C's in_data[17]

.. list-table::
   :header-rows: 1

   * - figure
     - sizing round
     - limit round
   * - worst SRAM input slew at slow (limit 0.5952 ns)
     - 0.6412 ns, five pins over
     - 0.5346 ns (``u_window_table`` ``A_DIN[51]``)
   * - setup at slow
     - +0.081 ns
     - +0.081 ns
   * - hold at fast
     - +0.017 ns
     - +0.017 ns
   * - worst load
     - 
     - 54.71 fF of 64 (``u_tx_buffer_1`` ``B_DOUT[25]``)
   * - clock-pin slew at typical (limit 150 ps)
     - 
     - 147.36 ps
   * - port-register skew at slow
     - 
     - 0.138 ns of 0.5
   * - static IR drop
     - 
     - 0.251% VDD, 0.240% VSS
   * - power at typical
     - 92.3 mW
     - 92.27 mW

DRC ran the kit's 862 rules with 0 markers (SRAMs as black boxes, density not
checked), LVS compared 236,708 instances with 0 opens and 0 shorts, and
gate-level simulation passed 16 of 16 runs.

.. image:: eighth_final.png

The limit round's GDS (``make final_image``, ``flow/layout_image.py``): SRAMs
in grey, the power grid's straps in black, signal wires by layer.

ECO on the limit round
----------------------

``make eco_gds ECO_THREADS=6`` with the edit of e19be5c on the limit round's
final database: 92 cells added, 0 moved by the script's count, 216 nets
changed, 0 router violations, and on the flow's extraction -0.09 / -0.24 ns
setup (the base's worst path; the worst through the edit's nets is
``write_ptr[8]`` of channel A at +0.09 ns) and +0.02 ns hold, no slew or load
miss. ``signoff run signoff/ttes_eco.toml --record -j 6``: SIGNOFF PASS, 31
groups passed (``runs/eighth_eco_signoff.txt``). Setup +0.081 ns and hold
+0.070 / +0.054 / +0.0197 ns (slow, typical, fast); sign-off counts 94 cells
added and 3 moved (97 against the limit of 300), 0 changes to ports, pins, pin
order, outline and clock tree; power 92.30 mW, IR 0.251%; DRC, LVS and
gate-level simulation (18 of 18, the revision's ``late_drop`` run among them)
pass.

Project checks
--------------

On both final databases: ``make scan_shift`` (eight chains, 1,415 to 1,416
flip-flops and 95 on ``clk_reg``; SCAN SHIFT PASS), ``make check_floorplan
check_sram check_reset_view`` (base, ``SCAN_CHAINS=8``), ``make
check_reset_view`` and ``make check_eco_macros`` on the ECO (8 macros keep
their places), the late-term leaf check of ``make check_clock`` (two leaves of
at most 7 sinks within 30 um of each window-closed register, the flag on one of
them in the ECO), ``make xcheck`` (XCHECK PASS) and ``make handoff`` (abstract
pin check: 463 pins on 3 edges in the order of the table) pass.

The clock skew check of ``make check_clock`` fails on both, against the
project's own bound of 0.30 ns either side of the register mean::

    clk_core slow registers  9907  insertion min 1.613 mean 1.862 max 2.215 ns  skew 0.602 ns
    FAIL  clk_core at slow: registers from 1.613 to 2.215 ns, more than 0.300 ns from the mean 1.862
    clk_core fast registers  9907  insertion min 0.695 mean 0.826 max 1.035 ns  skew 0.340 ns
    clk_core slow sram lead over the register mean: average 0.325 ns, from 0.235 to 0.436 ns

The latest register is 0.353 ns after the mean, and 84 registers in 14 groups
are more than 0.27 ns after it (a scratch trace of the clock path of each, on
the routed database's extraction): nine groups behind clock gates whose clock input hangs on a chain
of up to four delay buffers that the clock stage added on placement estimates
(``clock_gate_copy_38`` at 2.215 ns behind ``delaybuf_78`` to ``81``), or on a
leaf of its own (``clock_gate_copy_19``, 33 registers of channel B's receive
port at up to 2.197 ns), and five leaves below ``clkbuf_8_238_0`` at 1.964 ns,
which a 640 um branch from ``clock_buffer_copy_21`` feeds. Sign-off's clock
group, which holds port registers to 0.5 ns of the mean, passes with 0.138 ns.

Clock round
-----------

``make close_clock`` (``flow/close_clock.tcl``) is the scripted stage for that
miss, between the limit round and the finish stage. It moves the clock input of
each late group's clock gate, or of its leaf where no gate is on the way, to the
ungated tree net whose arrival brings the group's latest register nearest
0.18 ns after the mean, removes the delay buffers left with no load, routes the
changed nets again, and repairs hold with buffers where the moves left a miss.
On the limit round it moved all 14 groups (estimated shifts -0.09 to -0.18 ns)
and removed seven delay buffers and ``clkbuf_8_238_0``. Its first start also
sized for setup and repaired loads on the extraction: that changed about 120
nets, whose second route went round the other wires and read -1.15 /
-313.69 ns setup, so the stage now repairs hold alone after the moves, and routes
the hold buffers' nets with the critical-net preference and resistance-aware
mode.

Its second start (``make close_clock THREADS=8``, flow of a543e71, 50 min) made
the same 14 moves and routed 11 changed nets with 0 router violations; on the
extraction after that route, -0.086 / -0.24 ns setup and -0.054 ns hold. The
hold repair then found 22 endpoints and inserted no buffer, 32 nets were
routed again (0 router violations, wire length within 140 um of the first
route), and the stage's second extraction in the same session read -1.03 /
-316.65 ns with 98 pins over a slew or load limit. That figure is the
session's and not the database's: a fresh session that reads
``5_7_clock.odb`` and extracts it (a scratch script calling the flow's
``extract_corners``) reads -0.09 / -0.24 ns setup and +0.02 ns hold, with no
pin over a limit but the clock leaf's diode fanout; the cause of the second
extraction's error in one session has not been found. ``make check_clock
CLOCK_DB=build/ttes/5_7_clock.odb``::

    clk_core slow registers  9907  insertion min 1.613 mean 1.861 max 2.176 ns  skew 0.563 ns
    FAIL  clk_core at slow: registers from 1.613 to 2.176 ns, more than 0.300 ns from the mean 1.861

The 14 groups moved are within the bound; one leaf that was not late before
is now over it by 0.015 ns: ``clkbuf_leaf_734_clk_core_regs`` (seven
``load_close_time`` registers at 2.176 ns), behind ``clock_leaf_copy_7``,
which a 0.44 ns wire from ``clock_buffer_copy_21`` feeds. The round needs a
second pass of moves on its own routed result, and its repair and route
after the moves need a session of their own. The round's selection run again on
its own result (a scratch copy of the script up to the moves, reading
``5_7_clock.odb`` with a fresh extraction) finds three groups over 0.27 ns
after the mean: that leaf, and two groups that were under it before and are
now later because moved groups joined their nets (channel A's header gate,
32 registers at up to 2.132 ns on ``clknet_leaf_2_clk_core``, and
``clock_gate_copy_15``, 8 at 2.133 ns). The estimate of each move leaves out
the load that it adds to its new net, so the moves are to be repeated on each
routed result until no group is left. A scratch second pass of the moves on a copy of
``5_7_clock.odb`` (those three groups, 6 nets changed, in a session that had
extracted the database first) stopped in the detailed router on DRT-1010,
non-orthogonal wires on port nets at the die's edge (``tx_c_data[7]`` on
Metal3, ``host_out_tdata[30]`` on Metal2 among them); that has not been
understood. The round is not in the chain
of ``make gds``, and neither revision's sign-off has been run on it.

Clock round in the chain
------------------------

``make close_clock`` of the flow of f76e15a runs the moves in passes, each
routed and then extracted by ``flow/extract.tcl`` in a session of its own. An
extraction keeps its scaled values in the block and drops the router's
patches, which explains both findings above: the database that the second
start wrote after its first extraction was 169 MB against 118 MB, and a
second extraction or a detailed route after an extraction in one session went
wrong. The finish stage now reads ``5_7_clock.odb``.

Three starts with stricter first passes were stopped (``make close_clock
THREADS=12``, scripts before f76e15a). A rule that let a net take one group a
pass, and only where the other registers below it stayed within 0.24 to
0.29 ns after the mean, sent groups up to 393 um to nets of other branches;
after the first pass's route, ``clock_gate_copy_22`` was at 2.331 ns and
``clock_gate_copy_37`` at 2.356 ns (estimated 2.03 ns), leaves 698 and 706
below ``clknet_8_236_0`` at 2.47 ns, and hold at -0.315 ns. The estimate of
0.3 ps an um does not hold for such wires. The committed stage keeps the
first pass of the second start (every group over 0.27 ns, up to 900 um),
and its later passes take only groups over 0.285 ns within 200 um.

Its run (flow of f76e15a, ``make close_clock THREADS=12``, 51 min):

- pass 1: the same 14 moves as the second start, 11 nets routed again,
  0 router violations; -0.086 ns setup, -0.054 ns hold on the extraction;
- pass 2: one group over 0.285 ns, ``clkbuf_leaf_734_clk_core_regs`` (seven
  registers at 2.176 ns), moved from ``clock_leaf_copy_net_7`` to
  ``clknet_leaf_726_clk_core_regs`` (75 um), ``clock_leaf_copy_7`` removed;
  2 nets routed, 0 router violations; -0.086 / -0.014 ns;
- pass 3: no group over 0.285 ns;
- hold repair: 19 endpoints found, no buffer inserted (the repair's own
  figure went to +0.052 ns unchanged); its legalisation moved 16 cells and
  32 nets were routed again, 0 router violations; -0.09 / -0.24 ns setup and
  +0.02 ns hold on the last extraction. The flow's extraction read the same
  -0.09 ns on the limit round, where sign-off read +0.081 ns.

``make finish`` and ``make gds`` followed (``THREADS=12``), -0.09 ns setup and
+0.02 ns hold on the finish stage's extraction. ``make check_clock
CLOCK_DB=build/ttes/6_final.odb`` (and the same on ``5_7_clock.odb``)::

    clk_core slow registers  9907  insertion min 1.613 mean 1.861 max 2.133 ns  skew 0.521 ns
    clk_core fast registers  9907  insertion min 0.695 mean 0.825 max 0.994 ns  skew 0.299 ns
    clk_reg  slow registers    95  insertion min 0.425 mean 0.433 max 0.443 ns  skew 0.018 ns
    clk_core slow sram lead over the register mean: average 0.323 ns, from 0.233 to 0.435 ns
    clock skew check: passed
    late-term leaf check: passed

The latest register is 0.272 ns after the mean and the earliest 0.248 ns
before it (bound 0.30). The layout image of this GDS is
``eighth_clock_final.png``.

.. image:: eighth_clock_final.png

The flow script keeps a repeated block: the helper procedures of the stage are
defined twice, identically (``duplicates`` reports lines 49 to 126 and 126 to
204 of ``flow/close_clock.tcl``). Removing the copy changes the stage's
content stamp, so it reruns the stage and everything after it; it has not been
removed in this pass.

Sign-off after the clock round
------------------------------

``make signoff THREADS=4 ECO_THREADS=12 HANDOFF_THREADS=4
SIGNOFF_FLAGS="--record -j 12"`` (started 00:47 UTC on 25 December, after
``make gds THREADS=12``): ``make eco_gds`` on the new base (0 router
violations), the hand-off views of both revisions, the base's whole run, then
the ECO's, then the project's checks. Its printed lines are
``eighth_make_signoff.txt``.

The base's whole run: SIGNOFF PASS (30 groups; record written). Setup
+0.0809 ns at slow (the same ``time_base`` to ``window_open`` path as on the
limit round); hold +0.0699 / +0.0542 / +0.0163 ns at slow, typical and fast
(fast: ``rx_c_data[17]`` to channel C's input register); worst SRAM input slew
0.5346 of 0.5952 ns; clock-pin slew 147.36 ps of 150; port skew 0.137 ns;
power 92.09 mW; IR 0.251% VDD, 0.240% VSS; DRC 0 markers, 862 rules; drc took
4,108 s of the run.

Beside it, ``signoff run --release -j 4`` on each revision
(``eighth_release_signoff.txt``): the base's reads SIGNOFF PASS with the
release bars (31 groups, the record within bounds; its drc line reports 590
rules run); the ECO's read SIGNOFF FAIL on the record check alone, 95 ECO cells
against the 97 recorded for the ECO on the limit round (bound 1.94), since it
compared with runs/signoff.csv before ``make signoff`` recorded this ECO.

``make check_clock CLOCK_DB=build/eco/6_final.odb``: registers 1.613 to
2.134 ns against a mean of 1.860 ns at slow (9,910 registers); passed, and
the late-term leaf check passed.

The ECO's whole run (after ``make eco_gds`` on the new base: 92 cells added,
none moved, 216 nets changed, 0 router violations): SIGNOFF PASS (31 groups;
record written). 95 cells added or moved by sign-off's count, 0 changes to
ports, pins, pin order, outline and tree; setup +0.0809 ns; hold +0.0699 /
+0.0542 / +0.0093 ns (fast: the same ``rx_c_data[17]`` input path as on the
base); power 92.12 mW; DRC 0 markers, 862 rules.

The project's checks in the same ``make signoff`` all passed:
``make check_clock`` on both final databases (base 1.613 to 2.133 ns against
1.861 ns, ECO 1.613 to 2.134 ns against 1.860 ns; late-term leaves), ``make
scan_shift`` on both (eight chains flushed each; the ECO's chains 0 and 1
hold 1,417 flip-flops with the three new ones), the floorplan, SRAM-input and
reset-view checks on the base, the ECO's macro places and reset view, and
``make xcheck``. ``make signoff`` ended at about 04:08 UTC, 3 h 20 min after
its start.

``signoff run signoff/ttes_eco.toml --release -j 10``, started after ``make
signoff`` had recorded the ECO: SIGNOFF PASS, 32 groups, the record within
bounds (``eighth_release_signoff.txt``, its second ECO run).
