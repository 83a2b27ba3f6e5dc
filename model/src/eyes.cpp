#include "sda_model.h"
#include "sda_regs.h"

namespace sda {

Eyes::Eyes()
    : cells_(2, std::vector<std::vector<uint32_t>>(8, std::vector<uint32_t>(2048, 0))), store_(store_entries, 0) {}

void Eyes::add(int eye, uint32_t k, uint32_t q, int a) {
    uint32_t& cell = cells_[eye][bank(k, q)][Eyes::cell(q, a)];
    if (cell < cell_max) cell++;
    if (cell == cell_max) saturated_[eye] = true;
}

void Eyes::add_record(const RecordResult& record) {
    for (Exposure& exposure : exposure_) {
        if (!exposure.any) exposure.first = record.record_number;
        exposure.any = true;
        exposure.last = record.record_number;
        exposure.count++;
    }

    // replay the hits in UI order so that saturation matches the cells
    for (int eye = 0; eye < 2; eye++)
        for (int j = 0; j < 3; j++)
            for (int a = 0; a < 128; a++)
                for (int parity = 0; parity < 2; parity++)
                    for (uint32_t n = 0; n < record.hits.at(eye, j, a, parity); n++)
                        add(eye, uint32_t(parity), record.hits.phases[j], a);
}

void Eyes::sweep_chunk(int chunk, uint32_t generation) {
    const int eye = chunk >> 4;
    bool saturated = false;
    for (uint32_t quarter = 0; quarter < 4; quarter++) {
        const uint32_t q = 16 * quarter + uint32_t(chunk & 15);
        for (int a = 0; a < 128; a++) {
            uint32_t& even = cells_[eye][bank(0, q)][cell(q, a)];
            uint32_t& odd = cells_[eye][bank(1, q)][cell(q, a)];
            uint32_t value = even + odd;
            if (even == cell_max || odd == cell_max) {
                value = bin_saturated;
                saturated = true;
            }
            store_[size_t(8192 * eye + 128 * q + uint32_t(a))] = value;
            even = 0;
            odd = 0;
        }
    }

    const Exposure& exposure = exposure_[size_t(chunk)];
    ChunkHeader& header = headers_[size_t(chunk)];
    header.first = exposure.any ? exposure.first : 0;
    header.last = exposure.any ? exposure.last : 0;
    header.count = exposure.count;
    header.status = (generation & 0xFFFFu) | (saturated ? 1u << 16 : 0u) | (1u << 17);
    exposure_[size_t(chunk)] = Exposure();
}

void Eyes::free_store() {
    for (ChunkHeader& header : headers_) header.status &= ~(1u << 17);
}

// The pending generation takes effect at the first take after its closing sweep. A COMMIT
// decoded in that take cycle defers it by one record, which keeps the old settings and is
// not binned, so no eye exposure holds a record of another generation.
TakeOutcome take_rule(const TakeState& state) {
    TakeOutcome outcome;
    outcome.switch_generation = state.closing_sweep_done && !state.commit_at_take;
    outcome.binned = !state.closing_sweep_running && !(state.closing_sweep_done && state.commit_at_take);
    return outcome;
}

Acquisition::Acquisition(int channel, int chunks_per_gap, int release_delay)
    : channel_(channel), chunks_per_gap_(chunks_per_gap), release_delay_(release_delay) {}

void Acquisition::write(uint32_t offset, uint32_t value) {
    if (offset == sda_regs::CH_COMMIT) {
        if (value & 1u) {
            channel_.commit(pending_);
            pending_ = true;
        }
        return;
    }
    channel_.write(offset, value);
}

void Acquisition::commit_at_take() { commit_take_ = true; }

void Acquisition::start_sweep_if_due() {
    if (sweep_running_) return;
    const uint32_t records = channel_.settings(current_).eye_records;
    const bool due = pending_ || binned_since_start_ >= records;
    // one count for each spell of a due sweep that meets a held store
    if (!due) {
        sweep_waiting_ = false;
        return;
    }
    if (store_full_) {
        if (!sweep_waiting_) sweep_waits_++;
        sweep_waiting_ = true;
        return;
    }
    sweep_waiting_ = false;
    sweep_running_ = true;
    sweep_closing_ = pending_;
    next_chunk_ = 0;
    binned_since_start_ = 0;
}

void Acquisition::run_chunks(int chunks) {
    for (int n = 0; n < chunks && sweep_running_; n++) {
        eyes_.sweep_chunk(next_chunk_++, current_);
        if (next_chunk_ < chunk_count) continue;

        sweep_running_ = false;
        sweeps_done_++;
        store_full_ = true;
        held_records_ = 0;
        SweepRecord done{last_record_, {}, eyes_.store()};
        for (int c = 0; c < chunk_count; c++) done.headers[size_t(c)] = eyes_.header(c);
        completed_.push_back(done);
        if (sweep_closing_) {
            if (pending_) closing_seen_ = true;
            sweep_closing_ = false;
        }
    }
}

void Acquisition::gap() {
    if (store_full_ && ++held_records_ > release_delay_) {
        store_full_ = false;
        eyes_.free_store();
    }
    start_sweep_if_due();
    run_chunks(chunks_per_gap_);
}

const RecordResult& Acquisition::record(const std::vector<int>& x, uint32_t record_number) {
    TakeState state;
    state.closing_sweep_running = sweep_running_ && sweep_closing_;
    state.closing_sweep_done = pending_ && closing_seen_;
    state.commit_at_take = commit_take_;
    const TakeOutcome outcome = take_rule(state);
    if (outcome.switch_generation) {
        current_ = channel_.latest_generation();
        pending_ = false;
        closing_seen_ = false;
    }
    if (commit_take_) {
        write(sda_regs::CH_COMMIT, 1);
        commit_take_ = false;
    }
    const bool binned = outcome.binned;
    if (!binned) records_unbinned_++;
    const RecordResult& result = channel_.end_record(x, record_number, current_, binned);
    if (binned) {
        eyes_.add_record(result);
        binned_since_start_++;
    }
    last_record_ = record_number;
    log_.push_back(result.log);
    gap();
    return result;
}

void Acquisition::invalid_record(uint32_t record_number, uint32_t flags) {
    records_skipped_++;
    channel_.skip_record(record_number);
    log_.push_back(skipped_log(record_number, current_, flags));
    last_record_ = record_number;
    gap();
}

void Acquisition::idle(int chunks) {
    start_sweep_if_due();
    run_chunks(chunks);
}

void Acquisition::finish() {
    // a final sweep of whatever exposure is left, with the host ready at once
    if (!sweep_running_ && binned_since_start_ == 0 && !pending_) return;
    if (store_full_) {
        store_full_ = false;
        eyes_.free_store();
    }
    if (!sweep_running_) {
        sweep_running_ = true;
        sweep_closing_ = pending_;
        next_chunk_ = 0;
        binned_since_start_ = 0;
    }
    run_chunks(chunk_count);
}

}  // namespace sda
