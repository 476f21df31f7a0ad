Board design
============

The prototype board carries the LFE5U-85F in the CABGA554 package at speed
grade 7, two KSZ9031RNX gigabit PHYs with their magnetics and RJ45 jacks, one
32M x 32 SDR SDRAM (128 MB), an FT601Q USB 3 FIFO bridge, a 25 MHz reference
oscillator, an SPI flash for configuration, a JTAG header, a reset button, four
status LEDs and a two-pin trace trigger connector. This guide gives you what
you need to draw the schematic and lay out the board. The pin and bank plan
itself, with the reasons for each choice, is in `pins.rst <pins.rst>`__, and
the timing that the layout rules below protect is in
`budgets.rst <budgets.rst#i-o-timing>`__.

Figures taken from a data sheet that could not be read while this guide was
written are marked *assumed*. Check each of them against the document named
before you release the schematic.

Supplies
--------

Every pin of a bank shares its VCCIO, so each bank must be supplied at the
voltage below. The PHYs have 2.5 V I/O, so the KSZ9031RNX digital I/O supply
(DVDDH) must be 2.5 V as well. The SDRAM (VDD and VDDQ), the FT601Q I/O and the
SPI flash run at 3.3 V.

.. include:: board_pins.inc
   :start-after: .. _board-banks:
   :end-before: .. _board-configuration:

The LFE5U-85F core takes VCC at 1.1 V and VCCAUX at 2.5 V (*assumed*, ECP5 and
ECP5-5G Family Data Sheet, recommended operating conditions). Bank 5 has no
balls in this package.

Clocks
------

=================  =========  ======================================  =======================================
Clock              Frequency  Source                                  Stability
=================  =========  ======================================  =======================================
``clk_ref``        25 MHz     3.3 V CMOS oscillator, output enable    ±50 ppm over temperature and ageing
                              tied high
PHY crystals       25 MHz     crystal on XI and XO of each            ±50 ppm, load as in the KSZ9031RNX
                              KSZ9031RNX                              data sheet
``phy0_rxc``,      125 MHz    recovered by each PHY from its link     the link partner's, ±100 ppm
``phy1_rxc``                  partner
``usb_clk``        100 MHz    CLK output of the FT601Q, from its own  as in the FT600Q-FT601Q IC Datasheet
                              crystal
=================  =========  ======================================  =======================================

The PLL makes the core, memory and SDRAM capture clocks from ``clk_ref``, and
the RGMII transmit clocks are forwarded from the memory clock. A transmit
clock is therefore off by exactly the error of the oscillator, and IEEE 802.3
allows 125 MHz ±100 ppm at the PHY. A ±50 ppm oscillator keeps half of that
in hand. The FT601Q must be set to 100 MHz and the 32-bit 245
synchronous FIFO mode in its chip configuration. The self-test judges every
clock within 1% (see `host_software.rst <host_software.rst#board-self-test>`__).

Connection list
---------------

The tables below are written by ``tools/board_pins.py`` from the pin plan,
and ``doc/board_pins.csv`` holds the same rows for schematic import. ``make
pins`` fails when either file differs from what the generator writes, or when
``constraints/rbm_top.lpf`` differs from the pin plan. You change a pin in
``tools/pinplan.py`` and regenerate both, never by hand.

The columns give the FPGA side as the constraints set it: the I/O standard,
the drive in mA and the slew rate of outputs, and the internal pull. A pin
whose constraint names no pull keeps the device default, which the generator
reads from the Trellis database (pull-down). "External" is the part that you
fit on the board. The series resistor values are starting values for 50 ohm
traces (*assumed*) and must be confirmed by a signal-integrity simulation with
the IBIS models of the parts. "Meets" is the pin of the part at the other end.
The KSZ9031RNX pin numbers are those of its 48-pin QFN as given by public
schematic libraries (*assumed*, KSZ9031RNX Gigabit Ethernet Transceiver with
RGMII Support data sheet, pin description). The FT601Q pin names follow the
FT600Q-FT601Q IC Datasheet and the SDRAM pin names the usual SDR SDRAM names.
Their numbers depend on the package and part that you fit, so they are not
given.

.. include:: board_pins.inc
   :start-after: .. _board-connections:
   :end-before: .. _board-end:

Notes on the list:

* Each PHY reset output has a 10 k pull-down, so the PHYs stay in reset while
  the FPGA is unconfigured. The design holds them in reset for 10 ms
  (``PHY_RESET_CYCLES``, 500,000 core cycles) after its own reset and then
  releases them, which is when the straps below are sampled.
* ``usb_reset_n`` follows the reset button, and its pull-down keeps the FT601Q
  in reset until the FPGA is configured. ``usb_siwu_n`` must idle high.
* MDIO needs its 1.5 k pull-up (IEEE 802.3 clause 22), because the FPGA's
  internal pull-up is too weak for the bus.
* The LEDs are lit by a high output (see
  `interface.rst <interface.rst#status-leds>`__). ``led[0]`` is the PLL lock
  and the first sign of life after configuration.

PHY straps
----------

The KSZ9031RNX samples its straps when ``RESET_N`` rises. The self-test looks
for the PHYs at MDIO addresses 1 (port 0) and 5 (port 1) unless you give it
others, and the budget assumes RGMII mode with every speed advertised. Fit the
straps at the PHY pins:

==================  =====================  ===========  ===========  ==================
Strap               Pin                    PHY 0        PHY 1        Resistor
==================  =====================  ===========  ===========  ==================
MODE3 to MODE0      RXD3 to RXD0           1111         1111         10 k pull-up each 
PHYAD2              RX_CLK                 0            1            10 k pull-down (0),
                                                                     10 k pull-up (1)
PHYAD1              LED2                   0            0            10 k pull-down
PHYAD0              LED1                   1            1            10 k pull-up
CLK125_EN           RX_DV                  0            0            10 k pull-down
LED_MODE            CLK125_NDO             1            1            10 k pull-up
==================  =====================  ===========  ===========  ==================

MODE 1111 selects RGMII and advertises 10, 100 and 1000 Mb/s at full and half
duplex, CLK125_EN 0 leaves the 125 MHz clock output off, and LED_MODE 1 selects
single-LED mode (all *assumed*, KSZ9031RNX data sheet, strapping options).

The RGMII receive pins of the FPGA have no pull (``PULLMODE=NONE`` in the pin
plan), so the strap resistors alone set the level that the PHY reads. The
device's default pull-down, up to 150 uA (*assumed*, as for other Lattice
families, ECP5 and ECP5-5G Family Data Sheet, DC electrical characteristics),
would have left about 1.0 V against a 10 k pull-up.

The RGMII delays have no strap on this PHY. The budget assumes the PHY's
receive clock delay on, so that data is valid 1.0 ns either side of each RXC
edge at the FPGA pins, and its transmit clock delay on, so that the PHY centres
GTX_CLK in the data that the FPGA sends edge-aligned. Both are set over MDIO
in the pad-skew register (MMD 2 register 8, RX_CLK skew in bits 4:0, GTX_CLK
skew in bits 9:5), and `bringup.rst <bringup.rst>`__ finds the receive setting
with the skew sweep. The board must therefore add no clock delay, so you route
RXC and TXC at the length of their data lines.

Trace lengths and matching
--------------------------

The I/O budgets assume 50 ohm traces of at most 0.35 ns each way, matched to
0.035 ns within a group. At 7 ps/mm (*assumed*, inner-layer stripline on FR-4)
that is 50 mm and 5 mm.

==================================  ==========  ==================  =========================================
Group                               Longest     Matched within      Budget term that uses it
==================================  ==========  ==================  =========================================
RGMII receive: RXC, RX_CTL, RXD     free        5 mm to RXC         0.035 ns of the receive setup and hold
                                                                    (margins 0.61 + dT and 0.75 - dT)
RGMII transmit: TXC, TX_CTL, TXD    free        5 mm to TXC         0.035 ns of the 0.24 ns skew against
                                                                    ±0.5 ns
SDRAM clock, command, address,      50 mm       5 mm to             0.035 ns of the command margins
DQM                                             ``sdram_clk``       (2.07 and 2.77 ns)
SDRAM data ``sdram_dq``             50 mm       5 mm to             0.35 ns each way of the read capture
                                                ``sdram_clk``       window (15.20 to 18.31 ns)
FT601 clock, data, byte enables,    50 mm       5 mm to             0.35 ns each way of the output setup
strobes and flags                               ``usb_clk``         margin 5.87 - Tg - Tout, 0.035 ns of
                                                                    the input margins
==================================  ==========  ==================  =========================================

The RGMII groups are source-synchronous, so their length is free as long as
each group is matched. The SDRAM read capture phase (33.75 degrees) is
derived for 0.35 ns of clock trace and 0.35 ns of data trace. Every 0.1 ns more
in the two together moves the data window 0.1 ns later, out of the 1.55 ns of
setup margin, so a longer layout needs the capture phase derived again. Keep
each PHY's traces on one layer with no stub, and keep the 25 MHz reference
away from the RGMII and SDRAM groups.

Configuration and SPI flash
---------------------------

The device loads itself from an SPI flash at power-up (master SPI mode) and can
be loaded over JTAG at any time. The flash sits on the bank 8 pins below, with
VCCIO8 at 3.3 V, and its clock on the dedicated CCLK (MCLK) pin.

.. include:: board_pins.inc
   :start-after: .. _board-configuration:
   :end-before: .. _board-connections:

The flash image reads with the single-line fast-read command (0x0B) at
38.8 MHz, so IO2 and IO3 stay idle and need their pull-ups. Every SPI NOR
flash serves that command without a quad-enable bit, and 38.8 MHz leaves
25.8 ns per bit for the flash's clock to output and two traces.

The size that the flash must hold is measured on the committed seed of
release 1.5:

====================================  ==============  =========
Image                                 Bytes           Mbit
====================================  ==============  =========
Compressed bitstream (``.bit``)       1,336,448       10.69
Flash image (``rbm_top_flash.bin``)   1,336,452       10.69
Uncompressed bitstream                2,259,199       18.07
====================================  ==============  =========

A 16 Mbit flash (2,097,152 bytes) holds the compressed image with 760,700
bytes (36%) to spare, and it is the smallest standard size that does.
``make bitstream`` fails when the flash image outgrows it (``FLASH_BYTES``
in ``flow/device.mk``). The uncompressed bitstream, or a second image for
multiboot, needs a 32 Mbit part, so you may want a footprint that takes
both. At 38.8 MHz the image loads in about 0.27 s, against 4.4 s at the
device's default of 2.4 MHz.

The dedicated configuration pins are connected as follows (*assumed*, ECP5 and
ECP5-5G sysCONFIG Usage Guide, configuration pins and master SPI mode). Their
balls are not in the Trellis database, so take them from the ECP5U-85 pinout
for the CABGA554 package.

=============  =============================================================
Pin            Connection
=============  =============================================================
CFG_2, CFG_1,  0, 1, 0 for master SPI: 1 k to ground on CFG_2 and CFG_0,
CFG_0          1 k to 3.3 V on CFG_1
PROGRAMN       10 k pull-up, and a button to ground to reload the flash
INITN          10 k pull-up, open drain
DONE           10 k pull-up, open drain, high once the device is configured
CCLK           flash clock, 33 ohm series resistor at the FPGA
TCK            JTAG header, 4.7 k pull-down
TMS, TDI       JTAG header, 4.7 k pull-up each
TDO            JTAG header
=============  =============================================================

JTAG header
-----------

Fit a 2 x 5 header at 2.54 mm pitch in the layout that many JTAG cables use,
with its reference pin on the supply of the JTAG pins so that the cable
drives the same levels. That supply is taken here as 3.3 V with bank 8
(*assumed*, ECP5 and ECP5-5G Family Data Sheet, signal descriptions).

===  =================  ===  =================
Pin  Signal             Pin  Signal
===  =================  ===  =================
1    TCK                2    GND
3    TDO                4    VREF (3.3 V)
5    TMS                6    not connected
7    not connected      8    not connected
9    TDI                10   GND
===  =================  ===  =================

Keep TCK short and away from the FT601 and SDRAM groups, because a
reflection on TCK clocks the JTAG state machine twice.

Images
------

``make bitstream`` writes three files from the committed seed beside the
routed results (``build/device``):

======================  ====================================================
File                    Use
======================  ====================================================
``rbm_top.bit``         compressed bitstream, for loading over JTAG with a
                        tool that takes Lattice ``.bit`` files
``rbm_top.svf``         the same load as a JTAG SVF file, for any SVF player
``rbm_top_flash.bin``   the SPI flash image: the compressed bitstream with
                        the fast-read command and 38.8 MHz set
======================  ====================================================

The flash image is written unchanged at offset 0 of the flash. It starts with
the short text header that ``ecppack`` writes ahead of the bitstream, as every
``.bit`` file does, and the device skips every byte before the bitstream's
preamble (*assumed*, ECP5 and ECP5-5G sysCONFIG Usage Guide, bitstream
format), so no conversion to another format is needed. To check an image
without a board, ``ecpunpack rbm_top_flash.bin out.config`` reads it back and
checks the CRC of every frame (13,294 frames for this device). None of these
files has been loaded into a device.
