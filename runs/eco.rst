Late-frame drop ECO, first run on the routed base
=================================================

The ECO of 5248816 (``make eco_gds ECO_THREADS=6``) on the base database of the
fourth routed pass (``build/ttes/6_final.odb``, flow of 3e91407).

The gate edit (``eco/late_drop_edit.tcl``) added 67 cells and moved none,
against the limit of 300: 59 gates that put each channel's window-closed term
in front of the staging write enable, the write pointer and the descriptor's
outcome and keep, and 8 buffers, 6 of them because the term may drive at most
8 pins. No flip-flop was added, since the revision's status bits are the
register file's ``EVENT[10:8]``, which the base already has. The new cells were
placed beside the registers they feed, with the base cells locked; the longest
new output spans 720 um. 176 nets changed and, because the router reads the
stored SRAM-pin wires back as non-orthogonal segments (DRT-1010, a fault of the
router's reader of stored wires, reported to OpenROAD as "Detailled Router
complains about Non orthogonal Routes even though there aren't any"),
the 2,576 nets of SRAM pins were routed again as well.

The run stopped in the router's post-processing of its first detailed route,
after its search had reached 13 violations::

    INSTTERM: (INST/CELL/TERM/NET) sram_clock_tap_u_rx_staging_a.u_sram sg13g2_buf_8 X sram_clock_tap_u_rx_staging_a.u_sram_net
    [INFO DRT-0180] Post processing.
    [ERROR DRT-0206] checkConnectivity error.

The net is a clock net above the leaves, routed at double width and spacing.
The base's sign-off run found the same class of fault: 128 such nets are in two
pieces in the base GDS (LVS) and extract as open networks (parasitics), though
the base's own detailed route reported no violation. The cause is the clock
rule, not the edit, and its cure belongs to the base flow (runs/fourth_pass.rst).

Not run: the ECO's routed database, its extraction, its sign-off run, its
hand-off views, and its scan shift and clock checks. What was run earlier, on
snapshots of the base taken before routing (the ECO's development): the
revision's bench (nine runs, all pass on the patched RTL; the drop cases fail
on the base RTL), equivalence of the edited netlist with the patched synthesis
(6 of 6), the rtl, structure, crossings and frozen checks, and the macro-place
check, which fails with "is off its base place" when an SRAM is moved 3 um.

Second and third runs, on the fifth pass's database
---------------------------------------------------

``make eco_gds ECO_THREADS=6 ECO_BASE=build/base5/6_final.odb`` (a copy of the
fifth pass's final database, so that the base's own stages are not rerun
after the floorplan change), flow of 7bf6fae and then of the commit after it.

The second run (flow of 7bf6fae) placed the same 67 cells, moved none, and its
detailed route reached 0 violations: the stop in the router's post-processing
(DRT-0206 on a double-width clock net) is gone with the base's clock rule. It
then crashed in its first antenna round::

    [INFO GRT-0012] Found 4 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(...)

The antenna repair names a new diode ``ANTENNA_<n>`` from a count of the
diodes in the design, and creating an instance under a name that is taken
gives none. The base's route repair had split two nets and removed 7 of their
diodes, which left ``ANTENNA_1`` to ``ANTENNA_445`` with 438 in use, so the
first new name was taken. The diode split now moves the highest names into
the gaps (``close_diode_names`` in ``flow/diode_split.tcl``), and the ECO does
the same on its base first (7 renamed).

The base's sign-off found 783 nets without a wire (runs/fifth_pass.rst). The
ECO now makes every net of its base that has no wire again once the
incremental router has started, so that they are routed with the edit's nets
(783), and it ends with the check that every signal net with two or more pins
has a wire.

The third run placed the same 67 cells (0 moved, longest new output 720.8 um,
181 nets changed and 2,554 SRAM nets rerouted), reached 0 router violations
in its first detailed route after antenna rounds of 46 and 2 diodes, split
three nets that their diodes took over the fanout limit, and stopped in the
reroute after the split::

    [ERROR DRT-0297] inst ANTENNA_473 not found in db

The split had closed the gaps in the diode names by renaming diodes, and the
detailed router, which had already read the design in that session, looked
the old name up. The names are now closed only at the start of a session,
before any detailed route: the antenna repair counts on from the number of
diodes at its first call in a session (in the fifth pass's route repair it
inserted 2 diodes after a split had left 7 gaps, without a crash), so gaps
made later in the session do no harm. The fourth run, with the names closed
at its start only, placed the same cells, routed to 0 violations through its
antenna rounds (46, 2 and 2 diodes), split the same three nets and rerouted
them to 0 violations without the stop; it was in its last antenna rounds when
this record was written, so it has no final database, GDS or sign-off run
here.


Run on the sixth pass
---------------------

The fifth run, on a copy of the sixth pass's final database
(``make eco_gds ECO_THREADS=6 ECO_BASE=build/base6/6_final.odb``, the copy
being the same file as ``build/ttes/6_final.odb``, the start of the frozen
checks), about 1 h 55 min. From its log::

    eco diodes renamed to close gaps in their names: 62
    eco base nets without a wire, made again for the router: 0
    eco cells added: 66
    eco cells moved: 0
    eco longest new output: 662.3 um
    218 nets changed, 2558 macro nets unrouted
    global route: 0 congested cells
    router violations: 0
    every signal net with two or more pins has a wire

Its antenna rounds inserted 5 and 1 diodes; one net
(``g_rx[0].u_rx_port.descriptor_valid``) was split behind a buffer that took 4
of its 8 sinks, and its reroute and antenna round (2 diodes) ended at 0
violations. On its own extraction (functional view):

.. list-table::
   :header-rows: 1

   * - figure
     - base (sixth pass, route repair's extraction)
     - ECO
   * - setup WNS / TNS at slow (ns)
     - -2.28 / -17.88
     - -2.47 / -18.38
   * - hold WNS (ns)
     - 0.00
     - +0.01
   * - worst slack on the edited staging write-pointer registers (ns)
     -
     - +0.20 setup, +0.13 hold

The worst paths are the base's (the nets across the SRAM row,
runs/sixth_pass.rst); the 0.19 ns more on the worst one comes from the reroute
of the base's SRAM nets (``unroute_changed`` routes every macro net again) and
of the nets beside the edit. The sign-off run of the revision follows below.

Sign-off of the revision
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ttes_eco.toml --record -j 6`` on that database
(runs/signoff.csv, rows ``ttes_eco``): SIGNOFF FAIL, with slack, clocks and
electrical failed. Their pending rows (``ttes_eco:*``) were written while the
run went on, after those groups had reported; a run of the three groups alone
with the rows in place (``--only slack,clocks,electrical``, same database)
read each as OPEN under its row (SIGNOFF PARTIAL, as ``--only`` gives). Everything else passed:
frozen (ports, pins, pin order, outline and clock tree unchanged), goals
(``eco_cells`` 69 of at most 300, as sign-off counts added and moved cells;
bench throughput and latency), faults (the moved-SRAM fault is caught), design,
size, structure, placement, crossings, antenna, grid, coverage, bench, equiv,
parasitics, corners, constrained, exceptions, sdc, power, macros, routing,
gatesim (16 of 16), IR (fed at the assumed points; 88.75 mW), LVS, rtl,
mutants and DRC (kit's deck, 4,921 s).

.. list-table::
   :header-rows: 1

   * - figure
     - base, sixth pass
     - ECO revision
   * - setup at slow
     - -2.149 ns, 12 endpoints, -15.65 ns
     - -2.3625 ns, 13 endpoints, -15.99 ns (command_addr[0] to command_rdata[5])
   * - hold (slow / typical / fast)
     - +0.079 / +0.071 / +0.048 ns
     - +0.082 / +0.073 / +0.051 ns
   * - slew and capacitance pins at slow
     - 19 and 20
     - 27 and 22; worst capacitance 480.7 fF on
       ``g_rx[0].u_rx_port.late_term$_DFF_PN0_/Q``
   * - clock-pin slew at typical
     - 328.59 ps, 64 pins
     - 328.16 ps, 64 pins
   * - wire
     - 5,746,180 um
     - 5,764,200 um

The 480.7 fF net is the edit's own fault: channel A's window-closed register
reaches its new loads through buffers placed for the fanout limit only, and the
longest new output runs 662.3 um, so the net needs a repeater near its far
loads. The other misses are the base's (ttes:slack, ttes:electrical,
ttes:clocks). The project's own checks on the revision: ``make
check_eco_macros`` passes (8 macros keep their base places and orientations),
``make scan_shift`` passes (SCAN SHIFT PASS), ``make check_clock`` fails as on
the base (registers 1.476 to 2.130 ns around 1.705 ns at slow), and the
hand-off views build, with the abstract's pin check passing (463 pins on 3
edges in the order of the table).

Edit change after the sixth pass's ECO
--------------------------------------

The sixth pass's ECO left 480.7 fF on channel A's ``late_term`` output: the
edit hung its three new loads on the register's own Q, and on that base the
staging write register stands 1.1 mm from ``late_term`` (``(679, 431)`` and
``(776, 1444)`` um, across the SRAM row) while the write-pointer registers
stand about 490 um away. The edit (``eco/late_drop_edit.tcl``, commit
25eddc5) now gives each channel a ``sg13g2_buf_8`` beside its ``late_term``
register, which the placement puts on the register's place, and reaches the
staging write gate through a second ``sg13g2_buf_8``, which the placement puts
midway. Placed on the sixth pass's final database (``make eco`` in a scratch
build folder, stopped once routing began)::

    eco cells added: 72
    eco cells moved: 0
    eco longest new output: 662.3 um
    eco nets changed: 224

With one buffer beside the register alone, the longest new output was 1,113.2
um (that buffer to the staging write gate), hence the second. It was not
routed or judged: the figures above this section are the edit of b158968.

Run on the seventh pass
-----------------------

The ECO with the edit of 25eddc5 on a copy of the seventh pass's final
database, the base that reads SIGNOFF PASS (``make eco_gds ECO_THREADS=6
ECO_BASE=/var/cache/snap/6_final_7.odb``, the copy being the same file as
``build/ttes/6_final.odb``), 1 h 10 min. From its log::

    eco diodes renamed to close gaps in their names: 3
    eco base nets without a wire, made again for the router: 0
    eco cells added: 72
    eco cells moved: 0
    eco longest new output: 662.3 um
    eco nets changed: 183
    global route: 0 congested cells
    router violations: 0
    g_rx\[0\].u_rx_port.descriptor_valid: 1 diodes out, 4 of 8 sinks behind diode_split_55
    router violations: 0
    every signal net with two or more pins has a wire

On its own extraction (functional view, slow): setup -0.04 / -0.05 ns
(the base's final database reads -0.04 / -0.06 ns on the same extraction),
hold +0.04 ns, the edited staging write-pointer registers +0.51 ns setup and
+0.18 ns hold, and no pin over a slew, load or fanout limit. The 662.3 um
is the longest distance from a new cell to one of its loads, the midway
buffer's; ``late_term`` now drives a ``sg13g2_buf_8`` beside it.

The project's own checks on the revision: ``make check_eco_macros`` (8
macros keep their base places and orientations), ``make check_clock
CLOCK_DB=build/eco/6_final.odb`` (registers 1.517 to 1.975 ns around 1.757
ns at slow, as on the base; clock skew check and late-term leaf check
passed), ``make scan_shift SCAN_DB=build/eco/6_final.odb
SCAN_BUILD=build/scansim_eco`` (SCAN SHIFT PASS) and the hand-off views
(``make handoff_views HANDOFF_BUILD=build/eco HANDOFF_OUT=build/handoff/eco``;
463 pins on 3 edges in the order of the table; the models within 1 ps of the
base's) all pass.

Sign-off of the revision on the seventh pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first ``signoff run signoff/ttes_eco.toml --record -j 12`` on that database
reported every group it reached as passing except slack, clocks and
electrical, each of which failed only on its stale pending row ("nothing
fails under the pending row ttes_eco:...: remove the row"). It was stopped
before DRC, the three ``ttes_eco`` rows were removed, and the run was
started again on the same database (1 h 20 min; every printed line is in
runs/eco_signoff.txt)::

    PASS  electrical   20 of 20 items passed
    PASS  slack        40 of 40 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       5 of 5 items passed, 620 s
    PASS  drc          3 of 3 items passed, 4791 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... power_mw=94.919 period_ns=8.7 setup_slack_ns=0.25359 hold_slack_ns=0.019456 ... eco_cells=75
    SIGNOFF PASS ttes_eco: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - base, seventh pass
     - ECO revision on it
   * - setup at slow
     - +0.258 ns
     - +0.2536 ns (``u_rx_staging_c`` read data to the host output word, the base's path)
   * - hold (slow / typical / fast)
     - +0.116 / +0.091 / +0.0149 ns
     - +0.115 / +0.091 / +0.0195 ns
   * - slew, capacitance, fanout
     - no pin over
     - no pin over; worst SRAM output 54.83 fF at slow
   * - clock-pin slew at typical; port registers at slow
     - 90.105 ps; 0.223 ns
     - 90.105 ps; 0.223 ns
   * - cells added or moved (sign-off's count)
     -
     - 75 of at most 300 (the edit's log: 72 added, 0 moved)
   * - frozen ports, pins, pin order, outline, clock tree
     -
     - 0 changes each
   * - IR drop VDD / VSS; power at typical
     - 0.324% / 0.259%; 94.9 mW
     - 0.324% / 0.259%; 94.92 mW
   * - wire
     - 5,738,490 um
     - 5,756,630 um

Every other group passes as on the base: DRC (kit's deck, SRAMs as black
boxes, density not checked), LVS, routing, parasitics, gatesim (16 of 16 on
the patched bench), equiv, rtl, bench, coverage, mutants, crossings,
constrained, exceptions, sdc, corners, antenna, grid, macros, placement,
structure, size and faults. runs/signoff.csv holds its 18 recorded figures
in the ``ttes_eco`` rows. The edit's 480.7 fF fault of the sixth pass's run
is gone: ``late_term`` drives a ``sg13g2_buf_8`` beside it, and no pin of
the revision is over a load limit.
