Resets
======

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage synchronizer in that domain. Power-on reset holds every
domain until both PLLs are locked. Each domain can also be held in reset alone
with RESET_CTRL, and a capture domain is reset by its own clock-stop handling.
While a domain is in reset every port into it refuses transfers: the register
bridge to it answers with a bus error, the buffer hand-off waits, and the
readout and transport FIFOs into it hold off.

==================  ==========================================================================
Domain held         Effect
==================  ==========================================================================
capture A or B      Capture stops, loses its alignment and its time base and aborts the record
                    it was writing. The engine frees every buffer granted to that capture and
                    keeps processing full buffers. After release the channel starts records
                    again only after a resync. The other channel is unaffected.
engine              Both engines stop. Every buffer is free, both eyes, the readout stores,
                    timestamp stores, record logs and settings return to their reset values,
                    and the carried ν is cleared. Each capture aborts the record it is writing
                    and requests a buffer again after the engine leaves reset. Alignment and
                    time bases are kept.
Ethernet            The MAC drops the frames in flight in both directions. The register
                    transport is reset with it, so the epoch changes.
transport           Only the transport state changes (new epoch, session closed, cache
                    empty). A request being executed finishes its bus transfer first.
control             Resets the register bus, the serial port, MDIO, the flash port and
                    every control register, and with them the transport.
==================  ==========================================================================

The design has one engine reset, ``rst_engine``, for the engines of both
channels, so the engine row above holds for both channels at once.

End of a reset
--------------

A reset ends on an edge of the clock of the domain that it resets, and the
first cycle after it is the first cycle of that clock with the reset low. A
capture datapath leaves its reset after the gearing has been restarted, so its
first cycle is counted on the capture clock in its new CLKDIVF phase. The table
gives the outcome of a transfer that reaches a port in that cycle.

=========================  ====================  ================================================================
Port                       Reset                 Transfer in the first cycle after the reset ends
=========================  ====================  ================================================================
capture register bridge    capture datapath      A ``bus_req`` in the first control cycle ends with a bus error
                                                 and raises no ``reg_req``. The first transfer that the bridge
                                                 carries out after the end is answered normally.
engine register bridge     ``rst_engine``        as for a capture register bridge
buffer hand-off            capture link,         None can arrive. A reset of either side resets the capture end
                           ``rst_engine``        of the link or withdraws the grant in flight, and capture
                                                 requests again only after the reset-done handshake.
transport receive          transport reset       The request is received whole under the new epoch, so a
                                                 request with the old epoch gets an epoch error with E + 1
                                                 and makes no bus transfer.
transport receive          control reset         None can arrive, because the reset empties the request buffer
                                                 and its read side leaves reset two cycles later.
capture resync request     control reset         A request in flight across the reset is delivered after it,
                                                 and the resync runs.
=========================  ====================  ================================================================
