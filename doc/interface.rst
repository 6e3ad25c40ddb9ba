Kirkjufell-TTES interface
=========================

This document specifies what is seen at the ports and registers of ``ttes``.
It is the reference for the testbench and the reference model. ``RX_WINDOWS`` is
8 in this design (section Sizing of the specification).

Conventions
-----------

Every core signal is sampled on the rising edge of ``clk_core``. A cycle is the
interval after a rising edge, and "cycle k" after an event is the k-th cycle
following it. Multi-byte fields inside a frame are big-endian (network order).
On a 32-bit stream, byte k of a frame travels in word k / 4, lane k mod 4, and
lane n occupies bits 8n+7 to 8n. Times are in nanoseconds of local time unless
stated otherwise.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     -
     - core clock (8.70 ns) and its active-low reset, asserted asynchronously
   * - ``rx_X_data[31:0]``, ``rx_X_be[3:0]``
     - in
     - core
     - receive word of channel X (a, b, c) and its byte enables
   * - ``rx_X_valid``, ``rx_X_last``, ``rx_X_error``
     - in
     - core
     - word present, last word of the frame, frame damaged
   * - ``tx_X_data[31:0]``, ``tx_X_be[3:0]``, ``tx_X_valid``, ``tx_X_last``
     - out
     - core
     - transmit word of channel X
   * - ``host_in_t*``
     - in (``tready`` out)
     - core
     - AXI4-Stream from the host: frames to send
   * - ``host_out_t*``
     - out (``tready`` in)
     - core
     - AXI4-Stream to the host: received frames
   * - ``host_irq``
     - out
     - core
     - interrupt, active high
   * - ``clk_reg``, ``rst_reg_n``
     - in
     -
     - register-port clock (40 ns, asynchronous to ``clk_core``) and reset
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - reg
     - register request
   * - ``reg_rdata[31:0]``, ``reg_ack``
     - out
     - reg
     - register response
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in / out
     - both
     - scan shift enable, test mode, eight chains; both low in functional use

Every output is driven by a register. Every input except ``host_out_tready``
and the clocks and resets goes first into a register, so a word on a channel
port is registered at the edge that ends its cycle and is handled from the next.

Resets
------

``rst_core_n`` and ``rst_reg_n`` may be asserted at any time, independently.
Each is released inside the block through a two-stage synchronizer in its own
domain: the internal core reset ends at the second rising edge of ``clk_core``
after ``rst_core_n`` rises. Call that edge E2 and the cycle after it cycle 0 of
the core.

While the core is in reset:

* the channel receive ports take nothing. A frame cut by the reset is discarded,
  and after the reset a port takes a first word only after a cycle in which
  ``rx_X_valid`` was low or ``rx_X_last`` was high,
* ``tx_X_valid`` is low, ``host_in_tready`` is low, ``host_out_tvalid`` is low
  and ``host_irq`` is low,
* a register request is not executed, and it is executed once the core has left
  reset (section Register port). From the moment ``rst_core_n`` falls, no
  request is passed to the core, and ``reg_ack`` does not rise from the third
  rising edge of ``clk_reg`` after the fall (the fourth, when the fall is inside
  the first edge's setup and hold window) until the core has left reset.

After a core reset every register of the block holds its reset value, local
time restarts at 0, receive staging is empty, the transmit queue of
rate-constrained frames is empty, the records of accepted copies are invalid and
the clock synchronization is in INTEGRATE. The table contents and the transmit
buffer contents are kept. Once the core has left reset, ``host_in`` discards
beats until a beat with ``host_in_tuser[0]`` set, so that a frame cut by the
reset is never taken as whole. The host bridge's stream ends must be reset with
``rst_core_n``.

While the register port is in reset ``reg_ack`` is low, and the core never
executes a half-received request (section Register port). A register-port reset
alone does not disturb traffic.

Local time
----------

Local time is a 48-bit count of nanoseconds with a 16-bit fraction. It is 0
during core reset and in cycles 0 and 1, and from cycle 2 on it advances in
every cycle by ``INCREMENT`` (units of 2^-16 ns) plus the slew step. With no
correction and ``INCREMENT`` unchanged, the integer part of local time in core
cycle k (k at least 1) is floor((k - 1) x INCREMENT / 65536). The reset value of
``INCREMENT`` is 0x0008_B216 (8.695648 ns).

The timestamp of a received frame is the local time in the cycle in which its
first word is held in the port's input register, that is the cycle after the
word was on the pins. A slot or window time is reached in the first cycle in
which local time is greater than or equal to it.

Slewing: a correction C (ns, signed) sets the remaining slew to C x 65536.
In each cycle the slew step is the remaining slew clamped to plus or minus
``SLEW_RATE``, and the remaining slew is reduced by the step.

Channel receive
---------------

A frame is a sequence of words with ``rx_X_valid`` high in consecutive cycles,
ending with ``rx_X_last``. Every word but the last has ``rx_X_be`` = 1111; the
last has 0001, 0011, 0111 or 1111. Frames may follow back to back. The frame
includes its 4-byte frame check sequence (FCS, the Ethernet CRC-32 with the
value's least significant byte first). Its length L in bytes is 4 x (words - 1)
plus the number of enables of the last word.

Frame fields:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 3
     - critical-traffic marker, compared with ``CT_MARKER`` (byte 0 is bit 31)
   * - 4 to 5
     - critical-traffic identifier (CT ID), 16 bits; its bits 6 to 0 are the link index
   * - 12 to 13
     - EtherType; 0x891D marks a protocol control frame (PCF)
   * - 14 to 17
     - PCF: integration cycle, 32 bits
   * - 18 to 21
     - PCF: membership_new, 32 bits
   * - 26
     - PCF: sync priority
   * - 27
     - PCF: sync domain
   * - 28
     - PCF: type in bits 3 to 0 (0x2 integration IN, 0x4 coldstart CS, 0x8 coldstart acknowledge CA)
   * - 34 to 41
     - PCF: transparent clock, 64 bits, in units of 2^-16 ns

Each frame that starts while ``CONTROL.rx_enable`` is set gets exactly one of
the outcomes below, checked in this order. The first word decides overflow,
and the rest is decided at the frame's end.

.. list-table::
   :header-rows: 1

   * - outcome
     - condition
     - counter
   * - overflow
     - at the first word, the channel's staging buffer has fewer than 380 free
       words, or its queue of four descriptors holds more than two, or two
       earlier frames of the channel still wait for their descriptors; nothing
       of the frame is stored
     - OVERFLOW
   * - frame error
     - ``rx_X_error`` on any word, L over 1518 (storing stops after 380 words)
       or L under 64
     - FRAME_ERROR
   * - CRC error
     - FCS wrong
     - CRC_ERROR
   * - PCF
     - EtherType 0x891D; the frame goes to clock synchronization, not to the host
     - PCF
   * - unknown link
     - marker differs from ``CT_MARKER`` as it stands in the cycle in which the
       first word is held, or the link row is not valid, or its stored CT ID
       bits 15 to 7 differ
     - UNKNOWN
   * - out of window
     - time-triggered link, no open window of the link at the timestamp, and the
       timestamp is below the close time held in the link row
     - OUT_OF_WINDOW
   * - duplicate
     - redundancy management found an accepted copy (section Redundancy)
     - DUPLICATE
   * - delivered
     - the frame goes to the host. A time-triggered frame outside every window
       of its link whose timestamp is at or above the close time in its link row
       is delivered with the late flag set and is not subject to redundancy
       management
     - DELIVERED

A time-triggered frame stamped less than 8 cycles before a window of its link
opens may be judged late or out of window, since its link row is read some
cycles after its first word and the window's close time is written to the row
at the opening.

A frame that starts while ``rx_enable`` is clear is ignored and counted nowhere.
A frame whose ``rx_X_valid`` falls before its last word is a frame error. The
next word with ``rx_X_valid`` high starts a new frame, which is judged on its
own, so words that the MAC sends after such a gap as the rest of the cut frame
are counted again (as a frame error if they are under 64 bytes, otherwise most
often as a CRC error). A PCF that overflows does not reach clock synchronization.

A frame found bad at its own last word, or cut by a gap, frees its staging
words at once, so the next frame's first word can use them. A dropped frame's
words are free once its descriptor reaches the head of the channel's queue, a
delivered frame's once its last word has been read for ``host_out``, at most
five beats before ``host_out`` takes it; while a frame of the channel is being
read, both wait until that read ends.

Windows
-------

The receive-window list holds ``WINDOW_COUNT`` windows (rows 256 to 511 of the
window table), sorted by offset. Once ``CONTROL.schedule_enable`` is set, window
i of cluster cycle n opens at ``SCHED_START`` + n x ``CLUSTER_CYCLE`` + offset(i)
and closes at open + length(i). A frame of the window's link is in the window
when open <= timestamp < close. When the window opens, its close time is
written to the link row, so that the row always holds the close time of the
link's latest window that has opened.

The block holds windows in a bank of 2 x ``RX_WINDOWS`` entries (16 at 8),
loaded ahead in list order, so that the windows of the next ``RX_WINDOWS``
links are loaded while as many others are still open. The loader takes one list
read and one close-time write per window, each in a shared slot of the window
table, with close-time writes ahead of list reads. A window is found only if it
is loaded by the time it opens. That is
guaranteed when no more than ``RX_WINDOWS`` windows are open at once, no more
than ``RX_WINDOWS`` windows open within 16 x ``RX_WINDOWS`` cycles (128 cycles,
1113 ns, at 8; windows are counted on across cluster cycles), and the first
``RX_WINDOWS`` windows open at least that long after ``schedule_enable`` is set.
A window loaded after its open time sets ``EVENT.window_late_load``; frames that
arrived before it was loaded are judged as if it were not there.

Two windows of one link must leave time for the copies of the first to be
decided before the second opens: the next window of a link opens at least 400
cycles (3.5 us) after the previous one closes, and a window lasts at least 32
cycles, so that its close time is in the link row before it closes. Otherwise a
copy of the earlier window that ends late can be judged against the later one.

Clearing ``schedule_enable`` stops the loading and drops the windows that are
loaded but not yet open; windows already open stay until they close. Setting it
again restarts the walk from the first list row with ``SCHED_START``, so it must
be set again only after the last open window has closed.

Redundancy
----------

The three channels carry copies of the same frames. For each link the table
keeps a record of the copy accepted last, and the first valid copy is accepted:

* time-triggered: a copy in a window is a duplicate if the record is valid and
  equals the window's open time. Otherwise it is accepted and the record becomes
  that open time.
* rate-constrained: a copy is a duplicate if the record is valid and the
  timestamp differs from it by less than the link's skew (absolute difference).
  Otherwise it is accepted and the record becomes its timestamp.

Copies are decided one at a time in the order in which their last words are
held, and copies whose last words are held in the same cycle in channel order A,
B, C. Each decision sees the record left by every earlier one. Exactly one copy
of each frame is delivered when the copies of a frame lie within the link's
skew of each other (rate-constrained) or in one window (time-triggered), and
every copy of a frame ends before any copy of the link's next frame. For a
rate-constrained link this holds when successive frames are stamped at least
the skew plus 380 cycles (3.3 us) apart on every channel. Late time-triggered
frames are not subject to redundancy management. Records are invalid after a
core reset.

Host receive stream
-------------------

Each delivered frame is sent on ``host_out`` with exactly as many beats as the
channel took, with ``tkeep`` equal to the byte enables and ``tlast`` on the
final beat. The four FCS bytes are replaced by the timestamp's bits 31 to 0,
least significant byte first (byte L-4 holds bits 7 to 0). ``tuser`` is the same
on every beat but bit 0:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - first beat of a frame
   * - 2:1
     - channel of the accepted copy (0 A, 1 B, 2 C)
   * - 3
     - late
   * - 4
     - class (0 time-triggered, 1 rate-constrained)
   * - 11:5
     - link index
   * - 15:12
     - 0
   * - 31:16
     - timestamp bits 47 to 32

Frames are sent in the order in which their outcomes are settled, and frames
settled in the same cycle in channel order A, B, C. A frame that needs no
redundancy decision is settled two cycles after its last word is held. One that
needs a decision is settled when the decision is done, 7 to 14 cycles after its
last word, so it can follow a frame of another channel that ended up to 12
cycles later. Frames of three or four words that follow back to back on all
three channels take every table slot with link row reads, and a decision can
then wait until they stop. ``tvalid`` stays high from a frame's first beat to its last.
The port sustains one beat per cycle.

Host transmit stream
--------------------

A frame starts with a beat whose ``tuser[0]`` is set, and ends with ``tlast``.
``tuser`` of the first beat selects the destination; other beats' ``tuser``
bits are ignored except bit 0, and bits 15 to 11 are never read.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - first beat
   * - 1
     - class: 0 time-triggered (into transmit buffer 0), 1 rate-constrained (transmit buffer 1)
   * - 10:2
     - time-triggered: word address in transmit buffer 0 of the first word
   * - 9:2
     - rate-constrained: link index in the rate-constrained table (0 to 255)

A time-triggered frame is written word by word from its address (modulo 512)
and ``tkeep`` is not used, since the schedule entry gives the length. A
rate-constrained frame is queued in transmit buffer 1 in arrival order, with its
length taken from the beats and ``tkeep`` (a last beat with no byte kept adds
none and takes no word). Every beat but the last keeps all four bytes; the last
keeps 0000, 0001, 0011, 0111 or 1111. It must hold 64 to 1518 bytes, the
last four being a placeholder for the FCS; otherwise it is discarded and
``EVENT.rc_length_error`` is set. The same event is set for a queued frame that
fits in no gap between slots (section Channel transmit). ``tready`` is low while the buffer lacks room
for a word, or at a first beat while eight rate-constrained frames are queued.
A frame counts as queued from its ``tlast`` beat until its last word has been
read for sending. Two beats in consecutive cycles are taken only while fewer
than seven frames were queued before the first of them.
A beat with ``tuser[0]`` set ends a frame that had no ``tlast``: a
rate-constrained frame is then discarded without an event, and a
time-triggered frame keeps the words already written.

Channel transmit
----------------

Schedule rows 0 to ``SLOT_COUNT`` - 1 hold the time-triggered slots, sorted by
offset. Once ``schedule_enable`` is set, slot i of cluster cycle n is reached at
``SCHED_START`` + n x ``CLUSTER_CYCLE`` + offset(i). If ``tx_enable`` is set,
the slot's frame leaves on all three channels, with its first word at the
ports exactly five cycles after the cycle in which the slot time is reached.
Nothing delays this.

Frames go out one word per cycle, identical on all three channels, with
``tx_X_valid`` high from the first word to the last, ``tx_X_last`` on the last,
and ``tx_X_be`` = 1111 except on the last word, whose enables follow the length.
The last four bytes are replaced by the frame's CRC-32. For a slot marked PCF,
bytes 34 to 41 (the transparent clock) are first increased by
(T - slot time) x 65536, where T is the local time in the cycle of the first
word, and the CRC covers the new value.

Rate-constrained frames leave in queue order. The frame at the head, of link k,
is started when ``tx_enable`` is set, no frame is being sent, local time t
satisfies t - next_release(k) >= 0 (32-bit signed difference), the line is free
at t, and, while the schedule is enabled, t + line time is at or before the next
slot time. It then leaves five cycles later, and next_release(k) becomes t +
BAG(k). A frame can be started from the eighth cycle after its last beat is
taken, since the block first reads its BAG and next_release.

A head that fits in no gap between slots is dropped. The count starts when a
frame becomes the head. When the walk then reaches the last slot of the
schedule twice while the head stays released (t - next_release(k) >= 0),
``tx_enable`` stays set and the schedule runs, the head has been offered every
gap without starting, and it is removed from the queue unsent as soon as no
frame is being sent. Its words are freed, next_release(k) is left as it is, and
``EVENT.rc_length_error`` is set. A clear of ``tx_enable`` or
``schedule_enable``, or a register write to the head's rows of the
rate-constrained table, starts the count again. With no slots (``SLOT_COUNT``
0) the schedule does not run, the slot term does not apply and nothing is
dropped. ``SCHED_START`` must be ahead of local time when ``schedule_enable`` is
set, since the walk reaches every slot time already past at once. The line time of a frame of L bytes is (L + 20) x 8 ns, and the line is
busy from a frame's slot time (time-triggered) or start time (rate-constrained)
for that long. A slot reached no later than the cycle in which the last word of
the frame being sent is at the ports is skipped and sets ``EVENT.tx_overrun``.
Schedules must leave each slot's line time free. Clearing ``schedule_enable`` stops the slots as well;
setting it again restarts them from slot 0 at ``SCHED_START``.

Tables
------

Rows are 64 bits (32 in the rate-constrained table). Unused bits are written 0.

Window table, link row L (rows 0 to 127):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62
     - class (0 time-triggered, 1 rate-constrained)
   * - 56:48
     - CT ID bits 15 to 7
   * - 47:0
     - close time of the link's latest opened window (time-triggered), written
       by the block; the host writes its starting value (all ones: no window yet)

Window table, record row L + 128 (rows 128 to 255):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - rate-constrained skew, ns
   * - 47:0
     - record of the accepted copy, written by the block

Window table, window list row 256 + i (rows 256 to 511):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 62:56
     - link index
   * - 55:32
     - length, ns
   * - 31:0
     - offset in the cluster cycle, ns

Schedule table, slot row i (rows 0 to 511):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 52
     - PCF: update the transparent clock
   * - 51:41
     - frame length in bytes, FCS included (64 to 1518)
   * - 40:32
     - word address in transmit buffer 0
   * - 31:0
     - offset in the cluster cycle, ns

Rate-constrained table: row 2k holds BAG(k) in ns, row 2k + 1 holds
next_release(k), the low 32 bits of local time (written by the block; the host
writes its starting value).

Clock synchronization
---------------------

A PCF is used when its CRC is good, its sync domain and priority equal
``SYNC_CONFIG``, its type is IN, CS or CA, and ``CONTROL.sync_enable`` is set.
Its permanence point is pp = timestamp + ``MAX_DELAY`` - (transparent clock /
65536), in 48-bit arithmetic. The integration cycle is 2^K ns
(K = ``SYNC_CONFIG[4:0]``, 13 to 30). The deviation d of a PCF is
(pp - ``EXPECTED_OFFSET``) modulo 2^K, taken as a signed K-bit number.

States, read in ``STATUS[1:0]``:

.. list-table::
   :header-rows: 1

   * - state
     - event
     - action
   * - INTEGRATE (0)
     - IN with at least ``THRESHOLDS.integrate`` bits set in membership_new
     - step local time by (integration cycle x 2^K + ``EXPECTED_OFFSET``) - pp, set ``EVENT.integrated``, go to SYNC
   * - INTEGRATE
     - CS
     - start the acknowledge timer (``CA_OFFSET``), go to WAIT_CA
   * - INTEGRATE
     - ``LISTEN_TIMEOUT`` of local time passes in INTEGRATE, master only
     - set ``EVENT.cs_due``, start the listen time again. The listen time
       starts when INTEGRATE is entered, or when ``sync_enable`` and
       ``sync_master`` become set in it
   * - WAIT_CA (1)
     - CS
     - start the acknowledge timer again
   * - WAIT_CA
     - the acknowledge timer expires
     - set ``EVENT.ca_due``, once for each start of the timer
   * - WAIT_CA
     - CA, or IN as in INTEGRATE
     - step local time as for IN, set ``EVENT.integrated``, go to SYNC
   * - SYNC (2)
     - IN with abs(d) <= ``PRECISION``
     - keep d as the channel's deviation if it has none this cycle, and add
       membership_new to the synchronous membership
   * - SYNC
     - IN with abs(d) > ``PRECISION``
     - add membership_new to the asynchronous membership
   * - SYNC
     - evaluation point
     - see below

The evaluation point is the first cycle in which (local time -
``EXPECTED_OFFSET``) modulo 2^K reaches ``PRECISION`` + 2048. There the block
takes four values: the deviation of each channel (``PRECISION`` for a channel
with none, as if it arrived at the end of the window) and 0 for the local clock.
With s2 and s3 the second and third smallest, the fault-tolerant midpoint is
m = floor((s2 + s3) / 2), and the correction is -m. Then, with S and A the
numbers of bits set in the synchronous and asynchronous membership:

* synchronous clique if S < ``THRESHOLDS.sync``,
* asynchronous clique if ``THRESHOLDS.async`` > 0 and A >= ``THRESHOLDS.async``,
* relative clique, master only, if S <= A.

On any clique the matching ``EVENT`` bits are set, no correction is applied and
the state returns to INTEGRATE. Otherwise the correction is slewed in and
written to ``LAST_CORRECTION``. In both cases ``MEMBERSHIP`` and
``ASYNC_MEMBERSHIP`` take S's and A's vectors, and the deviations and vectors are
cleared for the next integration cycle. CS and CA in SYNC are ignored.

A step is in local time from cycle e + 6, where e is the cycle in which the
PCF's last word is held, and the first slew step of a correction from the
evaluation cycle + 6.

Register port
-------------

A transfer is a four-phase handshake on ``clk_reg``: the host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the block
raises ``reg_ack`` (with ``reg_rdata`` valid for a read), the host lowers
``reg_req``, and the block lowers ``reg_ack``. A new request may be raised once
``reg_ack`` is low. Addresses count 32-bit registers. Unmapped addresses read 0
and ignore writes.

The block takes a request on the first ``clk_reg`` edge at which ``reg_req`` is
high while it is idle, and holds address and data from then on. The core
executes the request once, and ``reg_ack`` rises after it has. Resets:

* ``rst_core_n`` asserted while the core executes no request: nothing happens
  at the register port, and a request raised during the core reset waits.
* ``rst_core_n`` asserted before the core has executed a request: the request
  waits and is executed once after the core leaves reset, on reset values.
* ``rst_core_n`` asserted after the core has executed a request but before
  ``reg_ack`` rose: if ``reg_ack`` rises at the first or second ``clk_reg`` edge
  after the assertion (the third, when the assertion falls inside the first
  edge's setup and hold window), it comes with the read data of that execution
  and nothing is executed again. Otherwise ``reg_ack`` stays low until the core
  has left reset, and the request is executed again after the reset. A table
  write then writes the same row twice; a register write lands on reset values.
  The host tells the two apart by the edge at which ``reg_ack`` rises.
* ``rst_core_n`` asserted after ``reg_ack`` rose: nothing is executed again.
* ``rst_reg_n`` asserted: ``reg_ack`` falls at once and the transfer is
  abandoned. The core executes a request at most once, and only with the address
  and data the block held for it. A ``reg_req`` that is high in the first
  ``clk_reg`` cycle after the register-port reset ends is a new request.

Registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x5454_4553
     -
   * - 0x0001
     - CONFIG
     - RO
     - 8
     - [7:0] ``RX_WINDOWS``, [15:8] revision (0 base, 1 late-frame drop)
   * - 0x0002
     - CONTROL
     - RW
     - 0
     - [0] rx_enable, [1] schedule_enable, [2] tx_enable, [3] sync_enable, [4] sync_master
   * - 0x0003
     - STATUS
     - RO
     - 0
     - [1:0] sync state, [2] slot walk running: set after ``schedule_enable``
       is set while ``SLOT_COUNT`` is not 0, cleared when ``schedule_enable`` is
       cleared or ``SLOT_COUNT`` is 0
   * - 0x0004
     - EVENT
     - W1C
     - 0
     - [0] cs_due, [1] ca_due, [2] sync_clique, [3] async_clique,
       [4] relative_clique, [5] integrated, [6] window_late_load, [7] tx_overrun,
       [10:8] late_drop A, B, C (not stored in the base revision, where they read 0),
       [12] rc_length_error
   * - 0x0005
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as EVENT; ``host_irq`` is high while any enabled EVENT bit is set
   * - 0x0006
     - CT_MARKER
     - RW
     - 0
     -
   * - 0x0008
     - TIME_LO
     - RO
     -
     - local time bits 31 to 0; a read also captures bits 47 to 32 into TIME_HI
   * - 0x0009
     - TIME_HI
     - RO
     - 0
     - [15:0] captured local time bits 47 to 32
   * - 0x000A
     - INCREMENT
     - RW
     - 0x0008_B216
     - local-time increment per cycle, 2^-16 ns
   * - 0x000B
     - SLEW_RATE
     - RW
     - 0x0000_0400
     - largest slew step per cycle, 2^-16 ns
   * - 0x000C, 0x000D
     - SCHED_START
     - RW
     - 0
     - schedule start time, bits 31 to 0 and (0x000D [15:0]) 47 to 32
   * - 0x000E
     - CLUSTER_CYCLE
     - RW
     - 0
     - ns
   * - 0x000F
     - WINDOW_COUNT
     - RW
     - 0
     - [8:0] windows in the list, 0 to 256
   * - 0x0010
     - SLOT_COUNT
     - RW
     - 0
     - [9:0] slots in the schedule, 0 to 512
   * - 0x0011
     - MAX_DELAY
     - RW
     - 0
     - ns
   * - 0x0012
     - EXPECTED_OFFSET
     - RW
     - 0
     - ns, below 2^K
   * - 0x0013
     - PRECISION
     - RW
     - 0
     - ns, PRECISION + 2048 below 2^(K-1)
   * - 0x0014
     - SYNC_CONFIG
     - RW
     - 0
     - [4:0] K, [15:8] sync domain, [23:16] sync priority
   * - 0x0015
     - THRESHOLDS
     - RW
     - 0
     - [5:0] integrate, [13:8] sync, [21:16] async
   * - 0x0016
     - LISTEN_TIMEOUT
     - RW
     - 0
     - ns
   * - 0x0017
     - CA_OFFSET
     - RW
     - 0
     - ns
   * - 0x0018
     - MEMBERSHIP
     - RO
     - 0
     - synchronous membership of the last evaluation
   * - 0x0019
     - ASYNC_MEMBERSHIP
     - RO
     - 0
     - asynchronous membership of the last evaluation
   * - 0x001A
     - LAST_CORRECTION
     - RO
     - 0
     - last applied correction, signed ns
   * - 0x001C
     - TX_RC_FREE
     - RO
     - 512
     - free words in transmit buffer 1
   * - 0x0020 + 8c + n
     - counters
     - RO, write clears
     - 0
     - 16 bits, saturating, for channel c (0 A, 1 B, 2 C): n = 0 DELIVERED,
       1 DUPLICATE, 2 CRC_ERROR, 3 FRAME_ERROR, 4 UNKNOWN, 5 OUT_OF_WINDOW,
       6 OVERFLOW, 7 PCF
   * - 0x0040
     - TABLE_ADDR
     - RW
     - 0
     - [8:0] row, [13:12] table (0 schedule, 1 window, 2 rate-constrained)
   * - 0x0041, 0x0042
     - TABLE_DATA_LO, TABLE_DATA_HI
     - RW
     - 0
     - row bits 31 to 0 and 63 to 32; a read of a rate-constrained row leaves
       TABLE_DATA_HI unchanged
   * - 0x0043
     - TABLE_CMD
     - WO
     -
     - 1 writes the row from TABLE_DATA, 2 reads it into TABLE_DATA; the
       transfer is acknowledged once the table access is done; reads 0

Bits outside the listed fields read 0 and ignore writes. A counter that
saturates stays at 0xFFFF until cleared. ``LAST_CORRECTION`` is
a 32-bit two's complement number. A step adds whole nanoseconds and keeps the
fraction, and the transparent clock is truncated to whole nanoseconds. A CA in
INTEGRATE is ignored; a CA in WAIT_CA integrates whatever its membership. A
register write to a record row leaves the record valid bit as it is. A counter
written in the same cycle as it counts reads 0 afterwards.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - a record row of the window table
     - redundancy decisions of A, B, C and a register write
     - decisions are serialized and each sees every earlier decision. A register
       write to a row with a decision in flight waits until its write-back is
       done, then overwrites it. A register read returns the row as stored,
       with every decision settled before the read and possibly some settled
       up to four cycles after it
   * - a link row of the window table
     - close-time write at a window's opening and a register write
     - the later one stands; the block writes bits 47 to 0 only
   * - transmit buffer 0, one word
     - host write and transmit read in the same cycle
     - the read returns the old word. The host must not rewrite a frame from its
       slot until its last word has left
   * - transmit buffer 1
     - host writes and transmit reads
     - never the same word: a queued frame's words are not reused before it has left
   * - a schedule row
     - register write and the dispatcher's read ahead
     - a slot row written within one slot before it is reached may take effect
       only from the next cluster cycle
   * - next_release(k)
     - register write and the block's update at a release
     - the later one stands
   * - an ``EVENT`` bit
     - the block's event and a write of 1 to clear it in the same cycle
     - the bit stays set
   * - any register
     - a request during a core reset, or in the first cycle after it
     - executed once after the reset, on reset values
   * - any register
     - a request in the first ``clk_reg`` cycle after the register-port reset
     - taken as a new request

Revisions
---------

The base revision delivers late time-triggered frames with the late flag. The
late-frame drop revision discards them: a late frame stores no word from the
cycle in which it is known to be late, its descriptor marks it dropped, and the
channel's ``EVENT.late_drop`` bit is set. It is counted as OUT_OF_WINDOW.
The bit is set three cycles after the dropped frame's last word is held, also
while frames ahead of it wait for ``host_out_tready``. A
late frame that also fails its CRC or ends in a frame error keeps the outcome
order given for the receive ports: it is counted as a CRC or frame error and
does not set ``late_drop``. ``CONFIG[15:8]`` tells the revisions apart.
