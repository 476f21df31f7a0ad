Clocks, resets and crossings
============================

The block runs on one clock. The shell has six clock domains, and every
signal that passes between two of them goes through a dual-clock FIFO with
Gray pointers, a two-flop synchronizer of a level or a toggle, a
request-acknowledge handshake, or a reset synchronizer. Each crossing below
carries a bound on its routed delay that you check after place and route.
What a reset of one domain alone does is specified in
`specification.rst <specification.rst#resets>`_.

Clocks
------

===================  ====  ============================  =========================================
Clock                MHz   Source                        Domain
===================  ====  ============================  =========================================
``clk_ref``          25    oscillator on                 PLL reference only
                           ``URC_GPLL0T_IN``
``core_clk``         50    PLL ``CLKOS2``                the block, arbiter, emulators, trace,
                                                         reset controller, clock monitor, core
                                                         side of the ports and of the bridge
``mem_clk``          125   PLL ``CLKOP``                 SDRAM controller, and the transmit side
                                                         of both ports (domains tx0 and tx1, with
                                                         their own resets)
``mem_capture_clk``  125   PLL ``CLKOS``, phase          SDRAM read capture registers, and one
                           ``MEM_CAPTURE_PHASE``         divider of the clock monitor
``phy0_rxc``,        125   PHY receive clocks on         receive side of one port (domains rx0
``phy1_rxc``               ``PCLKT7_0``, ``PCLKT6_0``    and rx1)
``usb_clk``          100   FT601 on ``PCLKT1_0``         FIFO bus side of the host bridge
===================  ====  ============================  =========================================

The PLL runs its VCO at 500 MHz (25 MHz x 5 x 4). ``mem_clk`` is the feedback
output. The capture phase is set in steps of 11.25 degrees. The I/O budget in
`budgets.rst <budgets.rst#sdram-read-capture>`_ gives 33.75 degrees for the
board, and the RTL default of 180 degrees suits only the zero-delay I/O
models of the testbench.

The clock monitor (``rbm_top.u_clocks``) counts ``phy0_rxc``, ``phy1_rxc``,
``usb_clk``, ``mem_clk`` and ``mem_capture_clk`` against a window of 50,000
core cycles. Each of them drives a 5-bit divider of its own, whose bit 4
reaches the core clock through a two-flop synchronizer. These dividers are
the only monitor logic outside the core domain, and nothing else of the
design reads them.

There are no derived clocks. The MDIO master runs on the core clock with a
one-cycle enable every 11 cycles from a ``cell_clock_divider``, and MDC
toggles on each enable (2.27 MHz). Ten cycles would give exactly the 400 ns
minimum period of IEEE 802.3 clause 22, which a reference oscillator that runs
fast breaks. The clock gates of the engines and banks
pass the core clock through on the FPGA, and the logic behind them holds its
state whenever its enable is low.

The core reset reaches almost every core flip-flop, so it runs on a global
net from a global buffer cell. The net carries it active high, the polarity
of the flip-flops' reset inputs, so that no inverter stands between the
buffer and them. nextpnr can lock a LUT's other inputs when it routes a global
net into one of them, so the flow moves the buffer's LUT loads to its input
before packing (``flow/global_loads.py``).

``core_clk``, ``mem_clk`` and ``mem_capture_clk`` come from one PLL, but the
design treats core and mem as unrelated and crosses between them only
through the cells below. ``mem_capture_clk`` to ``mem_clk`` is the one
synchronous crossing between two clocks. At 33.75 degrees the capture edge
comes 0.75 ns after a mem clock edge, which leaves 7.25 ns to the next one.
nextpnr does not relate two outputs of the PLL and reports this path without
a bound, so the crossing check below bounds it like the others.

Crossings
---------

Kinds used below:

FIFO
   ``cdc_fifo``: Gray pointers through two-flop chains, storage written on
   the write clock and read on the read clock. Either reset clears both sides,
   and each side stays closed until it has seen the other leave reset. A side
   takes the other side's reset at once or, when it is clocked, on its own
   clock (see `Resets at the crossings`_).
Level
   ``cell_sync``: two-flop chain for a level that holds for many destination
   cycles, or a toggle.
Pulse
   ``cdc_pulse``: a toggle through a two-flop chain, three flops into a
   clocked destination. Source pulses must be at least three destination
   cycles apart.
Handshake
   ``cdc_handshake``: request and acknowledge toggles through two-flop chains
   (three flops into a clocked destination), with the data bus held stable
   from request to acknowledge and never reset.
Reset
   ``reset_sync``: asserted at once, released after two destination clock
   edges.

Routed-delay bounds to check after place and route:

==========  ==========================================================================
Kind        Bound
==========  ==========================================================================
FIFO        Gray pointer bits from their source register to the first synchronizer
            flop: at most the smaller of the two clock periods, so the bits of one
            pointer are never seen a whole step apart. Storage to the read-side
            output register: at most one read clock period.
Level,      At most the destination period less 2.2 ns between the two flops of
Pulse       the chain (2 ns to resolve and 0.2 ns of setup), that is 5.8 ns into
            a 125 MHz domain, 7.8 ns into usb and 17.8 ns into core. No bound
            from the source.
Handshake   Data bus from the source's held register to the destination's register:
            at most one destination clock period (the bus is stable two destination
            cycles before valid rises).
Reset       Between the two flops of the chain: the same bound as a level. The
            released reset is a normal path in its own domain.
Related     Capture register to the mem register that takes its word: at most the
            time from the capture edge to the next mem clock edge less 0.6 ns, that
            is 6.65 ns at 33.75 degrees. The 0.6 ns covers the PLL output skew
            (0.2 ns) and up to 0.4 ns between the two global clock trees, which
            nextpnr does not report (both assumed). The check takes the phases
            from the routed PLL.
==========  ==========================================================================

The chain bound leaves the first flop at least 2 ns to resolve. With an
assumed metastability time constant of 50 ps and window of 1 ns (the ECP5
family datasheet gives no figures), a 125 MHz chain fed by a signal toggling at
10 MHz fails on average once in exp(2 / 0.05) / (1e-9 x 125e6 x 10e6) s, about
6,000 years. nextpnr cannot keep the two flops together, so the bound is
looser than an adjacent placement would give.

nextpnr cannot take maximum-delay constraints on these paths, so the bounds
are checked from the routed delays of the nets named in the tables below, by
``make -f flow/crossings.mk crossings SEED_DIR=<seed folder>``. The delay of
each path is the arrival time that nextpnr reports at its destination pin,
which includes the source's clock-to-output delay and any logic on the way.
Clock networks count as zero delay, as they do in nextpnr's report.

The check sums the storage path of a FIFO in LUT RAM itself, because nextpnr
times a LUT RAM output from its read address only and has no arc from the
write clock. The path starts at the write clock edge on the RAM and ends at the
data pin of the read-side output register, directly or through the read
multiplexer. Its delay is the write clock to output delay of the RAM plus
the net and LUT delays of the slowest path to that pin in the SDF that nextpnr
writes with the routed design. The first figure is the largest WCK to F delay
of cell SDPRAME in the installed Project Trellis timing database for the
speed grade that the seed was routed for (0.823 ns at grade 7). The check
uses the SDF only if it gives the same read-side arrival as nextpnr's report,
within 5 ps, at every such register pin, so that both come from one routing.

Memory subsystem (``rbm_top.u_memory``):

===========================  ===========  ===========  =========  ==========================  =========
Instance                     From         To           Kind       What crosses                Bound
===========================  ===========  ===========  =========  ==========================  =========
``u_command_fifo``           core         mem          FIFO       arbiter commands, 36 bits   8 ns
                                                                  x 16
``u_entry_fifo``             core         mem          FIFO       write data, 64 bits x 512,  8 ns
                                                                  read through the block
                                                                  RAM's output register
``u_response_fifo``          mem          core         FIFO       read words and write        8 ns
                                                                  acknowledges, 33 bits x
                                                                  1,024
``u_mem_reset_seen``,        mem reset    core         Reset,     ``memory_online``, low      17.8 ns
``u_memory_online_sync``                               Level      from any mem reset
``u_controller_ready_sync``  mem          core         Level      controller ready; ports     17.8 ns
                                                                  closed until set
``u_link_reset``             core and     mem          Reset      clears the controller's     5.8 ns
                             mem resets                           command and response
                                                                  paths on a core reset
``u_sequencer_reset``        pin, PLL     mem          Reset      power reset of the SDRAM    5.8 ns
                                                                  sequencer
``u_controller``             mem, core    mem          Level      mem and link resets,        5.8 ns
(``u_reset_sample``)                                              sampled for the sequencer
                                                                  and the command path
``u_clear_pulse``            core         mem          Pulse      clear of the cycle          5.8 ns
                                                                  counters
``u_counter_pair``           mem          core         Handshake  busy and total cycle        20 ns
                                                                  counts, 64 bits
``u_controller``             capture      mem          related    read word, 32 bits          6.65 ns
(``read_word``)                                        clocks
===========================  ===========  ===========  =========  ==========================  =========

The entry FIFO keeps its entries in a ``cell_ram_dual_clock`` and reads the
RAM whenever its read stage is free, even from a slot that the write side may
be writing on that edge. Such a read is undefined and never reaches
``read_data``, because the read stage counts as valid only for a slot below the
synchronized write pointer. The read stage and the output register are inside
the block RAM on the mem clock, so this FIFO has no routed storage path to
bound.

Each gigabit port (``rbm_top.g_port[p].u_port``):

=========================  ===========  ===========  =========  ==========================  =========
Instance                   From         To           Kind       What crosses                Bound
=========================  ===========  ===========  =========  ==========================  =========
``u_frame_buffer``         rx           core         FIFO       frames, 64 bits x 512 in    8 ns
                                                                a dual-clock RAM, Gray
                                                                write pointer
                                                                (``u_write_gray``)
``u_frame_buffer``         core         rx           FIFO       Gray read pointer           8 ns
                                                                (``u_read_gray``)
``u_frame_buffer``         rx, core     core, rx     Reset,     peer ready, and the         5.8 ns
                                                     Level      receive reset seen on the
                                                                core clock, which the link
                                                                monitor takes too; reset
                                                                synchronizers identical to
                                                                those of the port's pulse
                                                                cells can be merged into
                                                                them by synthesis
``u_crc_error``            rx           core         Pulse      frame with a bad CRC        17.8 ns
``u_overflow``             rx           core         Pulse      frame dropped for space     17.8 ns
``u_link_monitor``         rx           core         Level      bit 4 of a receive-clock    17.8 ns
(``u_toggle``)                                                  counter, toggling every
                                                                16 receive cycles
``u_tx_ready``             tx           core         Level      transmit side out of reset  17.8 ns
``u_credit_fifo``          core         tx           FIFO       credit frame words, 40      8 ns
                                                                bits x 32
``u_credit_sent``          tx           core         Pulse      credit frame sent           17.8 ns
``u_phy_reset``            core, rx,    core         Reset      PHY reset release           17.8 ns
                           tx resets
``u_phy_interrupt``        pin          core         Level      PHY interrupt               17.8 ns
``u_mdio_master``          pin          core         Level      MDIO input                  17.8 ns
(``u_mdio_in``)
=========================  ===========  ===========  =========  ==========================  =========

Host bridge (``rbm_top.u_bridge``):

=========================  ===========  ===========  =========  ==========================  =========
Instance                   From         To           Kind       What crosses                Bound
=========================  ===========  ===========  =========  ==========================  =========
``u_command_fifo``         usb          core         FIFO       host command words, 32      10 ns
                                                                bits x 512
``u_response_fifo``        core         usb          FIFO       response words, 32 bits     10 ns
                                                                x 512
``u_link_reset``           usb reset    core         Level      usb reset, sampled          17.8 ns
                                                                inverted: drop of the
                                                                command in progress, then
                                                                the discard
``u_rxf_sync``             usb          core         Level      ``RXF_N`` as the bus        17.8 ns
                                                                samples it, for the
                                                                time-out and the quiet
                                                                time
=========================  ===========  ===========  =========  ==========================  =========

Clock monitor (``rbm_top.u_clocks``):

=========================  ===========  ===========  =========  ==========================  =========
Instance                   From         To           Kind       What crosses                Bound
=========================  ===========  ===========  =========  ==========================  =========
``u_rx0_reset``,           core         rx0, rx1,    Reset      system reset of the         5.8 ns
``u_rx1_reset``,                        mem,                    measured clock's divider
``u_mem_reset``,                        capture
``u_capture_reset``
``u_usb_reset``            core         usb          Reset      system reset of the usb     7.8 ns
                                                                divider
``u_toggle_sync``          rx0, rx1,    core         Level      bit 4 of each divider,      17.8 ns
                           usb, mem,                            toggling every 16 cycles
                           capture                              of its clock, each bit on
                                                                its own
=========================  ===========  ===========  =========  ==========================  =========

Reset controller (``rbm_top.u_resets``) and trace (``rbm_top.u_trace``):

=========================  ===========  ===========  =========  ==========================  =========
Instance                   From         To           Kind       What crosses                Bound
=========================  ===========  ===========  =========  ==========================  =========
``u_system_reset``         pin, PLL     core         Reset      reset button and PLL lock   17.8 ns
                           lock
``u_core_reset``           core         core         Reset      core reset from the pin,    17.8 ns
                                                                lock and a 16-cycle pulse
``u_mem_reset``,           core         mem, rx0,    Reset      domain reset from the pin,  5.8 ns
``u_rx0_reset``,                        rx1, tx0,               lock and the hold bits of
``u_rx1_reset``,                        tx1                     ``RESET_CONTROL``
``u_tx0_reset``,
``u_tx1_reset``
``u_usb_reset``            core         usb          Reset      usb reset from the pin,     7.8 ns
                                                                lock and a 16-cycle pulse
``u_status_sync``          each domain  core         Level      six released resets for     17.8 ns
                           reset                                ``RESET_STATUS``, each bit
                                                                on its own
``u_lock_sync``            PLL lock     core         Level      lock for ``RESET_STATUS``   17.8 ns
``u_trigger_sync``         pin          core         Level      trace trigger input         17.8 ns
=========================  ===========  ===========  =========  ==========================  =========

Each ``cdc_fifo`` holds two reset synchronizers, two level synchronizers of
the other side's state and two Gray pointer chains. Each ``cdc_pulse`` and
``cdc_handshake`` holds two reset synchronizers and its toggle chains. A
clocked side also holds a level synchronizer of the other side's reset, and
its reset synchronizer has three flops. Their bounds are those of the kinds
above.

All pulse sources are spaced far enough apart. CRC errors, overflows and sent
credit frames come at most once per frame (64 or more source cycles), and a
counter clear at most once per APB write.

Reset crossings
~~~~~~~~~~~~~~~

A path between two registers on one clock is unsafe when a reset that clears
the first one, and not the second, can assert between two clock edges. The
second register then captures a value that changes inside its setup window,
and registers that should change together can end up apart. Zero-delay
simulation cannot show this, so ``make reset-crossings`` checks the
synthesized netlist with ``tools/check_reset_crossings.py``.

The check traces each asynchronous reset back to its origins. These are the
flip-flops and pins in the reset's logic cone and, through each such
flip-flop's own reset, the origins of that reset too, because a
``reset_sync`` asserts as soon as its input does. A flip-flop is reported
when its reset has an origin on another clock, or a pin, and it feeds the
data, clock enable or synchronous reset of an element on its own clock
through LUTs, carry chains, muxes or a LUT RAM read address, and that
element's reset does not share the origin. Elements with no reset at all
(data registers, RAM write ports, output DDR registers) are reported as well.
The check leaves out the following:

- paths between two clocks, which are the crossings of the tables above, and
  any synchronizer flip-flop (``cell_sync``) as a destination, because it is
  built to take an input that changes at any time,
- origins on the destination's own clock, which assert on a clock edge (the
  bridge registers above),
- origins that assert every reset of the design (the reset pin and PLL lock),
  because they leave the whole design as it is at power-up.

The report groups its findings by clock and by the reset synchronizers behind
each side, and names each flip-flop by its cell name in the netlist. A cell
type that the check does not model, or a clock that comes from neither a pin
nor a PLL output, stops the check with exit status 2. The planted cases of
``tests/cases/reset_crossings.txt`` run first, and each one must give its
listed result. Three small designs must fail: a FIFO's valid feeding a state
machine that only its own domain resets, a reset taken from the AND of two
resets, and a path through a LUT RAM read. A fourth small design must pass.
An edit of the synthesized design that resets one core register from the mem
reset must fail, and so must a netlist with an unknown cell type.

An element without reset is reported because the check cannot see who reads
it. Where the value that it captures while the reset asserts is never used,
the finding is waived in the table below, which the check reads from this
file. A waiver is matched on the clock, on the reset synchronizers of the
sources (every name listed must be among them) and on the names of the
destinations, where ``*`` stands for any text. A destination matches by its
cell name or, for a flip-flop, by any name of its output net, so the RTL
name of a register is enough. A group is reported as ``WAIVED`` with its
reason when waivers cover every one of its destinations. The check fails on
a waiver that matches no group, and on a waiver that names a destination
with a reset, because such a destination must share the reset instead.
Three planted cases cover the waivers: the table with the port 1 frame
buffer row removed must fail on that group, a row for a crossing that the
design does not have must fail as stale, and a small design whose row also
names a register with a reset must fail on that register while its
register without reset is waived.

.. list-table:: Reset crossing waivers
   :header-rows: 1

   * - Clock
     - Sources reset by
     - Destinations
     - Reason
   * - ``phy0_rxc``
     - ``g_port[0].u_port.u_frame_buffer.u_rx_reset``
     - ``g_port[0].u_port.u_frame_buffer.ram_write_address``,
       ``g_port[0].u_port.u_frame_buffer.ram_write_data``,
       ``g_port[0].u_port.u_frame_buffer.memory.*``
     - The address and data registers load on every edge and are used only
       with ``ram_write``, which the same reset clears, and the RAM write port
       only ever writes a word that is not yet committed. After the reset
       both sides start from pointer 0, so the core side reads no word that
       was not written again since.
   * - ``phy1_rxc``
     - ``g_port[1].u_port.u_frame_buffer.u_rx_reset``
     - ``g_port[1].u_port.u_frame_buffer.ram_write_address``,
       ``g_port[1].u_port.u_frame_buffer.ram_write_data``,
       ``g_port[1].u_port.u_frame_buffer.memory.*``
     - As for port 0.

Hold
----

nextpnr-ecp5 0.11.1 adds the delay between two related clocks with the wrong
sign in its hold check, and it has no figures for the global clock networks,
so you check hold on the SDF that nextpnr writes with the routed design, by
``make -f flow/crossings.mk hold SEED_DIR=<seed folder>``. Every path from a
flip-flop, block RAM or I/O register to an input with a hold time (a
flip-flop, block RAM, LUT RAM write port or I/O register) is checked when
both ends are on one clock, or on two outputs of the PLL with the same period
(``mem_capture_clk`` to ``mem_clk``, compared at their routed phases). The
earliest data arrival must come no sooner than the latest capture clock plus
the hold time and the skew allowance below. The data path and the launch
clock take the minimum of every SDF figure, and the capture clock and the
hold time take the maximum. Paths between unrelated clocks are the crossings
listed above and are not checked for hold.

nextpnr gives every arc of a global clock network a delay of 0, so the skew
between two registers on one network is not in the SDF. The check adds it
as an allowance:

===========================  =========  ==============================================
Clocks                       Allowance  Source (assumed)
===========================  =========  ==============================================
One clock                    0.4 ns     the clock skew between I/O registers in
                                        different banks in ``budgets.rst``, the two
                                        ends of one global network
Same tile                    0 ns       two registers in one tile on one clock net
                                        take the clock from the same tile clock
                                        input, past every branch of the network
Two outputs of one PLL       0.6 ns     the same 0.4 ns and the PLL output skew
                                        (0.2 ns) between the two networks
===========================  =========  ==============================================

A pair counts as one tile when the bels of launch and capture register have
the same X and Y and both clock pins are driven by one net. A later arrival
from another tile can have less slack than the earliest one from the
endpoint's own tile, so the search keeps, at every pin, the earliest arrival
and the earliest from any other tile or clock net. An endpoint whose earliest
data comes from its own tile is checked on both, the second with the figure
of its clock pair, and the smaller slack is reported. The search is exact and
has no cut-off on delay.

The two figures that remain are to be checked against the primary clock skew
in the ECP5 and ECP5-5G Family Data Sheet, external switching
characteristics. The check takes no credit for a clock path that launch and
capture share, which costs nothing on a global network but does on a clock
routed in fabric. A path whose slack is negative fails. For each pair of
clocks the check also prints the largest skew at which the worst of its
paths under the table's figure would still meet hold, so that you can judge
the margin without the assumed figure.

Hold repair
~~~~~~~~~~~

nextpnr routes every arc by its shortest way and never for hold. A
flip-flop that feeds only a block RAM input is placed in the next tile, and
its route arrives 0.6 ns after the clock edge, which misses a RAM data input
by up to 0.17 ns under the allowance above. The flow therefore repairs hold
after routing. ``flow/route.sh`` runs the hold
check on the routed seed, and for each endpoint that misses hold,
``flow/fix_hold.py`` routes the last arc into it again, in a second nextpnr
run on the routed netlist, through free general-routing wires within six
tiles of the endpoint. The new way is the shortest one whose minimum delay
exceeds the old one by at least the missing slack plus 0.1 ns, and by no
more than 3 ns beyond that. The rest of the net keeps its route. That run
then times the repaired routing and writes the netlist, SDF, report and
bitstream configuration again, so that the clock figures, the hold check
and the crossing check all see the repair. The shortest detour from the
fast wires into a RAM input adds about 0.7 ns, and up to 2 ns where the
wires around the RAM are taken, which these register-to-RAM paths absorb.
The check and the repair run twice at most. An arc for which no detour is
found keeps its route and fails the hold check.

``make -f flow/crossings.mk hold-repair`` routes a small case in which
registers feed a block RAM from the next tile (``tests/cases/hold_ram_input.v``).
It passes only if the hold check lists a RAM input before the repair and
passes after it, with every clock still met.

Resets
------

Each domain has one active-low reset, asserted asynchronously and released
on its own clock by a ``reset_sync``. Every register with a reset uses it as
an asynchronous clear.

=======  ===========  ===============================================  =========================
Domain   Clock        Asserted by                                      Released
=======  ===========  ===============================================  =========================
core     core_clk     reset pin, loss of PLL lock, ``RESET_CONTROL``   2 core cycles after the
                      bit 0 (a 16-cycle pulse)                         request ends
mem      mem_clk      reset pin, loss of lock, ``RESET_CONTROL``       2 mem cycles after the
                      bit 1 (held until written 0) 2 mem cycles        bit is cleared
                      after it is set
rx0,     phy0_rxc,    reset pin, loss of lock, ``RESET_CONTROL``       2 receive clock edges
rx1      phy1_rxc     bits 2 and 3                                     after the bit is cleared,
                                                                       so only with the receive
                                                                       clock running
tx0,     mem_clk      reset pin, loss of lock, ``RESET_CONTROL``       2 mem cycles after the
tx1                   bits 4 and 5, 2 mem cycles after they are set    bit is cleared
usb      usb_clk      reset pin, loss of lock, ``RESET_CONTROL``       2 bridge clock edges
                      bit 6 (a 16-cycle pulse) 2 bridge clock edges    after the pulse
                      after the pulse starts
=======  ===========  ===============================================  =========================

The pin and lock assert every reset at once, and so do the core and receive
requests of ``RESET_CONTROL``. The mem, transmit and usb requests instead
pass the two-flop chain of the domain's ``reset_sync`` (its
``clocked_request`` input), so these resets assert just after an edge of
their own clock (see `Resets at the crossings`_). The receive requests cannot
do this because a receive clock stops without a link.

The host bridge acts on the mem and usb requests from the cycle after their
write, not on the resets, which assert a few cycles later (see
`interface.rst <interface.rst#host-bridge>`__).

The hold bits of ``RESET_CONTROL`` live in the core domain but are cleared
only by the power reset (pin or lock), so a core reset does not release the
other domains. The FT601 is held in reset by the reset pin, and each PHY by
the power reset or a reset of all three of its port's domains, for
500,000 core cycles (10 ms).

The clock monitor runs on the system reset alone. Its core-side registers
take ``system_rst_n`` directly, and each divider takes a copy of it released
on the measured clock by a ``reset_sync`` of the monitor. Holding a domain in
reset through ``RESET_CONTROL`` therefore leaves its clock counted. A divider
whose clock is stopped at the end of a system reset leaves reset two edges
after the clock starts, and its count reads 0 until then.

The bridge registers (``BRIDGE_COMMANDS`` to ``BRIDGE_SCRATCH``) are cleared
by the same power reset from ``u_system_reset``, so they keep their values
through core and usb resets. They count events that the bridge registers in
the core domain, and a core reset clears those flip-flops asynchronously,
partway through a clock cycle. The counters and ``BRIDGE_SCRATCH`` therefore
ignore events and writes while the reset controller requests a core reset.
The request rises on the edge that starts the reset and falls two edges
before the release, which covers every edge that could see an event
flip-flop being cleared. This crossing is between two resets on one clock,
so it needs no synchronizer and has no routed-delay bound.

The SDRAM sequencer in the controller (initialization, refresh timer, bank
state, burst progress and the SDRAM pins) is reset by the power reset alone,
which ``u_sequencer_reset`` brings to ``mem_clk``. A mem reset, however long
it is held, therefore leaves the SDRAM initialized. The controller ends the
burst in progress with a BURST TERMINATE, closes every bank with a PRECHARGE
ALL, keeps CKE high and goes on refreshing every 7.8 us. When the reset ends
it serves commands again without the power-up wait and the mode register
load. Its command path takes the mem and core resets through
``u_reset_sample`` and so enters and leaves reset on a clock edge, which keeps
every sequencer register from seeing a command decision change mid-cycle.

At power-up the sequence is the following:

#. The PLL locks and the power reset is released. Each domain leaves reset
   two edges of its own clock later, the receive domains once their PHY
   clocks run.
#. The block rebuilds its tables in 4,096 core cycles plus the pipeline
   depth and then sets ``STATUS`` bit 0. The SDRAM controller waits 200 us,
   then precharges, refreshes eight times and loads the mode register. It
   runs this sequence after the power reset only.
#. Software enables the completion rings, waits for each ring's ready bit,
   enables the return rings and configures the connections.

Every dual-clock FIFO and every pulse and handshake cell resets as a whole
when either of its domains is reset. A reset of one side never replays old
entries or makes a pulse. A clocked side enters reset up to three of its own
cycles after the other side, so in those cycles it can still hand on, once,
an entry or a pulse from before the reset.

Resets at the crossings
~~~~~~~~~~~~~~~~~~~~~~~

A reset clears its flip-flops at any moment in the clock cycle. A flip-flop
that takes such an output through logic, and whose own reset does not assert
with it, can see the change inside its capture window, so the bits of its
next state can take different values. In the usb side of the bridge this
could leave ``bus_state`` out of ``BUS_WRITE`` with the bus still driven, and
zero-delay simulation cannot show it. Every crossing cell therefore gives the
reset that it applies to each side as an output (``write_side_rst_n`` and
``read_side_rst_n``, ``source_side_rst_n`` and ``destination_side_rst_n``),
and every place where one reset clears a flip-flop that another reset's
flip-flops read is made safe in one of four ways:

Shared reset
   The logic that reads a side takes that side's reset, so it is cleared in
   the same instant as the outputs it reads. The side takes the other
   domain's reset at once, through a ``reset_sync`` of both resets.
Clocked side
   The side takes the other domain's reset through a two-flop chain of its
   inverse and a three-flop ``reset_sync`` on its own clock, so it enters
   reset just after one of its own edges, two or three edges after the other
   reset starts, and its outputs change only after its edges. Only its own
   reset clears it at once. The pointers or toggle that the other reset
   clears pass their own chains and reach the side's registers on its third
   edge at the earliest, and its outputs only after that, by which time the
   side is in reset. A chain into a clocked destination of ``cdc_pulse`` or
   ``cdc_handshake``, and the acknowledge chain into a clocked source of
   ``cdc_handshake``, has a third flop for this reason. The third flop of the
   ``reset_sync`` keeps the side in reset when it leaves its own reset while
   the chain of the other reset is still filling.
Synchronizer
   The only reader is the first flop of a ``cell_sync`` chain, which is built
   to take an input that changes at any time.
Gated
   The reader ignores its input while the reset that clears the source is
   requested. The request comes from a flip-flop of the reader's own reset,
   rises on the edge that starts the reset and falls two edges before the
   release.

A clocked side needs the other reset to last three cycles of its own clock.
Every domain reset lasts at least four core cycles (80 ns), because a hold bit
of ``RESET_CONTROL`` changes at most once per register write, which takes
four core cycles, the core and usb pulses last 16, and the reset pin and PLL
lock reset every domain. A reset of a receive domain whose clock has stopped
stays asserted until the clock runs again.

A register without a reset (FIFO storage, the held bus of a handshake, the
RGMII output cells) takes whatever its inputs show at its edge, so every
reset that clears those inputs must assert just after an edge of the
register's clock, or together with every other reset. Its own domain's reset
does so where its request comes from ``RESET_CONTROL`` through the domain's
``reset_sync`` (see `Resets`_), and the other domain's reset does so through a
clocked side. This holds for the mem, transmit and usb domains. The receive
domains' requests assert at once, so the frame buffer's write port is waived
(see `Reset crossings`_). A clocked usb side needs the usb clock to run through a core reset,
which it does, because ``RESET_CONTROL`` is written through the bridge.

=====================================  ====  ========  ============================================
Place                                  Side  Way       Logic that reads it
=====================================  ====  ========  ============================================
``u_bridge.u_command_fifo``            usb   clocked   ``command_room`` on the FIFO's
                                                       ``write_side_rst_n``, and the storage,
                                                       whose write address is the write pointer
``u_bridge.u_response_fifo``           usb   clocked   the bus state machine, staged word, strobe
                                                       copies and the FT601 I/O cells, on the
                                                       FIFO's ``read_side_rst_n``
                                                       (``usb_bus_rst_n``), so the bus returns to
                                                       idle and is released in one instant
``u_bridge.u_command_fifo``,           core  clocked   the parser, which must not take the usb
``u_bridge.u_response_fifo``                           reset, because its effect on a command in
                                                       progress is specified
``u_bridge.u_link_reset``              core  synchr.   the parser's drop, a level synchronizer of
                                                       the inverted usb reset
bridge registers, ``RESET_CONTROL``    core  gated     counters and scratch of the bridge, and the
                                                       hold and pulse registers, on the system
                                                       reset, reading event flip-flops and the APB
                                                       bus on the core reset
``u_memory.u_command_fifo``,           core  clocked   the arbiter, which must not take the mem
``u_entry_fifo``, ``u_response_fifo``                  reset. It takes no response once
                                                       ``memory_online`` is low, so the words that
                                                       the response FIFO still shows for a few
                                                       cycles after a mem reset count as lost
``u_memory.u_command_fifo``,           mem   clocked   the controller's command path and its
``u_entry_fifo``, ``u_response_fifo``                  sequencer, whose own reset is the power
                                                       reset alone. The mem side's own reset is the
                                                       command path's reset, the mem and core
                                                       resets sampled by ``u_reset_sample``, so
                                                       this side too enters reset on a mem edge
``u_memory.u_clear_pulse``             mem   clocked   the cycle counters, on the mem reset
``u_memory.u_counter_pair``            mem   clocked   the held bus, which has no reset, and its
                                                       load enable, which a core reset at once
                                                       could raise for an instant
``u_memory.u_counter_pair``            core  clocked   the published counts, on the core reset.
                                                       The held bus has no reset, so a mem reset
                                                       never changes it under the core side
``u_memory.u_mem_reset_seen``,         core  synchr.   ``u_memory_online_sync`` and the
``u_memory.u_link_reset``, ``mem``                     controller's ``u_reset_sample`` only
``g_port[p].u_port.u_credit_fifo``     core  clocked   the credit framer
``g_port[p].u_port.u_credit_fifo``     tx    clocked   the transmit MAC, which keeps running
                                                       through a core reset
``u_crc_error``, ``u_overflow``,       core  clocked   the port counters, which keep running
``u_credit_sent``                                      through receive and transmit resets
``g_port[p].u_port.u_frame_buffer``    core  clocked   the frame dispatch, which pads and
                                                       completes a granted frame after a receive
                                                       reset
``g_port[p].u_port.u_frame_buffer``    rx    shared    the frame buffer's receive side only. Its
                                                       overflow flag feeds ``u_overflow``, whose
                                                       source side takes both resets at once
``u_clocks``, ``u_resets`` status,     core  synchr.   ``cell_sync`` chains only
``u_link_monitor``, ``u_tx_ready``
=====================================  ====  ========  ============================================

The SDRAM controller's command path reads the sequencer and the sequencer
reads the command path. The command path's reset is sampled on the mem clock
by ``u_reset_sample``, which the power reset clears, so it enters and leaves
reset on a mem edge. The transmit logic of each port takes ``tx_rst_n``
retimed by one flop, and the credit FIFO's transmit side takes ``tx_rst_n``
itself, so both assert from the same source. That source asserts just after
a transmit edge, so the output DDR cells of ``phy_tx_ctl``, which take rise
and fall data from one ``enable`` flip-flop, never capture one value before
the reset and the other after it (``TX_EN`` low with ``TX_ER`` high, a
carrier extend or low-power idle code). The source sides of
``cdc_pulse`` and ``cdc_handshake`` have no output that logic reads.
