Receive buffer manager specification
====================================

The receive buffer manager (``rbm``) assigns 2 KB receive buffers to the
segments of messages on 4,096 connections, reclaims the buffers that software
hands back, and keeps each connection's credit window consistent with both.
It is written as it will tape out. The FPGA prototype wraps it in a shell with
two RGMII gigabit ports, a 128 MB SDR SDRAM that stands in for host memory, two
consumer emulators, a USB FIFO host bridge and trace capture, and closes on an
LFE5U-85F, speed grade 7, in the CABGA554 package.

You will find the signal tables, formats and register map in
`microarchitecture.rst <microarchitecture.rst>`_, the derivations and I/O timing
budgets in `budgets.rst <budgets.rst>`_, the clock and reset plan in
`clocks.rst <clocks.rst>`_, the rules seen at the ports and registers in
`interface.rst <interface.rst>`_, the pin and bank plan in
`pins.rst <pins.rst>`_ and the protocol models in `models.rst <models.rst>`_.

How a segment is handled
------------------------

A segment is one Ethernet frame of the framed transport. The port receives it,
checks its CRC and header, and sends a segment request to the block. The
connection's engine checks the sequence number against the credit window and
the message state, takes a prefetched buffer and answers with a grant. The
port writes the payload into the granted buffer in SDRAM and then hands the
completion descriptor back to the block, which writes an 8-byte completion
entry to the consumer's completion ring.

The consumer later writes the 4-byte handle to its return ring and rings the
doorbell. The block reads the handle, checks it against the buffer's
ownership record, frees the buffer, returns the credit to the connection and
queues a credit update, which the port sends back to the sender in a credit
frame.

Partition
---------

The block is plain SystemVerilog on one clock (``clk``, the 50 MHz core
clock). It contains no FPGA primitive. Every memory, clock gate and divider in
it is an instance of a wrapper cell. The shell holds everything that is
specific to the prototype board.

Block units (``rtl/block``):

==========================  ======  =======================================================
Unit                        Copies  Job
==========================  ======  =======================================================
Segment dispatch (rbm.sv)   1       Holds one request per port and routes it to engine
                                    ``connection mod 4``. Merges responses and credit
                                    updates, runs the sweep tick and the port-down drain.
Connection engine           4       Read-modify-write pipeline over 1,024 connection
(conn_engine.sv)                    records. Applies the credit and message rules, grants
                                    prefetched buffers, sends claims, takes credit returns,
                                    keeps the per-port pending queues and runs the abort
                                    scan.
Free-cache bank             8       Read-modify-write pipeline over the ownership records
(fc_bank.sv)                        of 4,096 buffers (buffer ``b`` in bank ``b mod 8``).
                                    Keeps the FIFO free list, offers reserved buffers,
                                    applies claims and checks returns.
Allocator and networks      1       Keeps the global free order, feeds the engines'
(bank_fabric.sv)                    prefetch queues, and routes claims to banks and credit
                                    returns to engines.
Reclaim (reclaim.sv)        1       Reads the three return rings, rejects malformed
                                    handles and hands each handle to its bank in ring
                                    order.
Completion writer           1       Writes completion entries in batches, ends messages
(completion_writer.sv)              with abort entries, clears and readies rings.
Register file               1       APB slave, counters, snapshot, window sum, connection
(register_file.sv)                  commands and ring registers.
==========================  ======  =======================================================

Shell units (``rtl/shell``):

==========================  ======  =======================================================
Unit                        Copies  Job
==========================  ======  =======================================================
Gigabit port (port/)        2       RGMII I/O, MAC, CRC, 4 KB dual-clock frame buffer,
                                    header checks, payload DMA, link monitor, credit frame
                                    transmit, MDIO master.
Memory subsystem (memory/)  1       Four-port arbiter on the core clock, crossing FIFOs,
                                    SDR SDRAM controller on the 125 MHz mem clock.
Consumer emulator           2       Reads completion ring ``e``, holds handles for a random
                                    delay, returns them out of order on return ring ``e``,
                                    and injects duplicates, stale replays and malformed
                                    handles on request.
Host bridge                 1       FT601-class 32-bit synchronous FIFO on the 100 MHz usb
                                    clock, command decoder and APB master on the core clock.
Trace capture               1       12,288 entries of 36 bits on the core clock from ten
                                    event sources (port handshakes, emulator returns, the
                                    block's rejected returns and refused window writes),
                                    with per-source enables, a data filter, and a trigger
                                    from a pin, an event condition or a data match.
Reset controller, PLL       1       Resets per domain, core, mem and capture clocks.
==========================  ======  =======================================================

The interfaces between these units are fixed in
`Block internal interfaces <microarchitecture.rst#block-internal-interfaces>`_,
`Arbiter port <microarchitecture.rst#arbiter-port>`_ and
`Shell <microarchitecture.rst#shell>`_.

Wrapper cells
-------------

Each cell exists twice with the same module name and ports. A build reads
``rtl/cells/generic`` or ``rtl/cells/fpga``, never both. The block must
simulate cycle for cycle the same with either set, and ``make top-compare``
checks that on the block's port activity.

==================================  ===================================  ===================================
Cell                                Generic model                        FPGA version
==================================  ===================================  ===================================
``cell_ram_1r1w #(WIDTH, DEPTH)``   Array that starts at zero. A read    DP16KD blocks without output
                                    and a write of one address on one    register, in the narrowest aspect
                                    edge return X.                       ratio that fits the depth.
``cell_ram_dual_clock``             Array with a read stage and an       DP16KD blocks with the output
``#(WIDTH, DEPTH)``                 output register, each with its own   register, port A on the write
                                    enable.                              clock and port B on the read clock,
                                                                         at most 18 bits wide.
``cell_clock_gate``                 Latch-based gate, transparent while  Passes the clock through.
                                    the clock is low.
``cell_clock_divider #(RATIO)``     One-cycle enable pulse every         The same counter.
                                    ``RATIO`` cycles.
``cell_sync #(WIDTH, STAGES)``      Flop chain.                          The same chain with
                                                                         ``async_reg`` and ``keep``.
==================================  ===================================  ===================================

Because the FPGA gate passes the clock through, every register and RAM behind
a gate must be qualified with the same enable. Each engine and each bank owns
one gate and raises its enable for every cycle in which any of its state may
change. A design that relied on the read data of a colliding read and write
would fail in the generic build, so the pipelines forward instead.

Data formats
------------

A buffer handle is 32 bits: generation in bits 31:16, a reserved bit 15 that
must be zero, and the buffer ID in bits 14:0. Buffer ``b`` starts at SDRAM
byte address ``b * 2048``.

A completion entry is two words, the handle and then the descriptor word with
connection, length, first, last, status and phase. A return entry is one
handle. The transport header is 16 bytes after the Ethernet header, so a
64-byte frame carries 30 bytes of payload and a 1,518-byte frame carries
1,484. The bit layouts are in
`Data formats <microarchitecture.rst#data-formats>`_ and
`Transport frames <microarchitecture.rst#transport-frames>`_.

Completion status codes:

======  ================  ====================================================
Status  Name              Entry
======  ================  ====================================================
0       OK                Real handle, payload valid.
1       message aborted   Null handle. Ends the open message of the
                          connection (gap, orphan or in-window sync).
2       port down         Null handle. Written by the abort scan.
3       frame lost        Real handle, payload padded with zeros. The consumer
                          must return the handle.
======  ================  ====================================================

Connection record
-----------------

Each engine keeps 1,024 records of 108 bits in six 1K x 18 lanes, every bit
used. All sequence arithmetic is modulo 2^16.

==============  =====  ======================================================
Field           Bits   Meaning
==============  =====  ======================================================
``enable``      1      Segments are accepted.
``port``        1      Bound port. Segments from the other port are dropped.
``consumer``    2      Completion ring of the connection.
``W``           15     Window set by software, up to 28,672.
``O``           15     Buffers granted and not yet credited back.
``E``           16     Next expected sequence number.
``L``           16     Advertised limit. The sender may send below ``L``.
``open``        1      A message is open.
``message``     12     Low bits of the open message number.
``next_index``  12     Low bits of the next segment index.
``pending``     1      A credit update is queued for the bound port.
``H``           15     High-water mark, the largest ``O`` since the last
                       clear.
``below``       1      ``O`` is below ``H``. Kept with the record so that a
                       grant knows at once whether it raises ``H``.
==============  =====  ======================================================

High-water counters
-------------------

Every connection keeps its high-water mark ``H``, the largest value of ``O``
since its counter was last cleared, so software can size windows from the
occupancy that each connection really reached. ``H >= O`` holds at every
record write, and a core reset rebuilds every record with ``O = H = 0``.

A grant raises ``O`` by one and sets ``H`` to the new ``O`` when ``O`` equalled
``H`` before it. Because ``O`` moves by one at a time and never passes ``H``,
that equality is the whole test. A credit return lowers ``O`` and leaves ``H``.
A configuration write, a plain record read, a pending-queue pop, the sweep and
the abort scan leave both alone.

You read ``H`` in three ways:

* ``CONN_COMMAND`` written with 2 reads the record, and ``CONN_STATE4`` shows
  its ``H``. The record is unchanged.
* ``CONN_COMMAND`` written with 3 reads the record in the same way and, in the
  same pipeline operation, writes ``H = O``. The value read is the largest
  ``O`` since the last clear, counting every operation ordered before the
  command, and a grant ordered after it is counted in the new ``H``. No peak
  is lost between the read and the clear.
* A write of ``HIGH_WATER_CLEAR`` with bit 0 set clears every connection. Each
  engine walks its 1,024 records, one record an operation, and sets
  ``H = O`` on each. The walk takes a pipeline slot only when no other source
  of the engine asks for one, so it never slows traffic, and ``STATUS`` bit 1
  is set until the last record is written. With the engines idle a walk takes
  about 1,030 core cycles.

Grants, returns and register commands on one connection are ordered by the
engine's arbiter, so each command sees exactly the operations issued before
it. The outcomes where these requests meet are listed in
`interface.rst <interface.rst>`_.

Ownership record
----------------

Each bank keeps 4,096 records of 32 bits. The state is FREE, RESERVED or
GRANTED. The 16-bit generation is the one carried in the handle. The 12-bit
link holds the next free index while FREE and the owning connection while
GRANTED. The newest free buffer of a bank stays in the tail registers until
the next append writes it out with its link, so every operation writes the
record RAM at most once.

Credit rules
------------

These rules are the contract between the block and the sender. The order in
which a segment is checked is fixed in
`Credit and message rules <microarchitecture.rst#credit-and-message-rules>`_.

* After every change to a record, ``L`` becomes ``E - O + W`` if that is
  ahead of ``L`` (``(E - O + W - L) mod 2^16`` between 1 and 32,767). ``L``
  never moves back, and every move sets ``pending``.
* A data segment with ``d = (s - E) mod 2^16`` is in window if
  ``d < (L - E) mod 2^16``. Otherwise it is an overrun if ``d < 32768`` and
  late if not. Late and overrun segments, and segments from the wrong port,
  are dropped and counted with the record unchanged.
* An in-window data segment with ``d > 0`` is a gap. ``E`` moves to
  ``s + 1``, so no credit is lost, and an open message is aborted.
* A first segment opens a message. A later segment must match the open
  message number and ``next_index`` on their low 12 bits, or it is dropped as
  an orphan with ``E`` moved to ``s + 1``.
* An in-window data segment on a disabled connection moves ``E`` to ``s + 1``
  and is dropped and counted, so disabling a busy connection leaks no credit.
* A segment that needs a buffer when the prefetch queue is empty is answered
  RETRY and changes nothing. The port retries the same frame.
* A grant sets ``E = s + 1`` and ``O = O + 1``. A credit return sets
  ``O = O - 1``. A configuration write replaces ``enable``, ``port``,
  ``consumer`` and ``W``. Each then applies the limit rule.
* The sweep sets ``pending`` on every enabled connection once a second by
  default (one record of each engine every 48,828 core cycles).

The committed credit of a connection is ``C = (L - E) mod 2^16 + O``. The
limit rule keeps ``C >= W``. The register file keeps the sum of ``C`` over all
connections. A configuration write is refused and counted if
``sum + max(0, W_new - C_old) > 28,672``. A window cut therefore counts at its
old size until the credit returns that it absorbs have come back. Traffic
never raises ``C`` (a grant, a return or an advance of ``E`` can only bring it
down toward ``W``), so a sum that lags by a few cycles errs on the safe side.

Buffer ownership and allocation
-------------------------------

A bank pops the head of its free list ahead of demand, writes it RESERVED
with the generation advanced by one, and offers it to the allocator. The
allocator keeps the global free order, a 32,768-entry FIFO of 3-bit bank
numbers that is pushed with the bank number on every append. It takes the
offer of the bank named at the FIFO head and gives it to the engine with the
fewest prefetched buffers, ties in round-robin order. Buffers are therefore
granted in exactly the order in which they came back across the whole pool.
Until the FIFO has been read through once after a core reset, its entry ``i``
reads as ``i mod 8``.

When an engine grants a buffer, it sends a claim (buffer, connection) to the
bank, which writes the record GRANTED with the owner. A return is accepted
only if its reserved bit is zero, the record is GRANTED and the generations
match. An accepted return writes FREE, appends the buffer and sends a credit
return to the owner's engine. A return with the reserved bit set is rejected
as malformed by the reclaim unit. A return that finds FREE or RESERVED is
rejected as not granted, and one with another generation as stale. Claims
take priority over returns, and returns over pops.

Both pipelines forward. An operation takes the record, and in the banks the
free-list head and tail, from any later stage that holds the same connection
or buffer, so back-to-back operations on one record behave as if they were
done one at a time.

Each bank counts its free (FREE or RESERVED) and in-flight (GRANTED) buffers,
and the edge that writes a new state changes both counts. Free plus in-flight
is therefore 4,096 in every bank on every cycle, and a snapshot of all eight
banks always sums to 32,768.

Rings
-----

There are four completion rings and three return rings. Consumers are fixed:

==============  ===============  ==============  =========================
Consumer        Completion ring  Return ring     Index writes
==============  ===============  ==============  =========================
Emulator 0      0                0               direct ports and APB
Emulator 1      1                1               direct ports and APB
Host software   2 and 3          2               APB through the bridge
==============  ===============  ==============  =========================

A ring holds ``2^n`` entries, with ``n`` from 8 to 16 for completion rings and
8 to 15 for return rings. Size and enable may be changed only while the ring
is disabled. Producer and consumer indexes are ``n + 1`` bits wide. The low
``n`` bits address the entry and the top bit is the wrap bit, so a ring is
full when producer minus consumer equals the size and empty when they are
equal. The index registers are listed in
`Register map <microarchitecture.rst#register-map>`_.

The completion writer writes each ring in batches of up to eight entries per
SDRAM command, at least four when four are staged, or whatever is staged
after 64 cycles. A batch never crosses a 2 KB page. It stalls a full ring,
and it takes no descriptor for a ring that is not ready, so the sources of
that ring wait. The reclaim unit reads each return ring in commands of up to
32 entries, at least four when four are there, or after 64 cycles, and moves
its consumer index when the read command is accepted.

SDRAM address map
-----------------

==============================  ========================================
Byte range                      Contents
==============================  ========================================
0x0000000 to 0x3FFFFFF          32,768 buffers of 2 KB
0x4000000 + k * 0x80000         Completion ring k (k = 0 to 3)
0x4200000 + r * 0x20000         Return ring r (r = 0 to 2)
0x4300000 to 0x7FFFFFF          Free, host test area
==============================  ========================================

The controller maps byte address ``a`` to bank ``a[12:11]``, row
``a[26:14]`` and column ``{a[13], a[10:2]}``. A buffer therefore lies in one
row of bank ``ID mod 4``, and consecutive IDs fall in different SDRAM banks.

Trace capture
-------------

The trace records events at the block's ports and the emulators' returns into
a circular buffer of 12,288 entries, one entry per core cycle, and stops a set
number of entries after its trigger. Time marks give the cycle in which each
entry was written to within 256, and a trigger mark gives the exact cycle of
the triggering event. The trace registers every tap before it uses it, so it
runs one core cycle behind the taps. The counts in its marks name the cycles
at the taps, and the register stage shows only in ``trigger_out``, which rises
two cycles after the triggering event. The capture rules are in `Trace capture
<interface.rst#trace-capture>`_.

Settled cases
-------------

The plan left six cases open. They are settled as follows.

Handles after a core reset
   A core reset must make every older handle stale. The bank rebuild reads
   each record and writes it back FREE with its generation advanced by one.
   Generations are set to zero only by FPGA configuration, and are arbitrary
   at ASIC power-up, which is harmless because no handle predates power-up.
   A reset that cuts a record write short leaves the old or the new
   generation in the RAM, so it can only advance a generation once more.

Receive reset during a payload write
   The port pads the payload write to its full length with zeros and sends
   the completion descriptor with the handle and status 3. The consumer
   returns the handle as usual. Only then does ``port_down`` rise and the
   abort scan start.

Sync segments
   A sync carries the last sequence number ``s`` that the sender sent. The
   engine tests ``t = s + 1``. With ``d = (t - E) mod 2^16`` and
   ``w = (L - E) mod 2^16``, the sync is in window if ``0 < d <= w``. It then
   sets ``E = t``, leaves ``O`` unchanged, ends an open message with a
   message-aborted entry and sets ``pending``. ``d = 0`` is current and
   only resends the limit. For example, with ``W = 8``, ``E = 0`` and
   ``L = 8``, if segments 0 to 7 are all lost and the sync carries
   ``s = 7``, then ``E`` becomes 8, ``L`` becomes 16 and all eight credits
   are back.

Stale-handle protection
   Allocation follows the global free order, so a buffer is reused only
   after every buffer that was free when it came back. With the window-sum
   limit the free lists hold at least 32,768 - 28,672 - 48 = 4,048 buffers
   (48 buffers can be RESERVED in the 4 x 8 prefetch places, the 8 allocator
   slots and the 8 bank offer registers). A buffer is therefore reused at
   most once every 4,048 grants, and its generation wraps after
   65,536 x 4,048 / 2.976 M/s = 89 s at the full segment rate. A stale
   return older than that can alias a current handle and free a buffer in
   use. This is the specification's limit on stale-handle age.

Completion ring start
   Each completion ring has an enable bit that a core reset clears. When
   software sets it, the writer writes zero to word 1 of every entry and then
   sets the ready bit. Consumers wait for ready before they poll memory. The
   first pass writes phase 1, so an entry from before the reset or from
   power-up is never taken as new.

Credit updates per port
   Each engine keeps one pending queue per port, as linked lists through one
   1,024-entry link RAM, with head and tail registers per port. A connection
   is in the queue of its bound port exactly while ``pending`` is set. A pop
   reads ``L`` and clears ``pending`` in the same pipeline operation. A
   transmit reset of one port therefore never holds up the other port's
   updates, and a connection moved to the other port while pending is sent on
   the port of the queue it is in.

Resets
------

Each domain has one active-low reset, asserted at once and released on its
own clock. Each can be asserted alone from ``RESET_CONTROL``, and all are
asserted by the reset pin and by loss of PLL lock. No interface accepts a
transfer while the logic behind it is in reset or initializing. The ports
and the arbiter hold ``ready`` low, every dual-clock FIFO shows full on its
write side and empty on its read side until both of its sides are out of
reset, and the block accepts no segment until every engine and bank has
finished its rebuild (``STATUS`` bit 0). The arbiter takes no command until
the SDRAM controller is ready, which is after its power-up sequence and, after
a mem reset, once it has closed the SDRAM banks. APB accesses queue rather
than being refused, as described in `interface.rst <interface.rst>`_, and
complete during the rebuild.

===========  ====================================================================
Reset alone  Effect
===========  ====================================================================
core         Rebuilds every bank and clears every connection record
             (4,096 cycles plus the pipeline depth). Every older handle becomes
             stale, every connection is disabled with ``W``, ``E``, ``L``,
             ``O`` and ``H`` at zero, a running high-water clear ends, ring
             enables and indexes clear, and counters return to zero.
             Emulators, trace, arbiter and the core side of every port restart.
             Every dual-clock FIFO is flushed on both sides, so frames in the
             frame buffers and commands in the memory FIFOs are lost. The SDRAM
             keeps its contents and is not initialized again. The sticky memory
             fault clears. Senders must restart their connections from sequence
             number 0, because the block's ``E`` and ``L`` are reset. The
             FT601 bus side of the bridge restarts with the bridge FIFOs, so
             the bus is released and a word on it is lost. The bridge parser
             discards words until the FT601 has been empty for 1 ms, and
             ``BRIDGE_CORE_RESETS`` counts the reset. The bridge registers and
             ``RESET_CONTROL`` keep their values.
mem          Resets the command path of the SDRAM controller. The SDRAM stays
             initialized, because the controller ends the burst in progress,
             closes every bank, keeps CKE high and goes on refreshing for as
             long as the reset is held, and it does not run the power-up
             sequence again. Commands in its FIFOs are discarded, outstanding
             read words are answered with ``read_error`` and zero data, the
             rest of a write in progress is discarded, write words not yet
             acknowledged are counted in ``MEMORY_LOST_WRITES`` (words already
             written whose acknowledge was still queued among them), and
             ``MEMORY_STATUS`` bit 0 is set until a core reset. Return words lost this way are not
             reclaimed, so software must follow a mem reset with a core reset.
             The host bridge does not wait for the arbiter while
             ``RESET_CONTROL`` bit 1 is set, from the write that sets it to
             the write that clears it. It answers a ``MEMORY_READ`` chunk due
             then with zeros and drops such a ``MEMORY_WRITE`` chunk, and
             counts the command in ``BRIDGE_ERRORS``, so the commands behind
             it, among them the write that ends the reset, still run. A chunk
             due after that write, or during the SDRAM power-up sequence,
             waits until the arbiter takes it, which is once the controller is
             ready again.
rx p         Acts as port down for port ``p``. Frames waiting in the frame
             buffer are flushed uncounted. The frame that the port is handling
             is padded and completed with status 3 if it was granted, and
             counted in ``PORTp_RX_DOWN_DROPS`` if it had not yet reached the
             block or was answered RETRY. Then the abort scan runs. The port
             drops and counts arriving frames until the scan is done and the
             receive clock is back.
tx p         Flushes the credit frame FIFO of port ``p``. A frame in
             transmission is cut short without its FCS, and the far end drops
             it. The frame being queued is sent again from its first word
             after the release.
             Updates wait in the engines' queue for port ``p``. Port ``1 - p``
             is not affected. Lost credit frames are harmless because limits
             are cumulative and the sweep resends them.
usb          Flushes the bridge FIFOs. The command in progress on the core side
             is dropped, counted in ``BRIDGE_DROPPED``, and read words still
             owed to it are discarded. A ``MEMORY_WRITE`` chunk (64 words)
             already issued to the arbiter is finished with zeros, so a write
             cut by the reset leaves zeros behind it. A reset requested
             through ``RESET_CONTROL`` asserts a few cycles after its write,
             but the parser throws words away from the write on, so no word
             sent behind that write runs or is counted. After the release the
             parser discards words until the FT601 has been empty for 1 ms.
             The host must pause for that long and resend the command.
===========  ====================================================================

The PHYs are reset only by the reset pin or loss of PLL lock, never by a
single-domain reset, because a PHY reset stops its receive clock.

Figures reconciled
------------------

Where two figures disagree, the one counted from an external source is kept.

==================================  =================================================
Figure                              Arithmetic and the figure kept
==================================  =================================================
Pins, "about 140 of 259"            16 + 16 (PHYs) + 45 (bridge) + 58 (SDRAM and
                                    reference) + 7 (board) = 142 of 259, counted from
                                    the interfaces' pin lists. 142 is kept.
Segment rate, "2.98 million/s"      125 MB/s / 84 bytes = 1.488 M/s per port,
                                    2.976 M/s for both. 2.976 M/s is kept.
RAMs, "148"                         The plan has 152 (engines take 28, four more than
                                    the estimate). The allocator's free-order FIFO of
                                    32,768 x 3 bits takes 6 more as 16K x 1 blocks,
                                    158 of the device's 208. The count from the RTL is
                                    what the synthesis report is checked against.
4,096 aborts "at one per four       4,096 x 4 x 20 ns = 328 us. The completion writer
cycles, 330 us"                     takes 2.4 to 2.75 core cycles per entry with the
                                    arbiter to itself and about 4 under line-rate
                                    traffic on the other port, about 330 us, as
                                    derived in `budgets.rst <budgets.rst>`_.
==================================  =================================================

Protocol models
---------------

Two Murphi models check the protocol at the smallest size at which requests
collide. ``model/credit.m`` covers the buffer and credit messages with two
connections, two buffers, 3-bit sequence numbers and 2-bit generations, with
wire loss, reordering, duplicated and stale returns, resets and port events.
``model/pipeline.m`` covers the engine and bank pipelines cycle by cycle with
their forwarding paths, the global free order and the pending queues. They
check ownership, credit conservation, the free-list order and the pool sum.
``make model`` runs them outside CI, and `models.rst <models.rst>`_ records
what each leaves out and what it found.
