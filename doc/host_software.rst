Host software
=============

The host software drives the prototype over its USB bridge and plays the far
end of the framed transport on its Ethernet ports. It is C11 under ``sw/``,
built with make and gcc, and uses only libc and POSIX. The same programs run
against the board through the ``dev:`` and ``raw:`` transports and against the
RTL through ``rbm-sim``. The transports, the simulator's socket format and the
recovery procedure are specified in
`Host software interfaces <interface.rst#host-software-interfaces>`_.

=================  ===========================================================
Program            Job
=================  ===========================================================
``librbm``         bridge protocol, batches and the device's registers
``rbmctl``         bring-up and inspection from the command line
``rbm-consume``    host consumer of completion rings 2 and 3 and return ring 2
``rbm-send``       sender of segments on one port, with credit and sync
``rbm-sim``        the whole top level in Verilator, serving the bridge and
                   both ports on Unix-domain sockets
=================  ===========================================================

Payload format
--------------

``rbm-send`` fills every payload so that a reader can check it without knowing
what was sent. Bytes 0 to 7 hold the connection, message number, segment index
and sequence number, two bytes each and big endian, as in the transport
header. Byte ``i`` from 8 on holds ``(sequence + i) mod 256``. A payload
shorter than 8 bytes holds the first bytes of that layout.

Building
--------

You need gcc, make and a POSIX libc, nothing else. The programs build from the
repository root into ``build/sw``::

   make -f flow/sw.mk sw-build

The same rules run from ``sw/`` with ``make -C sw O=$PWD/build/sw TARGET``,
where ``TARGET`` is ``lib``, ``rbmctl``, ``rbm-consume``, ``rbm-send``,
``tests`` or ``all``. ``all`` builds what exists and names any program whose
main source is missing, while ``sw-build`` fails on it. Every file is compiled
with ``-std=c11 -Wall -Wextra -Werror -O2``.

=====================  ========================================================
Target                 Result
=====================  ========================================================
``sw-build``           ``lib/librbm.a``, ``bin/rbmctl``, ``bin/rbm-consume``,
                       ``bin/rbm-send`` and the test programs
``sw-test``            runs ``tests/rbm-lib-test``, ``tests/rbm-selftest-test``
                       (the self-test, clock and sweep calls against a
                       scripted board) and each ``tests/apps-*``, then breaks
                       each check of both library tests once with
                       ``sw/tests/negative.sh``. Each ``apps-*`` program
                       breaks each of its own checks once after it passes
``sw-registers``       compares the register list with the RTL decode, then
                       shows that a list with one wrong address fails
=====================  ========================================================

The register names of the library and of ``rbmctl`` come from one list,
``sw/lib/registers.def``, with one line per address (name, byte address and
access). ``sw-registers`` builds a Verilator testbench around ``rbm_top`` with
the FT601 host model of the top-level testbench and reads, through the bridge,
every word address from 0x0000 to 0x13FC, one address in every 256 bytes
above and every listed address. A listed address must not answer 0xBADACCE5,
an unlisted one must, and ``BRIDGE_ERRORS`` must equal the number of unmapped
reads. The check then runs again on ``tests/cases/registers_wrong_address.def``,
in which ``TRACE_MATCH_VALUE`` is moved to 0x132C, and must report that address.

Library
-------

``librbm`` (``sw/include/rbm.h``) speaks the bridge protocol. Commands are
queued in a batch and sent as one transfer, and the responses are stored
through the caller's pointers in command order. While a batch goes out the
library reads responses, so a long memory read never holds back the rest of
the batch. Memory reads and writes of any length are split into commands of
at most 65,535 words. When ``rbm_run`` returns, every command of the batch has
run on the device, because each batch with a response is answered only after
its last command and the library reads one register before it closes a
session that ended on writes.

=============================================  =================================================
Call                                           Use
=============================================  =================================================
``rbm_open``, ``rbm_open_control``,            open ``sim:PATH`` or ``dev:PATH``, the control
``rbm_open_transport``, ``rbm_close``          socket of ``rbm-consume``, or your own transport
``rbm_batch_new``, ``rbm_queue_write``,        queue register, memory and trace commands
``rbm_queue_read``,
``rbm_queue_memory_write``,
``rbm_queue_memory_read``,
``rbm_queue_trace_read``, ``rbm_queue_raw``
``rbm_run``, ``rbm_batch_errors``              run a batch, ``BRIDGE_ERRORS`` movement
``rbm_now``, ``rbm_sleep``                     transport time, and a wait that keeps reading
``rbm_resync``, ``rbm_last_dropped``           recovery on request, dropped count
``rbm_read_status``, ``rbm_snapshot``          ID, status, resets, links, core resets, totals
``rbm_read_counters``                          every counter in one batch
``rbm_conn_write``, ``rbm_conn_read``,         one connection, or a range with ``_range``
``rbm_conn_read_clear``
``rbm_high_water_clear``                       clear every mark and wait for ``STATUS`` bit 1
``rbm_cq_setup``, ``rbm_cq_wait_ready``,       completion rings
``rbm_cq_indexes``, ``rbm_cq_set_consumer``,
``rbm_cq_disable``
``rbm_rr_setup``, ``rbm_rr_indexes``,          return rings
``rbm_rr_set_producer``, ``rbm_rr_disable``
``rbm_mdio_read``, ``rbm_mdio_write``          PHY management
``rbm_reset_domain``, ``rbm_reset_core``,      resets
``rbm_reset_usb``
``rbm_emulator_write``, ``rbm_emulator_read``  emulator settings and counts
``rbm_trace_arm``, ``rbm_trace_stop``,         trace capture, upload and decode
``rbm_trace_state``, ``rbm_trace_upload``,
``rbm_trace_decode``, ``rbm_trace_format``
``rbm_port_open``, ``rbm_port_send``,          frames on a port (``sim:PATH``, ``raw:IFNAME``)
``rbm_port_receive``, ``rbm_port_now``,
``rbm_port_phy``, ``rbm_port_close``
``rbm_control_listen``, ``rbm_control_serve``  serve a control socket
``rbm_mdio_read_mmd``, ``rbm_mdio_write_mmd``  clause 45 registers through registers 13 and 14
``rbm_clocks_read``, ``rbm_clocks_measure``,   the clock monitor
``rbm_clock_name``, ``rbm_clock_nominal``
``rbm_selftest_defaults``, ``rbm_selftest``,   the board self-test, and its stop from a signal
``rbm_selftest_stop``                          handler
``rbm_sweep_field_parse``,                     the receive-skew sweep
``rbm_rgmii_sweep``
``rbm_register_find``, ``rbm_counter_name``    the register list by name and address
=============================================  =================================================

Every call returns ``RBM_OK`` or a negative ``rbm_result``, and
``rbm_error_text`` gives the reason in words. A transport is a struct of
function pointers (send without blocking, receive until a deadline, the time
in nanoseconds, and close), so a test can script the device with
``rbm_open_transport``. The library takes every time from the transport, so
under ``rbm-sim`` its time-outs run in simulated time.

Each connection command is followed in its batch by four reads of
``CONN_COMMAND``. A register access through the bridge takes about three core
cycles and a command about ten, so the last read shows busy clear, and the
record is read behind it. If it still shows busy, the library polls until busy
clears and runs writes and reads again from that connection, because the next
command of the batch may have been ignored. A read-and-clear cannot run twice,
so a range of them then fails with ``RBM_ERROR_BUSY``. Writing all 4,096
connections takes eight batches.

``rbm_reset_core`` and ``rbm_reset_usb`` send the reset pulse as the last
command of its batch, resynchronize (which includes the quiet time) and, for
the core reset, wait for ``STATUS`` bit 0. ``rbm_reset_domain`` reads
``RESET_CONTROL`` and writes it back with one bit changed, and returns once
the write is done. The mem and transmit resets assert a few cycles after the
write and the receive resets at once. ``RESET_STATUS`` shows each domain while
it is in reset.

``rbm_control_serve`` lets ``rbm-consume`` pass batches from other programs. It
reads one ``WORDS`` message from a client, checks that the words form whole
commands, runs them on the bridge as a batch of their own and answers with
exactly their responses, or with ``REFUSED`` and the reason. After a batch
that writes ``RESET_CONTROL`` with the usb reset bit it resynchronizes before
it answers, and a failed resync answers ``REFUSED`` although the reset ran.
The bridge throws away every word behind that write, so it must be the last
command of the batch. A batch with commands after it waits for responses that
never come and is refused when it times out. A client opened
with ``rbm_open_control`` sends each batch this way. It cannot resynchronize
the bridge, which stays with ``rbm-consume``.

rbmctl
------

``rbmctl`` takes the bridge from ``--bridge sim:PATH`` or ``--bridge dev:PATH``
(or ``$RBM_BRIDGE``), or passes its batches through ``rbm-consume`` with
``--via PATH``. It prints its results as ``key = value`` lines and returns 1 on
any error, with the reason on standard error. ``--stats`` adds the number of
batches and words, and ``--resync`` resynchronizes the bridge before the
command, which you need after a client that stopped in the middle of a batch.
A connection range is ``N`` or ``FIRST-LAST``, and numbers may be decimal or
``0x`` hex.

=============================================  ===================================================
Command                                        Example
=============================================  ===================================================
``status``                                     ``rbmctl --bridge sim:/tmp/rbm/bridge status``
``counters``                                   ``rbmctl --via /tmp/rbm/control counters``
``snapshot``                                   ``rbmctl snapshot``
``conn write RANGE [enable=] [port=]``         ``rbmctl conn write 0-4095 enable=1 port=spread``
``[consumer=] [window=]``                      ``consumer=spread window=7``
``conn read RANGE``                            ``rbmctl conn read 12``
``conn read-clear RANGE``                      ``rbmctl conn read-clear 0-15``
``high-water dump [RANGE]``                    ``rbmctl high-water dump 0-4095 > marks.csv``
``high-water clear``                           ``rbmctl high-water clear``
``ring cq K SIZE_LOG2``                        ``rbmctl ring cq 2 12``
``ring rr R SIZE_LOG2``                        ``rbmctl ring rr 2 12``
``ring off cq|rr N``, ``ring show``            ``rbmctl ring show``
``reg read NAME|ADDRESS``                      ``rbmctl reg read BRIDGE_DROPPED``
``reg write NAME|ADDRESS VALUE``               ``rbmctl reg write SWEEP_INTERVAL 50``
``reg list``                                   ``rbmctl reg list`` (needs no device)
``mem read ADDRESS COUNT``                     ``rbmctl mem read 0x4300000 16``
``mem write ADDRESS WORD...``                  ``rbmctl mem write 0x4300000 1 2 0xdeadbeef``
``mdio read PORT PHY REG``                     ``rbmctl mdio read 0 1 2``
``mdio write PORT PHY REG VALUE``              ``rbmctl mdio write 1 5 0 0x1140``
``reset core``, ``reset usb``                  ``rbmctl reset core``
``reset assert|release DOMAIN``                ``rbmctl reset assert rx0``
``emulator E [enable=] [inject=] [delay=]``    ``rbmctl emulator 0 enable=1 delay=100 span=500``
``[span=] [duplicates=] [stale=]``             ``seed=7``
``[malformed=] [seed=]``
``trace arm [select=] [post=] [sources=]``     ``rbmctl trace arm select=1 post=64``
``[filter-sources=] [filter-mask=]``
``[filter-value=] [match-source=]``
``[match-mask=] [match-value=]``
``trace stop``, ``trace status``               ``rbmctl trace status``
``trace upload [raw]``                         ``rbmctl trace upload``
``resync``                                     ``rbmctl resync`` prints ``dropped = N``
``clocks``                                     ``rbmctl clocks``
``selftest [--phy-addresses A,B]``             ``rbmctl selftest --memory 0x100000:0x10000``
``[--memory all|none|BASE:BYTES]``
``rgmii-sweep PORT PHY FIELD``                 ``rbmctl rgmii-sweep 0 1 2.8:4:0 --dwell-us 500``
``[--dwell-us N] [--min-frames N]``
=============================================  ===================================================

``status`` prints each port's link as the names of the set bits of
``PORTp_LINK`` (``up``, ``down``, ``abort done``), separated by commas, or
``none`` while a port drains its last frame after losing the link. Use
``reset core`` and ``reset usb`` rather than ``reg write RESET_CONTROL`` for
bits 0 and 6. The bridge throws away the words behind such a write, among
them the ``BRIDGE_ERRORS`` read that ``reg write`` adds, so that command
times out and returns 1 although the reset ran.

With ``port=spread`` connection ``c`` goes to port ``c mod 2``, and with
``consumer=spread`` to ring ``c mod 4``. ``conn write`` lists each refused
connection and returns 1 if any was refused. ``conn read`` prints one line per
connection with every field of ``CONN_STATE0`` to ``CONN_STATE4``.
``high-water dump`` prints ``connection,high_water,outstanding`` and one CSV
row per connection. It uses plain reads, so it leaves the marks alone.

``trace arm`` defaults to select 8 (at once), 6,144 entries after the trigger
and every source enabled. ``trace upload`` refuses while the trace captures,
so stop it or wait for ``done``. Each entry becomes one line, starting with the
count of the time mark ahead of it, so an event lies within 256 cycles after
that count::

      5734799  time
      5734799  trigger     at cycle 5734798
      5761716  credit      port 0 connection  472 limit     7
      5761716  lost        1 events

Board self-test
---------------

``rbmctl selftest`` tells a board fault from a design fault on a new board.
Run it after the device is configured and before any ring is enabled. It
refuses while a completion or return ring is enabled, holds both receive
domains in reset during its memory test and releases them after it, and
leaves the SDRAM contents undefined. It prints one line per check in the order
below, ``NAME = pass``, ``NAME = fail: MESSAGE``, ``NAME = skipped: REASON``
or ``NAME = not_run``, and then ``selftest = pass`` or ``selftest = fail``.
It returns 0 on a pass, 1 on a failure or a refusal, which prints
``selftest = refused: REASON`` alone (for example ``completion rings 2 and 3
and return ring 2 are enabled``), and 2 on a bad option. A transport error
ends it with the checks so far and ``selftest = error: REASON``. It releases
both receive domains before it exits when the memory test was under way,
also after a transport error or ``SIGINT`` or ``SIGTERM``, tries each release
even when the other fails, and says when a release failed, because the ports
stay deaf while their domains are held in reset. The first ``SIGINT`` or
``SIGTERM`` stops the self-test at its next batch (``rbm_selftest_stop``, which
makes ``rbm_selftest`` return ``RBM_ERROR_SYSTEM`` with ``stopped by
SIGINT``), and a second one ends ``rbmctl`` at once. The checks run in four
steps: the bridge and the PLL lock, the PHYs, the clocks, and the SDRAM. The
refusal is decided after the bridge checks pass, because the ring enables can
only be read through a sound bridge, and before anything but
``BRIDGE_SCRATCH`` is written.

======================= ==============================================================
Check                   What it does, and the message of a failure
======================= ==============================================================
``bridge_commands``     Sends one ``REGISTER_READ`` of ``ID``, one ``TRACE_READ`` of
                        one entry and one ``MEMORY_READ`` of one word, each alone
                        and on the transport itself, without the library's
                        time-out and resynchronization. It waits 200 us for the
                        answer and then until 2.2 ms have passed without a word,
                        so that the parser has timed out and discarded before the
                        next command, because a command changed by a stuck line
                        can wait for words that never come. Words that come late,
                        as from a long read made by a stuck count bit, count with
                        the answer. It fails unless each gives exactly its number
                        of words, and the message lists the commands that answered
                        and those that did not, and then the single stuck data
                        lines that fit every answer (``answered: TRACE_READ.
                        silent: REGISTER_READ, MEMORY_READ. fits: usb_data[25]
                        stuck at 0``). A line fits when the bridge protocol gives
                        every word count seen, and ``ID`` and the zeros of an empty
                        or capturing trace as read, once the line has changed
                        each word in both directions. When no command answers,
                        the message says so and names the PLL, the usb clock and
                        the configuration among the causes. A failure here stops
                        the self-test, and every later check is ``not_run`` but
                        ``pll_lock`` when no command answered. Note that the
                        ``TRACE_READ`` takes out one entry of a finished capture
``bridge_id``           ``ID`` must read 0x52424D01. The message gives the value
                        read and the bits that differ
``bridge_data_lines``   Writes walking ones and then walking zeros to
                        ``BRIDGE_SCRATCH`` and reads each back. A line is named as
                        stuck (``usb_data[20] stuck at 0``) only when every read
                        equals the word written with that one bit held at one
                        value. Any other mismatch gives the first word written and
                        read and names the address lines ``usb_data[15:0]`` as a
                        possible cause, because a stuck address bit moves the
                        accesses to another register. When every read gives the
                        same word, the message gives that word (``every read gave
                        0xbadacce5``). A failure of ``bridge_id`` or
                        ``bridge_data_lines`` stops the self-test, because every
                        later check reads through the same lines
``pll_lock``            ``RESET_STATUS`` bit 8 must be set. With no command answered
                        it fails with ``no command answered``, because the whole
                        design is held in reset while the PLL has not locked
                        (``led[0]`` off). After a failure of ``bridge_id`` or
                        ``bridge_data_lines`` it is ``skipped: the bridge data
                        lines failed``, because its read crosses the same lines
``phyP_mdio``           ``P`` is 0 or 1. The PHY at the port's address
                        (``--phy-addresses``, 1 and 5 by default) must give
                        identifier registers 2 and 3 that are neither both 0xFFFF
                        nor both 0x0000 (``PHY 5 on port 1 does not answer``)
``phyP_link``           Link from register 1 bit 2 (read twice, because it latches
                        low) and the negotiated speed from registers 4, 5, 9 and
                        10 (1000 Mb/s when both ends advertise 1000BASE-T, else 100
                        or 10). It passes with ``1000 Mb/s`` and fails with ``no
                        link`` or ``link at 100 Mb/s``. Not run when ``phyP_mdio``
                        failed
``clock_core``,         Each clock from ``rbm_clocks_measure`` against its nominal
``clock_mem``,          count per window within 1% (50,000, 125,000, 125,000 and
``clock_capture``,      100,000). The message gives the count, the nominal and the
``clock_usb``           difference in percent (``usb_clk 104,160 per window against
                        100,000, +4.16%``), or names the clock as stopped
                        (``usb_clk stopped``)
``clock_rx0``,          The receive clock against 125,000 when its port linked at
``clock_rx1``           1000 Mb/s, or ``stopped``. Without a gigabit link it is
                        ``skipped`` with the link result (``skipped: link at 100
                        Mb/s``), because the PHY then runs that clock at 25 MHz,
                        2.5 MHz or not at all
``clock_reference``     Fails when ``usb_clk`` and every judged receive clock (at
                        least one) are outside the tolerance and their differences
                        agree within 0.2 points, because the PLL clocks read nominal
                        against a wrong reference. It names the reference and its
                        frequency (``reference oscillator at 24.00 MHz: usb_clk,
                        phy0_rxc and phy1_rxc all read +4.16%``), and those clock
                        checks are then ``skipped: read against a wrong reference``
``sdram_data_lines``    Walking ones and walking zeros at one word. A bit that never
                        follows is named (``sdram_dq[7] stuck at 1``)
``sdram_address_lines`` A distinct word at word offset 0 and at every power-of-two
                        word offset up to 2^24, then each read back. An offset that
                        reads another's word aliases it. The message names the
                        SDRAM pins of the failing offsets (``sdram_a[3] and
                        sdram_a[4]: word offsets 0x8, 0x10, 0x8000 and 0x10000
                        alias 0x0``). Word offset bits 0 to 8 are column bits on
                        ``sdram_a[8:0]``, bits 9 and 10 are ``sdram_ba[1:0]``,
                        bit 11 is column bit 9 on ``sdram_a[9]`` and bits 12 to 24
                        are the row on ``sdram_a[12:0]``
``sdram_pattern``       Each word's own byte address written over the range, read
                        back, then its inverse written and read back. The message
                        gives the number of wrong words and the first address,
                        value read and value expected
======================= ==============================================================

A data-line failure skips the address and pattern tests, and an address-line
failure skips the pattern test, because they would only repeat it. A PHY,
link or clock failure does not stop the self-test.

``--memory`` takes ``all`` (the whole 128 MB, the default), ``none`` or a byte
range ``BASE:BYTES`` for the pattern test, both multiples of 256. The data and
address tests always run, because they touch only a few dozen words. The
whole 128 MB is written twice and read twice, and the 256 MB of reads alone
take 4.5 s at the 60 MB/s read cap, so expect about 10 s on a board. It runs
only on a board. The co-simulation runs the pattern test over 64 KB, and the
release co-simulation over 4 MB.

The pattern test writes in batches of 16,384 words (64 KB). Each batch ends
with a read of ``BRIDGE_ERRORS``, and the next batch goes out only after that
read has answered, so the host is never more than one batch ahead of the
bridge. Without the read a long range fails with a time-out, because a
transport can accept words long before the bridge takes them. ``rbm-sim``'s
socket takes any amount at once, and a USB driver may queue megabytes. The
first read of the range then waits behind every write. In ``rbm-sim`` the
bridge takes write words at about 48.5 million per second, so the 4 MB of
writes of one pass take 22 ms to drain, more than the library's 10 ms
time-out, while one batch drains in 0.34 ms. The read passes already run one
batch at a time, so the writes cost as many round trips as the reads.

The library call is ``rbm_selftest(bridge, &options, &report)``, with the
options from ``rbm_selftest_defaults``. It returns ``RBM_OK`` when the
self-test ran, whether or not it passed (``report.passed``), and
``RBM_ERROR_REFUSED`` with ``report.refusal`` set when a ring is enabled. Each
entry of ``report.checks`` holds the name, the result and the message that
``rbmctl`` prints.

``rbmctl clocks`` measures with ``rbm_clocks_measure`` and prints
``windows``, then one line per clock with its count and nominal, its
difference in percent and ``stopped`` when set::

   windows = 7
   phy0_rxc = 125008 nominal 125000 +0.01%
   phy1_rxc = 0 nominal 125000 -100.00% stopped
   usb_clk = 99984 nominal 100000 -0.02%

Receive-skew sweep
------------------

``rbmctl rgmii-sweep PORT PHY FIELD`` finds the receive-clock skew setting of a
PHY that passes frames without errors, the bring-up step that the RGMII
receive budget calls for. ``FIELD`` is ``REG:HIGH:LOW`` for a clause 22
register (``28:7:4``) or ``MMD.REG:HIGH:LOW`` for a clause 45 register reached
through registers 13 and 14 (``2.8:4:0``, the RXC pad skew of a KSZ9031), at
most 8 bits wide. Traffic must come from the far end, for example
``rbm-send`` on a host with a NIC, while the sweep runs. Set ``--dwell-us``
well above the sender's ``--sync-repeat-us``, because a sender whose frames
were lost at one step sends nothing until its sync brings the credit back, and
the next step then counts no frame.

For each value of the field from 0 upward, the sweep writes the value and
keeps the register's other bits, waits 100 us, reads ``PORTP_RX_FRAMES`` and
``PORTP_RX_CRC_ERRORS``, waits ``--dwell-us`` (100,000 by default) and reads
them again. The differences are the good and bad frames of that step. A step
is error-free when it saw no bad frame and at least ``--min-frames`` (16 by
default) good ones. The sweep prints a line ``# value good bad`` and one line
of three numbers per step, then ``window = FIRST-LAST`` for the longest run of
error-free steps (the lowest on a tie) and ``centre = V``, the middle of that
run rounded down, and leaves the field at the centre. Without an error-free
step it prints ``window = none``, writes back the value it found and returns
1. A bad option or field returns 2. If the sweep fails on the bridge midway,
it prints the steps it measured and tries to write back the value it found.

The library call is ``rbm_rgmii_sweep(bridge, &options, &result)``, with the
field from ``rbm_sweep_field_parse``. ``result`` holds every step, the window
and the centre.

rbm-consume
-----------

``rbm-consume`` is the host consumer of completion rings 2 and 3 and return
ring 2. It opens the bridge exclusively, waits for ``STATUS`` bit 0, sets up
and enables its three rings with the library's ring calls and waits until both
completion rings are ready. It then runs one poll batch after another. A batch
holds, in this order, the payload reads of buffers chosen for a check, the
return entries that are due (a ``MEMORY_WRITE`` to return ring 2 and then the
``RR2_PRODUCER`` doorbell), the ``CQ2_CONSUMER`` and ``CQ3_CONSUMER`` writes
over the entries taken by the batch before, the memory reads of up to 256 new
entries of each ring, and reads of ``CQ2_PRODUCER``, ``CQ3_PRODUCER``, both
``CQk_STATUS``, ``RR2_CONSUMER`` and ``BRIDGE_CORE_RESETS``. Entries are read
only below a producer index read in an earlier batch, so they are always
written before they are read. A batch that finds nothing is followed by a
pause of ``--poll-us``.

Every entry is checked and every returnable handle (status 0 or 3) is held
for ``--return-delay-us`` of transport time and then returned, in the order of
arrival. A handle whose payload is checked is returned only after its payload
read. Returns never fill return ring 2 beyond the last ``RR2_CONSUMER`` read.
A typical run against ``rbm-sim`` is::

   rbm-consume --bridge sim:/tmp/rbm/bridge --control /tmp/rbm/control \
       --check-payload 2 --return-delay-us 10 --idle-exit 2 --log consume.log

=========================  ====================  ======================================
Option                     Example               Effect
=========================  ====================  ======================================
``--bridge T``             ``sim:DIR/bridge``    bridge transport, ``sim:`` or ``dev:``
                           or ``dev:PATH``       (required)
``--completion-log2 N``    ``8``                 size of completion rings 2 and 3,
                                                 8 to 16 (12)
``--return-log2 N``        ``8``                 size of return ring 2, 8 to 15 (12)
``--connections A-B``      ``0-15``              connections that may appear in an
                                                 entry (0-4095)
``--return-delay-us US``   ``100``               hold time of every handle (20)
``--check-payload N``      ``1``                 read and check the payload of every
                                                 ``N``-th status 0 buffer (0, none)
``--duration MS``          ``30``                stop after ``MS`` of transport time
                                                 (0, no limit)
``--idle-exit MS``         ``2``                 stop when no completion has come for
                                                 ``MS`` after at least one and no
                                                 handle is held. The wait starts
                                                 again from the next completion
                                                 after a core reset, and from the
                                                 end of the recovery after a resync
                                                 (0, never)
``--poll-us US``           ``5``                 pause after a batch that found
                                                 nothing (5)
``--control PATH``         ``/tmp/rbm/ctl``      serve ``rbmctl --via PATH``
``--log FILE``             ``consume.log``       write one line per entry
``--progress MS``          ``1``                 progress line on stderr every ``MS``
                                                 of transport time (1)
=========================  ====================  ======================================

The checks on each entry are listed below. The name is also the suffix of the
``rejected_`` report key. A handle that is well formed and not held already is
held and returned even if a later check fails, so a rejected entry does not
leak its buffer.

===================  ============================================================
Check                Entry rejected when
===================  ============================================================
``phase``            bit 31 differs from the pass of the ring index (1 while the
                     wrap bit is 0)
``spare_bits``       bits 30:28 are not zero
``status``           the status is 4 to 7
``null_handle``      a status 0 or 3 entry has handle zero
``reserved_bit``     the handle has bit 15 set
``handle_held``      a handle of the same buffer ID is still held
``handle_repeated``  the handle equals the last one seen for its buffer, which a
                     buffer reused with a new generation never gives
``abort_fields``     a status 1 or 2 entry has a handle, a length, ``first`` set
                     or ``last`` clear
``connection``       the connection is outside ``--connections``
``length``           the length is above 1,484
``message_order``    ``first`` comes while the connection's message is open, a
                     later segment comes while it is closed, or a status 1 or 2
                     entry comes with no message open. The first entry of each
                     connection sets the state without a check
===================  ============================================================

A payload check takes the message number, segment index and sequence number
from the first 8 bytes of the payload, then compares every byte with the
`Payload format`_ for those numbers and the entry's connection. It also
checks that segment 0 is the one flagged ``first``. Status 3 buffers hold
zeros and are never checked.

When ``BRIDGE_CORE_RESETS`` moves, the entries of that batch are thrown away,
every held handle is dropped (it is stale) and the ring and return indexes
start again from zero. ``rbm-consume`` then waits for ``STATUS`` bit 0 and sets
up and enables its rings again, because the core reset disables them.
Traffic of the connections of rings 2 and 3 stalls until that is done.

``rbm-consume`` does not ride through a mem reset. While ``RESET_CONTROL``
holds the mem reset the bridge answers the payload and entry reads of a poll
batch with zeros and drops its return writes, and ``BRIDGE_ERRORS`` moves, so the batch
fails with ``RBM_ERROR_ACCESS``. ``rbm-consume`` then reports ``poll batch
failed: access error`` with the library's text, takes nothing from the
batch, prints its report with ``result = fail`` and exits with status 1,
without returning the handles that it holds. It cannot tell which returns
reached the ring, and a mem reset must be followed by a core reset in any
case, after which you start it again. The bridge itself stays usable, so the
write that ends the mem reset runs even when it is queued behind the batch.
A mem reset asserted and released between two poll batches is not seen this
way, because the chunks after the release wait for the memory and read data.
``MEMORY_STATUS`` bit 0 shows it until the core reset.

After any resynchronization by the library, whether in its own batch or in a
control batch, ``rbm-consume`` reads ``RR2_PRODUCER`` back, writes its returns
again from that index up to its own producer index from a copy it keeps, rings
the doorbell and writes both consumer indexes again. The returns of a batch
that failed count as written, because the rewrite covers whichever of them
did not reach the ring. Payload reads and entry reads of a failed batch are
made again.

Control batches from ``--control`` clients run between two poll batches. A
refused batch leaves the client connected, and the client may send the next
one. A control batch that writes ``RESET_CONTROL`` with the usb reset bit set
makes the bridge drop every word until the FT601 has been quiet for 1 ms, so
``rbm-consume`` resynchronizes right after it, waiting out that quiet time,
instead of letting its next poll batch run into the 10 ms time-out. The
resync counts in ``resyncs`` but not in ``batch_timeouts``, and the returns
are written again as after any resync.

On ``SIGINT``, ``SIGTERM``, ``--duration`` or ``--idle-exit`` it stops reading
entries, finishes the payload checks, returns every held handle at once and
waits up to 20 ms until ``RR2_CONSUMER`` has reached its producer index. A
stop on idle is announced on stderr with the time that the idle wait counted
from, the end of the last recovery, and the index that each ring was read to
against the producer index last read (marked ``full`` when ``CQk_STATUS`` said
so). It then prints its report on stdout:

===============================  ====================================================
Key                              Meaning
===============================  ====================================================
``completions``                  entries read, also per ring (``completions_ring2``,
                                 ``completions_ring3``) and per status
                                 (``completions_ok``, ``_aborted``, ``_port_down``,
                                 ``_frame_lost``, ``_bad_status``)
``returns_written``              handles written to return ring 2
``returns_rewritten``            returns written again after a resynchronization
``handles_held``                 handles not returned at the end (0 on success)
``handles_dropped_by_reset``     handles dropped at core resets
``rejected``                     entries that failed a check, then one key per check
``payloads_checked``,            payloads read and compared, and those that differed
``payloads_bad``
``core_resets``                  core resets seen
``resyncs``, ``batch_timeouts``  library resynchronizations, and batches of
                                 ``rbm-consume`` that they failed
``poll_batches``,                batches of its own and control batches served, and
``control_batches``,             control batches that failed on the bridge
``control_refusals``
``ring2_consumer``, ...          final ring indexes
``result``                       ``pass`` or ``fail``
===============================  ====================================================

The exit status is 0 when ``result`` is ``pass``, 1 after a rejected entry, a
bad payload, a handle left held or a bridge error, and 2 for a bad option.

Each line of ``--log`` holds the ring, ring index, handle, connection, length,
first, last, status, the check (``ok``, a check name, ``payload_bad``, or
``dropped_unchecked`` for a handle dropped at a core reset before its payload
read) and the payload's connection, message, segment and sequence, or four
``-`` when the payload was not checked. Checked entries are logged when their
payload read completes, so the ring index gives the order. A line
``# core reset`` with the time since the start of the run is written when a
core reset is found, after the lines of the handles that it dropped, so every
entry below it was read after the reset.

rbm-send
--------

``rbm-send`` is the far end of the framed transport on one port. It keeps the
sender's state of every selected connection: the next sequence number, the
limit ``L`` from the last credit pair that advanced it, the open message with
its segment index and the number of segments still to send. A connection sends
only while its next sequence number is below ``L`` (modulo 2^16, so
``(L - next) mod 2^16`` between 1 and 32,767). Until the first credit pair of a
connection has come, it sends nothing, so of the selected connections only
those bound to the port are used. Data frames go out round-robin over the
connections that have credit and work, never faster than the line (frame
length plus 24 bytes at 8 ns a byte) and never faster than ``--rate``. Every
time is the transport's. For example::

   rbm-send --port sim:/tmp/rbm/port0 --connections 0-15 --messages 30 \
       --drain --log send0.log

Each connection numbers its messages from 0 and each message its segments
from 0, with ``first`` on segment 0 and ``last`` on the final one. The payload
follows the `Payload format`_.

============================  ==================  ==================================
Option                        Example             Effect
============================  ==================  ==================================
``--port T``                  ``sim:DIR/port0``   port transport, ``sim:`` or
                              or ``raw:eth1``     ``raw:`` (required)
``--connections A-B``         ``0-4095``          connections to use (0-4095)
``--stride N``                ``2``               every ``N``-th connection from
                                                  ``A`` (1)
``--messages N``              ``30``              messages per connection (0, no
                                                  limit)
``--total-messages N``        ``1000``            messages in all (0, no limit)
``--segments A-B``            ``1-4``             segments per message, drawn
                                                  evenly (1-4)
``--length A-B``              ``0-1484``          payload bytes per segment
                                                  (30-256)
``--window N``                ``8``               window of every connection. With
                                                  0 the sender takes the largest
                                                  credit it has held (0)
``--rate FPS``                ``200000``          frames per second of transport
                                                  time (0, the line rate)
``--duration MS``             ``30``              start no new message after ``MS``
                                                  (0, no limit)
``--sync-idle-us US``         ``20``              idle time before a sync (20)
``--sync-repeat-us US``       ``1000``            time between repeated syncs
                                                  (1000)
``--drain``                                       after the last message, wait until
                                                  every credit is back
``--drain-timeout MS``        ``50``              give up the drain after ``MS``
                                                  (50)
``--drop-last C:M``           ``2:29``            have the PHY drop the last
                                                  segment of message ``M`` of
                                                  connection ``C``, once
``--credit-wait MS``          ``2``               time allowed for the first credit
                                                  pairs before the run may end (2)
``--seed N``                  ``5``               seed of lengths and segment
                                                  counts (1)
``--log FILE``                ``send0.log``       write one line per data segment
``--progress MS``             ``1``               progress line on stderr every
                                                  ``MS`` (1)
============================  ==================  ==================================

A credit pair advances ``L`` only when its limit is ahead of the one held,
because updates may repeat. A connection is idle when it has sent nothing for
``--sync-idle-us`` and either has no open message or holds no credit for the
next segment of its open message. An idle connection whose credit is not all
back (``L - next`` below its window) sends a sync that carries the last
sequence number it sent, and repeats it after every ``--sync-repeat-us``. A
sync leaves an open message open. If segments of that message were lost, the
block ends the message with a message-aborted entry when the sync moves ``E``
over them, and drops the segments that follow as orphans, as after any loss,
until the next message begins. Without the sync, a connection whose open
message lost the segments of its whole window would wait for credit for
ever.
A limit that advances puts the next repeat a whole period later. The syncs
stop once the credit is all back. A sync after a lost last segment is in
window, so the block moves its expected sequence number over the loss and
sends the limit again. A sync after data that arrived is current and only
asks for the limit again. Set ``--sync-repeat-us`` no shorter than a sweep of
the block (about 1 ms with ``SWEEP_INTERVAL`` at 64).

The run ends when no message is left to start and every open message has
ended, once every selected connection has been credited or ``--credit-wait``
has passed. With ``--messages`` and ``--total-messages`` both 0 it runs until
``--duration`` or a signal. With ``--drain`` it then sends no more data and
waits until every credited connection holds its whole window again, syncs
included, or until ``--drain-timeout``. ``--drop-last`` sends the ``PHY`` drop
command of the simulator just before that segment, so a run can check that
the sync brings the credit back. It works with ``sim:`` only.

After a core reset, every connection of the block starts again at
``E = L = 0``. Send ``SIGUSR2`` to ``rbm-send`` before the reset. It then sends
no frame, neither data nor sync, and goes on reading credit frames, which it
counts and drops without changing any limit, so that no limit from before the
reset is left unread. Send ``SIGUSR1`` once the block is ready again and before
you configure the connections again. It then ends the pause, forgets every
limit and starts every connection from sequence 0 with the next message
number. A second ``SIGUSR2`` during a pause changes nothing. A message that is
open when the pause begins is abandoned and never finished. A paused sender
never ends its run for lack of work or credit. Only the first ``SIGINT`` or
``SIGTERM``, or ``--duration`` running out, ends it, and with ``--drain`` such
a run fails because the drain cannot finish. A drain under way when the pause
begins gets its whole ``--drain-timeout`` again from ``SIGUSR1``. A limit
behind the next sequence number (more than 28,672 ahead of it modulo 2^16) can
only follow a core reset, so ``rbm-send`` also restarts a connection that
receives one.
That catches only part of the cases, because a window equal to the old limit
looks like a repeated pair. ``SIGINT`` or ``SIGTERM`` stops new messages
(draining follows with ``--drain``), and a second one ends the run.

The report on stdout:

============================  =======================================================
Key                           Meaning
============================  =======================================================
``connections_selected``      connections of ``--connections`` and ``--stride``
``connections_credited``      of those, connections that got a credit pair
``connections_credit_back``,  credited connections holding their whole window, and
``connections_credit_short``  those that do not
``credit_held``,              credit the sender holds, and credit still missing
``credit_missing``            from the windows
``frames_sent``,              frames sent, data segments and syncs among them
``segments_sent``,
``syncs_sent``
``messages_started``,         messages begun and payload bytes sent
``payload_bytes``
``segments_dropped_by_phy``   segments the PHY was told to drop
``credit_frames``,            credit frames and pairs received, and pairs of
``credit_pairs``,             connections not selected
``credit_pairs_unused``
``limits_advanced``,          pairs that advanced a limit, repeated it, or were
``limits_unchanged``,         behind it
``limits_behind``
``restarts``                  connections started again from sequence 0
``pauses``,                   pauses begun, and credit pairs dropped during them
``credit_pairs_paused``
``bad_frames``,               frames from the port that failed the credit frame
``unexpected_frames``         checks, and frames of another type
``drain``                     ``off``, ``done``, ``timed_out``, ``interrupted`` or
                              ``not_reached``
``result``                    ``pass`` or ``fail``
============================  =======================================================

The exit status is 1 after a bad or unexpected frame, a transport error or a
drain that did not finish, and 2 for a bad option. Each line of ``--log``
holds the connection, message, segment, sequence number, payload length,
first, last and whether the PHY dropped it. A line ``# pause`` marks the
start of a pause and a line ``# restart`` a restart, each with the time since
the start of the run. Together with the log of ``rbm-consume`` run with
``--check-payload 1``, it lets a checker match every completion to the segment
that made it.

Running against rbm-sim
-----------------------

``rbm-sim`` is ``rbm_top`` with the generic cells and I/O cells, compiled by
Verilator together with the SDRAM and MDIO models of the top-level testbench
(PHY addresses 1 and 5). A C++ main toggles the free clocks itself and serves
the three sockets, so no host program needs a board or a driver. You build it
with ``make -f flow/cosim.mk rbm-sim`` into ``build/cosim/rbm-sim``.

Start it with a folder for its sockets and point the programs at them::

   build/cosim/rbm-sim --sockets /tmp/rbm --time-limit-ms 50 &
   rbmctl --bridge sim:/tmp/rbm/bridge status

========================  =====================================================
Option                    Effect
========================  =====================================================
``--sockets DIR``         folder of ``bridge``, ``port0`` and ``port1``, made if
                          needed (required)
``--time-limit-ms N``     stop after ``N`` ms of simulated time. Without it the
                          simulator runs until it gets ``SIGINT`` or ``SIGTERM``
``--seed N``              phase of the free clocks and Verilator's random seed
``--ref-ppm N``           offset of the 25 MHz reference (80 by default)
``--usb-ppm N``           offset of the FT601 clock (-60 by default)
``--phy0-ppm N``,         offsets of the receive clocks (100 and -100 by default)
``--phy1-ppm N``
``--progress-s N``        wall seconds between progress lines (10 by default)
``--fault NAME[=ARG]``    a board fault from the table below, repeatable
========================  =====================================================

The clock offsets are those of the top-level testbench, so the clock domain
crossings drift as they would on a board. Offsets beyond 500 ppm are refused.

Board faults make the simulated board, not the design, go wrong, so that each
self-test check can be seen to fail. Each is set with ``--fault`` when the
simulator starts and holds for the whole run.

================================  ==========================================================
Fault                             Board
================================  ==========================================================
``usb-data-stuck=BIT:VALUE``      FT601 data line ``BIT`` stuck at ``VALUE`` in both
                                  directions
``pll-no-lock``                   the PLL never locks, so the design stays in reset
``sdram-dq-stuck=BIT:VALUE``      SDRAM data line ``BIT`` stuck at ``VALUE``
``sdram-address-short=A:B``       SDRAM address lines ``A`` and ``B`` shorted, so the
                                  SDRAM sees the AND of the two on both
``mdio-silent=PORT``              the port's PHY never drives MDIO, which reads all ones
``phy-100=PORT``                  the port's PHY linked at 100 Mb/s: both ends advertise
                                  no 1000BASE-T and the receive clock runs at 25 MHz
``no-link=PORT``                  no link: register 1 bit 2 clear, receive clock at 2.5 MHz
``rx-clock-stopped=PORT``         the receive clock stops while the PHY reports a
                                  gigabit link
``ref-percent=N``                 the 25 MHz reference off by ``N`` percent (``-4`` is
                                  24 MHz), beyond the ``--ref-ppm`` limit
``skew-window=PORT:FIRST-LAST``   every frame to the port gets a bad FCS unless bits 4:0
                                  of the PHY's MMD 2 register 8 lie from ``FIRST`` to
                                  ``LAST`` (the register resets to 0x000F, 15)
================================  ==========================================================

The PHY models of ``rbm-sim`` reach MMD registers through registers 13 and 14
as IEEE 802.3 clause 22 annex 22D describes, keep MMD 2 register 8 and reset it
to 0x000F. Without a fault both PHYs report a gigabit link. Register 1 reads
0x796D, and the link partner's registers 5 and 10 read 0x45E1 and 0x3C00, so
the usual resolution from registers 4, 5, 9 and 10 gives 1000 Mb/s. With
``phy-100`` registers 9 and 10 read 0 and the resolution gives 100 Mb/s. With
``no-link`` register 1 reads 0x7949, which clears the link and
auto-negotiation complete bits, and register 5 reads 0.

A few faults act beyond what their name says:

- A port without a gigabit link, or with its receive clock stopped, drops
  every frame that its client sends and counts it in ``portP_frames_unsent``,
  because the design's MAC takes gigabit RGMII only.
- The address short acts on every command but LOAD MODE, because the SDRAM
  model keeps CAS latency 3 whatever the mode register says and would only
  report the wrong latency.
- ``pll-no-lock`` forces the lock output low at the top of the design. The PLL
  model itself is unchanged and still makes its clocks.
- ``ref-percent=-4`` also slows the mem clock to 120 MHz, so the controller's
  975-cycle refresh interval grows to 8.1 us. The SDRAM model then reports
  ``refresh average`` errors and the run ends with ``result = FAIL``, as a
  board with that oscillator would break the SDRAM's refresh rule.
- ``skew-window`` judges each frame as it starts on the line, so a new skew
  setting takes effect from the next frame. The FCS of a frame outside the
  window has one bit flipped, and the frame is counted in
  ``portP_skew_corrupted``.

The simulation starts with the reset button pressed for 1 us. The SDRAM
power-up wait (1,250 memory cycles) and the PHY reset (200 core cycles) are
cut to the testbench values, so the block is ready about 100 us after the
start. The bridge parser then discards words for its 1 ms of quiet, so your
first command must not be sent before 1.1 ms of simulated time.

On a board the prototype runs thousands of times faster than the simulator.
Measured on the build machine, ``rbm-sim`` runs 450 to 580 us of simulated
time per wall second, idle or with both senders and ``rbm-consume`` busy. A co-simulation therefore takes minutes
for each 100 ms that it simulates, and its times must be read from the
transport, never from the wall clock.

The simulator prints a progress line now and then and, when it stops, a
report of ``key = value`` lines:

===============================  ==============================================
Key                              Meaning
===============================  ==============================================
``faults``                       the faults set, as given, or ``none``
``simulated_us``, ``wall_s``,    simulated time, wall time and their ratio
``speed_us_per_s``
``bridge_words_to_device``       words the bridge took from the FT601
``bridge_words_from_device``     words the bridge wrote to the FT601
``bridge_words_discarded``       words written while no client was connected
``portP_frames_to_device``       frames sent to the receive pins of port ``P``
``portP_frames_from_device``     frames with a good FCS passed to the client
``portP_fcs_errors``             frames from the port with a bad FCS, dropped
``portP_bad_frames``             frames from the port cut short or without
                                 preamble, dropped (a core reset cuts one)
``portP_phy_drops``,             frames dropped or sent with a wrong FCS on a
``portP_phy_corrupted``          ``PHY`` command
``portP_frames_unsent``          frames from the client dropped for want of a
                                 gigabit link or a running receive clock
``portP_skew_corrupted``         frames sent with a wrong FCS by the
                                 ``skew-window`` fault
``portP_frames_discarded``       good frames from the port with no client
``clients_refused``              second clients turned away
``ft601_rule_errors``,           bus rule violations seen by the FT601, SDRAM
``sdram_errors``,                and MDIO models
``mdio_errors``
``result``                       ``PASS`` unless a model saw a violation
===============================  ==============================================

The exit status is non-zero when ``result`` is ``FAIL``.

A client that leaves gives its socket back. Words and frames that it sent
before it left still go to the bridge and the PHY, even when they arrive
together with the close. Bridge words written while no client is connected
are counted and dropped, so a new client may still find the tail of an old
response and must resynchronize first.

The co-simulations run from ``flow/cosim.mk``. Each starts its own
``rbm-sim``, brings the device up with ``rbmctl``, runs both senders and
``rbm-consume`` and then checks the accounting over the bridge. The host
programs are built into ``build/cosim/sw``, so a rebuild of ``build/sw`` never
changes them during a run. ``make cosim`` runs the CI set and ``make
cosim-long`` the release set.

===========================  ====================================================
Target                       Run
===========================  ====================================================
``rbm-sim-smoke``            ID read, second client refused, credit frames and
                             the PHY commands, with a wrong expected ID as its
                             negative run
``cosim-smoke``              4,096 connections, both senders, the emulators and
                             ``rbm-consume``, then the pool, windows, counters,
                             high-water bounds, trace and payload sample
``cosim-negative``           the smoke run, whose checks must pass, then each
                             check given a wrong expected value against the
                             state that passed; CI runs this one alone
``cosim-recovery``           unmapped read, truncated command, second client,
                             ``rbmctl --via`` under traffic, usb reset, lost last
                             segment and rx reset, then a core reset while
                             ``rbm-consume`` holds handles
``cosim-recovery-negative``  each recovery check given a wrong expected value in
                             a run of its own, six runs at a time
``cosim-release``            longer traffic and the host-read rate against the
                             60 MB/s cap
``cosim-selftest``           ``rbmctl selftest`` with the pattern test over 64 KB,
                             once clean and once per board fault, each fault named
                             by the check that owns it and every check of an
                             earlier step passing, and ``rbmctl rgmii-sweep`` against the
                             skew-window PHY with ``rbm-send`` traffic, which must
                             name the window's centre
``cosim-selftest-negative``  the self-test runs, whose checks must pass, then
                             each check given a wrong owner, message or value
                             against the outcomes that passed
``cosim-selftest-long``      the clean self-test run with the pattern test over
                             4 MB, whose checks must pass, then each given a
                             wrong value
===========================  ====================================================

In the core-reset phase of ``cosim-recovery`` one sender per port runs across
the reset. It is paused before the reset and restarted from sequence 0 after
the block is ready, and before the connections are configured again, because
the block's ``E`` and ``L`` are cleared. Before the reset ``SEG_GRANTED`` must
equal the segments that the senders logged ahead of their ``# pause`` lines,
so nothing is in the ports when the records are cleared. No segment may be
logged between a ``# pause`` and the ``# restart`` after it. ``rbm-consume``
holds every handle for 5 ms, so that it still holds many when the reset comes,
some time after the pause. It finds the reset in ``BRIDGE_CORE_RESETS`` and
sets up its rings again. After the reset every count starts from zero. Every
loss counter must then stay at zero, and ``SEG_GRANTED``, ``COMPLETIONS`` and
``RETURN_ACCEPTED`` must equal the senders' segments and the entries that
``rbm-consume`` read after the reset (only status 0 and 3 entries are
returned) plus the emulators' counts. The segments after the reset
are those below each sender's ``# restart`` line, and the entries after it
those below the one ``# core reset`` line of ``rbm-consume``'s log. Those
entries must use ring indexes 0 upward, each once.

``cosim-selftest`` starts one ``rbm-sim`` for each row below, six at a time,
and runs ``rbmctl selftest --memory 0:0x10000`` against it after 1.5 ms of
simulated time. In a fault run the first check of the row must fail with a
message that contains the text given, the other results of the row must hold,
every check before the owner must pass, every check after it must give the
result that the stop and skip rules call for, and rbmctl must
print ``selftest = fail`` and exit with 1. The clean run and the skew-window
run must pass every check and exit with 0. Every run must print each check
exactly once, and ``rbm-sim`` must report the faults it was given and
``result = PASS``. The reference run is the one exception, because its model
errors must all be ``refresh average``. In every run whose pattern test must
pass, ``bridge_words_to_device`` and ``bridge_words_from_device`` must each be
at least twice the range in words, so that a shorter range cannot pass.

===============================  ===================================================
Fault                            Results of the self-test
===============================  ===================================================
none                             every check passes
``usb-data-stuck=25:0``          ``bridge_commands`` fails, ``usb_data[25] stuck at
                                 0``
``usb-data-stuck=20:0``          ``bridge_data_lines`` fails, ``usb_data[20] stuck
                                 at 0``, and ``pll_lock`` is skipped
``usb-data-stuck=8:0``           ``bridge_data_lines`` fails, ``usb_data[8] stuck at
                                 0``, ``bridge_id`` reads 0x52424c01, and
                                 ``pll_lock`` is skipped although its bit 8 crosses
                                 the stuck line
``usb-data-stuck=4:0``           ``bridge_data_lines`` fails naming
                                 ``usb_data[15:0]`` and no line as stuck, because
                                 the scratch accesses land on ``BRIDGE_COMMANDS``
``pll-no-lock``                  ``pll_lock`` fails, ``no command answered``, and
                                 ``bridge_commands`` fails naming the ``PLL``
``mdio-silent=1``                ``phy1_mdio`` fails, ``PHY 5 on port 1``
``phy-100=1``                    ``phy1_link`` fails, ``link at 100 Mb/s``, and
                                 ``clock_rx1`` is skipped with the same text
``no-link=0``                    ``phy0_link`` fails, ``no link``, and ``clock_rx0``
                                 is skipped with the same text
``rx-clock-stopped=0``           ``clock_rx0`` fails, ``phy0_rxc stopped``
``ref-percent=-4``               ``clock_reference`` fails, ``reference oscillator
                                 at 24.00 MHz``, and ``clock_usb`` is skipped,
                                 ``wrong reference``
``sdram-dq-stuck=7:1``           ``sdram_data_lines`` fails, ``sdram_dq[7] stuck at
                                 1``
``sdram-address-short=3:4``      ``sdram_address_lines`` fails, ``sdram_a[3] and
                                 sdram_a[4]``
``skew-window=0:9-14``           every check passes, then the sweep below
===============================  ===================================================

In the skew-window run the emulators then take completion rings 0 and 1,
connections 0 to 63 are bound to port 0 with a window of 7, and ``rbm-send``
sends one-segment messages on them with syncs repeated every 50 us. ``rbmctl
rgmii-sweep 0 1 2.8:4:0 --dwell-us 200`` must show every value from 9 to 14
free of errors with at least 16 good frames, bad frames at every other value,
``window = 9-14`` and ``centre = 11``. ``rbm-send`` must then stop on
``SIGINT`` with ``result = pass``. The messages have one segment, so that a
frame lost at a corrupted step is a whole message and the sweep's counts do
not depend on which segments of a message were lost. Messages of one to four
segments were also run once by hand with the same window and centre.

Measured on the build machine, the fourteen runs take about 70 s of wall time,
six at a time. The skew-window run is the longest, with 29 ms of simulated
time, and the others simulate 9 to 14 ms. ``cosim-selftest-negative`` makes
the same fourteen runs and then judges their outcomes again once for each wrong
value, which takes under a second.

``cosim-selftest-long`` runs the clean case alone with ``--memory 0:0x400000``
(``selftest_run.py --long``) and the same checks, each then given a wrong
value. It is part of the release, not of CI, because it simulates 196 ms,
which took 446 s of wall time on the build machine. The same run fails with a
time-out at the first pattern read when each write batch does not end with a
read.

Errors and recovery
-------------------

A register can hold 0xBADACCE5, so the library never takes that value alone as
an error. Each batch that holds a register access or a memory read starts and
ends with a read of ``BRIDGE_ERRORS``. If the two differ, ``rbm_run`` fails with
``RBM_ERROR_ACCESS``, ``rbm_batch_errors`` gives the difference and the error
text names the reads that answered 0xBADACCE5. Because both reads are part of
the batch, the rule holds through ``rbm-consume`` too, where other batches run
between yours. A batch of memory writes alone gets no bracket, so it cannot
see writes that the bridge dropped while ``RESET_CONTROL`` held the mem
reset. Add a
register read to such a batch when you need to know, as the self-test's
pattern batches do.

The library keeps count of the response words it is owed. If nothing moves
for 10 ms of transport time while a batch is in progress, it resynchronizes as
`Recovery <interface.rst#recovery>`_ describes and the batch fails with
``RBM_ERROR_TIMEOUT``. The text gives the words sent and received and the new
``BRIDGE_DROPPED``, which ``rbm_last_dropped`` also returns. If the scratch value
does not come back in three attempts, the result is ``RBM_ERROR_LOST``. The
library cannot tell which commands of the failed batch ran, so you must send
again those that you need.

The time-out cannot see words that the transport has accepted and the bridge
has not yet taken. A batch of memory writes alone returns as soon as its words
are handed over, so a read sent after many such batches waits until they have
drained, and it times out when that takes more than 10 ms (about 485,000 words
at the bridge's write rate). To avoid this, end every batch of a long run of
writes with a register read, as the self-test does every 64 KB.

=========================  =====================================================
Result                     Meaning
=========================  =====================================================
``RBM_ERROR_ACCESS``       ``BRIDGE_ERRORS`` moved: an unmapped register or a
                           memory read error
``RBM_ERROR_TIMEOUT``      responses stopped, the bridge was resynchronized
``RBM_ERROR_LOST``         resynchronization failed three times
``RBM_ERROR_BUSY``         a busy bit (connection command, high-water clear,
                           MDIO, ring ready) did not clear within 100 ms, or a
                           trace upload was asked for while capturing
``RBM_ERROR_REFUSED``      ``rbm-sim`` refused a second client, or
                           ``rbm-consume`` refused a batch
``RBM_ERROR_LOCKED``       another process holds the ``dev:`` device
``RBM_ERROR_CLOSED``       the peer closed the socket or device
``RBM_ERROR_PROTOCOL``     a malformed message, or command words cut short
``RBM_ERROR_ARGUMENT``     a bad name, index, size or address
``RBM_ERROR_SYSTEM``       a system call failed
=========================  =====================================================

Only one program may hold the bridge, because responses carry no tag.
``dev:`` takes an exclusive ``flock`` and a second open fails at once with
``RBM_ERROR_LOCKED``. ``rbm-sim`` refuses a second client on its socket, and
``rbm_open`` waits for the simulator's first message, so the refusal and its
reason come back from the open itself. While ``rbm-consume`` runs, use
``rbmctl --via`` with its control socket.

A session that ended on writes reads one register before the library closes
it, so every write has run before the program exits.

Hardware transports
-------------------

No board exists for this prototype, so ``dev:`` and ``raw:`` are compiled and
were checked by reading only. They have never been run.

``dev:PATH`` opens a character device that carries the bridge's 32-bit words
in order and little endian in both directions, as the FIFO channel of an
FT601 driver does. It is opened non-blocking, locked with ``flock(LOCK_EX |
LOCK_NB)`` and polled for reading and writing. A write that the driver takes
only in part keeps the rest of its word for the next call, so words never
shift. Time is ``CLOCK_MONOTONIC``. The driver must not add framing, must pass
words on without waiting for a full USB packet, and must keep words that are
queued when the device is closed.

``raw:IFNAME`` opens an ``AF_PACKET`` raw socket for EtherType 0x88B5 and
binds it to the named interface, which needs ``CAP_NET_RAW``. Frames are sent
and received whole, from the destination address to the payload. The network
card adds the FCS and pads, and the socket skips frames that the host itself
sends out. ``PHY`` control exists on ``sim:`` only, so ``rbm_port_phy`` fails on
``raw:``. Time is ``CLOCK_MONOTONIC``.
