Block hand-off
==============

The block ``rbm`` is handed to the chip team as the RTL in ``rtl/block`` and
the two generic wrapper cells that it instantiates, ``cell_ram_1r1w`` and
``cell_clock_gate``. It uses nothing from ``rtl/common``, because it runs on
one clock and has no crossing. You replace each wrapper by the library's own
RAM macro or integrated clock gate with the same ports and behaviour, as
given in `microarchitecture.rst <microarchitecture.rst#wrapper-cells>`_, and
keep everything else as it is.

The tables in this document are made from the RTL by ``tools/handoff.py``,
which reads a generic synthesis of the block (``tools/handoff_synth.ys``), and
they are kept in ``handoff_tables.inc``. After a change to the RTL you
regenerate them with ``make -f flow/handoff.mk handoff-update``. The CI stage
``make handoff`` fails when the committed file differs from what the generator
makes.

Files
-----

Read the files in this order, with ``SYNTHESIS`` defined for synthesis. The
generic RAM includes ``cell_ram_random.svh`` in simulation only.

.. include:: handoff_tables.inc
   :start-after: .. _handoff-files:
   :end-before: .. _handoff-figures:

Generic synthesis
-----------------

The block is synthesized by Yosys with no FPGA library. Every wrapper
instance becomes a black box of its own, so that the RAM and the clock gate
models never reach the netlist, and the rest is flattened and mapped by
``abc -g AND,NAND,OR,NOR,XOR,XNOR,MUX`` to two-input gates, 2:1 multiplexers
and inverters. Three checks run on the result, and each must fail on its
planted fault in a copy of ``rbm.sv`` (``tests/cases/handoff_fault_*.sed``):

=====================  ==================================================  ===========================
Check                  Fails when                                          Planted fault
=====================  ==================================================  ===========================
Latch                  a latch is left outside the wrappers                ``ready`` through a latch
Memory                 an array is inferred as a memory outside the        ``ready`` through a
                       wrappers                                            64-entry history array
FPGA cell              the netlist holds a cell of the ECP5 library, or    a ``DCCA`` clock buffer
                       any cell that is neither a generic gate, a
                       flip-flop nor a wrapper
=====================  ==================================================  ===========================

The ECP5 primitives are read as empty boxes before the block. A primitive
placed in the block therefore shows up in the netlist by name, where the
check reports it, instead of stopping the elaboration.

A fourth planted fault adds a flip-flop without reset, which the generator
must refuse because this document gives no reason for it (see
`Power-up state`_).

Timing at the boundary
----------------------

No PDK is used, so timing is stated in logic levels of the generic netlist.
A level is one gate, multiplexer or inverter of that netlist. Paths start at
an input port, a flip-flop output or a RAM output, and end at an output port,
a flip-flop input (data or enable) or a wrapper input, clock pins excepted.

The deepest register-to-register path must fit the 20 ns cycle. With a cycle
``T``, clock uncertainty ``U``, clock-to-output ``Tcq``, setup ``Tsu`` and a
deepest path of ``D`` levels, one level may take

    ``t = (T - U - Tcq - Tsu) / D``

and every port is budgeted at that rate. An input port whose deepest path to
a register has ``L`` levels takes ``U + Tsu + L t`` of the cycle, and an
output port whose deepest path from a register has ``L`` levels takes
``U + Tcq + L t``. Each share is rounded up to the next 0.5 ns, and the port
delay in the SDC is the cycle less that share. Where an input reaches an
output through ``L`` levels, both delays are limited to half of
``T - U - L t``, rounded down to 0.5 ns, so that the path through the block
fits with either side at its limit. The figures used are these:

.. include:: handoff_tables.inc
   :start-after: .. _handoff-figures:
   :end-before: .. _handoff-hold:

Your library must give a level of the generic netlist, with its wire, in
that time or less. The RAM macros' clock-to-output and setup times will
differ from a flip-flop's, so you check the RAM paths, which start and end at
the wrappers, against the macro data sheets.

Every port also has a minimum delay, so that you can check hold at the
boundary. The block's neighbours are synchronous logic on the same clock
trees as ``clk``, and none of them is known to put logic or wire between its
flip-flop and the port. An input can therefore change as early as the
driving flip-flop's fastest clock to output after the launching edge, and an
output must stay stable for the receiving flip-flop's hold time after the
edge. With a minimum clock to output ``Tcq,min``, a minimum wire ``Wmin``, a
hold time ``Th`` and a minimum logic delay ``Lmin`` in front of the
receiving flip-flop, the minimum delays are

    input ``Tcq,min + Wmin``, output ``Wmin + Lmin - Th``

and the figures are these:

.. include:: handoff_tables.inc
   :start-after: .. _handoff-hold:
   :end-before: .. _handoff-ports:

Every figure is assumed, because no library has been chosen. The minimum
clock to output is a fast-corner figure, a third of the one used for setup. The wire and the logic are zero because abutted neighbours guarantee
none. The same figures hold for every interface, since no neighbour is known
to guarantee more. ``rst_n`` comes from the last flip-flop of its
synchronizer, so its minimum is a clock to output as well, and the removal
of every flip-flop that it clears is checked from it. ``test_mode`` is tied
low for functional timing, so its figures matter in test mode only. Do not
raise a minimum delay above what the neighbour can guarantee, because that
hides a hold violation instead of fixing it.

Hold takes the 0.1 ns hold uncertainty of the SDC (assumed, pre-layout) and
no skew of its own. An input that reaches a flip-flop through no logic
(shortest path 0 in the port tables) arrives 0.1 ns after the edge against a
requirement of 0.2 ns, the hold time plus the uncertainty. An output taken
straight from a flip-flop is short by the same 0.1 ns. Both are expected to
fail until the hold repair of your flow adds delay to them. After clock tree
synthesis you time the block with propagated clocks. A flip-flop behind one
of the twelve clock gates then gets its clock later than the neighbours by
the gate's insertion delay, which adds to the hold requirement of every path
into it. The port tables below end with the number of port bits wired with
no logic to or from a register behind a gate, and the reset table gives the
number of flip-flops behind the gates that ``rst_n`` clears.

The SDC has no load, driving cell or input transition on any port. You add
them (``set_load``, ``set_driving_cell``, ``set_input_transition``) once the
library is chosen, because they are taken from its cells.

Ports
-----

The ports are listed by interface. Unpacked arrays of ports (such as
``segment[p]`` of ``segment_t``) are flattened into one bus in the generic
netlist, and the SDC names each by its base name with ``[*]``. "Shortest" is
the fewest levels between the port and a flip-flop or wrapper (zero for
``rst_n``, which clears flip-flops directly), "Block ns" is the part of the
cycle left to the block, and "Max ns" and "Min ns" are the maximum and
minimum input or output delays in the SDC.

.. include:: handoff_tables.inc
   :start-after: .. _handoff-ports:
   :end-before: .. _handoff-memories:

Two paths need attention. ``completion`` reaches ``completion_ready`` through
logic, because the completion writer takes a descriptor only while the ring
that it names is ready, so both ports are limited to half of the cycle. The
outputs marked "constant" are tied in the RTL (``apb_pready`` is always
high) and keep a delay only so that every port is constrained.

SDC
---

``constraints/rbm_block.sdc`` holds the constraints of the block alone,
arranged by clock and interface. It creates ``core_clk`` on ``clk`` at 20 ns
with 1.0 ns of setup and 0.1 ns of hold uncertainty (both assumed), sets the
maximum and minimum input and output delays of the tables above, each on a
line of its own, and ties ``test_mode`` low for functional timing. The block
has no divided clock and so no generated clock. The clock gates pass
``core_clk`` on, and their enables are timed by a clock-gating check against
the rising edge.

``make handoff`` runs ``tools/check_sdc.py`` on the SDC and on every planted
copy in ``tests/cases/handoff_sdc_faults.txt`` (a ``sed`` script and the
message expected of each). The check fails on each case in this table, and
every planted copy must fail with its own message:

==============================  ===================================================
The check fails on              Planted copy
==============================  ===================================================
a missing ``-max`` or ``-min``  ``-max`` of ``completion_ready`` removed, ``-min``
                                of ``segment`` removed
two figures of one kind         ``-max`` of ``apb_paddr`` written twice
one value for both              ``port_down`` on a single line without ``-max`` or
                                ``-min``
``-min`` above ``-max``         ``-min`` of ``completion`` at 9.0, above its 8.5
a figure off the port table     ``-min`` of ``rst_n`` at 2.0, ``-min`` of
                                ``abort_done`` at 0.5
an exception on ``rst_n``       ``set_false_path -from [get_ports rst_n]`` added,
                                which would drop its recovery and removal checks
a delay of the wrong kind
a delay on an undefined clock
a pattern that names no port
an unknown command or option
==============================  ===================================================

Memories
--------

Every memory of the block is a ``cell_ram_1r1w``: one read port and one
write port on the block's clock (or an engine's or bank's gated clock). The
words, bits, write granularity and read latency are taken from the memory
that Yosys infers inside each wrapper instance. A read returns its data on
the next cycle and holds it until the next read. A read and a write of one
address on one edge give undefined data, which the design never uses.

.. include:: handoff_tables.inc
   :start-after: .. _handoff-memories:
   :end-before: .. _handoff-clock-gates:

Clock gates and dividers
------------------------

Each engine and each bank owns one ``cell_clock_gate``. Its enable is high in
every cycle in which the unit's state may change, and also while ``rst_n`` is
low, so that the gated flip-flops and RAMs see clock edges during reset. The
test enable of every gate is ``test_mode``. Every register and RAM behind a
gate also takes the enable, because the FPGA version of the gate passes the
clock through. Replacing the gate by a library clock gate therefore changes
nothing but power.

.. include:: handoff_tables.inc
   :start-after: .. _handoff-clock-gates:
   :end-before: .. _handoff-reset:

Reset
-----

``rst_n`` is the core reset, active low. It is asserted asynchronously by the
reset controller of the chip and released on ``clk`` by its synchronizer, two
clock edges after the request ends, as in `clocks.rst <clocks.rst#resets>`_.
Every flip-flop of the block takes it as an asynchronous clear or set, and no
other net resets a flip-flop. After the release the block rebuilds its tables
in 4,096 cycles plus the pipeline depth and then raises ``ready``.

.. include:: handoff_tables.inc
   :start-after: .. _handoff-reset:
   :end-before: .. _handoff-unreset:

The gate inputs fed by ``rst_n`` are the clock gate enables of the engines
and banks, which are also the enables of every register behind them. The
release is therefore timed twice: as recovery and removal at the flip-flops,
and as a data path of up to the levels given in the port table. The maximum
input delay of ``rst_n`` covers both and leaves half of the cycle for the
reset tree. Its minimum is the synchronizer's clock to output, against
which removal is checked. Removal is tightest at the flip-flops behind the
clock gates, whose clock comes later by the gate's insertion delay.

Power-up state
--------------

.. include:: handoff_tables.inc
   :start-after: .. _handoff-unreset:

The only state without a reset is inside the wrappers: the RAM arrays, the
RAMs' read data registers and the clock gates' latches. A latch of a gate is
loaded on every low phase of the clock, and a RAM's read register on every
read, before its data is used. The table gives, for each memory, whether its
power-up contents matter. The generator takes the second column of this
table for the memory list and fails when a memory, or a group of flip-flops
without reset, has no row here.

==========================================  =========  ==============================================
Memory or register                          Power-up   Reason
==========================================  =========  ==============================================
``g_engine[*].u_engine.g_lane[*].u_ram``    cleared    the engine writes every record to zero before
                                                       it raises its ready, and nothing reads a record
                                                       earlier
``g_engine[*].u_engine.u_link``             ignored    an entry is read only as the successor of a
                                                       connection in a pending queue, after the
                                                       enqueue that wrote it, and the heads and tails
                                                       are reset
``g_bank[*].u_bank.u_records``              rebuilt    the rebuild reads each record and writes it
                                                       FREE with its generation advanced by one and its
                                                       link set, so any power-up generation is valid
                                                       and the spare bits are never read
``u_completion.u_staging``                  ignored    an entry is fetched only between the written
                                                       and the staged index of its ring, both reset
``u_fabric.u_order``                        ignored    the first lap of the allocator takes its bank
                                                       numbers from the fetch pointer, and the RAM is
                                                       read only behind the write pointer
``u_reclaim.u_buffer.u_ram``                ignored    a FIFO that reads only entries written since
                                                       its reset pointers
==========================================  =========  ==============================================

A netlist cannot show whether a power-up value matters, so the top-level
smoke test runs twice more. ``make top-random-ram``, in CI, starts every
generic RAM from random contents (``+ram_init_seed``). ``make
top-random-reset`` starts every flip-flop and variable of the design from a
random value (Verilator's ``--x-initial unique`` with
``+verilator+rand+reset+2``) on two seeds. Both must pass every check of the
smoke scenario. ``make -f flow/top.mk top-random-reset-negative`` leaves the
engine FIFO count without reset (``tests/cases/handoff_random_reset_count.sed``)
and must pass from zero but fail from random values.
