Ports and registers
===================

The prototype is seen from outside at its pins, and the block at its ports
and registers. Segments come in on two RGMII ports, buffers and rings live in
the SDRAM, and software works through the host bridge and the register bus.
The rules below hold at those places, including the outcome wherever two
requests meet on one address or resource. The signal and register tables are
in `microarchitecture.rst <microarchitecture.rst>`_ (block ports, arbiter
port, register map, host bridge protocol and shell registers), the pins in
`pins.rst <pins.rst>`_, and the figures that the rules rely on are derived in
`budgets.rst <budgets.rst>`_.

Handshakes and resets
---------------------

Every interface inside one clock domain is a valid/ready handshake, and a
transfer happens on a rising edge where both are high. A source holds
``valid`` and its payload until the transfer, with one exception: the host
bridge withdraws a memory command that the arbiter has not taken when
``RESET_CONTROL`` requests a mem reset, as described under `Host bridge`_. Streams marked *no
back-pressure* (segment responses, arbiter read data) have no ``ready`` and
the sink takes one item on every cycle.

While a unit is in reset or initializing it holds ``ready`` low on its inputs
and ``valid`` low on its outputs. ``segment_ready`` stays low until every
engine and bank has finished its rebuild and ``STATUS`` bit 0 is set. A
dual-clock FIFO shows not ready on its write side and not valid on its read
side until both of its sides are out of reset. The arbiter accepts no command
until the SDRAM controller is ready, which is after its 200 us power-up
sequence and, after a mem reset, once the controller has ended the burst in
progress and closed the SDRAM banks. One place accepts and holds a transfer
instead: the APB slave of the block answers every access during the rebuild,
without wait states. A connection command written then stays busy until the
block is ready.

Segment requests and responses
------------------------------

Each port has at most one segment request outstanding and waits for its
response before the next. The response comes 5 core cycles after the request
is accepted when the engine's pipeline is otherwise idle, and at most 8 cycles
later when all eight other sources of the engine (the other port, credit
returns, two pending-queue pops, two abort scans, a register command and the
sweep) are ahead of it, or 9 when that command is a write, which leaves an
empty slot behind it. A step of the high-water clear takes only a slot that
no other source asks for, so it never adds to these figures.

==========  ======================================================================
Response    Meaning
==========  ======================================================================
GRANT       The segment took a buffer. The completion descriptor carries the
            handle, connection, length, first and last. ``abort_previous`` is
            set if an open message ended first.
RETRY       No prefetched buffer. The record is unchanged. The port waits 8
            cycles and sends the same segment again, so its segments stay in
            order.
DROP        The segment was dropped and counted (late, overrun, wrong port,
            disabled, orphan, sync). ``completion_valid`` is set, with
            ``abort_previous`` and no entry, when the drop ended an open
            message.
==========  ======================================================================

A grant's claim reaches the bank a fixed time after the grant. The engine
decides the grant in its stage B (cycle ``n``) and the port sees the response
at ``n + 2``. The claim leaves the engine's claim FIFO at ``n + 1``, passes the
fabric's claim queue and the bank's claim register by ``n + 3``, and is issued
first in the bank at ``n + 3``. A return issued in the bank from ``n + 4`` on
sees the record GRANTED by forwarding. A claim of the other port to the same
bank in the same cycle delays it by one cycle, and no further contention is
possible because each port has one request outstanding.

The port sends each completion descriptor in the order of its responses,
after the payload write of that segment has been accepted by the arbiter. A
grant with no payload is completed at once. The completion writer takes a
descriptor only while its ring is ready, so a connection whose ring is
disabled stalls its port until the ring is enabled.

Completion and return rings
---------------------------

An entry is visible in SDRAM order. The producer index of a completion ring
moves when the arbiter has accepted the last word of a batch. A consumer that
reads entries below the producer index through the arbiter always reads them
after they are written, because the controller runs commands in the order
the arbiter accepts them. A consumer that polls memory instead must first
wait for the ring's ready bit and then take an entry when its phase bit
matches the current pass (1 on the first pass, toggled on each wrap).

Within a ring, the entries of one connection appear in the order of its
segments, and a message-aborted entry comes before the entry of the segment
that caused it. Entries of different connections can interleave.

A return ring's producer index is the doorbell. The writer must ring it only
after the arbiter has accepted the last word of its entries. The emulators do
this, and host software does it by sending ``REGISTER_WRITE`` of
``RR2_PRODUCER`` after the ``MEMORY_WRITE`` of the entries, because the bridge
runs its commands in order and finishes a write before it takes the next
command. The reclaim unit moves ``RRr_CONSUMER`` when its read command is
accepted. A producer may reuse the space from then on, since its later write
is ordered behind that read.

A consumer must never move a consumer index past the producer index, and a
producer never past the ring size ahead of the consumer.

Credit updates
--------------

Each port receives the credit updates of the connections bound to it, as
(connection, limit) pairs. A connection's limit never decreases, updates can
be coalesced, and the order between connections is free. The port packs up to
16 pairs into a credit frame and sends it when 16 are collected or 128 core
cycles after the first. A lost or repeated credit frame does no harm because
limits are cumulative, and the sweep sends every enabled connection's limit
about once a second.

Port down
---------

``port_down[p]`` rises when port ``p`` has seen no receive clock toggle for
800 core cycles (16 us), or its receive reset is asserted, and the port has
finished or padded its payload write and sent every descriptor it owed. The
block then waits until the completion writer holds no descriptor of the
port, scans every record of every engine, writes a port-down entry (status 2,
null handle) for each connection bound to the port with an open message, and
raises ``abort_done[p]`` once all of those entries are accepted by the
arbiter. The port drops and counts arriving frames until ``abort_done[p]`` is
high and its receive clock runs again out of reset, then drops
``port_down[p]``, and the block drops ``abort_done[p]``. The whole sequence
ends within about 365 us, within the 1 ms limit.

A frame that has arrived whole but has not yet reached the port's core side
when the receive clock stops (it needs about len / 8 + 15 receive clock cycles
after its end) stays in the frame buffer until the clock returns. It is then
handled as an arriving frame: dropped and counted in ``PORTp_RX_DOWN_DROPS``
while the port is down, passed on once it is up. A receive reset flushes it
uncounted. A frame cut by a stopped receive clock ends when the clock returns
and is counted in ``PORTp_RX_CRC_ERRORS``.

Block status and event outputs
------------------------------

``ready`` is the register behind ``STATUS`` bit 0. It is low from a core reset
until every engine and bank has finished its rebuild, and ``STATUS`` bit 0
reads the value that ``ready`` has in the setup cycle of the read.
``rr_consumer[r]`` is the register behind ``RRr_CONSUMER``. It moves on the
edge on which the arbiter accepts a reclaim read of ring ``r``, by the length
of that read, and is cleared while the ring is disabled. The shell takes the
ready LED and the emulators' consumer indexes from these two outputs.

``reject_valid`` is high for one cycle for each rejected return and has no
back-pressure. ``reject_reason`` is 1 for a malformed handle (reserved bit
set), 2 for not granted and 3 for stale, and ``reject_handle`` is the whole
32-bit handle as it was read from the return ring.

* Rejections come out in the order in which the reclaim unit read the
  returns, which is ring order within each ring and command order between the
  rings. Two rejections never pulse in the same cycle, because the reclaim unit
  keeps one return at a time in the banks and gives a malformed handle the same
  turn without sending it to a bank.
* A bank's rejection pulses in the cycle after the bank reports its check
  result, and a malformed handle in the cycle after its turn comes.
* ``RETURN_MALFORMED``, ``RETURN_NOT_GRANTED`` and ``RETURN_STALE`` count
  these pulses and nothing else, on the edge that ends the pulse.

``refused_valid`` is high for one cycle for each configuration write that the
window-sum check refuses. ``refused_connection`` and ``refused_window`` hold
``CONN_INDEX`` and the window field of ``CONN_CONFIG`` as they were when
``CONN_COMMAND`` was written. The pulse comes in the first cycle in which
``CONN_COMMAND`` shows busy clear, and ``WINDOW_REFUSED`` counts it on the edge
that ends the pulse.

Neither output pulses during the rebuild after a core reset, because the banks
take no return and the engines take no command until they are ready.

Registers
---------

Block registers are at 0x0000 to 0x0FFF and shell registers from 0x1000, as
listed in `Register map <microarchitecture.rst#register-map>`_ and
`Shell registers <microarchitecture.rst#shell-registers>`_. The following
rules apply beyond those tables.

* Read-only registers ignore writes. An access to an unlisted address gets
  ``pslverr``, which the bridge answers with 0xBADACCE5. The block's APB
  slave has no wait states.
* Counters are 32 bits, wrap, count each event once, and lag the event by two
  or three cycles. ``COMPLETIONS`` counts entries written, including
  message-aborted and port-down entries. ``WINDOW_REFUSED`` counts refused
  configuration writes.
* A write to ``SNAPSHOT`` latches ``FREE_TOTAL`` and ``INFLIGHT_TOTAL`` from
  one cycle. They always sum to 32,768.
* ``WINDOW_SUM`` shows the committed credit summed over all connections, two
  or three cycles after each change.
* ``CONN_COMMAND`` written with 1 writes ``CONN_CONFIG`` to the record of
  ``CONN_INDEX``, and written with 2 reads the record. Other values, and any
  write while bit 31 (busy) is set, are ignored. The command takes
  ``CONN_INDEX`` and ``CONN_CONFIG`` as they are when it is written, so you may
  write them again while it is busy. When busy clears, ``CONN_STATE0`` to
  ``CONN_STATE3`` hold the record as it was just before the command, and bit 1
  shows whether that write was refused.
* ``CONN_COMMAND`` written with 3 is a read-and-clear. ``CONN_STATE0`` to
  ``CONN_STATE4`` hold the record as it was just before the command, as for a
  read, and the record is left with ``H = O``. ``CONN_STATE4`` bits 14:0 show
  ``H``.
* A write of ``HIGH_WATER_CLEAR`` with bit 0 set starts the high-water clear
  of every connection, unless one is running, in which case the write is
  ignored. ``STATUS`` bit 1 reads 1 from the first access after the write
  until the last record of every engine has been cleared. Once a read shows it
  clear, every later command sees every record cleared or changed since. The
  clear runs beside traffic and beside connection commands.
* A configuration write of ``W = 0`` with ``enable = 0`` releases a
  connection. The limit, expected sequence number and outstanding count
  remain, so the sender's credit stays consistent.
* ``CQk_CONTROL`` and ``RRr_CONTROL`` take a new size only in a write made
  while the ring is disabled, clamped to 8 to 16 (completion) or 8 to 15
  (return). A write that enables a disabled ring resets its consumer index
  (completion) or producer index (return) to zero. A completion ring is ready
  (``CQk_STATUS`` bit 0) once every entry has been cleared, which takes at
  least four core cycles per entry, 5.2 ms for 65,536 entries.
* ``CQ0_CONSUMER``, ``CQ1_CONSUMER``, ``RR0_PRODUCER`` and ``RR1_PRODUCER``
  also take writes from the emulators' direct ports. The last write wins, and
  if both come in one cycle the emulator's write wins.
* ``RESET_CONTROL`` bits 1 to 5 hold their resets until written 0. Bits 0
  (core) and 6 (usb) are pulses of 16 core cycles. The register survives a
  core reset. After a core reset, wait for ``STATUS`` bit 0 before you send
  more commands.
* Read ``MEMORY_BUSY_CYCLES`` first. That read latches the matching total in
  ``MEMORY_TOTAL_CYCLES``. A write to ``MEMORY_BUSY_CYCLES`` clears both
  counters a few cycles later.
* ``PORTp_MDIO_COMMAND`` ignores a command written while the master is busy.

Host bridge
-----------

The host sends commands as 32-bit words in the format of the
`Host bridge protocol <microarchitecture.rst#host-bridge-protocol>`_, and the
responses come back in command order. Memory reads are split into commands of
at most 64 words within one 2 KB page. They are paced by a token bucket that
holds one 64-word command and refills at 60 MB/s. Memory writes are split the
same way, and a chunk is issued only when all of its words have arrived.
Commands run in order, so a command behind a ``MEMORY_READ`` runs once the
whole read has been issued (a 2,048-word read takes about 135 us at
60 MB/s). Meanwhile the bridge takes up to 512 command words into its FIFO,
after which the host waits.

The parser's time-out and discard work as follows, with ``T`` = 50,000 core
cycles (1 ms):

* A command is started when its first word is taken. While the parser waits
  for a further word of it, a count runs in every cycle in which the command
  FIFO cannot give that word and the FT601 shows ``RXF_N`` high. A
  ``MEMORY_WRITE`` chunk waits until all of its words are in the FIFO, so its
  count restarts whenever a word arrives, as every count does when the
  parser takes a word. When the count reaches ``T`` the command is dropped,
  ``BRIDGE_DROPPED`` rises by one and the parser starts to discard. A word
  that arrives in the cycle of the drop is discarded with the rest.
* While it discards, the parser takes and drops every word. It stops once
  ``T`` cycles have passed in a row with the command FIFO empty and ``RXF_N``
  high, and takes the next word as a new command.
* The parser also discards after every reset of its own: at power-up, after a
  core reset and after a usb reset. A usb reset asserted while a command is in
  progress drops that command and counts it in ``BRIDGE_DROPPED``. A
  ``MEMORY_WRITE`` chunk already issued to the arbiter is finished with zeros,
  and read words still owed are thrown away. In this prototype the usb reset
  comes only from the reset pin and from ``RESET_CONTROL``. The parser
  finishes that register write before it acts on the request, so no command
  is in progress then. From the cycle after the write it takes and throws
  away every word, although the reset itself asserts a few cycles later, so
  no word that follows the write in the host's stream runs or is counted.
* An undefined opcode drops its own word, counts it in ``BRIDGE_DROPPED`` and
  is not followed by a discard.

A host that sends nothing for more than 2 ms therefore always finds the parser
ready for a new command, whatever it sent before, because a command it could
not finish takes 1 ms to time out and the quiet time then starts again. After
a usb or core reset a gap of more than 1 ms is enough.

The bridge never waits on the arbiter while ``RESET_CONTROL`` bit 1 is set,
that is from the cycle after the write that sets it to the cycle after the
write that clears it. Each chunk is judged when it is due to be issued, and
a chunk that the bridge has presented but the arbiter has not taken is
withdrawn when the bit is set. The bridge judges by the bit and not by the
controller, whose reset asserts a few cycles after the write and which
serves commands again some cycles after the release, so a command sent
right behind either write is treated as the bit says.

* A ``MEMORY_READ`` chunk that the arbiter has not taken is not issued. Once
  the words owed to earlier chunks have come back, each of its words is
  answered in order with zero, as a word with ``read_error`` would be. These
  words are not paced, and they enter the response FIFO only when it has room.
* A ``MEMORY_WRITE`` chunk that the arbiter has not taken is dropped. Its
  words are taken from the command FIFO once all of them have arrived, as for
  an issued chunk, and thrown away.
* Either command counts once in ``BRIDGE_ERRORS``, however many of its chunks
  fail. A later chunk of the same command is issued normally if the bit has
  been cleared by then.
* Chunks that the arbiter took before the mem reset end as the mem reset
  rules of the arbiter port say. Their read words come back with
  ``read_error`` and zero data, and their write words are discarded and
  counted in ``MEMORY_LOST_WRITES``.

The commands behind such a chunk therefore run, so a ``REGISTER_WRITE`` of
``RESET_CONTROL`` that ends a mem reset takes effect however many memory
commands wait ahead of it.

At every other time a chunk waits for the arbiter. After the write that
clears bit 1 the arbiter takes commands again once the controller is ready,
and the chunk is then served normally. In ``top-bridge_recovery`` a read sent
right behind that write is answered 1.0 us after the write. The SDRAM
power-up sequence (200 us) also ends before the arbiter takes a command, but
the parser's 1 ms of quiet after power-up ends later still, so no chunk
waits for it.

The bridge registers (0x1020 to 0x1030) are reset only at power-up, by the
reset pin or loss of PLL lock, so they keep counting across core and usb
resets. A command cut by the reset pin is therefore not seen in them.
Writes to the read-only ones are ignored without an error. They count as
follows:

* ``BRIDGE_COMMANDS`` counts every command whose opcode is defined, when its
  first word is taken, including commands dropped later. A read of
  ``BRIDGE_COMMANDS`` counts itself.
* ``BRIDGE_ERRORS`` counts each register access that ends with ``pslverr``
  (a read then answers 0xBADACCE5, a write is ignored), each
  ``MEMORY_READ`` in which at least one word came back with ``read_error`` or
  was answered with zero while ``RESET_CONTROL`` held the mem reset (those
  words read as zero), and each ``MEMORY_WRITE`` with a chunk dropped then. A
  memory command counts once.
* ``BRIDGE_DROPPED`` counts undefined opcodes, commands dropped by the
  time-out and commands cut by a usb reset.
* ``BRIDGE_CORE_RESETS`` counts core resets started by ``RESET_CONTROL`` bit 0.
  It is counted outside the core domain, so the core reset does not clear it.
* ``BRIDGE_SCRATCH`` holds any value written to it.
* Addresses from 0x1034 to 0x103F get ``pslverr``.

A register can legitimately hold 0xBADACCE5, so a read that returns it is an
error only if ``BRIDGE_ERRORS`` has moved.

Host software interfaces
------------------------

The host programs in ``sw/`` reach the device through a transport, named on
their command lines as ``kind:argument``:

==========  ==================  ===============================================
Transport   Argument            Carries
==========  ==================  ===============================================
``sim:``    socket path         a socket of ``rbm-sim``, in the message format
                                below. Time is the simulator's.
``dev:``    character device    the bridge's 32-bit words in order, little
                                endian, in both directions (an FT601 driver's
                                FIFO channel). Time is ``CLOCK_MONOTONIC``.
``raw:``    interface name      whole Ethernet frames through an ``AF_PACKET``
                                socket bound to EtherType 0x88B5. Time is
                                ``CLOCK_MONOTONIC``.
==========  ==================  ===============================================

The bridge takes ``sim:`` and ``dev:``, a port takes ``sim:`` and ``raw:``.
No board exists for this prototype, so ``dev:`` and ``raw:`` are built but have
never been run.

Every time that the library or ``rbm-send`` uses (time-outs, quiet times,
delays and rates) is read from the transport. In ``rbm-sim`` that is simulated
time, because the simulation runs thousands of times slower than the board and
a host timer in wall time would expire far too early.

A bridge transport is opened exclusively, because responses carry no tag and
two clients would take each other's words. ``dev:`` takes an ``flock``
exclusive lock on the device and fails if it is held. ``rbm-sim`` serves one
client per socket and refuses a second.

Simulator sockets
~~~~~~~~~~~~~~~~~

``rbm-sim`` runs the whole top level with generic cells, the SDRAM and MDIO
models, a model of the FT601 and its host side, and a PHY model per port. It
listens on three Unix-domain stream sockets in the folder given with
``--sockets``: ``bridge``, ``port0`` and ``port1``. It runs free in simulated
time and never waits for a client.

Every message in either direction is a 16-byte header followed by a payload.
Numbers are little endian.

=====  =====  =================================================================
Byte   Size   Field
=====  =====  =================================================================
0      4      kind
4      4      payload length in bytes
8      8      simulated time in picoseconds when the simulator sent the message
              (zero from a client)
=====  =====  =================================================================

=====  ==============  ==========  ============================================
Kind   Name            Direction   Payload
=====  ==============  ==========  ============================================
1      ``TIME``        to client   none. Sent on every socket each 1 us of
                                   simulated time and when a ``WAIT`` falls due
2      ``WORDS``       both        bridge words, 4 bytes each. To the simulator
                                   they enter the FT601 model's host queue, from
                                   it they are words the bridge wrote
3      ``FRAME``       both        one Ethernet frame from destination address
                                   to payload, without preamble and FCS, 60 to
                                   1,514 bytes. To the simulator the PHY model
                                   sends it to the port's receive pins, from it
                                   it is a frame that the port sent with a good
                                   FCS
4      ``PHY``         to sim      ``action`` (4 bytes) and ``count`` (4 bytes).
                                   Action 1 drops the next ``count`` frames from
                                   the client, action 2 sends them with a wrong
                                   FCS
5      ``REFUSED``     to client   a reason in text. The simulator then closes
                                   the connection
6      ``WAIT``        to sim      a time in picoseconds (8 bytes). The
                                   simulator sends ``TIME`` when it gets there
=====  ==============  ==========  ============================================

The FT601 model holds up to 1,024 words in each direction (an assumed depth)
and drives ``RXF_N``, ``TXE_N`` and the data bus at 100 MHz as the 245-mode
bus of the FT600Q-FT601Q IC Datasheet describes. Words move between its FIFOs
and the socket without delay, so the host's own latency is not modelled. A
frame that the port sends with a bad FCS is counted by the PHY model and not
passed on.

Control socket of rbm-consume
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rbm-consume`` holds the bridge, other programs reach the device
through its control socket (``--control``), in the same message format. A
client sends ``WORDS`` holding a whole batch of commands, and gets back one
``WORDS`` message holding exactly the responses of that batch, or
``REFUSED`` with a reason if the batch cannot be parsed or the bridge failed.
``rbm-consume`` sends the batch between two of its own, so no other command
comes between its words. ``rbmctl --via PATH`` works this way. After a batch
that writes ``RESET_CONTROL`` with the usb reset bit, the server resynchronizes
before it replies, because the bridge drops words until it has been quiet for
1 ms. If that resync fails, the client gets ``REFUSED``.

Recovery
~~~~~~~~

The library keeps a count of the response words it is owed. When a response
word does not come within 10 ms of transport time while words are owed, or
when a caller asks, the library resynchronizes:

#. It stops sending and reads and throws away every word that arrives, until
   2 ms of transport time have passed without a word. That is longer than the
   parser's 1 ms quiet time, so the parser is ready for a new command.
#. It sends a batch of three commands: a write of a random value ``R`` to
   ``BRIDGE_SCRATCH``, a read of ``BRIDGE_SCRATCH`` and a read of
   ``BRIDGE_DROPPED``.
#. It throws away words until one equals ``R``. The next word is the dropped
   count. If ``R`` does not come within 10 ms, it starts again from step 1, at
   most three times, and then reports the bridge lost.
#. It returns the dropped count, so the caller can check that it moved as
   expected (by one for a command that the time-out dropped).

Every call that was waiting for a response when the words were lost returns
an error. Commands of an unfinished batch must be sent again by the caller if
they are needed, because the library cannot know which of them ran.

Status LEDs
-----------

======  ==============================================================
LED     Lit when
======  ==============================================================
0       the PLL is locked
1       the block is ready (``ready``) and no memory fault is raised
2       port 0 is up (``port_down[0]`` low)
3       port 1 is up (``port_down[1]`` low)
======  ==============================================================

LEDs 1 to 3 are registered on the core clock and are dark during a core
reset.

Trace capture
-------------

The trace takes events from ten taps: the responses, completion descriptors
and credit updates of both ports at the block's ports, the returns written by
the two emulators, and the block's ``reject_*`` and ``refused_*`` outputs.
Every tap is a handshake or a one-cycle pulse, and one event is one transfer.
The trace registers every tap before use, so it works one cycle behind them.
The counts that it writes name the cycles at the taps, and the rules below are
stated in those cycles. The cycle count is 0 in the first core cycle after the
core reset is released.

Capture works as follows:

#. A write of ``TRACE_CONTROL`` with bit 0 set arms the trace in its APB access
   cycle ``a``. The buffer is emptied, ``TRACE_STATUS`` clears, and events
   from cycle ``a`` on are taken. Every write of ``TRACE_CONTROL`` also sets
   the trigger select from bits 11:8.
#. An event is taken when its source is enabled and passes the filter. A
   write of any trace register applies to events from its own access cycle
   on.
#. Each source holds one taken event. An event that arrives while its source
   holds another is lost and counted, unless the held one is written in that
   same cycle, in which case the new one takes its place. An event that is
   not taken is never counted as lost.
#. One entry is written per cycle, in this order of priority: a time mark, the
   trigger mark, a lost mark, then the oldest held event (on a tie, the lower
   source). An event is written at the earliest in the cycle after its own.
#. The trigger fires in the first cycle from ``a`` on in which the selected
   condition holds, and only once per arming. ``TRACE_STATUS`` bit 0 is then
   set, and the trigger mark is written next, after a time mark if one is due.
#. After the trigger mark, capture goes on until ``TRACE_POST_TRIGGER``
   further entries of any kind have been written. It then stops and sets
   ``TRACE_STATUS`` bit 1. With ``TRACE_POST_TRIGGER`` at 0 the trigger mark
   is the last entry.

The marks carry these counts:

* A time mark carries the count of the cycle in which it is written. It is
  due after arming and whenever bits 31:8 of the count have changed since the
  last time mark, and it is written only ahead of another entry. Every entry is
  therefore written in a cycle whose count has the same bits 31:8 as the time
  mark before it, and an event's own cycle is earlier than that write.
* The trigger mark carries the count of the cycle in which the condition held
  at the taps. For select 8 that is the access cycle of the arming write. For
  select 0, if the first rising edge that samples ``trigger_in`` high ends
  cycle ``t``, the mark carries ``t + 2``, the time of its synchronizer.
* A lost mark carries in bits 15:0 the events lost since the previous lost
  mark or the arming, up to 65,535. An event lost in the cycle in which a lost
  mark is written goes into the next mark.

Trigger conditions, all on either port where a port is named:

======  ==================================================================
Select  Condition in a cycle
======  ==================================================================
0       the synchronized ``trigger_in`` is high and was low in the cycle
        before
1       ``response_valid`` with code DROP
2       ``port_down`` high and low in the cycle before
3       a completion descriptor handshake with a status other than 0
4       ``response_valid`` with code RETRY
5       ``read_valid`` with ``read_error`` on the ring, emulator or host
        arbiter port
6       ``reject_valid``
7       ``refused_valid``
8       always (fires in the arming cycle)
9       an event of source ``TRACE_MATCH_SOURCE`` whose data matches
        ``TRACE_MATCH_VALUE`` under ``TRACE_MATCH_MASK``, taken or not
10-15   never
======  ==================================================================

``trigger_out`` is high for the 16 core cycles from two cycles after the count
in the trigger mark (from ``C + 2`` to ``C + 17``).

Capture also ends when ``TRACE_CONTROL`` is written with bit 4 set and bit 0
clear while capturing. The last event that can be written is from two cycles
before the access cycle of that write. Events still held when capture ends, by
either rule, are dropped without being counted. A write with both bits set
arms again.

``TRACE_READ`` takes entries out oldest first once capture has ended, and
``TRACE_COUNT`` falls by one for each. Before the trigger the buffer is
circular, so ``TRACE_COUNT`` stops at 12,288 and the oldest entries are
overwritten. While the trace is capturing, and beyond ``TRACE_COUNT``, entries
read as zero and nothing is taken out.

Register details:

* ``TRACE_POST_TRIGGER`` takes a value above 12,288 as 12,288, and reads back
  the value it holds. Its value is used when the trigger mark is written.
* ``TRACE_SOURCE_ENABLE`` and ``TRACE_FILTER_SOURCES`` use bits 9:0, and
  ``TRACE_MATCH_SOURCE`` bits 3:0. A match source from 10 to 15 never matches.
* ``TRACE_FILTER_MASK``, ``TRACE_FILTER_VALUE``, ``TRACE_MATCH_MASK`` and
  ``TRACE_MATCH_VALUE`` reset to 0. A zero mask passes every event.
* Addresses from 0x132C to 0x133F get ``pslverr``.

Lost marks have priority over events, so a loss in every cycle writes a lost
mark in every cycle and no event until a cycle passes without a loss. Keep
the sources and the filter narrow enough that the taken events stay well
below one a cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A claim and a return on one buffer
     - A return that reaches the bank before the claim finds the record
       RESERVED and is rejected and counted as not granted. The buffer stays
       reserved for its claim and the handle stays valid. The claim applies to
       every return that reaches the bank's issue stage 2 core cycles or more
       after the port sees the grant (3 with a claim of the other port to the
       same bank in the same cycle). The shortest path from a grant to its
       handle at the bank contains a completion write and two SDRAM read round
       trips through the mem domain of at least 11 core cycles each, more than
       25 cycles in all, so a handle learned from its completion always arrives
       after its claim.
   * - Two copies of one handle back to back
     - The first is accepted, the second finds FREE by forwarding and is
       rejected as not granted. The buffer is appended once.
   * - A segment and a credit return on one connection in the same cycle
     - The engine takes one per cycle in round-robin order, and the second sees
       the first's result. The order is free. The final record is the same
       either way, except that a segment exactly at the old limit is accepted
       if the return went first and counted as an overrun if not.
   * - Both ports on one connection
     - Only segments from the bound port are handled. A segment from the other
       port is dropped and counted as wrong port with the record unchanged, in
       either order.
   * - A window write under traffic
     - The write goes through the same pipeline. It is refused if ``sum +
       max(0, W_new - C_old) > 28,672``. A cut leaves ``L`` in place, and
       credit returns are absorbed until ``E - O + W`` passes ``L`` again.
       ``WINDOW_SUM`` lags traffic by a few cycles, but traffic only lowers
       committed credit, so the check errs on the safe side.
   * - Two producers on the arbiter
     - The four ports are served round-robin by whole commands. A write holds
       the arbiter until its last word. Commands run in the order accepted, so
       a read accepted after a write to the same address returns the new data.
       The two gigabit ports share port 0, and the two emulators port 2, by the
       same rule. Inside the block the completion writer and the reclaim unit
       alternate.
   * - A bridge memory chunk and a mem reset
     - A chunk that the arbiter took before the mem reset ends under the
       arbiter's mem reset rules. A chunk due while ``RESET_CONTROL`` bit 1
       is set is answered with zeros or dropped by the bridge, as
       `Host bridge`_ says, and the commands behind it are never held up.
   * - A doorbell and its ring writes
     - The doorbell comes only after the last entry word is accepted, so the
       reclaim read that it triggers is ordered behind the entries.
   * - A consumer index write and the completion writer
     - The writer sees the new index the next cycle. It stages an entry only
       while staged minus consumer is below the ring size, so it never
       overwrites an unread entry, and a freed slot is used one or two cycles
       later.
   * - Two engines' aborts and a port's descriptors
     - The writer serves its six sources (two ports, four engines) round-robin,
       one entry per cycle, each source in its own order. The order between
       sources is free. Every descriptor of a port is staged before the scan
       for that port starts, so the port-down entries of a connection come
       after its last completion.
   * - A register read of a connection while segments arrive
     - The read takes one slot of the engine pipeline and returns the record
       after every operation issued before it and before every operation issued
       after it, as one consistent record.
   * - A read-and-clear and a grant on one connection
     - The engine's arbiter orders them, and the outcome follows that order at
       every spacing. A grant ordered before the command is counted in the
       value read and in the new ``H``. A grant ordered after it is counted in
       the new ``H`` only. From ``O = 5`` and ``H = 7``, grant then
       read-and-clear reads 7 and leaves ``O = H = 6``, and read-and-clear then
       grant reads 7 and also leaves ``O = H = 6``. From ``O = H = 5``, grant
       then read-and-clear reads 6 and leaves ``H = 6``, and read-and-clear then
       grant reads 5 and leaves ``H = 6``. Back-to-back grants raise ``H`` by
       one each.
   * - A read-and-clear and a credit return on one connection
     - A return ordered before the command lowers ``O`` first, so the command
       reads ``H`` unchanged and leaves ``H = O - 1``. A return ordered after it
       leaves ``H`` at the old ``O``, above the new ``O``.
   * - A read-and-clear and a configuration write on one connection
     - Never in the pipeline together, because the register file runs one
       connection command at a time. Neither a write nor a read changes ``O``
       or ``H``.
   * - A step of the high-water clear and any other request on one connection
     - The step is the engine's source of the lowest priority and obeys the
       same order as a read-and-clear, without a result. It never takes the
       empty slot behind a configuration write, so a step right after a write
       to its record sees the new record and changes neither the record's
       committed credit nor ``WINDOW_SUM``.
   * - A read-and-clear or a high-water clear during the rebuild after a core
       reset
     - A read-and-clear written during the rebuild stays busy until the block
       is ready, as every connection command does, and then reads the rebuilt
       record (``H = 0``, or what the operations ordered before it made of it).
       A high-water clear written during the rebuild shows busy at once and
       starts its walk when the rebuild ends.
   * - A core reset during a high-water clear
     - The clear ends, ``STATUS`` bit 1 reads 0 from the reset on, and every
       record is rebuilt with ``O = H = 0``. A read-and-clear in flight is lost
       with the register file's state, like any other command.
   * - A read-and-clear while the high-water clear runs
     - Both set ``H = O``. The read-and-clear reads ``H`` as the operations
       ordered before it left it, which is ``O`` at the step if the walk
       passed the record first.
   * - A sweep, a pop and a credit return on one connection
     - A pop reads ``L`` and clears ``pending`` in one operation. A later sweep
       or limit move sets it again and queues the connection once more, so no
       update is lost and none is queued twice.
   * - A configuration write that moves a pending connection to the other port
     - The update goes out on the port of the queue the connection is in. Later
       updates go to the new port.
   * - A snapshot under traffic
     - Both totals come from one cycle, and every bank changes its two counts
       on the same edge, so the sum is always 32,768.
   * - A malformed handle and a bank's rejection
     - Never in one cycle. The malformed handle waits for the return ahead of
       it to leave the banks, so the two rejections come out in ring order.
   * - A connection command and writes of ``CONN_INDEX`` or ``CONN_CONFIG``
     - The command uses the values of its own ``CONN_COMMAND`` write. Later
       writes apply to the next command.
   * - Events of several trace sources in one cycle
     - Each source holds its own. They are written oldest first and, within
       one cycle, lower source first, one per cycle.
   * - The trigger and events in one cycle
     - Events written before the trigger mark are all from earlier cycles. The
       events of the trigger's cycle, the triggering event itself if it is
       taken, and every event still held then are written after the mark.
   * - An arming write and events in its access cycle
     - Events of the access cycle are taken, and select 8 fires in it. Events
       of earlier cycles still held are dropped.
   * - A trace register write and events in its access cycle
     - The new value applies to the events of the access cycle.
   * - ``TRACE_READ`` while the trace is capturing
     - Entries read as zero and nothing is taken out.
