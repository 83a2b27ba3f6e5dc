#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "sda_model.h"

namespace {

struct Options {
    std::string input;
    std::string output;
    bool uis = true;
    bool crossings = true;
    bool eyes = true;
    bool timing = false;
    int chunks_per_gap = 3;
    int release_delay = 0;
};

[[noreturn]] void usage(const char* message) {
    if (message) std::fprintf(stderr, "sda_run: %s\n", message);
    std::fprintf(stderr,
                 "usage: sda_run [options] CASE\n"
                 "  -o FILE              write the results to FILE instead of standard output\n"
                 "  --no-ui              leave out the UI lines\n"
                 "  --no-crossings       leave out the crossing lines\n"
                 "  --no-eyes            leave out the sweeps\n"
                 "  --chunks-per-gap N   sweep chunks run between two records (3)\n"
                 "  --release-delay N    records the host holds a full store (0)\n"
                 "  --time               print the processing time to standard error\n");
    std::exit(2);
}

class Tokens {
public:
    Tokens(std::istream& in, const std::string& name) : in_(in), name_(name) {}

    bool next(std::string& token) {
        while (true) {
            if (line_stream_ >> token) {
                if (token[0] != '#') return true;
                line_stream_.setstate(std::ios::failbit);
                continue;
            }
            std::string line;
            if (!std::getline(in_, line)) return false;
            line_number_++;
            line_stream_.clear();
            line_stream_.str(line);
        }
    }

    std::string word(const char* what) {
        std::string token;
        if (!next(token)) fail(std::string("end of file, expected ") + what);
        return token;
    }

    long long number(const char* what) {
        const std::string token = word(what);
        char* end = nullptr;
        const long long value = std::strtoll(token.c_str(), &end, 0);
        if (!end || *end) fail("bad " + std::string(what) + " '" + token + "'");
        return value;
    }

    [[noreturn]] void fail(const std::string& message) const {
        std::fprintf(stderr, "sda_run: %s:%d: %s\n", name_.c_str(), line_number_, message.c_str());
        std::exit(1);
    }

private:
    std::istream& in_;
    std::string name_;
    std::istringstream line_stream_;
    int line_number_ = 0;
};

int channel_index(Tokens& tokens) {
    const std::string name = tokens.word("channel");
    if (name == "a" || name == "A") return 0;
    if (name == "b" || name == "B") return 1;
    tokens.fail("bad channel '" + name + "'");
}

void print_record(std::FILE* out, char channel, const sda::RecordResult& r, const Options& options) {
    std::fprintf(out, "record %c %u generation %u binned %d length %d uis %zu crossings %zu\n", channel,
                 r.record_number, r.generation, r.binned ? 1 : 0, r.length, r.stream.size(),
                 r.timestamps.size());
    std::fprintf(out, "log");
    for (uint32_t word : r.log) std::fprintf(out, " %08x", word);
    std::fprintf(out, "\n");

    if (options.uis)
        for (const sda::EmittedUi& ui : r.stream) std::fprintf(out, "ui %u %08x %d\n", ui.k, ui.tau, ui.decision);

    if (options.crossings)
        for (const sda::LoopUi& ui : r.loop.uis)
            if (ui.has_crossing) std::fprintf(out, "crossing %u %u %d %d\n", ui.k, ui.t, ui.rising ? 1 : 0, ui.e);
}

void print_sweeps(std::FILE* out, char channel, const sda::Acquisition& acquisition) {
    int index = 0;
    for (const auto& sweep : acquisition.sweeps()) {
        std::fprintf(out, "sweep %c %d after %u\n", channel, index++, sweep.after_record);
        for (int c = 0; c < sda::chunk_count; c++) {
            const sda::ChunkHeader& h = sweep.headers[size_t(c)];
            std::fprintf(out, "chunk %d %u %u %u %08x\n", c, h.first, h.last, h.count, h.status);
        }
        for (int entry = 0; entry < sda::store_entries; entry++) {
            const uint32_t value = sweep.store[size_t(entry)];
            if (value) std::fprintf(out, "bin %d %d %d %u\n", entry >> 13, (entry >> 7) & 63, entry & 127, value);
        }
    }
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        const std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) usage(("missing value after " + arg).c_str());
            return argv[++i];
        };
        if (arg == "-o")
            options.output = value();
        else if (arg == "--no-ui")
            options.uis = false;
        else if (arg == "--no-crossings")
            options.crossings = false;
        else if (arg == "--no-eyes")
            options.eyes = false;
        else if (arg == "--time")
            options.timing = true;
        else if (arg == "--chunks-per-gap")
            options.chunks_per_gap = std::atoi(value().c_str());
        else if (arg == "--release-delay")
            options.release_delay = std::atoi(value().c_str());
        else if (arg == "-h" || arg == "--help")
            usage(nullptr);
        else if (!arg.empty() && arg[0] == '-' && arg != "-")
            usage(("unknown option " + arg).c_str());
        else if (options.input.empty())
            options.input = arg;
        else
            usage("more than one case file");
    }
    if (options.input.empty()) usage("no case file");
    if (options.chunks_per_gap < 1) usage("--chunks-per-gap must be at least 1");

    std::ifstream file;
    std::istream* in = &std::cin;
    if (options.input != "-") {
        file.open(options.input);
        if (!file) {
            std::fprintf(stderr, "sda_run: cannot open %s\n", options.input.c_str());
            return 1;
        }
        in = &file;
    }

    std::FILE* out = stdout;
    if (!options.output.empty()) {
        out = std::fopen(options.output.c_str(), "w");
        if (!out) {
            std::fprintf(stderr, "sda_run: cannot write %s\n", options.output.c_str());
            return 1;
        }
    }

    std::unique_ptr<sda::Acquisition> channels[2];
    for (int c = 0; c < 2; c++)
        channels[c] = std::make_unique<sda::Acquisition>(c, options.chunks_per_gap, options.release_delay);

    Tokens tokens(*in, options.input);
    std::string command;
    std::vector<int> samples;
    double seconds = 0;
    size_t records = 0;
    while (tokens.next(command)) {
        if (command == "write") {
            const int c = channel_index(tokens);
            const long long offset = tokens.number("offset");
            const long long value = tokens.number("value");
            channels[c]->write(uint32_t(offset), uint32_t(value));
        } else if (command == "commit") {
            channels[channel_index(tokens)]->write(0x140, 1);
        } else if (command == "commit_take") {
            channels[channel_index(tokens)]->commit_at_take();
        } else if (command == "record") {
            const int c = channel_index(tokens);
            const long long number = tokens.number("record number");
            const long long length = tokens.number("record length");
            if (length < 8 || length > sda::max_record_samples || length % 8)
                tokens.fail("record length must be a multiple of 8 from 8 to 24576");
            samples.resize(size_t(length));
            for (long long n = 0; n < length; n++) {
                const long long code = tokens.number("sample");
                if (code < -128 || code > 127) tokens.fail("sample outside -128..127");
                samples[size_t(n)] = int(code);
            }
            const auto begin = std::chrono::steady_clock::now();
            const sda::RecordResult& r = channels[c]->record(samples, uint32_t(number));
            seconds += std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
            records++;
            print_record(out, c ? 'b' : 'a', r, options);
        } else if (command == "idle") {
            const int c = channel_index(tokens);
            const long long chunks = tokens.number("chunk count");
            if (chunks < 0) tokens.fail("negative chunk count");
            channels[c]->idle(int(chunks));
        } else if (command == "invalid") {
            const int c = channel_index(tokens);
            const long long number = tokens.number("record number");
            channels[c]->invalid_record(uint32_t(number), sda::flag_invalid);
            std::fprintf(out, "invalid %c %lld\n", c ? 'b' : 'a', number);
        } else {
            tokens.fail("unknown command '" + command + "'");
        }
    }

    for (int c = 0; c < 2; c++) {
        channels[c]->finish();
        if (options.eyes) print_sweeps(out, c ? 'b' : 'a', *channels[c]);
    }
    if (out != stdout) std::fclose(out);
    if (options.timing)
        std::fprintf(stderr, "sda_run: %zu records processed in %.3f s (%.2f ms per record)\n", records, seconds,
                     records ? 1000 * seconds / double(records) : 0.0);
    return 0;
}
