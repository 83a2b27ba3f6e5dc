Clock and reset plan
====================

The image has nine clocks in six groups, and no two of them are treated as
related. Two PLLs make the engine, Ethernet transmit and control clocks from
the 25 MHz oscillator. Each ADC's forwarded clock makes its own edge clock
and capture clock. The PHY's receive clock enters on its own pin. Every
signal that passes from one clock to another goes through one of the
synchronizer cells of ``rtl/lib`` and is listed in the crossing list below
with a bound on its routed delay.

Clocks
------

==================  =========  ============================================  ==============================
                    Clock               Frequency  Made by                                       Net at the top level
==================  =========  ============================================  ==============================
``clk_ref``         25 MHz     board oscillator on the bank 0 PLL input      ``clk_ref``
``eclk_a/b``        250 MHz    ECLKSYNCB on the forwarded clock pin          inside each capture
``cap_a/b``         125 MHz    CLKDIVF, edge clock divided by 2              ``cap_a``, ``cap_b``
``clk_engine``      90 MHz     engine PLL, CLKOP                             ``clk_engine``
``clk_eth_tx``      125 MHz    Ethernet PLL, CLKOP                           ``clk_eth_tx``
``clk_eth_tx90``    125 MHz    Ethernet PLL, CLKOS, 2 ns after CLKOP         ``clk_eth_tx90``
``clk_eth_rx``      125 MHz    PHY ``rgmii_rxc`` pin                         ``clk_eth_rx``
``clk_control``     50 MHz     Ethernet PLL, CLKOS2                          ``clk_control``
==================  =========  ============================================  ==============================

Both PLLs feed back from CLKOP. The engine PLL settings are those that
``ecppll -i 25 -o 90`` gives. For the Ethernet PLL ``ecppll`` chooses a
625 MHz VCO, which cannot make 50 MHz (it offers 52.08 MHz), so the settings
were derived by hand around a 500 MHz VCO, inside the 400 to 800 MHz range.

==========  ========  =========  =========  ======  ======  ======================
PLL         CLKI_DIV  CLKFB_DIV  Output     DIV     CPHASE  Result
==========  ========  =========  =========  ======  ======  ======================
engine      5         18         CLKOP      7       3       25 / 5 x 18 = 90 MHz
Ethernet    1         5          CLKOP      4       1       25 x 5 = 125 MHz
Ethernet                         CLKOS      4       2       125 MHz, 90 degrees
Ethernet                         CLKOS2     10      1       500 / 10 = 50 MHz
==========  ========  =========  =========  ======  ======  ======================

The engine VCO runs at 90 x 7 = 630 MHz and the Ethernet VCO at 125 x 4 =
500 MHz. A CPHASE step is one VCO period, so the one step between CLKOP and
CLKOS of the Ethernet PLL is 2 ns, a quarter of the 8 ns period.

The capture clocks have the frequency of the sampling synthesizer, but each
start of a CLKDIVF can move one by half a period against the other. Only the
IDDRX2F cells use the edge clocks.

Resets
------

Every reset is active high, asserted asynchronously and released by a
two-stage ``reset_sync`` in the clock that it resets, so it is released on an
edge of that clock and only while that clock runs. It reaches its registers
through two registered copies, one per region and one per unit (Reset tree, in
the Resets section), so every unit leaves reset two edges after its
synchronizer.

=====================  ==============  =====================================================  ==================================================
Reset                  Clock           Asserted by                                            Resets
=====================  ==============  =====================================================  ==================================================
power-on               ``clk_ref``     configuration, either PLL out of lock                  every other reset
``rst_control``        control         power-on                                               register bus, serial port, MDIO, flash, transport
``rst_engine``         engine          power-on, RESET_CTRL bit 2                             both engines, both ownership tables and links
``rst_engine_power``   engine          power-on                                               both clock monitors and gearing sequencers
``rst_eth_tx``         Ethernet tx     power-on, RESET_PULSE bit 3 (64 control cycles)        MAC transmit
``rst_eth_rx``         Ethernet rx     power-on, RESET_PULSE bit 3 (64 control cycles)        MAC receive
``rst_cap_a/b``        capture         power-on, RESET_CTRL bit 0 or 1                        capture settings and the clock-stop status bit
capture datapath       capture         ``rst_cap_a/b``, clock-stop hold                       alignment, time base, records, counters
capture link           capture         capture datapath reset, ``rst_engine``                 capture side of the buffer handshakes
=====================  ==============  =====================================================  ==================================================

Power-on reset is released once both PLL lock outputs, synchronized into the
reference clock, have been high for 1,024 reference cycles (41 us). A drop of
either lock asserts it again. Its registers start from their configuration
values, because no reset exists before it.

The gearing sequencer and the clock monitor of each channel are reset only
at power-on. A reset of the engine domain alone therefore leaves both
captures running, aligned and with their time bases, as the Resets section
requires. The capture datapath reset is also released only after the gearing
has been restarted, so a capture comes out of every datapath reset with a
fresh CLKDIVF phase.

The settings registers of a capture (CAP_CTRL, RECORD_BLOCKS,
RECORD_INTERVAL, TRIGGER_CTRL) and the clock-stopped bit of ALIGN_STATUS are
reset only by ``rst_cap_a/b``, so a clock stop does not lose the host's
settings. The record number, the counters RECORDS_STARTED to RECORDS_INVALID
and SKIP_HOLDOFF to TRIGGER_NOT_SENT, TRIGGER_TIME, the holdoff, the
alignment and the time base are reset by the datapath reset.

Gearing start
-------------

The buffer owner drives ECLKSYNCB STOP and the RST of CLKDIVF and of the
sixteen IDDRX2F cells from the engine domain. While a capture is held, RST
and STOP are low, so the divider runs and the capture clock can be measured.
When the clock has been in range for one monitor window, the sequence below
runs, each step lasting 16 engine cycles (178 ns).

====  =====  =====  ====================================================================
Step  RST    STOP   Purpose
====  =====  =====  ====================================================================
1     1      0      divider and IDDRX2F cells in reset while the edge clock still runs
2     1      1      edge clock stopped
3     0      1      reset released with the edge clock stopped
4     0      0      edge clock restarted, so every divider and IDDRX2F starts on one edge
====  =====  =====  ====================================================================

After step 4 the hold ends, the datapath synchronizer releases two capture
cycles later and the datapath itself two cycles after that, through its reset
tree. The capture clock stops during steps 1 to 3, so the clock
monitor ignores the count until the sequence has ended. A serial-port write
to the ADC during the sequence returns the channel to the held state.

Clock stop and recovery
-----------------------

Each capture runs a 3-bit counter of its cycles, reset only by
``rst_cap_a/b``, which crosses to the engine domain as a Gray count. The
engine compares each synchronized value with the one before, and an equal
pair is a stop. At 125 MHz the count advances at least once in every
11.1 ns engine cycle, by one or two. A serial-port write to the ADC
(``adc_write_stop``) counts as a stop whatever the count shows.

On a stop the capture datapath is held in reset. The record being written is
marked invalid. The detection lags the stop by up to five engine cycles, so
a full buffer is offered to the engine only 32 engine cycles after it was
handed back, and a stop seen in that time marks it invalid too. The held capture is released after a monitor window of 900
engine cycles (10 us) in which the count advanced 1,246 to 1,254 times and
no stop was seen, followed by the gearing sequence. A stop during the window
starts it again. The release therefore follows the return of the clock by
10 to 20 us plus 0.7 us for the sequence.

The window, the expected count and its tolerance are the parameters
``MONITOR_WINDOW``, ``MONITOR_EXPECTED`` and ``MONITOR_TOLERANCE`` of
``buffer_owner``, 900, 1,250 and 4 in the image.

Buffer hand-off
---------------

The ownership table lives in the engine domain. The capture side of the
buffer owner is clocked by the capture clock and exchanges three kinds of
notice with the table through one four-phase handshake: a request for a
buffer, the start of a record (its number, start time and length) and the
end of a record (with its flags). Grants return through a second four-phase
handshake. A record is announced when its start word enters the 32-word
delay, so the table knows of it before the first word is written, and a stop
at any later time finds it.

The reset-done handshake uses two levels, ``reclaim_done`` from the engine
and ``alive`` from the capture side, each synchronized by two stages. The
copy of ``reclaim_done`` in the capture domain resets to 1, so only a low
that the engine really drives counts.

1. A reset of either side drops ``alive`` at once (the capture link reset
   includes the engine reset), and a reset of the engine drops
   ``reclaim_done``. The engine drops ``reclaim_done`` when it sees ``alive``
   low.
2. The capture side, out of reset, raises ``alive`` once it sees
   ``reclaim_done`` low.
3. The engine, seeing ``alive`` high, frees every buffer granted to capture
   and hands over the record being written as aborted, withdraws a grant in
   flight and then raises ``reclaim_done``. Notices sent before the reset
   have arrived by then, because ``alive`` rose only after the capture side
   had left its reset.
4. The capture side requests again once it sees ``reclaim_done`` high.

Each level changes only after the other side has seen the previous change,
so no reset, however short, is missed, and no step waits on a change that has
already gone by.

Synchronizer cells
------------------

Every crossing uses one of these cells. ``STAGES`` is 2 everywhere. In the
rules below "source" and "destination" are the two clocks of the cell.

==================  =================================================================================
Cell                Rules
==================  =================================================================================
``reset_sync``      Asserts at once and releases on the second edge of its clock after the input falls.
``sync_bits``       A level, or several bits that never change together. Output two edges later.
``sync_event``      A request held until acknowledged, so events are merged while one is in flight and
                    none is ever made up. An event in flight when the destination resets is delivered
                    again after the reset. Events wait while the destination is in reset.
``sync_handshake``  Four-phase, with data held in a source register that has no reset. The source is not
                    ready while the destination is in reset. A destination reset delivers an offered
                    transfer again after it. A source reset withdraws a transfer, which the destination
                    can still take in the two cycles before it sees the withdrawal. One transfer takes
                    about two cycles of each clock each way.
``sync_gray``       A counter that moves by at most one step per source cycle, registered as Gray code in
                    the source clock. A jump is seen as one arbitrary value for one destination cycle.
==================  =================================================================================

Crossing bounds
---------------

The bound of a crossing is the largest routed delay from the source register
to the first register of the synchronizer, or from a held-data register to
each register that takes the data.

* A level or a request into a two-stage synchronizer has a bound of one
  destination period less 1 ns. Its value is then never more than one cycle
  old when the first stage samples it.
* A Gray count has a bound of 6 ns, which keeps the skew between its bits
  under the 8 ns source period less setup and clock skew, so a sample is
  always a value that the count held.
* Held data of a handshake has a bound of one destination period less 1 ns.
  The data is stable from one source cycle before the request rises, and the
  destination takes it at least two destination cycles after that.
* An asynchronous reset into a ``reset_sync`` has a bound of 20 ns. Only its
  release is timed by the synchronizer, and 20 ns keeps the assertion within
  two cycles of the fastest clock.
* The gearing controls have a bound of 100 ns, well inside one 178 ns step of
  the sequence.

Crossing list
-------------

Instances are given from the top level, with ``*`` standing for one level of
the hierarchy (the channel or the unit instance).

=======================  =============  =============  ==========  ==============================================================================  =====
Signal                   From           To             Type        Synchronizer                                                                    Bound
=======================  =============  =============  ==========  ==============================================================================  =====
PLL lock                 PLL            ref            level       ``*.lock_sync``                                                                 39 ns
power-on, RESET_CTRL     ref, ctrl      each domain    reset       ``*.control_reset`` ``*.engine_reset`` ``*.engine_power_reset``                 20 ns
power-on, RESET_CTRL     ref, ctrl      each domain    reset       ``*.eth_tx_reset`` ``*.eth_rx_reset`` ``*.cap_a_reset`` ``*.cap_b_reset``       20 ns
clock-stop hold          engine         capture        reset       ``*.*.datapath_reset`` ``*.*.link_reset``                                       20 ns
engine reset             engine         capture        reset       ``*.*.notice_channel.far_reset``                                                20 ns
capture notice reset     capture        engine         reset       ``*.*.notice_channel.near_reset``                                               20 ns
capture link reset       capture        engine         reset       ``*.*.grant_channel.far_reset``                                                 20 ns
engine link reset        engine         capture        reset       ``*.*.grant_channel.near_reset``                                                20 ns
capture datapath reset   capture        control        reset       ``*.*.arm_sync.far_reset``                                                      20 ns
control reset            control        capture        reset       ``*.*.resync_sync.far_reset``                                                   20 ns
power-on reset           engine         control        reset       ``*.*.write_sync.far_reset``                                                    20 ns
reclaim_done             engine         capture        level       ``*.*.reclaim_sync``                                                            7 ns
alive                    capture        engine         level       ``*.*.alive_sync``                                                              10 ns
notice request           capture        engine         handshake   ``*.*.notice_channel.request_sync``                                             10 ns
notice acknowledge       engine         capture        handshake   ``*.*.notice_channel.acknowledge_sync``                                         7 ns
notice data              capture        engine         held data   ``*.*.notice_channel.hold``                                                     10 ns
grant request            engine         capture        handshake   ``*.*.grant_channel.request_sync``                                              7 ns
grant acknowledge        capture        engine         handshake   ``*.*.grant_channel.acknowledge_sync``                                          10 ns
grant buffer             engine         capture        held data   ``*.*.grant_channel.hold``                                                      7 ns
capture cycle count      capture        engine         Gray        ``*.*.cycle_sync.gray_sync``                                                    6 ns
ADC serial write         control        engine         event       ``*.*.write_sync.request_sync``                                                 10 ns
ADC serial write ack     engine         control        event       ``*.*.write_sync.acknowledge_sync``                                             19 ns
alignment arm            control        capture        event       ``*.*.arm_sync.request_sync``                                                   7 ns
alignment arm ack        capture        control        event       ``*.*.arm_sync.acknowledge_sync``                                               19 ns
resync request           capture        control        event       ``*.*.resync_sync.request_sync``                                                19 ns
resync request ack       control        capture        event       ``*.*.resync_sync.acknowledge_sync``                                            7 ns
gearing RST, STOP        engine         eclk, cap      sequenced   ``*.*.edge_sync`` ``*.*.divider`` ``*.*.lane*``                                     100 ns
word count A             cap_a          engine         Gray        ``*.count_a_sync.gray_sync``                                                    6 ns
word count B             cap_b          engine         Gray        ``*.count_b_sync.gray_sync``                                                    6 ns
synchronized A, B        cap_a, cap_b   engine         level       ``*.synchronized_sync``                                                         10 ns
trigger request          cap_a, cap_b   cap_b, cap_a   handshake   ``u_trigger_to_*.request_sync``                                                 7 ns
trigger acknowledge      cap_b, cap_a   cap_a, cap_b   handshake   ``u_trigger_to_*.acknowledge_sync``                                             7 ns
trigger time             cap_a, cap_b   cap_b, cap_a   held data   ``u_trigger_to_*.hold``                                                         7 ns
receiving capture reset  cap_b, cap_a   cap_a, cap_b   reset       ``u_trigger_to_*.far_reset``                                                    20 ns
sending capture reset    cap_a, cap_b   cap_b, cap_a   reset       ``u_trigger_to_*.near_reset``                                                   20 ns
=======================  =============  =============  ==========  ==============================================================================  =====

The trigger times cross between the two capture clocks in both directions,
through ``u_trigger_to_a`` and ``u_trigger_to_b`` of the top level, each
reset on its two sides by the datapath resets of the sending and receiving
captures. The register bridges to the capture and engine domains, the STATUS
and RESET_CTRL bits and the Ethernet packet buffers belong to the control and
host units and are listed with them.

Capture ports
-------------

``capture`` (one per channel) works in its own capture clock, which it makes
and drives out on ``clk``. Ports in another domain are marked.

========================  ===  =====  =======  ==========================================================
Port                      Dir  Width  Domain   Use
========================  ===  =====  =======  ==========================================================
``adc_dclk``              in   1      pin      forwarded clock, true side of the pair
``adc_data``              in   16     pin      data pairs, true sides, 7:0 even bus, 15:8 odd bus
``eclk_stop``             in   1      engine   ECLKSYNCB STOP, from the buffer owner
``divider_reset``         in   1      engine   CLKDIVF and IDDRX2F RST, from the buffer owner
``clk``                   out  1      capture  capture clock, 125 MHz
``rst_in``                in   1      capture  region copy of ``rst_cap_a/b``
``rst_datapath_in``       in   1      capture  region copy of the datapath reset from the buffer owner
``link_up``               in   1      capture  the reset-done handshake is complete
``notice_valid``          out  1      capture  a notice is offered to the buffer owner
``notice_ready``          in   1      capture  the buffer owner takes the notice
``notice_kind`` ..        out         capture  notice contents, see below
``grant_valid``           in   1      capture  one cycle: ``grant_buffer`` is granted
``grant_buffer``          in   1      capture  the granted buffer
``wr_en`` ..              out         capture  record buffer write port of the Units section
``word_count``            out  8      capture  time base bits 10:3, for the comparison
``channel_synchronized``  out  1      capture  the channel is synchronized
``trigger_out_valid``     out  1      capture  one cycle: an accepted own start for the other channel
``trigger_out_ready``     in   1      capture  the other channel can take a time (``src_ready``)
``trigger_out_time``      out  48     capture  the start S, valid with ``trigger_out_valid``
``trigger_in_valid``      in   1      capture  one cycle: a received time, two or more cycles apart
``trigger_in_time``       in   48     capture  the received time T, valid with ``trigger_in_valid``
``clk_control``           in   1      control  control clock
``rst_control_in``        in   1      control  region copy of the control reset
``align_arm``             in   1      control  one cycle: arm alignment (RESYNC or an automatic resync)
``resync_request``        out  1      control  one cycle: the channel asks for a resync after recovery
``reg_req`` ..                        capture  register slave, CAP_CTRL to TRIGGER_NOT_SENT
========================  ===  =====  =======  ==========================================================

The notice carries ``notice_kind`` (0 request, 1 start, 2 end),
``notice_buffer``, ``notice_record[31:0]``, ``notice_start_time[47:0]``,
``notice_flags[4:0]`` and ``notice_blocks[11:0]``, with the flag bits of the
full-buffer descriptor. The register slave decodes bits 11:0 of
``reg_addr[31:0]``, the offset in the channel block, because the bridge
routes by the upper bits. An offset not in the register map ends with
``reg_err``. The slave registers the request first and carries it out in the
next cycle, the effect cycle, in which writes load, reads sample their word
and the read side effects happen. It raises ``reg_ack`` one cycle after the
effect cycle, three cycles after ``reg_req``, with ``reg_err`` and no effect
if the datapath is in reset in the cycle of ``reg_req`` or in the effect
cycle. Reads of ALIGN_STATUS clear its bit 8, unless a clock stop meets them, because
a stop sets bit 8 again on the first capture edge of its datapath reset. Reads of TIMEBASE_LO and
TRIGGER_TIME_LO latch TIMEBASE_HI and TRIGGER_TIME_HI, in the effect cycle
of the read, so the latched high half belongs to the low half read.

``capture`` has the parameter ``RECORD_INTERVAL_MIN``, the trigger holdoff in
blocks and the lowest value of RECORD_INTERVAL. It is 5,000 in the image.
Testbenches set it lower to keep simulations short, and it must be at least
64, because a start is decided where a word enters the 32-word delay and only
one start may be in the delay at a time.

``buffer_owner`` (one per channel) has the engine ports of the Units section
and these.

=========================  ===  =====  =======  ====================================================
Port                       Dir  Width  Domain   Use
=========================  ===  =====  =======  ====================================================
``clk``, ``rst_in``        in   1      engine   engine clock, region copy of ``rst_engine``
``rst_power_in``           in   1      engine   region copy of ``rst_engine_power``, for the monitor and
                                                sequencer
``slip``                   in   1      engine   one cycle: flag the record being written as slipped
``capture_held``           out  1      engine   the capture datapath is held after a stop
``eclk_stop``              out  1      engine   to ``capture``
``divider_reset``          out  1      engine   to ``capture``
``clk_control``            in   1      control  control clock
``rst_control_in``         in   1      control  region copy of the control reset
``adc_write_stop``         in   1      control  one cycle: a serial-port write to this ADC
``cap_clk``                in   1      capture  capture clock
``cap_rst_in``             in   1      capture  region copy of ``rst_cap_a/b``
``cap_rst_datapath``       out  1      capture  datapath synchronizer, to the channel's region copy
``cap_link_up``            out  1      capture  to ``capture`` ``link_up``
``cap_notice_ready``       out  1      capture  to ``capture`` ``notice_ready``
``cap_notice_*``           in          capture  the other notice ports of ``capture``
``cap_grant_*``            out         capture  to ``capture`` ``grant_*``
=========================  ===  =====  =======  ====================================================

``timebase_compare`` takes ``clk`` and ``rst_in`` of the engine domain and, per
channel, ``cap_x_clk``, ``cap_x_rst_in`` (the datapath reset),
``cap_x_word_count`` and ``cap_x_synchronized``. It drives ``slip`` (sticky
until ``slip_clear``), ``slip_record`` (one cycle per engine cycle with a
difference outside the learned range, to the ``slip`` input of both owners),
``difference`` (count A less count B) and ``synchronized_a/b``, all in the
engine domain. It learns the range over 1,024 cycles that begin 16 cycles
after both channels are seen synchronized, so that the jump of the time base
at the alignment has passed. A difference outside the range becomes a slip
only if both channels are still synchronized 16 cycles later. A clock stop
freezes one count for the few cycles before the stop handling clears that
channel's synchronized state, and it must not also be reported as a slip.
One sample outside is enough to start the wait, because after a slip of one
word the spread can leave the range in only a few of its samples. A slip
also marks a full buffer that is still being kept back, as a stop does.

``clocks_resets`` takes ``clk_ref``, both capture clocks, ``clk_eth_rx`` and
``reset_hold[3:0]`` (RESET_CTRL bits 2:0 and the Ethernet reset pulse, control
domain). It drives the clocks ``clk_engine``, ``clk_eth_tx``, ``clk_eth_tx90``
and ``clk_control``, the lock levels ``engine_locked`` and ``eth_locked``
(asynchronous), and the resets of the table above.

Simulation models
-----------------

``rtl/sim`` holds behavioural models of DELAYG, IDDRX2F, ECLKSYNCB, CLKDIVF,
EHXPLLL, IDDRX1F, ODDRX1F, USRMCLK, MULT18X18D and DP16KD for simulation only.
The RTL never instantiates DP16KD, but the synthesized netlist does, and the
yosys cell library declares it only as an empty black box. DELAYG passes its
input through with no delay, because the clock models have no insertion delay
for its taps to match. CLKDIVF leaves reset in a random
one of its two phases. EHXPLLL measures its input and locks after 64 input
periods within 1 %. MULT18X18D models the combinational mode that synthesis
produces and the input, pipeline and output registers with their clock, enable
and reset selects. A synchronous reset is taken to clear its register whatever
the enable (an assumption, because the design ties every enable high). DP16KD
models the block RAM as synthesis configures it: equal widths of 4, 9, 18 or 36
bits on both ports, no output register, chip selects decoded as 0b000, writes on
port A only. The address takes ADA13 down to the bit that the width needs. A
9-bit word is one half of an 18-bit word and a 4-bit word one quarter, the
quarters skipping the ninth bits. An 18-bit port has byte enables on ADA1:0 and
a 36-bit port on ADA3:0 (DIA holds bits 17:0 and DIB bits 35:18, DOA and DOB
likewise for the read on port B). INITVAL loads 18-bit words from every 20 bits,
the layout of the reciprocal table that synthesis writes, and is modelled for
18-bit ports only. A read on port B of the word that port A writes on the same
edge is taken to return the old word (an assumption). The output resets and the
global reset are not modelled. Each model stops the simulation on a setting that
it does not model. The models carry no timescale, so the testbench must give one
with 1 ps precision or finer (Verilator ``--timescale 1ns/1ps``, or a
```timescale`` ahead of the sources in Icarus). Icarus reads the yosys ECP5 cell
library for a netlist simulation only with ``-DNO_INCLUDES`` and the library
folder on the include path. The netlist build of the testbench reads
``common_sim.vh`` and ``ccu2c_sim.vh`` of that library in place of
``cells_sim.v``, whose DP16KD would clash with the model.
