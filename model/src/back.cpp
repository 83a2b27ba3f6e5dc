#include "sda_model.h"

namespace sda {

static const int16_t coefficient_table[64][4] = {
#include "resampler_coefficients.inc"
};

int16_t resampler_coefficient(int phase, int tap) { return coefficient_table[phase & 63][tap & 3]; }

int32_t resample(const std::vector<int>& x, uint32_t instant) {
    const int64_t n = instant >> 16;
    const int phase = int((instant >> 10) & 63u);
    int64_t sum = 0;
    for (int i = 0; i < 4; i++) sum += int64_t(coefficient_table[phase][i]) * x[size_t(n - 1 + i)];
    return int32_t(sat(asr(sum + 16, 5), 16));
}

std::array<uint32_t, 3> eye_phases(uint32_t record_number) {
    const uint32_t m = record_number & 63u;
    return {m, (21 + m) & 63u, (42 + m) & 63u};
}

uint32_t instant_offset(uint32_t phase, uint32_t ui_period) {
    return uint32_t((uint64_t(phase) * ui_period) >> 6);
}

bool emitted(uint32_t tau, uint32_t ui_period, int length) {
    return tau >= (1u << 16) && uint64_t(tau) + ui_period <= (uint64_t(length - 3) << 16);
}

uint32_t instant_base(uint32_t tau, uint32_t latest) {
    const uint32_t block = latest >> 19;
    const uint32_t floor = block >= instant_reach_blocks ? (block - instant_reach_blocks) << 19 : 0;
    return tau < floor ? floor : tau;
}

int amplitude_bin(int32_t value, int32_t offset, uint32_t shift) {
    const int64_t bin = asr(int64_t(value) - offset, int(shift));
    return int(bin < 0 ? 0 : (bin > 127 ? 127 : bin));
}

void equalize(std::vector<EmittedUi>& stream, const Settings& s) {
    const size_t count = stream.size();
    int previous = -1, before = -1;   // sigma of the two previous decisions, a missing decision reads 0

    for (size_t n = 0; n < count; n++) {
        EmittedUi& ui = stream[n];
        for (int lane = 0; lane < lanes; lane++) {
            const int64_t later = n + 1 < count ? stream[n + 1].y[lane] : 0;
            const int64_t earlier = n > 0 ? stream[n - 1].y[lane] : 0;
            const int64_t sum = int64_t(s.ffe_pre) * later + int64_t(s.ffe_main) * ui.y[lane] +
                                int64_t(s.ffe_post) * earlier + 2048;
            ui.z[lane] = int32_t(sat(asr(sum, 12), 16));
            ui.w[lane] = int32_t(sat(int64_t(ui.z[lane]) - previous * int64_t(s.dfe1) - before * int64_t(s.dfe2), 16));
        }
        ui.decision = ui.w[decision_lane] >= s.slicer ? 1 : 0;
        before = previous;
        previous = ui.decision ? 1 : -1;
    }
}

uint32_t timestamp_error(int32_t e) {
    return uint32_t(int32_t(sat(asr(e, 3), 12)));
}

RecordResult process_record(const std::vector<int>& x, const Settings& s, uint32_t record_number,
                            uint32_t generation, bool binned, int64_t nu_start) {
    RecordResult r;
    r.record_number = record_number;
    r.generation = generation;
    r.binned = binned;
    r.length = int(x.size());

    r.edges = find_edges(x, s.edge_threshold, s.edge_hysteresis);
    r.loop = run_loop(r.edges.crossings, r.length, s, nu_start);

    // instants and resampling
    const std::array<uint32_t, 3> phases = eye_phases(record_number);
    std::array<uint32_t, lanes> offsets;
    for (int j = 0; j < 3; j++) offsets[j] = instant_offset(phases[j], s.ui_period);
    offsets[decision_lane] = instant_offset(s.decision_phase, s.ui_period);

    // instants start no earlier than instant_reach_blocks before the block of the largest tau so far
    uint32_t latest = 0;
    bool started = false;
    for (const LoopUi& ui : r.loop.uis) {
        // the stream ends at the first ui not emitted after an emitted one
        if (!emitted(ui.tau, s.ui_period, r.length)) {
            if (started) break;
            continue;
        }
        started = true;
        EmittedUi out{};
        out.k = ui.k;
        out.tau = ui.tau;
        const uint32_t start = instant_base(ui.tau, latest);
        for (int lane = 0; lane < lanes; lane++) out.y[lane] = resample(x, start + offsets[lane]);
        r.stream.push_back(out);
        if (ui.tau > latest) latest = ui.tau;
    }
    equalize(r.stream, s);

    // eye hits
    r.hits.record_number = record_number;
    r.hits.phases = phases;
    if (binned) {
        for (const EmittedUi& ui : r.stream) {
            if (ui.k < s.settle) continue;
            for (int j = 0; j < 3; j++) {
                r.hits.at(0, j, amplitude_bin(ui.y[j], s.amplitude_offset, s.amplitude_shift), ui.k & 1)++;
                r.hits.at(1, j, amplitude_bin(ui.w[j], s.amplitude_offset, s.amplitude_shift), ui.k & 1)++;
            }
        }
    }

    // timestamp entries of every processed UI with a crossing
    for (const LoopUi& ui : r.loop.uis) {
        if (!ui.has_crossing) continue;
        r.timestamps.push_back({(ui.t & 0x7FFFFFu) | (ui.rising ? 0x80000000u : 0u), timestamp_error(ui.e)});
    }

    r.timestamp_overflow = r.timestamps.size() > size_t(timestamp_entries);

    Crc32 decisions, taus;
    for (const EmittedUi& ui : r.stream) {
        decisions.bit(uint32_t(ui.decision));
        taus.word(ui.tau);
    }

    uint32_t flags = flag_processed;
    if (r.loop.locked) flags |= flag_locked;
    if (r.loop.nu_limited) flags |= flag_nu_limited;
    if (binned) flags |= flag_binned;

    r.log[0] = record_number;
    r.log[2] = (generation & 0xFFFFu) << 16;
    r.log[3] = flags;
    r.log[4] = (uint32_t(r.loop.uis.size()) & 0xFFFFu) | ((uint32_t(r.stream.size()) & 0xFFFFu) << 16);
    r.log[5] = (r.loop.crossing_count & 0xFFFFu) |
               (((r.edges.dropped + r.loop.extra_crossings) & 0xFFFFu) << 16);
    r.log[6] = r.loop.wide_errors & 0xFFFFu;
    r.log[7] = uint32_t(uint64_t(r.loop.nu_end) >> 4);
    r.log[8] = decisions.result();
    r.log[9] = taus.result();
    r.log[10] = r.loop.tau_last;
    return r;
}

std::vector<uint32_t> snapshot_words(const std::vector<int>& x) {
    std::vector<uint32_t> words((x.size() + 1) / 2, 0);
    for (size_t i = 0; i < x.size(); i++) words[i / 2] |= (uint32_t(x[i]) & 0xFFu) << (8 * (i & 1));
    return words;
}

std::array<uint32_t, 16> skipped_log(uint32_t record_number, uint32_t generation, uint32_t flags) {
    std::array<uint32_t, 16> log{};
    log[0] = record_number;
    log[2] = (generation & 0xFFFFu) << 16;
    log[3] = flags & ~uint32_t(flag_processed);
    return log;
}

}  // namespace sda
