Bench cases E17 and T11 against planted faults
==============================================

Cases added (``tb/ttes_tb_tests.svh``):

* E17, run ``errors``: for each order of two channels, a copy of a link ends on
  the first, a copy of the same frame on the second a cycle later, and a frame
  of link 43 on the third channel ends 0 to 3 cycles before the first copy;
  each of these at each phase of the four-cycle table slots, 96 groups 100
  cycles apart. The copy on the first channel must be the one delivered, and
  host_out must keep decision order.
* T11, run ``transmit``: a rate-constrained frame of link 2 waits for its
  release, so it starts in a known cycle, and its length (from 64, 464 and 864
  bytes upward) is the first whose line time ends exactly at the local time of
  a cycle. The frame of link 3 behind it must leave five cycles after that
  cycle.

Each fault was planted alone in a scratch checkout of this bench and RTL and
judged with ``signoff run signoff/ttes.toml --only lock,design,bench``:

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - ``rtl/dispatcher.sv``, rate-constrained start: ``time_base >=
       line_free`` made ``time_base > line_free``
     - FAIL, run ``transmit``: T11, all three parts (the frame of link 3 left
       a cycle late, e.g. cycle 30547 against 30546)
   * - ``rtl/window_table_arbiter.sv``, A-before-C order register never
       loaded (``a_before_c <= a_before_c_now;`` removed)
     - FAIL, run ``errors``: E17, three groups (C then A, link 43 on B ending
       0 or 3 cycles before; the copy on A delivered)
   * - A-before-B order register never loaded
     - FAIL, run ``errors``: E17, one group (B then A, link 43 on C ending 3
       cycles before)
   * - B-before-C order register never loaded
     - FAIL, run ``errors``: E15, and E17 in three groups
   * - ``rtl/dispatcher.sv``, slot match: ``time_base >= slot_time`` made
       ``time_base > slot_time``
     - PASS, 12 of 12: survives

The last fault still passes every case. It moves a slot frame a cycle later
only when a slot time equals the local time of a cycle exactly, and no case
picks such a slot time. It is listed in the README; no case was written for
it here.

The first fault starts a rate-constrained frame a cycle late only when the
line becomes free exactly at the local time of a cycle, which the increment of
8.695648 ns gives for some frame lengths only. The second decides a copy on A
that ends after a copy of the same link on C first only when both decisions
still wait in the cycle after the copy on A arrives, which needs two table
slots in a row that take no decision.

On the RTL of ad595fb, with both cases:

* ``signoff run signoff/ttes.toml --only lock,design,bench,coverage,mutants
  -j 8``: bench 12 of 12, coverage 4 of 4, mutants 26 of 30 and 17 of 20, with
  the seven survivors that the README lists.
* ``signoff run signoff/ttes_eco.toml --only lock,design,bench`` on the
  revision's patched RTL and bench: 13 of 13.
* ``signoff run ... --only gatesim`` on each revision: every run from all four
  starts passes on the synthesized netlist (8 of 8 runs on the base, 9 of 9 on
  the revision); the items of the routed netlist fail to build, since the
  routed databases were not rebuilt for these cases (no file
  ``6_final.odb``), so the routed netlists have not run the two cases.
