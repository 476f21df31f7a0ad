Protocol models
===============

The buffer and credit protocol of the receive buffer manager is checked with
two Murphi models, run by the Rumur model checker. The message model
(``model/credit.m``) treats every unit as atomic and checks the messages
between the sender, the port, the engine, the bank, the completion ring and
the consumer. The pipeline model (``model/pipeline.m``) follows the engine and
bank read-modify-write pipelines cycle by cycle, with their RAMs, registers and
forwarding paths. Both use the rules of the "Credit and message rules" and
"Buffer ownership" sections of the microarchitecture document as the
specification, at the smallest sizes at which requests collide.

The declarations that both models use are kept once, in ``model/common.m``:
the sequence space and window constants, the connection, buffer, generation
and handle types, the reference ownership of each buffer, sequence
arithmetic, the limit rule's target, the credit balance between sender and
record, and the shifting of generations. Each model sets its own
``CONNECTIONS``, ``BUFFERS`` and ``GENERATIONS`` and then has the line
``-- include common.m``. Murphi has no include, so the flow copies the file in
at that line when it writes the model that the checker reads
(``build/model/credit-1.m`` and so on).

Running the models
------------------

You need Rumur (Debian package ``rumur``). Run every model with::

    make -f flow/model.mk model

Each run generates a verifier in ``build/model``, compiles it with
``-O2 -mcx16`` and runs it with a limit of 300 s (``MODEL_TIME_LIMIT``). A
run fails if the checker reports an error, if its log has no "No error found"
line, or if it does not finish within the limit. You can run one of them with
its own target, for example ``make -f flow/model.mk model-credit-3``.

The message model is run five times, once for each behaviour group (the
``GROUP`` constant), and the pipeline model twice (``ENGINE_RUN``). The times
below are for the check alone, on a 15-core machine shared with synthesis and
place-and-route jobs, so they vary. Compiling the seven verifiers adds about
two and a half minutes.

==================  ================================  ==========  ========
Run                 Behaviour                         States      Time
==================  ================================  ==========  ========
credit-1            wire loss, duplication, reorder   957,784     39 s
credit-2            window cut, raise, disable        481,536     31 s
credit-3            duplicate and stale returns       497,912     20 s
credit-4            core resets                       112,208     4 s
credit-5            port down and abort scan          347,248     10 s
pipeline-bank       bank pipelines and allocator      237,289     6 s
pipeline-engine     engine pipeline                   906,924     185 s
==================  ================================  ==========  ========

The engine run comes closest to the limit. Most of its time goes to the
liveness check, which runs on one thread after the search, and in three runs
on the shared machine it took between 170 and 211 s.

Message model
-------------

Contents
~~~~~~~~

The model has one connection on port 0 and a pool of two buffers. Its actors
and messages are:

* The sender sends data segments while it has credit, in messages of one or
  two segments, and a sync carrying the last sequence number it sent. It keeps
  the highest limit it has received.
* The data wire holds up to two segments as a set, so it reorders. In group 1
  it also loses and duplicates segments.
* The port takes one segment at a time, holds it on RETRY, and sends the
  completion descriptor after the payload write (payload done). When the port
  goes down with a granted frame, the frame is padded and completed with
  status 3 (frame lost).
* The engine applies the credit and message rules to the connection record in
  one step. It grants a prefetched buffer, sends a claim, takes credit returns,
  pops the pending connection to the transmitter, and runs the sweep and the
  abort scan. A configuration write is refused when it would take the window
  sum past the limit.
* The credit wire holds limits as a set, so it reorders and coalesces. In group
  1 it also loses them.
* The bank holds an ownership record per buffer and one free list, which
  stands for the eight lists and the allocator's global order. It applies
  claims, checks returns and sends credit returns.
* The completion ring holds two entries and stalls the port when full.
* The consumer reads the ring in order, checks each connection's message
  order, and returns handles in any order. In group 3 it also returns a handle
  twice and replays old handles.
* A core reset clears the records, rebuilds the bank with every generation
  advanced, and keeps one handle from before the reset for a stale replay.

A message that a state does not expect stops the run with an error: a claim
for a buffer that is not RESERVED, a credit return with nothing outstanding,
an abort entry for a connection without an open message, a data entry outside
its message, a new message while one is open, and a pop of a buffer that is
not FREE.

Sizes
~~~~~

=================  =====  ====================================================
Constant           Value  Reason
=================  =====  ====================================================
CONNECTIONS        1      a second connection multiplies the state count past
                          the limit (see "What is left out")
BUFFERS            2      a grant, a return and a claim can meet on one buffer
                          while the other is prefetched
MODULUS            8      sequence space, so a segment can be late, in window,
                          or an overrun
WINDOW_MAX         2      the smallest window that can be cut
GENERATIONS        2      one bit, so a stale handle differs from the current
                          one and aliases after one more reuse
WIRE_SLOTS         2      two segments can swap or be duplicated
RING_SLOTS         2      an abort entry and a data entry from one descriptor
=================  =====  ====================================================

Sequence numbers are shifted after every step so that ``E`` is zero, and
generations so that the bank's own is zero. The rules only add and compare, so
this changes no behaviour and removes the free-running counters from the state.

Properties
~~~~~~~~~~

=====================================================  ==========================
Property                                               Kind
=====================================================  ==========================
No buffer granted twice, none freed while held         ownership (assertions)
Granted buffers are owned, owned ones granted or       ownership (invariants)
claimed, held handles current
Free list holds exactly the FREE buffers, once each    data
Free list + prefetched + owned = pool                  data
O = owned buffers + credit returns in flight           data
Limit in flight + sender credit + segments in flight   data (credit conservation)
= L - E, each part less than half the sequence space
C >= W, C <= largest window, window sum <= limit       data
Credit frames never carry a limit beyond L             data
E never moves back, granted sequence numbers and       order
message structure in order at the consumer
Every credit comes back (O = 0, sender at E and L)     liveness, from every state
Every port ends idle and up with the ring empty        liveness, from every state
=====================================================  ==========================

The liveness properties are checked by Rumur from every reachable state (some
path reaches the property). They stand in for deadlock checking, since the
lossy wire always has an enabled step.

Pipeline model
--------------

Timing
~~~~~~

Both pipelines have three stages. An operation is selected and its RAM read is
issued in the first cycle. In the second cycle (decide) it takes the record,
decides, and updates the list or queue registers. In the third cycle its write
is presented, and the RAM is written at the end of that cycle. A read and a
write of the same address on the same edge return undefined data, as the
``cell_ram_1r1w`` wrapper does.

The decide stage takes its record from, in this order:

#. the tail registers, when the buffer is the tail of the free list (bank),
#. the write stage, when it holds the same address,
#. the write in flight, which landed on the edge of this operation's read,
#. the RAM read data.

The engine decide stage forwards the pending-queue link of the head in the
same way, from the link write stage and the link write in flight.

The engine carries ``H - O`` beside the record, as the RTL does. It is
formed from the RAM word when the read is issued, or taken from the write in
flight when that write collides with the read. The decide stage takes it from
the write stage when that holds the same connection, and leaves the value
that its own operation makes for the operation behind. ``below`` comes with
the forwarded record.

Bank run
~~~~~~~~

Two banks of two buffers (buffer ``b`` in bank ``b mod 2`` at index ``b / 2``)
with two-bit generations. Every cycle the consumer may offer one return, which
is a handle it holds, a duplicate of the last one it returned, or a replay of
an older one, and the engine may grant its oldest prefetched buffer. Claims go
ahead of returns and returns ahead of pops. A bank pops only when its offer
register is empty and no pop is in flight. The allocator takes the offer of the
bank at the head of the global order FIFO, which reads ``i mod 2`` before it
has been read through once. The atomic engine has a prefetch queue of two and
a claim FIFO of two, and takes one credit return a cycle.

Engine run
~~~~~~~~~~

Two connections, both bound to port 0, so that the pending queue can hold both.
Every cycle one operation may be issued: an in-order data segment, a gap
(one segment lost), a late duplicate or a sync for connection 0, an in-order
segment for connection 1, a credit return for either, a pop of the pending
queue, a retry of a held segment, a window write for connection 0 (cut to
1 or raise to 2), a read-and-clear of connection 0, or a step of the
high-water clear on connection 0. The port has one segment outstanding, so a
segment waits until the previous one has decided. The allocator and the bank
are atomic. The record carries ``E``, ``L``, ``O``, ``W`` and ``pending``, and
for connection 0 also ``H`` and ``below``.

A read-and-clear is issued only when no register command is in the decide
stage, because the register file sends one command at a time. A step is
issued in any cycle except the one behind a window write, which the RTL keeps
empty. Both set ``H = O`` and clear ``below``. A grant on connection 0 takes
its test from ``below`` and the carried ``H - O``, never from a compare after
``O + 1``. With ``O`` at most 2, a return can leave ``O`` below ``H`` and a
clear can then lower ``H`` right ahead of a grant, which is the smallest case
in which a clear and a grant meet on one record.

Properties
~~~~~~~~~~

Every decide stage input is compared with a reference that applies the same
operations atomically in issue order. On top of that the runs check:

==================================================  ========================
Property                                            Run
==================================================  ========================
Records (RAM, write stage, tail registers) match    bank
the reference
No buffer granted twice, none freed while held,     bank
no claim to a buffer that is not RESERVED
free_count + inflight_count = pool in every bank    bank
and cycle, inflight_count = GRANTED records
Head, tail and count match the reference order,     bank
the head links to the tail
Offers taken in the order buffers came back         bank
across all banks
Engine never waits on a bank (claim FIFO)           bank
At most one append a cycle                          bank
Queue holds exactly the pending connections,        engine
head links to tail
O = granted buffers + credit returns waiting        engine
Credit conservation and C >= W as above             engine
L never moves back                                  engine
Every credit comes back (liveness)                  engine
``H >= O``, ``H`` equal to the largest ``O`` since  engine, at every record
the last clear in issue order, and ``below`` equal  write of connection 0
to ``O < H``
A read-and-clear returns the largest ``O`` since    engine
the last clear, counting every operation issued
before it
The carried ``H - O`` and ``below`` agree with the  engine, decide stage
reference record                                    input check
==================================================  ========================

Decisions
---------

The document left the following open. Each was decided as stated, and the
first three should be added to the specification.

* A claim must reach its bank before the completion entry of the same grant
  is written. The models enforce it at the port. In the RTL it holds because
  the claim path is a few registers long and the completion must go through
  SDRAM, the consumer and the return ring first, so you should assert it in
  the top-level testbench rather than rely on it.
* An in-window data segment on a disabled connection that closes an open
  message must abort it, with ``abort_previous`` on the drop response as for
  an orphan. The document says the message is closed without a completion,
  which leaves the consumer with a message that never ends.
* A core reset must restart the far end of every connection, and no data or
  credit frame may cross the reset. A credit frame sent before the reset
  carries a limit that the new record has never granted.
* An accepted return writes the old tail of the free list with its new link
  and keeps its own FREE record in the tail registers. Every operation then
  writes the RAM once, and the record of the tail is always taken from the
  registers. The bank RTL does the same.
* The issue stage sees the head, tail and count as the decide stage of the
  same cycle leaves them, so an operation issued behind an append or a pop
  uses the new list ends. A bank has at most one pop in flight, because it
  pops only into an empty offer register.
* A frame lives on the wire for less time than the sender takes to use half
  the sequence space. The models drop older frames.
* A stale handle is recognized for ``2^generation bits - 1`` reuses of its
  buffer. The models drop older replays, as the specification limits them.
* The message number check never decides an outcome. A segment at ``E`` that
  is not first always belongs to the open message, because sequence numbers
  already order the segments, so the models carry no message number.
* The sender may send a sync whenever it has spent its credit. The stopping
  rule in "Receive buffer manager prototype: architecture", section "Data
  formats" (repeat after each sweep until the limit advances) was not
  modelled, so the models do not show whether it can stop too early.

Findings
--------

Runs with a rule or a forwarding path switched off show that each property
can fail. Set the named constant to ``false`` in a copy of the ``model``
folder and run it as above with ``MODEL_DIR`` set to the copy. The pipeline runs were made with ``CHECK_DECIDE_INPUT`` on, which
stops at the first wrong decide stage input, and again with it off, which
lets the fault reach a property. The steps column gives the length of the
counterexample (rules for the message model, cycles for the pipeline model).

Message model:

=========================  ========  ========================================  =====  ==================================
Switched off               Run       Failure                                   Steps  Test case
=========================  ========  ========================================  =====  ==================================
CLAIM_BEFORE_COMPLETION    credit-3  liveness "every credit comes back"        47     model_claim_after_return.txt
DISABLED_DROP_ABORTS       credit-2  "new message while one is open"           21     model_disabled_open_message.txt
LIMIT_NEVER_DECREASES      credit-2  "credit is conserved"                     5      model_window_cut.txt
LATE_TEST                  credit-1  "expected sequence moved back"            11     model_swapped_segments.txt
FLUSH_WIRES_ON_RESET       credit-4  "credit update never passes the limit"    3      model_credit_across_reset.txt
STALE_AGE_LIMIT            credit-3  "held handle is current"                  44     model_stale_alias.txt
=========================  ========  ========================================  =====  ==================================

Rows one, two and five are the findings that the first three decisions
answer. In the first, the consumer returns a handle before its claim has
reached the bank, the return is rejected as not granted, and the claim then
marks the buffer GRANTED for good. In the second, the consumer sees the first
segment of a new message while the old one is still open. In the fifth, a
credit frame sent before a core reset reaches the restarted sender with a
limit of 2 while the new record has a limit of 0. The other rows show that
rules already in the specification are needed: without them a cut takes ``L``
back below the sender's limit, a late segment moves ``E`` back, and an old
handle frees a buffer that is in use.

Pipeline model:

=========================  ======  ===========================================  ======  ===================================
Switched off               Run     Failure (input check on, then off)           Cycles  Test case
=========================  ======  ===========================================  ======  ===================================
FORWARD_TAIL               bank    stale record, then "popped a buffer that     9, 9    model_bank_duplicate_return.txt
                                   is not free"
FORWARD_WRITE_STAGE        bank    stale record, then "freed a buffer nobody    10, 10  model_bank_pop_after_append.txt,
                                   owns" (a duplicate accepted)                         model_bank_duplicate_return.txt
FORWARD_WRITE_IN_FLIGHT    bank    "read data of a colliding write used"        7, 8    model_bank_duplicate_return.txt
CLAIMS_FIRST               bank    "engine waits on a bank"                     9       model_bank_claims_first.txt
GLOBAL_ORDER               bank    "buffer reused out of global free order"     8       model_allocator_order.txt
FORWARD_RECORD_WRITE       engine  stale record, then "outstanding counts       5, 4    model_engine_record_forwarding.txt
                                   granted buffers and credit returns"
FORWARD_RECORD_FLIGHT      engine  "read data of a colliding write used"        4, 4    model_engine_record_forwarding.txt
FORWARD_LINK_WRITE         engine  "pop read no link"                           11, 11  model_engine_queue_forwarding.txt
FORWARD_LINK_FLIGHT        engine  "link read of a colliding write used"        11, 14  model_engine_queue_forwarding.txt
FORWARD_HIGH_WATER         engine  stale H - O or below bit, then "high-water   7, 9    model_high_water_forwarding.txt,
                                   mark below the outstanding count"                    model_high_water_walk.txt
=========================  ======  ===========================================  ======  ===================================

With ``FORWARD_HIGH_WATER`` off, the grant takes ``below`` and ``H - O`` from
the RAM word instead of the forwarded record. In the 9-cycle trace a credit
return leaves ``O = 0`` and ``H = 1``, a read-and-clear sets ``H = 0``, and a
grant right behind it still reads ``below`` set from the RAM word, so it
leaves ``H = 0`` with ``O = 1``. The walk case is the same trace found with
the read-and-clear left out, where a step of the clear takes its place. In the
7-cycle trace the input check stops at a pop behind a credit return, which
reads ``below`` before the return's write.

With every rule and forwarding path in place, every run passes.

The remaining invariants were each seen to fail once on a copy of the model
with one line changed:

======================================  ========  =======================================================
Change                                  Run       Failure
======================================  ========  =======================================================
claim leaves its message in flight      credit-1  "owned buffer is granted or claimed"
accepted return not appended            credit-3  "free list holds exactly the free buffers"
credit return leaves O unchanged        credit-1  "outstanding counts owned buffers and credit returns"
configuration write skips the limit     credit-2  "committed credit covers the window"
rule
port never comes back up                credit-5  liveness "every credit comes back"
claim does not count in flight          bank      "free plus in flight equals pool"
pending connection not queued           engine    "queue holds exactly the pending connections"
clear leaves ``H`` unchanged            engine    "high-water mark is not the peak"
credit return leaves ``below`` clear    engine    "below bit disagrees with H and O"
credit return leaves the carried        engine    "decide stage took a stale H - O or below bit", and
``H - O`` unchanged                               with the input check off "below bit disagrees with H and O"
read-and-clear result taken from the    engine    "read-and-clear returned a wrong peak"
RAM word
======================================  ========  =======================================================

Test case format
----------------

Each counterexample is kept as a directed test in ``tests/cases/model_*.txt``
that a unit or top-level testbench can replay. The format is:

* A line that starts with ``#`` is a comment. The first one is the title.
* ``<cycle> <unit> <operation> name=value ...`` presents an input. The cycle
  counts core cycles from the first cycle after initialization. Cases from the
  pipeline model give the spacing that failed, and the testbench should also
  run them at every spacing from zero to four cycles. Cases from the message
  model give only the order, and the testbench can leave more cycles between
  lines.
* ``<cycle> expect <unit> name=value ...`` checks an output, a counter or a
  record field on that cycle. The cycle ``end`` means after every input has
  drained.

Units and operations:

=========  ===========  =======================================================
Unit       Operation    Arguments
=========  ===========  =======================================================
engine     configure    connection, enable, window
engine     data         port, connection, sequence, first, last
engine     sync         port, connection, sequence (the last one sent)
engine     credit       connection (a credit return)
engine     prefetch     id, generation (a buffer from the allocator)
engine     transmit     port (a credit update taken)
engine     read_clear   connection (``CONN_COMMAND`` 3)
engine     clear_start  none (the high-water clear of every record)
bank       claim        index, connection
bank       return       index, generation
bank       take         count (offers taken on consecutive cycles, default 1)
allocator  append       bank (an append pulse of that bank)
allocator  take         count (buffers taken by the engines)
top        core_reset   none
=========  ===========  =======================================================

Expected values use the record fields (``expected``, ``limit``,
``outstanding``, ``window``, ``enable``, ``open``, ``pending``,
``high_water``, ``below``), the ``H`` that the last read-and-clear returned
(``read_high_water``), the response
(``response`` with ``grant``, ``retry`` or ``drop``, and ``abort_previous``),
the engine counters (``late``, ``gap``, ``orphan``), the credit output
(``credit_limit``, or ``credit_connections`` and ``credit_limits`` for a list
in order), the bank outputs (``accepted``, ``not_granted``, ``stale``,
``free_count``, ``inflight_count``, ``offer_index``, ``claim_ready``), the
allocator's ``next_banks`` and the far-end sender model's ``sender_limit``.

What is left out
----------------

* The message model has one connection. With two, even without faults, the
  run passes 5 million states in 100 s and is still growing. So the window-sum refusal,
  the sharing of the pool between connections and a port going down while the
  other keeps running are not checked by a model. The refusal rule is in the
  model but cannot trigger with one connection.
* Each behaviour group runs alone. Wire faults, window changes, return faults,
  core resets and port down are not combined, because with all five the run
  had passed 14 million states after nine minutes and was still growing.
* The wrong-port rule, connections moved between ports, the transmit reset,
  malformed returns and the register read command are left out. Each only
  drops or leaves the record unchanged, or acts like a transmitter that does
  not pop.
* The pipeline model does not couple the two pipelines. The bank run has an
  atomic engine and the engine run an atomic bank. The engine run leaves out
  the message fields (``open``, ``message``, ``next_index``), which pass
  through the same forwarding paths as the fields it keeps, and connection 1
  only sends in order.
* Only connection 0 keeps a high-water mark (``MARKED``). With both, and
  steps on both records, the search found about 2.5 million states in 100 s
  and the liveness check had not finished at the 300 s limit. Connection 1
  only sends in order and takes returns, and its record takes the same path
  through the pipeline.
* The high-water clear is a step on connection 0 that may come in any cycle
  except the one behind a window write. The walk's order over the records,
  its end, ``STATUS`` bit 1 and ``clear_start`` during a running walk are not
  modelled, and neither is a core reset. With the walk's order and end in the
  model as well, the search was still growing past 5.3 million states at the
  limit.
* The engine run lets any operation but a step follow a window write
  directly, where the RTL leaves that slot empty, and lets a window write
  follow a read-and-clear directly, where the register file waits for the
  first command to finish. Both only add orders that the RTL never makes.
* The bank run has no liveness property. Only the checker's own deadlock
  check (no successor other than the state itself) covers it.
* Neither model checks the completion writer, reclaim, the SDRAM or the ring
  pointers.
