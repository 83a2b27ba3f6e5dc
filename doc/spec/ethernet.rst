Ethernet
========

The host unit (``host``) is the Ethernet side of the register transport. It
receives frames on ``clk_eth_rx``, sends them on ``clk_eth_tx`` and hands UDP
payloads to the transport in the control domain. Three packet buffers of
2,048 bytes, one block RAM each, connect the domains.

==================  ==============  ==============  ===============================================
Buffer              Written in      Read in         Contents
==================  ==============  ==============  ===============================================
request             ``eth_rx``      control         datagrams to port 0x5DA0, for the transport
reply               ``eth_rx``      ``eth_tx``      ARP and echo replies waiting to be sent
response            control         ``eth_tx``      transport responses waiting to be sent
==================  ==============  ==============  ===============================================

A writer stores a packet at any offset past the end of the last one and then
commits it, which makes the whole packet visible to the reader at once. A
packet that is never committed takes no space. A received frame is therefore
written while it arrives and committed only after its FCS and every header
check have passed, and the transmitter starts a frame only when the whole of
it is buffered, so it never runs dry inside a frame.

RGMII
-----

``rgmii_rx`` samples ``rgmii_rxd`` and ``rgmii_rx_ctl`` with one IDDRX1F each
on ``rgmii_rxc``, which is also ``clk_eth_rx``, behind a fixed input delay
(DELAYG, ``SCLK_CENTERED``, see I/O timing). The rising-edge nibble is bits
3:0 of the byte and the falling-edge nibble bits 7:4. ``rgmii_rx_ctl`` is
RX_DV on the rising edge and RX_DV xor RX_ER on the falling edge.

``rgmii_tx`` drives ``rgmii_txd`` and ``rgmii_tx_ctl`` from ODDRX1F cells on
``clk_eth_tx``, low nibble in the first half of the cycle. ``rgmii_txc`` is an
ODDRX1F on ``clk_eth_tx90`` with D0 = 1 and D1 = 0, so the clock edges lie
2 ns after the data edges, in the middle of each nibble. Both directions rely
on the PHY settings of the Assumptions section: receive delay on in the PHY,
transmit delay off.

Receive
-------

The MAC strips the preamble and SFD, checks the FCS and passes the frame on
without its FCS. A frame is accepted when all of the following hold, and its
first failing check names the counter that it is dropped into.

====================================================================  ===================
Check, in order                                                       Counter when failed
====================================================================  ===================
FCS good, no RX_ER, 64 to 1,518 bytes with the FCS, SFD found         ETH_DROP_CRC
destination MAC ours or broadcast                                     ETH_DROP_ADDRESS
EtherType 0x0806 (ARP) or 0x0800 (IPv4)                               ETH_DROP_PROTOCOL
ARP: hardware 1, protocol 0x0800, lengths 6 and 4                     ETH_DROP_HEADER
ARP: operation 1 (request)                                            ETH_DROP_PROTOCOL
ARP: target protocol address ours                                     ETH_DROP_ADDRESS
IPv4: destination MAC ours (not broadcast)                            ETH_DROP_ADDRESS
IPv4: version 4, IHL 5, total length 20 to 1,500, within the frame    ETH_DROP_HEADER
IPv4: MF clear, fragment offset 0, header checksum good               ETH_DROP_HEADER
IPv4: destination address ours                                        ETH_DROP_ADDRESS
protocol 1 (ICMP) or 17 (UDP)                                         ETH_DROP_PROTOCOL
ICMP: type 8, code 0                                                  ETH_DROP_PROTOCOL
ICMP: at least 8 bytes, checksum good                                 ETH_DROP_HEADER
UDP: destination port 0x5DA0                                          ETH_DROP_ADDRESS
UDP: length 9 or more and within the IPv4 packet, checksum good or 0  ETH_DROP_HEADER
the packet fits the free space of its buffer                          ETH_DROP_BUSY
====================================================================  ===================

A frame that passes every check counts in ETH_RX_GOOD. The preamble may have
any number of 0x55 bytes, none included. Bytes after the end of the IPv4
packet (padding) are ignored. A packet with IPv4 options fails the IHL check,
and a UDP datagram with no payload is dropped as a header error, since the
transport has nothing to answer. A frame is decided about eight receive
cycles after its last byte, and the next frame needs at least 20 cycles of gap
and preamble, so frames are checked at line rate.

Transport side
--------------

``udp_rx_unpack`` reads the request buffer in the control domain and presents
the payload to the transport (``rx_valid`` to ``rx_src_port``). ``rx_src_ip``
and ``rx_src_port`` are valid from the first byte to the last, ``rx_last``
marks the last byte, and ``rx_error`` is never set for a buffered datagram,
because only good frames are committed. If an Ethernet reset empties the
buffer in the middle of a datagram, the datagram is closed with one extra
byte that has both ``rx_last`` and ``rx_error`` set.

When the transport takes the first byte of a datagram, the unit remembers
the sender's MAC and IP address in a table of one entry. A response whose
``tx_dst_ip`` matches the entry is sent to that MAC address, and any other
response to the broadcast address ff:ff:ff:ff:ff:ff, which every station on
the segment accepts. The transport answers one request at a time, so the
entry always holds the sender of the request being answered.

``udp_tx_pack`` takes the response stream (``tx_valid`` to ``tx_last``) into
the response buffer and commits it after its last byte, with the byte count
it has seen rather than ``tx_length``. It stops taking bytes while the buffer
is full. A response longer than 1,472 bytes, or one that meets an Ethernet
reset, is taken to its end and dropped.

Transmit
--------

The transmitter alternates between the reply and response buffers when both
hold packets. It builds the headers from the buffered addresses, sends
preamble, SFD, the frame, zero padding to 60 bytes and the FCS, and keeps at
least 12 idle cycles before the next preamble.

==========  ==============================================================================
Frame       Contents
==========  ==============================================================================
ARP reply   to the request's sender hardware address; operation 2, sender our MAC and IP,
            target the request's sender MAC and IP
echo reply  to the request's source MAC and IP; type 0, the request's identifier, sequence
            number and data, checksum adjusted for the type change
UDP         to the response's MAC (above), ``tx_dst_ip`` and ``tx_dst_port``, from port
            0x5DA0; UDP checksum 0
==========  ==============================================================================

Every IPv4 frame has version 4, IHL 5, DSCP 0, DF set, TTL 64 and an
identification that counts IPv4 frames sent since the power-on reset or the
last Ethernet reset. The source addresses are those of ETH_MAC_HI, ETH_MAC_LO
and ETH_IP.

Sizes
-----

The largest request is 1,472 bytes of payload (1,500 less the IPv4 and UDP
headers) behind 14 bytes of metadata (sender MAC, IP, port and payload
length), 1,486 bytes in all, and the largest response is the same. The
largest echo reply is 1,476 bytes of ICMP data behind 15 bytes (kind, MAC,
IP, ICMP length and the request checksum). Each fits one 2,048-byte buffer,
so a buffer holds at least one packet of any size. A request arriving while
the transport is still busy with one of 1,486 bytes finds at most 576 bytes
free and is dropped as busy if it is larger. The host sends one request at a
time, so this happens only with retries or traffic from a second host.

Registers
---------

These registers are in the global block, in the control domain. Their
addresses are proposed for the register map.

========  =================  ======  ===========  ===================================================
Address   Name               Access  Reset        Fields
========  =================  ======  ===========  ===================================================
0x400     ETH_MAC_HI         RW      0x00000200   15:0 MAC address bits 47:32
0x404     ETH_MAC_LO         RW      0x5DA00001   MAC address bits 31:0
0x408     ETH_IP             RW      0xC000020A   IPv4 address (192.0.2.10)
0x420     ETH_RX_GOOD        RO      0x00000000   frames accepted
0x424     ETH_DROP_CRC       RO      0x00000000   frames dropped for FCS, RX_ER, length or preamble
0x428     ETH_DROP_HEADER    RO      0x00000000   frames dropped for a malformed header or checksum
0x42C     ETH_DROP_ADDRESS   RO      0x00000000   frames for another MAC, IP address or UDP port
0x430     ETH_DROP_PROTOCOL  RO      0x00000000   frames of another EtherType, protocol or operation
0x434     ETH_DROP_BUSY      RO      0x00000000   frames dropped because their buffer was full
0x438     ETH_TX_FRAMES      RO      0x00000000   frames sent
========  =================  ======  ===========  ===================================================

A new address takes effect for frames that start after its write has crossed
into the Ethernet domains, a few cycles later. The counters are cleared by the
control reset only and wrap at 2^32. The counts are kept in distributed memory
in the control domain. Every control cycle one count adds the change of its
Gray-crossed 4-bit source count since its last turn, the count that the bus
reads in that cycle or else the next in turn, so a read returns every frame
that has crossed.

Resets
------

An Ethernet reset (``rst_eth_rx`` and ``rst_eth_tx``, 64 control cycles from
RESET_PULSE bit 3) empties all three buffers, so a frame in flight in either
direction is lost, and a frame cut short on the wire fails its FCS at the
receiver. The transport gets one ``transport_reset`` pulse when the Ethernet
reset is asserted. A request that starts on the wire in the first cycle after
the reset is received normally. A control reset also empties the three buffers
and resets the unpacker, packer and transport. The address registers return to
their reset values with it.

Ports
-----

================================  ===  =====  =======  ============================================
Port                              Dir  Width  Domain   Use
================================  ===  =====  =======  ============================================
``clk_control``                   in   1               control clock
``rst_control_in``                in   1      control  control reset, region copy
``clk_eth_tx``                    in   1               transmit clock
``clk_eth_tx90``                  in   1               transmit clock, 90 degrees later
``rst_eth_tx_in``                 in   1      eth_tx   transmit reset, region copy
``rst_eth_rx_in``                 in   1      eth_rx   receive reset, region copy
``rgmii_rxc``                     in   1               receive clock from the PHY, ``clk_eth_rx``
``rgmii_rxd``                     in   4      pins     receive data
``rgmii_rx_ctl``                  in   1      pins     receive control
``rgmii_txc``                     out  1      pins     transmit clock to the PHY
``rgmii_txd``                     out  4      pins     transmit data
``rgmii_tx_ctl``                  out  1      pins     transmit control
``mac_address``                   in   48     control  ETH_MAC_HI and ETH_MAC_LO
``ip_address``                    in   32     control  ETH_IP
``transport_reset_request``       in   1      control  one cycle, RESET_PULSE bit 8
``epoch``                         out  16     control  transport epoch, for EPOCH
``count_read``                    in   1      control  read of a count in this cycle
``count_select``                  in   3      control  0 ETH_RX_GOOD to 6 ETH_TX_FRAMES, in address order
``count_value``                   out  32     control  the selected count, in the same cycle
``bus_req`` to ``bus_rdata``      out  --     control  register bus master of the transport
``bus_stop``                      in   1      control  with ``bus_ack``, issue no further word
================================  ===  =====  =======  ============================================

Clock crossings
---------------

The bounds follow the rules of the Clock and reset plan.

==========================  ==========  ==========  ==========  ====================================================  =====
Signal                      From        To          Type        Synchronizer                                          Bound
==========================  ==========  ==========  ==========  ====================================================  =====
request buffer reset        both        both        reset       ``u_host.request_fifo.wr_reset_sync``, ``rd_*``       20 ns
request commit              eth_rx      control     handshake   ``u_host.request_fifo.commit_crossing.request_sync``  19 ns
request commit ack          control     eth_rx      handshake   ``u_host.request_fifo.commit_crossing.acknowledge*``  7 ns
request commit pointer      eth_rx      control     held data   ``u_host.request_fifo.commit_crossing.hold``          19 ns
request commit resets       both        both        reset       ``u_host.request_fifo.commit_crossing.*_reset``       20 ns
request read pointer        control     eth_rx      Gray        ``u_host.request_fifo.head_sync``                     6 ns
reply buffer reset          both        both        reset       ``u_host.reply_fifo.wr_reset_sync``, ``rd_*``         20 ns
reply commit                eth_rx      eth_tx      handshake   ``u_host.reply_fifo.commit_crossing.request_sync``    7 ns
reply commit ack            eth_tx      eth_rx      handshake   ``u_host.reply_fifo.commit_crossing.acknowledge*``    7 ns
reply commit pointer        eth_rx      eth_tx      held data   ``u_host.reply_fifo.commit_crossing.hold``            7 ns
reply commit resets         both        both        reset       ``u_host.reply_fifo.commit_crossing.*_reset``         20 ns
reply read pointer          eth_tx      eth_rx      Gray        ``u_host.reply_fifo.head_sync``                       6 ns
response buffer reset       both        both        reset       ``u_host.response_fifo.wr_reset_sync``, ``rd_*``      20 ns
response commit             control     eth_tx      handshake   ``u_host.response_fifo.commit_crossing.request*``     7 ns
response commit ack         eth_tx      control     handshake   ``u_host.response_fifo.commit_crossing.acknowl*``     19 ns
response commit pointer     control     eth_tx      held data   ``u_host.response_fifo.commit_crossing.hold``         7 ns
response commit resets      both        both        reset       ``u_host.response_fifo.commit_crossing.*_reset``      20 ns
response read pointer       eth_tx      control     Gray        ``u_host.response_fifo.head_sync``                    6 ns
buffer contents             writer      reader      block RAM   ordered by the commit handshake                       --
MAC and IP address          control     eth_rx      handshake   ``u_host.rx_settings_crossing``                       7 ns
settings resets (rx)        both        both        reset       ``u_host.rx_settings_crossing.*_reset``               20 ns
MAC and IP address          control     eth_tx      handshake   ``u_host.tx_settings_crossing``                       7 ns
settings resets (tx)        both        both        reset       ``u_host.tx_settings_crossing.*_reset``               20 ns
frame counts                eth_rx      control     Gray        ``u_host.u_counters.rx_class[*].crossing``            6 ns
frame count                 eth_tx      control     Gray        ``u_host.u_counters.tx_class[0].crossing``            6 ns
Ethernet resets             eth_rx, tx  control     level       ``u_host.eth_reset_sync``                             19 ns
==========================  ==========  ==========  ==========  ====================================================  =====

The bounds of the acknowledge and of the settings handshakes are those of
their destination clock. The frame counts move by one per frame, so the 4-bit
Gray counts never fall 16 behind, and they have no reset, so an Ethernet reset
never makes them jump.
