Host interface
==============

Ethernet
--------

The MAC runs RGMII at 1000 Mb/s, full duplex, with CRC checking and generation,
ARP replies, IPv4 without fragments, ICMP echo replies and UDP. The device
address is 192.0.2.10 with the MAC address 02:00:5D:A0:00:01 unless changed over
the transport. Frames with a bad CRC, a bad IPv4 header checksum, an unknown
protocol or another destination are dropped and counted. Every register
transport request and response is one UDP datagram to or from port 0x5DA0.

Register transport
------------------

The transport carries one request at a time. Each request has a 16-bit sequence
number and the 16-bit session epoch that the host believes current. The device
keeps the epoch E, the open flag, the number X of the last executed request and
a replay cache holding the whole last response.

* After power-on and after every transport reset, E takes a new value, the
  session is closed and the cache is empty. E starts after power-on from a
  free-running count and is incremented by every transport reset.
* A request whose epoch differs from E is answered with an epoch error that
  carries E and is not executed. This applies to session-open too.
* While the session is closed every request except session-open is answered
  with a not-open error.
* A session-open whose epoch is E is executed: E is incremented, X is set to
  its sequence number and the session is open. Its response carries the new E.
* In an open session a request with sequence number X + 1 (modulo 2^16) is
  executed, its response replaces the cache, and X advances. A request with
  number X is answered from the cache, without executing anything again. Any
  other number gets a sequence error carrying E and X.

A stale retry is therefore never executed, because a late request carries an
old epoch or an old number. Error responses are not cached. The cache is
matched on the epoch and the number alone, so any request that carries X gets
the response of X, whatever its opcode and address. A request that
resets the transport (RESET_PULSE bit 8, or bit 3 with the Ethernet domains) is
dropped with the reset and gets no response. Its words up to that write are
carried out and the words after it are not, and the next request gets an epoch
error carrying the new E.

The rules hold for a host that numbers its requests consecutively across
sessions, accepts a response only when its opcode and sequence number match the
request outstanding, and opens a new session after an epoch or not-open error.
They also rely on two lifetime limits of the network: a copy of a request must
not arrive after 65,534 newer requests, and a message must not arrive after
65,535 epoch changes. At one request every 39 control cycles either limit takes
at least 51 ms to reach.

Frame format
------------

All fields are big-endian. A request is a 16-byte header followed, for a write,
by ``count`` data words.

======  =====  ====================================================================
Offset  Bytes  Field
======  =====  ====================================================================
0       2      magic 0x5DA1
2       1      version 1
3       1      opcode: 1 session-open, 2 read, 3 write, 4 read repeated (same
               address ``count`` times, for FIFO-like registers), 5 status
4       2      epoch
6       2      sequence number
8       2      count of 32-bit words, 0 to 360
10      2      0
12      4      first byte address (word aligned)
16      4n     write data
======  =====  ====================================================================

The response has the same header with opcode | 0x80, the device's epoch, the
request's sequence number, a 16-bit status in bytes 10 to 11 and, for a read,
``count`` data words (at most 1,440 bytes). For status 1 bytes 12 to 15 hold the
index of the failing word, and for status 3 bytes 12 to 13 hold X. A request
stops at its first bus error, a write as well as a read, so the words after the
failing one are not carried out.

======  ==================================================
Status  Meaning
======  ==================================================
0       done
1       bus error (words before the failing one were done)
2       epoch error
3       sequence error
4       session not open
5       malformed request
======  ==================================================

Register bus
------------

The register bus is in the control domain, with 32-bit byte addresses and 32-bit
data. A transfer is a one-cycle ``bus_req`` with ``bus_we``, ``bus_addr`` and
``bus_wdata``, answered later by a one-cycle ``bus_ack`` with ``bus_err`` and
``bus_rdata``. One transfer is outstanding at a time. Registers in the engine and
capture domains are reached through bridges that answer with a bus error when
the target domain is in reset, and after 1,024 control cycles without an answer.
