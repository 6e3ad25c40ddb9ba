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

**Neither revision of the current RTL is signed off yet.** The RTL was changed
after the seventh routed pass to mend four faults that failing bench cases
showed (redundancy decisions out of end order, a rate-constrained frame that
fits no gap between slots holding the queue, the core reset reaching the
register handshake as data, windows loaded late when as many open as close) and
to give the late-frame drop revision its three status flip-flops, with the
review of those repairs (doc/design_review.rst, rows D1 to D4 and S7 to S17).
The bench, coverage and mutants pass on the new RTL, and the Murphi models pass
with the new decision order. Its layout, the eighth pass (runs/eighth_pass.rst),
has passed the global route stage since the floorplan keeps the placer out of
the channels between the east SRAMs, where it had put the window bank's entries
and the route could not converge (commit 7ca583d: -1.63 ns setup after the
stage's repair, 0 overflow), and it has been routed and repaired (route repair:
-1.50 / -93.40 ns setup, +0.03 ns hold, 0 router violations, on the flow's
extraction). Its closure round (flow of commit 3362a7f) routed with 0 overflow and 0
router violations but read -1.24 / -52.29 ns setup on its own extraction, on
nets that its route took round the wires of all the others. The sizing round
(flow of commit abdcd28) routes such detoured nets on failing paths again with
the router's critical-net preference and resistance-aware mode, and reads
-0.09 / -0.24 ns setup and +0.02 ns hold on its own extraction (the flow's
extraction read about 0.3 ns worse than sign-off's on the seventh pass), with
five window-table data inputs at 0.61 to 0.64 ns of slew against 0.60 and one
clock leaf at fanout 11 (four antenna diodes) against 8. Its GDS was judged by
the whole sign-off run (`signoff run signoff/ttes.toml --record`,
runs/eighth_pass_signoff.txt; its figures now fill runs/signoff.csv): SIGNOFF
FAIL. Slack passes (setup +0.081 ns at slow, hold +0.017 ns at fast), as do
clocks, DRC, LVS, gate-level simulation, IR and 22 other groups; electrical
fails on the five SRAM data inputs (up to 0.6412 ns against 0.5952), and
faults on two of the project's own planted faults (one patch no longer applied
to the repaired register port and is rewritten; the other needs the hand-off
LEF, not yet built for this pass). Sign-off counts the diodes as
capacitance, not fanout. A limit round (`make close_limits`, commit
9ca1284) now sizes those drivers, and routed it leaves no pin over its slew
or load limit on the flow's extraction (-0.09 ns setup, +0.02 ns hold); its
GDS and sign-off have not been run. The ECO on the sizing round reads -1.01 ns setup on the
flow's extraction (the new status bits' read path); its sign-off run had not
ended. The picture and the layout figures below are those of the seventh
pass.

The seventh pass, the RTL of commit 65c0d26 built by the flow of commit
423a895, read SIGNOFF PASS in both revisions (`signoff run
signoff/ttes.toml --record` and `signoff run signoff/ttes_eco.toml
--record`, runs/seventh_pass_signoff.txt, runs/eco_signoff.txt; the
figures that they wrote to runs/signoff.csv are those of commit 0b331e7), and both passed sign-off's release bars
(runs/release_signoff.txt). It is kept as the record of what the flow
closes; its RTL is no longer the current one. The flow of that pass is
unchanged; the ECO's gate edit (`eco/late_drop_edit.tcl`) now also adds the
three flip-flops and has not yet run on a routed base. The ECO scripts at
commit ffa1c7b are those that the seventh pass's ECO ran.

## Release 1.0

The 1.0 release's README is that of commit 798c521: both revisions of the
sixth routed pass (flow of b158968) to GDS, judged whole and handed off,
neither signed off (setup -2.149 ns on the base, -2.3625 ns on the ECO,
with slew, capacitance and clock-pin slew misses). The two revisions of
this README replace it.

## Targets and results

Layout figures come from the seventh pass's whole sign-off run (RTL of
65c0d26, flow of 423a895, `signoff run signoff/ttes.toml --record`), unless
the row names another run; that RTL is not the current one, so "met" there
is met on the seventh pass only. Bench and synthesis figures are of the current
RTL. "CI" is `.ci/run`. Records of the runs are in [runs/](runs/).

| target | required | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock, setup at slow 1.08 V 125 C | 8.70 ns, 0.26 ns uncertainty, 5% OCV | +0.258 ns (worst: `u_rx_staging_c` read data to the host output word) | seventh pass | met on the seventh pass |
| hold, every corner | 0.05 ns uncertainty | +0.116 ns slow, +0.091 ns typical, +0.0149 ns fast, both modes | seventh pass, timing groups (runs/seventh_pass.rst) | met on the seventh pass |
| register-port clock and crossings | 40 ns, asynchronous | crossings, constraints and exceptions pass in both modes | seventh pass | met on the seventh pass |
| receive throughput | at least 3678 Mb/s per channel | 3678.2 Mb/s | bench `workload` on the current RTL, CI | met in RTL simulation |
| transmit latency, slot to first word | at most 6 cycles, spread 0 | 5 cycles, spread 0 | bench `workload` on the current RTL, CI | met in RTL simulation |
| utilization at RTL freeze | 52% | 51.9% on the L-shaped core of the 2645 x 1890 um die (die 4.999 mm2) at freeze; 54.1% for the current RTL on the same outline | seventh pass goals; eighth pass placement | met at freeze; the outline stays as fixed then |
| global route | no overflow | 0 overflow | seventh pass | met on the seventh pass |
| size | about 32,000 cells (ceiling 64,000) | 62,191 synthesized cells at `RX_WINDOWS` 8 (57,404 on the seventh pass) | eighth pass synthesis | above the estimate, within the ceiling |
| static IR drop | 3% per rail | 0.324% VDD, 0.259% VSS, fed only at the assumed strap crossings (599 VDD and 595 VSS points); power 94.9 mW at typical | seventh pass | met on the seventh pass |
| gate-level simulation | every run, 4 starts, both netlists | 16 of 16 items pass | seventh pass | met on the seventh pass |
| RTL check, equivalence | the final netlist matches the RTL; proved | pass | seventh pass | met on the seventh pass |
| DRC (kit's deck) | clean | 0 markers of 862 rules; SRAMs as black boxes, density not checked | seventh pass | met on the seventh pass |
| LVS, routing check and extraction | clean | 0 opens, 0 shorts; every net wired and extracted | seventh pass | met on the seventh pass |
| antennas, router check | clean | pass | seventh pass | met on the seventh pass |
| slew, capacitance, fanout | Liberty limits, 300 fF, 8 | no pin over any limit; worst SRAM output 54.83 fF at slow | seventh pass | met on the seventh pass |
| clock-pin slew | 150 ps at typical | 90.105 ps, 0 of 9,323 pins over | seventh pass | met on the seventh pass |
| port-register skew | within 0.5 ns of the mean | 0.223 ns | seventh pass | met on the seventh pass |
| clock insertion and skew | own bound: registers within 0.30 ns of the mean; SRAMs about 0.3 ns early | mean 1.757 ns at slow, registers 1.517 to 1.975 ns; SRAMs 0.209 to 0.389 ns early, 0.298 ns on average | seventh pass, `make check_clock` on its final database | met on the seventh pass |
| late-frame drop ECO | at most 300 cells added or moved, frozen ports, pins, outline and tree; the base's targets | 75 cells added or moved (sign-off's count), 0 changes to ports, pins, pin order, outline and tree; setup +0.2536 ns, hold +0.115 / +0.091 / +0.0195 ns; no slew, load or fanout miss; clock-pin slew 90.105 ps; DRC, LVS, gatesim, IR (0.324%) pass; macro places, clock and scan shift checks pass | ECO on the seventh pass, `signoff run signoff/ttes_eco.toml --record` (runs/eco.rst, runs/eco_signoff.txt), an edit that added no flip-flop | met on the seventh pass; the edit with the three flip-flops not yet run |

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
* All 64 gate-level runs (eight runs, four starts, both netlists) pass on the
  routed netlists from the first pass on (sign-off's gatesim, seventh pass),
  since the bench judges outputs only after reset.
* Scan: eight chains stitched by location, seven on `clk_core` and one on
  `clk_reg`; the scan shift simulation (`make scan_shift`) flushes every chain
  of the routed netlist at 25 MHz.
* Clock tree with a buffer every 400 um, clock gates copied beside their
  registers and their groups split where they straddle an SRAM, far leaves
  moved or split, tree buffers copied down to 8 loads, trunk nets at double
  spacing on Metal3 to Metal5, the SRAM branch about 0.3 ns early, and free
  leaves beside each window-closed register (doc/floorplan.rst, Clock trees;
  `make check_clock` passes on the seventh pass's final database).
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
  preference and resistance-aware mode), fill without decap cells, and the GDS with pins on the label
  layer. The seventh pass of this flow reads SIGNOFF PASS (above), on the
  RTL before the repairs.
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
  300-cell goal. The edit has not yet run on a routed base of the current RTL.
* Hand-off views (`make handoff`), built for the base's seventh pass: GDS, LEF abstract with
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

Open (each in `signoff/pending` with its figure):

* The current RTL is not laid out and signed off (`eighth-pass`). The
  repairs raised the utilization of the locked outline from 51.9% to 54.1%.
  Three attempts at the global route stage with the placer free to fill the
  channels between the east SRAMs did not converge (the repair inside the
  router's incremental mode stopped on its congestion error; outside it, the
  full route after the repair left 3 congested cells after 30 iterations, and
  had not converged after 50); a placement density of 0.55 was tried and
  stopped. With those channels blocked for placement outside a pin band, the
  stage passes (-1.63 / -150.28 ns setup on the routed estimate, hold -0.49 ns
  left to the route repair; runs/eighth_pass.rst, East channels blocked).
  Detailed route (0 violations, -3.93 ns) and route repair (-1.50 / -93.40
  ns, hold +0.03 ns) followed; the closure round removed the setup repair's
  buffer chains (206) and read -1.24 / -52.29 ns routed; the sizing round,
  which routes the detoured nets on failing paths again (19 nets), reads
  -0.09 / -0.24 ns setup and +0.02 ns hold on the flow's extraction; its
  whole sign-off run passes slack (+0.081 ns setup, +0.017 ns hold) and 25
  other groups and fails electrical on five SRAM data inputs over their slew
  limit (runs/eighth_pass.rst, Sign-off of the sizing round). Still to
  finish: the limit round that sizes their drivers (commit 9ca1284) and the
  GDS and whole sign-off after it, the ECO on that base (on the sizing round
  it read -1.01 ns setup, worst on the new status bits' read path), its
  sign-off run, the hand-off views and the project's checks on both routed
  databases.
* The window loader's rate is a limit that the requirements do not name
  (review row S8): a schedule must open no more than `RX_WINDOWS` windows
  within 16 x `RX_WINDOWS` cycles (1.11 us at 8). That rule is sufficient, not
  necessary; windows shorter than about a microsecond in groups of eight can
  miss it.

Not run: `make signoff` as one command, on either RTL. For the seventh pass
its parts were run one by one on the same files: the flow from an empty build
folder (`make gds`, stage by stage at the thread counts named under
Building), the ECO (`make eco_gds ECO_THREADS=6` on a copy of the base's final
database), both whole sign-off runs, the hand-off views and the project's
checks, and the release bars (`signoff run --release`) passed on both
revisions (runs/release_signoff.txt). The whole recipe takes about ten hours
from an empty build folder.

Weaknesses that fail no check, listed so that they are not lost:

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
  stop on a pessimistic figure (runs/seventh_pass.rst, the table "Stage by stage against sign-off").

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
| `make gds` | the whole flow into `build/ttes/`: synthesis, floorplan, pins, macros, scan flip-flops, power grid, placement, scan stitching, clock tree, global and detailed route, repair on the routed design (route repair, closure, sizing and limit rounds), fill, GDS; about 7 hours (seventh pass: synthesis to clock tree 19 min and global route 15 min at `THREADS=8`; at `THREADS=12` detailed route 1 h 20 min, route repair 1 h 30 min, closure round 2 h, sizing round 45 min, GDS 6 min; the detailed route gave the same figures at 8 and 12 threads) |
| `make signoff` | both revisions to GDS (`make gds`, `make eco_gds`), their hand-off views, the whole sign-off run of `signoff/ttes.toml` and `signoff/ttes_eco.toml`, and the project's own checks on each routed database; after the flow, about 1 h 30 min for each whole run and 1 h 10 min for the ECO |
| `make eco`, `make eco_gds` | the late-frame drop revision into `build/eco/`: the patched RTL copy and its synthesis, the gate edit on the routed base, incremental route, fill, GDS |
| `make handoff` | hand-off views of both revisions into `build/handoff/base/` and `build/handoff/eco/` |
| `make check`, `make check_clock`, `make scan_shift` | floorplan and scan targets; clock skew, insertion and the window-closed leaves; scan shift simulation |
| `make xcheck` | four-state reset simulation in Icarus 13 |
| `make model`, `make cases` | Murphi models; reference-model case files |

`build/` is a work folder; every result is rebuilt from committed files.
