Kirkjufell-TTES specification
=============================

Kirkjufell-TTES (level and top module ``ttes``) is the triple-channel
time-triggered Ethernet end-system controller of the network interface chip. It
receives frames on three redundant channels (A, B, C) from the chip's MAC block,
checks them against virtual-link and receive-window tables, keeps its local
clock synchronized to the network, and sends time-triggered and rate-constrained
frames on all three channels. The host bridge reaches it over two 32-bit
AXI4-Stream ports and a request/acknowledge register port. It is built flat in
IHP SG13G2 with eight SRAM macros at 115 MHz.

What is seen at the ports and registers is specified in the interface document
(Kirkjufell-TTES interface). This document gives the structure that produces it:
units, pipelines, clocking, memories, floorplan, power and budgets. The
algorithms follow "An Optimized Implementation of a Fault-Tolerant Clock
Synchronization Circuit" (NASA TM-109176, sections 2 and 2.2) for the
fault-tolerant midpoint and "TTEthernet: Time-Triggered Services for Ethernet
Networks" (sections III-B to III-E and III-I) for synchronization, startup,
membership, clique detection and the permanence function.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - clocks
   * - ``clk_core``
     - 8.70 ns
     - everything but the register-port interface
   * - ``clk_reg``
     - 40 ns, asynchronous
     - the register-port handshake, its held registers and ``reg_rdata``

The only crossings are the register handshake and the two resets. The request
level goes from ``clk_reg`` to ``clk_core`` through two flip-flops, and the
acknowledge level comes back the same way. Address, write data and read data are
held in registers without reset that load only when a transfer is accepted, and
they are stable while the level that qualifies them crosses. The transfer phase
lives in the ``clk_reg`` domain (unit ``reg_port``):

.. list-table::
   :header-rows: 1

   * - state
     - request level to the core
     - leaves when
   * - IDLE
     - 0
     - ``reg_req`` is high: the held registers load, go to SENT
   * - SENT
     - 1 while the core is out of reset, as seen in ``clk_reg``
     - the synchronized acknowledge rises while the core is out of reset, as
       seen in ``clk_reg``: ``reg_rdata`` loads, ``reg_ack`` rises, go to ACKED.
       An acknowledge that crosses during a core reset is ignored, and the
       request is raised again after it
   * - ACKED
     - 0
     - ``reg_req`` is low and the synchronized acknowledge is low: ``reg_ack``
       falls, go to IDLE

The core side synchronizes the request level, and executes a command on its
rising edge. The edge detector and both synchronizer stages reset to 1, so a
level that is already high when the core leaves reset is not taken as a new
request, and a request withdrawn during a short core reset is executed once,
when it rises again. The acknowledge synchronizer in ``clk_reg`` resets to 1 for
the same reason. The acknowledge level rises
when the command is done and falls when the synchronized request falls. The
``clk_reg`` domain sees the core reset through its own reset synchronizer,
which is asserted asynchronously by ``rst_core_n``, so a short pulse is never
missed. Its output clears the request level as an asynchronous reset, so that
no request reaches a core that has already left a short reset. As data it is
taken into the handshake only through a second two-flop synchronizer
(``core_ready``), because an asynchronous fall used as data at a ``clk_reg``
edge could load the phase, ``reg_ack`` and ``reg_rdata`` from different values.
``core_ready`` falls at the second ``clk_reg`` edge after the assertion, or the
third when the assertion falls inside the first edge's setup and hold window.
While it is low, the request level stays low and an arriving acknowledge is
ignored. Once it rises, the level rises again and the core executes the command
once on its fresh state. This covers a
core reset that comes before the execution (the command waits) and one that
comes between execution and acknowledge (the command is executed again after
the reset, unless the acknowledge arrives before ``core_ready`` falls and
completes the transfer).

Resets are asserted asynchronously and released through ``reset_sync`` in their
own domain. In ``shift`` mode ``scan_mode`` bypasses the synchronizers so that the
tester holds the resets directly. Registers that drive SRAM inputs have no
asynchronous reset. Their enables are cleared synchronously while the core reset
is asserted. An asynchronous clear would change address and data right after
the edge that starts an access, inside the SRAM's hold time, and could write a
wrong row of a table that survives the reset.

Modes:

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``scan_mode``
   * - ``func``
     - 8.70 ns and 40 ns
     - 0
     - 0
   * - ``shift``
     - both 40 ns
     - 1
     - 1

Full scan uses muxed scan flip-flops on eight chains, seven on ``clk_core`` and
one on ``clk_reg``, so that no chain mixes clocks. Clock gates (``clock_gate``,
``sg13g2_slgcp_1``) have their test enable tied to ``scan_en``. They are
instantiated in the RTL for register banks that load together: window entries,
configuration registers and per-port header registers.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``rx_port`` (x3)
     - input registers, frame parser, CRC-32 check, timestamp, link match,
       staging write, frame outcome and descriptor, PCF fields, counters
   * - ``window_bank``
     - 2 x ``RX_WINDOWS`` window entries compared every cycle with local time
   * - ``window_loader``
     - walks the window list, loads entries ahead, writes each window's close
       time to its link row at the opening
   * - ``window_table_arbiter``
     - access slots of the window table, redundancy decisions with the record
       valid bits and the bypass
   * - ``local_time``
     - the time base, with increment, slew and step
   * - ``clock_sync``
     - permanence point, deviations, fault-tolerant midpoint, membership,
       clique detection, startup and integration
   * - ``dispatcher``
     - schedule walk, slot match, rate-constrained shaping, line-busy time,
       schedule and rate-constrained tables
   * - ``tx_engine``
     - transmit buffer reads, transparent-clock update, CRC regeneration, the
       three transmit port registers
   * - ``buffer_manager``
     - ``host_in`` into the transmit buffers, staging out to ``host_out``,
       descriptor queues, buffer accounting
   * - ``reg_port``, ``reg_file``
     - handshake and crossing, register map, table access, interrupt

Local time
----------

``local_time`` holds the time base: 48 bits of nanoseconds and 16 bits of
fraction. Its integer part (``time_base``) is registered once more in every
consumer group that timestamps or measures (the dispatcher, each receive port
and clock synchronization) in a register named ``time_copy``, kept through
synthesis. That copy is local time in every statement of the interface
document. A unit that needs to act in the cycle in which local time reaches a
value compares with ``time_base``, which is the value the copy will hold in the
next cycle, and registers the result. The window bank does only that, so it
compares ``time_base`` itself and keeps no copy; it sits beside the time base in
the centre of the floorplan.

Receive pipeline
----------------

Each receive port takes one word every cycle with no gap between frames. With
c0 the cycle in which the first word is in the input register:

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - c0
     - timestamp is the port's ``time_copy``; the window bank's ``window_open``
       vector is captured as the snapshot; the word is written to staging
   * - c1
     - the second word gives the CT ID
   * - c2
     - link query to the window bank (link index and snapshot); link row read
       requested from the window table
   * - c3
     - the bank replies: hit and the window's open time
   * - header read + 2
     - the link row arrives: valid, class, CT ID bits, close time. The frame's
       class and its window-closed term are known from here on
   * - last word + 1
     - CRC and length are known; the outcome is settled, and a redundancy
       decision is requested where one is needed
   * - decision done
     - the descriptor is written

The window state sampled at c0 is that of the first word's own timestamp,
because the bank compares with ``time_base`` and registers the result. A window
entry keeps its link and open time for at least three cycles after its close, so
the reply at c3 is that of the snapshot's window. The window-closed term of a
frame (a time-triggered frame outside every window of its link, at or after the
close time in its link row) is cleared at each first word and is valid from the
link row's arrival. A copy of it travels with the frame to its descriptor, so
that a next frame starting right behind cannot clear it before the descriptor is
written. In the late-frame drop revision the live term gates the staging write
enable and holds the write pointer at the frame's first word, so a late frame
leaves a descriptor of 0 words, and the copy gates the descriptor's keep and
sets the sticky status when the descriptor is written, three cycles after the
frame's last word is held, also while frames ahead of it wait for
``host_out_tready``. The sticky status bits are ``EVENT[10:8]`` of the register
file. The base revision does not store them and reads them as 0, and
the revision adds them as three flip-flops, one beside each channel's
window-closed register.

Staging is never rolled back over a later frame. Each frame is written from the
current write pointer and gets a descriptor (start, words, bytes, keep, late,
class, link, timestamp) in its channel's queue of four once its outcome is
settled. The descriptor follows the last word by at most 24 cycles, unless
short frames on all three channels hold decisions back (section Window table
access). A frame that
is found bad by its own last word (error flag, runt, oversize, a cut frame)
needs no decision: the write pointer returns to its first word in the cycle
after its last word, before any word of the next frame is written, and it gets
no descriptor. This keeps a storm of short bad frames from filling the queue. A
port takes a first word only if the staging buffer has at least 380 free words,
the queue holds at most two descriptors and no more than one earlier frame of
the channel still waits for its descriptor, so neither can overflow. At one 64-byte frame every 16
cycles this holds while decisions take at most 16 cycles after the last word.

Window table access
-------------------

The window table is a single-port SRAM shared by the three ports (link row reads
and redundancy decisions), the loader (list reads and close-time writes) and the
register port. Access goes by fixed slots of a free-running 2-bit counter that
is 0 in core cycle 0: slot 0 belongs to port A, 1 to B, 2 to C, and 3 to the
loader, or to the register port when the loader does not ask. Each of the
slots 0 to 2 carries at most one access, in this order: the write-back of the
decision issued in the same slot four cycles earlier, a link row read of the
slot's own port, the oldest waiting decision of any port. A write-back can
therefore move a link row read of another port to that port's next slot. The
loader and the register port hold their request until it is accepted.

Decisions are issued in the order in which the ports raise their requests. A
port raises its request two cycles after its frame's last word, so this is the
order of the frames' ends, and requests raised in the same cycle go in channel
order A, B, C. Three age bits, one for each pair of ports, are set when a
request arrives. Only the oldest waiting decision is issued, and it takes any
of the slots 0 to 2 that no write-back and no link row read of the slot's own
port holds. Its write-back lands four cycles later in the same slot, so the
bypass below is unchanged. Slot order alone would let a frame that ended later
be decided first, so that a rate-constrained copy was judged against the wrong
record, and issuing the oldest decision only in its own port's slot would hold
the others behind that port's link row reads, so that under back-to-back 64-byte
frames on all three channels a decision could still be in flight when its
port's next frame ended. With any free slot, a decision is issued at most eight
cycles after it becomes the oldest (one link row read on each port) and is done
at most 13 cycles after its frame's last word, so the port takes its next
64-byte frame at port rate. That figure comes from a cycle model of the slots
over every phase of back-to-back frames on the three channels, which is not
kept; the bench checks decision order and delivery over every phase at 1 Gb/s
(run ``errors``, case E15), the order of two copies that end a cycle apart
while a decision on the third channel, its write-back or the shared slot holds
them, for each order of two channels and each phase of the slots (case E17),
and port rate in run ``workload``.
Frames of three or four words back to back on all three channels take every
slot 0 to 2 with link row reads, so a decision can then wait until they stop.

An access issued in cycle t has its SRAM inputs in registers during t. The read
data is registered beside the macro at the end of t + 1 and is available to
every requester in cycle t + 2 (``table_rdata``, with a valid pulse for the
requester).

A redundancy decision reads the link's record row in a slot t, decides in t + 2
from the row, the link's record valid bit and the bypass, and reports the result
in t + 3. An accepted decision sets the record valid bit at the end of t + 2 and
writes bits 47 to 0 of the record row in the next turn of the same slot, t + 4.
A read issued in t misses every write issued in t or later, so the decision in
t + 2 takes the record from the newest accepted decision of the three cycles
before it on the same row, if any, in place of the SRAM data. A decision four
cycles earlier had the same slot, and had it accepted, its write-back would have
taken the slot of this read. The 128
record valid bits are flip-flops cleared by the core reset, so no record
survives a reset.

A register write to a record row is held while a decision on the same row is in
flight, from its read until its write-back, and is then issued in a later slot
3. Later decisions read it from the SRAM. The loader writes bits 47 to 0 of a
link row only, through the bit mask. The bit masks are the only partial writes.

Both protocols were checked in Murphi before their RTL was written (make model):
the messages between the copies and the table, and the cycle-by-cycle pipeline
with the slots, the bypass and the register port. The pipeline model was updated
with the decision order: it checks issue in request order with ties A, B, C, one
decision a slot, the oldest issued in any free slot within six cycles with one
link row read pending, and the write-back in its decision's slot. It runs with
one link row read in all, since two took it past five minutes.

Window bank and loader
----------------------

Each of the 2 x ``RX_WINDOWS`` entries holds a link index, an open time and a
close time, behind one clock gate per entry. With ``RX_WINDOWS`` windows open,
the other ``RX_WINDOWS`` entries hold the windows that open next, so a group of
windows that opens as another closes is loaded while the first is still open. In every cycle each loaded entry is
compared with ``time_base``: open when open time <= ``time_base`` < close time.
The registered result is ``window_open``. An entry is free from its close and may
be loaded again three cycles later. At its opening the entry asks the loader to
publish its close time to the link row.

The loader walks rows 256 to 256 + ``WINDOW_COUNT`` - 1 in order. It reads the
next window ahead, computes its open and close times from the cluster-cycle base
and loads it into the bank when an entry is ready. After the last row the base
advances by ``CLUSTER_CYCLE`` and the walk starts again. A clear of
``schedule_enable`` stops the walk and frees the entries that are loaded but not
yet open.

Clock synchronization
---------------------

``clock_sync`` keeps the last PCF of each channel in a held register set, computes
each permanence point and deviation in 48-bit arithmetic, and handles the
channels of one cycle in the order A, B, C, so that the outcome equals handling
them one after the other. A PCF is taken at the end of the cycle after its
``pcf_valid``; an integration step reaches the time copies four cycles later.
These points settle what the interface document leaves open:

* PCFs whose timestamps were taken before a step, on another channel in the
  same cycle or arriving within 19 cycles of the decision, are judged against
  the frame that integrated (with the step added). A 64-byte PCF reaches
  ``clock_sync`` 16 cycles after its first word, so this is exact for PCFs.
* The IN frame that integrates sets the time and is not itself counted: it adds
  no deviation and no membership. With IN frames on one channel only, the first
  evaluation therefore finds a synchronous clique unless ``THRESHOLDS.sync`` is
  0; with three channels the other two copies arrive after the step and count.
* The acknowledge timer starts at the local time of the cycle in which the CS is
  taken, not at its permanence point. The listen timeout and the acknowledge
  timer share one deadline register.
* The evaluation point is detected as a crossing from the half cycle before it
  to on or after it, so a step forward cannot skip it, and it fires once per
  integration cycle. PCFs taken in the evaluation cycle count for the next one.
* A step does not cancel the remaining slew.
* Evaluation is pipelined: membership is updated one cycle after the evaluation
  cycle; the correction, ``LAST_CORRECTION``, the clique events and the return to
  INTEGRATE follow three cycles after it.

Adders and comparators of 48 bits are mapped as parallel-prefix (Kogge-Stone)
adders in synthesis; sums of three terms are written as explicit carry-save
stages.

Transmit pipeline
-----------------

A rate-constrained head that was released, with ``tx_enable`` set, through two
passes of the walk over the last slot without starting has been offered every
gap of the schedule and fits none, since it starts at the first gap that holds
its line time. The dispatcher then drops it once the engine is idle (no frame
of transmit buffer 1 is then between its launch and its last read): the queue
pops it, its words are freed as if sent, and ``EVENT.rc_length_error`` is set.
Without the drop such a head would hold the queue, and ``host_in``, for good.

The dispatcher reads the next slot row ahead and compares its slot time with
``time_base``, so its registered ``launch`` is high exactly in the cycle m in
which local time reaches the slot. The first word reaches the ports at m + 5:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - m
     - launch: buffer address, length and PCF flag from the dispatcher
   * - m + 1
     - address register at the transmit buffer
   * - m + 2
     - SRAM read, data registered beside the macro
   * - m + 3
     - engine: transparent-clock update of words 8 and 9, byte enables
   * - m + 4
     - transit register; the CRC runs one word behind, from here
   * - m + 5
     - port registers of A, B and C; the FCS and the carry into the high bytes
       of word 8 are put in here

The transparent clock's high 16 bits travel in word 8, but the carry into them
comes from word 9, a cycle later, so word 8's high bytes are corrected at the
port registers and the CRC takes that correction in with word 9. A CRC update of
a word with variable enables takes most of a cycle at the slow corner, so it has
a stage of its own. Nothing can stall this path. The dispatcher paces frames by line time, so a
slot never finds the engine busy in a valid schedule.

Sizing
------

``RX_WINDOWS`` was 16 in the plan, to be set from 8 to 20 once the first
synthesis gave the cell count, so as to come nearest 32,000 logic cells. The
first synthesis of the whole RTL gave 64,500 cells at 16 windows and 58,000 at
8 (about 820 cells a window), so ``RX_WINDOWS`` is 8, the setting nearest the
planned size. The units came out larger than their estimates, mostly in
flip-flops: the window bank at 670 cells an entry, clock synchronization at
12,400 against 4,600, the buffer manager at 6,500 against 3,000. The table sizes, 128 links, 256 windows, 512
slots and 256 rate-constrained links, follow from the SRAMs of the plan.

RTL freeze
----------

The RTL is frozen at commit 7d4a3bd, the RTL of the first pass through routing
and sign-off. A later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, named in its commit. The outline is sized on this
RTL: the placed design fills 52% of the L-shaped core of a 2645 x 1890 um die
(1.40 to 1) with a 794 x 662 um notch (30% by 35%).

Two changes after the freeze give the skid buffer's four spare registers an
asynchronous reset, written as a loop over the spares (``rtl/skid_buffer.sv``),
so that every bit of the output stage, ``host_out_tkeep[0]`` included, has a
defined start state; no cycle at the ports changes.

Five later changes, each with a bench case that fails on the RTL before it,
are described where the design is:

* redundancy decisions issued in end order (section Window table access);
* a rate-constrained head that fits no gap between slots dropped (section
  Transmit pipeline);
* the core-reset view taken into the register handshake's data through a
  second synchronizer, and clearing the request level as a reset (section
  Clocks, resets and modes);
* a window bank of 2 x ``RX_WINDOWS`` entries, with the windows loaded ahead
  dropped at a clear of ``schedule_enable`` (section Window bank and loader;
  design review findings S4 and S7), 62,191 synthesized cells at
  ``RX_WINDOWS`` 8, within the 64,000-cell ceiling;
* ``EVENT[11:8]`` not stored in the base revision, so that the late-frame drop
  revision adds its three status flip-flops (section Receive pipeline).

