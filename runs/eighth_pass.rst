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
