#include <cstdio>
#include <cstdlib>

#include "sda_model.h"
#include "sda_regs.h"

namespace sda {

Channel::Channel(int channel) : channel_(channel) { generations_[0] = staging_.decode(); }

void Channel::write(uint32_t offset, uint32_t value) {
    if (offset == sda_regs::CH_COMMIT) {
        if (value & 1u) commit(false);
        return;
    }
    staging_.write(offset, value);
}

// A COMMIT while a generation is pending replaces its settings and keeps its number, as in the
// design, so replacing a generation that a record already ran on is a caller error.
void Channel::commit(bool replace_pending) {
    if (replace_pending) {
        if (latest_ == 0 || latest_taken_) {
            std::fprintf(stderr, "sda model: channel %d has no pending generation to replace (latest %u%s)\n",
                         channel_, latest_, latest_taken_ ? ", already taken" : "");
            std::abort();
        }
    } else {
        latest_++;
        latest_taken_ = false;
    }
    generations_[latest_] = staging_.decode();
}

const Settings& Channel::settings(uint32_t generation) const {
    auto found = generations_.find(generation);
    if (found == generations_.end()) {
        std::fprintf(stderr, "sda model: channel %d has no settings generation %u (latest %u)\n", channel_,
                     generation, latest_);
        std::abort();
    }
    return found->second;
}

void Channel::record_start(uint64_t time) {
    start_time_ = time & 0xFFFFFFFFFFFFull;
    start_known_ = true;
}

const RecordResult& Channel::end_record(const std::vector<int>& x, uint32_t record_number, uint32_t generation,
                                        bool binned) {
    const Settings& s = settings(generation);
    const int64_t nu_start = (carry_valid_ && carry_generation_ == generation) ? carry_nu_ : 0;
    last_ = process_record(x, s, record_number, generation, binned, nu_start);

    carry_valid_ = last_.loop.locked;
    carry_nu_ = last_.loop.nu_end;
    carry_generation_ = generation;
    if (generation == latest_) latest_taken_ = true;
    if (binned) history_.push_back(last_.hits);

    MaskTake take;
    take.record_number = record_number;
    take.generation = generation;
    take.binned = binned;
    if (binned && s.mask_enable) {
        take.mask_record = int(mask_history_.size());
        mask_history_.push_back(check_mask(last_, s));
        mask_history_.back().start_time = start_time_;
        mask_history_.back().start_known = start_known_;
    }
    takes_.push_back(take);
    start_time_ = 0;
    start_known_ = false;
    return last_;
}

void Channel::skip_record(uint32_t record_number) {
    carry_valid_ = false;
    carry_nu_ = 0;
    last_ = RecordResult();
    last_.record_number = record_number;
    last_.log = skipped_log(record_number, 0, flag_invalid);
    start_time_ = 0;
    start_known_ = false;
}

uint32_t Channel::bin_range(int eye, int q, int a, uint32_t first_record, uint32_t last_record) const {
    uint64_t even = 0, odd = 0;
    for (const RecordHits& hits : history_) {
        if (hits.record_number < first_record || hits.record_number > last_record) continue;
        for (int j = 0; j < 3; j++) {
            if (hits.phases[j] != uint32_t(q)) continue;
            even += hits.at(eye, j, a, 0);
            odd += hits.at(eye, j, a, 1);
        }
    }
    if (even >= cell_max || odd >= cell_max) return bin_saturated;
    return uint32_t(even + odd);
}

}  // namespace sda
