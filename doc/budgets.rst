Rates, depths and I/O budgets
=============================

The prototype carries two gigabit ports at line rate through a 50 MHz core
and one 32-bit SDR SDRAM at 125 MHz, which holds the payload, the rings and
the host's test area. The sizes and margins below follow from those rates and
from the RTL as it stands. Every figure taken from outside the project is
marked *assumed* and names the document it comes from, and the full-length
rate run (``make rates``) must show the loads derived here.

Segment rates
-------------

A 64-byte frame occupies 84 bytes of line time (64 + 8 preamble + 12
inter-frame gap). At 125 MB/s a port carries 1.488 M segments/s and both
ports 2.976 M/s. Against the 50 MHz core clock that is one segment every 33.6
core cycles per port and one every 16.8 cycles for each unit that serves both
ports. A 1,518-byte frame occupies 1,538 bytes, 81,274 frames/s per port and
162,549/s for both, with 1,484 bytes of payload each (241 MB/s).

Every engine, bank and the allocator take one operation per cycle. The
reclaim unit keeps one return inside the banks at a time, so it hands over one
return every four cycles when no claim is ahead of it (12.5 M/s, four times
the 2.976 M/s needed). Their budget is timing, not throughput.

Datapath widths
---------------

===========================================  =================  ========  ==========================
Path                                         Width and clock    Capacity  Load
===========================================  =================  ========  ==========================
RGMII receive into the frame buffer          8 bits at 125 MHz  125 MB/s  125 MB/s at line rate
Frame buffer to payload write, each port     64 bits at 50 MHz  400 MB/s  121 MB/s of payload
Payload arbiter port, both ports             64 bits at 50 MHz  400 MB/s  241 MB/s (1,518 B),
                                                                          89 MB/s (64 B)
Block ring port                              32 bits at 50 MHz  200 MB/s  36 MB/s (64 B)
Emulator port                                32 bits at 50 MHz  200 MB/s  36 MB/s (64 B)
Host port                                    32 bits at 50 MHz  200 MB/s  60 MB/s of reads
Read return to all ports                     32 bits at 50 MHz  200 MB/s  96 MB/s (64 B)
SDRAM                                        32 bits at 125     500 MB/s  see the cycle budget
                                             MHz
===========================================  =================  ========  ==========================

The plan's 32-bit core path per port is 64 bits wide in the RTL, which
doubles its margin.

The core-side arbiter takes one command per idle cycle and holds a write
until its last word. At 64-byte frames each segment costs it 5 cycles for the
payload write (accept plus four 64-bit beats), about 2.5 for its completion
entry, 1.5 for the emulator's return write and half a cycle for each of the
two read streams, about 10 of the 16.8 cycles available (60%). The read
return path carries 3 words per segment plus the host's 0.3 words per cycle,
48% of its capacity.

Buffer depths
-------------

Frame buffer (4 KB per port)
   The buffer holds 512 words of 64 bits and keeps one word back as margin.
   A frame takes a header word plus its bytes from a 2-byte offset, so a
   1,518-byte frame uses 191 words and a 64-byte frame 10. It fills at one
   word per 64 ns and drains at one word per core cycle once the payload
   write is accepted, so it only grows while the port waits. With one
   maximum frame held, the remaining 320 words absorb a stall of 20.5 us.
   With 64-byte frames it holds 51 frames, a stall of 34 us. The longest
   arbiter wait is one command of each other port ahead of the payload write
   (the other port's 1,484-byte payload of 187 cycles, a 17-cycle ring batch,
   a 17-cycle emulator write and a 65-cycle host write), 286 cycles or
   5.7 us. A RETRY costs the 8-cycle back-off plus about 6 cycles of request
   and response, so 20 us allow about 70 retries of one frame. Per 64-byte
   frame the port's state sequence takes about 24 core cycles of the 33.6
   available.

Prefetch queue (8 per engine)
   The allocator delivers one buffer per cycle to the least-full engine.
   Each port waits for one response before its next request, so even with
   both ports on one engine that engine grants at most two buffers in about
   five cycles. Eight buffers cover the allocator's refill latency of about
   four cycles several times over. RETRY is therefore expected only when the
   free lists run dry, which the window-sum limit prevents, or for a cycle
   or two while the bank at the head of the free order is busy with claims
   and returns, which go ahead of its pop, and for a segment taken in the
   first cycles after a core reset, before the allocator has filled the
   prefetch queues.

Claim FIFO (8 per engine, shared budget)
   A buffer is taken from the allocator only while prefetched plus unsent
   claims are below eight, so the claim FIFO can never overflow even when a
   bank holds ``claim_ready`` low. Banks accept a claim every cycle after
   their rebuild, and the fabric's two-entry queue per engine and
   round-robin per bank deliver a claim at most one cycle late.

Credit FIFO (4 per bank, 2 per bank in the fabric)
   A bank issues a return only while its credit queue has room for it and
   every return ahead of it, so the queue never overflows and a slow engine
   stalls returns, never drops them. Credit returns arrive at most once every
   four cycles, well below the rate at which an engine takes them.

Credit frame FIFO (32 words per port)
   A credit frame carries up to 16 updates in at most 24 words. The framer
   starts a frame only when the whole frame fits. A full frame takes 944 ns on
   the wire (118 bytes with preamble and gap), 17 M updates/s against a need
   of at most 1.488 M/s per port.

Reclaim buffer (512 words), completion staging (8 entries per ring)
   The reclaim unit issues a read only if the words already buffered and
   those still owed leave room for the whole batch. The completion writer
   stages an entry only while its ring has room and fewer than eight entries
   are staged.

SDRAM cycle budget
------------------

The controller (``sdram_controller.sv``) keeps one command in decode and one
staged behind it. Its policy:

* Full-page bursts of the command's length, ended by a burst terminate or by
  the next column command. Rows stay open after a burst.
* The next command's bank is precharged and activated while the current burst
  runs, unless it is the bank of that burst. A precharge at cycle 2 after a
  column command allows an activate at cycle 5 and the next column command at
  cycle 8, so a row miss in another bank is hidden behind a burst of 8 words
  or more.
* Column commands are at least 4 cycles apart, a write after a read waits 5
  cycles after the read burst ends, and a row miss in the bank of the burst
  that just ended costs 8 cycles (precharge, tRP, activate, tRCD).
* A refresh every 975 cycles (7.8 us) waits for the burst in progress, then
  costs 18 cycles (precharge all, tRP, refresh, tRFC, activate, tRCD),
  1.85% of the cycles.

Cycles from one column command to the next (mem cycles):

=====================================  =====  =======  ===========  ==========
Command                                Words  Row hit  Other bank,  Same bank,
                                                       row miss     row miss
=====================================  =====  =======  ===========  ==========
8-word payload write (64-byte frame)   8      8        8            16
4-entry completion batch (write)       8      8        8            16
2-entry completion batch (write)       4      4        8            12
4-entry ring read, then a write        4      9        9            12
64-word host read, then a write        64     69       69           72
371-word payload write (1,518 bytes)   371    371      371          379
=====================================  =====  =======  ===========  ==========

A payload write of more than 64 words goes out as commands of at most 64
words within its buffer, so the host and ring ports get a turn at the arbiter
while a long frame streams in. The pieces hit the open row unless a command to
the same bank comes between them.

The SDRAM bank of a command is taken as random with respect to the one before
it (one in four is the same bank, and then assumed a row miss). This is the
worst case for the bus, because it also assumes every command is staged
before the previous burst ends. The resulting loads, with host reads at
60 MB/s in 64-word commands (234,375 commands/s):

=========================  =======  ===========  =========  =====  =======  ======  ======
Case                       Payload  Block rings  Emulators  Host   Refresh  Total   Share
                           (M/s)    (M/s)        (M/s)      (M/s)  (M/s)    (M/s)
=========================  =======  ===========  =========  =====  =======  ======  ======
64 B, 4-entry batches      29.8     14.5         16.2       16.1   2.3      78.9    63%
64 B, 2-entry batches      29.8     26.0         26.8       16.0   2.3      100.9   81%
1,518 B, 1-entry batches   60.6     2.7          2.7        15.9   2.3      84.3    67%
=========================  =======  ===========  =========  =====  =======  ======  ======

"Block rings" are completion writes and return-ring reads (36 MB/s of data at
64-byte frames), "Emulators" the emulators' completion reads and return
writes (another 36 MB/s). At 1,518-byte frames each ring stream sees one
entry per 615 core cycles, so every command carries one entry.

The 70% target (350 MB/s) holds at 1,518-byte frames and at 64-byte frames
only if ring commands carry four entries. They do not with the RTL as it
stands. When traffic is split over the two emulator rings, each ring sees one
entry per 33.6 core cycles, four entries take 101 cycles to arrive, and the
64-cycle time-outs of the completion writer, the emulators' return writer and
the reclaim unit close every batch at about two entries, which needs 81% of
the cycles. Raising those three time-outs to 128 core cycles restores
four-entry batches at a cost of 2.6 us of latency. Until that is done the
64-byte line-rate case is not expected to meet the target.

``MEMORY_BUSY_CYCLES`` counts cycles with a command or a data beat on the bus.
It does not count the idle cycles spent waiting for tRP and tRCD, so it reads
lower than the occupancy above by about two cycles per row miss.

Port-down bound
---------------

A port whose receive clock stops must end its open messages within 1 ms while
the other port runs on. The worst case has all 4,096 connections bound to the
port with a message open and one completion ring for all of them, the other
port at line rate, and every ring with room for its entries.

=====================================================  ==============  =========
Step                                                   Core cycles     Time
=====================================================  ==============  =========
No receive clock toggle seen (``LINK_TIMEOUT``)        800 + 2         16.0 us
Finish the frame in hand: arbiter wait and a           about 480       9.6 us
1,484-byte payload write, then its descriptor
Scan of 1,024 records per engine, overlapped with the  1,024 minimum   (20.5 us)
aborts below
4,096 abort entries at about 4.0 cycles each           16,400          328 us
Last batch and drain check (64-cycle time-out)         about 85        1.7 us
Entry FIFO to SDRAM (at most 512 entries)              about 500       10 us
Total                                                                  about
                                                                       365 us
=====================================================  ==============  =========

With the arbiter to itself the completion writer takes 11 core cycles per
4-entry batch on one ring (2.75 cycles per entry, 225 us for 4,096) and 19
cycles per 8-entry batch when the aborts spread over rings (2.4 cycles per
entry). The other port at line rate takes about 30% of the arbiter (its
payload writes, its own completions, the emulators' reads and writes), which
brings the rate to about 4.0 cycles per entry. The bound leaves 635 us of
margin. A receive reset is seen within three cycles instead of 16 us.

I/O timing
----------

The FPGA figures below are the speed-grade-7 cell delays that nextpnr uses,
from the Project Trellis ECP5 timing database (IOLOGIC and PIO cells). That
database has no delays for the global clock network, so nextpnr does not
report the insertion delay from a clock pin to an I/O register. Where a budget
depends on it, the condition is given and the check is made on the board.

Assumed figures:

==============================  ============================  ====================================
Figure                          Value                         Source (assumed)
==============================  ============================  ====================================
IDDRX1F setup, hold, clock to   0.353, 0.215, 0.318 ns        Project Trellis ECP5 timing
output                                                        database, speed 7, IOLOGIC
ODDRX1F clock to output         0.861 to 0.865 ns             same, IOLOGIC
LVCMOS25 output, input buffer   1.841 to 1.844, 0.857 to      same, PIO
                                0.940 ns
LVCMOS33 output, input buffer   1.903 to 2.433, 0.956 to      same, PIO
                                1.055 ns
I/O register clock skew         0.2 ns in a bank, 0.4 ns      assumed, to be checked against the
                                across banks                  ECP5 and ECP5-5G Family Data Sheet,
                                                              external switching characteristics
RGMII receive, PHY delay on     data valid 1.0 ns before and  RGMII v2.0 timing as given in the
                                1.0 ns after RXC              KSZ9031RNX data sheet, section 7.1,
                                                              Table 7-1 (TsetupR, TholdR)
RGMII transmit skew             -0.5 to +0.5 ns               same table (TskewT)
SDRAM tAC (CL 3), tOH           5.4 ns maximum, 2.5 ns        AS4C32M16SB data sheet, Table 16,
                                minimum                       -7 grade, taken for the fitted
                                                              32M x 32 part of the same grade
SDRAM tIS, tIH                  1.5 ns, 0.8 ns                same table
FT601 clock to output           1.0 to 7.0 ns                 assumed, to be confirmed in the
                                                              FT600Q-FT601Q IC Datasheet, FIFO
                                                              bus timing, 245 synchronous mode
FT601 input setup, hold         1.0 ns, 0 ns                  same
Board traces                    0.35 ns each way, matched to  assumed (50 mm at 7 ps/mm)
                                0.035 ns within a group
PLL duty cycle and output       0.2 ns                        assumed
skew
==============================  ============================  ====================================

RGMII receive
~~~~~~~~~~~~~

RXC enters on a primary clock pin and clocks the IDDRX1F cells of RXD and
RX_CTL through the global network. Let ``dT`` be the clock path from the pad
to the IDDR minus the data path from the pad to the IDDR. With the PHY's
receive delay on, the data is valid 1.0 ns either side of each edge at the
pins:

* setup margin = 1.0 - 0.353 - 0.035 + dT = 0.61 + dT
* hold margin = 1.0 - 0.215 - 0.035 - dT = 0.75 - dT

This works for -0.61 < dT < 0.75 ns, with 0.68 ns each side at the centre.
With the PHY's receive delay off, the data changes within 0.5 ns of each
edge and stays until 0.5 ns before the next (3.6 ns half period at 45% duty
cycle), which works for 0.89 < dT < 2.85 ns, with 0.98 ns each side at the
centre. Which mode fits depends on ``dT``, which nextpnr cannot report. At
bring-up you sweep the PHY's receive clock skew over MDIO, read
``PORTp_RX_CRC_ERRORS`` at each step, and set the skew in the middle of the
error-free range.

RGMII transmit
~~~~~~~~~~~~~~

TXC, TX_CTL and TXD leave through ODDRX1F cells on the mem clock, all in the
PHY's bank, with TXC edge-aligned to the data. The skew at the pins is the
clock skew in one bank plus trace mismatch, 0.24 ns, against the ±0.5 ns
allowed, a margin of 0.26 ns. The PHY must be set to add its transmit clock
delay, which centres TXC in the data at its input register.

SDRAM commands and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sdram_clk`` is forwarded through an ODDRX1F that outputs 0 then 1, so it
rises at the falling edge of the mem clock. Commands, address and DQM leave
through ODDRX1F cells on the rising edge, so the SDRAM samples them half a
cycle after they change:

* command setup margin = 4.0 - 0.2 - 0.2 - 0.035 - 1.5 = 2.07 ns
* command hold margin = 4.0 - 0.2 - 0.2 - 0.035 - 0.8 = 2.77 ns

Write data and its output enable leave from fabric registers, because the
I/O register of a DQ pin is taken by the read capture clock. With ``Tfab``
the routed delay from those registers' clock to their pads, before the
output buffer:

* write data setup margin = 4.0 + 0.861 - 0.4 - 0.035 - 0.2 - 1.5 - Tfab =
  2.73 - Tfab
* write data hold margin = 1.71 + Tfab

nextpnr reports ``Tfab`` for the ``dq_pad_out`` and ``dq_pad_tristate`` nets.
It must be at most 2.5 ns on every DQ bit, which leaves 0.23 ns of setup
margin.

Every DQ pin has a data register and an enable register of its own
(``dq_pad_out[i]`` and ``dq_pad_tristate[i]``), and
``constraints/floorplan.py`` places both in a small region beside the pin's
I/O site (``floorplan.rst``). Left to the placer, the registers sat with the
controller, 63 to 115 tiles from their pins, and ``Tfab`` came to 5.4 to
6.8 ns. The enable registers carry a keep attribute, because synthesis would
otherwise merge the 32 equal registers back into one. nextpnr-ecp5 builds a
pad that a tristate assignment drives with an inverter LUT in front of its
tristate input, which put the enable 0.6 to 0.8 ns behind the data, so each
DQ pin's buffer is instantiated (``io_tristate``) and its enable register
holds the buffer's T input, high for a floating pin.

SDRAM read capture
~~~~~~~~~~~~~~~~~~

The read data is captured by IDDRX1F cells on ``mem_capture_clk``, a second
PLL output at a programmable phase from the mem clock, and moved to the mem
clock one cycle later. Taking the mem clock edge at the I/O registers as
time 0, the SDRAM clock reaches the part at 4.0 + 0.861 + 1.903 + 0.35 =
7.11 ns at the earliest and 7.65 ns at the latest. The word of that edge is
valid at the IDDR inputs from 7.65 + 5.4 + 0.35 + 1.055 = 14.45 ns until
7.11 + 8 + 2.5 + 0.35 + 0.956 = 18.92 ns. After the IDDR's setup and hold
and 0.4 ns of skew either side, a capture edge may fall between 15.20 and
18.31 ns.

The middle, 16.76 ns, is 0.76 ns after a mem clock edge, a capture phase of
34 degrees. The PLL sets phase in steps of 11.25 degrees, so 33.75 degrees
(capture at 16.75 ns) leaves 1.55 ns of setup margin and 1.56 ns of hold
margin. Counted the way the controller counts its read pipeline, that
capture takes ``CAPTURE_LATENCY = 4``.

The top level sets ``MEM_CAPTURE_PHASE = 34`` (33.75 degrees after rounding)
and ``MEM_CAPTURE_LATENCY = 4`` for the board. The testbench, whose I/O models
have no delay, overrides them with 180 degrees and a latency of 3. Phases up to
180 degrees move the word straight to the mem clock, and later phases pass a
falling-edge stage first, so a capture edge never lands on a mem clock edge.
A testbench of the SDRAM subsystem with the board delays above, at the early
and late corners, passes with 33.75 degrees and latency 4 and fails with
latency 3 or 6.

FT601 bus
~~~~~~~~~

The bridge clock comes from the FT601 on a primary clock pin at 100 MHz. Every
register of the bus sits in its pin's I/O cell: the input registers of DATA,
BE, RXF_N and TXE_N, each behind the input delay cell at its zero-hold setting
(DELAYG, ``DEL_MODE = "SCLK_ZEROHOLD"``), and the output registers of DATA, BE,
WR_N, RD_N, OE_N and SIWU_N with one enable register for each DATA and BE pin.
No route in the fabric enters the bus timing, so placement cannot change it.
Placement sets the usb clock's own margin instead, because a response word goes
from the block RAM of the response FIFO to the DATA output registers at the
pins in one cycle. The I/O cell figures that these budgets use:

==============================  ============================  ====================================
Figure                          Value                         Source
==============================  ============================  ====================================
Input register (IREG) setup,    0.378, 0.285 ns               Project Trellis ECP5 timing
hold at its data input                                        database, speed 7, IOLOGIC, mode
                                                              IREG
Output register (OREG) clock    1.109 ns                      same, mode OREG
to output
Enable register (TSREG) clock   0.898 ns                      same, mode TSREG
to output
LVCMOS33 buffer, enable to pad  2.158 to 2.783 ns             same, PIO
Zero-hold input delay ``Tdel``  59 taps of about 25 ps,       tap count as nextpnr-ecp5 sets it for
                                about 1.48 ns                 ``SCLK_ZEROHOLD``. The tap size is
                                                              assumed, to be confirmed in the ECP5
                                                              and ECP5-5G High-Speed I/O Interface
                                                              technical note, because the timing
                                                              database has no delay cell figures.
==============================  ============================  ====================================

Let ``Tg`` be the clock insertion delay from the clock pin to the I/O
registers, which neither nextpnr nor the timing database gives. The FT601
figures, the LVCMOS33 buffer delays and the trace figures are those of the
table of assumed figures above. Taking the FT601's clock edge at its own pin as
time 0, and with the clock and the bus traces matched, the margins at the pins
are:

* input setup margin = 10 + Tg - 7.0 - 0.035 - 1.055 - Tdel - 0.378 =
  1.53 + Tg - Tdel
* input hold margin = 1.0 - 0.035 + 0.956 + Tdel - Tg - 0.285 =
  1.64 + Tdel - Tg
* output setup margin = 10 - 0.35 - Tg - 1.109 - 2.433 - 0.35 - 1.0 =
  4.76 - Tg
* output hold margin = 0.35 + Tg + 1.109 + 1.903 + 0.35 = 3.71 + Tg, always
  positive

With ``Tdel`` at 1.48 ns the inputs are met for ``Tg`` between -0.05 and
3.12 ns, and the outputs for ``Tg`` under 4.76 ns. The clock's own input
buffer takes 0.96 to 1.06 ns of ``Tg``, so without the delay the hold margin
of 1.64 - Tg would keep at most 0.68 ns for the global clock network. The
input hold depends on ``Tg`` and on the tap size, neither of which can be read
here, so it is checked on the bench at bring-up. You rebuild the design with ``DEL_MODE = "USER_DEFINED"`` at a range
of ``DEL_VALUE`` settings, run the scratch-register walk (a one and a zero
walked through every data line of ``BRIDGE_SCRATCH``) at each, and confirm
that the zero-hold setting lies well inside the passing range.

The bus turns round with two clock cycles between one side letting go and the
other driving. The bridge's enable registers switch its DATA and BE drivers
off within ``Tg`` + 0.898 + 2.783 ns of an edge, and OE_N falls two edges
later. A word is written to the FT601 only on every other edge, so that the
TXE_N sample of one word is known before the next is strobed. Responses
therefore run at up to 200 MB/s and commands at up to 400 MB/s.

Routed I/O check
~~~~~~~~~~~~~~~~

The budgets above hold only when each register sits where they assume it, so
``make pnr`` runs ``tools/check_io.py`` on every seed beside the hold and
crossing checks. You can run it on one seed with
``make -f flow/crossings.mk io SEED_DIR=build/device/seed1``. It reads the
synthesized netlist, the routed netlist and the SDF of the seed, and a routed
run without all three cannot pass. A packed netlist from
``nextpnr-ecp5 --pack-only`` is checked with ``--pack-only``, which leaves out
the write data timing and says so in its verdict.

=====================  ====  ==========================================  =================
Group                  Pins  Must be in the pin's I/O logic              Register clock
=====================  ====  ==========================================  =================
RGMII receive          10    IDDRX1F                                     ``phyP_rxc``
RGMII transmit         12    ODDRX1F (TXD, TX_CTL, TXC)                  ``mem_clk``
SDRAM command          25    ODDRX1F (clock, command, BA, A, DQM)        ``mem_clk``
SDRAM read capture     32    IDDRX1F                                     ``mem_capture_clk``
FT601 data             36    input, output and output-enable registers,  ``usb_clk``
                             delay cell at ``SCLK_ZEROHOLD``
FT601 flags            2     input register, delay cell at               ``usb_clk``
                             ``SCLK_ZEROHOLD``
FT601 strobes          4     output register                             ``usb_clk``
=====================  ====  ==========================================  =================

A pin passes when the I/O logic at its site holds every register of its row,
no fabric cell meets its input, output or enable, and each register and delay
cell has the settings of the packed cell. The check takes from the synthesized
netlist the registers and delay cell that meet each pin. Every register, and
the I/O logic it is packed into, must run on the clock of its row, traced back
through global buffers and pad buffers to the named net. The write data and
enable registers of the DQ pins must run on ``mem_clk``. The check compares
each register's clock enable, reset net and polarity, reset mode
(``SRMODE``), set or reset value, GSR and clock edge with the side of the I/O
cell it was packed into. The registers of one pin must also agree among
themselves in all of these but the set or reset value, because the cell has
one clock enable, one reset and one reset mode.

nextpnr-ecp5 0.11.1 stops on two clocks, two clock enable nets or two reset
nets in one cell. It takes the reset mode, GSR, clock edge and the use of the
clock enable from the last register that it packs, without a message, so
which register of a pin disagrees with the packed cell depends on the packing
order. It also writes a numeric ``DEL_VALUE`` in place of the setting of
``DEL_MODE``, and the packed cell keeps no mode. The check therefore compares
the packed delay value with the code that nextpnr writes for the mode (59 for
``SCLK_ZEROHOLD``), and a mode without a known code fails the check. A register
that leaves out GSR or ``SRMODE`` is taken to have ``DISABLED`` and ``ASYNC``,
which nextpnr gives the I/O cell. The codes and these defaults were read from
nextpnr 0.11.1, so the check refuses a routed netlist that another version
wrote.

The check refuses inputs that do not come from one run. The SDF must name
exactly the cells of the routed netlist, each of its net arcs must be a
connection of that netlist, and no arc between two slices may be faster than
20 ps per tile of placed distance (Manhattan). On the four seeds below every
such arc takes at least 43 ps per tile, and the SDF of one seed has 386 to 583
arcs below the limit on the placement of another (four pairs tried). Every
register of the synthesized netlist must appear in the routed one
and the other way round, except for the registers packed into I/O logic.

``Tfab`` is timed for the 32 ``dq_pad_out`` registers and the output-enable
registers from their clock-to-output arc through the routed nets to the pad's
output buffer. The enable may come from one register for every DQ bit or from
one register per bit, named with its bit in a generate scope or an index, and
a mix fails. The path follower passes through logic cells on every driven
input and fails on any other cell type, on more than four logic cells and on
an arc that the SDF does not give. The limit is the one given in "SDRAM
commands and write data". The SDF gives the global clock networks no delay,
so ``Tfab`` leaves out the skew between the register and the I/O cells
(counted in the budget) and no clock insertion delay is checked. The check
prints the worst three bits of the data and of the enable, and one
``io: figures:`` line per seed, which ``make timing`` quotes.

On the four routed seeds of release 1.5 every RGMII, SDRAM and FT601 I/O
register and every FT601 delay cell is in its pin's I/O logic with the
settings of the packed cell, and every DQ bit meets ``Tfab`` with at least
0.75 ns to spare (``runs/2026-12-24-release-1.5``). On commit cfa9b20, before
the FT601 bus moved into the I/O cells and the write registers beside their
pins, every FT601 pin failed and the worst bit took 6.543 to 6.801 ns.

====  ==================  ==================  ==================
Seed  Worst data Tfab     Worst enable Tfab   FT601 pins passing
====  ==================  ==================  ==================
1     1.576 ns (DQ21)     1.611 ns (DQ14)     42 of 42
2     1.576 ns (DQ22)     1.583 ns (DQ7)      42 of 42
3     1.576 ns (DQ22)     1.583 ns (DQ19)     42 of 42
4     1.576 ns (DQ21)     1.583 ns (DQ23)     42 of 42
====  ==================  ==================  ==================

``make crossings`` checks the check (``io-check-negative``). The write data
of the committed seed must pass at 10 ns and fail on every bit at 0.5 ns
(``io-limits``). Each fault of ``tests/cases/io_faults.txt`` is planted in a
copy of the synthesized netlist by a Yosys script and packed with
``nextpnr-ecp5 --pack-only``. It must fail the check with every line listed for
it, which the unplanted netlist must not print, and a plant that nextpnr
refuses counts as missed (``io-cases``). Where the packed cell follows the
register that nextpnr packs last, the listed line accepts either order.

==========================  ====================================================
Fault                       Planted change
==========================  ====================================================
``io_fabric_command``       ``sdram_we_n`` register moved to the fabric
``io_fabric_ft601``         ``usb_wr_n`` register left to the fabric
``io_clock_ft601``          ``usb_wr_n`` register clocked by ``mem_clk``
``io_enable_ft601``         clock enable on the ``usb_data[3]`` output register,
                            none on its input and enable registers, which
                            nextpnr packs as no enable
``io_reset_mode_ft601``     synchronous reset on the ``usb_data[3]`` enable
                            register
``io_clock_edge_ft601``     ``usb_data[3]`` enable register on the falling edge
``io_delay_value_ft601``    numeric ``DEL_VALUE`` on the ``usb_txe_n`` delay cell
==========================  ====================================================

The six FT601 faults need the FT601 registers in the I/O logic and fail as not
applied on a netlist without them. ``io-pairing`` gives the check the SDF of
another seed and a copy of the routed netlist that names another nextpnr
version, which it must refuse, and a synthesized netlist whose write data
registers are renamed, which must fail the register match.
