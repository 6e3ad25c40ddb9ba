# Kirkjufell-TTES

Kirkjufell-TTES (`ttes`) is the triple-channel time-triggered Ethernet
end-system controller of a network interface chip, built flat in IHP SG13G2
for 115 MHz. It receives frames on three redundant channels from the chip's MAC
block, checks them against virtual-link and receive-window tables, accepts the
first valid copy of each frame, keeps its local clock synchronized to the
network with a fault-tolerant midpoint, and sends time-triggered and
rate-constrained frames on all three channels at a fixed latency. The host
reaches it over two 32-bit AXI4-Stream ports and a request/acknowledge register
port. Eight SRAM macros hold the tables, the transmit buffers and the receive
staging.

![routed layout](runs/final.png)

The design is **not signed off**, and neither revision is. The base is the
sixth routed pass (RTL of 65c0d26) with two rounds on its routed database:
a closure round (`make close`, `flow/close.tcl`) that drives nets routed round
an SRAM from a `sg13g2_buf_8` beside each weak driver and removes the setup
repair's chains of single-fanout buffers, and a sizing round (`make
close_size`, `flow/close_size.tcl`) that sizes gates on the closure round's
extraction and gives each driver near its load limit, read on that
extraction, the next drive strength (runs/sixth_pass.rst). Built by the flow
of b82f2a9 and judged by sign-off's timing groups (`signoff run
signoff/ttes.toml --only parasitics,slack,clocks,electrical`), it meets setup
(+0.252 ns at slow, from -2.149 ns on the sixth pass and -0.160 ns after the
closure round) and hold at every corner (+0.045 ns). Open: two SRAM outputs
over their 64 fF limit (69.58 and 65.32 fF), whose nets every round routes
again after the load step has read them, clock-pin slew (340.49 ps at typical
on 71 pins, limit 150 ps) and the project's own clock bound, both from the
sixth pass's clock tree, which the rounds leave as it is. Its whole sign-off run
(`signoff run signoff/ttes.toml --record`, runs/signoff.csv) reads SIGNOFF
OPEN: 28 groups pass, DRC, LVS, routing, extraction, antennas, IR, gatesim,
equivalence, mutants and slack among them, and only clocks and electrical are
open, each on its pending row.

The clock's misses came from clock-gate leaves whose registers stand above
and below the SRAM row. The flow's clock stage now splits such groups and
moves or splits far leaves (from f35be8f), and the repair rounds keep the
SRAM nets' wires (13d8e0a). Built by the flow of 423a895 to GDS (`make gds`,
the seventh pass, runs/seventh_pass.rst) and judged by sign-off's timing
groups (`signoff run signoff/ttes.toml --only
parasitics,slack,clocks,electrical`), every group passes: setup +0.258 ns at
slow, hold +0.0149 ns at fast, no pin over a slew, load or fanout limit,
clock-pin slew at most 90.105 ps at typical, port registers within 0.223 ns
of the mean; `make check_clock` passes on its final database. Its whole
sign-off run, the project's other checks on it, its hand-off views and the
ECO on it are not yet run, so it is not signed off.

The late-frame drop ECO is routed on the sixth pass's database before both
rounds (runs/eco.rst) and was not rerun on them. The misses are listed below
and in `signoff/pending`.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Both revisions are routed to GDS,
judged whole by the sign-off command, and handed off with every view of
`make handoff`; **neither is signed off**. The base (sixth routed pass) misses
setup by 2.149 ns, the slew, capacitance and clock-pin slew limits and the
project's own clock bound; the late-frame drop revision adds to those one
capacitance miss of its own edit (480.7 fF) and ends at -2.3625 ns. Why, and
what each miss comes from, is in `signoff/pending`, runs/sixth_pass.rst and
runs/eco.rst. The figures below were built by the flow, ECO and constraint
files of commit b158968, which the tagged commit keeps unchanged (it adds
records, the SRAM-input check's pass through delay cells and a fault entry);
`signoff run` was the command's version 1.6d.

## Targets and results

Figures come from the RTL of commit 65c0d26 (the frozen RTL with two changes
after the freeze) and the flow of commit b158968, built by `make gds` and
judged by `signoff run signoff/ttes.toml` (sixth routed pass), unless the row
names another run. "CI" is `.ci/run`. Records of the runs are in
[runs/](runs/).

| target | required | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock, setup at slow 1.08 V 125 C | 8.70 ns, 0.26 ns uncertainty, 5% OCV | -2.149 ns (12 of 19,258 endpoints, -15.65 ns); after the closure round -0.160 ns (3 endpoints); after the sizing round +0.252 ns | sixth pass; closure round (flow of 09c6845); sizing round (flow of b82f2a9), sign-off's timing groups | met |
| hold, every corner | 0.05 ns uncertainty | +0.079 ns slow, +0.071 ns typical, +0.048 ns fast, both modes; +0.044 ns worst after the closure round; +0.045 ns after the sizing round (its previous start, 6e9b09f: -0.024 ns at fast on one endpoint) | sixth pass; closure round; sizing round (flow of b82f2a9), timing groups | met |
| register-port clock and crossings | 40 ns, asynchronous | crossings, constraints and exceptions pass in both modes | sixth pass | met |
| receive throughput | at least 3678 Mb/s per channel | 3678.2 Mb/s | bench `workload`, CI | met in RTL simulation |
| transmit latency, slot to first word | at most 6 cycles, spread 0 | 5 cycles, spread 0 | bench `workload`, CI | met in RTL simulation |
| utilization at RTL freeze | 52% | 51.9% on the L-shaped core of the 2645 x 1890 um die | CI | met |
| global route | no overflow | 0 overflow | sixth pass | met |
| size | about 32,000 cells (ceiling 64,000) | 57,404 synthesized cells at `RX_WINDOWS` 8 | sixth pass | above the estimate, within the ceiling |
| static IR drop | 3% per rail | 0.256% VSS, 0.274% VDD, fed only at the assumed strap crossings (595 VSS and 599 VDD points); power 88.73 mW | sixth pass | met |
| gate-level simulation | every run, 4 starts, both netlists | 16 of 16 items pass | sixth pass | met |
| RTL check, equivalence | the final netlist matches the RTL; proved | pass | sixth pass | met |
| DRC (kit's deck) | clean | clean | sixth pass | met |
| clock insertion and skew, seventh pass | own bound: registers within 0.30 ns of the mean; SRAMs about 0.3 ns early | mean 1.757 ns at slow, registers 1.517 to 1.975 ns; SRAMs 0.209 to 0.389 ns early, 0.298 ns on average | seventh pass, `make check_clock` on its final database | met |
| clock insertion and skew | own bound: registers within 0.30 ns of the mean; SRAMs about 0.3 ns early | mean 1.705 ns at slow, registers 1.476 to 2.131 ns (the 13 late ones behind one clock-gate copy); SRAMs 0.087 to 0.541 ns early, 0.300 ns on average (`make check_clock` on the routed database) | sixth pass | open |
| port-register skew | within 0.5 ns of the mean | 0.169 ns at slow | sixth pass | met |
| clock-pin slew, seventh pass | 150 ps at typical | 90.105 ps, 0 of 9,323 pins over; port registers within 0.223 ns of the mean | seventh pass (flow of 423a895), sign-off's timing groups (runs/seventh_pass.rst) | met |
| setup and hold, seventh pass | as above | setup +0.258 ns at slow; hold +0.116 ns slow, +0.091 ns typical, +0.0149 ns fast, both modes | seventh pass, sign-off's timing groups | met |
| slew, capacitance, fanout, seventh pass | Liberty limits, 300 fF, 8 | no pin over any limit; worst SRAM output 54.83 fF at slow | seventh pass, sign-off's timing groups | met |
| clock-pin slew | 150 ps at typical | up to 328.59 ps on 64 of 9,323 pins; 340.49 ps on 71 after the closure and sizing rounds; 235 ps on 60 pins with clock trial B (the flow's extraction, not sign-off) | sixth pass; sizing round; trial B routed on branch `pass7` | open |
| slew, capacitance, fanout | Liberty limits, 300 fF, 8 | 19 pins over slew and 20 over 300 fF at slow, 3 SRAM outputs over 64 fF at typical; after the closure round one pin at 315.6 fF; after the sizing round two SRAM outputs at 69.58 and 65.32 fF (its previous start: none over any limit) | sixth pass; closure round; sizing round (flow of b82f2a9) | open |
| LVS, routing check and extraction | clean | clean: every net wired and extracted | sixth pass | met |
| antennas, router check | clean | pass | sixth pass | met |
| late-frame drop ECO | at most 300 cells added or moved, frozen ports, pins, outline and tree; the base's targets | 69 cells added or moved (sign-off's count), frozen checks, macro places, DRC, LVS, gatesim and IR pass; setup -2.3625 ns at slow (the base's paths), hold +0.051 ns; 27 slew and 22 capacitance pins, the worst 480.7 fF on channel A's window-closed register output (the edit's unbuffered 662 um net); clock-pin slew 328.16 ps | ECO on the sixth pass, `signoff run signoff/ttes_eco.toml` (runs/eco.rst) | open |

## What is closed and what is open

The flow on the main line has moved past the release figures below: from
commit f35be8f the clock stage builds the seventh pass's clock trial C (gate
groups split where they straddle an SRAM, tree buffers every 400 um) and
moves or splits leaves whose farthest register lies over 450 um from the
driver; the global route stage falls back to a full global route when its
incremental reroute leaves congestion or stops (GRT-0229); the repair rounds
keep the wires of SRAM nets (13d8e0a); the sizing round starts the router's
incremental mode before its sizing (423a895). That flow, run to GDS on the
RTL of 65c0d26 (the seventh pass, runs/seventh_pass.rst), passes every
timing group of sign-off (parasitics, slack, clocks, electrical: setup
+0.258 ns, hold +0.0149 ns, clock-pin slew 90.105 ps) and the project's clock
check on its final database. The rows of the targets table marked "seventh
pass" are its figures, from commit 423a895 (flow) and 9062cea's records; every
other row is the release's, of the flow of b158968 or b82f2a9 as named.

Closed:

* Specification, interface, integration notes, floorplan and the design review
  table (`doc/`), with the RTL freeze at 7d4a3bd and its two later changes in
  the specification.
* Murphi models of redundancy management (`make model`), the Python reference
  model and the case files it writes.
* RTL of every unit at full size, `RX_WINDOWS` 8 from the first synthesis count.
* Self-checking testbench of eight runs; mutants (28 of 30, 17 of 20) and
  coverage (100% of lines and branches) in CI. Five mutants survive: two act
  only with a cycle-length exponent below the specified 13 to 30, one only on
  a last receive word with no byte enabled, which the interface forbids, and
  two change no port in any run (a register loaded only in idle cycles, and a
  valid flag that the first clock edge in reset clears).
* All 64 gate-level runs (eight runs, four starts, both netlists) pass on the
  routed netlists from the first pass on (sign-off's gatesim, sixth pass), since
  the bench judges outputs only after reset.
* Scan: eight chains stitched by location, seven on `clk_core` and one on
  `clk_reg`; the scan shift simulation (`make scan_shift`) flushes every chain
  of the routed netlist at 25 MHz.
* Clock tree with a buffer every 800 um, clock gates copied beside their
  registers, tree buffers copied down to 8 loads, trunk nets at double spacing
  on Metal3 to Metal5, the SRAM branch about 0.3 ns early, and free leaves
  beside each window-closed register (doc/floorplan.rst, Clock trees;
  `make check_clock`, which passes on the sixth pass's clock stage and fails
  after routing, above).
* Global route without overflow, detailed route on Metal1 to Metal5 with no
  router violation, antenna repair, a route repair stage on the extracted
  database that routes globally in full after its repair and stops on any net
  without a wire, a closure round on the routed database (`make close`:
  buffers beside weak drivers of nets routed round an SRAM, the setup repair's
  buffer chains removed, sizing and hold repair with unchanged cells locked,
  the changed nets routed again), a sizing round after it (`make
  close_size`: sizing and pin swaps on the extraction, drivers near their
  load limit on the extraction one size up, SRAM outputs near theirs
  buffered), fill without decap cells, and the GDS with pins on the label
  layer. Setup, hold, slew, LVS, routing check, extraction,
  DRC, antennas and IR drop pass at sign-off (sizing round, timing groups;
  the whole run of its previous start in runs/sixth_pass.rst).
* Sign-off configuration: crossings of the register handshake and both resets,
  scan as inserted, the drop analysis fed only at the assumed chip strap
  crossings (integration notes).
* The late-frame drop revision's sources: the RTL patch
  (`eco/late_drop_rtl.patch`), its bench patch with the drop cases
  (`eco/late_drop_bench.patch`, all nine runs pass on the patched RTL and the
  drop cases fail on the base RTL), a hand-written gate edit that places on the
  routed base (`make eco`; its routing is open, above), and its own sign-off
  configuration (`signoff/ttes_eco.toml`) with the frozen ports, pins, outline
  and clock tree and the 300-cell goal. The revision's status bits are
  `EVENT[10:8]`, present in the base and held at 0 there, so it adds no
  flip-flop.
* Hand-off views (`make handoff`), built for the base's sixth pass: GDS, LEF abstract with
  the L outline and the pin order of the integration notes (held by `make
  check_lef_pins`), Liberty models at slow, typical and fast, each written in
  a session of its own, netlists with and without supplies, SPEF and the SDC
  of each mode.
* The project's own checks, each seen to fail on a bad input: the four-state
  reset simulation, the floorplan and scan check, the SRAM-input check (which
  now passes through the hold repair's delay cells) and the scan shift simulation
  under sign-off's `faults` check, and the abstract's pin check and the ECO's
  macro-place check by hand on damaged copies, with `faults` entries that run
  when their databases exist. The feed-point list is held to the grid in CI and was seen
  to fail on an edited point.

Open (each in `signoff/pending` with its figure):

* The seventh pass (flow of 423a895) is not yet judged whole: on its final
  database sign-off's timing groups and twelve more (size, structure,
  crossings, placement, macros, grid, antenna, corners, power, sdc,
  constrained, exceptions) pass, and so do the project's clock, scan shift,
  floorplan and SRAM-input checks, and sign-off's equiv and rtl groups; the
  rest of the whole run (gatesim, routing, IR, DRC, LVS and the record
  groups)
  and its hand-off views are not run; the four-state reset check (`make
  xcheck`, on the RTL) passes
  (runs/seventh_pass.rst). The release figures above are still the sixth
  pass's.
* The ECO revision (runs/eco.rst), routed with the edit of b158968 on the
  sixth pass before the closure round: the base's setup, slew and clock-pin
  slew misses, and 480.7 fF on the output of channel A's window-closed
  register, whose new loads that edit reached over 662 um through fanout
  buffers only (pending ttes_eco:electrical). The edit now hangs those loads on
  a `sg13g2_buf_8` beside the register and reaches channel A's staging write
  register, 1.1 mm away across the SRAM row, through a second one midway
  (commit 25eddc5); on the sixth pass it placed 72 cells and moved none, but it
  was not routed or judged, and the ECO was not rerun on the closure or
  sizing round.
* The review's row S4 (windows loaded late when many change at once) is open.
  Schedules must keep the interface document's load rule: no more than
  `RX_WINDOWS` windows open at once, the window `RX_WINDOWS` + 2 places earlier
  in the list closed at least 4 x `RX_WINDOWS` + 16 cycles before a window
  opens, and a cluster cycle of at least 8 x `WINDOW_COUNT` cycles. A window
  loaded late sets `EVENT.window_late_load`.
* Channel A's logic is not gathered under its staging buffer (no region
  guides).

The flat-timing comparison of a hierarchy has nothing to compare on this flat
design and is not written.

## Building

The project needs the installed `signoff` command (the sign-off checks), which
is the only judge of sign-off: only its SIGNOFF PASS counts. It also needs
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout's
Python module and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs
Debian's `rumur`.

| command | what it does |
| --- | --- |
| `.ci/run` | the test command: model self-test, then `make ci` |
| `make ci` | testbench, coverage and mutants through sign-off, the four-state reset check, the flow through placement, the floorplan, SRAM-input and feed-point checks and `signoff --early`; about 15 minutes on 8 threads |
| `make gds` | the whole flow into `build/ttes/`: synthesis, floorplan, pins, macros, scan flip-flops, power grid, placement, scan stitching, clock tree, global and detailed route, repair on the routed design, fill, GDS; about 7 to 8 hours on 8 threads (fifth pass: clock stage 5 min, global route 28 min, detailed route 1 h 52 min; sixth pass: route repair about 3 h, most of it in its detailed routes and antenna rounds) |
| `make signoff` | both revisions to GDS (`make gds`, `make eco_gds`), their hand-off views, the whole sign-off run of `signoff/ttes.toml` and `signoff/ttes_eco.toml`, and the project's own checks on each routed database |
| `make eco`, `make eco_gds` | the late-frame drop revision into `build/eco/`: the patched RTL copy and its synthesis, the gate edit on the routed base, incremental route, fill, GDS |
| `make handoff` | hand-off views of both revisions into `build/handoff/base/` and `build/handoff/eco/` |
| `make check`, `make check_clock`, `make scan_shift` | floorplan and scan targets; clock skew, insertion and the window-closed leaves; scan shift simulation |
| `make xcheck` | four-state reset simulation in Icarus 13 |
| `make model`, `make cases` | Murphi models; reference-model case files |

`build/` is a work folder; every result is rebuilt from committed files.
