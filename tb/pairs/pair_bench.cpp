// Pair unit testbench

#include <algorithm>
#include <array>
#include <memory>

#include "Vpair_unit.h"
#include "verilated.h"

#include "sheave/model.hpp"
#include "unit_bench.hpp"

namespace {

constexpr int channels = 16;
constexpr int histograms = 48;
constexpr int banks = 4;
constexpr int per_bank = 12;
constexpr int bins = 2048;
constexpr int reset_cycles = 8;

using unit::Offer;

struct Stimulus {
    std::vector<Offer> tags;  // merged order
    sheave::Config config;
    double ready_probability = 1.0;
    uint64_t seed = 1;
};

struct Outcome {
    std::vector<uint64_t> counts = std::vector<uint64_t>(size_t(histograms) * bins, 0);
    uint64_t overruns = 0;
    uint64_t cycles = 0;
    unsigned high_water = 0;
    bool finished = false;
    bool bad_histogram = false;
    size_t taken = 0;
    uint64_t last_taken_cycle = 0;
};

unit::Checker checker("tb-pairs");

uint64_t tag_word(const Offer& tag)
{
    return (unit::wrap(tag.time) << 5) | uint64_t(tag.channel & 0xF) << 1 | (tag.basis & 1);
}

Outcome simulate(const Stimulus& stimulus)
{
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vpair_unit>(context.get());
    unit::Random random(stimulus.seed);
    Outcome outcome;

    for (int h = 0; h < histograms; ++h)
        top->key[h] = stimulus.config.key[h];
    top->bin_shift = stimulus.config.bin_shift;

    const std::vector<Offer>& tags = stimulus.tags;
    size_t next = 0;
    int64_t previous_time = tags.empty() ? 0 : tags.front().time - 4096;
    uint64_t previous_cycle = reset_cycles;
    uint64_t quiet = 0;
    const uint64_t limit = (tags.empty() ? 0 : tags.back().earliest) + tags.size() * 4 + 200000;

    for (uint64_t now = 0; now < limit; ++now) {
        bool reset = now < reset_cycles;

        // offer the next tag once it is due, with a stream bound that never passes it
        bool offer = !reset && next < tags.size() && tags[next].earliest <= now;
        int64_t bound;
        if (next < tags.size()) {
            const Offer& tag = tags[next];
            if (offer || tag.earliest <= previous_cycle)
                bound = tag.time;
            else {
                // move the bound towards the next tag while it waits
                double fraction = double(now - previous_cycle) / double(tag.earliest - previous_cycle);
                bound = previous_time + static_cast<int64_t>(fraction * double(tag.time - previous_time));
                bound = std::min(bound, tag.time);
            }
        } else {
            bound = previous_time + static_cast<int64_t>((now - previous_cycle) * (1u << 14));
        }
        top->rst = reset;
        top->tag_valid = offer;
        top->tag = offer ? tag_word(tags[next]) : 0;
        top->stream_bound = unit::wrap(bound);
        for (int b = 0; b < banks; ++b)
            top->inc_ready[b] = !reset && random.chance(stimulus.ready_probability);
        top->clk = 0;
        top->eval();

        // collect increments and pulses before the edge
        bool taken = offer && top->tag_ready;
        bool incrementing = false;
        if (!reset) {
            for (int b = 0; b < banks; ++b) {
                if (!(top->inc_valid[b] && top->inc_ready[b]))
                    continue;
                incrementing = true;
                unsigned local = (top->inc[b] >> 11) & 0xF;
                unsigned bin = top->inc[b] & 0x7FF;
                if (!checker.expect(local < per_bank, "cycle %llu: bank %d increment names local histogram %u",
                                    (unsigned long long)now, b, local)) {
                    outcome.bad_histogram = true;
                    continue;
                }
                ++outcome.counts[(b * per_bank + local) * bins + bin];
            }
            if (top->overrun_pulse)
                ++outcome.overruns;
            for (int b = 0; b < banks; ++b)
                incrementing = incrementing || top->inc_valid[b];
        }
        top->clk = 1;
        top->eval();

        if (taken) {
            previous_time = tags[next].time;
            previous_cycle = now;
            ++next;
            outcome.taken = next;
            outcome.last_taken_cycle = now;
        }

        // stop once every tag is in and nothing is left to walk
        quiet = next == tags.size() && top->idle && !incrementing ? quiet + 1 : 0;
        if (quiet > 64) {
            outcome.finished = true;
            outcome.cycles = now;
            break;
        }
    }
    if (!outcome.finished)
        outcome.cycles = limit;
    outcome.high_water = top->walk_high_water;
    top->final();
    return outcome;
}

// Model counts for the offered tags in order
std::vector<uint64_t> model_counts(const Stimulus& stimulus, uint64_t* increments)
{
    sheave::PairCounter counter(stimulus.config);
    for (const Offer& tag : stimulus.tags)
        counter.add({tag.time, tag.channel, tag.basis, 0});
    if (increments)
        *increments = counter.increments();
    return counter.counts();
}

void compare(const Stimulus& stimulus, const Outcome& outcome, const std::vector<uint64_t>& expected)
{
    checker.expect(outcome.finished, "the pair unit did not go idle within %llu cycles, %zu of %zu tags taken, "
                   "the last at cycle %llu",
                   (unsigned long long)outcome.cycles, outcome.taken, stimulus.tags.size(),
                   (unsigned long long)outcome.last_taken_cycle);
    uint64_t expected_total = 0;
    uint64_t got_total = 0;
    for (int h = 0; h < histograms; ++h)
        for (int bin = 0; bin < bins; ++bin) {
            uint64_t want = expected[h * bins + bin];
            uint64_t got = outcome.counts[h * bins + bin];
            expected_total += want;
            got_total += got;
            checker.expect(want == got, "histogram %d bin %d: expected %llu, got %llu", h, bin,
                           (unsigned long long)want, (unsigned long long)got);
        }
    checker.expect(outcome.overruns == 0, "overrun_pulse asserted %llu times", (unsigned long long)outcome.overruns);
    checker.note("%zu tags, %llu increments expected, %llu received, %llu cycles, walk high-water %u",
                 stimulus.tags.size(), (unsigned long long)expected_total, (unsigned long long)got_total,
                 (unsigned long long)outcome.cycles, outcome.high_water);
}

// Spec bin of a pair with signed difference, or -1 out of range
int spec_bin(int64_t difference, unsigned shift)
{
    int64_t half = int64_t(1024) << shift;
    if (difference < -half || difference >= half)
        return -1;
    int64_t quotient = difference >= 0 ? difference >> shift : -((-difference + (int64_t(1) << shift) - 1) >> shift);
    return static_cast<int>(1024 + quotient);
}

// Pairs exactly at the bin bounds, every basis combination, with duplicate and dead keys
void run_bounds(unsigned shift)
{
    char name[32];
    std::snprintf(name, sizeof name, "bounds_k%u", shift);
    checker.begin(name);
    Stimulus stimulus;
    stimulus.seed = 30 + shift;
    stimulus.ready_probability = 0.5;
    sheave::Config& config = stimulus.config;
    config.bin_shift = shift;
    const int start = 2;
    const int stop = 9;
    for (int combination = 0; combination < 4; ++combination) {
        config.key[combination] = sheave::make_key(start, stop, combination >> 1, combination & 1);
        config.key[4 + combination] = sheave::make_key(stop, start, combination >> 1, combination & 1);
    }
    config.key[20] = config.key[1];
    config.key[13] = config.key[7];
    config.key[40] = config.key[2];
    config.key[30] = sheave::make_key(5, 5, 0, 0);
    config.key[31] = sheave::make_key(start, stop, 0, 0, false);

    // isolated pairs, far enough apart that no two groups pair
    const int64_t half = int64_t(1024) << shift;
    const int64_t spacing = 4 * half + 100000;
    const int64_t differences[] = {-half, half - 1, half, 0, -1, 1, -half + 1, half / 2 + 3};
    std::vector<uint64_t> by_spec(size_t(histograms) * bins, 0);
    unit::Random random(stimulus.seed);
    int64_t anchor = (int64_t(1) << 44) - 40 * spacing;
    uint64_t cycle = reset_cycles + 4;
    for (int combination = 0; combination < 4; ++combination)
        for (int64_t difference : differences) {
            int64_t start_time = anchor;
            int64_t stop_time = anchor + difference;
            Offer first{start_time, start, uint8_t(combination >> 1), 0};
            Offer second{stop_time, stop, uint8_t(combination & 1), 0};
            if (second.time < first.time || (second.time == first.time && random.chance(0.5)))
                std::swap(first, second);
            first.earliest = cycle;
            cycle += random.below(4);
            second.earliest = cycle;
            cycle += 1 + random.below(30);
            stimulus.tags.push_back(first);
            stimulus.tags.push_back(second);
            anchor += spacing;

            // the expected bins from the pair rule alone
            int forward = spec_bin(difference, shift);
            int backward = spec_bin(-difference, shift);
            if (forward >= 0)
                ++by_spec[combination * bins + forward];
            if (backward >= 0)
                ++by_spec[(4 + combination) * bins + backward];
        }

    uint64_t increments = 0;
    std::vector<uint64_t> expected = model_counts(stimulus, &increments);
    for (size_t i = 0; i < expected.size(); ++i)
        checker.expect(expected[i] == by_spec[i], "model and pair rule disagree: histogram %zu bin %zu, model %llu, "
                       "rule %llu", i / bins, i % bins, (unsigned long long)expected[i],
                       (unsigned long long)by_spec[i]);
    uint64_t duplicates = 0;
    for (int bin = 0; bin < bins; ++bin)
        duplicates += expected[20 * bins + bin] + expected[13 * bins + bin] + expected[40 * bins + bin];
    checker.expect(expected[0 * bins + 0] >= 1 && expected[0 * bins + 2047] >= 1 && expected[4 * bins + 0] >= 1 &&
                       duplicates == 0,
                   "bound bins not filled as planned: %llu %llu %llu duplicates %llu",
                   (unsigned long long)expected[0], (unsigned long long)expected[2047],
                   (unsigned long long)expected[4 * bins], (unsigned long long)duplicates);
    Outcome outcome = simulate(stimulus);
    compare(stimulus, outcome, expected);
    checker.end();
}

// Random merged streams within the specified rates
void run_random(const char* name, uint64_t seed, unsigned shift, uint64_t cycles, double ready_probability,
                double pair_target)
{
    checker.begin(name);
    unit::Random random(seed);
    Stimulus stimulus;
    stimulus.seed = seed + 1;
    stimulus.ready_probability = ready_probability;
    sheave::Config& config = stimulus.config;
    config.bin_shift = shift;

    // keyed channels, every basis combination on the first pair
    std::vector<int> order(channels);
    for (int c = 0; c < channels; ++c)
        order[c] = c;
    std::shuffle(order.begin(), order.end(), random.engine());
    const int keyed = 5;
    std::vector<int> members(order.begin(), order.begin() + keyed);
    int h = 0;
    for (int combination = 0; combination < 4; ++combination)
        config.key[h++] = sheave::make_key(members[0], members[1], combination >> 1, combination & 1);
    while (h < histograms) {
        int a = members[random.below(keyed)];
        int b = members[random.below(keyed)];
        uint16_t key = sheave::make_key(a, b, int(random.below(2)), int(random.below(2)), !random.chance(0.1));
        if (random.chance(0.1) && h > 0)
            key = config.key[random.below(h)];
        config.key[h++] = key;
    }

    // keyed rates keep the increments well inside 100 M/s, the others fill the merge
    const double half_ns = 1024.0 * double(1 << shift) / 1024.0;
    const double keyed_rate = std::min(20e6, std::sqrt(pair_target / (keyed * (keyed - 1) * 2 * half_ns * 1e-9)));
    std::array<double, channels> rate{};
    for (int c = 0; c < channels; ++c)
        rate[c] = std::find(members.begin(), members.end(), c) != members.end() ? keyed_rate
                                                                                : (110e6 - keyed * keyed_rate) /
                                                                                      (channels - keyed);
    const double duration_ns = double(cycles) * 20.0 / 3.0;
    const int64_t start = (int64_t(1) << 44) - (int64_t(1) << 30);
    const int64_t correlation = static_cast<int64_t>(random.between(-900, 900)) << shift;
    std::vector<Offer> tags;
    for (int c = 0; c < channels; ++c) {
        double mean_ns = 1e9 / rate[c];
        for (double t = random.exponential(mean_ns); t < duration_ns; t += random.exponential(mean_ns)) {
            int64_t time = start + static_cast<int64_t>(t * 1024.0);
            if (random.chance(0.3))
                time &= ~int64_t(4095);
            tags.push_back({time, uint8_t(c), uint8_t(random.below(2)), 0});

            // a partner tag at a set delay
            if (c == members[0] && random.chance(0.5)) {
                int64_t jitter = random.between(-3, 3) << shift;
                tags.push_back({time + correlation + jitter, uint8_t(members[1]), uint8_t(random.below(2)), 0});
            }
        }
    }
    std::sort(tags.begin(), tags.end(), [](const Offer& a, const Offer& b) {
        return a.time != b.time ? a.time < b.time : a.channel < b.channel;
    });

    // offer each tag at its real time, with occasional consumer pauses
    uint64_t pause = 0;
    for (Offer& tag : tags) {
        if (random.chance(0.0005))
            pause += 50 + random.below(150);
        double ns = std::max(0.0, double(tag.time - start) / 1024.0);
        tag.earliest = reset_cycles + 4 + static_cast<uint64_t>(ns * 0.15) + pause;
    }
    stimulus.tags = tags;

    uint64_t increments = 0;
    std::vector<uint64_t> expected = model_counts(stimulus, &increments);
    double increment_rate = double(increments) / duration_ns * 1e3;
    double tag_rate = double(tags.size()) / duration_ns * 1e3;
    checker.note("k = %u, %.1f Mtag/s, %.1f M increments/s, keyed channels at %.2f Mtag/s", shift, tag_rate,
                 increment_rate, keyed_rate * 1e-6);
    checker.expect(increment_rate <= 100.0 && tag_rate <= 128.0, "stimulus exceeds the specified rates");
    std::string keys;
    for (int i = 0; i < histograms; ++i) {
        char text[16];
        std::snprintf(text, sizeof text, " %04x", config.key[i]);
        keys += text;
    }
    checker.note("keys%s", keys.c_str());
    Outcome outcome = simulate(stimulus);
    compare(stimulus, outcome, expected);
    checker.end();
}

// Old entries of a silent channel must never pair, even where 35 stored bits alias
void run_silence()
{
    checker.begin("silence");
    Stimulus stimulus;
    stimulus.seed = 77;
    stimulus.ready_probability = 0.8;
    sheave::Config& config = stimulus.config;
    config.bin_shift = 12;
    int h = 0;
    for (int combination = 0; combination < 4; ++combination) {
        config.key[h++] = sheave::make_key(3, 4, combination >> 1, combination & 1);
        config.key[h++] = sheave::make_key(4, 3, combination >> 1, combination & 1);
        config.key[h++] = sheave::make_key(5, 6, combination >> 1, combination & 1);
        config.key[h++] = sheave::make_key(6, 5, combination >> 1, combination & 1);
        config.key[h++] = sheave::make_key(7, 8, combination >> 1, combination & 1);
        config.key[h++] = sheave::make_key(8, 7, combination >> 1, combination & 1);
    }
    const int64_t alias = int64_t(1) << 35;
    std::vector<Offer>& tags = stimulus.tags;
    uint64_t cycle = reset_cycles + 4;
    auto add = [&](int64_t time, int channel, int basis, uint64_t wait) {
        cycle += wait;
        tags.push_back({time, uint8_t(channel), uint8_t(basis), cycle});
    };

    // channel 3 comes back 2^35 later with a new tag, then its partner lands on the old entries' alias
    const int64_t first = (int64_t(1) << 43) + 777;
    add(first, 3, 0, 0);
    add(first + 1000, 3, 1, 1);
    add(first + 2000, 3, 0, 1);
    add(first + alias + 5000, 3, 1, 1);
    add(first + alias + 5500, 3, 0, 1);
    add(first + alias + 6000, 4, 0, 1);
    add(first + alias + 7000, 4, 1, 1);

    // channel 5 stays silent while the stream bound moves on by 2^35
    const int64_t second = first + alias + (int64_t(1) << 26);
    add(second, 5, 0, 3000);
    add(second + 1000, 5, 1, 1);
    add(second + alias + 3000, 6, 0, 2100);
    add(second + alias + 3500, 6, 1, 1);

    // channel 5 again, and the stream bound goes once round the 2^44 wrap before its partner comes
    const int64_t wrap = int64_t(1) << 44;
    const int64_t round = second + 2 * alias;
    add(round, 5, 1, 3000);
    add(round + 1000, 5, 0, 1);
    add(round + wrap + 3000, 6, 1, 4096);
    add(round + wrap + 3300, 6, 0, 1);

    // channel 7 silent a little over 2^23 in real time while other channels run
    const int64_t third = round + wrap + alias;
    add(third, 7, 1, 3000);
    add(third + 4000, 8, 0, 1);
    int64_t time = third;
    unit::Random random(5);
    while (time < third + (int64_t(1) << 23) + 50000) {
        time += 6827 + static_cast<int64_t>(random.below(3000));
        add(time, int(10 + random.below(6)), int(random.below(2)), 1);
    }
    add(time + 100, 7, 0, 1);
    add(time + 900, 8, 1, 1);
    add(time + 1200, 7, 1, 1);

    std::vector<uint64_t> expected = model_counts(stimulus, nullptr);
    Outcome outcome = simulate(stimulus);
    compare(stimulus, outcome, expected);
    checker.end();
}

}  // namespace

int main(int argc, char** argv)
{
    std::vector<unit::Case> cases = {
        {"bounds_k0", [] { run_bounds(0); }},
        {"bounds_k7", [] { run_bounds(7); }},
        {"bounds_k12", [] { run_bounds(12); }},
        {"random_k0", [] { run_random("random_k0", 500, 0, 30000, 0.85, 150e6); }},
        {"random_k7", [] { run_random("random_k7", 700, 7, 30000, 0.85, 150e6); }},
        {"random_k12", [] { run_random("random_k12", 1200, 12, 30000, 0.85, 150e6); }},
        {"random_k12_stalls", [] { run_random("random_k12_stalls", 1201, 12, 20000, 0.55, 60e6); }},
        {"silence", run_silence},
    };
    return unit::run_cases(checker, cases, argc, argv);
}
