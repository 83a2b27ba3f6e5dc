Units and their interfaces
==========================

The RTL hierarchy is below. Every unit in the engine domain is clocked by
``clk`` (``clk_engine``). It takes the region's copy of the engine reset on
``rst_in`` and resets its registers from its own copy ``rst`` (active high),
which changes only on clock edges and which the registers take as an
asynchronous reset (Reset tree, in the Resets section).

::

    sda_top                      rtl/top/sda_top.sv
      clocks_resets              rtl/top/clocks_resets.sv       PLLs, reset sequencer
      channel (A, B)             rtl/channel/channel.sv
        capture                  rtl/capture/capture.sv          capture domain
        record_buffers           rtl/capture/record_buffers.sv   write cap, read engine
        buffer_owner             rtl/capture/buffer_owner.sv     engine domain, stop detection
        engine                   rtl/engine/engine.sv            record control, settings, log, exposures
          mask_sets              rtl/engine/mask_sets.sv         staging, pending and current masks
          engine_front           rtl/engine/engine_front.sv      reader, edge finder, loop
          engine_back            rtl/engine/engine_back.sv       resampler, FFE, DFE, eyes, store
            mask_check           rtl/engine/mask_check.sv        mask compares, slot counters
            mask_counts          rtl/engine/mask_counts.sv       count banks, write-back, clears
            mask_store           rtl/engine/mask_store.sv        queue and failing-UI store
      timebase_compare           rtl/channel/timebase_compare.sv
      host                       rtl/host/host.sv                MAC, IPv4, UDP, transport
      control                    rtl/control/control.sv          registers, bridges, SPI, MDIO, flash

Engine front
------------

``engine_front`` reads the record from the buffer, finds the crossings, runs the
loop and emits the UI stream in order. Widths follow the formats of the Engine
section. Every two-lane port is a packed array ``[1:0][W-1:0]`` with lane 0 the
earlier UI, written below as ``name [2]``.

::

    input  logic               start            // one cycle, settings stable until done
    input  logic [11:0]        record_blocks    // L / 8
    input  logic [23:0]        ui_period        // T, u8.16
    input  logic [16:0]        kp
    input  logic [16:0]        ki_mant
    input  logic [3:0]         ki_exp
    input  logic [15:0]        nu_limit
    input  logic signed [7:0]  edge_threshold
    input  logic [6:0]         edge_hysteresis
    input  logic signed [35:0] nu_start
    output logic               done             // one cycle, after the last UI left
    output logic signed [35:0] nu_end
    output logic               nu_limited, locked
    output logic [15:0]        ui_processed, crossing_count, extra_crossings, wide_errors
    output logic [31:0]        tau_last
    // record buffer read port, data two cycles after rd_en
    output logic               rd_en
    output logic [11:0]        rd_addr
    input  logic [63:0]        rd_data
    // every block of the record, in order, to the back
    output logic               block_valid
    input  logic               block_ready
    output logic [63:0]        block_data
    output logic [11:0]        block_index
    // emitted UIs, lane 0 earlier; lane 1 valid only with lane 0
    output logic [1:0]         ui_valid
    input  logic               ui_ready
    output logic [31:0]        ui_tau   [2]
    output logic [15:0]        ui_index [2]
    output logic               ui_last          // with the last UI of the record
    // crossings of processed UIs, for timestamps, lane 0 earlier
    output logic [1:0]         cross_valid
    output logic [22:0]        cross_time [2]
    output logic               cross_rising [2]
    output logic signed [17:0] cross_error [2]  // e(k)

``ui_last`` is also raised, with ``ui_valid = 0``, for a record that emits no UI.
``rd_en`` is high in every cycle of a record, and the front takes the data of
its own requests only. The front settings must hold from ``start`` until
``done``, because the front's record constants follow them in every cycle.

Every port between the units, and between the units and the record control of
``engine``, starts and ends at a flip-flop. The front drives ``block_valid``,
``block_data``, ``block_index`` and the UI stream from registers loaded straight
from its queues, and the back takes both streams into skid buffers whose ready
is the empty flag of a spare word. A ready may therefore stay high for the one
transfer that the spare word takes after the receiver has stalled.

Engine back
-----------

``engine_back`` keeps a window of recent blocks, forms the four instants of each
UI, resamples, equalizes, slices and bins, and runs the sweep and the readout
store. After ``start`` it takes blocks from block 0 on and finishes the record
with ``ui_last``; blocks that arrive after that are taken and dropped. The
block store holds 512 blocks. At most 64 of them lie past the three-block
window, so the front must offer every UI before it has sent more than 60 blocks
past the block that holds the first tap of the UI, or of the largest τ of the
stream before it if that is later. The front stays within about 40 blocks at
the lowest supported rate.

The blocks behind the window stay in the store, and the window moves back when
a UI has an instant before it (see Engine, Instants). A move back of d blocks
costs about 8 + d cycles, because the window then walks forward again one block
a cycle. A block is overwritten only once it lies more than 163 blocks before
the first-lane instant of the latest retired UI. That instant lies at most one
UI period (32 blocks) after the retired UI's start τs, which is at most the
largest τ of the stream, and every later UI starts at most 128 blocks before
the block of that τ, so with the first tap and the roundings it needs no
overwritten block. The kept blocks hold
the front back only once it has sent about 350 blocks past the first-lane block
of the latest retired UI. One update moves τ forward by less than 513 samples
(64 blocks), and the pending UIs lie within a few updates of the retired one,
so a stream of the loop never gets there. A UI stream that jumps forward by
about 2,800 samples at once would hold the front back for good. After an engine
reset the back clears both eyes and the readout store in 4,096 cycles, during
which ``ui_ready`` and ``block_ready`` are low and a chunk request waits.

::

    input  logic               start            // one cycle, settings stable until done
    input  logic [23:0]        ui_period
    input  logic [5:0]         record_m         // record number mod 64
    input  logic [5:0]         decision_phase
    input  logic signed [15:0] ffe_pre, ffe_main, ffe_post, dfe1, dfe2, slicer
    input  logic signed [15:0] amplitude_offset
    input  logic [3:0]         amplitude_shift
    input  logic [15:0]        settle
    input  logic               bin_enable       // the record is binned
    output logic               done             // one cycle, after the last UI is binned
    input  logic               block_valid ... block_index      // from the front
    input  logic [1:0]         ui_valid ... ui_last             // from the front
    output logic               ui_ready, block_ready
    // decisions of emitted UIs, lane 0 earlier
    output logic [1:0]         decision_valid
    output logic [1:0]         decision
    // sweep, one chunk at a time, only between records
    input  logic               chunk_start
    input  logic [4:0]         chunk
    output logic               chunk_done
    output logic               chunk_saturated
    // readout store, host side, data two cycles after store_rd_en
    input  logic               store_rd_en
    input  logic [13:0]        store_rd_addr
    output logic [18:0]        store_rd_data
    // snapshot writes, one record word per cycle, while snapshot_enable
    input  logic               snapshot_enable
    output logic               eye_saturated [2]
    // mask test, record constants held from nine cycles after START until done
    input  logic               mask_checked     // the record is checked
    input  logic [27:0]        mask_limits [4]  // {B, A, L, U} of instants 0 to 2 and the decision instant
    input  logic [31:0]        mask_record      // record number, for the record marker
    input  logic [47:0]        mask_start       // record start time, for the start and group markers
    input  logic               mask_bank        // count and store bank of the open exposure
    input  logic               mask_open        // one cycle: a new exposure opens on the other banks
    input  logic               mask_release     // one cycle: clear the count bank not open
    output logic [15:0]        mask_uis, mask_failing, mask_stored, mask_not_stored  // of the record, at done
    output logic               mask_saturated   // a hit count of the record reached 0xFFFFFFFF
    output logic               mask_storing     // the open exposure still stores
    output logic [9:0]         mask_entries     // store entries written in the open bank
    output logic               mask_cleared     // one cycle: a bank clear has ended
    // count memory, host side, answered with mask_count_valid after any write-back
    input  logic               mask_count_read
    input  logic [8:0]         mask_count_address   // 256 b + 4 q + r
    output logic               mask_count_valid
    output logic [31:0]        mask_count_data
    // failing-UI store, host side, data five cycles after the address
    input  logic [9:0]         mask_store_address   // 512 b + entry, b the frozen bank
    output logic [35:0]        mask_store_data

Mask unit
---------

The mask sets sit in the record control, in one EBR per channel
(``mask_sets``): the staging set at words 0 to 63 and the two sets behind it
at 64 to 127 and 128 to 191, 28 bits a word. The engine reset starts a clear
that writes the reset mask into the 64 staging words, one a cycle, and marks
both sets empty, and an empty set reads as the reset mask. COMMIT copies the
staging set into the pending set, each word written in the cycle after its
read, into the set that was pending at the COMMIT. While a clear or a copy
runs, host accesses to the staging mask and a further COMMIT wait, so the
staging set cannot change during a copy, and from the cycle after the COMMIT
a pending entry reads through to its staging word until the edge that ends
its write. The generation switch at the take only flips the pointer to the
current set, and a record read in the cycle of the switch or after it uses the
new pointer, so a switch in mid-copy finds the new current set complete. The record reads take the
read port first, so the copy can stall for four cycles, and the wait is at
most 70 cycles after a COMMIT and 64 after the reset. A host write to the
staging mask takes one cycle of the write port and a read one cycle of the
read port, so either is answered two to three cycles after its access once
the sets are idle, and a read that meets the four record reads waits for
them.

In the four cycles from START the current set is read at the record's four
time bins, the eye bins in phase order and then the decision bin, so that each
word lands in the limit register of its lane. Record reads have the read port
first, and each word lands three cycles after its read. The last of them
reaches the back's port registers nine cycles after START, and the back's lane
constants follow a cycle later, long before the first UI, which leaves the
setup at least ten cycles after START. A simulation assertion in
``mask_check`` checks that the limits hold while samples are checked.

``mask_check`` takes the equalized values of all four lanes of each UI of the
pair. Its stages are registered in turn: the 17-bit difference from the
amplitude offset, the window relation (below and above flags and the bin
clipped to the window, which the equalized eye registers beside its bins for
the eye lanes), the three compares against the limits of the lane's time bin,
the region code with the UI-fail bit, the increments of each slot and region,
and the slot counters. A sample outside the window is an upper or lower hit by
its flag, which takes priority over an inner hit, so the compares need no
guard for the clipped bin. Two 16-bit counters share each 32-bit carry chain,
because a record has at most one UI per sample and no count reaches 2^16. The stages read nothing of the loop or the DFE recursion. The UI
number is carried through the equalizer, and τ(k) bits 30:11 are kept as the
UIs enter at the back's port in two 32-entry RAMs, one for each parity,
indexed by ``k mod 64``. The back holds at most 52 UIs between its port and
the check (the most seen in every script of the engine back testbench, with
the port, the scheduler queue and the pipeline full), so an entry is read
before UI k + 64 can overwrite it. Simulation checks that no later UI has
overwritten the entry that a UI reads. The two taus of a failing pair go to
``mask_store`` in parity order, and its writer picks the one of the UI that
it writes.

A record has a slot of three 16-bit region counters for each lane in phase
order. When the decision bin equals an eye bin, the decision lane ranks just
behind that eye lane and counts into its slot, and its own slot is unused.
After the record's last UI, ``mask_counts`` adds the twelve counters into the
open bank of its memory (one EBR, 512 x 32 bits, word 256 b + 4 q + r), one
word a cycle with the read, the saturating add and the write four cycles
apart. A record's words are all different, so the write-back needs no
forwarding. The clear of a released bank, and of both banks after reset, uses
the same write port, so a write-back waits for a clear and a clear waits for a
write-back in progress. Host reads of the frozen bank share the read port and
wait for the write-back.

``mask_store`` decides for each failing UI, in UI order, whether it is stored.
It counts the entries promised to the queue, so that the prefix rule (queue of
16 pairs full, or not enough entries left for the UI and its markers) is
applied before the queue and the writer behind it never runs out of room. The
writer takes one entry a cycle from the head pair into the open exposure's
bank of a 1,024 x 36 memory (two EBR, entry 512 b + i), and ``mask_open``
starts the new exposure at entry 0 of the other bank. The host reads the
frozen bank through the same memory's read port, so the bank bit of the host
address is added in the record control after the request's own cycle, when no
swap can come between the refusal and the read.

The back reports ``done`` once the eyes have their last hit, the write-back has
ended (at once for a record that is not checked) and the store queue is empty.
The engine then adds the record's UI counts into the 48-bit totals of the open
exposure. Bank pointer, frozen flag, the due close and the headers are in the
record control, and a swap at the take copies the open header into the frozen
header registers. The totals and the record counts of the open exposure wrap,
and each has a sticky flag, set when it passes its largest value and frozen
with the header. The header read returns the largest value for a flagged word,
and the samples words are read from the uis words shifted by two.

Record buffers and ownership
----------------------------

``record_buffers`` holds two buffers of 3,072 x 64 bits. Its write port is in
the capture domain (``wr_en``, ``wr_buffer``, ``wr_addr[11:0]``, ``wr_data[63:0]``)
and its read port in the engine domain (``rd_en``, ``rd_buffer``, ``rd_addr``,
``rd_data``).

Each buffer is twelve EBR of 1,024 x 16 bits, three deep and four wide. A
write reaches its EBR one capture cycle after the port, through registers
beside the EBR: an enable for each EBR and a copy of the address and data for
each column. The EBR register their read data, and the word of the buffer and
depth read is chosen by an and-or into a register in the next engine cycle, so
``rd_data`` follows ``rd_en`` by two cycles. The last word of a record is in
its EBR one capture cycle after the handshake takes the end notice, and the
notice then needs two engine cycles to cross, so the engine never sees the
extra write cycle.

``buffer_owner`` (engine domain) grants buffers to capture and queues full
ones for the engine:

::

    // to the engine
    output logic               full_valid       // a full buffer is waiting
    output logic               full_buffer
    output logic [31:0]        full_record
    output logic [47:0]        full_start_time
    output logic [4:0]         full_flags       // 0 invalid, 1 aborted, 2 unsynchronized,
                                                // 3 resync, 4 slip
    output logic [11:0]        full_blocks      // record length L / 8
    input  logic               full_take        // one cycle: the engine takes it
    input  logic               release_buffer   // one cycle: the engine frees the taken buffer

The capture side of ``buffer_owner`` is the four-phase handshakes of the
Record buffers and ownership section, and the stop detection of the Clock stop
and recovery section.
