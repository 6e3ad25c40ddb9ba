Receive probes: short-frame trains and the CT_MARKER compare
============================================================

Two statements of the interface were probed on the RTL of ccd7264 with a run
of the bench that is kept as a patch (``runs/receive_probe.patch``, run
``probe``), not as a bench case. It prints figures and checks deliveries and
counters as the bench does. It was built and run in a scratch copy of ``rtl``
and ``tb`` with the patch applied::

  verilator --binary --timing -j 7 -Wno-fatal -Wno-lint -Wno-style -Itb \
    --top-module ttes_tb <design.json files> <the three SRAM models and their
    behavioural cores, sg13g2_stdcell.v and sg13g2_udp.v from the kit> \
    tb/ttes_tb.sv -o probe
  obj_dir/probe +test=probe

It ended ``BENCH PASS`` after 518 us of simulated time.

Short-frame trains
------------------

Eight rate-constrained links (rows 60 to 67) have a skew of 2000 ns. On each
channel a train of 150 frames of two, three, four or five words follows back to
back, channel B one cycle behind A and C two cycles behind. Each short frame is
a frame error. A copy of one 89- to 99-byte frame replaces frame 5, 10, 15, 20,
25 or 30 of the train on the first one, two or three channels, and the train
continues behind it. The figure is the cycle in which host_out starts the frame,
less the first copy's last word:

.. code-block:: text

  PROBE 4-word trains, copies on 1 channels at frame 5, 99 bytes: first copy ends 39683, delivery starts 40254 (+571), train on A ends 40259
  PROBE 4-word trains, copies on 1 channels at frame 25, 91 bytes: first copy ends 42688, delivery starts 42701 (+13), train on A ends 43184
  PROBE 5-word trains, copies on 1 channels at frame 15, 95 bytes: first copy ends 56181, delivery starts 56206 (+25), train on A ends 56851

.. list-table::
   :header-rows: 1

   * - train frames
     - copies on
     - placements held until the trains stop
     - longest wait, cycles
   * - 2 words
     - 1, 2 or 3 channels
     - 0 of 18
     - 14
   * - 3 words
     - 1 channel
     - 6 of 6
     - 425
   * - 3 words
     - 2 channels
     - 4 of 6
     - 428
   * - 3 words
     - 3 channels
     - 0 of 6
     - 13
   * - 4 words
     - 1 channel
     - 5 of 6
     - 571
   * - 4 words
     - 2 channels
     - 3 of 6
     - 552
   * - 4 words
     - 3 channels
     - 0 of 6
     - 13
   * - 5 words
     - 1, 2 or 3 channels
     - 0 of 18
     - 25

A held decision is done in the last five cycles of the trains, exactly one copy
is delivered, and no other frame reaches host_out. The counters were not read
after the trains.

Cause: each port's link row read keeps its own slot of the four-cycle table
slot counter, and a decision takes only a slot that no read holds. A frame of
four words, like one of three, asks for its link row read once in every turn
of its port's slot when the frames follow back to back, so with all three
channels busy no slot is left for the decision. Trains of two-word and
five-word frames held no decision in this probe. Why they leave slots free was
not traced.

Fix: the interface (Host receive stream), the specification (Window table
access) and the README's weaknesses now say that frames of three or four words
can hold a decision back. The README's figure of 67 cycles came from a shorter
train of three-word frames and was replaced by the longest wait above.

CT_MARKER written during a frame
--------------------------------

CT_MARKER holds M. A 1200-byte frame with marker M' (links valid, CRC correct)
starts on A, and one with marker M on B a cycle later. A write of CT_MARKER = M'
is raised 0, 9, 18, 27 and 36 cycles after A's first word is held:

.. code-block:: text

  PROBE CT_MARKER: first word on A held in 3102, write from 3102 acknowledged in 3128, last word on A 3400
  PROBE CT_MARKER: first word on A held in 11194, write from 11230 acknowledged in 11252, last word on A 11492

In all five, the frame on A was counted UNKNOWN and not delivered, and the
frame on B was delivered. The receive port registers the marker compare in the
cycle in which the first word is held, together with the timestamp
(``rtl/rx_port.sv``, header registers). The interface's outcome table now
says which value of ``CT_MARKER`` the marker is compared with.

The probe was seen to fail on a bad input: in a scratch copy of the RTL, the
port registered the marker word and compared it with ``CT_MARKER`` at the
frame's end. There the frame on A was delivered (``host_out frame with tag
0x00001001, channel 0, link 60, 1200 bytes, not expected``) and the frame on B
was counted UNKNOWN, in all five.

Not run: trains on only two channels, other train lengths, random placements,
and the probe on a netlist. No RTL, bench case, flow or layout changed, so no
sign-off figure changed.
