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

**Both revisions of the current RTL read SIGNOFF PASS in one `make
signoff`**, on the eighth routed pass with its clock round: the RTL of commit
ad595fb (the repairs of four faults that failing bench cases showed on the
seventh pass, and the late-frame drop revision's three status flip-flops;
doc/design_review.rst, rows D1 to D4 and S7 to S17), built by the flow of
commit f76e15a (`make gds`: the route repair, closure, sizing, limit and
clock rounds on the routed design), and its ECO by the gate edit of commit
e19be5c (`make eco_gds`). The run is `make signoff SIGNOFF_FLAGS="--record -j
12"`: both whole sign-off runs, recorded in runs/signoff.csv, and the
project's own checks on both routed databases, all passing
(runs/eighth_make_signoff.txt); the figures below come from it. Both revisions
also pass sign-off's release bars (`signoff run --release`,
runs/eighth_release_signoff.txt); the ECO's first release run, started before
its figures were recorded, had failed the record check alone (95 ECO cells
against the 97 of the ECO on the limit round), and its second, on the
recorded figures, passes. Nothing is pending. The record of the pass is
runs/eighth_pass.rst.

Those whole sign-off runs, and the gate-level figures below, were made with
the bench before cases E17 and T11 (runs/bench_faults.rst). The two cases pass
on the RTL of both revisions (bench, coverage and mutants of the base, and the
revision's bench) and at gate level on both synthesized netlists; they have
not run on the routed netlists, whose databases were not rebuilt for them.

The seventh pass, the RTL of commit 65c0d26 built by the flow of commit
423a895, read SIGNOFF PASS in both revisions and passed sign-off's release
bars (runs/seventh_pass_signoff.txt, runs/eco_signoff.txt,
runs/release_signoff.txt; its figures in runs/signoff.csv are those of commit
0b331e7). The ECO scripts at commit ffa1c7b are those that the seventh pass's
ECO ran.

## Release 1.0

The 1.0 release's README is that of commit 798c521: both revisions of the
sixth routed pass (flow of b158968) to GDS, judged whole and handed off,
neither signed off (setup -2.149 ns on the base, -2.3625 ns on the ECO,
with slew, capacitance and clock-pin slew misses). The two revisions of
this README replace it.

## Targets and results

Layout figures come from the eighth pass's whole sign-off runs after its
clock round (RTL of ad595fb, flow of f76e15a, ECO edit of e19be5c; `make
signoff SIGNOFF_FLAGS="--record -j 12"`), unless the row names another run. Bench and synthesis figures are of the current RTL. "CI" is `.ci/run`.
Records of the runs are in [runs/](runs/).

| target | required | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock, setup at slow 1.08 V 125 C | 8.70 ns, 0.26 ns uncertainty, 5% OCV | +0.081 ns (worst: channel A's `time_base` copy to its `window_open` register) | `signoff run signoff/ttes.toml --record -j 12` in `make signoff` | met |
| hold, every corner | 0.05 ns uncertainty | +0.070 ns slow, +0.054 ns typical, +0.0163 ns fast, both modes | same run, timing groups | met |
| register-port clock and crossings | 40 ns, asynchronous | crossings, constraints and exceptions pass in both modes | same run | met |
| receive throughput | at least 3678 Mb/s per channel | 3678.2 Mb/s | bench `workload`, CI and sign-off | met in RTL simulation |
| transmit latency, slot to first word | at most 6 cycles, spread 0 | 5 cycles, spread 0 | bench `workload`, CI and sign-off | met in RTL simulation |
| utilization at RTL freeze | 52% | 51.9% on the L-shaped core of the 2645 x 1890 um die (die 4.999 mm2) at freeze; 54.1% for the current RTL on the same outline at placement, 52.6% of the core by sign-off's count after routing | seventh pass goals; eighth pass | met at freeze; the outline stays as fixed then |
| global route | no overflow | 0 overflow | eighth pass, global route stage (runs/eighth_pass.rst) | met |
| size | about 32,000 cells (ceiling 64,000) | 62,183 synthesized cells at `RX_WINDOWS` 8 | sign-off's size group | above the estimate, within the ceiling |
| static IR drop | 3% per rail | 0.251% VDD, 0.240% VSS, fed only at the assumed strap crossings (599 VDD and 595 VSS points); power 92.09 mW at typical | same run | met |
| gate-level simulation | every run, 4 starts, both netlists | 16 of 16 items pass (18 of 18 on the ECO), with the bench before cases E17 and T11; with them, every run passes on the synthesized netlists (8 of 8, 9 of 9 on the ECO) and the routed netlists were not run (runs/bench_faults.rst) | both runs; `signoff run ... --only gatesim` | met before E17 and T11; routed netlists not run with them |
| RTL check, equivalence | the final netlist matches the RTL; proved | pass | both runs | met |
| DRC (kit's deck) | clean | 0 markers; 862 KLayout rules ran in the whole run, 590 in the release run; SRAMs as black boxes, density not checked | both runs | met |
| LVS, routing check and extraction | clean | 0 opens, 0 shorts; every net wired and extracted | both runs | met |
| antennas, router check | clean | pass | both runs | met |
| slew, capacitance, fanout | Liberty limits, 300 fF, 8 | no pin over any limit; worst SRAM input slew 0.5346 ns of 0.5952, worst SRAM output 54.71 fF of 64 at slow | both runs | met |
| clock-pin slew | 150 ps at typical | 147.36 ps, 0 of 10,002 pins over | same run | met |
| port-register skew | within 0.5 ns of the mean | 0.137 ns | same run | met |
| clock insertion and skew | own bound: registers within 0.30 ns of the mean; SRAMs about 0.3 ns early | mean 1.861 ns at slow, registers 1.613 to 2.133 ns (0.272 ns after the mean, 0.248 ns before it); SRAMs 0.233 to 0.435 ns early, 0.323 ns on average | `make check_clock` on both final databases, in `make signoff` | met |
| late-frame drop ECO | at most 300 cells added or moved, frozen ports, pins, outline and tree; the base's targets | 95 cells added or moved (sign-off's count; the edit adds 92 and moves none), three new scan flip-flops on leaves beside the window-closed registers, 0 changes to ports, pins, pin order, outline and tree; setup +0.081 ns, hold +0.070 / +0.054 / +0.0093 ns; no slew, load or fanout miss; DRC, LVS, gatesim, IR (0.251%) pass; power 92.12 mW; clock skew, macro places, scan shift and late-term leaf checks pass | `signoff run signoff/ttes_eco.toml --record -j 12` in `make signoff` | met |

## What is closed and what is open

The figures of the sixth pass and of the 1.0 release are kept in
runs/sixth_pass.rst and runs/eco.rst; the clock, route repair and closure
changes that took the base from there to sign-off are in
runs/seventh_pass.rst.

Closed:

* Specification, interface, integration notes, floorplan and the design review
  table (`doc/`), with the RTL freeze at 7d4a3bd and its later changes in the
  specification (section RTL freeze).
* Murphi models of redundancy management (`make model`), the pipeline model
  with the new decision order (6,303,782 states, 196 s, no error; it runs with
  one link row read in all, since two took it past five minutes), the Python
  reference model and the case files it writes.
* RTL of every unit at full size, `RX_WINDOWS` 8 from the first synthesis
  count, with the repairs of rows D1 to D4 and S7, S16 of the design review.
* Self-checking testbench of eight runs, with a case for each repair that fails
  on the seventh pass's RTL (E13 to E15, T9, T10, W9, W10), except C8 and C9 on
  the register-port reset, which a two-state simulation cannot fail on the old
  structure (`make check_reset_view` holds that structure instead, and fails
  on a planted path); mutants (26 of 30, 17 of 20) and coverage (100% of lines
  and branches) in CI. Seven mutants survive: two act only with a
  cycle-length exponent below the specified 13 to 30, one only on a last
  receive word with no byte enabled, which the interface forbids, two change
  no port in any run (a register loaded only in idle cycles, and a valid flag
  that the first clock edge in reset clears), and two in the register port's
  reset handling: the acknowledge edge detector's previous value held at 0,
  which the core-ready synchronizer's two cycles after a register-port reset
  hide, and the core-reset view's second stage without reset, which makes the
  port see a core reset a cycle later and for which no case was found.
  Outside sign-off's sample, case E17 fails with any of the three decision
  order registers never loaded, and case T11 with the rate-constrained start
  taking the line as free only once local time is past the end of its line
  time, each fault planted alone in a scratch copy (runs/bench_faults.rst).
  A fault of the same kind still passes every case: the slot match made strict
  (`time_base > slot_time`), which sends a slot frame a cycle late only when
  a slot time equals the local time of a cycle exactly; no case picks such a
  slot time.
* All 64 gate-level runs (eight runs, four starts, both netlists) pass on the
  routed netlists from the first pass on (sign-off's gatesim, seventh pass),
  since the bench judges outputs only after reset; with cases E17 and T11 they
  have run on the synthesized netlists only.
* Scan: eight chains stitched by location, seven on `clk_core` and one on
  `clk_reg`; the scan shift simulation (`make scan_shift`) flushes every chain
  of the routed netlist at 25 MHz.
* Clock tree with a buffer every 400 um, clock gates copied beside their
  registers and their groups split where they straddle an SRAM, far leaves
  moved or split, tree buffers copied down to 8 loads, trunk nets at double
  spacing on Metal3 to Metal5, the SRAM branch about 0.3 ns early, and free
  leaves beside each window-closed register (doc/floorplan.rst, Clock trees),
  and a clock round on the routed design (`make close_clock`): late clock
  groups' gates or leaves moved to earlier nets of the ungated tree, in
  passes, each routed and extracted before the next. `make check_clock`
  passes on both final databases of the eighth pass.
* Global route without overflow, detailed route on Metal1 to Metal5 with no
  router violation, antenna repair, a route repair stage on the extracted
  database that routes globally in full after its repair and stops on any net
  without a wire, a closure round on the routed database (`make close`:
  buffers beside weak drivers of nets routed round an SRAM, the setup repair's
  buffer chains removed, sizing and hold repair with unchanged cells locked,
  the changed nets routed again), a sizing round after it (`make
  close_size`: sizing and pin swaps on the extraction, drivers near their
  load limit on the extraction one size up, SRAM outputs near theirs
  buffered, and nets on failing paths routed at over 1.5 times their
  half-perimeter routed again with the global router's critical-net
  preference and resistance-aware mode), a limit round (`make close_limits`:
  drivers of nets with a pin over its slew limit, and of SRAM inputs from 95%
  of theirs, one size up), the clock round (above), fill without decap cells,
  and the GDS with pins on the label layer. The eighth pass of this flow reads
  SIGNOFF PASS in both revisions in one `make signoff` (above).
* Sign-off configuration: crossings of the register handshake and both resets,
  scan as inserted, the drop analysis fed only at the assumed chip strap
  crossings (integration notes).
* The late-frame drop revision's sources: the RTL patch
  (`eco/late_drop_rtl.patch`, which now adds the three status flip-flops,
  `EVENT[10:8]`, that the base does not store), its bench patch with the drop
  cases (`eco/late_drop_bench.patch`; its run `late_drop` is now in the
  revision's bench configuration, `design_eco.json`, and all nine runs pass on
  the patched RTL), a hand-written gate edit (`make eco`) that now also adds
  the three scan flip-flops on the clock leaves beside each channel's
  window-closed register and after it in its scan chain, and its own sign-off
  configuration (`signoff/ttes_eco.toml`) with the frozen ports, pins, outline
  and clock tree (the three new sinks excepted, with the reason) and the
  300-cell goal. On the eighth pass it reads SIGNOFF PASS (95 cells).
* Hand-off views (`make handoff`), built for both revisions of the eighth pass: GDS, LEF abstract with
  the L outline and the pin order of the integration notes (held by `make
  check_lef_pins`), Liberty models at slow, typical and fast, each written in
  a session of its own, netlists with and without supplies, SPEF and the SDC
  of each mode.
* The project's own checks, each seen to fail on a bad input: the four-state
  reset simulation, the floorplan and scan check, the SRAM-input check (which
  now passes through the hold repair's delay cells) and the scan shift simulation
  under sign-off's `faults` check, the reset-view check (`make
  check_reset_view`, fault `reset_view_as_data`), and the abstract's pin check and the ECO's
  macro-place check by hand on damaged copies, with `faults` entries that run
  when their databases exist. The feed-point list is held to the grid in CI and was seen
  to fail on an edited point.

Open (`signoff/pending` is empty):

* The window loader's rate is a limit that the requirements do not name
  (review row S8): a schedule must open no more than `RX_WINDOWS` windows
  within 16 x `RX_WINDOWS` cycles (1.11 us at 8). That rule is sufficient, not
  necessary; windows shorter than about a microsecond in groups of eight can
  miss it.

Not run: the whole recipe from an empty build folder as one command (about
eleven hours). The flow's stages before the clock round were built in earlier
sessions by the same scripts, whose content stamps `make signoff` found
unchanged; it ran the clock round's successors, the ECO, the hand-off views,
both sign-off runs and the project's checks.

Weaknesses that fail no check, listed so that they are not lost:

* Frames of three or four words back to back on all three channels take every
  window-table slot with link row reads, so a redundancy decision can wait
  until they stop (571 cycles after the copy's last word in trains of 150
  four-word frames, runs/receive_probes.rst). The interface and specification
  state it. The receive pipeline's bound of 24 cycles from a frame's last word
  to its descriptor holds only without such a storm.

* Channel A's logic is spread along the west strip and the south instead of
  under its staging buffer, and the transmit buffers stand away from the host
  input and the transmit ports (doc/floorplan.rst); no region guides are
  built. On the seventh pass's final database 1 of 691 worst paths (200 per
  path group, the flow's extraction) passes through a transmit buffer and 44
  through channel A, none among the worst five, and setup is met, so the
  macros were left in place (runs/seventh_pass.rst, Floorplan against the
  data flow, measured).
* The flow's own extraction reads about 0.3 ns worse than sign-off's on the
  final database (-0.04 ns against +0.258 ns), so the flow's closing rounds
  stop on a pessimistic figure (runs/seventh_pass.rst, the table "Stage by stage against sign-off");
  on the eighth pass -0.09 ns against +0.081 ns.
* The clock round estimates a move's wire at 0.3 ps an um and leaves out the
  load it adds to its new net. Moves of over about 250 um to other branches
  came out up to 0.3 ns later than estimated in a stopped start, so its later
  passes reach only 200 um (runs/eighth_pass.rst, Clock round in the chain);
  the latest register is 0.028 ns inside the bound.
* `flow/close_clock.tcl` defines its helper procedures twice, identically;
  removing the copy reruns the stage and all after it, and was left for a
  pass that reruns them anyway.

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
| `make gds` | the whole flow into `build/ttes/`: synthesis, floorplan, pins, macros, scan flip-flops, power grid, placement, scan stitching, clock tree, global and detailed route, repair on the routed design (route repair, closure, sizing, limit and clock rounds), fill, GDS; about 8 hours (seventh pass: synthesis to clock tree 19 min and global route 15 min at `THREADS=8`; at `THREADS=12` detailed route 1 h 20 min, route repair 1 h 30 min, closure round 2 h, sizing round 45 min, GDS 6 min; eighth pass: clock round 51 min at `THREADS=12`; the detailed route gave the same figures at 8 and 12 threads) |
| `make signoff` | both revisions to GDS (`make gds`, `make eco_gds`), their hand-off views, the whole sign-off run of `signoff/ttes.toml` and `signoff/ttes_eco.toml` (options in `SIGNOFF_FLAGS`, such as `--record -j 12`), and the project's own checks on each routed database; after the flow, 3 h 20 min on the eighth pass with `ECO_THREADS=12` and `-j 12` (ECO 45 min, each whole run about 70 min, most of it in drc) |
| `make eco`, `make eco_gds` | the late-frame drop revision into `build/eco/`: the patched RTL copy and its synthesis, the gate edit on the routed base, incremental route, fill, GDS |
| `make handoff` | hand-off views of both revisions into `build/handoff/base/` and `build/handoff/eco/` |
| `make check`, `make check_clock`, `make scan_shift` | floorplan and scan targets; clock skew, insertion and the window-closed leaves; scan shift simulation |
| `make xcheck` | four-state reset simulation in Icarus 13 |
| `make model`, `make cases` | Murphi models; reference-model case files |

`build/` is a work folder; every result is rebuilt from committed files.
