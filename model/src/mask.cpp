#include <cstdio>
#include <cstdlib>

#include "sda_model.h"

namespace sda {

int64_t unclipped_bin(int32_t value, int32_t offset, uint32_t shift) {
    return asr(int64_t(value) - offset, int(shift));
}

int mask_region(int64_t beta, const MaskLimits& limits) {
    if (beta > limits.upper) return 1;
    if (beta < limits.lower) return 2;
    if (beta >= limits.inner_low && beta <= limits.inner_high) return 3;
    return 0;
}

MaskRecord check_mask(const RecordResult& record, const Settings& s) {
    MaskRecord result;
    result.record_number = record.record_number;
    result.generation = record.generation;

    // counter sets of the record's time bins
    std::array<uint32_t, lanes> bins;
    const std::array<uint32_t, 3> phases = eye_phases(record.record_number);
    for (int j = 0; j < 3; j++) bins[size_t(j)] = phases[size_t(j)];
    bins[decision_lane] = s.decision_phase & 63u;

    std::array<int, lanes> set_of{};
    for (int lane = 0; lane < lanes; lane++) {
        int found = -1;
        for (int n = 0; n < result.set_count; n++)
            if (result.sets[size_t(n)].bin == bins[size_t(lane)]) found = n;
        if (found < 0) {
            found = result.set_count++;
            result.sets[size_t(found)].bin = bins[size_t(lane)];
        }
        set_of[size_t(lane)] = found;
    }

    // limits loaded at the record start
    std::array<MaskLimits, lanes> limits;
    for (int lane = 0; lane < lanes; lane++) limits[size_t(lane)] = s.mask[bins[size_t(lane)]];

    for (const EmittedUi& ui : record.stream) {
        if (ui.k < s.settle) continue;
        result.uis_checked++;
        uint8_t regions = 0;
        for (int lane = 0; lane < lanes; lane++) {
            const int64_t beta = unclipped_bin(ui.w[size_t(lane)], s.amplitude_offset, s.amplitude_shift);
            const int region = mask_region(beta, limits[size_t(lane)]);
            if (region == 0) continue;
            result.sets[size_t(set_of[size_t(lane)])].hits[size_t(region - 1)]++;
            regions = uint8_t(regions | (region << (2 * lane)));
        }
        if (regions == 0) continue;
        result.failing_count++;
        if (result.failing.size() < size_t(mask_store_capacity)) result.failing.push_back({ui.k, ui.tau, regions});
    }
    return result;
}

uint64_t mask_ui_entry(const FailingUi& ui) {
    return (uint64_t(ui.k & 0x7Fu) << 28) | (uint64_t(ui.regions) << 20) | ((ui.tau >> 11) & 0xFFFFFu);
}

uint64_t mask_record_marker(uint32_t record_number) { return (uint64_t(4) << 33) | record_number; }

uint64_t mask_start_marker(uint64_t start_time) { return (uint64_t(5) << 33) | (start_time & 0xFFFFFFFFu); }

uint64_t mask_group_marker(uint32_t k, uint64_t start_time) {
    return (uint64_t(6) << 33) | (uint64_t((k >> 7) & 0x3Fu) << 16) | ((start_time >> 32) & 0xFFFFu);
}

bool MaskStore::add(const MaskRecord& record, const FailingUi& ui) {
    if (closed_) return false;
    const bool new_record = record_ != &record;
    const uint32_t group = (ui.k >> 7) & 0x3Fu;
    const bool new_group = new_record || group != group_;
    const int needed = 1 + (new_record ? 2 : 0) + (new_group ? 1 : 0);
    if (int(entries_.size()) + needed > capacity_) {
        closed_ = true;
        return false;
    }

    if (new_record) {
        entries_.push_back(mask_record_marker(record.record_number));
        entries_.push_back(mask_start_marker(record.start_time));
    }
    if (new_group) entries_.push_back(mask_group_marker(ui.k, record.start_time));
    entries_.push_back(mask_ui_entry(ui));
    record_ = &record;
    group_ = group;
    stored_++;
    return true;
}

static void need_kept(const MaskRecord& record, size_t i) {
    if (i < record.failing.size()) return;
    std::fprintf(stderr, "sda model: failing UI %zu of record %u is past the %d kept\n", i, record.record_number,
                 mask_store_capacity);
    std::abort();
}

bool Channel::mask_selected(size_t index, uint32_t first_record, uint32_t last_record, uint32_t generation) const {
    if (selection_ && (index >= selected_.size() || !selected_[index])) return false;
    const MaskRecord& record = mask_history_[index];
    return record.record_number >= first_record && record.record_number <= last_record &&
           record.generation == generation;
}

// The takes of an exposure in order. From the take that finds a restart on, every record is
// unchecked, so the checked records have rising numbers. The take after the last one closed the
// exposure, and a restart found there took part in the close as well.
MaskExposure Channel::mask_exposure(size_t first_take, size_t takes, uint32_t generation) const {
    if (first_take + takes > takes_.size()) {
        std::fprintf(stderr, "sda model: exposure of takes %zu to %zu, %zu taken\n", first_take,
                     first_take + takes, takes_.size());
        std::abort();
    }
    MaskExposure exposure;
    exposure.generation = generation;
    for (size_t i = first_take; i < first_take + takes; i++) {
        const MaskTake& take = takes_[i];
        if (mask_restart(exposure.any_checked, exposure.last, take.record_number)) exposure.restart = true;
        const bool checked = !exposure.restart && take.mask_record >= 0 && take.generation == generation;
        if (!checked) {
            exposure.unchecked++;
            continue;
        }
        if (!exposure.any_checked) exposure.first = take.record_number;
        exposure.any_checked = true;
        exposure.last = take.record_number;
        exposure.checked++;
        exposure.records.push_back(take.mask_record);
    }
    if (first_take + takes < takes_.size()) {
        exposure.closing_known = true;
        if (mask_restart(exposure.any_checked, exposure.last, takes_[first_take + takes].record_number))
            exposure.restart = true;
    }

    // Each exposure writes the store bank of its own count bank, which is empty when it opens,
    // so what it stores never depends on when the exposure before it was released.
    MaskStore store;
    for (int index : exposure.records) {
        const MaskRecord& record = mask_history_[size_t(index)];
        bool fits = true;
        for (size_t i = 0; fits && i < record.failing_count; i++) {
            need_kept(record, i);
            fits = store.add(record, record.failing[i]);
        }
        if (!fits) break;
    }
    exposure.stored = store.stored();
    exposure.entries = uint32_t(store.entries().size());
    return exposure;
}

void Channel::select_exposure(const MaskExposure& exposure) {
    selected_.assign(mask_history_.size(), false);
    for (int index : exposure.records) selected_[size_t(index)] = true;
    selection_ = true;
}

uint32_t Channel::mask_count(int q, int region, uint32_t first_record, uint32_t last_record,
                             uint32_t generation) const {
    uint64_t sum = 0;
    for (size_t index = 0; index < mask_history_.size(); index++) {
        if (!mask_selected(index, first_record, last_record, generation)) continue;
        const MaskRecord& record = mask_history_[index];
        for (int n = 0; n < record.set_count; n++)
            if (record.sets[size_t(n)].bin == uint32_t(q)) sum += record.sets[size_t(n)].hits[size_t(region)];
    }
    return sum > 0xFFFFFFFFu ? 0xFFFFFFFFu : uint32_t(sum);
}

uint64_t Channel::mask_total(MaskTotal which, uint32_t first_record, uint32_t last_record,
                             uint32_t generation) const {
    uint64_t sum = 0;
    for (size_t index = 0; index < mask_history_.size(); index++) {
        if (!mask_selected(index, first_record, last_record, generation)) continue;
        const MaskRecord& record = mask_history_[index];
        switch (which) {
        case total_uis: sum += record.uis_checked; break;
        case total_samples: sum += uint64_t(lanes) * record.uis_checked; break;
        case total_failing: sum += record.failing_count; break;
        case total_records: sum += 1; break;
        }
    }
    const uint64_t largest = which == total_records ? 0xFFFFFFFFull : (uint64_t(1) << 48) - 1;
    return sum > largest ? largest : sum;
}

static void need_start(const MaskRecord& record) {
    if (record.start_known) return;
    std::fprintf(stderr, "sda model: record %u has a stored failing UI but no start time\n", record.record_number);
    std::abort();
}

std::vector<uint64_t> Channel::mask_entries(uint32_t first_record, uint32_t last_record, uint32_t generation,
                                            uint32_t stored_uis) const {
    MaskStore store(1 << 30);
    for (size_t index = 0; index < mask_history_.size(); index++) {
        if (!mask_selected(index, first_record, last_record, generation)) continue;
        const MaskRecord& record = mask_history_[index];
        for (size_t i = 0; i < record.failing_count && store.stored() < stored_uis; i++) {
            need_kept(record, i);
            need_start(record);
            store.add(record, record.failing[i]);
        }
    }
    if (store.stored() < stored_uis) {
        std::fprintf(stderr, "sda model: %u failing UIs asked for, %u in the records %u to %u of generation %u\n",
                     stored_uis, store.stored(), first_record, last_record, generation);
        std::abort();
    }
    return store.entries();
}

uint32_t Channel::mask_capacity_uis(uint32_t first_record, uint32_t last_record, uint32_t generation,
                                    int capacity) const {
    MaskStore store(capacity);
    for (size_t index = 0; index < mask_history_.size(); index++) {
        if (!mask_selected(index, first_record, last_record, generation)) continue;
        const MaskRecord& record = mask_history_[index];
        for (size_t i = 0; i < record.failing_count; i++) {
            need_kept(record, i);
            if (!store.add(record, record.failing[i])) return store.stored();
        }
    }
    return store.stored();
}

}  // namespace sda
