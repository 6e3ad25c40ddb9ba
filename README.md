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

Both revisions are **signed off**. The base's whole sign-off run (`signoff run
signoff/ttes.toml --record`, runs/seventh_pass_signoff.txt, runs/signoff.csv)
reads SIGNOFF PASS, 30 groups passed and four not applicable (frozen,
rebuilt, levels, record). It is the seventh routed pass: the RTL of commit
65c0d26 (the frozen RTL with its two later changes) built to GDS by the flow
of commit 423a895 (`make gds`), which the later commits up to this README's
keep unchanged (they add records only), judged by `signoff run` version
1.6d. Setup +0.258 ns at slow, hold +0.0149 ns at fast, no pin over a slew,
load or fanout limit, clock-pin slew at most 90.105 ps at typical, DRC, LVS,
routing, extraction, antennas, IR drop, gate-level simulation, equivalence
and the bench with its mutants and coverage all pass (runs/seventh_pass.rst).
The project's own checks pass on its final database as well: clock skew and
the window-closed leaves (`make check_clock`), scan shift, floorplan and
SRAM inputs, and the four-state reset check on the RTL. Both revisions also pass
sign-off's release bars (`signoff run --release`, runs/release_signoff.txt).

The late-frame drop revision (the ECO: `eco/late_drop_rtl.patch` and its
gate edit, `make eco_gds`) is routed on that base's final database, and its
whole sign-off run (`signoff run signoff/ttes_eco.toml --record`,
runs/eco_signoff.txt, runs/signoff.csv) reads SIGNOFF PASS as well, 31
groups passed: 75 cells added or moved (at most 300), ports, pins, pin
order, outline and clock tree unchanged, setup +0.2536 ns, hold +0.0195 ns,
no pin over a limit (runs/eco.rst, Run on the seventh pass). Its project
checks (macro places, clock, scan shift) pass, and both revisions' hand-off
views were written (`make handoff_views` for each, the two steps of `make
handoff`), each abstract passing its pin check. What is still open is listed below.

## Release 1.0

The 1.0 release's README is that of commit 798c521: both revisions of the
sixth routed pass (flow of b158968) to GDS, judged whole and handed off,
neither signed off (setup -2.149 ns on the base, -2.3625 ns on the ECO,
with slew, capacitance and clock-pin slew misses). The two revisions of
this README replace it.

## Targets and results

Figures come from the seventh pass's whole sign-off run (RTL of 65c0d26,
flow of 423a895, `signoff run signoff/ttes.toml --record`), unless the row
names another run. "CI" is `.ci/run`. Records of the runs are in
[runs/](runs/).

| target | required | measured | run | state |
| --- | --- | --- | --- | --- |
| core clock, setup at slow 1.08 V 125 C | 8.70 ns, 0.26 ns uncertainty, 5% OCV | +0.258 ns (worst: `u_rx_staging_c` read data to the host output word) | seventh pass | met |
| hold, every corner | 0.05 ns uncertainty | +0.116 ns slow, +0.091 ns typical, +0.0149 ns fast, both modes | seventh pass, timing groups (runs/seventh_pass.rst) | met |
| register-port clock and crossings | 40 ns, asynchronous | crossings, constraints and exceptions pass in both modes | seventh pass | met |
| receive throughput | at least 3678 Mb/s per channel | 3678.2 Mb/s | bench `workload`, seventh pass and CI | met in RTL simulation |
| transmit latency, slot to first word | at most 6 cycles, spread 0 | 5 cycles, spread 0 | bench `workload`, seventh pass and CI | met in RTL simulation |
| utilization at RTL freeze | 52% | 51.9% on the L-shaped core of the 2645 x 1890 um die (die 4.999 mm2) | CI; seventh pass goals | met |
| global route | no overflow | 0 overflow | seventh pass | met |
| size | about 32,000 cells (ceiling 64,000) | 57,404 synthesized cells at `RX_WINDOWS` 8 | seventh pass | above the estimate, within the ceiling |
| static IR drop | 3% per rail | 0.324% VDD, 0.259% VSS, fed only at the assumed strap crossings (599 VDD and 595 VSS points); power 94.9 mW at typical | seventh pass | met |
| gate-level simulation | every run, 4 starts, both netlists | 16 of 16 items pass | seventh pass | met |
| RTL check, equivalence | the final netlist matches the RTL; proved | pass | seventh pass | met |
| DRC (kit's deck) | clean | 0 markers of 862 rules; SRAMs as black boxes, density not checked | seventh pass | met |
| LVS, routing check and extraction | clean | 0 opens, 0 shorts; every net wired and extracted | seventh pass | met |
| antennas, router check | clean | pass | seventh pass | met |
| slew, capacitance, fanout | Liberty limits, 300 fF, 8 | no pin over any limit; worst SRAM output 54.83 fF at slow | seventh pass | met |
| clock-pin slew | 150 ps at typical | 90.105 ps, 0 of 9,323 pins over | seventh pass | met |
| port-register skew | within 0.5 ns of the mean | 0.223 ns | seventh pass | met |
| clock insertion and skew | own bound: registers within 0.30 ns of the mean; SRAMs about 0.3 ns early | mean 1.757 ns at slow, registers 1.517 to 1.975 ns; SRAMs 0.209 to 0.389 ns early, 0.298 ns on average | seventh pass, `make check_clock` on its final database | met |
| late-frame drop ECO | at most 300 cells added or moved, frozen ports, pins, outline and tree; the base's targets | 75 cells added or moved (sign-off's count), 0 changes to ports, pins, pin order, outline and tree; setup +0.2536 ns, hold +0.115 / +0.091 / +0.0195 ns; no slew, load or fanout miss; clock-pin slew 90.105 ps; DRC, LVS, gatesim, IR (0.324%) pass; macro places, clock and scan shift checks pass | ECO on the seventh pass, `signoff run signoff/ttes_eco.toml --record` (runs/eco.rst, runs/eco_signoff.txt) | met |

## What is closed and what is open

The figures of the sixth pass and of the 1.0 release are kept in
runs/sixth_pass.rst and runs/eco.rst; the clock, route repair and closure
changes that took the base from there to sign-off are in
runs/seventh_pass.rst.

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
  buffered), fill without decap cells, and the GDS with pins on the label
  layer. The seventh pass of this flow reads SIGNOFF PASS (above).
* Sign-off configuration: crossings of the register handshake and both resets,
  scan as inserted, the drop analysis fed only at the assumed chip strap
  crossings (integration notes).
* The late-frame drop revision's sources: the RTL patch
  (`eco/late_drop_rtl.patch`), its bench patch with the drop cases
  (`eco/late_drop_bench.patch`, all nine runs pass on the patched RTL and the
  drop cases fail on the base RTL), a hand-written gate edit that places on the
  routed base (`make eco`; signed off, above), and its own sign-off
  configuration (`signoff/ttes_eco.toml`) with the frozen ports, pins, outline
  and clock tree and the 300-cell goal. The revision's status bits are
  `EVENT[10:8]`, present in the base and held at 0 there, so it adds no
  flip-flop.
* Hand-off views (`make handoff`), built for the base's seventh pass: GDS, LEF abstract with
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

* The review's row S4 (windows loaded late when many change at once) is open.
  Schedules must keep the interface document's load rule: no more than
  `RX_WINDOWS` windows open at once, the window `RX_WINDOWS` + 2 places earlier
  in the list closed at least 4 x `RX_WINDOWS` + 16 cycles before a window
  opens, and a cluster cycle of at least 8 x `WINDOW_COUNT` cycles. A window
  loaded late sets `EVENT.window_late_load`.

Not run: `make signoff` as one command. Its parts were run one by one on
the same files: the flow from an empty build folder (`make gds`, stage by
stage at the thread counts named under Building), the ECO (`make eco_gds ECO_THREADS=6` on
a copy of the base's final database), both whole sign-off runs, the hand-off
views and the project's checks. Its recipe lacked the ECO's synthesized
netlist and patched bench, which the ECO's sign-off reads (they were built
by `make eco_synth eco_tb` for the run above); `make signoff` now builds
them first. The release bars
(`signoff run --release`, which also compares the figures with
runs/signoff.csv) pass on both revisions: SIGNOFF PASS, 31 groups on the
base and 32 on the ECO (runs/release_signoff.txt).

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
| `make gds` | the whole flow into `build/ttes/`: synthesis, floorplan, pins, macros, scan flip-flops, power grid, placement, scan stitching, clock tree, global and detailed route, repair on the routed design, fill, GDS; about 7 hours (seventh pass: synthesis to clock tree 19 min and global route 15 min at `THREADS=8`; at `THREADS=12` detailed route 1 h 20 min, route repair 1 h 30 min, closure round 2 h, sizing round 45 min, GDS 6 min; the detailed route gave the same figures at 8 and 12 threads) |
| `make signoff` | both revisions to GDS (`make gds`, `make eco_gds`), their hand-off views, the whole sign-off run of `signoff/ttes.toml` and `signoff/ttes_eco.toml`, and the project's own checks on each routed database; after the flow, about 1 h 30 min for each whole run and 1 h 10 min for the ECO |
| `make eco`, `make eco_gds` | the late-frame drop revision into `build/eco/`: the patched RTL copy and its synthesis, the gate edit on the routed base, incremental route, fill, GDS |
| `make handoff` | hand-off views of both revisions into `build/handoff/base/` and `build/handoff/eco/` |
| `make check`, `make check_clock`, `make scan_shift` | floorplan and scan targets; clock skew, insertion and the window-closed leaves; scan shift simulation |
| `make xcheck` | four-state reset simulation in Icarus 13 |
| `make model`, `make cases` | Murphi models; reference-model case files |

`build/` is a work folder; every result is rebuilt from committed files.
