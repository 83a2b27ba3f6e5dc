#pragma once
#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace sda {

constexpr int max_record_samples = 24576;
constexpr int timestamp_entries = 7168;
constexpr int store_entries = 16384;
constexpr uint32_t instant_reach_blocks = 128;   // 1,024 samples
constexpr int chunk_count = 32;
constexpr uint32_t cell_max = (1u << 18) - 1;
constexpr uint32_t bin_saturated = (1u << 19) - 1;

// fixed-point helpers
inline int64_t sat(int64_t value, int bits) {
    const int64_t high = (int64_t(1) << (bits - 1)) - 1;
    const int64_t low = -(int64_t(1) << (bits - 1));
    return value > high ? high : (value < low ? low : value);
}

inline int64_t wrap(int64_t value, int bits) {
    const uint64_t mask = (uint64_t(1) << bits) - 1;
    int64_t low = int64_t(uint64_t(value) & mask);
    if (low >= (int64_t(1) << (bits - 1))) low -= int64_t(1) << bits;
    return low;
}

// arithmetic shift right, rounding toward minus infinity
inline int64_t asr(int64_t value, int shift) { return value >> shift; }

constexpr int mask_bins = 64;
constexpr int mask_regions = 3;
constexpr int mask_store_capacity = 512;

// mask limits of one time bin, in amplitude bins
struct MaskLimits {
    uint8_t upper = 127;
    uint8_t lower = 0;
    uint8_t inner_low = 127;
    uint8_t inner_high = 0;
};

// engine settings of one generation
struct Settings {
    uint32_t ui_period;
    uint32_t kp;
    uint32_t ki_mant;
    uint32_t ki_exp;
    uint32_t nu_limit;
    int32_t edge_threshold;
    int32_t edge_hysteresis;
    uint32_t settle;
    uint32_t decision_phase;
    int32_t ffe_pre, ffe_main, ffe_post;
    int32_t dfe1, dfe2;
    int32_t slicer;
    int32_t amplitude_offset;
    uint32_t amplitude_shift;
    uint32_t eye_records;
    uint32_t ts_select;
    bool mask_enable;
    std::array<MaskLimits, mask_bins> mask;
};

// raw engine registers: UI_PERIOD to TS_SELECT, MASK_CTRL and the MASK region
class RegisterSet {
public:
    static constexpr uint32_t first = 0x100;
    static constexpr uint32_t last = 0x13C;
    static constexpr uint32_t mask_first = 0x400;
    static constexpr uint32_t mask_last = 0x4FC;
    static constexpr uint32_t mask_reset_word = 0x007F007Fu;
    RegisterSet();
    bool write(uint32_t offset, uint32_t value);
    uint32_t read(uint32_t offset) const;
    Settings decode() const;

private:
    std::array<uint32_t, (last - first) / 4 + 1> words_;
    uint32_t mask_ctrl_ = 0;
    std::array<uint32_t, mask_bins> mask_words_;
};

Settings reset_settings();

// edge finder
struct Crossing {
    uint32_t t;       // u15.8
    bool rising;
    uint32_t sample;  // i, the sample after the crossing
};

struct EdgeResult {
    std::vector<Crossing> crossings;
    uint32_t dropped = 0;
};

uint32_t reciprocal(uint32_t a);
EdgeResult find_edges(const std::vector<int>& x, int threshold, int hysteresis);

// loop gains formed at the record start, units of 2^-17
struct Gains {
    int64_t ki17, k1, a, a1, b, c, d;
    int exponent;
};

Gains form_gains(uint32_t kp, uint32_t ki_mant, uint32_t ki_exp);

struct LoopUi {
    uint32_t k;
    uint32_t tau;           // u16.16, modulo 2^32
    bool has_crossing;
    uint32_t t;
    bool rising;
    int32_t e;              // s8.10, 0 without a crossing
};

// one pair update, exposed for the unit tests; nu_lagged is nu at the start of pair j - 2
struct PairState {
    uint32_t tau;
    int64_t nu;             // s4.32
};

struct PairInput {
    bool pa, pb;
    uint32_t ta, tb;
};

struct PairOutput {
    PairState next;
    uint32_t tau_b;
    int32_t ea, eb;         // ea and the open-loop eb of the update
    bool limited;
};

PairOutput pair_update(const PairState& state, int64_t nu_lagged, const PairInput& input, const Gains& gains,
                       uint32_t ui_period, uint32_t nu_limit);

struct LoopResult {
    std::vector<LoopUi> uis;  // processed UIs, in order of k
    int64_t nu_start = 0;
    int64_t nu_end = 0;
    bool nu_limited = false;
    bool locked = false;
    uint32_t crossing_count = 0;
    uint32_t extra_crossings = 0;  // assignment drops only
    uint32_t wide_errors = 0;
    uint32_t tau_last = 0;
};

LoopResult run_loop(const std::vector<Crossing>& crossings, int length, const Settings& settings,
                    int64_t nu_start);

// resampler, equalizer and slicer
int16_t resampler_coefficient(int phase, int tap);
int32_t resample(const std::vector<int>& x, uint32_t instant);
std::array<uint32_t, 3> eye_phases(uint32_t record_number);
uint32_t instant_offset(uint32_t phase, uint32_t ui_period);
bool emitted(uint32_t tau, uint32_t ui_period, int length);
// the instants' base for a ui, given the largest tau of the stream before it
uint32_t instant_base(uint32_t tau, uint32_t latest);
int amplitude_bin(int32_t value, int32_t offset, uint32_t shift);

constexpr int lanes = 4;   // eye lanes 0 to 2, decision lane 3
constexpr int decision_lane = 3;

struct EmittedUi {
    uint32_t k;
    uint32_t tau;
    std::array<int32_t, lanes> y;
    std::array<int32_t, lanes> z;
    std::array<int32_t, lanes> w;
    int decision;
};

void equalize(std::vector<EmittedUi>& stream, const Settings& settings);

// hits of one record: eye, j, amplitude bin, parity
struct RecordHits {
    uint32_t record_number = 0;
    std::array<uint32_t, 3> phases{};
    std::vector<uint16_t> counts;  // 2 x 3 x 128 x 2

    RecordHits() : counts(2 * 3 * 128 * 2, 0) {}
    uint16_t& at(int eye, int j, int a, int parity) { return counts[((eye * 3 + j) * 128 + a) * 2 + parity]; }
    uint16_t at(int eye, int j, int a, int parity) const { return counts[((eye * 3 + j) * 128 + a) * 2 + parity]; }
};

// crc-32, reflected, one bit at a time
class Crc32 {
public:
    void bit(uint32_t b) { value_ = (value_ >> 1) ^ (((value_ ^ b) & 1u) ? 0xEDB88320u : 0u); }
    void word(uint32_t w) { for (int i = 0; i < 32; i++) bit((w >> i) & 1u); }
    void byte(uint8_t v) { for (int i = 0; i < 8; i++) bit((v >> i) & 1u); }
    uint32_t result() const { return ~value_; }

private:
    uint32_t value_ = 0xFFFFFFFFu;
};

// log flags, word 3
enum LogFlag : uint32_t {
    flag_processed = 1u << 0,
    flag_invalid = 1u << 1,
    flag_aborted = 1u << 2,
    flag_unsynchronized = 1u << 3,
    flag_resync = 1u << 4,
    flag_slip = 1u << 5,
    flag_locked = 1u << 6,
    flag_nu_limited = 1u << 7,
    flag_binned = 1u << 8,
    flag_timestamps = 1u << 9,
    flag_snapshot = 1u << 10,
};

struct TimestampEntry {
    uint32_t word0, word1;
};

uint32_t timestamp_error(int32_t e);

// readout store words of a snapshot, two samples an entry
std::vector<uint32_t> snapshot_words(const std::vector<int>& x);

struct RecordResult {
    uint32_t record_number = 0;
    uint32_t generation = 0;
    bool binned = false;
    int length = 0;
    EdgeResult edges;
    LoopResult loop;
    std::vector<EmittedUi> stream;
    std::vector<TimestampEntry> timestamps;   // every entry, also past the store's 6,656
    bool timestamp_overflow = false;
    RecordHits hits;
    std::array<uint32_t, 16> log{};
};

// the whole engine arithmetic of one record
RecordResult process_record(const std::vector<int>& x, const Settings& settings, uint32_t record_number,
                            uint32_t generation, bool binned, int64_t nu_start);
std::array<uint32_t, 16> skipped_log(uint32_t record_number, uint32_t generation, uint32_t flags);

// mask check of one record
int64_t unclipped_bin(int32_t value, int32_t offset, uint32_t shift);
int mask_region(int64_t beta, const MaskLimits& limits);   // 0 none, 1 upper, 2 lower, 3 inner

struct FailingUi {
    uint32_t k;
    uint32_t tau;
    uint8_t regions;   // region code of instant i in bits 2i + 1 to 2i
};

// hits of one time bin of a record, the decision lane sharing the set of an equal eye bin
struct MaskBinCounts {
    uint32_t bin = 0;
    std::array<uint32_t, mask_regions> hits{};
};

struct MaskRecord {
    uint32_t record_number = 0;
    uint32_t generation = 0;
    uint64_t start_time = 0;
    bool start_known = false;
    std::array<MaskBinCounts, lanes> sets{};
    int set_count = 0;
    uint32_t uis_checked = 0;
    uint32_t failing_count = 0;
    std::vector<FailingUi> failing;   // no more than a store can take from one record
};

MaskRecord check_mask(const RecordResult& record, const Settings& settings);

// failing-UI store entries, 36 bits
uint64_t mask_ui_entry(const FailingUi& ui);
uint64_t mask_record_marker(uint32_t record_number);
uint64_t mask_start_marker(uint64_t start_time);
uint64_t mask_group_marker(uint32_t k, uint64_t start_time);

// entry stream of an exposure's failing UIs with the marker and capacity rules
class MaskStore {
public:
    explicit MaskStore(int capacity = mask_store_capacity) : capacity_(capacity) {}
    bool add(const MaskRecord& record, const FailingUi& ui);   // false for a UI not stored
    const std::vector<uint64_t>& entries() const { return entries_; }
    uint32_t stored() const { return stored_; }

private:
    int capacity_;
    std::vector<uint64_t> entries_;
    uint32_t stored_ = 0;
    bool closed_ = false;
    const MaskRecord* record_ = nullptr;
    uint32_t group_ = 0;
};

enum MaskTotal { total_uis = 0, total_samples = 1, total_failing = 2, total_records = 3 };

// a processed record as the mask exposures see it at its take
struct MaskTake {
    uint32_t record_number = 0;
    uint32_t generation = 0;
    bool binned = false;
    int mask_record = -1;   // index into the mask history, -1 when the mask was off
};

// the records of one exposure by the rules of its takes, header words 0 to 3 and bit 20
struct MaskExposure {
    uint32_t generation = 0;
    bool any_checked = false;
    uint32_t first = 0, last = 0;
    uint32_t checked = 0, unchecked = 0;
    bool restart = false;          // a restart was found at a take up to the closing one
    bool closing_known = false;    // the take that closed the exposure has been seen
    std::vector<int> records;      // mask history indices of the checked records
    // the store bank of the exposure, empty at its open, by the capacity rule alone
    uint32_t stored = 0;
    uint32_t entries = 0;
};

// a take finds a restart when the open exposure has a checked record and the taken number
// is not above the last one, compared unsigned
inline bool mask_restart(bool any_checked, uint32_t last_checked, uint32_t record_number) {
    return any_checked && record_number <= last_checked;
}

// the settings generation rule at the take of a processed record
struct TakeState {
    bool closing_sweep_running = false;
    bool closing_sweep_done = false;   // a closing sweep has completed and its generation is pending
    bool commit_at_take = false;       // a COMMIT decoded in the take cycle
};

struct TakeOutcome {
    bool switch_generation = false;
    bool binned = false;
};

TakeOutcome take_rule(const TakeState& state);

// settings generations, carried nu and hit history of one channel
class Channel {
public:
    explicit Channel(int channel);
    int channel() const { return channel_; }

    void write(uint32_t offset, uint32_t value);
    void commit(bool replace_pending);
    uint32_t latest_generation() const { return latest_; }
    bool has_generation(uint32_t generation) const { return generations_.count(generation) != 0; }
    const Settings& settings(uint32_t generation) const;

    void record_start(uint64_t time);
    const RecordResult& end_record(const std::vector<int>& x, uint32_t record_number, uint32_t generation,
                                   bool binned);
    void skip_record(uint32_t record_number);
    const RecordResult& last() const { return last_; }
    int64_t carried_nu() const { return carry_valid_ ? carry_nu_ : 0; }

    uint32_t bin_range(int eye, int q, int a, uint32_t first_record, uint32_t last_record) const;

    // mask results over the checked records of one generation in a range of record numbers
    const std::vector<MaskRecord>& mask_history() const { return mask_history_; }
    uint32_t mask_count(int q, int region, uint32_t first_record, uint32_t last_record, uint32_t generation) const;
    uint64_t mask_total(MaskTotal which, uint32_t first_record, uint32_t last_record, uint32_t generation) const;
    std::vector<uint64_t> mask_entries(uint32_t first_record, uint32_t last_record, uint32_t generation,
                                       uint32_t stored_uis) const;
    uint32_t mask_capacity_uis(uint32_t first_record, uint32_t last_record, uint32_t generation,
                               int capacity) const;

    // exposures by take: the processed records in order, and the one that closes the exposure after them
    const std::vector<MaskTake>& mask_takes() const { return takes_; }
    MaskExposure mask_exposure(size_t first_take, size_t takes, uint32_t generation) const;
    // the range queries above then see only the checked records of that exposure
    void select_exposure(const MaskExposure& exposure);
    void select_all() { selected_.clear(); selection_ = false; }

private:
    bool mask_selected(size_t index, uint32_t first_record, uint32_t last_record, uint32_t generation) const;

    int channel_;
    RegisterSet staging_;
    std::map<uint32_t, Settings> generations_;
    uint32_t latest_ = 0;
    bool latest_taken_ = false;
    bool carry_valid_ = false;
    int64_t carry_nu_ = 0;
    uint32_t carry_generation_ = 0;
    RecordResult last_;
    std::vector<RecordHits> history_;
    uint64_t start_time_ = 0;
    bool start_known_ = false;
    std::vector<MaskRecord> mask_history_;
    std::vector<MaskTake> takes_;
    bool selection_ = false;
    std::vector<bool> selected_;
};

// eye memories, sweep chunks and the readout store
struct ChunkHeader {
    uint32_t first = 0, last = 0, count = 0;
    uint32_t status = 0;   // 15:0 generation, 16 saturated, 17 swept
};

class Eyes {
public:
    Eyes();
    void add(int eye, uint32_t k, uint32_t q, int a);
    void add_record(const RecordResult& record);
    void sweep_chunk(int chunk, uint32_t generation);
    void free_store();
    static int bank(uint32_t k, uint32_t q) { return int(4 * (k & 1) + (q >> 4)); }
    static int cell(uint32_t q, int a) { return int(128 * (q & 15) + a); }
    uint32_t read_cell(int eye, int bank, int cell) const { return cells_[eye][bank][cell]; }
    const std::vector<uint32_t>& store() const { return store_; }
    const ChunkHeader& header(int chunk) const { return headers_[chunk]; }
    bool saturated(int eye) const { return saturated_[eye]; }

private:
    struct Exposure {
        bool any = false;
        uint32_t first = 0, last = 0, count = 0;
    };
    std::vector<std::vector<std::vector<uint32_t>>> cells_;
    std::vector<uint32_t> store_;
    std::array<ChunkHeader, chunk_count> headers_;
    std::array<Exposure, chunk_count> exposure_;
    std::array<bool, 2> saturated_{};
};

// record flow of one channel with an idealized timing: a fixed number of chunks
// between records and a host that frees the store a set number of records after it fills
class Acquisition {
public:
    Acquisition(int channel, int chunks_per_gap, int release_delay);
    void write(uint32_t offset, uint32_t value);
    void commit_at_take();   // a COMMIT decoded in the take cycle of the next record
    const RecordResult& record(const std::vector<int>& x, uint32_t record_number);
    void invalid_record(uint32_t record_number, uint32_t flags);
    void idle(int chunks);   // engine time without records, in sweep chunks
    void finish();           // a final sweep with the host ready at once

    Channel& channel() { return channel_; }
    const Eyes& eyes() const { return eyes_; }
    uint32_t sweeps_done() const { return sweeps_done_; }
    uint32_t sweep_waits() const { return sweep_waits_; }
    uint32_t records_unbinned() const { return records_unbinned_; }
    uint32_t records_skipped() const { return records_skipped_; }
    uint32_t current_generation() const { return current_; }
    struct SweepRecord {
        uint32_t after_record;
        std::array<ChunkHeader, chunk_count> headers;
        std::vector<uint32_t> store;
    };
    const std::vector<SweepRecord>& sweeps() const { return completed_; }
    std::vector<std::array<uint32_t, 16>>& log() { return log_; }

private:
    void gap();
    void start_sweep_if_due();
    void run_chunks(int chunks);

    Channel channel_;
    Eyes eyes_;
    int chunks_per_gap_;
    int release_delay_;
    uint32_t current_ = 0;
    bool pending_ = false;
    bool closing_seen_ = false;
    bool commit_take_ = false;
    bool sweep_running_ = false;
    bool sweep_closing_ = false;
    bool sweep_waiting_ = false;
    int next_chunk_ = 0;
    bool store_full_ = false;
    int held_records_ = 0;
    uint32_t binned_since_start_ = 0;
    uint32_t sweeps_done_ = 0, sweep_waits_ = 0, records_unbinned_ = 0, records_skipped_ = 0;
    uint32_t last_record_ = 0;
    std::vector<SweepRecord> completed_;
    std::vector<std::array<uint32_t, 16>> log_;
};

// capture word alignment and time base
class Aligner {
public:
    void arm() { armed_ = true; candidate_ = -1; synchronized_ = false; }
    // push one raw word of eight offset-binary codes; returns true when an aligned word is ready
    bool push(const std::array<uint8_t, 8>& raw);
    bool synchronized() const { return synchronized_; }
    int offset() const { return offset_; }
    uint64_t time() const { return time_; }                 // time of the first sample of word()
    const std::array<int, 8>& word() const { return word_; }  // two's complement

private:
    std::array<uint8_t, 8> previous_{};
    bool have_previous_ = false;
    bool armed_ = false;
    bool synchronized_ = false;
    int candidate_ = -1;
    int offset_ = 0;
    uint64_t time_ = 0;
    std::array<int, 8> word_{};
};

inline int raw_to_sample(uint8_t raw) { return int(int8_t(uint8_t(raw ^ 0x80u))); }

}  // namespace sda
