Microarchitecture and unit interfaces
=====================================

This document fixes the interfaces between the units of the receive buffer
manager and its prototype shell. The block (``rbm``) is in ``rtl/block``, the
wrapper cells in ``rtl/cells``, the shell in ``rtl/shell`` and the clock-domain
crossing library in ``rtl/common``. Types are in ``rtl/block/rbm_pkg.sv``.

Conventions
-----------

Every interface inside one clock domain is a valid/ready handshake. A transfer
happens on a rising clock edge where both are high. A source must not drop
``valid`` or change its payload until the transfer happens. Response streams
marked *no back-pressure* have no ``ready``, and the sink must accept one item
on every cycle.

Every domain has one active-low reset, ``<domain>_rst_n``, asserted
asynchronously and released synchronously by the reset controller. All
registers with a reset use ``always_ff @(posedge clk or negedge rst_n)``.
While a unit is in reset or initializing, it holds ``ready`` low on every
input and ``valid`` low on every output.

The block contains no FPGA primitive. Every memory, clock gate and divider is
an instance of a wrapper cell from ``rtl/cells``. Each cell exists twice, with
the same module name and ports: a generic model in ``rtl/cells/generic`` and an
FPGA version in ``rtl/cells/fpga``. A build picks one folder.

Wrapper cells
-------------

``cell_ram_1r1w #(WIDTH, DEPTH)``: simple dual-port RAM on one clock.

=============  =====  ===========================================================
Port           Dir    Meaning
=============  =====  ===========================================================
clk            in     clock
write_enable   in     write ``write_data`` at ``write_address`` on this edge
write_address  in     ``$clog2(DEPTH)`` bits
write_data     in     ``WIDTH`` bits
read_enable    in     read ``read_address`` on this edge
read_address   in     ``$clog2(DEPTH)`` bits
read_data      out    data of the last enabled read, valid from the next cycle
                      and held until the next enabled read
=============  =====  ===========================================================

A read and a write of the same address on the same edge give undefined read
data (all X in the generic model). The design must never use that value, and
forwarding is used instead. The generic model starts at all zeros, as the FPGA
block RAM does after configuration, or, in a simulation given
``+ram_init_seed=N``, from random contents and read data drawn from ``N`` and
a hash of the instance path, as an ASIC RAM powers up undefined. The FPGA
version builds the RAM from DP16KD cells (no output register) in the narrowest
aspect ratio that fits the depth.

For a depth of 512 or less the FPGA version uses the 36-bit mode. The lower
18 bits of each word are written on DIA and read on DOA, and the upper 18 bits
on DIB and DOB. The byte enables in ADA[3:0] are held high and the write is
gated by CEA and WEA. This is the order in which Yosys's ``synth_ecp5`` maps
an inferred memory of the same shape. ``make ram-order`` checks it: it
synthesizes the cell and an inferred memory for 512 x 36 and for every 36-bit
shape in the design, traces every data, address and enable bit to its DP16KD
pin and compares the two netlists. Yosys carries the write enable on the byte
enables instead of CEA and WEA, so the write and read strobes are compared
rather than the pins. Faults planted in a copy of the cell must each be
caught.

``cell_ram_dual_clock #(WIDTH, DEPTH)``: simple dual-port RAM with a write
clock, a read clock and an output register. The shell uses it where a read
must leave the RAM from a register, as in the SDRAM subsystem's entry FIFO.

=============  =====  ===========================================================
Port           Dir    Meaning
=============  =====  ===========================================================
write_clk      in     write clock
write_enable   in     write ``write_data`` at ``write_address`` on this edge
write_address  in     ``$clog2(DEPTH)`` bits
write_data     in     ``WIDTH`` bits
read_clk       in     read clock
read_enable    in     read ``read_address`` into the read stage on this edge
read_address   in     ``$clog2(DEPTH)`` bits
output_enable  in     load the read stage into ``read_data`` on this edge
read_data      out    the output register, ``WIDTH`` bits
=============  =====  ===========================================================

A read enabled on edge N reaches ``read_data`` on edge N + 1 if
``output_enable`` is high on that edge. The read stage holds while
``read_enable`` is low and ``read_data`` holds while ``output_enable`` is low,
so the two enables can stall the pipeline. A read of an address whose write
is not yet complete in the read clock's domain gives undefined data, and the
user must keep the two apart, as the FIFO's pointer synchronization does.
Power-up contents, the read stage and ``read_data`` follow the rules of
``cell_ram_1r1w``. The FPGA version builds the RAM from DP16KD cells with the
output register (``REGMODE_B`` ``OUTREG``), port A on the write clock and
port B on the read clock, in the narrowest aspect ratio that fits the depth
but never wider than 18 bits. The 36-bit mode is left out because it reads
the lower half of each word through port A's output register, and how that
half holds while ``output_enable`` is low is not documented for the 36-bit
mode (nextpnr's own lowering of PDPW16KD sets ``REGMODE_A`` but drives only
``OCEB``).

``cell_clock_gate``: ``clk``, ``enable``, ``test_enable`` in, ``gated_clk``
out. The generic model is a latch-based integrated clock gate. The FPGA
version passes ``clk`` through. The logic behind a gate must therefore hold
every register and RAM whenever ``enable`` is low, by qualifying every update
with the same enable, so that both builds behave identically cycle for cycle.

``cell_clock_divider #(RATIO)``: ``clk``, ``rst_n`` in, ``phase`` out. The
output is a one-cycle clock-enable pulse every ``RATIO`` cycles. The MDIO
management port gets this phase and never a derived clock.

``cell_sync #(WIDTH, STAGES=2)``: ``clk``, ``rst_n``, ``d`` in, ``q`` out. A
flop chain for a level or toggle from another domain. The FPGA version adds
placement attributes only.

Clock-domain crossing library
-----------------------------

``cdc_fifo #(WIDTH, DEPTH_LOG2)`` in ``rtl/common`` is the dual-clock FIFO
with Gray pointers. It has ``write_clk``, ``write_rst_n``, ``write_valid``,
``write_ready``, ``write_data``, ``read_clk``, ``read_rst_n``, ``read_valid``,
``read_ready``, ``read_data`` (first-word fall-through), and
``write_level``/``read_level``. It is reset as a whole when either domain is
reset, and the write side shows not ready and the read side not valid until
both sides are out of reset, so a reset of one side never replays old
entries. Each side's reset is an output (``write_side_rst_n``,
``read_side_rst_n``). By default a side takes the other side's reset at once,
so logic that reads that side's outputs through gates must take the same
reset. With ``WRITE_SIDE_CLOCKED`` or ``READ_SIDE_CLOCKED`` set, that side
takes the other side's reset through a two-flop chain on its own clock and
enters reset on one of its edges, so logic that must keep running through the
other reset can read it. ``cdc_pulse`` (toggle synchronizer) and
``cdc_handshake`` (request and acknowledge with a data bus held stable)
complete the set, each with its side resets as outputs and
``DESTINATION_CLOCKED`` for the same choice on the destination side.
`clocks.rst <clocks.rst#resets-at-the-crossings>`_ gives the rules and each
instance's choice.

With ``RAM_OUTPUT_REGISTER`` set, the FIFO keeps its entries in a
``cell_ram_dual_clock``, so the read data leaves the RAM from its output
register. The ports behave as before, and ``read_level`` still counts every
entry not yet taken, including those in the read pipeline. An entry then
becomes valid at the read side one read clock later than without the
parameter. The SDRAM subsystem's entry FIFO uses it.

Data formats
------------

A buffer handle is 32 bits: generation in bits 31:16, reserved bit 15 (must be
zero), buffer ID in bits 14:0. Buffer ``b`` lives in bank ``b mod 8`` at index
``b / 8``. Its 2 KB buffer starts at SDRAM byte address ``b * 2048``.
Payload byte ``i`` of a segment is bits ``8(i mod 4) + 7`` to ``8(i mod 4)`` of
the 32-bit word at byte address ``b * 2048 + (i & ~3)`` (little endian).

A completion entry is two 32-bit words, written in this order to the ring:

=====  ========  ===============================================================
Word   Bits      Field
=====  ========  ===============================================================
0      31:0      handle, or zero where the entry has no buffer
1      11:0      connection
1      22:12     payload length in bytes
1      23        first segment of a message
1      24        last segment of a message
1      27:25     status: 0 OK, 1 message aborted, 2 port down, 3 frame lost
1      30:28     zero
1      31        phase: 1 on the first pass of the ring, toggled on each wrap
=====  ========  ===============================================================

Status 1 and 2 entries carry a zero handle, length 0, first 0 and last 1, and
end the open message of the connection. Status 3 carries a real handle whose
payload is not valid (the port lost the frame to a receive reset after the
grant); the consumer must return the handle.

A return entry is one 32-bit handle.

SDRAM address map (byte addresses; the SDRAM is 128 MB):

========================  ======================================================
Range                     Contents
========================  ======================================================
0x0000000 - 0x3FFFFFF     32,768 buffers of 2 KB
0x4000000 + k * 0x80000   completion ring k (k = 0..3), up to 65,536 entries
0x4200000 + r * 0x20000   return ring r (r = 0..2), up to 32,768 entries
0x4300000 - 0x7FFFFFF     free, host test area
========================  ======================================================

The SDRAM controller maps a byte address ``a`` to column ``{a[13], a[10:2]}``,
bank ``a[12:11]`` and row ``a[26:14]``, so a buffer lies in one row of bank
``ID mod 4`` and consecutive IDs fall in different banks.

Rings
-----

Each ring has a size of ``2^n`` entries, set by software while the ring is
disabled (``n`` from 8 to 16 for completion rings, 8 to 15 for return rings).
Ring indexes are ``n + 1`` bits wide: the low ``n`` bits address the entry and
the top bit is the wrap bit. A ring is full when producer minus consumer
equals the size and empty when they are equal.

A completion ring has an enable bit, cleared by a core reset. When software
sets it, the completion writer first writes zero to word 1 of every entry (so
every phase bit reads 0) and then sets the ring's ready bit. Only then are
completions written, the first pass with phase 1. A consumer must wait for the
ready bit before it polls memory, so it never takes an entry from before the
reset, or power-up contents, as new. The completion writer stalls a full ring.

Return ring ``r`` is written by its consumer, which then writes the new
producer index (the doorbell). The writer must ring the doorbell only after
its entry writes have been accepted by the SDRAM arbiter. The reclaim unit
reads entries between its consumer index and the producer index, at least four
per SDRAM command when four are ready (or after a time-out of 64 cycles), and
moves its consumer index on.

Consumers: emulator 0 takes completion ring 0 and writes return ring 0;
emulator 1 takes ring 1 and writes return ring 1; host software takes
completion rings 2 and 3 and writes return ring 2. The ring of a completion is
the ``consumer`` field of the connection.

Transport frames
----------------

Frames use EtherType 0x88B5. The 16-byte transport header follows the 14-byte
Ethernet header, all fields big-endian:

=====  =====  ================================================================
Byte   Size   Field
=====  =====  ================================================================
0      1      type: 1 data, 2 sync, 3 credit
1      1      flags: bit 0 first, bit 1 last (data); pair count (credit)
2      2      connection (bits 11:0, upper bits zero)
4      2      message number
6      2      segment index within the message
8      2      sequence number
10     2      payload length in bytes (data), zero otherwise
12     4      zero
=====  =====  ================================================================

A data frame carries 0 to 1,484 bytes of payload after the header, padded to
the 64-byte minimum frame. A sync frame has no payload and carries the
*last* sequence number that the sender sent on the connection. A credit frame
carries ``count`` pairs (1 to 16) of connection (2 bytes) and credit limit (2
bytes) after the header. The receiver ignores credit frames and the transmitter
never sends data frames. A frame with a bad CRC, a wrong EtherType, an unknown
type, a length that disagrees with the frame size, or a connection above 4,095
is dropped and counted by the port.

Credit and message rules
------------------------

A connection record holds: ``enable``, ``port``, ``consumer`` (ring 0..3),
window ``W`` (15 bits), outstanding ``O`` (15 bits), expected sequence ``E``
(16 bits), limit ``L`` (16 bits), ``open``, ``message`` (low 12 bits of the
open message number), ``next_index`` (low 12 bits of the next segment index)
and ``pending``. That is 92 of the 108 bits of six 1K x 18 lanes. The other
16 hold the high-water mark ``H`` (15 bits) and ``below``, set while ``O`` is
below ``H``. All sequence arithmetic is modulo 2^16.

After every operation that changes the record, ``L`` becomes ``E - O + W`` if
that is ahead of ``L``, that is if ``(E - O + W - L) mod 2^16`` is between 1
and 32,767. ``L`` never moves back. When ``L`` moves, ``pending`` is set.

A segment arriving on port ``p`` for connection ``c`` with sequence ``s`` is
handled in this order:

#. If the connection is bound to the other port, it is dropped and counted
   (wrong port). The record is unchanged.
#. Let ``d = (s - E) mod 2^16`` and ``w = (L - E) mod 2^16``. For a data
   segment, ``d < w`` is in window, otherwise ``d < 32768`` is an overrun and
   the rest are late. For a sync, the test uses ``t = s + 1`` in place of
   ``s``: ``0 < d <= w`` is in window, ``d = 0`` is current, otherwise it is
   dropped as late or overrun like a data segment. Late and overrun segments
   are dropped and counted with the record unchanged.
#. A current sync sets ``pending``, so the limit is sent again.
#. An in-window sync sets ``E = t``, counts a gap, ends an open message with a
   message-aborted completion, and sets ``pending``. ``O`` is unchanged.
#. An in-window data segment on a disabled connection sets ``E = s + 1`` and is
   dropped and counted (disabled). An open message is aborted
   (``abort_previous`` on the drop response), so the consumer never sees a
   new message start while the old one is still open.
#. An in-window data segment with ``d > 0`` is a gap: it is counted, and an
   open message is aborted (``abort_previous`` on this segment's completion
   descriptor, or on the drop response if the segment is dropped).
#. The message check: a first segment opens a message (an open one is aborted
   first) with ``next_index`` set to its own index plus one, whatever that
   index is; a later segment must match the open message number and
   ``next_index`` (both compared on their low 12 bits). A mismatch, or a
   later segment with no open message, is dropped and counted (orphan): ``E``
   moves to ``s + 1`` and an open message is aborted.
#. An accepted data segment needs a prefetched buffer. With the prefetch
   queue empty, the answer is RETRY and the record is unchanged (including the
   gap and message steps). Otherwise the engine grants the buffer, sets
   ``E = s + 1``, ``O = O + 1``, advances ``next_index`` (closing the message
   on ``last``) and sends a claim to the buffer's bank.

A credit return for the connection sets ``O = O - 1``. A register write of the
configuration replaces ``enable``, ``port``, ``consumer`` and ``W``. Both then
apply the limit rule. A register write of ``W = 0`` with ``enable = 0`` is how
software releases a connection.

The committed credit of a connection is ``C = (L - E) mod 2^16 + O``. The
limit rule keeps ``C >= W``. The register file keeps the sum of ``C`` over all
connections from deltas that the engines report on every change. A
configuration write is refused and counted if ``sum + max(0, W_new - C_old)``
would pass 28,672, where ``C_old`` is read by the same command. A cut
therefore counts at its old size until the credit returns that it absorbs have
come back.

A grant sets ``H = O + 1`` when ``below`` is clear, and sets ``below`` to
whether ``O + 1`` is still below ``H``. A credit return sets ``below``. A
read-and-clear command and a step of the high-water clear set ``H = O`` and
clear ``below``. Everything else leaves both alone. The test is taken on the
record after forwarding, never on the RAM word, because a clear or a grant one
or two slots ahead changes ``O`` or ``H``. To keep a compare off the adder that
makes ``O + 1``, the engine forms ``H - O`` in stage A beside its other
differences and carries it through the stages with the record. ``below`` then
comes from the record, and the grant that makes ``O`` reach ``H`` from below
is told by ``H - O = 1``.

The sweep visits one record of each engine every ``SWEEP_INTERVAL`` core
cycles (default 48,828, so a full pass takes about one second) and sets
``pending`` on every enabled connection.

Each engine keeps one pending queue for each port: a linked list through a
1,024-entry link RAM indexed by connection, with head and tail registers. A
connection is in the queue of its bound port exactly when ``pending`` is set.
The transmitter of port ``p`` pops connections from its queue, and the pop
reads ``L`` and clears ``pending`` in the same pipeline operation, so an update
raised after the pop queues the connection again. A transmit reset of one port
therefore never blocks the other port's updates. A connection moved to the
other port while pending is sent on the port of the queue it is in.

Buffer ownership
----------------

The ownership record of a buffer is 32 bits: state in bits 1:0 (0 FREE, 1
RESERVED, 2 GRANTED), generation in bits 17:2, link in bits 29:18 (the next
free index in the bank while FREE, the owning connection while GRANTED) and
two spare bits. The free list of each bank is a FIFO linked through the link
field, with head, tail and count registers.

A bank pops its head ahead of demand, writes it RESERVED with the generation
advanced by one, and offers ``(ID, generation)`` to the allocator. The
allocator keeps the global free order: a 32,768-entry FIFO of bank numbers
(three bits each), pushed with the bank number whenever a bank appends a
returned buffer. Appends of several banks in one cycle are queued as one
mask (32 deep) and written one bank number per cycle, so ties within a cycle
go in bank order. A bank can append in the same cycle as another because it
holds a return back behind a claim or a full credit queue. The allocator
takes the offer of the bank named at the FIFO head and
gives it to the engine with the fewest prefetched buffers (ties in
round-robin order). Buffers are therefore reused in the order in which they
came back across the whole pool, so a buffer is reused only after every buffer
that was free before it. Until the FIFO has been read through once after a core
reset, its entry ``i`` reads as ``i mod 8`` without a memory read.

A claim must reach its bank before the completion of the same grant is
written. Otherwise a fast consumer's return would find the record RESERVED, be
rejected as not granted, and leak the buffer and its credit. The claim path
(engine claim queue, fabric, bank) takes a bounded number of cycles, far fewer
than the payload write that precedes every completion, and the top-level
testbench checks the order for every grant.

A claim ``(ID, connection)`` writes the record GRANTED with the owner. A
claim of a record that is not RESERVED is ignored and flagged by a simulation
assertion, because it can only come from a design fault. A
return is valid only if its reserved bit is zero, the record is GRANTED and
the generations match. A valid return writes FREE, appends the buffer to the
free list and sends a credit return to the owner's engine. A return with the
reserved bit set is rejected as malformed by the reclaim unit. A return that
finds FREE or RESERVED is rejected as not granted, and one whose generation
differs as stale. Each is counted.

The bank pipeline reads the record, modifies it and writes it back a few
cycles later. An operation takes the record, head and tail from any later
stage that holds the same buffer or list end, so a duplicate return one cycle
behind the first sees FREE, and a pop right after an append sees the new link.
Claims have priority over returns, and returns over pops.

Each bank counts free (FREE or RESERVED) and in-flight (GRANTED) buffers. The
write that changes a record's state changes both counts in the same cycle.

A core reset rebuilds every bank: each record is read, and written FREE with
its generation advanced by one, linked in index order. Generations are never
set to zero after power-up, so every handle issued before the reset is stale
afterwards. The rebuild takes 4,096 cycles plus the pipeline depth; the engines
clear their 1,024 records in the same time.

Block top level
---------------

``rbm`` runs on ``clk`` (core, 50 MHz) with ``rst_n`` and ``test_mode``. Its
other ports:

=====================================  ====  =====================================
Port                                   Dir   Meaning
=====================================  ====  =====================================
apb_psel, apb_penable, apb_pwrite      in    APB slave, 16-bit byte address,
apb_paddr[15:0], apb_pwdata[31:0]            addresses 0x0000-0x0FFF
apb_prdata[31:0], apb_pready,          out
apb_pslverr
segment_valid[p], segment_ready[p]     in/o  segment request from port p
segment[p] (segment_t)                 in
response_valid[p], response[p]         out   one response per request, no
(segment_response_t)                         back-pressure
completion_valid[p],                   in/o  completion descriptor from port p
completion_ready[p], completion[p]           after its payload write is accepted
credit_valid[p], credit_ready[p],      o/in  credit update for port p
credit_connection[p][11:0],            out
credit_limit[p][15:0]
port_down[p]                           in    port p is down and has no payload
                                             write in progress
abort_done[p]                          out   abort scan of port p finished; held
                                             until port_down falls
memory_*                               --    arbiter port, 32-bit (below)
cq_producer[k][16:0]                   out   completion ring k producer index
cq_ready[k], cq_size_log2[k][4:0]      out   ring k ready, size
cq_consumer_write[k],                  in    consumer index write for ring k
cq_consumer[k][16:0]                         (k = 0, 1, from the emulators)
rr_producer_write[r],                  in    doorbell for return ring r
rr_producer[r][15:0]                         (r = 0, 1, from the emulators)
rr_size_log2[r][4:0], rr_enable[r]     out   return ring config (r = 0..2)
rr_consumer[r][15:0]                   out   return ring r consumer index
ready                                  out   tables rebuilt after reset
                                             (``STATUS`` bit 0)
reject_valid, reject_reason[1:0],      out   a return was rejected (one cycle,
reject_handle[31:0]                          no back-pressure): reason 1
                                             malformed, 2 not granted, 3 stale
refused_valid,                         out   a ``CONN_COMMAND`` window write was
refused_connection[11:0],                    refused (one cycle): its connection
refused_window[14:0]                         and the window it asked for
=====================================  ====  =====================================

Each port has at most one segment request outstanding: it waits for the
response before sending the next. A port sends the completion descriptor of a
response with ``completion_valid`` set, in the order of its responses, after
the payload write of that segment (if any) has been accepted by the arbiter.
For a grant whose frame was lost to a receive reset, the port pads the write to
the full length with zeros and sends the descriptor with status 3.

``port_down[p]`` rises when port ``p`` has seen no receive-clock toggle for 16
us, or its receive reset is asserted, and the port has finished (or padded)
its payload write and sent every descriptor it owed. The block then scans all
records of every engine and writes a port-down completion for each connection
bound to ``p`` with an open message, closing it. ``abort_done[p]`` rises when
all four engines have finished and every abort completion has been written to
SDRAM. The port stays down, dropping and counting arriving frames, until
``abort_done[p]`` is high and its receive clock is back and out of reset; then
it drops ``port_down[p]`` and the block drops ``abort_done[p]``.

``reject_valid`` pulses exactly once for every rejection that the
``RETURN_MALFORMED``, ``RETURN_NOT_GRANTED`` and ``RETURN_STALE`` counters
count, and ``refused_valid`` once for every refusal that ``WINDOW_REFUSED``
counts. Neither pulses during the rebuild after a reset.

Block internal interfaces
-------------------------

The block's units and their files:

=====================  =========================  ==============================
Unit                   File                       Instances
=====================  =========================  ==============================
connection engine      ``conn_engine.sv``         4, engine ``k`` owns
                                                  connections ``c mod 4 = k``
free-cache bank        ``fc_bank.sv``             8
allocator and fabric   ``bank_fabric.sv``         1: allocator, claim and
                                                  credit-return networks
reclaim                ``reclaim.sv``             1
completion writer      ``completion_writer.sv``   1
register file          ``register_file.sv``       1
top level              ``rbm.sv``                 segment dispatch, sweep tick
=====================  =========================  ==============================

Connection engine (``conn_engine #(INDEX)``), all on the core clock. Each
engine owns a ``cell_clock_gate`` whose enable it computes from its inputs and
its busy state.

======================================  ====  ====================================
Port                                    Dir   Meaning
======================================  ====  ====================================
segment_valid[p], segment_ready[p],     in/o  segment request from port p for
segment[p] (segment_t)                        this engine
response_valid[p], response[p]          out   response, no back-pressure
prefetch_valid, prefetch_ready,         in/o  buffer from the allocator (handle_t)
prefetch_handle
prefetch_level[3:0]                     out   buffers queued (0-8)
claim_valid, claim_ready,               o/in  claim to the buffer's bank
claim_id[14:0], claim_connection[11:0]
return_valid, return_ready,             in/o  credit return
return_connection[11:0]
credit_valid[p], credit_ready[p],       o/in  credit update popped from the
credit_connection[p], credit_limit[p]         port's pending queue
port_down[p]                            in    start a scan on the rising edge
scan_done[p]                            out   scan of port p finished, held
                                              until port_down[p] falls
abort_valid, abort_ready,               o/in  port-down completion descriptors
abort (completion_t)
register_valid, register_ready,         in/o  register command: read, write of
register_write, register_clear,               configuration, or read-and-clear
register_connection,                          (``register_clear`` with
register_config (connection_config_t)         ``register_write`` low)
register_done, register_record          out   record before the command, and
(connection_record_t),                        whether a write was refused
register_refused
window_sum[16:0], ...                   in    current window sum, for the
                                              refusal check
window_delta (signed 17 bits)           out   change of committed credit this
                                              cycle
sweep_tick                              in    visit the next record
clear_start                             in    one-cycle pulse: start the
                                              high-water clear of every record
clear_busy                              out   the high-water clear is running
events (engine_events_t)                out   counter pulses
ready                                   out   initialization finished
======================================  ====  ====================================

The engine does the window-sum refusal check of a write in its own pipeline
against ``window_sum``; the register file issues one connection command at a
time. An engine must never wait on a bank: its claim output has a FIFO deep
enough for its prefetch queue.

Free-cache bank (``fc_bank #(INDEX)``), on the core clock with its own
``cell_clock_gate``:

======================================  ====  ====================================
Port                                    Dir   Meaning
======================================  ====  ====================================
return_valid, return_ready,             in/o  return of a handle of this bank
return_handle (handle_t)                      (reserved bit already checked)
claim_valid, claim_ready,               in/o  claim from an engine
claim_index[11:0], claim_connection
offer_valid, offer_ready,               o/in  reserved buffer for the allocator
offer_handle (handle_t)
append_valid                            out   a returned buffer was appended
credit_valid, credit_ready,             o/in  credit return for the owner
credit_connection[11:0]
free_count[12:0], inflight_count[12:0]  out   counts, registered
events (bank_events_t)                  out   counter pulses
ready                                   out   rebuild finished
======================================  ====  ====================================

Reclaim (``reclaim``) reads the return rings through the block's arbiter port,
checks the reserved bit, and hands each handle to its bank, one per cycle, in
ring order. The completion writer (``completion_writer``) takes descriptors
from the two ports and the engines' abort outputs, writes one entry (two for
``abort_previous``: the message-aborted entry first) per descriptor, in
batches of up to eight entries per SDRAM command (at least four when four are
queued, else after 64 cycles), and initializes rings. The two share the block's
arbiter port through a small arbiter of whole commands inside ``rbm``.

Arbiter port
------------

Each of the four arbiter ports (0 payload, 1 block rings, 2 emulators, 3 host)
has:

=====================================  ====  =====================================
Signal                                 Dir   Meaning
=====================================  ====  =====================================
cmd_valid, cmd_ready                   o/in  command handshake
cmd_write                              out   1 write, 0 read
cmd_address[24:0]                      out   32-bit word address
cmd_length[9:0]                        out   words, 1 to 512, within one 2 KB
                                             buffer or ring page
write_valid, write_ready,              o/in  write data, ``cmd_length`` words
write_data[WIDTH-1:0]                        after each write command, in order
read_valid, read_data[31:0],           in    read data in command order, no
read_error                                   back-pressure
=====================================  ====  =====================================

``WIDTH`` is 64 for the payload port (two words a beat, the lower address in
bits 31:0; an odd length leaves bits 63:32 of the last beat unused) and 32 for
the others. A write is *accepted* when its last data word is accepted. The
controller executes commands in the order that the arbiter accepts them, so a
writer may signal anything that depends on a write once it is accepted. A
mem reset answers every outstanding read word with ``read_error`` set and
zero data, and counts the write words it discards.

The payload port is shared by the two gigabit ports through a 2:1 merge that
takes whole commands, and the emulator port by the two emulators likewise. A
port splits a payload write into commands of at most 64 words, because a
whole 1,484-byte write would hold the arbiter for about 7 us and leave host
reads at about 42 MB/s beside line-rate traffic.

Register map
------------

Block registers (APB, 32-bit, byte addresses). RO registers ignore writes.
Counters are 32 bits and wrap.

=======  ===================  ===  =============================================
Address  Name                 Acc  Meaning
=======  ===================  ===  =============================================
0x000    ID                   RO   0x52424D01
0x004    STATUS               RO   0 ready (initialized), 1 high-water clear
                                   busy, 4 port 0 scan busy, 5 port 1 scan busy
0x008    CONTROL              RW   0 sweep enable (reset 1)
0x00C    SNAPSHOT             WO   any write latches both totals in one cycle
0x010    FREE_TOTAL           RO   free buffers at the last snapshot
0x014    INFLIGHT_TOTAL       RO   in-flight buffers at the last snapshot
0x018    WINDOW_SUM           RO   sum of committed credit over connections
0x01C    SWEEP_INTERVAL       RW   core cycles between sweep steps, reset 48,828.
                                   A new value takes effect when the interval
                                   in progress ends
0x020    HIGH_WATER_CLEAR     WO   0: write 1 to set H = O on every connection
0x040    CONN_INDEX           RW   11:0 connection
0x044    CONN_CONFIG          RW   0 enable, 1 port, 3:2 consumer, 30:16 window
0x048    CONN_COMMAND         RW   write 1: write CONN_CONFIG to the record;
                                   write 2: read the record; write 3: read the
                                   record and set H = O. Read: 31 busy,
                                   1 last write refused
0x04C    CONN_STATE0          RO   15:0 E, 31:16 L
0x050    CONN_STATE1          RO   14:0 O, 30:16 W
0x054    CONN_STATE2          RO   0 enable, 1 port, 3:2 consumer, 4 open,
                                   5 pending, 27:16 message
0x058    CONN_STATE3          RO   11:0 next index
0x05C    CONN_STATE4          RO   14:0 H (high-water mark)
0x100    RETURN_MALFORMED     RO   counter
0x104    RETURN_NOT_GRANTED   RO   counter
0x108    RETURN_STALE         RO   counter
0x10C    RETURN_ACCEPTED      RO   counter
0x110    SEG_LATE             RO   counter
0x114    SEG_OVERRUN          RO   counter
0x118    SEG_DISABLED         RO   counter
0x11C    SEG_WRONG_PORT       RO   counter
0x120    SEG_ORPHAN           RO   counter
0x124    SEG_RETRY            RO   counter
0x128    SEG_GRANTED          RO   counter
0x12C    SYNC_RECEIVED        RO   every sync that reaches the block, including
                                   those then dropped as late, overrun or
                                   wrong port
0x130    GAPS                 RO   counter
0x134    MESSAGES_ABORTED     RO   counter
0x138    PORT_ABORTS          RO   counter
0x13C    WINDOW_REFUSED       RO   counter
0x140    FRAME_LOST           RO   counter
0x144    COMPLETIONS          RO   entries written
0x148    CREDIT_UPDATES       RO   updates handed to the ports
0x200    CQ0_CONTROL          RW   0 enable, 20:16 size log2 (8-16)
0x204    CQ0_STATUS           RO   0 ready, 1 full
0x208    CQ0_PRODUCER         RO   16:0 producer index
0x20C    CQ0_CONSUMER         RW   16:0 consumer index
0x220+   CQ1..CQ3             --   same layout, 0x20 apart
0x280    RR0_CONTROL          RW   0 enable, 20:16 size log2 (8-15)
0x288    RR0_PRODUCER         RW   15:0 producer index (doorbell)
0x28C    RR0_CONSUMER         RO   15:0 consumer index
0x2A0+   RR1, RR2             --   same layout, 0x20 apart
=======  ===================  ===  =============================================

Ring sizes and enables may be changed only while the ring is disabled. The
emulators' rings 0 and 1 also take consumer and producer index writes from
the emulators' direct ports; the last write wins.

Shell registers start at 0x1000 and are listed in the shell's section of the
specification: the reset controller at 0x1000, SDRAM controller status at
0x1010, the bridge at 0x1020, the clock monitor at 0x1040, port ``p`` at
``0x1100 + 0x40 p``, emulator ``e`` at
``0x1200 + 0x40 e``, and trace capture at 0x1300.

Resets
------

======  ======================================================================
Reset   Effect alone
======  ======================================================================
core    The block, arbiter, emulators, trace and the core side of every FIFO.
        Tables rebuild (4,096 cycles), handles from before are stale, ring
        enables clear. The shell's dual-clock FIFOs flush on both sides, so
        no credit frame built before the reset is sent after it. The
        transmitter cuts a frame only at a word boundary once the flushed
        FIFO shows empty. A frame whose last data word it has already taken
        therefore ends normally with its FCS, up to about 8 transmit clock
        cycles after the reset, and any other frame in transmission ends
        without its FCS and the far end drops it. Limits are cumulative, so
        nothing is lost. The far-end senders must restart their connections,
        because every record restarts at ``E = L = 0``. The FT601 bus side of
        the bridge restarts with the bridge FIFOs and releases the bus.
mem     SDRAM controller command path. The burst in progress is ended, every
        bank is closed and refresh goes on, so the SDRAM needs no new
        initialization. Commands in its FIFOs are discarded, outstanding
        reads are answered with ``read_error``, unacknowledged write words are counted,
        and a sticky memory fault is raised that only a core reset clears.
        Bridge memory chunks not yet taken by the arbiter are answered with
        zeros or dropped by the bridge, which never waits for the mem side.
rx p    Acts as port down for port ``p``: frame buffer flushed, payload write
        of a granted frame padded and completed with status 3, abort scan.
tx p    Transmit side of port ``p``. Credit updates stay pending in the
        engines and go out after release. Port ``1 - p`` is not affected.
usb     Host bridge. The command in progress is dropped and counted, and the
        parser discards words until the FT601 has been empty for 1 ms.
======  ======================================================================

The reset controller asserts core, mem, tx0, tx1, rx0, rx1 and usb resets
from the reset pin, from PLL lock, and from bits of its register (core alone
as a 16-cycle pulse).

Shell
-----

The FPGA top level is ``rbm_top`` in ``rtl/shell/rbm_top.sv``. Instance names
that testbenches reach through the hierarchy are fixed: ``rbm_top.u_rbm``
(the block), ``u_rbm.g_engine[k].u_engine``, ``u_rbm.g_bank[b].u_bank``,
``rbm_top.g_port[p].u_port``, ``rbm_top.u_memory`` (arbiter and SDRAM
controller), ``rbm_top.g_emulator[e].u_emulator``, ``rbm_top.u_bridge``,
``rbm_top.u_trace``, ``rbm_top.u_resets``, ``rbm_top.u_clocks`` and
``rbm_top.u_pll``.

Shell I/O cells are in ``rtl/shell/io/generic`` (behavioural, for simulation)
and ``rtl/shell/io/fpga`` (ECP5 primitives). Both versions of a cell have the
same ports and behave the same cycle for cycle.

======================  ====================================  ==========================================
Cell                    Ports                                 Behaviour and ECP5 primitives
======================  ====================================  ==========================================
``io_ddr_in``           ``clk``, ``pad``, ``rise_data``,      the pair sampled on a rising edge and the
                        ``fall_data``                         following falling edge appears after the
                                                              next rising edge (IDDRX1F)
``io_ddr_out``          ``clk``, ``rise_data``,               ``rise_data`` while the clock is high,
                        ``fall_data``, ``pad``                ``fall_data`` while it is low (ODDRX1F)
``io_register_input``   ``clk``, ``rst_n``, ``pad``,          ``data`` takes ``pad`` on every rising
                        ``data``                              edge, ``RESET_VALUE`` in reset (DELAYG at
                                                              ``SCLK_ZEROHOLD``, then IFS1P3DX or
                                                              IFS1P3BX)
``io_register_output``  ``clk``, ``rst_n``, ``data``,         ``pad`` takes ``data`` on every rising
                        ``pad``                               edge, ``RESET_VALUE`` in reset (OFS1P3DX
                                                              or OFS1P3BX)
``io_register_inout``   ``clk``, ``rst_n``, ``out_data``,     input register as above, reset to 0;
                        ``out_enable``, ``in_data``, ``pad``  output register reset to
                                                              ``OUTPUT_RESET``; enable register reset
                                                              off, the pin driven while it holds 1 (BB,
                                                              DELAYG, IFS1P3DX, OFS1P3DX or OFS1P3BX,
                                                              and an OFS1P3BX that holds the buffer's
                                                              T input)
``pll_main``            ``clk_ref``, ``core_clk``,            the main PLL (EHXPLLL)
                        ``mem_clk``, ``mem_capture_clk``,
                        ``locked``
======================  ====================================  ==========================================

The three register cells carry every FT601 pin. Each register of such a pin is
placed in the pin's I/O cell, where the input, output and enable registers
share one clock enable and one reset. The cells therefore have no enable, and
the bridge gives them the value for the next edge, with every hold folded in.
Where the bridge's own logic reads a strobe or the bus enable, it keeps a
fabric copy of that register. The FPGA cells give DELAYG its ``DEL_VALUE`` as
the name ``"DELAY0"``, because nextpnr-ecp5 puts any numeric ``DEL_VALUE``, the
default 0 included, in place of the tap count of ``DEL_MODE``. A register that
the packer cannot place in its I/O cell stops the packing.

Top-level pins
~~~~~~~~~~~~~~

======================================  =====  ===================================
Pin                                     Dir    Interface
======================================  =====  ===================================
clk_ref                                 in     25 MHz reference, PLL input
reset_button_n                          in     board reset
led[3:0]                                out    status
trigger_in, trigger_out                 in/o   trace trigger
phy0_rxc, phy0_rx_ctl, phy0_rxd[3:0]    in     RGMII receive, port 0
phy0_txc, phy0_tx_ctl, phy0_txd[3:0]    out    RGMII transmit, port 0
phy0_mdc, phy0_mdio                     o/io   management
phy0_reset_n, phy0_int_n                o/in   PHY reset and interrupt
phy1_*                                  --     the same for port 1
sdram_clk, sdram_cke, sdram_cs_n,       out    SDRAM clock and command
sdram_ras_n, sdram_cas_n, sdram_we_n,
sdram_ba[1:0], sdram_a[12:0],
sdram_dqm[3:0]
sdram_dq[31:0]                          inout  SDRAM data
usb_clk                                 in     100 MHz bridge clock
usb_data[31:0], usb_be[3:0]             inout  bridge data and byte enables
usb_txe_n, usb_rxf_n                    in     bridge FIFO status
usb_wr_n, usb_rd_n, usb_oe_n,           out    bridge strobes
usb_siwu_n, usb_reset_n
usb_wakeup_n                            inout  bridge wake-up
======================================  =====  ===================================

Host bridge protocol
~~~~~~~~~~~~~~~~~~~~

The bridge is an FT601-class 32-bit synchronous FIFO in 245 mode. The host
sends commands as 32-bit words. Bits 31:24 of the first word are the opcode.
Responses go back in command order as plain 32-bit words.

======  ===============  ==============================================  ==================
Opcode  Name             Words from the host                             Response
======  ===============  ==============================================  ==================
0x01    REGISTER_WRITE   op with address in 15:0, then data              none
0x02    REGISTER_READ    op with address in 15:0                         one word
0x03    MEMORY_READ      op with word count ``n`` (1-65,535) in 15:0,    ``n`` words
                         then byte address
0x04    MEMORY_WRITE     op with ``n`` in 15:0, byte address,            none
                         then ``n`` words
0x05    TRACE_READ       op with entry count ``n`` in 15:0               ``2n`` words: bits
                                                                         31:0, then 35:32
======  ===============  ==============================================  ==================

A register access that gets ``pslverr`` reads as 0xBADACCE5. Memory reads are
split into commands of at most 64 words, paced by a token bucket that holds
one 64-word command and refills at 60 MB/s.

Any other opcode, 0x00 and 0x06 to 0xFF, is undefined. Its word is dropped
alone and counted in ``BRIDGE_DROPPED``, and the next word is taken as a new
command.

The protocol has no framing, so the parser guards itself in two ways:

* **Time-out.** A command whose next word does not come is dropped after
  ``TIMEOUT_CYCLES`` (50,000 core cycles, 1 ms). The count runs only in cycles
  in which the parser waits for a word of a command it has started, the
  command FIFO cannot give it, and the FT601 holds no word (``RXF_N`` high as
  the bridge samples it). It restarts from zero whenever the parser takes a
  word. Words that wait in the FT601 while the bridge writes a long read
  response, or while the command FIFO is full, therefore never time out.
* **Discard.** After a time-out, and when the parser leaves a reset (power-up,
  a core reset or a usb reset, whose request it acts on from the write of
  ``RESET_CONTROL`` that makes it), it takes and drops every word until
  ``QUIET_CYCLES`` (50,000 core cycles, 1 ms) have passed in a row with the
  command FIFO empty and the FT601 holding no word. Then it takes the next
  word as a new command. Dropped words give no response and are not counted.

A ``MEMORY_WRITE`` chunk is issued only once all of its words have arrived, so
a time-out never leaves a chunk half written. Chunks issued before it stay
written.

Shell registers
~~~~~~~~~~~~~~~

=======  ======================  ===  ==========================================
Address  Name                    Acc  Meaning
=======  ======================  ===  ==========================================
0x1000   RESET_CONTROL           RW   write 1 to assert, 0 to release: 1 mem,
                                      2 rx0, 3 rx1, 4 tx0, 5 tx1. Bit 0 written
                                      1 pulses the core reset for 16 cycles, bit 6
                                      written 1 pulses the usb reset likewise
0x1004   RESET_STATUS            RO   resets asserted now (same bits), 8 PLL lock
0x1010   MEMORY_STATUS           RO   0 sticky memory fault (cleared by core reset)
0x1014   MEMORY_LOST_WRITES      RO   write words unacknowledged at mem resets
0x1018   MEMORY_BUSY_CYCLES      RO   mem cycles with a command or data beat
0x101C   MEMORY_TOTAL_CYCLES     RO   mem cycles since the last write of 0x1018
0x1020   BRIDGE_COMMANDS         RO   commands taken with a defined opcode
0x1024   BRIDGE_ERRORS           RO   register accesses that got ``pslverr``,
                                      ``MEMORY_READ`` commands with at least
                                      one word answered with ``read_error`` or
                                      with zero while ``RESET_CONTROL`` held
                                      the mem reset, and ``MEMORY_WRITE``
                                      commands with a chunk dropped then
0x1028   BRIDGE_DROPPED          RO   undefined opcodes, commands dropped by the
                                      time-out, and commands cut by a usb reset
0x102C   BRIDGE_CORE_RESETS      RO   core resets requested through
                                      ``RESET_CONTROL`` since power-up
0x1030   BRIDGE_SCRATCH          RW   any value, reset 0
0x1040   CLOCK_WINDOWS           RO   windows completed since the system reset
0x1044   CLOCK_STOPPED           RO   0 rx0, 1 rx1, 2 usb, 3 mem, 4 capture:
                                      no edge of the clock's toggle in the last
                                      1,024 core cycles
0x1048   CLOCK_RX0               RO   ``phy0_rxc`` cycles in the last window
0x104C   CLOCK_RX1               RO   ``phy1_rxc`` cycles in the last window
0x1050   CLOCK_USB               RO   ``usb_clk`` cycles in the last window
0x1054   CLOCK_MEM               RO   ``mem_clk`` cycles in the last window
0x1058   CLOCK_CAPTURE           RO   ``mem_capture_clk`` cycles in the last
                                      window
0x105C   CLOCK_CORE              RO   core cycles in the last window (50,000)
0x1100   PORT0_LINK              RO   bit 0 up, bit 1 down, bit 2 abort done
0x1104   PORT0_RX_FRAMES         RO   good frames taken from the frame buffer,
                                      credit frames among them, and those
                                      then dropped while the port is down or
                                      by the header checks. Frames dropped for
                                      overflow are not counted
0x1108   PORT0_RX_CRC_ERRORS     RO   frames with a bad CRC or with ``RX_ER``
                                      raised inside them
0x110C   PORT0_RX_OVERFLOW       RO   frames dropped because the frame buffer
                                      was full
0x1110   PORT0_RX_DOWN_DROPS     RO   frames dropped while the port was down
0x1114   PORT0_RX_BAD_HEADER     RO   frames dropped by the header checks
0x1118   PORT0_TX_CREDIT_FRAMES  RO   credit frames sent
0x111C   PORT0_MDIO_COMMAND      RW   31 start, 30 read, 29:25 PHY, 24:20 reg,
                                      15:0 write data; read: 31 busy
0x1120   PORT0_MDIO_DATA         RO   15:0 read data
0x1140+  PORT1_*                 --   same layout
0x1200   EMU0_CONTROL            RW   0 enable, 1 inject enable
0x1204   EMU0_DELAY              RW   15:0 minimum delay, 31:16 added random
                                      span, in core cycles
0x1208   EMU0_INJECT             RW   per 256 returns: 7:0 duplicates, 15:8
                                      stale replays, 23:16 malformed
0x120C   EMU0_SEED               RW   random seed
0x1210   EMU0_RETURNED           RO   good returns written
0x1214   EMU0_DUPLICATES         RO   duplicates written
0x1218   EMU0_STALE              RO   stale replays written (a replay due
                                      before a handle is stored is skipped
                                      and not counted)
0x121C   EMU0_MALFORMED          RO   malformed returns written
0x1220   EMU0_COMPLETIONS        RO   completions read
0x1240+  EMU1_*                  --   same layout
0x1300   TRACE_CONTROL           RW   write: 0 arm, 4 stop, 11:8 trigger select.
                                      Read: 0 capturing, 11:8 trigger select
0x1304   TRACE_STATUS            RO   0 triggered, 1 done
0x1308   TRACE_COUNT             RO   entries held
0x130C   TRACE_POST_TRIGGER      RW   entries kept after the trigger (reset 6,144)
0x1310   TRACE_SOURCE_ENABLE     RW   9:0 capture source ``i`` (reset 0x3FF)
0x1314   TRACE_FILTER_SOURCES    RW   9:0 source ``i`` is kept only when it
                                      matches the filter (reset 0)
0x1318   TRACE_FILTER_MASK       RW   filter mask on event data
0x131C   TRACE_FILTER_VALUE      RW   filter value
0x1320   TRACE_MATCH_SOURCE      RW   3:0 source compared by trigger select 9
0x1324   TRACE_MATCH_MASK        RW   trigger mask on event data
0x1328   TRACE_MATCH_VALUE       RW   trigger value
=======  ======================  ===  ==========================================

Clock monitor
~~~~~~~~~~~~~

The clock monitor (``rbm_top.u_clocks``, ``rtl/shell/clock_monitor.sv``)
measures every clock that the board supplies or the PLL makes, so that a
missing or wrong clock can be told from a design fault. It runs on the core
clock and on the system reset alone (``system_rst_n``, the reset pin and PLL
lock), never on a domain's own reset, so you can read a clock while its domain
is held in reset.

Its time base is a window of 50,000 core cycles, 1 ms while the PLL holds the
core clock at twice the 25 MHz reference. Every measured clock runs a 5-bit
counter in its own domain, on a copy of the system reset synchronized to that
clock, and bit 4 of that counter toggles every 16 of its cycles. The toggle
crosses into the core domain through a two-flop ``cell_sync``, and the monitor
counts its changes. At the end of each window it loads every ``CLOCK_*`` count
register with 16 times the changes seen in that window, starts the next
window and increments ``CLOCK_WINDOWS``. A count is therefore exact to 16
cycles, 0.013% of a 125 MHz clock. Clocks up to 250 MHz are counted, because a
toggle change must be held for at least three core cycles.

A clock's bit in ``CLOCK_STOPPED`` is set while no toggle change has been seen
for 1,024 core cycles (20.48 us), so a clock slower than 0.78 MHz reads as
stopped. The count of a stopped clock is 0 from the first whole window after
it stops. ``CLOCK_CORE`` is the window's own length. The core clock is the
monitor's time base and reads 50,000 while the PLL holds lock, which
``RESET_STATUS`` bit 8 reports, and a core clock that stops stops the
register bus with it.

The system reset clears every count, ``CLOCK_WINDOWS`` and every stopped bit.
A count covers a whole window that began after an event, such as a clock
restarted or a domain released, once ``CLOCK_WINDOWS`` has moved on by two
from a read made after the event. Against a reference that runs off by a
ratio, the PLL clocks read nominal and ``usb_clk``, ``phy0_rxc`` and
``phy1_rxc`` all read off by the inverse ratio.

Trace capture
~~~~~~~~~~~~~

The trace runs on the core clock and holds 12,288 entries of 36 bits, bits
35:32 the kind and 31:0 the data. Writing ``TRACE_CONTROL`` with bit 0 set
empties it and starts capture. Capture goes on until the trigger has fired and
``TRACE_POST_TRIGGER`` entries (at most 12,288) have been written after the
trigger mark, or until bit 4 is written. The buffer is circular, so before the
trigger only the newest entries are kept. ``TRACE_READ`` takes the oldest
entries out once capture has stopped, and entries asked for beyond
``TRACE_COUNT`` read as zero.

Event sources and their data:

======  =======================  ===========================================
Source  Event                    Data
======  =======================  ===========================================
0, 1    response to port 0, 1    31:30 code, 29 completion valid, 28 abort
                                 previous, 27:16 connection, 14:0 buffer ID
2, 3    completion from port     31:29 status, 28 last, 27:16 connection,
        0, 1                     15 first, 14:0 buffer ID
4, 5    credit update to port    27:16 connection, 15:0 limit
        0, 1
6, 7    return written by        the 32-bit handle
        emulator 0, 1
8       return rejected by the   31:30 reason (1 malformed, 2 not granted,
        block                    3 stale), 29:0 handle bits 29:0
9       window write refused     27:16 connection, 14:0 window asked for
======  =======================  ===========================================

An event is taken when its source is enabled in ``TRACE_SOURCE_ENABLE`` and,
if its bit in ``TRACE_FILTER_SOURCES`` is set, ``data & TRACE_FILTER_MASK``
equals ``TRACE_FILTER_VALUE & TRACE_FILTER_MASK``. Each source holds one
taken event until it is written, and the oldest waiting event is written
first (on a tie, the lower source). A taken event that finds its source still
holding one is lost.

The capture registers every event at its input and makes the filter and
match compares there, so a write to ``TRACE_FILTER_MASK``,
``TRACE_FILTER_VALUE``, ``TRACE_MATCH_SOURCE``, ``TRACE_MATCH_MASK`` or
``TRACE_MATCH_VALUE`` applies to events from the cycle after the write. Set
them before arming.

Marks are written ahead of waiting events:

====  ============  ===========================================================
Kind  Mark          Data
====  ============  ===========================================================
15    time          the 32-bit cycle count since the core reset. Written before
                    any other entry whenever bits 31:8 of the count differ from
                    those of the last time mark, so every entry lies within 256
                    cycles after the time mark ahead of it
13    trigger       the cycle count at which the trigger fired
14    lost          15:0 events lost since the previous lost mark (saturating)
====  ============  ===========================================================

Trigger selects (``TRACE_CONTROL`` 11:8), each taken only while armed:

======  ====================================================================
Select  Fires on
======  ====================================================================
0       a rising edge of the ``trigger_in`` pin (after its synchronizer)
1       a segment dropped (response code DROP)
2       either port going down
3       a completion with a status other than 0
4       a segment answered RETRY
5       a memory read error
6       a return rejected by the block
7       a window write refused
8       at once
9       an event of source ``TRACE_MATCH_SOURCE`` whose ``data &
        TRACE_MATCH_MASK`` equals ``TRACE_MATCH_VALUE & TRACE_MATCH_MASK``,
        whether or not that source is enabled or passes the filter
======  ====================================================================

When the trigger fires, ``trigger_out`` is driven high for 16 core cycles.

The consumer emulator ``e`` polls ``cq_producer[e]`` once ring ``e`` is ready,
reads new completions in batches, holds each returnable handle (status 0 or 3)
for the minimum delay plus a random part of the span, releases them out of
order, writes them to return ring ``e`` at least four per command, and rings
the doorbell after the write is accepted. With injection enabled it also
writes duplicates of handles it has just returned, replays of handles that it
returned long ago (stale), and handles with the reserved bit set, at the
configured rates. It can keep up with the full segment rate of both ports.

For the stale replays the emulator keeps every 64th handle that it returns,
starting with the first, in a store of 512 entries, and a replay writes the
oldest handle in the store. The store counts as empty after a reset, and a
replay that falls due before a stored handle can be read is skipped and not
counted in ``EMUx_STALE``. Because the injection phases start at zero, the
first replay falls due at the second return at the earliest, by which time
the first handle has been stored and read, so in practice none is skipped.
After 32,768 returns the store is full, and its oldest handle is then 32,768
returns old.
