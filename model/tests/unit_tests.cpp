#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <set>
#include <string>
#include <vector>

#include "sda_dpi.h"
#include "sda_model.h"
#include "sda_regs.h"

using namespace sda;

namespace {

// harness: --mutate NAME corrupts every expected value of test NAME, which must then fail
struct Test {
    const char* name;
    std::function<void()> body;
};

std::vector<Test>& tests() {
    static std::vector<Test> list;
    return list;
}

struct Register {
    Register(const char* name, std::function<void()> body) { tests().push_back({name, body}); }
};

#define TEST(name)                                  \
    static void test_##name();                      \
    static Register register_##name(#name, test_##name); \
    static void test_##name()

bool mutate = false;
int checks = 0;
int failed_checks = 0;
std::string first_failure;

void record(bool ok, const std::string& message) {
    checks++;
    if (ok) return;
    failed_checks++;
    if (first_failure.empty()) first_failure = message;
}

void expect_eq(long long got, long long expected, const char* what) {
    if (mutate) expected ^= 1;
    char text[256];
    std::snprintf(text, sizeof text, "%s: got %lld, expected %lld", what, got, expected);
    record(got == expected, text);
}

void expect_true(bool value, const char* what) {
    if (mutate) value = !value;
    record(value, what);
}

void expect_within(double got, double bound, const char* what) {
    if (mutate) bound = -1;
    char text[256];
    std::snprintf(text, sizeof text, "%s: |%g| exceeds %g", what, got, bound);
    record(std::fabs(got) <= bound, text);
}

// deterministic generator for the randomized tests
struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
    uint64_t next() {
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state;
    }
    int64_t range(int64_t low, int64_t high) { return low + int64_t(next() % uint64_t(high - low + 1)); }
};

Settings quiet_settings() {
    Settings s = reset_settings();
    s.kp = 0;
    s.ki_mant = 0;
    s.ki_exp = 0;
    return s;
}

std::vector<int> square_wave(int length, int half_period, int amplitude) {
    std::vector<int> x(static_cast<size_t>(length));
    for (int i = 0; i < length; i++) x[size_t(i)] = ((i / half_period) % 2) ? amplitude : -amplitude;
    return x;
}

// edge finder

TEST(reciprocal_table) {
    expect_eq(reciprocal(1), 65535, "R[1]");
    expect_eq(reciprocal(2), 32768, "R[2]");
    expect_eq(reciprocal(3), 21845, "R[3]");
    expect_eq(reciprocal(100), 655, "R[100]");
    expect_eq(reciprocal(255), 257, "R[255]");
}

TEST(edge_fractions) {
    // rising from -50 to 50 at threshold 0: n = 50, R[100] = 655, f = 32750 >> 8 = 127
    EdgeResult r = find_edges({-50, 50}, 0, 4);
    expect_eq(long(r.crossings.size()), 1, "one crossing");
    expect_eq(r.crossings[0].t, 127, "t of the mid crossing");
    expect_eq(r.crossings[0].rising, 1, "rising");

    // falling from 30 to -90 at threshold -10: n = 40, d = -120, R[120] = 546, f = 21840 >> 8 = 85, i = 3
    r = find_edges({40, 35, 30, -90, -95}, -10, 2);
    expect_eq(long(r.crossings.size()), 1, "one falling crossing");
    expect_eq(r.crossings[0].t, 2 * 256 + 85, "t of the falling crossing");
    expect_eq(r.crossings[0].rising, 0, "falling");

    // a step of one code: R[1] = 65535, n = 1, f = min(255, 65535 >> 8) = 255
    r = find_edges({-1, 0}, 0, 0);
    expect_eq(r.crossings[0].t, 255, "t of a one-code step");

    // the sample before lies inside the band on the far side of the threshold: n < 0, so f = 0
    r = find_edges({-20, 3, 2, 20}, 0, 5);
    expect_eq(long(r.crossings.size()), 1, "crossing through the band");
    expect_eq(r.crossings[0].t, 2 * 256, "f is 0 when n is negative");
}

TEST(edge_hysteresis_and_blocks) {
    // wiggles inside the band make no crossing
    EdgeResult r = find_edges({-10, 3, -3, 3, -3, 3, -3, -10}, 0, 4);
    expect_eq(long(r.crossings.size()), 0, "no crossing inside the band");

    // s[0] is taken against the threshold alone
    r = find_edges({2, -5}, 0, 4);
    expect_eq(long(r.crossings.size()), 1, "falling out of s[0] = 1");

    // six crossings in block 1 (samples 8 to 15): the first four are kept, two counted
    std::vector<int> x(24, -50);
    for (int i = 9; i <= 14; i++) x[size_t(i)] = (i % 2) ? 50 : -50;
    r = find_edges(x, 0, 4);
    expect_eq(long(r.crossings.size()), 4, "kept crossings");
    expect_eq(r.dropped, 2, "dropped crossings");
    expect_eq(r.crossings[3].sample, 12, "last kept crossing");

    // a crossing at sample 8 is the first of block 1
    std::vector<int> y(16, -50);
    for (int i = 1; i < 7; i += 2) y[size_t(i)] = 50;   // six crossings at 1 to 6 fill block 0
    for (int i = 8; i < 16; i++) y[size_t(i)] = 50;
    r = find_edges(y, 0, 4);
    expect_eq(long(r.crossings.size()), 5, "crossing at sample 8 kept");
    expect_eq(r.dropped, 2, "block 0 overflow");
    expect_eq(r.crossings[4].sample, 8, "crossing at the block boundary");
}

// loop

TEST(gains_reset_values) {
    const Gains g = form_gains(0x1EE, 0x2D1, 15);
    expect_eq(g.ki17, 0, "ki17");
    expect_eq(g.k1, 494, "K1");
    expect_eq(g.a, 493, "A");
    expect_eq(g.a1, 494, "A1");
    expect_eq(g.b, 494, "B");
    expect_eq(g.c, 718, "C");
    expect_eq(g.d, 721, "D");

    const Gains h = form_gains(100000, 65536, 0);
    expect_eq(h.k1, 131071, "K1 limited");
    expect_eq(h.a1, 131071, "A1 limited");
    expect_eq(h.a, 1, "A with a large K1");
    expect_eq(h.c, (65536LL * 1) >> 17, "C with a large K1");

    // the integral term no longer enters A or A1
    const Gains m = form_gains(20000, 12000, 1);
    expect_eq(m.k1, 26000, "K1 with ki17");
    expect_eq(m.a, 26000 - 5157, "A");
    expect_eq(m.a1, 26000, "A1");
    expect_eq(m.c, 9619, "C");
}

// values scaled by 2^80, exact for one pair (every divisor is a power of two up to 2^32)
using Wide = __int128;
constexpr int scale_bits = 80;

Wide gain_product(long long gain, int shift, Wide x) { return (x * gain) / (Wide(1) << shift); }

struct Reference {
    Wide tau, nu;
};

// the per-UI loop: e = t - tau, tau += T + lambda + (Kp + Ki) e, nu += Ki e
Reference per_ui(Reference s, Wide lambda, bool present, uint32_t t, uint32_t period, uint32_t kp,
                 uint32_t ki_mant, uint32_t ki_exp) {
    const Wide e = present ? (Wide(256) * t << 64) - s.tau : 0;
    const Wide integral = gain_product(ki_mant, int(17 + ki_exp), e);
    s.tau += (Wide(period) << 64) + lambda + gain_product(kp, 17, e) + integral;
    s.nu += integral;
    return s;
}

bool compare_pair(Random& random, bool pa, bool pb, double& worst_tau, double& worst_nu) {
    const uint32_t period = uint32_t(random.range(2 << 16, 100 << 16));
    const uint32_t ki_exp = uint32_t(random.range(0, 15));
    const uint32_t kp = uint32_t(random.range(0, 1 << 16));
    uint32_t ki_mant = uint32_t(random.range(1 << 10, (1 << 17) - 1));
    while (kp + 2 * (ki_mant >> ki_exp) >= (1u << 17) - 1) ki_mant >>= 1;
    const Gains gains = form_gains(kp, ki_mant, ki_exp);

    PairState state{uint32_t(random.range(1 << 24, 1 << 26)), random.range(-(1LL << 28), 1LL << 28)};
    const int64_t nu_lagged = random.range(-(1LL << 28), 1LL << 28);
    const int64_t spread = int64_t(period) * 2 / 5;
    const int64_t lambda = nu_lagged >> 16;
    const uint32_t ta = uint32_t((int64_t(state.tau) + random.range(-spread, spread)) / 256);
    const uint32_t tb = uint32_t((int64_t(state.tau) + period + lambda + random.range(-spread, spread)) / 256);

    const PairOutput out = pair_update(state, nu_lagged, {pa, pb, ta, tb}, gains, period, 0xFFFF);
    if (out.limited) return false;

    // both UIs of the pair see the same lagged nu
    Reference r{Wide(state.tau) << 64, Wide(state.nu) << 48};
    const Wide lagged = Wide(nu_lagged) << 48;
    r = per_ui(r, lagged, pa, ta, period, kp, ki_mant, ki_exp);
    r = per_ui(r, lagged, pb, tb, period, kp, ki_mant, ki_exp);

    const double tau_error = double((Wide(out.next.tau) << 64) - r.tau) / std::ldexp(1.0, 64);
    const double nu_error = double((Wide(out.next.nu) << 48) - r.nu) / std::ldexp(1.0, 48);

    // rounding: each error is floored to 2^-10 sample, each gain loses up to a few 2^-17 units
    const double k1 = (kp + std::ldexp(double(ki_mant), -int(ki_exp))) / 131072.0;
    const double ki = std::ldexp(double(ki_mant), -int(17 + ki_exp));
    const double ea = std::fabs(double(out.ea)), eb = std::fabs(double(out.eb));
    const double tau_bound = 8 + 64 * 1.01 * (2 * k1 + ki) * (1 + k1) + (5 * ea + 3 * eb) / 2048;
    const double nu_bound = 4 + std::ldexp(1.0, 22) * 1.01 * 2 * ki * (1 + k1) + 3 * (ea + eb) * std::ldexp(1.0, 5 - int(ki_exp)) +
                            std::ldexp(1.0, 16) * ki;

    worst_tau = std::max(worst_tau, std::fabs(tau_error) / tau_bound);
    worst_nu = std::max(worst_nu, std::fabs(nu_error) / nu_bound);
    return true;
}

TEST(pair_update_against_per_ui_rational) {
    Random random(7);
    for (int variant = 0; variant < 3; variant++) {
        double worst_tau = 0, worst_nu = 0;
        int compared = 0;
        for (int n = 0; n < 20000; n++) compared += compare_pair(random, variant != 2, variant != 1, worst_tau, worst_nu);
        expect_true(compared > 10000, "most cases stay inside the nu limit");
        const char* names[] = {"both crossings", "first only", "second only"};
        char what[96];
        std::snprintf(what, sizeof what, "tau error over its rounding bound, %s", names[variant]);
        expect_within(worst_tau, 1.0, what);
        std::snprintf(what, sizeof what, "nu error over its rounding bound, %s", names[variant]);
        expect_within(worst_nu, 1.0, what);
    }
}

TEST(pair_update_tau_b_and_limit) {
    const Gains gains = form_gains(4096, 2048, 3);
    const PairState state{100 << 16, 0};
    const uint32_t period = 4 << 16;
    // crossing a quarter sample late in UI a: ea = 256, tau(b) = tau + T + (K1 * 256) >>> 11
    const PairOutput out = pair_update(state, 0, {true, false, (100 << 8) + 64, 0}, gains, period, 0xFFFF);
    expect_eq(out.ea, 256, "ea");
    expect_eq(out.tau_b, (100 << 16) + period + ((gains.k1 * 256) >> 11), "tau(b)");
    expect_eq(out.next.nu, ((gains.d * 256) << 5) >> 3, "nu after one error");

    const PairOutput limited = pair_update(state, 0, {true, false, (100 << 8) + 64, 0}, gains, period, 1);
    expect_eq(limited.next.nu, 1 << 16, "nu clamped to the limit");
    expect_true(limited.limited, "limit flagged");

    const PairOutput negative = pair_update(state, 0, {true, false, (100 << 8) - 64, 0}, gains, period, 1);
    expect_eq(negative.next.nu, -(1 << 16), "nu clamped to minus the limit");

    // phase, tau(b) and eb take the lagged nu, which is floored to 2^-16 sample; the state's own nu only accumulates
    const PairState moving{100 << 16, 7LL << 24};
    const int64_t lagged = -(3LL << 20) - 5;
    const int64_t lambda = -(3 << 4) - 1;
    const uint32_t tb = uint32_t(((100 << 16) + period + lambda + (64 << 6)) >> 8);
    const PairOutput late = pair_update(moving, lagged, {false, true, 0, tb}, gains, period, 0xFFFF);
    expect_eq(late.tau_b, (100 << 16) + period + lambda, "tau(b) with the lagged nu");
    expect_eq(late.eb, (int64_t(256) * tb - (100 << 16) - period - lambda) >> 6, "eb against the lagged nu");
    expect_eq(late.next.tau, (100 << 16) + 2 * period + 2 * lambda + ((gains.b * late.eb) >> 11),
              "tau after the pair");
    expect_eq(late.next.nu, (7LL << 24) + (((gains.d * late.eb) << 5) >> 3), "nu after the pair");
}

TEST(assignment_windows) {
    // zero gains keep the grid at tau(0) + k T with T = 4 samples and windows of +-2 samples
    Settings s = quiet_settings();
    s.ui_period = 4 << 16;
    std::vector<Crossing> crossings = {
        {10 * 256, true, 11}, {12 * 256, false, 13}, {16 * 256 - 1, true, 16}, {16 * 256, false, 17},
        {26 * 256, true, 27},
    };
    LoopResult r = run_loop(crossings, 64, s, 0);

    expect_eq(long(r.uis.size()), 12, "UIs processed in 64 samples");
    expect_eq(r.uis[0].t, 10 * 256, "UI 0 takes the first crossing");
    expect_eq(r.uis[0].e, 0, "UI 0 has zero error");
    expect_eq(r.uis[1].t, 12 * 256, "a crossing on the bound starts the next UI");
    expect_eq(r.uis[2].t, 16 * 256, "UI 2");
    expect_eq(r.uis[3].has_crossing, 0, "UI 3 empty");
    expect_eq(r.uis[4].t, 26 * 256, "UI 4");
    expect_eq(r.extra_crossings, 1, "second crossing of UI 1 dropped");
    expect_eq(r.crossing_count, 4, "crossings assigned");
    expect_eq(r.uis[1].e, -2 * 1024, "error at the window edge");
    expect_eq(r.uis[11].tau, (10 + 44) << 16, "tau of the last UI");
    expect_eq(r.tau_last, (10 + 44) << 16, "tau_last");

    // pair 5 needs W(12) = 56 samples <= L - 1
    r = run_loop(crossings, 57, s, 0);
    expect_eq(long(r.uis.size()), 12, "UIs processed in 57 samples");
    r = run_loop(crossings, 56, s, 0);
    expect_eq(long(r.uis.size()), 10, "UIs processed in 56 samples");

    // no crossing, no UI
    r = run_loop({}, 64, s, 0);
    expect_eq(long(r.uis.size()), 0, "no UI without a crossing");
}

// a plain reading of the assignment rule and the lag of nu, built on pair_update
LoopResult reference_loop(const std::vector<Crossing>& crossings, int length, const Settings& s, int64_t nu) {
    LoopResult result;
    const Gains gains = form_gains(s.kp, s.ki_mant, s.ki_exp);
    std::vector<PairState> history;
    PairState state{256u * crossings[0].t, nu};
    std::vector<bool> taken(crossings.size(), false);
    for (int j = 0;; j++) {
        history.push_back(state);
        const PairState base = j >= 8 ? history[size_t(j - 8)] : history[0];
        const int64_t kb = j >= 8 ? 2 * j - 16 : 0;
        auto w = [&](int64_t k) {
            return int64_t(base.tau) + (k - kb) * (int64_t(s.ui_period) + (base.nu >> 16)) - (s.ui_period >> 1);
        };
        if (w(2 * j + 2) > (int64_t(length - 1) << 16)) break;
        long first[2] = {-1, -1};
        for (int half = 0; half < 2; half++)
            for (size_t n = 0; n < crossings.size(); n++)
                if (!taken[n] && 256 * int64_t(crossings[n].t) < w(2 * j + 1 + half)) {
                    taken[n] = true;
                    if (first[half] < 0)
                        first[half] = long(n);
                    else
                        result.extra_crossings++;
                }
        const PairInput in{first[0] >= 0, first[1] >= 0, first[0] >= 0 ? crossings[size_t(first[0])].t : 0,
                           first[1] >= 0 ? crossings[size_t(first[1])].t : 0};
        const int64_t lagged = j >= 2 ? history[size_t(j - 2)].nu : history[0].nu;
        const PairOutput out = pair_update(state, lagged, in, gains, s.ui_period, s.nu_limit);
        result.uis.push_back({uint32_t(2 * j), state.tau, in.pa, in.ta, false, out.ea});
        result.uis.push_back({uint32_t(2 * j + 1), out.tau_b, in.pb, in.tb, false, 0});
        state = out.next;
    }
    result.nu_end = state.nu;
    return result;
}

TEST(assignment_with_lagged_base) {
    // jittered crossings, a phase step and strong gains make the lagged grid differ from the state
    Settings s = reset_settings();
    s.kp = 20000;
    s.ki_mant = 3000;
    s.ki_exp = 2;
    s.ui_period = 5 << 16;
    Random random(3);
    std::vector<Crossing> crossings;
    double time = 7.3;
    for (int k = 0; k < 400; k++) {
        const double step = k > 150 ? 1.6 : 0.0;
        const double jitter = (double(random.range(-1000, 1000)) / 1000.0) * 1.2;
        if (random.range(0, 3) != 0) crossings.push_back({uint32_t((time + step + jitter) * 256), true, 0});
        if (random.range(0, 9) == 0) crossings.push_back({uint32_t((time + step + jitter + 0.7) * 256), true, 0});
        time += 5.002;
    }
    std::sort(crossings.begin(), crossings.end(), [](const Crossing& a, const Crossing& b) { return a.t < b.t; });
    // a carried nu of 0.002 sample matches the 5.002-sample UI
    const LoopResult got = run_loop(crossings, 2048, s, 8589935);
    const LoopResult expected = reference_loop(crossings, 2048, s, 8589935);

    expect_eq(long(got.uis.size()), long(expected.uis.size()), "UIs processed");
    long mismatches = 0;
    for (size_t n = 0; n < std::min(got.uis.size(), expected.uis.size()); n++)
        if (got.uis[n].tau != expected.uis[n].tau || got.uis[n].has_crossing != expected.uis[n].has_crossing ||
            got.uis[n].t != expected.uis[n].t)
            mismatches++;
    expect_eq(mismatches, 0, "UIs that differ from the plain reading");
    expect_eq(got.extra_crossings, expected.extra_crossings, "extra crossings");
    expect_eq(got.nu_end, expected.nu_end, "nu at the end");
    expect_true(got.extra_crossings > 10, "the case drops crossings");
}

TEST(lock_rule) {
    Settings s = quiet_settings();
    s.ui_period = 4 << 16;
    // 34 UIs with crossings on the grid, two of them more than a quarter UI (1 sample) off
    std::vector<Crossing> crossings;
    for (int k = 0; k < 34; k++) {
        double offset = (k == 10 || k == 20) ? 1.2 : 0.0;
        crossings.push_back({uint32_t((8 + 4 * k + offset) * 256), true, 0});
    }
    LoopResult r = run_loop(crossings, 8 + 4 * 34, s, 0);
    expect_eq(r.crossing_count, 34, "UIs with a crossing");
    expect_eq(r.wide_errors, 2, "wide errors");
    expect_true(r.locked, "2 x 16 <= 34 is locked");

    crossings[5].t += 300;
    r = run_loop(crossings, 8 + 4 * 34, s, 0);
    expect_eq(r.wide_errors, 3, "three wide errors");
    expect_true(!r.locked, "3 x 16 > 34 is not locked");

    // exactly a quarter UI is not wide
    crossings[5].t = uint32_t((8 + 4 * 5 + 1.0) * 256);
    r = run_loop(crossings, 8 + 4 * 34, s, 0);
    expect_eq(r.wide_errors, 2, "a quarter UI is not wide");
}

// instants and back end

TEST(emission_rule) {
    const uint32_t period = 4 << 16;
    expect_true(!emitted((1 << 16) - 1, period, 100), "tau below one sample");
    expect_true(emitted(1 << 16, period, 100), "tau at one sample");
    expect_true(emitted((97u << 16) - period, period, 100), "tau + T at L - 3");
    expect_true(!emitted((97u << 16) - period + 1, period, 100), "tau + T past L - 3");
}

TEST(instant_phases) {
    expect_eq(instant_offset(32, 4 << 16), 2 << 16, "half of a 4-sample UI");
    expect_eq(instant_offset(21, 0x9C4000), (21LL * 0x9C4000) >> 6, "phase 21 at 25 Mb/s");
    expect_eq(instant_offset(1, 3), 0, "offset floors");
    const auto phases = eye_phases(43);
    expect_eq(phases[0], 43, "q0 at m = 43");
    expect_eq(phases[1], 0, "q1 wraps");
    expect_eq(phases[2], 21, "q2 wraps");

    // every time bin gets each eye instant once in 64 records
    bool each_once = true;
    for (int j = 0; j < 3; j++) {
        std::vector<int> hits(64, 0);
        for (uint32_t m = 0; m < 64; m++) hits[eye_phases(m)[size_t(j)]]++;
        for (int q = 0; q < 64; q++) each_once = each_once && hits[size_t(q)] == 1;
    }
    expect_true(each_once, "each bin once per eye instant in 64 records");
}

TEST(bank_mapping) {
    // the six eye hits of two consecutive UIs land in six different banks, for every m and start parity
    int conflicts = 0, minimum_gap = 64;
    for (uint32_t m = 0; m < 64; m++) {
        const auto q = eye_phases(m);
        for (uint32_t k = 0; k < 2; k++) {
            std::set<int> banks;
            for (uint32_t ui = k; ui < k + 2; ui++)
                for (int j = 0; j < 3; j++) banks.insert(Eyes::bank(ui, q[size_t(j)]));
            if (banks.size() != 6) conflicts++;
        }
        for (int a = 0; a < 3; a++)
            for (int b = a + 1; b < 3; b++) {
                const int gap = std::abs(int(q[size_t(a)]) - int(q[size_t(b)]));
                minimum_gap = std::min(minimum_gap, std::min(gap, 64 - gap));
            }
    }
    expect_eq(conflicts, 0, "cycles with two hits in one bank");
    expect_eq(minimum_gap, 21, "closest eye instants, in bins");
    expect_eq(Eyes::bank(5, 37), 6, "bank of an odd UI in quarter 2");
    expect_eq(Eyes::cell(37, 100), 128 * 5 + 100, "cell in the bank");
}

TEST(resampler) {
    std::vector<int> x = {10, -20, 30, 100, -128, 127, 5, 0};
    // phase 0 picks x[n] exactly, times 32
    expect_eq(resample(x, 3u << 16), 3200, "phase 0");
    // a constant input passes with unit gain at every phase
    std::vector<int> flat(8, -77);
    bool unit = true;
    for (uint32_t phase = 0; phase < 64; phase++) unit = unit && resample(flat, (3u << 16) | (phase << 10)) == -77 * 32;
    expect_true(unit, "unit DC gain at every phase");
    // the low ten bits of the instant do not matter
    expect_eq(resample(x, (3u << 16) | (17u << 10) | 1023u), resample(x, (3u << 16) | (17u << 10)), "low bits");

    // phase 32 by hand: (h0 x[2] + h1 x[3] + h2 x[4] + h3 x[5] + 16) >>> 5
    long long sum = 0;
    for (int i = 0; i < 4; i++) sum += resampler_coefficient(32, i) * x[size_t(2 + i)];
    expect_eq(resample(x, (3u << 16) | (32u << 10)), (sum + 16) >> 5, "phase 32");

    // mirror symmetry of the table and taps that sum to 1024
    bool mirrored = true, flat_gain = true;
    for (int phase = 0; phase < 64; phase++) {
        int total = 0;
        for (int i = 0; i < 4; i++) total += resampler_coefficient(phase, i);
        flat_gain = flat_gain && total == 1024;
        if (phase > 0)
            for (int i = 0; i < 4; i++)
                mirrored = mirrored && resampler_coefficient(phase, i) == resampler_coefficient(64 - phase, 3 - i);
    }
    expect_true(flat_gain, "taps sum to 1024");
    expect_true(mirrored, "h[64 - mu][i] = h[mu][3 - i]");
}

EmittedUi lane_ui(int32_t value) {
    EmittedUi ui{};
    ui.y.fill(value);
    return ui;
}

TEST(ffe) {
    Settings s = reset_settings();
    s.ffe_pre = -512;    // -0.125
    s.ffe_main = 4096 + 1024;
    s.ffe_post = -1024;
    std::vector<EmittedUi> stream = {lane_ui(3200), lane_ui(-3200), lane_ui(1000)};
    equalize(stream, s);
    // UI 0: no earlier UI; (-512 * -3200 + 5120 * 3200 + 2048) >>> 12 = 4400
    expect_eq(stream[0].z[0], 4400, "z of the first UI");
    // UI 1: (-512 * 1000 + 5120 * -3200 - 1024 * 3200 + 2048) >>> 12 = -4925 (floor of -4924.5)
    expect_eq(stream[1].z[1], -4925, "z rounds toward minus infinity after the offset");
    // UI 2: no later UI; (5120 * 1000 - 1024 * -3200 + 2048) >>> 12 = 2050
    expect_eq(stream[2].z[3], 2050, "z of the last UI");

    s.ffe_pre = 0;
    s.ffe_post = 0;
    s.ffe_main = 32767;
    std::vector<EmittedUi> big = {lane_ui(30000), lane_ui(-30000)};
    equalize(big, s);
    expect_eq(big[0].z[0], 32767, "z saturates high");
    expect_eq(big[1].z[0], -32768, "z saturates low");
}

TEST(dfe_and_slicer) {
    Settings s = reset_settings();
    s.dfe1 = 300;
    s.dfe2 = -100;
    s.slicer = 0;
    std::vector<EmittedUi> stream = {lane_ui(200), lane_ui(-1000), lane_ui(50), lane_ui(-250)};
    equalize(stream, s);
    // decisions before the stream read 0 (sigma -1): w0 = 200 + 300 - 100 = 400 -> 1
    expect_eq(stream[0].w[3], 400, "w of the first UI");
    expect_eq(stream[0].decision, 1, "decision 0");
    // sigma(0) = +1, sigma(-1) = -1: w1 = -1000 - 300 - 100 = -1400 -> 0
    expect_eq(stream[1].w[0], -1400, "w of UI 1 on an eye lane");
    expect_eq(stream[1].decision, 0, "decision 1");
    // sigma(1) = -1, sigma(0) = +1: w2 = 50 + 300 + 100 = 450 -> 1
    expect_eq(stream[2].w[2], 450, "w of UI 2");
    // sigma(2) = +1, sigma(1) = -1: w3 = -250 - 300 - 100 = -650
    expect_eq(stream[3].w[3], -650, "w of UI 3");

    // the slicer takes w >= threshold as 1
    s.dfe1 = 0;
    s.dfe2 = 0;
    s.slicer = 64;
    std::vector<EmittedUi> edge = {lane_ui(64), lane_ui(63)};
    equalize(edge, s);
    expect_eq(edge[0].decision, 1, "w equal to the threshold");
    expect_eq(edge[1].decision, 0, "w below the threshold");

    // w saturates
    s.dfe1 = 32767;
    s.slicer = 0;
    std::vector<EmittedUi> sat_stream = {lane_ui(32000)};
    equalize(sat_stream, s);
    expect_eq(sat_stream[0].w[0], 32767, "w saturates");
}

TEST(amplitude_bins) {
    expect_eq(amplitude_bin(-4096, -4096, 6), 0, "lower edge");
    expect_eq(amplitude_bin(-4097, -4096, 6), 0, "below the window");
    expect_eq(amplitude_bin(-4096 + 63, -4096, 6), 0, "top of bin 0");
    expect_eq(amplitude_bin(-4096 + 64, -4096, 6), 1, "bin 1");
    expect_eq(amplitude_bin(4095, -4096, 6), 127, "top bin");
    expect_eq(amplitude_bin(32767, -4096, 6), 127, "above the window");
    expect_eq(amplitude_bin(-32768, 32767, 0), 0, "17-bit difference, negative");
    expect_eq(amplitude_bin(32767, -32768, 15), 1, "17-bit difference at shift 15");
    expect_eq(amplitude_bin(100, 0, 0), 100, "shift 0");
}

// eyes, sweep and store

TEST(sweep_chunks) {
    Eyes eyes;
    RecordResult r;
    r.record_number = 70;     // m = 6: q = 6, 27, 48
    r.hits.record_number = 70;
    r.hits.phases = eye_phases(70);
    r.hits.at(0, 0, 10, 0) = 3;   // raw, q 6, bin 10, even
    r.hits.at(0, 0, 10, 1) = 4;   // same bin, odd
    r.hits.at(1, 2, 127, 1) = 5;  // equalized, q 48, bin 127
    eyes.add_record(r);
    r.record_number = 71;
    r.hits = RecordHits();
    r.hits.record_number = 71;
    r.hits.phases = eye_phases(71);   // q = 7, 28, 49
    r.hits.at(0, 1, 0, 0) = 2;        // raw, q 28, bin 0
    eyes.add_record(r);

    expect_eq(eyes.read_cell(0, Eyes::bank(0, 6), Eyes::cell(6, 10)), 3, "even cell");
    expect_eq(eyes.read_cell(0, Eyes::bank(1, 6), Eyes::cell(6, 10)), 4, "odd cell");

    eyes.sweep_chunk(6, 9);         // raw eye, q = 6, 22, 38, 54
    expect_eq(eyes.store()[size_t(128 * 6 + 10)], 7, "bin is the sum of both cells");
    expect_eq(eyes.read_cell(0, Eyes::bank(0, 6), Eyes::cell(6, 10)), 0, "cell cleared by the sweep");
    expect_eq(eyes.header(6).first, 70, "first record");
    expect_eq(eyes.header(6).last, 71, "last record");
    expect_eq(eyes.header(6).count, 2, "records binned");
    expect_eq(eyes.header(6).status, 9 | (1 << 17), "generation and swept flag");

    // chunk 16 + (48 & 15) = 16 holds q 48 of the equalized eye
    eyes.sweep_chunk(16, 9);
    expect_eq(eyes.store()[size_t(8192 + 128 * 48 + 127)], 5, "equalized bin");

    // a record binned after chunk 6 was swept opens a new exposure there only
    r.record_number = 72;
    r.hits = RecordHits();
    r.hits.record_number = 72;
    r.hits.phases = eye_phases(72);
    eyes.add_record(r);
    eyes.sweep_chunk(6, 9);
    eyes.sweep_chunk(12, 9);
    expect_eq(eyes.header(6).first, 72, "chunk 6 exposure starts at 72");
    expect_eq(eyes.header(6).count, 1, "chunk 6 count");
    expect_eq(eyes.header(12).first, 70, "chunk 12 exposure still from 70");
    expect_eq(eyes.header(12).count, 3, "chunk 12 count");
    expect_eq(eyes.store()[size_t(128 * 28)], 2, "q 28 belongs to chunk 12");
    eyes.free_store();
    expect_eq(eyes.header(12).status >> 17, 0, "swept flag cleared when the store is freed");
}

TEST(saturation) {
    Eyes eyes;
    for (uint32_t n = 0; n < cell_max + 5; n++) eyes.add(1, 2, 33, 64);
    expect_eq(eyes.read_cell(1, Eyes::bank(2, 33), Eyes::cell(33, 64)), cell_max, "cell stops at 2^18 - 1");
    expect_true(eyes.saturated(1), "eye saturated flag");
    eyes.add(1, 3, 33, 64);
    eyes.sweep_chunk(16 + 1, 0);
    expect_eq(eyes.store()[size_t(8192 + 128 * 33 + 64)], bin_saturated, "saturated bin marker");
    expect_eq((eyes.header(17).status >> 16) & 1, 1, "chunk saturated flag");

    // the model's bin range saturates like the cells: records 0, 64, 128 ... all bin q = 0, 21, 42
    Channel channel(0);
    const std::vector<int> x = square_wave(24576, 4, 60);
    uint32_t last = 0;
    for (uint32_t n = 0; n < 100; n++) channel.end_record(x, last = 64 * n, 0, true);
    int saturated_bins = 0, plain_bins = 0;
    for (int a = 0; a < 128; a++) {
        saturated_bins += channel.bin_range(0, 0, a, 0, last) == bin_saturated;
        const uint32_t one = channel.bin_range(0, 0, a, 64, 64);
        plain_bins += one > 0 && one < 4096;
    }
    expect_eq(saturated_bins, 2, "high and low bins saturated over 100 records");
    expect_eq(plain_bins, 2, "one record gives plain counts");
    expect_eq(channel.bin_range(0, 1, 0, 0, last), 0, "q 1 never binned");
}

// record flow, generations and carry

TEST(settings_generations) {
    Channel channel(0);
    expect_eq(channel.latest_generation(), 0, "generation 0 at reset");
    expect_eq(channel.settings(0).ui_period, 0x40000, "UI_PERIOD reset value");
    expect_eq(channel.settings(0).edge_hysteresis, 4, "EDGE reset value");
    expect_eq(channel.settings(0).amplitude_offset, -4096, "AMPLITUDE offset");
    expect_eq(channel.settings(0).amplitude_shift, 6, "AMPLITUDE shift");
    expect_eq(channel.settings(0).ki_exp, 15, "KI exponent");

    channel.write(sda_regs::CH_UI_PERIOD, 0x50000);
    channel.write(sda_regs::CH_EDGE, 0x0380 | 0xF6);
    channel.write(sda_regs::CH_EYE_RECORDS, 2000);
    expect_eq(channel.settings(0).ui_period, 0x40000, "staging does not touch generation 0");
    channel.write(sda_regs::CH_COMMIT, 1);
    expect_eq(channel.latest_generation(), 1, "commit makes generation 1");
    expect_eq(channel.settings(1).ui_period, 0x50000, "generation 1 period");
    expect_eq(channel.settings(1).edge_threshold, -10, "signed threshold");
    expect_eq(channel.settings(1).edge_hysteresis, 3, "hysteresis");
    expect_eq(channel.settings(1).eye_records, 896, "EYE_RECORDS limited");
    channel.write(sda_regs::CH_COMMIT, 0);
    expect_eq(channel.latest_generation(), 1, "COMMIT without bit 0");
}

TEST(carried_nu) {
    Channel channel(0);
    channel.write(sda_regs::CH_UI_PERIOD, uint32_t(4.02 * 65536));
    channel.write(sda_regs::CH_KP, 3000);
    channel.write(sda_regs::CH_KI, (4u << 24) | 4000);
    // the lightly damped loop overshoots the 0.02-sample correction by 60 %, past the reset limit of 1/32 sample
    channel.write(sda_regs::CH_NU_LIMIT, 0x1000);
    channel.write(sda_regs::CH_COMMIT, 1);
    const std::vector<int> x = square_wave(2048, 4, 60);   // 4-sample UI against a 4.02 setting

    const RecordResult& first = channel.end_record(x, 0, 1, true);
    expect_eq(first.loop.nu_start, 0, "first record starts at 0");
    expect_true(first.loop.locked, "first record locked");
    const int64_t end = first.loop.nu_end;
    expect_true(end < 0, "nu pulls the period down");

    const RecordResult& second = channel.end_record(x, 1, 1, true);
    expect_eq(second.loop.nu_start, end, "locked record of the same generation carries nu");

    channel.write(sda_regs::CH_COMMIT, 1);
    const RecordResult& third = channel.end_record(x, 2, 2, true);
    expect_eq(third.loop.nu_start, 0, "a new generation starts at 0");

    channel.end_record(x, 3, 2, true);
    channel.skip_record(4);
    const RecordResult& after_skip = channel.end_record(x, 5, 2, true);
    expect_eq(after_skip.loop.nu_start, 0, "an invalid record clears nu");

    // an unlocked record does not carry
    std::vector<int> noisy = x;
    for (size_t i = 0; i < noisy.size(); i += 3) noisy[i] = -noisy[i];
    const RecordResult& unlocked = channel.end_record(noisy, 6, 2, true);
    expect_true(!unlocked.loop.locked, "a scrambled record is not locked");
    const RecordResult& next = channel.end_record(x, 7, 2, true);
    expect_eq(next.loop.nu_start, 0, "no carry after an unlocked record");
}

TEST(timestamps_and_log) {
    expect_eq(timestamp_error(1024), 128, "one sample");
    expect_eq(timestamp_error(-3), uint32_t(-1), "floor of a small negative error");
    expect_eq(timestamp_error(131071), 2047, "saturated high");
    expect_eq(timestamp_error(-131072), uint32_t(-2048), "saturated low");

    Channel channel(1);
    const std::vector<int> x = square_wave(512, 4, 60);
    const RecordResult& r = channel.end_record(x, 77, 0, true);
    expect_eq(r.log[0], 77, "record number");
    expect_eq(r.log[2], 0, "generation 0");
    expect_eq(r.log[3], flag_processed | flag_locked | flag_binned, "flags");
    expect_eq(r.log[4] & 0xFFFF, long(r.loop.uis.size()), "UIs processed");
    expect_eq(r.log[4] >> 16, long(r.stream.size()), "UIs emitted");
    expect_eq(r.log[5] & 0xFFFF, long(r.timestamps.size()), "crossings found");
    expect_eq(r.log[10], r.loop.uis.back().tau, "tau of the last processed UI");
    expect_eq(r.timestamps[0].word0 >> 31, r.edges.crossings[0].rising, "polarity bit");
    expect_eq(r.timestamps[0].word0 & 0x7FFFFF, r.edges.crossings[0].t, "crossing time");

    Crc32 decisions, taus;
    for (const EmittedUi& ui : r.stream) {
        decisions.bit(uint32_t(ui.decision));
        taus.word(ui.tau);
    }
    expect_eq(r.log[8], decisions.result(), "decision CRC");
    expect_eq(r.log[9], taus.result(), "tau CRC");
    // a clean square wave at the nominal rate gives alternating decisions
    int alternations = 0;
    for (size_t n = 1; n < r.stream.size(); n++) alternations += r.stream[n].decision != r.stream[n - 1].decision;
    expect_eq(alternations, long(r.stream.size()) - 1, "alternating decisions");
}

TEST(snapshot_and_overflow) {
    const std::vector<uint32_t> words = snapshot_words({-1, 2, 127, -128, 5});
    expect_eq(long(words.size()), 3, "entries");
    expect_eq(words[0], 0x02FF, "samples 0 and 1");
    expect_eq(words[1], 0x807F, "samples 2 and 3");
    expect_eq(words[2], 0x0005, "odd last sample");

    // a 2-sample UI gives about 12,000 crossings, more than the 7,168 entries
    Channel channel(0);
    std::vector<int> clock(24576);
    for (size_t i = 0; i < clock.size(); i++) clock[i] = ((i / 2) % 2) ? 60 : -60;
    channel.write(sda_regs::CH_UI_PERIOD, 2 << 16);
    channel.write(sda_regs::CH_COMMIT, 1);
    const RecordResult& fast = channel.end_record(clock, 0, 1, false);
    expect_true(fast.timestamps.size() > 7168, "more crossings than entries");
    expect_true(fast.timestamp_overflow, "overflow flagged");
    const RecordResult& normal = channel.end_record(square_wave(24576, 4, 60), 1, 0, false);
    expect_true(!normal.timestamp_overflow, "a 4-sample UI fits");
}

TEST(crc_vectors) {
    Crc32 bytes;
    for (const char* p = "123456789"; *p; p++) bytes.byte(uint8_t(*p));
    expect_eq(bytes.result(), 0xCBF43926u, "CRC-32 check value");

    Crc32 word;
    word.word(0x34333231u);   // "1234", least significant bit first
    expect_eq(word.result(), 0x9BE3E0A3u, "CRC-32 of one word");

    Crc32 empty;
    expect_eq(empty.result(), 0, "no bits");
    Crc32 one;
    one.bit(1);
    expect_eq(one.result(), ~((0xFFFFFFFFu >> 1) ^ 0u) , "one set bit");
}

TEST(acquisition_sweeps) {
    // N = 4 records per sweep, 8 chunks between records, store released after one record
    Acquisition acquisition(0, 8, 1);
    acquisition.write(sda_regs::CH_EYE_RECORDS, 4);
    acquisition.write(sda_regs::CH_COMMIT, 1);
    acquisition.idle(32);
    expect_eq(acquisition.sweeps_done(), 1, "closing sweep of generation 0 done while idle");

    const std::vector<int> x = square_wave(1024, 4, 60);
    for (uint32_t n = 0; n < 4; n++) acquisition.record(x, n);
    expect_eq(acquisition.current_generation(), 1, "generation 1 from the first take");
    // the sweep after record 3 runs 8 chunks a gap: done after record 6 (records 4 to 6 still binned)
    for (uint32_t n = 4; n < 8; n++) acquisition.record(x, n);
    expect_eq(acquisition.sweeps_done(), 2, "sweep after N records");
    const auto& sweep = acquisition.sweeps()[1];
    expect_eq(sweep.headers[0].first, 0, "chunk 0 first record");
    expect_eq(sweep.headers[0].last, 3, "chunk 0 swept after record 3");
    expect_eq(sweep.headers[31].last, 6, "chunk 31 swept after record 6");
    expect_eq(sweep.headers[31].count, 7, "chunk 31 exposure");
    expect_eq(sweep.headers[31].status & 0xFFFF, 1, "generation of the sweep");

    // a commit while the store is held: the closing sweep waits, records stay binned meanwhile
    acquisition.write(sda_regs::CH_SLICER, 10);
    acquisition.write(sda_regs::CH_COMMIT, 1);
    const uint32_t unbinned_before = acquisition.records_unbinned();
    for (uint32_t n = 8; n < 16; n++) acquisition.record(x, n);
    expect_eq(acquisition.current_generation(), 2, "generation 2 after its closing sweep");
    expect_true(acquisition.records_unbinned() > unbinned_before, "records during the closing sweep are not binned");
    expect_true(acquisition.sweep_waits() >= 1, "a sweep waited for the store");
    const auto& log = acquisition.log();
    uint32_t generation_change = 0;
    for (const auto& entry : log)
        if ((entry[2] >> 16) == 2 && !generation_change) generation_change = entry[0];
    const auto& closing = acquisition.sweeps().back();
    expect_true(closing.headers[31].last < generation_change, "no chunk mixes generations");
}

TEST(acquisition_sweep_waits) {
    // the host never frees the store
    Acquisition acquisition(0, 32, 1000);
    acquisition.write(sda_regs::CH_COMMIT, 1);
    acquisition.idle(32);
    acquisition.idle(0);
    expect_eq(acquisition.sweep_waits(), 1, "the sweep of the pending generation meets the full store");

    // the switch at the take ends that due sweep without a start
    const std::vector<int> x = square_wave(1024, 4, 60);
    acquisition.record(x, 0);
    expect_eq(acquisition.current_generation(), 1, "generation 1 from the first take");
    acquisition.write(sda_regs::CH_SLICER, 10);
    acquisition.write(sda_regs::CH_COMMIT, 1);
    acquisition.idle(0);
    expect_eq(acquisition.sweep_waits(), 2, "the closing sweep of generation 2 is counted");
    acquisition.idle(0);
    expect_eq(acquisition.sweep_waits(), 2, "and counted once");
}

TEST(alignment) {
    // ramp at every word offset: the aligned word after confirmation starts with code 8 at time 8
    bool all = true;
    for (int p = 0; p < 8; p++) {
        std::vector<uint8_t> stream(64, 0x80);
        for (int i = 0; i < 256 && p + 8 + i < 64; i++) stream[size_t(p + 8 + i)] = uint8_t(i);
        Aligner aligner;
        aligner.arm();
        int words = 0;
        bool first = true;
        for (int w = 0; w < 8; w++) {
            std::array<uint8_t, 8> raw;
            for (int i = 0; i < 8; i++) raw[size_t(i)] = stream[size_t(8 * w + i)];
            if (!aligner.push(raw)) continue;
            words++;
            if (first) {
                all = all && aligner.time() == 8 && aligner.offset() == p && aligner.word()[0] == raw_to_sample(8);
                first = false;
            }
        }
        all = all && words > 0;
    }
    expect_true(all, "pattern found and confirmed at each of the 8 offsets");
    expect_eq(raw_to_sample(0x00), -128, "raw 0x00");
    expect_eq(raw_to_sample(0x80), 0, "raw 0x80");
    expect_eq(raw_to_sample(0xFF), 127, "raw 0xFF");

    // a ramp start that is not confirmed by 8 to 15 does not synchronize
    Aligner aligner;
    aligner.arm();
    aligner.push({0x80, 0x80, 0x80, 0x80, 0x80, 0x80, 0x80, 0x80});
    aligner.push({0, 1, 2, 3, 4, 5, 6, 7});
    aligner.push({8, 9, 10, 11, 12, 13, 99, 15});
    expect_true(!aligner.synchronized(), "broken ramp rejected");
}

TEST(dpi_layer) {
    void* m = sda_model_create(0);
    sda_model_write(m, int(sda_regs::CH_UI_PERIOD), 0x40000);
    sda_model_write(m, int(sda_regs::CH_COMMIT), 1);
    const std::vector<int> x = square_wave(1024, 4, 60);
    for (int v : x) sda_model_push_sample(m, v);
    sda_model_end_record(m, 5, 1, 1);

    Channel channel(0);
    channel.write(sda_regs::CH_COMMIT, 1);
    const RecordResult& r = channel.end_record(x, 5, 1, true);
    expect_eq(sda_model_ui_count(m), long(r.stream.size()), "UI count");
    expect_eq(sda_model_ui_index(m, 3), r.stream[3].k, "UI index");
    expect_eq(uint32_t(sda_model_ui_tau(m, 3)), r.stream[3].tau, "UI tau");
    expect_eq(sda_model_decision(m, 3), r.stream[3].decision, "decision");
    expect_eq(sda_model_crossing_count(m), long(r.timestamps.size()), "crossing count");
    expect_eq(uint32_t(sda_model_crossing_word(m, 2, 0)), r.timestamps[2].word0, "timestamp word 0");
    expect_eq(uint32_t(sda_model_log_word(m, 9)), r.log[9], "log word 9");
    const auto q = eye_phases(5);
    long total = 0, settled = 0;
    for (int a = 0; a < 128; a++) total += sda_model_bin_range(m, 0, int(q[0]), a, 5, 5);
    for (const EmittedUi& ui : r.stream) settled += ui.k >= 64;
    expect_eq(total, settled, "hits of one eye instant are the UIs past SETTLE");
    expect_eq(sda_model_bin_range(m, 0, int(q[0]), 0, 6, 9), 0, "records outside the range");
    sda_model_skip_record(m, 6);
    expect_eq(sda_model_ui_count(m), 0, "no UI after a skipped record");
    sda_model_destroy(m);
}

// mask

Settings mask_settings() {
    Settings s = reset_settings();
    s.amplitude_offset = 0;
    s.amplitude_shift = 0;
    s.mask_enable = true;
    return s;
}

// lanes j = 0 to 2 and d of UI first_k + n in values[n]
RecordResult equalized_record(uint32_t record_number, uint32_t first_k,
                              const std::vector<std::array<int32_t, lanes>>& values) {
    RecordResult r;
    r.record_number = record_number;
    r.generation = 1;
    r.binned = true;
    for (size_t n = 0; n < values.size(); n++) {
        EmittedUi ui{};
        ui.k = first_k + uint32_t(n);
        ui.tau = ((4 * ui.k + 1) << 16) | 0x7FFu;
        ui.w = values[n];
        r.stream.push_back(ui);
    }
    return r;
}

MaskLimits limits(int upper, int lower, int inner_low, int inner_high) {
    return {uint8_t(upper), uint8_t(lower), uint8_t(inner_low), uint8_t(inner_high)};
}

uint32_t set_hits(const MaskRecord& r, uint32_t bin, int region) {
    uint32_t sum = 0;
    for (int n = 0; n < r.set_count; n++)
        if (r.sets[size_t(n)].bin == bin) sum += r.sets[size_t(n)].hits[size_t(region)];
    return sum;
}

TEST(mask_settings) {
    RegisterSet set;
    expect_eq(set.read(sda_regs::MASK_OFFSET + 4 * 9), 0x007F007F, "reset mask word");
    expect_eq(set.read(sda_regs::CH_MASK_CTRL), 0, "reset enable");
    expect_true(set.write(sda_regs::MASK_OFFSET + 4 * 9, 0xFFFFFFFFu), "MASK word accepted");
    expect_eq(set.read(sda_regs::MASK_OFFSET + 4 * 9), 0x7F7F7F7F, "other bits read 0");
    expect_true(set.write(sda_regs::CH_MASK_CTRL, 0xFFFFFFFFu), "MASK_CTRL accepted");
    expect_eq(set.read(sda_regs::CH_MASK_CTRL), 1, "MASK_CTRL bit 0 only");
    expect_true(!set.write(sda_regs::MASK_HEADER_OFFSET, 1), "MASK_HEADER is not a setting");

    Channel channel(0);
    const Settings& reset = channel.settings(0);
    expect_true(!reset.mask_enable, "enable off at reset");
    bool reset_mask = true;
    for (const MaskLimits& l : reset.mask)
        reset_mask = reset_mask && l.upper == 127 && l.lower == 0 && l.inner_low == 127 && l.inner_high == 0;
    expect_true(reset_mask, "reset mask in every bin");

    channel.write(sda_regs::MASK_OFFSET + 4 * 40, 0x3C321464u);
    channel.write(sda_regs::CH_MASK_CTRL, 1);
    expect_true(!channel.settings(0).mask_enable, "staging enable does not reach generation 0");
    expect_eq(channel.settings(0).mask[40].upper, 127, "staging mask does not reach generation 0");
    channel.write(sda_regs::CH_COMMIT, 1);
    const Settings& committed = channel.settings(1);
    expect_true(committed.mask_enable, "enable of generation 1");
    expect_eq(committed.mask[40].upper, 100, "U of bin 40");
    expect_eq(committed.mask[40].lower, 20, "L of bin 40");
    expect_eq(committed.mask[40].inner_low, 50, "A of bin 40");
    expect_eq(committed.mask[40].inner_high, 60, "B of bin 40");
    expect_eq(committed.mask[39].upper, 127, "bin 39 keeps the reset mask");

    channel.write(sda_regs::MASK_OFFSET + 4 * 40, 0);
    expect_eq(channel.settings(1).mask[40].upper, 100, "staging rewrite before COMMIT leaves generation 1");
    channel.write(sda_regs::CH_COMMIT, 1);
    expect_eq(channel.settings(2).mask[40].upper, 0, "the rewrite in generation 2");
    expect_true(channel.settings(2).mask_enable, "enable carried in the staging set");
}

TEST(mask_regions) {
    // inner interval overlapping the upper region
    const MaskLimits high = limits(100, 20, 30, 110);
    expect_eq(mask_region(101, high), 1, "upper before inner");
    expect_eq(mask_region(110, high), 1, "upper at B");
    expect_eq(mask_region(100, high), 3, "on U is no upper hit");
    expect_eq(mask_region(30, high), 3, "on A is inner");
    expect_eq(mask_region(29, high), 0, "below A");
    expect_eq(mask_region(20, high), 0, "on L is no lower hit");
    expect_eq(mask_region(19, high), 2, "below L");

    // inner interval overlapping the lower region
    const MaskLimits low = limits(100, 40, 10, 50);
    expect_eq(mask_region(39, low), 2, "lower before inner");
    expect_eq(mask_region(10, low), 2, "lower at A");
    expect_eq(mask_region(40, low), 3, "on L, inside the interval");
    expect_eq(mask_region(50, low), 3, "on B is inner");
    expect_eq(mask_region(51, low), 0, "above B");

    // empty and single-bin intervals
    const MaskLimits empty = limits(127, 0, 61, 60);
    expect_eq(mask_region(60, empty), 0, "empty interval at B");
    expect_eq(mask_region(61, empty), 0, "empty interval at A");
    expect_eq(mask_region(60, limits(127, 0, 60, 60)), 3, "single-bin interval");

    // reset mask, hits only outside the window
    const MaskLimits reset;
    int inside = 0;
    for (int beta = 0; beta < 128; beta++) inside += mask_region(beta, reset);
    expect_eq(inside, 0, "reset mask has no hit inside the window");
    expect_eq(mask_region(128, reset), 1, "reset mask, above the window");
    expect_eq(mask_region(-1, reset), 2, "reset mask, below the window");
    expect_eq(mask_region(65535, reset), 1, "largest bin");
    expect_eq(mask_region(-65536, reset), 2, "smallest bin");
}

TEST(mask_unclipped_bins) {
    const MaskLimits reset;
    const int shifts[] = {0, 1, 6, 8, 10, 15};
    const int32_t offsets[] = {-32768, -4096, -1, 0, 1234, 32767};
    int edges = 0;
    for (int shift : shifts) {
        for (int32_t offset : offsets) {
            char what[96];
            const int64_t top = int64_t(offset) + (int64_t(128) << shift);
            if (top <= 32767) {
                std::snprintf(what, sizeof what, "upper edge, shift %d, offset %d", shift, offset);
                expect_eq(unclipped_bin(int32_t(top), offset, uint32_t(shift)), 128, what);
                expect_eq(unclipped_bin(int32_t(top - 1), offset, uint32_t(shift)), 127, what);
                expect_eq(amplitude_bin(int32_t(top), offset, uint32_t(shift)), 127, what);
                expect_eq(mask_region(unclipped_bin(int32_t(top), offset, uint32_t(shift)), reset), 1, what);
                expect_eq(mask_region(unclipped_bin(int32_t(top - 1), offset, uint32_t(shift)), reset), 0, what);
                edges++;
            }
            if (offset > -32768) {
                std::snprintf(what, sizeof what, "lower edge, shift %d, offset %d", shift, offset);
                expect_eq(unclipped_bin(offset, offset, uint32_t(shift)), 0, what);
                expect_eq(unclipped_bin(offset - 1, offset, uint32_t(shift)), -1, what);
                expect_eq(amplitude_bin(offset - 1, offset, uint32_t(shift)), 0, what);
                expect_eq(mask_region(unclipped_bin(offset - 1, offset, uint32_t(shift)), reset), 2, what);
                expect_eq(mask_region(unclipped_bin(offset, offset, uint32_t(shift)), reset), 0, what);
                edges++;
            }
        }
    }
    expect_eq(edges, 48, "edges tried");
    expect_eq(unclipped_bin(32767, -32768, 0), 65535, "17-bit difference, largest");
    expect_eq(unclipped_bin(-32768, 32767, 0), -65535, "17-bit difference, smallest");
    expect_eq(unclipped_bin(-32768, 32767, 15), -2, "rounding toward minus infinity at shift 15");
    expect_eq(unclipped_bin(32767, -32768, 15), 1, "shift 15, largest");
    expect_eq(unclipped_bin(-4097, -4096, 6), -1, "one below the default window");
    expect_eq(unclipped_bin(-4096 - 64, -4096, 6), -1, "a bin height below the default window");
    expect_eq(unclipped_bin(-4096 - 65, -4096, 6), -2, "just past a bin height below");
}

TEST(mask_check_record) {
    // bins 5, 26 and 47 for m = 5, decision bin 20, beta equal to w
    Settings s = mask_settings();
    s.settle = 3;
    s.decision_phase = 20;
    s.mask[5] = limits(100, 10, 40, 50);
    s.mask[47] = limits(127, 0, 60, 60);
    s.mask[20] = limits(90, 0, 127, 0);
    const RecordResult r = equalized_record(5, 1, {{200, 200, 200, 200},
                                                    {-5, -5, -5, -5},
                                                    {45, 64, 60, 91},
                                                    {50, 127, 59, 90},
                                                    {51, 128, 61, -1},
                                                    {10, 0, 0, 0}});
    const MaskRecord m = check_mask(r, s);
    expect_eq(m.set_count, 4, "four time bins");
    expect_eq(m.uis_checked, 4, "UIs from SETTLE on");
    expect_eq(m.failing_count, 3, "failing UIs");
    expect_eq(set_hits(m, 5, 2), 2, "inner hits of bin 5, on A to B");
    expect_eq(set_hits(m, 5, 0) + set_hits(m, 5, 1), 0, "no upper or lower hit of bin 5 on L");
    expect_eq(set_hits(m, 26, 0), 1, "upper hit of bin 26 beyond the window");
    expect_eq(set_hits(m, 47, 2), 1, "inner hit of bin 47");
    expect_eq(set_hits(m, 20, 0), 1, "upper hit of the decision bin");
    expect_eq(set_hits(m, 20, 1), 1, "lower hit of the decision bin below the window");
    expect_eq(long(m.failing.size()), 3, "failing UIs kept");
    if (m.failing.size() == 3) {
        expect_eq(m.failing[0].k, 3, "first failing k");
        expect_eq(m.failing[0].regions, 0x73, "regions of UI 3: inner, none, inner, upper");
        expect_eq(m.failing[1].regions, 0x03, "regions of UI 4: inner");
        expect_eq(m.failing[2].regions, 0x84, "regions of UI 5: upper at j = 1, lower at d");
        expect_eq(m.failing[2].tau, r.stream[4].tau, "tau of UI 5");
    }

    // the bin comes from w, never from the raw lane y
    RecordResult raw = equalized_record(5, 3, {{30, 64, 30, 50}});
    raw.stream[0].y = {500, 500, 500, 500};
    expect_eq(check_mask(raw, s).failing_count, 0, "raw values are not checked");
}

TEST(mask_decision_bin_shared) {
    // bin 32 with L = 127 and the square wave's values in bins 34 and 94, so lanes in bin 32 always hit
    const std::vector<int> x = square_wave(1024, 4, 60);
    for (uint32_t m : {32u, 11u, 54u, 33u}) {
        Channel channel(0);
        channel.write(sda_regs::MASK_OFFSET + 4 * 32, 0x007F7F7Fu);
        channel.write(sda_regs::CH_MASK_CTRL, 1);
        channel.write(sda_regs::CH_COMMIT, 1);
        channel.end_record(x, m, 1, true);
        expect_eq(long(channel.mask_history().size()), 1, "record checked");
        if (channel.mask_history().empty()) continue;
        const MaskRecord& record = channel.mask_history()[0];
        const bool shared = m != 33;
        char what[96];
        std::snprintf(what, sizeof what, "m = %u, counter sets", m);
        expect_eq(record.set_count, shared ? 3 : 4, what);
        std::snprintf(what, sizeof what, "m = %u, lower hits of bin 32", m);
        expect_eq(channel.mask_count(32, 1, m, m, 1), (shared ? 2 : 1) * record.uis_checked, what);
        uint64_t others = 0;
        for (int q = 0; q < 64; q++)
            for (int region = 0; region < 3; region++)
                if (q != 32 || region != 1) others += channel.mask_count(q, region, m, m, 1);
        std::snprintf(what, sizeof what, "m = %u, no other hit", m);
        expect_eq(long(others), 0, what);
        std::snprintf(what, sizeof what, "m = %u, samples checked", m);
        expect_eq(long(channel.mask_total(total_samples, m, m, 1)), 4L * record.uis_checked, what);
        std::snprintf(what, sizeof what, "m = %u, every UI fails", m);
        expect_eq(record.failing_count, record.uis_checked, what);
        const uint8_t regions = uint8_t(m == 32 ? 0x82 : m == 11 ? 0x88 : m == 54 ? 0xA0 : 0x80);
        std::snprintf(what, sizeof what, "m = %u, region codes", m);
        expect_eq(record.failing.empty() ? 0 : record.failing[0].regions, regions, what);
    }
}

MaskRecord store_record(uint32_t number, uint64_t start) {
    MaskRecord r;
    r.record_number = number;
    r.start_time = start;
    r.start_known = true;
    return r;
}

FailingUi failing_ui(uint32_t k) { return {k, (4 * k) << 16, 1}; }

TEST(mask_markers) {
    expect_eq(long(mask_ui_entry({64, 0x81234FFFu, 0x73})), 0x407302469L, "UI entry fields");
    expect_eq(long(mask_ui_entry({5, 0xFFFFFFFFu, 0xFF})), 0x5FFFFFFFL, "UI entry keeps bit 35 clear");
    expect_eq(long(mask_record_marker(0x10)), 0x800000010L, "record marker");
    expect_eq(long(mask_start_marker(0xABCD12345678ull)), 0xA12345678L, "start marker");
    expect_eq(long(mask_group_marker(300, 0xABCD12345678ull)), 0xC0002ABCDL, "group marker");
    expect_eq(long(mask_group_marker(8191, 0xFFFF00000000ull)), 0xC003FFFFFL, "group marker, largest fields");

    // group changes at k = 128 and 300, same group inside; the next record repeats group 2
    const MaskRecord first = store_record(0x10, 0xABCD12345678ull);
    const MaskRecord second = store_record(0x11, 0x000100000005ull);
    MaskStore store;
    for (uint32_t k : {64u, 100u, 127u, 128u, 129u, 300u}) store.add(first, failing_ui(k));
    store.add(second, failing_ui(310));
    store.add(second, failing_ui(8191));
    const std::vector<uint64_t> expected = {
        mask_record_marker(0x10), mask_start_marker(0xABCD12345678ull), mask_group_marker(64, 0xABCD12345678ull),
        mask_ui_entry(failing_ui(64)), mask_ui_entry(failing_ui(100)), mask_ui_entry(failing_ui(127)),
        mask_group_marker(128, 0xABCD12345678ull), mask_ui_entry(failing_ui(128)), mask_ui_entry(failing_ui(129)),
        mask_group_marker(300, 0xABCD12345678ull), mask_ui_entry(failing_ui(300)),
        mask_record_marker(0x11), mask_start_marker(0x000100000005ull), mask_group_marker(310, 0x000100000005ull),
        mask_ui_entry(failing_ui(310)),
        mask_group_marker(8191, 0x000100000005ull), mask_ui_entry(failing_ui(8191))};
    expect_eq(long(store.entries().size()), long(expected.size()), "entries");
    expect_eq(store.stored(), 8, "UIs stored");
    for (size_t i = 0; i < expected.size() && i < store.entries().size(); i++) {
        char what[64];
        std::snprintf(what, sizeof what, "entry %zu", i);
        expect_eq(long(store.entries()[i]), long(expected[i]), what);
    }
}

TEST(mask_capacity_rule) {
    // first UI 4 entries, same group 1, new group 2, new record 4
    const MaskRecord first = store_record(1, 0);
    const MaskRecord second = store_record(2, 0);
    struct Case {
        int capacity;
        uint32_t stored;
        size_t entries;
    };
    for (const Case& c : {Case{3, 0, 0}, Case{4, 1, 4}, Case{5, 2, 5}, Case{6, 2, 5}, Case{7, 3, 7},
                          Case{10, 3, 7}, Case{11, 4, 11}}) {
        MaskStore store(c.capacity);
        store.add(first, failing_ui(10));
        store.add(first, failing_ui(11));
        store.add(first, failing_ui(200));
        store.add(second, failing_ui(5));
        char what[64];
        std::snprintf(what, sizeof what, "capacity %d, UIs stored", c.capacity);
        expect_eq(store.stored(), c.stored, what);
        std::snprintf(what, sizeof what, "capacity %d, entries", c.capacity);
        expect_eq(long(store.entries().size()), long(c.entries), what);
    }

    // after a UI that does not fit, one that would fit is not stored either
    MaskStore store(6);
    expect_true(store.add(first, failing_ui(10)), "first UI stored");
    expect_true(store.add(first, failing_ui(11)), "same group stored");
    expect_true(!store.add(first, failing_ui(200)), "group marker and UI do not fit in one entry");
    expect_true(!store.add(first, failing_ui(12)), "a later UI of one entry is not stored");
    expect_eq(store.stored(), 2, "unbroken prefix");
    expect_eq(long(store.entries().size()), 5, "one entry left unused");

    // a channel's records that fail on every UI from k = 64 on
    Channel channel(0);
    for (int q = 0; q < 64; q++) channel.write(sda_regs::MASK_OFFSET + 4u * uint32_t(q), 0x007F7F7Fu);
    channel.write(sda_regs::CH_MASK_CTRL, 1);
    channel.write(sda_regs::CH_COMMIT, 1);
    const std::vector<int> x = square_wave(1024, 4, 60);
    for (uint32_t record = 3; record < 5; record++) {
        channel.record_start(record);
        channel.end_record(x, record, 1, true);
    }
    const uint32_t count = channel.mask_history().at(0).failing_count;
    const int entries = int(count) + 4;
    expect_eq(channel.mask_capacity_uis(3, 4, 1, entries + 4), count + 1, "next record's first UI fits");
    expect_eq(channel.mask_capacity_uis(3, 4, 1, entries + 3), count, "its markers do not fit");
    expect_eq(channel.mask_capacity_uis(3, 4, 1, 4), 1, "one UI with its three markers");
    expect_eq(channel.mask_capacity_uis(3, 4, 1, 3), 0, "no UI without its markers");
    expect_eq(channel.mask_capacity_uis(4, 4, 1, 512), channel.mask_history().at(1).failing_count, "record 4 alone");
    expect_eq(long(channel.mask_entries(3, 4, 1, count + 1).size()), entries + 4, "entries of the stream");
}

TEST(mask_disabled) {
    const std::vector<int> x = square_wave(1024, 4, 60);
    Channel channel(0);
    for (int q = 0; q < 64; q++) channel.write(sda_regs::MASK_OFFSET + 4u * uint32_t(q), 0x007F7F7Fu);
    channel.write(sda_regs::CH_COMMIT, 1);
    channel.end_record(x, 1, 1, true);
    expect_eq(long(channel.mask_history().size()), 0, "enable 0, record not checked");
    expect_eq(channel.mask_count(1, 1, 0, 0xFFFFFFFFu, 1), 0, "enable 0, no hit");
    expect_eq(long(channel.mask_total(total_records, 0, 0xFFFFFFFFu, 1)), 0, "enable 0, no record checked");

    channel.write(sda_regs::CH_MASK_CTRL, 1);
    channel.end_record(x, 2, 1, true);
    expect_eq(long(channel.mask_history().size()), 0, "staged enable before COMMIT");

    channel.write(sda_regs::CH_COMMIT, 1);
    channel.end_record(x, 3, 2, true);
    channel.end_record(x, 4, 2, false);
    channel.end_record(x, 5, 1, true);
    channel.end_record(x, 6, 2, true);
    expect_eq(long(channel.mask_history().size()), 2, "binned records of generation 2 checked");
    expect_eq(long(channel.mask_total(total_records, 0, 0xFFFFFFFFu, 2)), 2, "records checked");
    expect_eq(long(channel.mask_total(total_records, 0, 0xFFFFFFFFu, 1)), 0, "generation 1 has the mask off");
    expect_eq(long(channel.mask_total(total_records, 4, 5, 2)), 0, "unbinned record 4 not checked");
    expect_true(channel.mask_count(3, 1, 3, 3, 2) > 0, "record 3 hits");
    expect_eq(long(channel.mask_total(total_uis, 3, 3, 2)), channel.mask_history()[0].uis_checked,
              "UIs of record 3");
}

TEST(mask_dpi_layer) {
    // every bin with L = 127, so every checked sample of the square wave is a lower hit
    void* m = sda_model_create(0);
    Channel channel(0);
    auto write = [&](uint32_t offset, uint32_t value) {
        sda_model_write(m, int(offset), int(value));
        channel.write(offset, value);
    };
    for (int q = 0; q < 64; q++) write(sda_regs::MASK_OFFSET + 4u * uint32_t(q), 0x007F7F7Fu);
    write(sda_regs::CH_MASK_CTRL, 1);
    write(sda_regs::CH_COMMIT, 1);

    const std::vector<int> x = square_wave(1024, 4, 60);
    for (uint32_t record = 7; record < 9; record++) {
        for (int v : x) sda_model_push_sample(m, v);
        sda_model_record_start(m, int(0x89ABCDEFu + record), 0x1234);
        sda_model_end_record(m, int(record), 1, 1);
        channel.record_start(0x123489ABCDEFull + record);
        channel.end_record(x, record, 1, true);
    }

    const MaskRecord& first = channel.mask_history().at(0);
    expect_true(first.failing_count > 128, "every checked UI fails");
    expect_eq(first.failing_count, first.uis_checked, "failing UIs of the record");
    long lower = 0;
    for (int q = 0; q < 64; q++) lower += uint32_t(sda_model_mask_count(m, q, 1, 7, 8, 1));
    expect_eq(lower, 8L * first.uis_checked, "lower hits of both records");
    expect_eq(sda_model_mask_count(m, 7, 0, 7, 8, 1), 0, "no upper hit");
    expect_eq(uint32_t(sda_model_mask_count(m, 7, 1, 7, 8, 1)), first.uis_checked, "lower hits of bin 7");
    expect_eq(sda_model_mask_count(m, 7, 1, 8, 8, 1), 0, "bin 7 outside record 8");
    expect_eq(sda_model_mask_count(m, 7, 1, 7, 8, 0), 0, "another generation");
    expect_eq(sda_model_mask_total(m, 0, 0, 7, 8, 1), long(2 * first.uis_checked), "UIs checked");
    expect_eq(sda_model_mask_total(m, 1, 0, 7, 8, 1), long(8 * first.uis_checked), "samples checked");
    expect_eq(sda_model_mask_total(m, 1, 1, 7, 8, 1), 0, "samples checked, bits 47:32");
    expect_eq(sda_model_mask_total(m, 2, 0, 7, 8, 1), long(2 * first.failing_count), "failing UIs");
    expect_eq(sda_model_mask_total(m, 3, 0, 7, 8, 1), 2, "records checked");

    // record 7 with its two groups, then the first UI of record 8
    const uint32_t count = first.failing_count;
    const int entries = sda_model_mask_entries(m, 7, 8, 1, int(count + 1));
    expect_true(first.failing.front().k == 64 && first.failing.back().k >= 128 && first.failing.back().k < 256,
                "record 7 fails from k = 64 and spans groups 0 and 1");
    expect_eq(entries, long(2 + 2 + count + 4), "entries of one record and the first UI of the next");
    expect_eq(uint32_t(sda_model_mask_entry(m, 0, 0)), 7, "record marker number");
    expect_eq(sda_model_mask_entry(m, 0, 1), 0x8, "record marker code");
    expect_eq(uint32_t(sda_model_mask_entry(m, 1, 0)), 0x89ABCDEFu + 7, "start marker time");
    expect_eq(sda_model_mask_entry(m, 1, 1), 0xA, "start marker code");
    expect_eq(uint32_t(sda_model_mask_entry(m, 2, 0)), 0x1234, "group marker of group 0");
    expect_eq(sda_model_mask_entry(m, 2, 1), 0xC, "group marker code");
    const std::vector<uint64_t> stream = channel.mask_entries(7, 8, 1, count + 1);
    bool same = int(stream.size()) == entries;
    for (int i = 0; same && i < entries; i++)
        same = uint32_t(sda_model_mask_entry(m, i, 0)) == uint32_t(stream[size_t(i)]) &&
               uint32_t(sda_model_mask_entry(m, i, 1)) == uint32_t(stream[size_t(i)] >> 32);
    expect_true(same, "entries equal to the library's stream");
    expect_eq(sda_model_mask_capacity_uis(m, 7, 8, 1, 512), long(channel.mask_capacity_uis(7, 8, 1, 512)),
              "capacity rule through the DPI layer");

    // record numbers compare unsigned
    for (int v : x) sda_model_push_sample(m, v);
    sda_model_end_record(m, int(0x80000001u), 1, 1);
    expect_eq(sda_model_mask_total(m, 3, 0, int(0x7FFFFFF0u), int(0x80000002u), 1), 1, "range across 2^31");
    expect_eq(sda_model_mask_total(m, 3, 0, 0, int(0xFFFFFFFFu), 1), 3, "full range");
    sda_model_destroy(m);
}

// exposures across a restart of the record numbers

// every bin with L = 127, so every checked sample of the square wave is a lower hit
void failing_mask(Channel& channel) {
    for (int q = 0; q < 64; q++) channel.write(sda_regs::MASK_OFFSET + 4u * uint32_t(q), 0x007F7F7Fu);
    channel.write(sda_regs::CH_MASK_CTRL, 1);
    channel.write(sda_regs::CH_COMMIT, 1);
}

TEST(mask_restart_exposure) {
    const std::vector<int> x = square_wave(1024, 4, 60);
    Channel channel(0);
    failing_mask(channel);

    // takes 0 to 5: records 0 to 5; takes 6 to 8: records 0 to 2 after a capture reset
    for (uint32_t record = 0; record < 6; record++) channel.end_record(x, record, 1, true);
    channel.skip_record(6);
    for (uint32_t record = 0; record < 3; record++) channel.end_record(x, record, 1, true);
    expect_eq(long(channel.mask_takes().size()), 9, "nine takes, the skipped record in none");

    // closed at the restart take: checked 0 to 5, the restart named by the take after it
    MaskExposure before = channel.mask_exposure(0, 6, 1);
    expect_eq(before.first, 0, "first checked before the restart");
    expect_eq(before.last, 5, "last checked before the restart");
    expect_eq(before.checked, 6, "records checked before the restart");
    expect_eq(before.unchecked, 0, "none unchecked before the restart");
    expect_true(before.closing_known, "the restart take is known");
    expect_true(before.restart, "a restart took part in the close");

    // the next exposure: only the records after the restart, although numbers 0 to 2 repeat
    MaskExposure after = channel.mask_exposure(6, 3, 1);
    expect_eq(after.first, 0, "first checked after the restart");
    expect_eq(after.last, 2, "last checked after the restart");
    expect_eq(after.checked, 3, "records checked after the restart");
    expect_true(!after.restart, "no restart in the next exposure");
    expect_true(!after.closing_known, "no take after the last");
    channel.select_exposure(after);
    expect_eq(long(channel.mask_total(total_records, 0, 0xFFFFFFFFu, 1)), 3, "range sees the selected records only");
    expect_eq(long(channel.mask_total(total_uis, 0, 2, 1)), 3L * channel.mask_history()[6].uis_checked,
              "UIs of the records after the restart");
    channel.select_all();
    expect_eq(long(channel.mask_total(total_records, 0, 2, 1)), 6, "both numberings without a selection");

    // a close that waits: the exposure spans the restart, and every take from the restart on is unchecked
    MaskExposure spanning = channel.mask_exposure(0, 8, 1);
    expect_eq(spanning.first, 0, "first checked of the spanning exposure");
    expect_eq(spanning.last, 5, "last checked of the spanning exposure");
    expect_eq(spanning.checked, 6, "checked records of the spanning exposure");
    expect_eq(spanning.unchecked, 2, "records after the restart unchecked");
    expect_true(spanning.restart && spanning.closing_known, "restart flag of the spanning exposure");

    // a number equal to the last checked one is a restart; without a checked record there is none
    Channel equal(0);
    failing_mask(equal);
    equal.end_record(x, 0, 1, true);
    equal.end_record(x, 0, 1, true);
    const MaskExposure repeated = equal.mask_exposure(0, 2, 1);
    expect_eq(repeated.checked, 1, "record 0 again is not checked");
    expect_true(repeated.restart, "record 0 after record 0 is a restart");
    equal.end_record(x, 0, 0, true);
    const MaskExposure unchecked = equal.mask_exposure(2, 0, 0);
    expect_true(!unchecked.restart, "an exposure without a checked record finds no restart");

    // the wrap after 2^32 is a restart as well, and numbers above 2^31 are no restart
    Channel wrap(0);
    failing_mask(wrap);
    wrap.end_record(x, 0x7FFFFFFFu, 1, true);
    wrap.end_record(x, 0x80000000u, 1, true);
    wrap.end_record(x, 0xFFFFFFFFu, 1, true);
    wrap.end_record(x, 0, 1, true);
    const MaskExposure wrapped = wrap.mask_exposure(0, 4, 1);
    expect_eq(wrapped.checked, 3, "records up to 2^32 - 1 checked");
    expect_eq(wrapped.unchecked, 1, "record 0 after the wrap unchecked");
    expect_eq(wrapped.last, 0xFFFFFFFFu, "last checked before the wrap");
}

TEST(mask_restart_dpi) {
    const std::vector<int> x = square_wave(1024, 4, 60);
    void* m = sda_model_create(1);
    for (int q = 0; q < 64; q++) sda_model_write(m, int(sda_regs::MASK_OFFSET) + 4 * q, 0x007F7F7F);
    sda_model_write(m, int(sda_regs::CH_MASK_CTRL), 1);
    sda_model_write(m, int(sda_regs::CH_COMMIT), 1);
    const uint32_t numbers[6] = {20, 21, 22, 0, 1, 2};
    for (uint32_t record : numbers) {
        for (int v : x) sda_model_push_sample(m, v);
        sda_model_record_start(m, int(1000 * record), 0);
        sda_model_end_record(m, int(record), 1, 1);
    }
    expect_eq(sda_model_mask_takes(m), 6, "takes");
    expect_eq(sda_model_mask_exposure(m, 0, 3, 1), 3, "checked of the exposure closed at the restart take");
    expect_eq(sda_model_mask_exposure_word(m, 4), 1, "restart found at the closing take");
    expect_eq(sda_model_mask_exposure(m, 0, 4, 1), 3, "checked of the exposure that holds the restart");
    const long words[6] = {20, 22, 3, 1, 1, 1};
    for (int w = 0; w < 6; w++) expect_eq(sda_model_mask_exposure_word(m, w), words[w], "exposure word");
    const int uis = sda_model_mask_total(m, 0, 0, 20, 22, 1);
    expect_true(uis > 0, "UIs of the checked records");
    expect_eq(sda_model_mask_total(m, 3, 0, 0, int(0xFFFFFFFFu), 1), 3, "no record after the restart");

    expect_eq(sda_model_mask_exposure(m, 4, 2, 1), 2, "checked of the next exposure");
    expect_eq(sda_model_mask_exposure_word(m, 0), 1, "first of the next exposure");
    expect_eq(sda_model_mask_exposure_word(m, 5), 0, "its closing take not yet seen");
    expect_eq(sda_model_mask_total(m, 0, 0, 0, int(0xFFFFFFFFu), 1), long(uis) * 2 / 3, "UIs of records 1 and 2");
    const int entries = sda_model_mask_entries(m, 0, int(0xFFFFFFFFu), 1, 1);
    expect_eq(entries, 4, "markers and the first failing UI");
    expect_eq(sda_model_mask_entry(m, 0, 0), 1, "record marker of record 1, not of an earlier numbering");
    expect_eq(sda_model_mask_entry(m, 1, 0), 1000, "start marker of record 1");
    sda_model_destroy(m);
}

// An exposure stores into the bank of its own counts, empty at its open, even when the exposure
// before it filled its bank and is still frozen.
TEST(mask_store_banks) {
    const std::vector<int> x = square_wave(1024, 4, 60);
    Channel channel(0);
    failing_mask(channel);
    void* m = sda_model_create(0);
    for (int q = 0; q < 64; q++) sda_model_write(m, int(sda_regs::MASK_OFFSET) + 4 * q, 0x007F7F7F);
    sda_model_write(m, int(sda_regs::CH_MASK_CTRL), 1);
    sda_model_write(m, int(sda_regs::CH_COMMIT), 1);
    for (uint32_t record = 0; record < 5; record++) {
        channel.record_start(100 * record);
        channel.end_record(x, record, 1, true);
        for (int v : x) sda_model_push_sample(m, v);
        sda_model_record_start(m, int(100 * record), 0);
        sda_model_end_record(m, int(record), 1, 1);
    }

    // records 0 to 2 overflow a bank of 512 entries, each record taking its UIs and four markers
    const uint32_t count = channel.mask_history().at(0).failing_count;
    expect_true(3 * (count + 4) > 512 && 2 * (count + 4) <= 512, "three records overflow a bank, two fit");
    const MaskExposure closed = channel.mask_exposure(0, 3, 1);
    channel.select_exposure(closed);
    expect_eq(closed.stored, channel.mask_capacity_uis(0, 2, 1, 512), "closed exposure, prefix of a full bank");
    expect_true(closed.stored < 3 * count && closed.entries <= 512, "closed exposure fills its bank");

    // the next exposure opens on the other bank while the first is frozen
    const MaskExposure next = channel.mask_exposure(3, 2, 1);
    expect_eq(next.stored, 2 * count, "next exposure stores every failing UI of records 3 and 4");
    expect_eq(next.entries, 2 * (count + 4), "next exposure's entries from an empty bank");
    channel.select_exposure(next);
    expect_eq(long(channel.mask_entries(3, 4, 1, next.stored).size()), long(next.entries),
              "entries of the stream of its stored UIs");

    // through the DPI layer
    expect_eq(sda_model_mask_exposure(m, 0, 3, 1), 3, "closed exposure through the DPI layer");
    expect_eq(sda_model_mask_exposure_word(m, 6), long(closed.stored), "its stored UIs");
    expect_eq(sda_model_mask_exposure_word(m, 7), long(closed.entries), "its entries");
    expect_eq(sda_model_mask_exposure(m, 3, 2, 1), 2, "next exposure through the DPI layer");
    expect_eq(sda_model_mask_exposure_word(m, 6), long(next.stored), "its stored UIs");
    expect_eq(sda_model_mask_exposure_word(m, 7), long(next.entries), "its entries");
    sda_model_destroy(m);
}

// settings generations at the take

TEST(take_rule) {
    // bit 0 a COMMIT in the take cycle, bit 1 the closing sweep done, bit 2 a closing sweep running
    const bool expected_binned[8] = {true, true, true, false, false, false, false, false};
    const bool expected_switch[8] = {false, false, true, false, false, false, false, false};
    for (int i = 0; i < 8; i++) {
        TakeState state;
        state.commit_at_take = (i & 1) != 0;
        state.closing_sweep_done = (i & 2) != 0;
        state.closing_sweep_running = (i & 4) != 0;
        const TakeOutcome outcome = take_rule(state);
        const int dpi = sda_model_take_rule(state.closing_sweep_running, state.closing_sweep_done,
                                            state.commit_at_take);
        if (state.closing_sweep_running && state.closing_sweep_done) continue;
        expect_eq(outcome.binned, expected_binned[i], "binned at the take");
        expect_eq(outcome.switch_generation, expected_switch[i], "generation switch at the take");
        expect_eq(dpi, (expected_binned[i] ? 1 : 0) | (expected_switch[i] ? 2 : 0), "take rule through the DPI layer");
    }
}

TEST(commit_replaces_pending) {
    Channel channel(0);
    channel.write(sda_regs::CH_SLICER, 10);
    channel.commit(false);
    channel.write(sda_regs::CH_SLICER, 20);
    channel.commit(true);
    expect_eq(channel.latest_generation(), 1, "the replacing COMMIT keeps number 1");
    expect_eq(channel.settings(1).slicer, 20, "generation 1 has the replaced settings");
    channel.write(sda_regs::CH_SLICER, 30);
    channel.commit(false);
    expect_eq(channel.latest_generation(), 2, "a COMMIT with nothing pending numbers generation 2");

    void* m = sda_model_create(0);
    const std::vector<int> x = square_wave(1024, 4, 60);
    sda_model_write(m, int(sda_regs::CH_FFE_POST), -300);
    sda_model_write(m, int(sda_regs::CH_COMMIT), 1);
    sda_model_write(m, int(sda_regs::CH_FFE_POST), 0);
    sda_model_commit(m, 1);
    for (int v : x) sda_model_push_sample(m, v);
    sda_model_end_record(m, 3, 1, 1);
    Channel plain(0);
    const RecordResult& reference = plain.end_record(x, 3, 0, true);
    expect_eq(uint32_t(sda_model_log_word(m, 8)), reference.log[8], "decisions of the replaced generation");
    expect_eq(uint32_t(sda_model_log_word(m, 2)) >> 16, 1, "record of generation 1");
    sda_model_destroy(m);
}

TEST(acquisition_commit_take) {
    // one chunk a gap and the store freed only by finish, so the closing sweep ends before record 1
    Acquisition acquisition(0, 32, 100);
    acquisition.write(sda_regs::CH_EYE_RECORDS, 896);
    acquisition.write(sda_regs::CH_COMMIT, 1);
    acquisition.idle(32);
    const std::vector<int> x = square_wave(1024, 4, 60);
    acquisition.record(x, 0);
    expect_eq(acquisition.current_generation(), 1, "generation 1 at the first take");
    acquisition.finish();

    Acquisition deferred(0, 32, 0);
    deferred.write(sda_regs::CH_COMMIT, 1);
    deferred.idle(32);
    deferred.record(x, 0);
    deferred.record(x, 1);
    deferred.write(sda_regs::CH_SLICER, 10);
    deferred.write(sda_regs::CH_COMMIT, 1);
    deferred.record(x, 2);   // the closing sweep of generation 2 runs after record 2
    expect_eq(deferred.current_generation(), 1, "generation 2 pending after its closing sweep");
    deferred.write(sda_regs::CH_SLICER, 20);
    deferred.commit_at_take();
    const uint32_t unbinned = deferred.records_unbinned();
    const RecordResult& held = deferred.record(x, 3);
    expect_eq(held.generation, 1, "the record of the COMMIT in the take cycle keeps generation 1");
    expect_true(!held.binned, "and is not binned");
    expect_eq(deferred.records_unbinned(), unbinned + 1, "RECORDS_UNBINNED counts it");
    const RecordResult& next = deferred.record(x, 4);
    expect_eq(next.generation, 2, "generation 2 at the next take, number kept");
    expect_true(next.binned, "binned with the new generation");
    expect_eq(deferred.channel().settings(2).slicer, 20, "the replaced settings");
    deferred.finish();
    for (const auto& sweep : deferred.sweeps())
        for (int c = 0; c < chunk_count; c++) {
            const ChunkHeader& h = sweep.headers[size_t(c)];
            if ((h.status & 0xFFFF) == 2 && h.count > 0) expect_true(h.first > 3, "no record of generation 1 in a chunk of 2");
        }
    expect_eq(deferred.sweeps().back().headers[0].first, 4, "the eye exposure of generation 2 starts at record 4");
}

}  // namespace

int main(int argc, char** argv) {
    std::string mutated;
    std::vector<std::string> selected;
    for (int i = 1; i < argc; i++) {
        const std::string arg = argv[i];
        if (arg == "--list") {
            for (const Test& t : tests()) std::printf("%s\n", t.name);
            return 0;
        }
        if (arg == "--mutate" && i + 1 < argc)
            mutated = argv[++i];
        else
            selected.push_back(arg);
    }

    int passed = 0, failed = 0;
    bool found_mutated = mutated.empty();
    for (const Test& t : tests()) {
        if (!selected.empty() && std::find(selected.begin(), selected.end(), t.name) == selected.end()) continue;
        mutate = mutated == t.name;
        found_mutated = found_mutated || mutate;
        checks = 0;
        failed_checks = 0;
        first_failure.clear();
        t.body();
        if (checks == 0) {
            failed++;
            std::printf("FAIL %s: no check ran\n", t.name);
        } else if (failed_checks) {
            failed++;
            std::printf("FAIL %s: %d of %d checks, first: %s\n", t.name, failed_checks, checks, first_failure.c_str());
        } else {
            passed++;
            std::printf("PASS %s (%d checks)\n", t.name, checks);
        }
    }
    if (!found_mutated) {
        std::printf("FAIL no test named %s\n", mutated.c_str());
        failed++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
