// Stimulus and expected results for the engine_back testbench, computed with
// the bit-exact model library.

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "sda_model.h"

namespace {

struct Ui {
    uint32_t k;
    uint32_t tau;
    int decision;
};

struct Record {
    uint32_t number = 0;
    std::vector<int> x;
    sda::Settings settings{};
    bool binned = true;
    bool snapshot = false;
    int exact = 1;
    int reset_at = 0;
    bool checked = false;
    uint64_t start = 0;
    uint32_t uis_checked = 0;
    uint32_t uis_failing = 0;
    bool saturated = false;
    std::vector<Ui> uis;
};

// The mask test written from the specification alone: hit counts of both
// banks and the failing-ui store of each bank under its capacity rule, without
// the queue.
struct Mask {
    std::array<uint32_t, 64> words{};
    std::array<uint64_t, 512> counts{};
    int bank = 0;
    bool storing = true;
    bool record_open = false;
    uint32_t last_group = 0;
    std::vector<uint64_t> entries;
    std::vector<size_t> ui_ends;  // entry count after each stored ui
    std::vector<uint64_t> frozen_entries;
    size_t frozen_uis = 0;

    Mask() { words.fill(0x0000007Fu); }

    static uint32_t limit(uint32_t word, int which) { return (word >> (8 * which)) & 127u; }

    int region(int32_t w, uint32_t q, const sda::Settings& s) const {
        const int32_t beta = (w - s.amplitude_offset) >> s.amplitude_shift;
        const uint32_t word = words[q];
        if (beta > int32_t(limit(word, 0))) return 1;
        if (beta < int32_t(limit(word, 1))) return 2;
        if (beta >= int32_t(limit(word, 2)) && beta <= int32_t(limit(word, 3))) return 3;
        return 0;
    }

    void fail(const Record& r, uint32_t k, uint32_t regions, uint32_t tau) {
        if (!storing) return;
        const uint32_t group = (k >> 7) & 63u;
        const size_t need = !record_open ? 4 : group != last_group ? 2 : 1;
        if (entries.size() + need > 512) {
            storing = false;
            return;
        }
        if (!record_open) {
            entries.push_back((uint64_t(0x8) << 32) | r.number);
            entries.push_back((uint64_t(0xA) << 32) | uint32_t(r.start));
        }
        if (need >= 2) entries.push_back((uint64_t(0x6) << 33) | (uint64_t(group) << 16) | ((r.start >> 32) & 0xFFFFu));
        entries.push_back((uint64_t(k & 127u) << 28) | (uint64_t(regions) << 20) | ((tau >> 11) & 0xFFFFFu));
        ui_ends.push_back(entries.size());
        record_open = true;
        last_group = group;
    }
};

Mask mask;

[[noreturn]] void fail(const std::string& message) {
    std::fprintf(stderr, "back_reference: %s\n", message.c_str());
    std::exit(1);
}

class Writer {
public:
    explicit Writer(std::FILE* out) : out_(out) {}

    void record(const Record& r) {
        const sda::Settings& s = r.settings;
        std::fprintf(out_, "record %u %zu %zu %u %u %d %d %d %d %d %d %d %u %u %d %d %d %d %d %" PRIu64 " %u %u %d\n",
                     r.number, r.x.size(), r.uis.size(), s.ui_period, s.decision_phase, s.ffe_pre, s.ffe_main,
                     s.ffe_post, s.dfe1, s.dfe2, s.slicer, s.amplitude_offset, s.amplitude_shift, s.settle,
                     r.binned ? 1 : 0, r.snapshot ? 1 : 0, r.exact, r.reset_at, r.checked ? 1 : 0, r.start,
                     r.uis_checked, r.uis_failing, r.saturated ? 1 : 0);
        for (size_t b = 0; b < r.x.size() / 8; b++) {
            uint64_t word = 0;
            for (int i = 0; i < 8; i++) word |= uint64_t(uint8_t(r.x[8 * b + size_t(i)])) << (8 * i);
            std::fprintf(out_, "%016" PRIx64 "\n", word);
        }
        for (const Ui& ui : r.uis) std::fprintf(out_, "%u %08x %d\n", ui.k, ui.tau, ui.decision);
    }

    void sweep(sda::Eyes& eyes) {
        std::fprintf(out_, "sweep\n");
        for (int c = 0; c < sda::chunk_count; c++) {
            eyes.sweep_chunk(c, 0);
            std::fprintf(out_, "%u\n", (eyes.header(c).status >> 16) & 1u);
        }
        for (uint32_t value : eyes.store()) std::fprintf(out_, "%05x\n", value);
    }

    void preload(int eye, int bank, int cell, uint32_t value) {
        std::fprintf(out_, "preload %d %d %d %u\n", eye, bank, cell, value);
    }

    void mask_words() {
        std::fprintf(out_, "mask\n");
        for (uint32_t word : mask.words) std::fprintf(out_, "%08x\n", word);
    }

    void counts(int exact) {
        std::fprintf(out_, "counts %d %zu %zu\n", exact, mask.frozen_uis, mask.frozen_entries.size());
        for (int i = 0; i < 256; i++) std::fprintf(out_, "%08" PRIx64 "\n", mask.counts[size_t(256 * (1 - mask.bank) + i)]);
        for (uint64_t entry : mask.frozen_entries) std::fprintf(out_, "%09" PRIx64 "\n", entry);
    }

    void command(const char* word) { std::fprintf(out_, "%s\n", word); }

    void finish() { std::fprintf(out_, "end\n"); }

private:
    std::FILE* out_;
};

// the back of the model on a given ui stream: resampler, equalizer, slicer and hits
void run_back(Record& r, sda::Eyes& eyes) {
    const sda::Settings& s = r.settings;
    const std::array<uint32_t, 3> phases = sda::eye_phases(r.number);
    std::array<uint32_t, sda::lanes> offsets;
    for (int j = 0; j < 3; j++) offsets[size_t(j)] = sda::instant_offset(phases[size_t(j)], s.ui_period);
    offsets[sda::decision_lane] = sda::instant_offset(s.decision_phase, s.ui_period);

    std::vector<sda::EmittedUi> stream;
    uint32_t latest = 0;
    for (const Ui& ui : r.uis) {
        sda::EmittedUi out{};
        out.k = ui.k;
        out.tau = ui.tau;
        const uint32_t start = sda::instant_base(ui.tau, latest);
        for (int lane = 0; lane < sda::lanes; lane++)
            out.y[size_t(lane)] = sda::resample(r.x, start + offsets[size_t(lane)]);
        stream.push_back(out);
        latest = std::max(latest, ui.tau);
    }
    sda::equalize(stream, s);

    std::array<uint32_t, sda::lanes> bins{phases[0], phases[1], phases[2], s.decision_phase};
    if (r.checked && !r.reset_at) mask.record_open = false;
    for (size_t n = 0; n < stream.size(); n++) {
        r.uis[n].decision = stream[n].decision;
        if (!r.binned || stream[n].k < s.settle) continue;
        if (r.checked && !r.reset_at) {
            uint32_t regions = 0;
            for (int lane = 0; lane < sda::lanes; lane++) {
                const int code = mask.region(stream[n].w[size_t(lane)], bins[size_t(lane)], s);
                regions |= uint32_t(code) << (2 * lane);
                if (code) {
                    uint64_t& count = mask.counts[size_t(256 * mask.bank) + 4 * bins[size_t(lane)] + uint32_t(code - 1)];
                    count = std::min<uint64_t>(count + 1, 0xFFFFFFFFu);
                }
            }
            r.uis_checked++;
            if (regions) {
                r.uis_failing++;
                mask.fail(r, stream[n].k, regions, stream[n].tau);
            }
        }
        // a count of one of the record's bins at 0xFFFFFFFF flags the record
        if (r.checked && !r.reset_at)
            for (uint32_t q : bins)
                for (uint32_t region = 0; region < 3; region++)
                    if (mask.counts[size_t(256 * mask.bank) + 4 * q + region] == 0xFFFFFFFFu) r.saturated = true;
        for (int j = 0; j < 3; j++) {
            eyes.add(0, stream[n].k, phases[size_t(j)],
                     sda::amplitude_bin(stream[n].y[size_t(j)], s.amplitude_offset, s.amplitude_shift));
            eyes.add(1, stream[n].k, phases[size_t(j)],
                     sda::amplitude_bin(stream[n].w[size_t(j)], s.amplitude_offset, s.amplitude_shift));
        }
    }
}

// key=value options of a command line
class Options {
public:
    explicit Options(std::istringstream& in) {
        std::string item;
        while (in >> item) {
            const size_t at = item.find('=');
            if (at == std::string::npos) fail("expected key=value, got '" + item + "'");
            keys_.push_back(item.substr(0, at));
            values_.push_back(item.substr(at + 1));
        }
    }

    long long get(const std::string& key, long long fallback) const {
        for (size_t i = 0; i < keys_.size(); i++)
            if (keys_[i] == key) return std::strtoll(values_[i].c_str(), nullptr, 0);
        return fallback;
    }

    std::string text(const std::string& key, const std::string& fallback) const {
        for (size_t i = 0; i < keys_.size(); i++)
            if (keys_[i] == key) return values_[i];
        return fallback;
    }

private:
    std::vector<std::string> keys_, values_;
};

void apply_settings(sda::Settings& s, const Options& o) {
    s.ui_period = uint32_t(o.get("ui_period", s.ui_period));
    s.decision_phase = uint32_t(o.get("decision_phase", s.decision_phase));
    s.ffe_pre = int32_t(o.get("ffe_pre", s.ffe_pre));
    s.ffe_main = int32_t(o.get("ffe_main", s.ffe_main));
    s.ffe_post = int32_t(o.get("ffe_post", s.ffe_post));
    s.dfe1 = int32_t(o.get("dfe1", s.dfe1));
    s.dfe2 = int32_t(o.get("dfe2", s.dfe2));
    s.slicer = int32_t(o.get("slicer", s.slicer));
    s.amplitude_offset = int32_t(o.get("amplitude_offset", s.amplitude_offset));
    s.amplitude_shift = uint32_t(o.get("amplitude_shift", s.amplitude_shift));
    s.settle = uint32_t(o.get("settle", s.settle));
}

// a record of nrz levels with a given ui stream, independent of the loop
Record synthetic(const Options& o, const sda::Settings& base, std::mt19937_64& random) {
    Record r;
    r.settings = base;
    apply_settings(r.settings, o);
    r.number = uint32_t(o.get("number", 0));
    r.binned = o.get("binned", 1) != 0;
    r.snapshot = o.get("snapshot", 0) != 0;
    r.exact = int(o.get("exact", 1));
    r.reset_at = int(o.get("reset_at", 0));
    r.checked = o.get("checked", 0) != 0;
    r.start = uint64_t(o.get("start", 0xABC000000ll + 40000ll * r.number)) & 0xFFFFFFFFFFFFull;
    const int length = int(o.get("length", 2048));
    if (length < 128 || length > sda::max_record_samples || length % 8) fail("bad synthetic length");
    const std::string wave = o.text("wave", "nrz");
    const uint32_t period = r.settings.ui_period;
    const int64_t jitter = o.get("jitter", 0);         // peak, 2^-16 sample, random per ui
    const int64_t wobble = o.get("wobble", 0);         // peak, 2^-16 sample, alternating sign
    const int64_t first = o.get("first", 0x18000);
    const int level = int(o.get("level", 70));

    r.x.resize(size_t(length));
    std::uniform_int_distribution<int> noise(-6, 6);
    std::uniform_int_distribution<int> bit(0, 1);
    std::uniform_int_distribution<int> any(-128, 127);
    int current = level;
    for (int n = 0; n < length; n++) {
        if (wave == "constant") {
            r.x[size_t(n)] = level;
        } else if (wave == "random") {
            r.x[size_t(n)] = any(random);
        } else {
            if ((uint64_t(n) << 16) % period < 65536) current = bit(random) ? level : -level;
            r.x[size_t(n)] = std::max(-128, std::min(127, current + noise(random)));
        }
    }

    std::uniform_int_distribution<int64_t> spread(-jitter, jitter);
    uint32_t k = uint32_t(o.get("k0", 0));
    // uis outside the emitted range are left out without a gap in k, as the loop's stream has none
    for (int64_t n = 0;; n++) {
        int64_t tau = first + n * int64_t(period) + (jitter ? spread(random) : 0) + ((n & 1) ? wobble : -wobble);
        if (tau < 0) continue;
        if (!sda::emitted(uint32_t(tau), period, length)) {
            if (tau > (int64_t(length) << 16)) break;
            continue;
        }
        r.uis.push_back({k++, uint32_t(tau), 0});
    }

    // every period uis, the next ones step back by step (2^-16 sample) and catch up again
    const long long back_every = o.get("back_every", 0);
    const int64_t back_step = o.get("back_step", 0);
    const int64_t back_uis = o.get("back_uis", 1);
    if (back_every > 0)
        for (size_t n = size_t(back_every); n < r.uis.size(); n += size_t(back_every))
            for (size_t m = 0; m < size_t(back_uis) && n + m < r.uis.size(); m++) {
                const int64_t tau = int64_t(r.uis[n + m].tau) - back_step;
                r.uis[n + m].tau = uint32_t(std::max<int64_t>(tau, 1 << 16));
            }

    // swap the instants of uis n and n + 2 every 16 uis, so that a ui starts before the ui two ahead of it
    const long long swap = o.get("swap", -1);
    if (swap >= 0)
        for (size_t n = size_t(swap); n + 2 < r.uis.size(); n += 16) std::swap(r.uis[n].tau, r.uis[n + 2].tau);
    return r;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 3) {
        std::fprintf(stderr, "usage: back_reference SCRIPT STIMULUS\n");
        return 2;
    }
    std::ifstream script(argv[1]);
    if (!script) fail(std::string("cannot open ") + argv[1]);
    std::FILE* out = std::fopen(argv[2], "w");
    if (!out) fail(std::string("cannot write ") + argv[2]);

    Writer writer(out);
    sda::Eyes eyes;
    sda::Channel channel(0);
    sda::Settings settings = sda::reset_settings();
    std::mt19937_64 random(1);

    std::string line;
    std::vector<std::string> case_lines;
    while (std::getline(script, line)) {
        std::istringstream in(line);
        std::string command;
        if (!(in >> command) || command[0] == '#') continue;

        if (command == "seed") {
            uint64_t seed = 0;
            in >> seed;
            random.seed(seed);
        } else if (command == "set") {
            apply_settings(settings, Options(in));
        } else if (command == "synthetic") {
            Record r = synthetic(Options(in), settings, random);
            sda::Eyes scratch;
            // a record cut by a reset leaves nothing: the reset clears both eyes
            run_back(r, r.reset_at ? scratch : eyes);
            if (r.reset_at) {
                // the reset clears both eyes, both count banks and the store
                const std::array<uint32_t, 64> words = mask.words;
                eyes = sda::Eyes();
                mask = Mask();
                mask.words = words;
            }
            writer.record(r);
        } else if (command == "case") {
            // records of a model case file, ui streams from the model loop
            std::string path;
            long long limit = 1 << 30;
            in >> path >> limit;
            std::ifstream cases(path);
            if (!cases) fail("cannot open " + path);
            std::string word;
            while (cases >> word && limit > 0) {
                if (word[0] == '#') {
                    std::getline(cases, word);
                } else if (word == "write") {
                    std::string name;
                    uint32_t offset = 0, value = 0;
                    cases >> name >> std::hex >> offset >> value >> std::dec;
                    if (name == "a") channel.write(offset, value);
                } else if (word == "commit") {
                    std::string name;
                    cases >> name;
                    if (name == "a") channel.write(0x140, 1);
                } else if (word == "idle") {
                    std::string name;
                    int count = 0;
                    cases >> name >> count;
                } else if (word == "invalid") {
                    std::string name;
                    uint32_t number = 0;
                    cases >> name >> number;
                    if (name == "a") channel.skip_record(number);
                } else if (word == "record") {
                    std::string name;
                    uint32_t number = 0;
                    int length = 0;
                    cases >> name >> number >> length;
                    Record r;
                    r.number = number;
                    r.x.resize(size_t(length));
                    for (int& v : r.x) cases >> v;
                    if (name != "a") continue;
                    const sda::RecordResult& result =
                        channel.end_record(r.x, number, channel.latest_generation(), true);
                    r.settings = channel.settings(channel.latest_generation());
                    for (const sda::EmittedUi& ui : result.stream) r.uis.push_back({ui.k, ui.tau, ui.decision});
                    const std::vector<Ui> from_loop = r.uis;
                    run_back(r, eyes);
                    for (size_t n = 0; n < r.uis.size(); n++)
                        if (r.uis[n].decision != from_loop[n].decision) fail("model disagrees with itself");
                    writer.record(r);
                    limit--;
                } else {
                    fail("unknown case command '" + word + "'");
                }
            }
        } else if (command == "preload") {
            int eye = 0, bank = 0, cell = 0;
            uint32_t value = 0;
            in >> eye >> bank >> cell >> value;
            const uint32_t q = uint32_t(16 * (bank & 3) + (cell >> 7));
            for (uint32_t n = 0; n < value; n++) eyes.add(eye, uint32_t(bank >> 2), q, cell & 127);
            writer.preload(eye, bank, cell, value);
        } else if (command == "sweep") {
            writer.sweep(eyes);
        } else if (command == "mask") {
            // reset, loose (rare hits, so that the store queue never fills) or dense
            const Options o(in);
            const std::string kind = o.text("kind", "reset");
            std::uniform_int_distribution<uint32_t> any(0, 127);
            for (uint32_t q = 0; q < 64; q++) {
                uint32_t upper = 127, lower = 0, low = 127, high = 0;
                if (kind == "loose") {
                    upper = 104 + any(random) % 24;
                    lower = any(random) % 25;
                    if (q % 8 == 3) {
                        low = 60 + any(random) % 8;
                        high = low + any(random) % 3;
                    }
                } else if (kind == "dense") {
                    upper = 60 + any(random) % 68;
                    lower = any(random) % 68;
                    low = any(random);
                    high = any(random);
                } else if (kind != "reset") {
                    fail("unknown mask kind " + kind);
                }
                mask.words[q] = upper | (lower << 8) | (low << 16) | (high << 24);
            }
            writer.mask_words();
        } else if (command == "countload") {
            // a count word of the open bank brought near its limit
            uint32_t word = 0, value = 0;
            in >> word >> value;
            mask.counts[size_t(256 * mask.bank) + word] = value;
            std::fprintf(out, "countload %u %u\n", 256 * mask.bank + word, value);
        } else if (command == "freeze") {
            writer.command("freeze");
            // the closed exposure's store freezes, the new one starts on the empty bank
            mask.bank = 1 - mask.bank;
            mask.frozen_entries = std::move(mask.entries);
            mask.frozen_uis = mask.ui_ends.size();
            mask.entries.clear();
            mask.ui_ends.clear();
            mask.storing = true;
            mask.record_open = false;
        } else if (command == "counts") {
            writer.counts(int(Options(in).get("exact", 1)));
        } else if (command == "release") {
            writer.command("release");
            for (int i = 0; i < 256; i++) mask.counts[size_t(256 * (1 - mask.bank) + i)] = 0;
            mask.frozen_entries.clear();
            mask.frozen_uis = 0;
        } else {
            fail("unknown command '" + command + "'");
        }
    }
    writer.finish();
    std::fclose(out);
    return 0;
}
