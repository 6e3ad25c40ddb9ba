Runs
====

Every run that decided something, on the whole design. Timing is at the slow
corner with 5% OCV and 0.26 ns setup uncertainty; placed figures use ideal
clocks and placement parasitics. Records: first_synthesis.rst and
placement.rst.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (mm2, cells + macros)
     - result
   * - first synthesis, 16 windows
     - 76f67cd
     - synthesis
     -
     -
     -
     -
     -
     - 0.965 + 1.133
     - 64,645 cells; ``RX_WINDOWS`` set to 8
   * - placement trial 1
     - 76f67cd
     - placement
     - -1.60
     - -76.4
     - -0.71
     - not routed
     - not run
     - 69.6% of the plan's outline
     - outline too small, CRC and adder paths
   * - placement trial 2
     - fa92f1d
     - placement
     - -2.13
     - -97.8
     -
     - not routed
     - not run
     - 2.07 (42% of 2640 x 1890)
     - step shifter, CRC, decision, shaping paths found
   * - placement trial 3
     - 41b499d
     - placement
     - -0.61
     - -2.53
     - -0.71
     - not routed
     - not run
     - 2.28
     - repair added; rebuffer chain after legalization
   * - placement trial 4
     - 19fac25, with timing edits then in progress
     - placement
     - -0.34
     - -2.32
     - -0.71
     - not routed
     - not run
     - 2.28
     - within 5% of the period
   * - placement trial 5
     - be0528c
     - placement
     - -0.33
     - -1.33
     - -0.72
     - not routed
     - not run
     - 2.27 (57.6% of the 2510 x 1795 L-shaped core)
     - decision and shaping paths closed; outline too small for 52%
   * - placement trial 6
     - be0528c
     - placement
     - -0.07
     - -0.24
     - -0.71
     - not routed
     - not run
     - 2.27 (51.9% of the 2645 x 1890 L-shaped core)
     - within 1% of the period; current outline

   * - route trial 2 (route_trial.rst)
     - 7d4a3bd
     - global route
     - -0.78
     - -40.3
     - -0.15
     - 0
     - not run
     - 2.27 (52.0%)
     - channel east of the tables; global route converges
   * - first routed pass (first_pass.rst), flow of 8ed6d21
     - 7d4a3bd
     - GDS and whole sign-off
     - -2.26 (sign-off, slow, max RC)
     - -161.9
     - -0.22 (typical)
     - 0
     - 0 router markers; sign-off 58,336 M2.d and 5 other markers (patches lost)
     - 2.27 (52.0%)
     - every class of miss found; fixes in 534c2b7 and 6609a41
   * - second pass, flow of 1461b75 (second_pass.rst)
     - 7d4a3bd
     - GDS and sign-off
     - -2.43 (flow's extraction)
     - -512
     - -0.27
     - 0
     - min-area markers gone in the router check
     - 2.27 (51.9%)
     - the leaf split reached the trunk (1.4 ns between registers); netlist
       broken by a net named as an instance
   * - third pass, flow of 9329082 (third_pass.rst), recorded in signoff.csv
     - 7d4a3bd
     - GDS and whole sign-off
     - -2.32 (sign-off, slow, max RC)
     - -227.6
     - -0.083 (slow)
     - 0
     - router check and DRC clean
     - 2.27 (51.9%)
     - all but timing, electrical and clocks pass; clock subtrees 1.1 ns apart
   * - fourth pass, flow of 3e91407 (fourth_pass.rst), sign-off run unfinished
     - 3592256
     - GDS and whole sign-off
     - -2.42 (sign-off, slow, max RC)
     - -99.5
     - -0.128 (fast)
     - 0
     - router check clean
     - 2.44 (50%)
     - clock tree rebuilt: insertion 1.8 ns, port registers within 0.5 ns;
       leaves round SRAMs, repair-stage nets and double-width extraction open
   * - fourth pass, experiment B (fourth_pass.rst), not committed
     - 3592256
     - global route
     - -1.16
     - -212.5
     - -0.25
     - 0
     - not run
     - 2.44
     - SRAM-aware clock groups: detoured clock nets 40 to 8; setup worse
   * - late-frame drop ECO on the fourth pass (eco.rst)
     - 3592256 + eco/late_drop_rtl.patch
     - detailed route of the edit
     -
     -
     -
     - 0
     - stopped by DRT-0206 on a double-width clock net
     - 67 cells added, 0 moved
     - the base's clock rule, not the edit
   * - fifth pass, global route with a full route after the repair (fifth_pass.rst)
     - 65c0d26
     - global route
     - -13.12
     - -409.0
     - -0.49
     - 0
     - not run
     -
     - detours of up to 8.7 mm on nets spanning 0.3 mm; stopped
   * - fifth pass (fifth_pass.rst), route repair unfinished when recorded
     - 65c0d26
     - detailed route (flow's extraction)
     - -7.03
     - -486.7
     - -0.53
     - 0
     - router check clean
     -
     - trunk at default width, tree buffers within 8 loads; detours round the
       SRAM row across the die set the worst paths
   * - route repair rehearsal on the fourth pass's routed database (fifth_pass.rst)
     - 3592256
     - route repair, rerouted and extracted
     - -0.68
     - -8.01
     - -0.29
     - 0
     - router check clean
     -
     - repair on the extraction with estimates for new nets only: -0.22 ns
       before the reroute, against -2.59 ns after the fourth pass's own stage;
       539 nets left without a wire (found later), so the figure does not stand
   * - floorplan trial, ``u_rc_table`` at the foot of the east column (fifth_pass.rst), not committed
     - 65c0d26
     - first global route, stopped
     - -0.23 (placement)
     - -3.72 (placement)
     -
     - not converged after 137 extra iterations
     - not run
     -
     - the corner below ``u_window_table`` likely overflowed; rejected
   * - floorplan trial, ``u_rc_table`` beside ``u_window_table`` (fifth_pass.rst), not committed
     - 65c0d26
     - first global route
     - -8.69 (global route, before repair)
     - -1535.0
     - -2.08
     - 1 congested cell after 30 extra iterations
     - not run
     -
     - -5.31 ns on the committed floorplan at the same point; the east tables'
       channel mouth crowded; rejected
   * - floorplan trial, wider channels through the SRAM row (fifth_pass.rst), taken into the flow
     - 65c0d26
     - global route and its repair
     - -0.92 (-1.90 before repair)
     - -21.5
     - -0.38
     - 0 after 8 extra iterations
     - not run
     -
     - -4.40 ns after the repair on the committed floorplan; 7,098,710 um of
       wire against 7,445,865
   * - fifth pass, sign-off of the final database (fifth_pass.rst, signoff.csv)
     - 65c0d26
     - GDS, ``signoff run signoff/ttes.toml``: OPEN
     - -4.946
     - -42.24
     - -0.203 (fast)
     - 0
     - clean (kit's deck)
     - 1.315 + 1.133
     - 783 nets made by the route repair left without a wire (opens in LVS,
       routing and extraction); no open clock net, clock fanout met
   * - sixth pass (sixth_pass.rst), detailed route
     - 65c0d26
     - detailed route (flow's extraction)
     - -2.81
     - -116.47
     - -0.21
     - 0
     - router check clean
     -
     - widened channels through the SRAM row; -7.03 ns at the same stage in
       the fifth pass
   * - sixth pass, route repair (flow of b158968)
     - 65c0d26
     - route repair (its own extraction)
     - -2.28
     - -17.88
     - 0.00
     - 0
     - router check clean
     -
     - full global route after the repair; every net wired; -0.85 ns on the
       repair's estimate
   * - sixth pass, sign-off of the final database (sixth_pass.rst, signoff.csv)
     - 65c0d26
     - GDS, ``signoff run signoff/ttes.toml``: FAIL on three stale pending
       rows, OPEN on slack, clocks, electrical
     - -2.149
     - -15.65
     - +0.048 (fast)
     - 0
     - clean (kit's deck)
     - 1.305 + 1.133
     - LVS, routing and extraction clean; 19 slew, 20 + 3 capacitance pins;
       clock-pin slew 328.59 ps at typical; own clock check 1.476 to 2.131 ns
   * - clock stage trials A and B on the sixth pass's placement (sixth_pass.rst)
     - 65c0d26
     - global route
     - -1.59 (A); B stopped (EST-0005)
     - -413.9 (A)
     - -0.90 (A)
     - 0
     - not run
     -
     - gate groups split at SRAMs, 400 um buffer spacing; A dropped, B the
       candidate
   * - trial B through the corrected global route stage (branch ``pass7``,
       sixth_pass.rst)
     - 65c0d26
     - global route
     - -0.59
     - -14.77
     - -0.37 (left to the route repair)
     - 0 (1 congested cell after the repair's incremental route)
     - not run
     -
     - seventh pass candidate; ``make check_clock`` passes on placement
       estimates (1.351 to 1.775 ns); not routed
   * - closure round on the sixth pass, no clock step (sixth_pass.rst; flow of
       09c6845, ``CLOSE_CLOCK_SPLITS=0``)
     - 65c0d26
     - GDS; sign-off's parasitics, slack, clocks and electrical groups
     - -0.160
     - -0.230
     - +0.044
     - 0
     - not run
     - 1.315 + 1.133
     - no slew miss, 1 capacitance pin (315.6 fF); clock-pin slew 340.29 ps
       on 72 pins; layout checks not rerun
   * - closure round with its clock step (sixth_pass.rst)
     - 65c0d26
     - routed, the stage's own extraction
     - -1.36
     - -6.42
     - -0.14
     - 0
     - not run
     -
     - 57 leaf-buffer copies moved clock arrivals that the repairs timed on
       estimates; dropped, step off in the flow
   * - sizing round on the closure round, first start (sixth_pass.rst; flow of
       93b6269)
     - 65c0d26
     - GDS; sign-off's parasitics, slack, clocks and electrical groups
     - +0.131
     - 0
     - +0.048
     - 0
     - not run
     -
     - setup met; 3 capacitance pins (316 and 303 fF, an SRAM output at 66.3
       fF) that the resizer judged on estimates
   * - sizing round, second start with the load step (sixth_pass.rst; flow of
       6e9b09f)
     - 65c0d26
     - GDS; sign-off's timing groups, then the whole run (snapshot)
     - +0.147
     - 0
     - -0.024 (fast, 1 endpoint)
     - 0
     - see sixth_pass.rst
     -
     - every load limit met; hold miss from a clock leaf rerouted for a diode's
       new name; clock-pin slew 340.4 ps on 72 pins
   * - clock trial B routed (seventh_pass.rst, branch ``pass7``)
     - 65c0d26
     - detailed route, the stage's own extraction
     - -3.45
     - -62.09
     - -0.48
     - 0
     - not run
     -
     - routed in 1 h 25 min; clock check fails only on 26 registers behind
       two gate copies straddling ``u_schedule_table`` (up to 2.683 ns, mean
       1.738); clock-pin slew 235 ps on 60 pins; route repair stopped for
       trial C
   * - clock trial C at global route (seventh_pass.rst, branch ``pass7``)
     - 65c0d26
     - global route
     - -1.05
     - -32.30
     - -0.51 (left to the route repair)
     - 0
     - not run
     -
     - 240 gate copies; clock check passes on placement estimates (1.431 to
       1.814 ns, SRAMs 0.297 ns early)
   * - clock trial C routed (seventh_pass.rst, branch ``pass7``)
     - 65c0d26
     - detailed route, the stage's own extraction
     - -3.83
     - -123.33
     - -0.30
     - 0
     - not run
     -
     - ``make check_clock`` passes on the routed wires (1.527 to 1.981 ns,
       mean 1.763; SRAMs 0.198 to 0.392 ns early); clock-pin slew over 150 ps
       on 3 pins (226 ps), flow's extraction
   * - seventh pass, flow of 13d8e0a, detailed route (seventh_pass.rst,
       Rebuilt again)
     - 65c0d26
     - detailed route, the stage's own extraction
     - -2.36
     - -128.03
     - -0.28
     - 0
     - not run
     -
     - 12 threads, same figures as at 8; ``make check_clock`` passes on the
       routed wires (1.509 to 1.964 ns, mean 1.748; SRAMs 0.196 to 0.392 ns
       early); 0 clock pins over 150 ps at typical, flow's extraction
   * - seventh pass, flow of 13d8e0a, route repair (seventh_pass.rst)
     - 65c0d26
     - route repair, its own extraction
     - -2.62
     - -41.83
     - -0.07
     - 0
     - not run
     -
     - 3,764 nets changed, no DRT-1010 (SRAM nets kept their wires); 17
       slew and 16 load misses for the closure round; 0 clock pins over
       150 ps at typical (worst 89.3 ps), flow's extraction
   * - seventh pass, flow of 13d8e0a, closure round (seventh_pass.rst)
     - 65c0d26
     - closure round, its own extraction
     - -0.07
     - -0.13
     - +0.01
     - 0
     - not run
     -
     - 287 chained buffers removed, 407 buffers beside slow drivers, 6
       beside SRAM outputs; one pin at 350 fF, no slew miss, no SRAM output
       over 64 fF
   * - seventh pass, flow of 423a895, sizing round (seventh_pass.rst)
     - 65c0d26
     - GDS; sign-off's timing groups (parasitics, slack, clocks,
       electrical)
     - +0.258
     - 0
     - +0.0149 (fast)
     - 0
     - not run
     -
     - every timing group passes: no pin over a limit, clock-pin slew 90.1
       ps at typical (0 pins over), port registers within 0.223 ns;
       ``make check_clock`` passes
   * - seventh pass, flow of 423a895, whole sign-off (seventh_pass.rst,
       seventh_pass_signoff.txt, signoff.csv)
     - 65c0d26
     - GDS, ``signoff run signoff/ttes.toml --record``: SIGNOFF PASS
     - +0.258
     - 0
     - +0.0149 (fast)
     - 0
     - clean (kit's deck)
     - 1.342 + 1.133
     - 30 groups pass, frozen, rebuilt, levels and record not applicable;
       power 94.9 mW, IR drop 0.324% VDD and 0.259% VSS
   * - late-frame drop ECO on the sixth pass (eco.rst, signoff.csv)
     - 65c0d26 + ``eco/late_drop_rtl.patch``
     - GDS, ``signoff run signoff/ttes_eco.toml``: FAIL on slack, clocks,
       electrical
     - -2.3625
     - -15.99
     - +0.051 (fast)
     - 0
     - clean (kit's deck)
     - 1.306 + 1.133
     - frozen checks pass; 69 cells added or moved by sign-off's count; 480.7 fF
       on the edit's unbuffered late-term net of channel A
   * - late-frame drop ECO on the seventh pass (eco.rst, eco_signoff.txt,
       signoff.csv)
     - 65c0d26 + ``eco/late_drop_rtl.patch``
     - GDS, ``signoff run signoff/ttes_eco.toml --record``: SIGNOFF PASS
     - +0.2536
     - 0
     - +0.0195 (fast)
     - 0
     - clean (kit's deck)
     - 1.344 + 1.133
     - 31 groups pass; 75 cells added or moved, frozen ports, pins, outline
       and tree unchanged, no pin over a limit
   * - eighth pass, flow of the seventh, clock stage (eighth_pass.rst)
     - ad595fb
     - clock tree
     - -0.57
     - -4.24
     - +0.04
     - not routed
     - not run
     - 1.235 + 1.133 (54.1%)
     - 62,191 synthesized cells after the RTL repairs
   * - eighth pass, global route stage, repair in the incremental mode
     - ad595fb
     - global route: stopped
     - -3.43 (before repair)
     - -882.13
     - -0.34
     - 0 after 26 extra iterations
     - not run
     - 1.235 + 1.133 (54.1%)
     - GRT-0232 inside repair_design; the stage then repairs outside that mode
   * - eighth pass, placement density 0.55 (build/ttes_d55)
     - ad595fb
     - global route: stopped by hand
     - -1.25 (clock stage)
     - -24.62
     - +0.03
     - fifth round of extra iterations after 50 min
     - not run
     -
     - worse timing, no quicker route; not taken
   * - eighth pass, global route stage, repair outside the incremental mode
     - ad595fb
     - global route: stopped
     - -1.536 (repair's estimate)
     - -128.3
     -
     - 3 cells of overflow 1 after 30 iterations
     - not run
     - 1.235 + 1.133 (54.1%)
     - the full route after the repair now has 50 iterations; rerun unfinished
   * - eighth pass, global route stage, 50 iterations after the repair
     - ad595fb
     - global route: stopped by the session's end
     - -1.536 (repair's estimate)
     - -128.3
     -
     - not converged after 50 iterations and 12 of a second 50
     - not run
     - 1.235 + 1.133 (54.1%)
     - undecided; the placement is changed instead
   * - eighth pass, east channels blocked (flow of 7ca583d)
     - ad595fb
     - global route stage
     - -1.63
     - -150.28
     - -0.49 (left to the route repair)
     - 0 after 42 extra iterations, and 0 after 13 on the full route after the repair
     - not run
     - 1.418 + 1.133 (the stage's report_design_area)
     - taken; detailed route next
   * - eighth pass, detailed route (flow of 7ca583d)
     - ad595fb
     - detailed route, the stage's own extraction
     - -3.93
     - -321.29
     - -0.27
     - 0
     - 0 router violations
     -
     - 12 threads, 1 h 20 min; 191 slew and 222 load misses on nets routed
       round an SRAM, for the route repair
   * - eighth pass, route repair (flow of 7ca583d)
     - ad595fb
     - route repair, its own extraction
     - -1.50
     - -93.40
     - +0.03
     - 0
     - 0 router violations
     -
     - 4,644 nets changed; worst through a 46-buffer rebuffer chain, which the
       closure round removes
   * - eighth pass, closure round, 30 congestion iterations
     - ad595fb
     - closure round: stopped at its global route
     - +0.09 (its estimate)
     - 0.00
     - +0.05
     - 5 cells of overflow 1 after 30 iterations
     - not run
     -
     - the closing rounds' full route now has 50 iterations (3362a7f)
   * - eighth pass, closure round, 50 congestion iterations (flow of 3362a7f)
     - ad595fb
     - closure round, its own extraction
     - -1.24
     - -52.29
     - -0.13
     - 0
     - 0 router violations
     -
     - +0.09 on its estimate; its worst paths pass nets that its route took
       round the other wires, at two to five times their half-perimeter
   * - eighth pass, sizing round (flow of abdcd28)
     - ad595fb
     - sizing round, its own extraction
     - -0.09
     - -0.24
     - +0.02
     - 0
     - 0 router violations
     -
     - 19 detoured nets on paths under 0.15 ns and 262 changed nets routed
       again with the critical-net preference and resistance-aware mode; five
       ``u_window_table`` data inputs at 0.61 to 0.64 ns slew (limit 0.60)
       and one clock leaf at fanout 11 (four antenna diodes) remain
   * - eighth pass, sizing round, whole sign-off (eighth_pass.rst,
       eighth_pass_signoff.txt, signoff.csv)
     - ad595fb
     - GDS, ``signoff run signoff/ttes.toml --record``: FAIL on electrical
       and faults
     - +0.081
     - 0
     - +0.017 (fast)
     - 0
     - clean (kit's deck)
     -
     - 28 groups pass (slack, clocks, LVS, gatesim, IR among them); faults:
       a planted fault's patch out of date (rewritten) and no hand-off LEF;
       electrical fails on five ``u_window_table`` data inputs at up to
       0.6412 ns slew (limit 0.5952), which the limit round (9ca1284) sizes
   * - late-frame drop ECO on the eighth pass's sizing round (eighth_pass.rst)
     - ad595fb + ``eco/late_drop_rtl.patch``
     - ECO, the flow's extraction
     - -1.01
     - -1.26
     - +0.02
     - 0
     - 0 router violations
     -
     - 92 cells added, 0 moved; worst ``command_rdata[8]``; its sign-off
       (``signoff run signoff/ttes_eco.toml --record``) FAIL on slack
       (-0.8806 ns there) and electrical (fanout 9 on a reset leaf, the base's
       SRAM inputs); edit mended in e19be5c
   * - eighth pass, limit round (flow of 9ca1284)
     - ad595fb
     - limit round, its own extraction
     - -0.09
     - -0.24
     - +0.02
     - 0
     - 0 router violations
     -
     - eight SRAM-input drivers one size up; no slew or load miss left
   * - eighth pass, limit round, whole sign-off (eighth_pass.rst,
       eighth_pass_signoff.txt, signoff.csv)
     - ad595fb
     - GDS, ``signoff run signoff/ttes.toml --record``: SIGNOFF PASS
     - +0.081
     - 0
     - +0.017 (fast)
     - 0
     - clean (kit's deck)
     - 1.442 + 1.133
     - 30 groups pass; worst SRAM input slew 0.5346 ns (limit 0.5952); power
       92.27 mW, IR 0.251% VDD; the project's clock skew check fails
       (registers up to 0.353 ns after the mean, bound 0.30)
   * - late-frame drop ECO on the eighth pass's limit round (eighth_pass.rst,
       eighth_eco_signoff.txt, signoff.csv)
     - ad595fb + ``eco/late_drop_rtl.patch``
     - GDS, ``signoff run signoff/ttes_eco.toml --record``: SIGNOFF PASS
     - +0.081
     - 0
     - +0.0197 (fast)
     - 0
     - clean (kit's deck)
     - 1.444 + 1.133
     - 31 groups pass; 97 cells added or moved by sign-off's count, frozen
       ports, pins, outline and tree unchanged; flow's extraction -0.09 ns
       (the base's path), +0.09 ns through the edit; the project's clock skew
       check fails as on the base
   * - eighth pass, clock round, first start (flow/close_clock.tcl with
       sizing, eighth_pass.rst)
     - ad595fb
     - clock round, its own extraction
     - -1.15
     - -313.69
     - +0.02
     - 0
     - 0 router violations
     -
     - 14 late clock groups moved; the sizing and load repair after the
       moves changed about 120 nets, whose route went round the others
   * - eighth pass, clock round, second start (flow of a543e71,
       eighth_pass.rst)
     - ad595fb
     - clock round; a fresh session's extraction of its database
     - -0.09
     - -0.24
     - +0.02
     - 0
     - 0 router violations
     -
     - the same 14 moves; ``make check_clock``: registers 1.613 to 2.176 ns
       against a mean of 1.861 ns, one leaf 0.015 ns over the 0.30 ns bound;
       the stage's own second extraction in one session read -1.03 ns
   * - eighth pass, clock round in passes, stopped starts (flow/close_clock.tcl
       before f76e15a, eighth_pass.rst)
     - ad595fb
     - clock round, first pass routed
     - -0.09
     - -0.30
     - -0.315
     - 0
     - 0 router violations
     -
     - one group a net and a limit on the new net's other registers: groups
       went up to 393 um to other branches and came out up to 0.3 ns later
       than estimated; stopped in its second pass
   * - eighth pass, clock round in the chain (flow of f76e15a,
       ``make close_clock THREADS=12``, eighth_pass.rst)
     - ad595fb
     - clock round, extraction in a session of its own
     - -0.09
     - -0.24
     - +0.02
     - 0
     - 0 router violations
     -
     - 14 groups, then leaf 734 alone; ``make check_clock`` passes on
       5_7_clock.odb and 6_final.odb: registers 1.613 to 2.133 ns against a
       mean of 1.861 ns at slow
   * - eighth pass after the clock round, whole sign-off in ``make signoff``
       (eighth_pass.rst, eighth_make_signoff.txt, signoff.csv)
     - ad595fb
     - GDS, ``signoff run signoff/ttes.toml --record -j 12``: SIGNOFF PASS;
       ``--release``: SIGNOFF PASS
     - +0.081
     - 0
     - +0.0163 (fast)
     - 0
     - clean (kit's deck)
     - 1.442 + 1.133
     - 30 groups pass (31 with the release bars); power 92.09 mW, IR 0.251%;
       ``make check_clock`` passes (registers 1.613 to 2.133 ns, mean
       1.861 ns)
   * - late-frame drop ECO on the eighth pass after its clock round, in
       ``make signoff`` (eighth_pass.rst, eighth_make_signoff.txt, signoff.csv)
     - ad595fb + ``eco/late_drop_rtl.patch``
     - GDS, ``signoff run signoff/ttes_eco.toml --record -j 12``: SIGNOFF
       PASS
     - +0.081
     - 0
     - +0.0093 (fast)
     - 0
     - clean (kit's deck)
     - 1.444 + 1.133
     - 31 groups pass; 95 cells added or moved, frozen ports, pins, outline
       and tree unchanged; the project's checks in ``make signoff`` pass on
       both revisions
