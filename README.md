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

The design is **not signed off**, and neither revision is. The table below
holds the fifth routed pass (RTL of 65c0d26, flow of 8d81b17), judged whole by
`signoff run signoff/ttes.toml` with the verdict SIGNOFF OPEN (runs/signoff.csv,
runs/fifth_pass.rst). Against the fourth pass it has no open clock net and no
clock fanout miss, and the kit's DRC deck passes; it misses setup by 4.946 ns,
hold by 0.203 ns at fast, slew, capacitance and clock-pin slew, and 783 nets
that its route repair stage made have no wire (open in LVS, routing and
extraction). Both causes were found in this pass and are fixed in the flow of
the commits after it, not yet judged by a routed pass:

* The route repair stage left the nets it made without guides, and routed the
  nets it changed along their old, detoured guides; it now routes globally in
  full after its repair, judges that route by the router's congestion warning
  as well as its report, and stops on any net without a wire
  (flow/route_renew.tcl).
* Three SRAMs stand in one row across the die, and Metal2 and Metal4 are
  blocked over an SRAM, so north-south nets detoured by up to 8.7 mm through
  two 130 um channels. The floorplan now widens both channels to about 230 um,
  which took the global route stage from -4.40 to -0.92 ns (floorplan trials in
  runs/fifth_pass.rst). A sixth pass on it read -2.81 ns after detailed route,
  against -7.03 ns in the fifth pass, and was in its route repair stage when
  this was written (runs/sixth_pass.rst).

The late-frame drop ECO was being routed on the fifth pass's database (runs/eco.rst). The
misses are listed below and in `signoff/pending`.

## Targets and results

Figures come from the RTL of commit 65c0d26 (the frozen RTL with two changes
after the freeze) and the flow of commit 8d81b17, built by `make gds` and
judged by `signoff run signoff/ttes.toml` (fifth routed pass), unless the row
names another run. "CI" is `.ci/run`. Records of the runs are in
[runs/](runs/).

| target | required | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock, setup at slow 1.08 V 125 C | 8.70 ns, 0.26 ns uncertainty, 5% OCV | -4.946 ns routed (87 of 19,256 endpoints, -42.24 ns); -0.92 ns at global route on the widened floorplan | fifth pass; floorplan trial | open |
| hold, every corner | 0.05 ns uncertainty | met at slow; -0.131 ns at typical (3 endpoints), -0.203 ns at fast (6 endpoints) | fifth pass | open |
| register-port clock and crossings | 40 ns, asynchronous | crossings, constraints and exceptions pass in both modes | fifth pass | met |
| receive throughput | at least 3678 Mb/s per channel | 3678.2 Mb/s | bench `workload`, CI | met in RTL simulation |
| transmit latency, slot to first word | at most 6 cycles, spread 0 | 5 cycles, spread 0 | bench `workload`, CI | met in RTL simulation |
| utilization at RTL freeze | 52% | 51.9% on the L-shaped core of the 2645 x 1890 um die | CI | met |
| global route | no overflow | 0 overflow | fifth pass | met |
| size | about 32,000 cells (ceiling 64,000) | 57,404 synthesized cells at `RX_WINDOWS` 8 | fifth pass | above the estimate, within the ceiling |
| static IR drop | 3% per rail | passes, fed only at the assumed strap crossings (595 VSS and 599 VDD points); power 88.8 mW | fifth pass | met |
| gate-level simulation | every run, 4 starts, both netlists | 16 of 16 items pass | fifth pass | met |
| RTL check, equivalence | the final netlist matches the RTL; proved | pass | fifth pass | met |
| DRC (kit's deck) | clean | clean | fifth pass | met |
| clock insertion and skew | own bound: registers within 0.30 ns of the mean; SRAMs about 0.3 ns early | mean 1.782 ns at slow, registers 1.477 to 2.444 ns; SRAMs from 0.106 ns late to 0.359 ns early (`make check_clock` on the routed database) | fifth pass | open |
| port-register skew | within 0.5 ns of the mean | all port registers within it | fifth pass | met |
| clock-pin slew | 150 ps at typical | up to 642.55 ps on 116 of 9,323 pins, on leaves routed round SRAMs | fifth pass | open |
| slew, capacitance, fanout | Liberty limits, 300 fF, 8 | 48 pins over slew, 35 over 300 fF; fanout met | fifth pass | open |
| LVS, routing check and extraction | clean | 783 open nets, each one that the route repair made and left without a wire; no open clock net and no spacing or minimum-area marker | fifth pass | open |
| antennas, router check | clean | pass | fifth pass | met |
| late-frame drop ECO | at most 300 cells added or moved, frozen macros, pins and tree | 67 added, 0 moved on the fifth pass's database; its detailed route reaches 0 violations, and its run through the antenna rounds and diode splits was not finished when this was written (runs/eco.rst) | ECO run | open |

## What is closed and what is open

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
  first and third routed netlists, since the bench judges outputs only after
  reset.
* Scan: eight chains stitched by location, seven on `clk_core` and one on
  `clk_reg`; the scan shift simulation (`make scan_shift`) flushes every chain
  of the routed netlist at 25 MHz.
* Clock tree with a buffer every 800 um, clock gates copied beside their
  registers, tree buffers copied down to 8 loads, trunk nets at double spacing
  on Metal3 to Metal5, the SRAM branch about 0.3 ns early, and free leaves
  beside each window-closed register (doc/floorplan.rst, Clock trees;
  `make check_clock`, which passes on the fifth pass's clock stage).
* Global route without overflow, detailed route on Metal1 to Metal5 with no
  router violation, antenna repair, fill without decap cells, and the GDS with
  pins on the label layer.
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
* Hand-off views (`make handoff`), built for the base's fifth pass: GDS, LEF abstract with
  the L outline and the pin order of the integration notes (held by `make
  check_lef_pins`), Liberty models at slow, typical and fast, each written in
  a session of its own, netlists with and without supplies, SPEF and the SDC
  of each mode.
* The project's own checks, each seen to fail on a bad input: the four-state
  reset simulation, the floorplan and scan check and the scan shift simulation
  under sign-off's `faults` check, and the abstract's pin check and the ECO's
  macro-place check by hand on damaged copies, with `faults` entries that run
  when their databases exist. The feed-point list is held to the grid in CI and was seen
  to fail on an edited point.

Open (each in `signoff/pending` with its figure):

* Routed setup, hold, slew, capacitance and clock-pin slew (fifth pass:
  -4.946 ns setup, -0.203 ns hold at fast, 48 slew and 35 capacitance pins,
  642.55 ps clock-pin slew). The worst paths cross the row of SRAMs at
  y = 635 to 860 um, whose channels the floorplan now widens from 130 to
  about 230 um (-0.92 ns at global route against -4.40 ns; two other places
  for `u_rc_table` made it worse). Its routed pass is not yet judged.
* 783 nets without a wire in the fifth pass (LVS, routing, extraction): the
  route repair stage's fault, fixed in the flow (flow/route_renew.tcl) and not
  yet judged by a routed pass. The global route stage's own incremental
  reroute still counts congestion from a report that mode never writes
  (pending global-route-count). Its earlier rehearsal on the fourth pass
  (-0.68 ns) ran the same stage and left 539 nets without a wire, so that
  figure does not stand.
* The clock's own bound (registers within 0.30 ns of the mean after routing):
  1.477 to 2.444 ns at slow in the fifth pass, on leaves routed round SRAMs.
  Splitting such leaves at the clock stage cut the detoured clock nets from
  40 to 8 at global route (experiment B in runs/fourth_pass.rst), not in the
  committed flow.
* The ECO revision's sign-off run and hand-off views (runs/eco.rst).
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
| `make gds` | the whole flow into `build/ttes/`: synthesis, floorplan, pins, macros, scan flip-flops, power grid, placement, scan stitching, clock tree, global and detailed route, repair on the routed design, fill, GDS; about 5 to 6 hours on 8 threads (fifth pass: clock stage 5 min, global route 28 min, detailed route 1 h 52 min) |
| `make signoff` | both revisions to GDS (`make gds`, `make eco_gds`), their hand-off views, the whole sign-off run of `signoff/ttes.toml` and `signoff/ttes_eco.toml`, and the project's own checks on each routed database |
| `make eco`, `make eco_gds` | the late-frame drop revision into `build/eco/`: the patched RTL copy and its synthesis, the gate edit on the routed base, incremental route, fill, GDS |
| `make handoff` | hand-off views of both revisions into `build/handoff/base/` and `build/handoff/eco/` |
| `make check`, `make check_clock`, `make scan_shift` | floorplan and scan targets; clock skew, insertion and the window-closed leaves; scan shift simulation |
| `make xcheck` | four-state reset simulation in Icarus 13 |
| `make model`, `make cases` | Murphi models; reference-model case files |

`build/` is a work folder; every result is rebuilt from committed files.
