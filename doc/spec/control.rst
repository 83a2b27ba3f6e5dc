Control
=======

The control unit (``control``) is the slave of the register bus in the
control domain. It holds the global registers, runs the serial port, MDIO and
the configuration flash port, and reaches the registers of the capture and
engine domains through three bridges: one to each capture domain and one
shared by the engines of both channels.

Register decode
---------------

A transfer goes to one target by its address. Global registers answer in the
cycle after ``bus_req``. Every address outside the table, and every address
that is not word aligned, ends with a bus error in the cycle after
``bus_req``.

===========================  ==============================  =================================
Address                      Target                          Answered
===========================  ==============================  =================================
0x0000_0000 to 0x0000_0FFF   global registers                next cycle
0x0000_0300 to 0x0000_030F   flash port registers            next cycle
0x0000_1000 to 0x0000_11FF   flash buffer (FLASH_BUFFER)     next cycle, the second for reads
0x0001_0000 to 0x0001_00FF   capture A, through a bridge     see Bridges
0x0001_0100 to 0x0001_FFFF   engine A, through a bridge      see Bridges
0x0002_0000 to 0x0002_00FF   capture B, through a bridge     see Bridges
0x0002_0100 to 0x0002_FFFF   engine B, through a bridge      see Bridges
0x0010_0000 to 0x0011_FFFF   engine A, store and timestamps  see Bridges
0x0020_0000 to 0x0021_FFFF   engine B, store and timestamps  see Bridges
===========================  ==============================  =================================

Within a bridged region the slave of the target domain decodes the address
and answers unmapped words with ``reg_err``. The bridge passes the full bus
address, and the engine bridge raises ``engine_a_reg_req`` or
``engine_b_reg_req`` by the channel of the address.

Bridges
-------

A bridge carries one transfer at a time by a four-phase handshake. The
control side holds the request fields in registers while its request is
raised. The target side issues a one-cycle ``reg_req`` with the fields when
it sees the request, and holds ``reg_rdata`` and ``reg_err`` from the slave's
``reg_ack`` until the request falls, so a slave may take any number of its
own cycles to answer.

The capture slave takes a request into local registers, carries it out in the
next capture cycle and raises ``reg_ack`` in the cycle after that, three
capture cycles (24 ns) after its ``reg_req``. A transfer to it takes 6 control
cycles from ``bus_req`` to ``bus_ack`` when the bridge is idle, and up to 9
when it follows the previous transfer at once, because the bridge first waits
for the previous answer to fall. The host unit testbench measures both figures
over every phase of the two clocks and fails on any other. The
engine slave decodes a request in the cycle after it takes it and registers
the read data of its memories at both ends. It answers chunk headers
three engine cycles after its ``reg_req``, registers and record log words four,
timestamps five and store words six (33 to 67 ns), so its transfers take 8 to
12 control cycles. A register read takes its word from a registered and-or of
four groups of eight registers. That range is computed from these answer times and the
handshake, and was not measured.

=====================================================  ================================================
Case                                                   Outcome
=====================================================  ================================================
target domain in reset when ``bus_req`` comes          bus error in the next cycle, no ``reg_req``
target domain reset while the transfer is in flight    bus error once the reset is seen, at most
                                                       four cycles later; the transfer is not carried
                                                       out after the reset, but may have been carried
                                                       out before it (below)
no answer 1,024 cycles after ``bus_req``               bus error exactly 1,024 cycles after ``bus_req``
answer after the limit                                 taken and dropped, never given to a later
                                                       transfer
transfer while a dropped answer is still awaited       waits for it, within its own 1,024 cycles
first control cycle after the target's reset ends      bus error in the next cycle, no ``reg_req``
first cycle the bridge sees the target out of reset    done, as in every cycle from four control
                                                       cycles after the end of the reset
control reset while a transfer is in flight            no answer; the target drops the slave's
                                                       answer, and a transfer in the first cycle
                                                       after the reset is carried out normally
=====================================================  ================================================

A bus error for a target reset does not tell whether the transfer took
effect. A capture slave carries a transfer out in its effect cycle, the second
capture edge after ``reg_req``, and answers a cycle later. A clock stop, or a
serial-port write to the ADC, that resets the capture datapath after the effect
cycle and before the answer reaches the control side (from the effect edge to
about two control cycles after the answer edge) leaves the write in place,
because the datapath reset leaves the capture settings alone, and leaves the
read side effects done. A reset before the effect cycle leaves the transfer
undone. After a bus error from a capture the host therefore reads the register
back, or writes it again, once the capture answers. The engine bridge cannot
meet a reset of its target from the host, because RESET_CTRL is a transfer
itself and one transfer is outstanding at a time. Only power-on resets the
engine under a transfer, and it resets the control domain with it, so the
request is not answered at all.

A target domain that never answers keeps its bridge busy, so every later
transfer through it ends with the time-out error until that domain is reset
(RESET_CTRL) and the bridge clears. After a reset the target side waits for
the request to fall before it takes a new one, so a request raised before the
reset is never carried out late. A target domain is seen in reset through a
flop of that domain that its reset clears, so its state reaches the control
domain two cycles later. The flop is set on the first target edge after the
reset ends, so a transfer in the first control cycle after the end always finds
the target in reset, and the bridge takes transfers again two to four control
cycles after the end. A request that falls before the slave has answered
marks the transfer abandoned, and the target then drops the answer instead of
raising it.

Global registers
----------------

The register map gives the fields. This section gives what the map does not.

=============  =========================================================================
Register       Behaviour
=============  =========================================================================
STATUS         bits 0 to 4 are the synchronized inputs ``engine_pll_locked``,
               ``eth_pll_locked``, ``synth_lock``, ``cap_a_synchronized`` and
               ``cap_b_synchronized``; bit 5 is SLIP bit 0
RESET_CTRL     bits 2:0 drive ``reset_hold[2:0]`` to the reset sequencer and read back.
               A write with bit 3 or bit 8 set ends with a bus error and changes
               nothing
RESET_PULSE    bit 3 written 1 drives ``reset_hold[3]`` for ``ETH_RESET_CYCLES`` cycles.
               Bit 8 written 1 gives one ``transport_reset_request`` cycle. Neither
               changes RESET_CTRL. A write that sets either bit raises ``bus_stop``
               with its ``bus_ack``
RESYNC         writing 1 to bit 0 starts the resync sequence (below)
SLIP           bit 0 is set by every ``slip_event`` from the engine domain and cleared by
               writing 1, unless a slip arrives in the same cycle; bits 15:8 hold the
               ``slip_difference`` of the latest slip
SPI_TX         a write starts a transfer. It ends with a bus error and starts nothing
               while SPI_STATUS is busy, when SPI_CTRL selects target 3, or when the
               length is outside 1 to 32
SPI_STATUS     busy while a transfer runs, a SYNC command waits for the port or a resync
               request is held (Resync)
MDIO_CTRL      bit 31 reads as busy. Writing it with bit 31 set starts the operation
               that the written bits select
MDIO_DATA      a write stores bits 15:0 and starts the operation of MDIO_CTRL. A read
               that completes overwrites bits 15:0 with the result. Writes to MDIO_CTRL
               or MDIO_DATA while busy end with a bus error and change nothing
=============  =========================================================================

The Ethernet reset of RESET_PULSE bit 3 cuts the path that the write came on,
so it is a pulse that ends by itself (see Resets). A write of bit 3 while the
pulse lasts starts it again. The held resets and the two pulses are in
registers of their own, so a host that resets Ethernet or the transport never
writes the held bits and never releases a capture or engine reset that it
holds. The Ethernet registers of the Ethernet section are in this block too.

Both pulses end the request that carried the write. ``bus_stop`` tells the
transport to issue no further word of the request, and the transport reset
then abandons it (see Register transport implementation, Decisions). For bit 8
the transport reset comes with the acknowledge. For bit 3 it comes two or three
control cycles later, through the Ethernet reset synchronizers, which is why
the transport must not go on issuing words in between.

Serial port
-----------

The serial port runs SPI mode 0 (clock idle low, data out on the falling
edge, in on the rising edge), MSB first, with one chip select per target.
``spi_sclk`` runs at 5 MHz, half a period being 5 control cycles.

==========================================  ==============================
Event                                       Time
==========================================  ==============================
chip select falls, first bit on spi_mosi    start
first rising edge of spi_sclk               100 ns later
following bits                              on each falling edge
chip select rises                           100 ns after the last falling edge
next chip select falls                      at least 200 ns later
==========================================  ==============================

``spi_miso`` passes a two-stage synchronizer and is taken at the end of each
high phase. The synchronizer delays it by 40 ns, so the slave has 160 ns from
the falling edge to present each bit. SPI_RX holds the bits shifted in, right
aligned. Every transfer to ADC A or B ends with a
one-cycle pulse on ``adc_write_stop[0]`` or ``[1]`` as its chip select rises,
because any write to an ADC may change its range and stop its clock.

Resync
------

A RESYNC write, or a ``resync_request`` pulse from either capture, starts the
sequence. Both ``align_arm_a`` and ``align_arm_b`` pulse in the same cycle, one
control cycle after the write or the request is taken (the arm leaves the control
unit from a register), so both captures are armed, and the SYNC command is queued
for the serial port.
It is sent to the synthesizer as soon as the port is free, after a transfer
that may be running, and the SYNC edge follows at least the 24 bits of the
command later, long after both captures have taken the arm pulse. A request
that arrives while a SYNC command is waiting is merged into it. The SYNC
transfer leaves SPI_RX unchanged and raises no ``adc_write_stop``.

A SYNC command is in flight from the cycle in which it starts until
``SYNC_GUARD_CYCLES`` control cycles (500, or 10 µs) after its chip select
rises. A request that arrives in that time is held. It arms nothing until the
guard has run out, and then both arm signals pulse and a SYNC command of its
own is queued, as for a request that arrives then. Requests that arrive while
one is held are merged into it. An arm pulse during the flight would be taken
by the pattern already on its way, so that neither capture would be armed for
the next SYNC edge, and its pattern would pass into the records as samples,
unflagged. A held request is therefore answered by a SYNC edge that comes
after it and finds both captures armed. Merging it into the SYNC in flight
would give one SYNC fewer, but the automatic request of a capture that leaves
reset just after the pattern has passed it would then be lost, and that
capture would stay armed and unsynchronized. Two RESYNC writes in successive
requests give two SYNC commands, the second starting about 10 µs after the
first ends, and records that meet either resync carry its flags.

The guard covers the time from the chip select rising until the pattern has
passed both captures.

============================================  ============
Step                                          Time
============================================  ============
chip select rise to the SYNC edge (assumed)   up to 5 µs
SYNC edge to the first ramp sample (assumed)  up to 1 µs
ramp samples 0x00 to 0x0F, confirmed          16 ns
pins to the hit of the pattern search         under 0.1 µs
total                                         under 6.2 µs
============================================  ============

The guard leaves 3.8 µs of margin. While a request is held, SPI_STATUS reads
busy and an SPI_TX write ends with a bus error, as while a SYNC command waits
for the port. During a guard with no request held the port takes host
transfers as usual.

The arm pulse reaches a capture through an event synchronizer that waits while
the capture datapath is in reset. A capture that is held, recovering from a
clock stop or released by RESET_CTRL less than its monitor window and gearing
sequence ago (10 to 21 µs) takes the arm when its datapath leaves reset, after
the pattern of that resync has passed. It then stays armed and unsynchronized
until the next resync. The host therefore writes RESYNC once the capture's
registers answer without a bus error, and a RESYNC in the same request as the
RESET_CTRL write that releases a capture does not synchronize that capture.

The synthesizer command word is an assumption of this design, and the
``control`` parameters ``SYNC_WORD`` and ``SYNC_BITS`` hold it: a 24-bit
write, bit 23 = 0 (write), bits 22:16 the register address 0x3E, bits 15:0
the value 0x0001, so the word shifted out is 0x3E0001.

MDIO
----

The MDIO master sends clause 22 frames: 32 preamble ones, start 01, opcode
(10 read, 01 write), PHY address, register address, turnaround and 16 data
bits. ``mdc`` runs at 2.5 MHz and stays low between frames. ``mdio_out``
changes as ``mdc`` falls and the PHY takes it on the rise. For a read the
master releases ``mdio_oe`` for the turnaround and the data, and takes each
data bit through a two-stage synchronizer at the end of the low phase, 340 ns
after the rise that launched it. The PHY must drive it within 300 ns, as the
standard allows. ``phy_reset_n`` is held low while the control domain is in
reset and for 500,000 control cycles (10 ms) after, then stays high.

Configuration flash
-------------------

The flash is a 128 Mbit (16 MB) serial NOR flash on the configuration pins.
Its clock comes from the USRMCLK cell, which drives the configuration clock
pin from the fabric, at 6.25 MHz (half a period is 4 control cycles), SPI
mode 0. The low phase lasts six control cycles before each byte sent from the
buffer, and five after each byte received. ``flash_miso`` is synchronized and
taken at the end of the high phase.

================  ===================  ====================================================
Region            Addresses            Contents
================  ===================  ====================================================
update            0x000000 - 0x7FFFFF  update image, the primary pattern; host may erase
                                       and program it
golden            0x800000 - 0xFFFEFF  golden image; protected
jump              0xFFFF00 - 0xFFFFFF  jump command to the golden image; protected
================  ===================  ====================================================

An LFE5U-85F bitstream is about 2.3 MB uncompressed and 1.9 MB compressed, so
either fits its region. The golden image and the jump command are written at
production, and the upper half of the flash is then write-protected by its
block-protection bits, with the status register write-protected in turn (an
assumption on the flash and the board). The port itself never lets the host
reach them (below), so protection holds even if the flash's own is missing.

Flash image
~~~~~~~~~~~

The image written at production holds the current design as the update and
release 1.0 (commit 24317f5) as the golden image. Every byte that the table
does not name is erased (0xFF).

==========  ===================================================  ==============================================
Address     Contents                                             Packed with
==========  ===================================================  ==============================================
0x000000    update bitstream, the ``.bit`` file that ecppack     ``ecppack --compress --spimode fast-read``
            writes, its comment included                         ``--freq 38.8``
0x800000    golden bitstream of release 1.0, from that           ``ecppack --compress``
            commit's own flow
0xFFFF00    jump command to 0x800000, read opcode 0x03           the layout of the Trellis jump command
==========  ===================================================  ==============================================

After its first command the update switches the boot to fast reads (0x0B) with
the configuration clock at its 38.8 MHz setting, so it loads in about 0.4 s.
The golden image, packed as it was released, loads with plain reads (0x03) at
the default 2.4 MHz in about 6.2 s. Both times are computed from the bitstream
sizes, not measured. Fast read is taken because serial NOR flashes of this size
allow it at higher clock rates than the plain read (typically 50 MHz for the
plain read), and it uses only the two data lines that the port uses as well.
The update sets no boot address (multi-boot), because the next PROGRAMN must
load the pattern at 0 again.

Boot decision
~~~~~~~~~~~~~

The boot behaviour is the dual-boot mode of the ECP5 sysCONFIG Usage Guide
(Dual Boot), assumed as follows: at power-up or on PROGRAMN the device
configures from the primary pattern at address 0. If that fails (no preamble,
a CRC error or a wrong device ID), it follows the jump command in the last
256 bytes of the flash and configures from the golden image. A pattern loads
only when it meets every rule of the table, and when neither the update nor
the golden image does, the device stays unconfigured. The testbench holds a
model of exactly these rules.

==============  ====================================================================
Rule            Assumed condition for loading a pattern
==============  ====================================================================
preamble        0xFFFFBDB3 within the first 1,024 bytes of the pattern, after erased
                bytes or the comment of a ``.bit`` file only
commands        every command is one the device knows; 0xFF between commands is a
                dummy byte, which no CRC covers
device          VERIFY_ID carries 0x41113043, the LFE5U-85F
CRC             every CRC that the bitstream carries is good: CRC-16 with the
                polynomial 0x8005 over the bytes since LSC_RESET_CRC or the previous
                CRC (after every frame, the USERCODE and each block RAM in the
                images of this design)
end             ISC_PROGRAM_DONE before the end of the region, 0x800000 for the
                update and 0xFFFF00 for the golden image
jump            the preamble within the first 64 bytes at 0xFFFF00, then JUMP
                (0x7E) with a read opcode and a 24-bit address, at which the
                golden pattern must meet the rules above
==============  ====================================================================

The window of 1,024 bytes is a choice of the model. No image of this design has
its preamble more than 29 bytes in. A field update programs the first page of
the image last, so an update that is interrupted leaves the update region
without its preamble, and one that is complete but corrupt fails a CRC. Either
way the next configuration loads the golden image, which contains the same
flash port for a new attempt.

Flash port
~~~~~~~~~~

The port sends one command per start: the opcode, optionally three address
bytes from FLASH_DATA, then bytes from the buffer, then bytes received into
the buffer from its start, with the chip select low throughout.

=============  ======  ===================================================================
Register       Access  Fields
=============  ======  ===================================================================
FLASH_CTRL     RW      7:0 opcode, 17:8 bytes sent from the buffer (0 to 512), 27:18 bytes
                       received into the buffer (0 to 512), 28 send the address from
                       FLASH_DATA after the opcode, 31 writing 1 starts the command (reads 0)
FLASH_DATA     RW      23:0 flash address
FLASH_STATUS   RO      0 busy, 1 the last start was refused
FLASH_BUFFER   RW      128 words; byte k is bits 31-8(k mod 4) to 24-8(k mod 4) of word k/4
=============  ======  ===================================================================

FLASH_BUFFER is a new region of 0x200 bytes at 0x1000 of the global block,
proposed for the register map. A start that is not permitted ends with a bus
error, sets FLASH_STATUS bit 1 and sends nothing. A permitted start clears
bit 1. Any access to FLASH_CTRL with a write, to FLASH_DATA with a write, or
to FLASH_BUFFER while busy ends with a bus error and changes nothing.
Received bytes fill the buffer from byte 0, and the rest of the last word
they touch reads 0. Byte counts above 512 are refused.

The port's busy flag covers only the command that it sends. An erase or
program goes on inside the flash after the chip select rises, and the port
does not see it, so it sends a later command of any kind, a read of the golden
region included. A busy flash answers every command but a status read with
undefined bytes (assumed from the usual serial NOR behaviour), and the golden
region is unchanged either way. The host polls the status register (0x05)
until bit 0 is clear before any other command, as the field update below does.

============================================  ===============================================
Opcodes                                       Permitted when
============================================  ===============================================
0x03, 0x0B, 0x5A (reads)                      always
0x05, 0x35, 0x15 (status)                     always
0x9F, 0x4B, 0x90, 0xAB (identification)       always
0x06, 0x04 (write enable and disable)         always
0x02 (page program)                           address sent and below 0x800000, 1 to 256 bytes
                                              sent, none received
0x20, 0x52, 0xD8 (sector and block erase)     address sent and below 0x800000, no bytes sent
                                              or received
any other                                     never
============================================  ===============================================

Because the golden region starts on a 64 KB boundary, every sector, block and
page that contains an address below 0x800000 lies wholly below it. Status
register writes, chip erase, address-mode changes and the security registers
are refused.

A field update runs as follows.

1. Read the identification (0x9F, 3 bytes received) and check it.
2. For each 64 KB block of the image in the update region: write enable
   (0x06), block erase (0xD8 with the address), then read the status (0x05,
   1 byte received) until bit 0 of buffer byte 0 is clear.
3. For each 256-byte page, the first page of the image last: fill 64 words of
   FLASH_BUFFER, write FLASH_DATA, write enable, page program (0x02 with the
   address, 256 bytes sent), and poll the status as above.
4. Read the image back (0x03 with the address, 512 bytes received at a time)
   and compare it.
5. Power-cycle the board or pulse PROGRAMN. The update image loads, or the
   golden image if the update is bad.

Programming the first page last keeps the preamble out of the update region
until the rest of the image is in place.

Ports
-----

==================================  ===  =====  ==========  ======================================
Port                                Dir  Width  Domain      Use
==================================  ===  =====  ==========  ======================================
``clk``, ``rst_in``                 in   1      control     control clock and reset (region copy)
``bus_req`` to ``bus_rdata``        --   --     control     register bus slave
``clk_cap_a``, ``rst_cap_a``        in   1      capture A   clock and datapath reset of capture A
                                                            (region copy)
``cap_a_reg_req`` to ``_rdata``     --   --     capture A   register slave port of capture A
``clk_cap_b`` .. ``cap_b_reg_*``    --   --     capture B   as for capture A
``clk_engine``, ``rst_engine_in``   in   1      engine      engine clock and reset (region copy)
``engine_a_reg_req``                out  1      engine      request to the engine of channel A
``engine_b_reg_req``                out  1      engine      request to the engine of channel B
``engine_reg_we/addr/wdata``        out  65     engine      shared request fields
``engine_a_reg_ack/err/rdata``      in   34     engine      answer of engine A, and so for B
``bus_stop``                        out  1      control     with ``bus_ack``, the write set RESET_PULSE
                                                            bit 3 or 8
``reset_hold``                      out  4      control     RESET_CTRL bits 2:0, Ethernet reset pulse
``transport_reset_request``         out  1      control     one cycle, RESET_PULSE bit 8
``epoch``                           in   16     control     for EPOCH
``engine_pll_locked``               in   1      any         STATUS bit 0
``eth_pll_locked``                  in   1      any         STATUS bit 1
``synth_lock``                      in   1      pin         STATUS bit 2
``cap_a_synchronized``              in   1      any         STATUS bit 3
``cap_b_synchronized``              in   1      any         STATUS bit 4
``slip_event``                      in   1      engine      a slip in this cycle
``slip_difference``                 in   8      engine      difference in words, with the slip
``resync_request``                  in   2      control     one cycle from capture A or B
``align_arm_a``, ``align_arm_b``    out  1      control     one cycle, arm alignment
``adc_write_stop``                  out  2      control     one cycle after a write to ADC A or B
``led``                             out  4      control     LED
``mac_address``, ``ip_address``     out  80     control     ETH_MAC_HI, ETH_MAC_LO, ETH_IP
``count_read``                      out  1      control     read of an Ethernet count in this cycle
``count_select``                    out  3      control     its index, 0 ETH_RX_GOOD to 6 ETH_TX_FRAMES
``count_value``                     in   32     control     the count, in the same cycle
``spi_sclk``, ``spi_mosi``          out  1      pins        serial port
``spi_miso``                        in   1      pin         serial port
``spi_cs_n``                        out  3      pins        0 ADC A, 1 ADC B, 2 synthesizer
``mdc``, ``mdio_out``, ``mdio_oe``  out  1      pins        MDIO, the top level makes the tristate
``mdio_in``                         in   1      pin         MDIO
``phy_reset_n``                     out  1      pin         PHY reset
``flash_cs_n``, ``flash_mosi``      out  1      pins        configuration flash
``flash_miso``                      in   1      pin         configuration flash
==================================  ===  =====  ==========  ======================================

The parameters ``SPI_HALF_PERIOD`` (5), ``MDIO_HALF_PERIOD`` (10),
``FLASH_HALF_PERIOD`` (4), ``PHY_RESET_CYCLES`` (500,000),
``ETH_RESET_CYCLES`` (64), ``BRIDGE_TIMEOUT`` (1,024), ``SYNC_WORD``
(0x3E000100, left aligned), ``SYNC_BITS`` (24) and ``SYNC_GUARD_CYCLES``
(500) hold the image values.
``sda_top`` passes its own parameter ``PHY_RESET_CYCLES`` (500,000 in the
image), which testbenches set lower to keep simulations short.

Clock crossings
---------------

The bounds follow the rules of the Clock and reset plan. ``*bridge`` stands
for ``cap_a_bridge`` and ``cap_b_bridge`` (capture clock, 8 ns) and for
``engine_bridge`` (engine clock, 11.1 ns).

===========================  ===========  ===========  ==========  ============================================  =========
Signal                       From         To           Type        Synchronizer                                  Bound
===========================  ===========  ===========  ==========  ============================================  =========
bridge request               control      target       handshake   ``u_control.*bridge.request_sync``            7, 10 ns
bridge request fields        control      target       held data   ``u_control.*bridge.flight_*``                7, 10 ns
bridge answer                target       control      handshake   ``u_control.*bridge.answer_sync``             19 ns
bridge answer fields         target       control      held data   ``u_control.*bridge.target_hold_*``           19 ns
target out of reset          target       control      level       ``u_control.*bridge.alive_sync``              19 ns
status inputs                various      control      level       ``u_control.status_sync``                     19 ns
slip request                 engine       control      handshake   ``u_control.slip_crossing.request_sync``      19 ns
slip acknowledge             control      engine       handshake   ``u_control.slip_crossing.acknowledge_sync``  10 ns
slip difference              engine       control      held data   ``u_control.slip_crossing.hold``              19 ns
engine reset                 engine       control      reset       ``u_control.slip_crossing.far_reset``         20 ns
engine reset (source)        engine       control      reset       ``u_control.slip_crossing.near_reset``        20 ns
serial and flash data in     pin          control      level       ``u_control.u_spi.miso_sync``,                --
                                                                   ``u_control.u_flash.miso_sync``
MDIO data in                 pin          control      level       ``u_control.u_mdio.mdio_sync``                --
===========================  ===========  ===========  ==========  ============================================  =========

The request fields change only when a request is launched, in the same cycle
as the request, and the target takes them two of its cycles later. The answer
fields are held from the slave's answer until the request falls.
