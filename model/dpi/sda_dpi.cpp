#include "sda_dpi.h"

#include <cstdio>
#include <cstdlib>
#include <vector>

#include "sda_model.h"

namespace {

struct Handle {
    explicit Handle(int channel) : channel(channel) {}
    sda::Channel channel;
    std::vector<int> samples;
    std::vector<uint64_t> mask_entries;
    sda::MaskExposure exposure;
    bool exposure_selected = false;
};

Handle& handle(void* m) {
    if (!m) {
        std::fprintf(stderr, "sda model: null handle\n");
        std::abort();
    }
    return *static_cast<Handle*>(m);
}

// an index out of range is a testbench error, so stop rather than return a value that could match
void check_index(const char* call, int i, size_t count) {
    if (i < 0 || size_t(i) >= count) {
        std::fprintf(stderr, "sda model: %s index %d out of range (%zu)\n", call, i, count);
        std::abort();
    }
}

// a generation never committed cannot select a record, so a count of 0 would only hide the error
void check_generation(Handle& h, int generation) {
    if (generation < 0 || !h.channel.has_generation(uint32_t(generation))) {
        std::fprintf(stderr, "sda model: channel %d has no settings generation %d\n", h.channel.channel(),
                     generation);
        std::abort();
    }
}

}  // namespace

extern "C" {

void* sda_model_create(int channel) { return new Handle(channel); }

void sda_model_write(void* m, int offset, int value) {
    handle(m).channel.write(uint32_t(offset), uint32_t(value));
}

// the write of COMMIT with bit 0 set, where the design already holds a pending generation
void sda_model_commit(void* m, int replace_pending) { handle(m).channel.commit(replace_pending != 0); }

int sda_model_take_rule(int closing_sweep_running, int closing_sweep_done, int commit_at_take) {
    sda::TakeState state;
    state.closing_sweep_running = closing_sweep_running != 0;
    state.closing_sweep_done = closing_sweep_done != 0;
    state.commit_at_take = commit_at_take != 0;
    const sda::TakeOutcome outcome = sda::take_rule(state);
    return (outcome.binned ? 1 : 0) | (outcome.switch_generation ? 2 : 0);
}

void sda_model_push_sample(void* m, int code) {
    if (code < -128 || code > 127) {
        std::fprintf(stderr, "sda model: sample %d out of range\n", code);
        std::abort();
    }
    handle(m).samples.push_back(code);
}

void sda_model_end_record(void* m, int record_number, int generation, int binned) {
    Handle& h = handle(m);
    h.channel.end_record(h.samples, uint32_t(record_number), uint32_t(generation), binned != 0);
    h.samples.clear();
}

void sda_model_skip_record(void* m, int record_number) {
    Handle& h = handle(m);
    h.channel.skip_record(uint32_t(record_number));
    h.samples.clear();
}

int sda_model_ui_count(void* m) { return int(handle(m).channel.last().stream.size()); }

int sda_model_ui_index(void* m, int i) {
    const auto& stream = handle(m).channel.last().stream;
    check_index("ui_index", i, stream.size());
    return int(stream[size_t(i)].k);
}

int sda_model_ui_tau(void* m, int i) {
    const auto& stream = handle(m).channel.last().stream;
    check_index("ui_tau", i, stream.size());
    return int(stream[size_t(i)].tau);
}

int sda_model_decision(void* m, int i) {
    const auto& stream = handle(m).channel.last().stream;
    check_index("decision", i, stream.size());
    return stream[size_t(i)].decision;
}

int sda_model_crossing_count(void* m) { return int(handle(m).channel.last().timestamps.size()); }

int sda_model_crossing_word(void* m, int i, int word) {
    const auto& entries = handle(m).channel.last().timestamps;
    check_index("crossing_word", i, entries.size());
    check_index("crossing_word word", word, 2);
    return int(word == 0 ? entries[size_t(i)].word0 : entries[size_t(i)].word1);
}

int sda_model_log_word(void* m, int word) {
    check_index("log_word", word, 16);
    return int(handle(m).channel.last().log[size_t(word)]);
}

int sda_model_bin_range(void* m, int eye, int q, int a, int first_record, int last_record) {
    check_index("bin_range eye", eye, 2);
    check_index("bin_range q", q, 64);
    check_index("bin_range a", a, 128);
    return int(handle(m).channel.bin_range(eye, q, a, uint32_t(first_record), uint32_t(last_record)));
}

void sda_model_record_start(void* m, int time_lo, int time_hi) {
    handle(m).channel.record_start((uint64_t(uint32_t(time_hi) & 0xFFFFu) << 32) | uint32_t(time_lo));
}

int sda_model_mask_count(void* m, int q, int region, int first_record, int last_record, int generation) {
    check_index("mask_count q", q, 64);
    check_index("mask_count region", region, 3);
    check_generation(handle(m), generation);
    return int(handle(m).channel.mask_count(q, region, uint32_t(first_record), uint32_t(last_record),
                                            uint32_t(generation)));
}

int sda_model_mask_total(void* m, int which, int word, int first_record, int last_record, int generation) {
    check_index("mask_total which", which, 4);
    check_index("mask_total word", word, 2);
    check_generation(handle(m), generation);
    const uint64_t total = handle(m).channel.mask_total(sda::MaskTotal(which), uint32_t(first_record),
                                                        uint32_t(last_record), uint32_t(generation));
    return int(uint32_t(word == 0 ? total : total >> 32));
}

int sda_model_mask_entries(void* m, int first_record, int last_record, int generation, int stored_uis) {
    Handle& h = handle(m);
    check_generation(h, generation);
    if (stored_uis < 0) {
        std::fprintf(stderr, "sda model: mask_entries of %d failing UIs\n", stored_uis);
        std::abort();
    }
    h.mask_entries = h.channel.mask_entries(uint32_t(first_record), uint32_t(last_record), uint32_t(generation),
                                            uint32_t(stored_uis));
    return int(h.mask_entries.size());
}

int sda_model_mask_entry(void* m, int i, int word) {
    const auto& entries = handle(m).mask_entries;
    check_index("mask_entry", i, entries.size());
    check_index("mask_entry word", word, 2);
    const uint64_t entry = entries[size_t(i)];
    return int(uint32_t(word == 0 ? entry : (entry >> 32) & 0xFu));
}

int sda_model_mask_capacity_uis(void* m, int first_record, int last_record, int generation, int capacity) {
    check_generation(handle(m), generation);
    check_index("mask_capacity_uis capacity", capacity, sda::mask_store_capacity + 1);
    return int(handle(m).channel.mask_capacity_uis(uint32_t(first_record), uint32_t(last_record),
                                                   uint32_t(generation), capacity));
}

int sda_model_mask_takes(void* m) { return int(handle(m).channel.mask_takes().size()); }

int sda_model_mask_exposure(void* m, int first_take, int takes, int generation) {
    Handle& h = handle(m);
    check_generation(h, generation);
    if (first_take < 0 || takes < 0) {
        std::fprintf(stderr, "sda model: exposure of %d takes from take %d\n", takes, first_take);
        std::abort();
    }
    h.exposure = h.channel.mask_exposure(size_t(first_take), size_t(takes), uint32_t(generation));
    h.channel.select_exposure(h.exposure);
    h.exposure_selected = true;
    return int(h.exposure.checked);
}

// header words 0 to 3 of the selected exposure, 4 the restart bit, 5 whether its closing take is known,
// 6 and 7 the failing UIs and entries that its own store bank takes
int sda_model_mask_exposure_word(void* m, int word) {
    Handle& h = handle(m);
    if (!h.exposure_selected) {
        std::fprintf(stderr, "sda model: exposure word %d with no exposure selected\n", word);
        std::abort();
    }
    check_index("mask_exposure_word", word, 8);
    const sda::MaskExposure& e = h.exposure;
    const uint32_t words[8] = {e.any_checked ? e.first : 0u, e.any_checked ? e.last : 0u, e.checked, e.unchecked,
                               e.restart ? 1u : 0u, e.closing_known ? 1u : 0u, e.stored, e.entries};
    return int(words[word]);
}

void sda_model_destroy(void* m) { delete static_cast<Handle*>(m); }
}
