// N-fold unit testbench

#include <algorithm>
#include <array>
#include <functional>
#include <memory>

#include "Vnfold.h"
#include "verilated.h"

#include "label_clear.hpp"
#include "sheave/model.hpp"
#include "unit_bench.hpp"

namespace {

constexpr int channels = 16;
constexpr int slots = 8;
constexpr int pairs = 28;
constexpr int labels = 256;
constexpr int reset_cycles = 8;

// Tags start after the unit has settled on its configuration
constexpr uint64_t first_offer = 400;

// Before this cycle the input bound is flagged invalid and lies far ahead of every tag
constexpr uint64_t first_valid_bound = 40;

using unit::Offer;

struct Stimulus {
    std::vector<Offer> tags;
    sheave::Config config;
    double ready_probability = 1.0;
    uint64_t seed = 1;
};

struct Released {
    uint64_t cycle;
    uint64_t time;
    int channel;
    int basis;
    int label;
};

struct Outcome {
    std::vector<Released> released;
    std::array<uint64_t, labels> counts{};
    uint64_t overflows = 0;
    uint64_t cycles = 0;
    bool finished = false;
};

unit::Checker checker("tb-nfold");

using Counts = std::array<uint64_t, labels>;

// One clock cycle, inputs set before it
void edge(Vnfold& top)
{
    top.clk = 1;
    top.eval();
    top.clk = 0;
    top.eval();
}

// Read every label count through the port, three cycles after its address
Counts read_labels(Vnfold& top)
{
    Counts counts{};
    for (int label = 0; label < labels; ++label) {
        top.label_addr = static_cast<uint8_t>(label);
        edge(top);
        edge(top);
        edge(top);
        counts[label] = top.label_count;
    }
    return counts;
}

// after_readout acts on the unit once the counts have been read, before it is closed
Outcome simulate(const Stimulus& stimulus,
                 const std::function<void(Vnfold&, const Outcome&)>& after_readout = nullptr)
{
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vnfold>(context.get());
    unit::Random random(stimulus.seed);
    Outcome outcome;
    const sheave::Config& config = stimulus.config;

    top->slot_channels = config.nfold_channels;
    top->slot_enable = config.nfold_enable;
    for (int p = 0; p < pairs; ++p)
        top->window[p] = config.window[p];
    top->clear_labels = 0;
    top->label_addr = 0;

    const std::vector<Offer>& tags = stimulus.tags;
    size_t next = 0;
    int64_t previous_time = tags.empty() ? 0 : tags.front().time - 70000;
    uint64_t previous_cycle = reset_cycles;
    bool have_bound = false;
    uint64_t last_out_bound = 0;
    uint64_t quiet = 0;
    const uint64_t limit = (tags.empty() ? 0 : tags.back().earliest) + tags.size() * 8 + 20000;

    uint64_t now = 0;
    for (; now < limit; ++now) {
        bool reset = now < reset_cycles;

        // offer the next tag once due, with a stream bound that never passes it
        bool offer = !reset && now >= first_offer && next < tags.size() && tags[next].earliest <= now;
        int64_t bound;
        if (next < tags.size()) {
            const Offer& tag = tags[next];
            uint64_t due = std::max(tag.earliest, first_offer);
            if (offer || due <= previous_cycle)
                bound = tag.time;
            else {
                double fraction = double(now - previous_cycle) / double(due - previous_cycle);
                bound = previous_time + static_cast<int64_t>(fraction * double(tag.time - previous_time));
                bound = std::min(bound, tag.time);
            }
        } else {
            bound = previous_time + static_cast<int64_t>((now - previous_cycle) * 4096);
        }
        top->rst = reset;
        top->tag_valid = offer;
        top->tag = offer ? (unit::wrap(tags[next].time) << 5) | uint64_t(tags[next].channel) << 1 | tags[next].basis
                         : 0;
        bool bound_valid = now >= first_valid_bound;
        top->stream_bound = unit::wrap(bound_valid ? bound : bound + (int64_t(1) << 42));
        top->stream_bound_valid = bound_valid;
        top->out_ready = !reset && random.chance(stimulus.ready_probability);
        top->clk = 0;
        top->eval();

        // sample before the edge
        bool taken = offer && top->tag_ready;
        if (!reset) {
            if (top->out_valid && top->out_ready) {
                uint64_t word = top->out_tag;
                Released tag{now, word >> 5, int((word >> 1) & 0xF), int(word & 1), int(top->out_label)};
                if (have_bound)
                    checker.expect(unit::at_or_after(tag.time, last_out_bound),
                                   "cycle %llu: tag 0x%011llx of channel %d released below an earlier out_bound "
                                   "0x%011llx",
                                   (unsigned long long)now, (unsigned long long)tag.time, tag.channel,
                                   (unsigned long long)last_out_bound);
                outcome.released.push_back(tag);
            }
            if (top->overflow_pulse)
                ++outcome.overflows;
            // the first valid input bound reaches the output two cycles later
            if (now <= first_valid_bound + 1)
                checker.expect(!top->out_bound_valid, "cycle %llu: out_bound valid before any valid input bound",
                               (unsigned long long)now);
            if (now >= first_offer) {
                checker.expect(top->out_bound_valid, "cycle %llu: out_bound not valid", (unsigned long long)now);
                uint64_t out_bound = top->out_bound;
                if (have_bound)
                    checker.expect(unit::at_or_after(out_bound, last_out_bound),
                                   "cycle %llu: out_bound moved back from 0x%011llx to 0x%011llx",
                                   (unsigned long long)now, (unsigned long long)last_out_bound,
                                   (unsigned long long)out_bound);
                have_bound = true;
                last_out_bound = out_bound;
            }
        }
        top->clk = 1;
        top->eval();

        if (taken) {
            previous_time = tags[next].time;
            previous_cycle = now;
            ++next;
        }
        quiet = next == tags.size() && outcome.released.size() >= tags.size() && top->idle ? quiet + 1 : 0;
        if (quiet > 32) {
            outcome.finished = true;
            break;
        }
    }
    outcome.cycles = now;

    // read every label count
    top->out_ready = 0;
    top->tag_valid = 0;
    top->clk = 0;
    top->eval();
    outcome.counts = read_labels(*top);
    if (after_readout)
        after_readout(*top, outcome);
    top->final();
    return outcome;
}

void compare(const Stimulus& stimulus, const Outcome& outcome)
{
    sheave::NfoldCounter model(stimulus.config);
    for (const Offer& tag : stimulus.tags)
        model.add({tag.time, tag.channel, tag.basis, 0});
    model.finish();

    checker.expect(outcome.finished, "the unit did not drain within %llu cycles, %zu of %zu tags out",
                   (unsigned long long)outcome.cycles, outcome.released.size(), stimulus.tags.size());
    size_t count = std::min(outcome.released.size(), stimulus.tags.size());
    for (size_t i = 0; i < count; ++i) {
        const Offer& want = stimulus.tags[i];
        const Released& got = outcome.released[i];
        int label = model.label_of(i);
        if (!checker.expect(got.time == unit::wrap(want.time) && got.channel == want.channel &&
                                got.basis == want.basis,
                            "output %zu: expected time 0x%011llx channel %d basis %d, got time 0x%011llx channel %d "
                            "basis %d",
                            i, (unsigned long long)unit::wrap(want.time), want.channel, want.basis,
                            (unsigned long long)got.time, got.channel, got.basis))
            break;
        checker.expect(got.label == label, "output %zu (time 0x%011llx channel %d): expected label 0x%02x, got 0x%02x",
                       i, (unsigned long long)got.time, got.channel, label, got.label);
    }
    checker.expect(outcome.released.size() == stimulus.tags.size(), "%zu tags out, %zu in",
                   outcome.released.size(), stimulus.tags.size());
    checker.expect(outcome.overflows == model.overflows(), "%llu overflow pulses, expected %llu",
                   (unsigned long long)outcome.overflows, (unsigned long long)model.overflows());
    uint64_t groups = 0;
    for (int label = 0; label < labels; ++label) {
        groups += model.counts()[label];
        checker.expect(outcome.counts[label] == model.counts()[label], "label 0x%02x: expected count %llu, got %llu",
                       label, (unsigned long long)model.counts()[label], (unsigned long long)outcome.counts[label]);
    }
    checker.note("%zu tags, %llu groups, %llu overflows, %llu cycles", stimulus.tags.size(),
                 (unsigned long long)groups, (unsigned long long)model.overflows(),
                 (unsigned long long)outcome.cycles);
}

void set_slots(sheave::Config& config, const std::vector<int>& channel_of_slot, uint8_t enable)
{
    config.nfold_channels = 0;
    for (size_t slot = 0; slot < channel_of_slot.size(); ++slot)
        config.nfold_channels |= uint32_t(channel_of_slot[slot] & 0xF) << (4 * slot);
    config.nfold_enable = enable;
}

// Offer cycles at the real-time rate of the tags, up to one a clock
void schedule(std::vector<Offer>& tags, unit::Random& random, double pause_probability)
{
    if (tags.empty())
        return;
    const int64_t start = tags.front().time;
    uint64_t pause = 0;
    for (Offer& tag : tags) {
        if (random.chance(pause_probability))
            pause += 20 + random.below(100);
        tag.earliest = first_offer + static_cast<uint64_t>(double(tag.time - start) / unit::lsb_per_cycle) + pause;
    }
}

// Windows AB = AC = 10 ns and BC = 2 ns with B at 1 ns and C at 9 ns make no ABC group
void run_all_member_window()
{
    checker.begin("all_member_window");
    Stimulus stimulus;
    stimulus.seed = 21;
    stimulus.ready_probability = 0.8;
    sheave::Config& config = stimulus.config;
    const int a = 3, b = 6, c = 11;
    set_slots(config, {a, b, c}, 0x07);
    config.window[sheave::nfold_pair(0, 1)] = 10240;
    config.window[sheave::nfold_pair(0, 2)] = 10240;
    config.window[sheave::nfold_pair(1, 2)] = 2048;

    // the case itself, then shifted copies with the members swapped around
    int64_t base = (int64_t(1) << 44) - 200000;
    std::vector<Offer>& tags = stimulus.tags;
    const int orders[][3] = {{a, b, c}, {a, b, c}, {b, a, c}, {c, b, a}, {a, c, b}};
    for (const auto& order : orders) {
        tags.push_back({base, uint8_t(order[0]), 0, 0});
        tags.push_back({base + 1024, uint8_t(order[1]), 1, 0});
        tags.push_back({base + 9216, uint8_t(order[2]), 0, 0});
        base += 100000;
    }
    unit::Random random(stimulus.seed);
    schedule(tags, random, 0.0);

    // the first group must be AB with C alone
    sheave::NfoldCounter model(config);
    for (const Offer& tag : tags)
        model.add({tag.time, tag.channel, tag.basis, 0});
    model.finish();
    checker.expect(model.label_of(0) == 0x03 && model.label_of(1) == 0x03 && model.label_of(2) == 0x04,
                   "model labels 0x%02x 0x%02x 0x%02x, the rule gives 0x03 0x03 0x04", model.label_of(0),
                   model.label_of(1), model.label_of(2));
    Outcome outcome = simulate(stimulus);
    compare(stimulus, outcome);
    checker.end();
}

// Random slots, enables, windows and streams
void run_random(const char* name, uint64_t seed, double mean_gap, double ready_probability)
{
    checker.begin(name);
    unit::Random random(seed);
    Stimulus stimulus;
    stimulus.seed = seed + 1;
    stimulus.ready_probability = ready_probability;
    sheave::Config& config = stimulus.config;

    // slots, now and then with a channel in two of them
    int used = int(random.between(2, slots));
    std::vector<int> order(channels);
    for (int c = 0; c < channels; ++c)
        order[c] = c;
    std::shuffle(order.begin(), order.end(), random.engine());
    std::vector<int> channel_of_slot(order.begin(), order.begin() + slots);
    if (random.chance(0.5))
        channel_of_slot[random.below(used)] = channel_of_slot[random.below(used)];
    uint8_t enable = 0;
    for (int slot = 0; slot < used; ++slot)
        if (random.chance(0.9))
            enable |= uint8_t(1) << slot;
    set_slots(config, channel_of_slot, enable);
    for (int p = 0; p < pairs; ++p) {
        uint64_t choice = random.below(10);
        config.window[p] = choice == 0 ? 0 : choice < 3 ? 65535 - random.below(100) : random.below(65536);
    }

    // streams on every channel, slot channels busier
    std::vector<Offer>& tags = stimulus.tags;
    int64_t time = (int64_t(1) << 44) - (int64_t(1) << 24);
    const int count = 6000;
    for (int i = 0; i < count; ++i) {
        time += static_cast<int64_t>(random.exponential(mean_gap));
        if (random.chance(0.2))
            time &= ~int64_t(1023);
        int channel = random.chance(0.7) ? channel_of_slot[random.below(used)] : int(random.below(channels));
        tags.push_back({time, uint8_t(channel), uint8_t(random.below(2)), 0});
    }
    std::stable_sort(tags.begin(), tags.end(), [](const Offer& a, const Offer& b) {
        return a.time != b.time ? a.time < b.time : a.channel < b.channel;
    });
    schedule(tags, random, 0.002);
    checker.note("%d slots, enable 0x%02x, channels 0x%08x", used, enable, config.nfold_channels);
    Outcome outcome = simulate(stimulus);
    compare(stimulus, outcome);
    checker.end();
}

// More than four groups open at once
void run_overflow()
{
    checker.begin("overflow");
    Stimulus stimulus;
    stimulus.seed = 41;
    stimulus.ready_probability = 0.6;
    sheave::Config& config = stimulus.config;
    set_slots(config, {2, 5, 9, 12}, 0x0F);
    for (int p = 0; p < pairs; ++p)
        config.window[p] = 60000;
    std::vector<Offer>& tags = stimulus.tags;
    unit::Random random(stimulus.seed);

    // bursts of one channel open a group each, the fifth and later overflow
    int64_t time = (int64_t(1) << 42) + 5;
    for (int burst = 0; burst < 200; ++burst) {
        int opener = int(random.below(4));
        const int channel_of_slot[] = {2, 5, 9, 12};
        int length = int(random.between(3, 9));
        for (int i = 0; i < length; ++i) {
            tags.push_back({time, uint8_t(channel_of_slot[opener]), uint8_t(random.below(2)), 0});
            time += static_cast<int64_t>(random.below(400));
        }
        for (int i = 0; i < 6; ++i) {
            tags.push_back({time, uint8_t(channel_of_slot[random.below(4)]), uint8_t(random.below(2)), 0});
            time += static_cast<int64_t>(random.below(3000));
        }
        time += static_cast<int64_t>(random.below(200000));
    }
    schedule(tags, random, 0.01);
    Outcome outcome = simulate(stimulus);
    compare(stimulus, outcome);
    checker.end();
}

// A long run of overflows behind four open groups, offered back to back
void run_overflow_run(const char* name, int64_t base)
{
    checker.begin(name);
    Stimulus stimulus;
    stimulus.seed = 51;
    sheave::Config& config = stimulus.config;
    set_slots(config, {7, 12, 6, 2, 8, 5, 1, 14}, 0x5F);
    const uint16_t windows[pairs] = {46693, 65482, 61020, 40459, 37240, 14660, 63450, 13216, 32582, 2661,
                                     60923, 6496,  5115,  7856,  65506, 10012, 42358, 42986, 65456, 65523,
                                     61660, 65490, 37921, 9774,  0,     65517, 32601, 52645};
    for (int p = 0; p < pairs; ++p)
        config.window[p] = windows[p];
    const int64_t offsets[][2] = {
        {0, 1},      {5169, 12},  {5964, 7},   {6637, 1},   {7019, 7},   {8138, 5},   {10340, 8},  {10398, 1},
        {12414, 0},  {14298, 8},  {14436, 6},  {14450, 3},  {16643, 12}, {18870, 9},  {21142, 8},  {24053, 8},
        {25099, 2},  {25636, 12}, {29269, 1},  {29721, 7},  {29796, 12}, {33240, 9},  {35582, 7},  {37036, 0},
        {37511, 9},  {38239, 8},  {38461, 6},  {41329, 1},  {41395, 5},  {42756, 10}, {44028, 2},  {45156, 7},
        {45574, 8},  {46180, 5},  {47668, 7},  {47976, 6},  {48233, 6},  {48794, 7},  {49094, 8},  {49252, 2},
        {51090, 14}, {51300, 12}, {51398, 5},  {52238, 6},  {52373, 12}, {53607, 9},  {53670, 5},  {55404, 3},
        {56713, 6}};
    for (const auto& offset : offsets)
        stimulus.tags.push_back({base + offset[0], uint8_t(offset[1]), 0, first_offer});
    Outcome outcome = simulate(stimulus);
    compare(stimulus, outcome);
    checker.end();
}

// A tag that passes the end of the group opened by the tag just ahead must
// close that group in its own decision and may take its place. Three long
// groups of slot 0 keep every other place taken, so a late close overflows.
void run_close_just_opened()
{
    checker.begin("close_just_opened");
    Stimulus stimulus;
    stimulus.seed = 61;
    sheave::Config& config = stimulus.config;
    set_slots(config, {0, 1, 2, 3}, 0x0F);
    config.window[sheave::nfold_pair(0, 1)] = 60000;
    config.window[sheave::nfold_pair(2, 3)] = 100;
    int64_t base = (int64_t(1) << 43) + 7;
    for (int round = 0; round < 8; ++round) {
        const int64_t offsets[][2] = {{0, 0}, {1, 0}, {2, 0}, {3, 2}, {200 + 50 * round, 2 + round % 2}};
        for (const auto& offset : offsets)
            stimulus.tags.push_back({base + offset[0], uint8_t(offset[1]), 0, first_offer});
        base += 200000;
    }
    sheave::NfoldCounter model(config);
    for (const Offer& tag : stimulus.tags)
        model.add({tag.time, tag.channel, tag.basis, 0});
    model.finish();
    checker.expect(model.overflows() == 0, "the model overflows %llu times, the case expects none",
                   (unsigned long long)model.overflows());
    Outcome outcome = simulate(stimulus);
    compare(stimulus, outcome);
    checker.end();
}

// Start a label clear, reset the unit for length cycles from cut cycles after the clear's first edge, and check
// the counts that are left against before. Returns the counts read after the reset.
Counts cut_clear(Vnfold& top, const Counts& before, int cut, int length)
{
    checker.note("clear cut by a %d-cycle reset %d cycles after its start", length, cut);

    // start the clear
    top.clear_labels = 1;
    edge(top);
    top.clear_labels = 0;
    for (int cycle = 1; cycle < cut; ++cycle)
        edge(top);
    checker.expect(top.clear_busy, "clear_busy low %d cycles into the clear, before the reset", cut);

    // reset part-way through
    top.rst = 1;
    for (int cycle = 0; cycle < length; ++cycle)
        edge(top);
    top.rst = 0;
    top.eval();

    // clear_busy low from the first cycle after the reset
    const int watched = 400;
    int busy = 0;
    int first_busy = -1;
    for (int cycle = 0; cycle < watched; ++cycle) {
        if (top.clear_busy) {
            ++busy;
            if (first_busy < 0)
                first_busy = cycle;
        }
        edge(top);
    }
    checker.expect(busy == 0, "clear_busy high in %d of the %d cycles after the reset, first in cycle %d after it",
                   busy, watched, first_busy);

    // The clear writes one label a cycle from label 0, so no label above cut can have been reached.
    Counts after = read_labels(top);
    label_clear::Cut left = label_clear::after_cut(before, after, cut);
    for (int label : left.held)
        checker.expect(after[label] == before[label], "label 0x%02x reads %llu after a reset %d cycles into the "
                       "clear, expected its count %llu", label, (unsigned long long)after[label], cut,
                       (unsigned long long)before[label]);
    if (left.first_kept >= 0)
        checker.note("%d counted labels read 0 and %d kept their counts, the first kept label 0x%02x", left.zeroed,
                     left.kept, left.first_kept);
    else
        checker.note("%d counted labels read 0 and none kept its count", left.zeroed);
    return after;
}

// Labels with counts at and below a cut point and above it
int counted(const Counts& counts, int from, int to)
{
    int found = 0;
    for (int label = from; label <= to; ++label)
        found += counts[label] != 0;
    return found;
}

// A reset part-way through a label clear stops the clear, and a full clear afterwards zeroes every label
void run_clear_reset()
{
    checker.begin("clear_reset");
    Stimulus stimulus;
    stimulus.seed = 71;
    stimulus.ready_probability = 0.9;
    sheave::Config& config = stimulus.config;
    const std::vector<int> channel_of_slot = {1, 4, 6, 9, 10, 12, 13, 15};
    set_slots(config, channel_of_slot, 0xFF);
    for (int p = 0; p < pairs; ++p)
        config.window[p] = 24000;

    // groups of every size, and lone tags of every slot between them
    unit::Random random(stimulus.seed);
    std::vector<Offer>& tags = stimulus.tags;
    int64_t time = (int64_t(1) << 44) - (int64_t(1) << 23);
    for (int i = 0; i < 5000; ++i) {
        time += random.chance(0.25) ? 80000 : static_cast<int64_t>(random.exponential(5000));
        int channel = random.chance(0.85) ? channel_of_slot[random.below(slots)] : int(random.below(channels));
        tags.push_back({time, uint8_t(channel), uint8_t(random.below(2)), 0});
    }
    schedule(tags, random, 0.002);

    const int first_cut = 23;
    const int second_cut = 58;
    const int full_clear_limit = 300;
    Outcome outcome = simulate(stimulus, [&](Vnfold& top, const Outcome& counted_run) {
        const Counts& counts = counted_run.counts;
        bool spread = counts[128] != 0 && counted(counts, 1, first_cut) >= 4 &&
                      counted(counts, first_cut + 1, second_cut) >= 4 && counted(counts, second_cut + 1, 255) >= 4;
        checker.expect(spread, "counted labels: %d in 0x01 to 0x%02x, %d in 0x%02x to 0x%02x and %d above, label "
                       "0x80 at %llu; the case needs 4 in each range and label 0x80", counted(counts, 1, first_cut),
                       first_cut, counted(counts, first_cut + 1, second_cut), first_cut + 1, second_cut,
                       counted(counts, second_cut + 1, 255), (unsigned long long)counts[128]);

        Counts left = cut_clear(top, counts, first_cut, 16);
        cut_clear(top, left, second_cut, 1);

        // a full clear, about 260 cycles
        top.clear_labels = 1;
        edge(top);
        top.clear_labels = 0;
        int cycles = 1;
        while (top.clear_busy && cycles < 1000) {
            edge(top);
            ++cycles;
        }
        checker.expect(cycles <= full_clear_limit, "the full clear kept clear_busy high for %d cycles, expected "
                       "about 260 and at most %d", cycles, full_clear_limit);
        Counts cleared = read_labels(top);
        for (int label = 0; label < labels; ++label)
            checker.expect(cleared[label] == 0, "label 0x%02x reads %llu after a full clear", label,
                           (unsigned long long)cleared[label]);
        checker.note("full clear in %d cycles", cycles);
    });
    compare(stimulus, outcome);
    checker.end();
}


// Tags and bounds around an epoch pulse. The stream bound restarts far below
// the times of the tags ahead of the pulse, as after a reference-domain reset.
struct EpochStimulus {
    sheave::Config config;
    std::vector<Offer> before;    // groups that close ahead of the pulse, then groups still open at it
    size_t closed = 0;            // leading tags of before whose groups close ahead of the pulse
    std::vector<Offer> leftover;  // old tags that reach the input just after the pulse
    std::vector<Offer> after;     // new tags, earliest counted in cycles from the restart
    int64_t floor = 0;            // first stream bound after the restart
};

struct EpochOutcome {
    std::vector<Released> released;
    std::vector<uint64_t> taken_before, taken_after;
    Counts counts{};
    uint64_t overflows = 0;
    uint64_t pulse = 0;
    uint64_t restart = 0;
    size_t out_at_pulse = 0;
    uint64_t last_taken = 0;
    uint64_t idle_from = 0;
    bool finished = false;
    uint64_t cycles = 0;
};

// Cycles from the pulse to the first valid bound after it, as the merge's warm-up gives
constexpr uint64_t epoch_dark_cycles = 36;

// Cycles from the last tag ahead of the pulse to the pulse
constexpr uint64_t epoch_lead_cycles = 32;

// A tag leaves within this many cycles of being taken when its group closes on time. The
// widest span is 65,535 LSB, under 10 cycles of a bound that follows real time, and the
// unit's own pipeline adds about 20.
constexpr uint64_t epoch_latency_limit = 64;

bool same_tag(const Released& got, const Offer& want)
{
    return got.time == unit::wrap(want.time) && got.channel == want.channel && got.basis == want.basis;
}

EpochOutcome simulate_epoch(const EpochStimulus& stimulus)
{
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vnfold>(context.get());
    EpochOutcome outcome;
    const sheave::Config& config = stimulus.config;

    top->slot_channels = config.nfold_channels;
    top->slot_enable = config.nfold_enable;
    for (int p = 0; p < pairs; ++p)
        top->window[p] = config.window[p];
    top->clear_labels = 0;
    top->label_addr = 0;
    top->epoch = 0;

    enum class Phase { before, lead, leftover, dark, after } phase = Phase::before;
    const std::vector<Offer>& before = stimulus.before;
    const std::vector<Offer>& leftover = stimulus.leftover;
    const std::vector<Offer>& after = stimulus.after;
    size_t next = 0;
    size_t new_out = 0;
    int64_t previous_time = before.front().time - 70000;
    uint64_t previous_cycle = reset_cycles;
    int64_t old_bound = 0;
    bool have_bound = false;
    uint64_t last_out_bound = 0;
    uint64_t quiet = 0;
    const uint64_t rate = unit::lsb_per_cycle;
    const uint64_t limit = 100000;

    uint64_t now = 0;
    for (; now < limit; ++now) {
        bool reset = now < reset_cycles;

        // choose the tag, bound and pulse of this cycle
        const Offer* offered = nullptr;
        int64_t bound = previous_time;
        bool bound_valid = now >= first_valid_bound;
        bool pulse = false;
        switch (phase) {
        case Phase::before: {
            const Offer& tag = before[next];
            if (!reset && now >= first_offer && tag.earliest <= now)
                offered = &tag;
            bound = std::min(tag.time, previous_time + int64_t((now - previous_cycle) * rate));
            if (!bound_valid)
                bound += int64_t(1) << 42;
            break;
        }
        case Phase::lead:
            pulse = now == outcome.pulse;
            break;
        case Phase::leftover:
            // the first old tag comes while the bound flag is clear, a later one brings its own time as the bound
            offered = &leftover[next];
            bound = offered->time;
            bound_valid = now > outcome.pulse + 1;
            break;
        case Phase::dark:
            bound = now < outcome.pulse + epoch_dark_cycles / 2 ? old_bound : stimulus.floor;
            bound_valid = false;
            break;
        case Phase::after:
            if (next < after.size()) {
                const Offer& tag = after[next];
                if (outcome.restart + tag.earliest <= now)
                    offered = &tag;
                bound = std::min(tag.time, previous_time + int64_t((now - previous_cycle) * rate));
            } else {
                bound = previous_time + int64_t((now - previous_cycle) * rate);
            }
            break;
        }

        top->rst = reset;
        top->epoch = pulse;
        top->tag_valid = offered != nullptr;
        top->tag = offered ? (unit::wrap(offered->time) << 5) | uint64_t(offered->channel) << 1 | offered->basis : 0;
        top->stream_bound = unit::wrap(bound);
        top->stream_bound_valid = bound_valid;
        top->out_ready = !reset;
        top->clk = 0;
        top->eval();

        // sample before the edge
        bool taken = offered && top->tag_ready;
        if (!reset) {
            // follow out_bound ahead of the pulse, and again from the cycle after the first new tag leaves
            bool watched = phase == Phase::before || (phase == Phase::lead && !pulse) || new_out > 0;
            if (top->out_valid && top->out_ready) {
                uint64_t word = top->out_tag;
                Released tag{now, word >> 5, int((word >> 1) & 0xF), int(word & 1), int(top->out_label)};
                bool fresh = phase == Phase::after && new_out < after.size() && same_tag(tag, after[new_out]);
                if (have_bound && (watched || fresh))
                    checker.expect(unit::at_or_after(tag.time, last_out_bound),
                                   "cycle %llu: tag 0x%011llx of channel %d released below an earlier out_bound "
                                   "0x%011llx",
                                   (unsigned long long)now, (unsigned long long)tag.time, tag.channel,
                                   (unsigned long long)last_out_bound);
                new_out += fresh;
                outcome.released.push_back(tag);
            }
            if (top->overflow_pulse)
                ++outcome.overflows;

            if (watched && top->out_bound_valid && now >= first_offer) {
                uint64_t out_bound = top->out_bound;
                if (have_bound)
                    checker.expect(unit::at_or_after(out_bound, last_out_bound),
                                   "cycle %llu: out_bound moved back from 0x%011llx to 0x%011llx",
                                   (unsigned long long)now, (unsigned long long)last_out_bound,
                                   (unsigned long long)out_bound);
                have_bound = true;
                last_out_bound = out_bound;
            }
        }
        top->clk = 1;
        top->eval();

        // step the phase after the edge
        switch (phase) {
        case Phase::before:
            if (taken) {
                previous_time = offered->time;
                previous_cycle = now;
                outcome.taken_before.push_back(now);
                if (++next == before.size()) {
                    phase = Phase::lead;
                    outcome.pulse = now + epoch_lead_cycles;
                    old_bound = previous_time;
                }
            }
            break;
        case Phase::lead:
            if (pulse) {
                outcome.out_at_pulse = outcome.released.size();
                have_bound = false;
                next = 0;
                phase = leftover.empty() ? Phase::dark : Phase::leftover;
            }
            break;
        case Phase::leftover:
            if (taken && ++next == leftover.size())
                phase = Phase::dark;
            break;
        case Phase::dark:
            if (now + 1 >= outcome.pulse + epoch_dark_cycles) {
                phase = Phase::after;
                outcome.restart = now + 1;
                next = 0;
                previous_time = stimulus.floor;
                previous_cycle = now + 1;
            }
            break;
        case Phase::after:
            if (taken) {
                previous_time = offered->time;
                previous_cycle = now;
                outcome.taken_after.push_back(now);
                outcome.last_taken = now;
                ++next;
            }
            break;
        }

        // stop once every new tag is out and the unit has stayed idle
        bool drained = phase == Phase::after && new_out == after.size() && top->idle;
        if (drained && quiet == 0)
            outcome.idle_from = now;
        quiet = drained ? quiet + 1 : 0;
        if (quiet > 32) {
            outcome.finished = true;
            break;
        }
        if (phase == Phase::after && now > outcome.restart + after.back().earliest + 4000)
            break;
    }
    outcome.cycles = now;

    // read every label count
    top->out_ready = 0;
    top->tag_valid = 0;
    top->clk = 0;
    top->eval();
    outcome.counts = read_labels(*top);
    top->final();
    return outcome;
}

int members(int label)
{
    return __builtin_popcount(unsigned(label));
}

void check_epoch(const EpochStimulus& stimulus, const EpochOutcome& outcome)
{
    const sheave::Config& config = stimulus.config;

    // groups that close ahead of the pulse, then those still open at it
    sheave::NfoldCounter old_model(config);
    for (const Offer& tag : stimulus.before)
        old_model.add({tag.time, tag.channel, tag.basis, 0});
    const Counts closed_counts = old_model.counts();
    uint64_t closed_overflows = old_model.overflows();
    old_model.finish();
    int open_groups = 0, open_members = 0;
    for (int label = 0; label < labels; ++label) {
        uint64_t open = old_model.counts()[label] - closed_counts[label];
        open_groups += int(open);
        if (open && members(label) >= 2)
            open_members += int(open);
    }
    checker.expect(open_groups >= 3 && open_members >= 2, "the model leaves %d groups open at the pulse, %d of "
                   "them with two members or more; the case needs 3 and 2", open_groups, open_members);

    // new tags on their own
    sheave::NfoldCounter new_model(config);
    for (const Offer& tag : stimulus.after)
        new_model.add({tag.time, tag.channel, tag.basis, 0});
    new_model.finish();

    checker.expect(outcome.pulse != 0, "the pulse was never given, %zu of %zu tags ahead of it taken",
                   outcome.taken_before.size(), stimulus.before.size());
    checker.expect(outcome.out_at_pulse >= stimulus.closed, "%zu tags out ahead of the pulse, the %zu of closed "
                   "groups expected", outcome.out_at_pulse, stimulus.closed);

    // tags of groups closed ahead of the pulse, first and with their labels
    const std::vector<Released>& released = outcome.released;
    size_t index = 0;
    for (; index < stimulus.closed && index < released.size(); ++index) {
        const Offer& want = stimulus.before[index];
        const Released& got = released[index];
        if (!checker.expect(same_tag(got, want), "output %zu: expected time 0x%011llx channel %d basis %d, got "
                            "time 0x%011llx channel %d basis %d", index, (unsigned long long)unit::wrap(want.time),
                            want.channel, want.basis, (unsigned long long)got.time, got.channel, got.basis)) {
            index = released.size();
            break;
        }
        checker.expect(got.label == old_model.label_of(index), "output %zu (time 0x%011llx channel %d): expected "
                       "label 0x%02x, got 0x%02x", index, (unsigned long long)got.time, got.channel,
                       old_model.label_of(index), got.label);
    }

    // Old tags may leave or not, in any label. New tags leave in order, with the
    // labels of the new tags alone and within the usual latency.
    std::vector<bool> old_out(stimulus.before.size() + stimulus.leftover.size(), false);
    uint8_t leftover_slots = 0;
    for (const Offer& tag : stimulus.leftover)
        if (new_model.slot_of(tag.channel) >= 0)
            leftover_slots |= uint8_t(1) << new_model.slot_of(tag.channel);
    size_t new_out = 0, old_after = 0;
    uint64_t slowest = 0;
    for (; index < released.size(); ++index) {
        const Released& got = released[index];
        if (new_out < stimulus.after.size() && same_tag(got, stimulus.after[new_out])) {
            checker.expect(got.label == new_model.label_of(new_out), "new tag %zu (time 0x%011llx channel %d): "
                           "expected label 0x%02x, got 0x%02x", new_out, (unsigned long long)got.time, got.channel,
                           new_model.label_of(new_out), got.label);
            uint64_t latency = got.cycle - outcome.taken_after[new_out];
            slowest = std::max(slowest, latency);
            checker.expect(latency <= epoch_latency_limit, "new tag %zu (time 0x%011llx channel %d) left %llu "
                           "cycles after it was taken, limit %llu", new_out, (unsigned long long)got.time,
                           got.channel, (unsigned long long)latency, (unsigned long long)epoch_latency_limit);
            ++new_out;
            continue;
        }
        bool known = false;
        for (size_t i = stimulus.closed; i < old_out.size() && !known; ++i) {
            bool is_leftover = i >= stimulus.before.size();
            const Offer& want = is_leftover ? stimulus.leftover[i - stimulus.before.size()] : stimulus.before[i];
            if (old_out[i] || !same_tag(got, want))
                continue;
            known = true;
            old_out[i] = true;
            ++old_after;
            if (is_leftover)
                checker.expect((got.label & ~leftover_slots) == 0, "old tag of channel %d taken after the pulse "
                               "left with label 0x%02x, outside the slots 0x%02x of the old tags", got.channel,
                               got.label, leftover_slots);
        }
        checker.expect(known, "output %zu: time 0x%011llx channel %d basis %d is no tag that was offered, or "
                       "not in order", index, (unsigned long long)got.time, got.channel, got.basis);
    }
    checker.expect(new_out == stimulus.after.size(), "%zu of %zu new tags out in %llu cycles after the restart",
                   new_out, stimulus.after.size(), (unsigned long long)(outcome.cycles - outcome.restart));

    // idle soon after the new traffic, and staying so
    checker.expect(outcome.finished, "the unit was not idle with every new tag out %llu cycles after the last "
                   "new tag was taken", (unsigned long long)(outcome.cycles - outcome.last_taken));
    if (outcome.finished)
        checker.expect(outcome.idle_from <= outcome.last_taken + epoch_latency_limit, "the unit went idle %llu "
                       "cycles after the last new tag was taken, limit %llu",
                       (unsigned long long)(outcome.idle_from - outcome.last_taken),
                       (unsigned long long)epoch_latency_limit);

    // Label counts are those of closed groups and of the new tags. Old tags taken
    // after the pulse may add groups of their own slots, each tag to one group.
    int spare = int(stimulus.leftover.size());
    for (int label = 0; label < labels; ++label) {
        uint64_t want = closed_counts[label] + new_model.counts()[label];
        uint64_t got = outcome.counts[label];
        bool own = label != 0 && (label & ~leftover_slots) == 0 && got > want &&
                   uint64_t(spare) >= (got - want) * members(label);
        if (own) {
            spare -= int(got - want) * members(label);
            continue;
        }
        checker.expect(got == want, "label 0x%02x: expected count %llu (%llu closed ahead of the pulse, %llu of new "
                       "tags), got %llu", label, (unsigned long long)want, (unsigned long long)closed_counts[label],
                       (unsigned long long)new_model.counts()[label], (unsigned long long)got);
    }
    if (stimulus.leftover.empty())
        checker.expect(outcome.overflows == closed_overflows + new_model.overflows(), "%llu overflow pulses, "
                       "expected %llu", (unsigned long long)outcome.overflows,
                       (unsigned long long)(closed_overflows + new_model.overflows()));

    uint64_t groups = 0;
    for (int label = 0; label < labels; ++label)
        groups += closed_counts[label] + new_model.counts()[label];
    checker.note("%zu tags ahead of the pulse, %d groups open at it, %zu old tags after it (%d counted in groups of "
                 "their own), %zu new tags", stimulus.before.size(), open_groups, stimulus.leftover.size(),
                 int(stimulus.leftover.size()) - spare, stimulus.after.size());
    checker.note("%llu groups counted, %zu old tags out after the pulse, slowest new tag %llu cycles, %llu cycles",
                 (unsigned long long)groups, old_after, (unsigned long long)slowest,
                 (unsigned long long)outcome.cycles);
}

// Random tags over every channel, slot channels busier
std::vector<Offer> random_tags(unit::Random& random, const std::vector<int>& channel_of_slot, int64_t start,
                               int count, double mean_gap)
{
    std::vector<Offer> tags;
    int64_t time = start;
    for (int i = 0; i < count; ++i) {
        time += 1 + static_cast<int64_t>(random.exponential(mean_gap));
        int channel = random.chance(0.8) ? channel_of_slot[random.below(channel_of_slot.size())]
                                         : int(random.below(channels));
        tags.push_back({time, uint8_t(channel), uint8_t(random.below(2)), 0});
    }
    return tags;
}

// Groups open at an epoch pulse are forgotten, and new tags after a restart far
// below the old times are counted and leave as usual
void run_epoch(const char* name, uint64_t seed, int leftovers, bool burst)
{
    checker.begin(name);
    unit::Random random(seed);
    EpochStimulus stimulus;
    sheave::Config& config = stimulus.config;
    const std::vector<int> channel_of_slot = {2, 5, 7, 8, 11, 14};
    set_slots(config, channel_of_slot, 0x3F);
    for (int p = 0; p < pairs; ++p)
        config.window[p] = uint16_t(random.between(16000, 60000));

    // tags near G 150,000 ticks whose groups close before the pulse
    const int64_t tick = 4096;
    stimulus.before = random_tags(random, channel_of_slot, 150000 * tick, 300, 9000);
    stimulus.closed = stimulus.before.size();
    schedule(stimulus.before, random, 0.0);

    // Repeated slots open three groups within 9,000 LSB, well inside every window
    int64_t opener = stimulus.before.back().time + 200000;
    const int open_slots[] = {0, 1, 0, 2, 1, -1, 3, 0, 2};
    uint64_t earliest = stimulus.before.back().earliest + 40;
    for (int slot : open_slots) {
        int channel = slot < 0 ? 0 : channel_of_slot[slot];
        stimulus.before.push_back({opener, uint8_t(channel), uint8_t(random.below(2)), earliest});
        opener += 1000;
        ++earliest;
    }

    // old tags still in front of the unit, inside the windows of the open groups
    for (int i = 0; i < leftovers; ++i) {
        stimulus.leftover.push_back({opener, uint8_t(channel_of_slot[4 + i]), 0, 0});
        opener += 1000;
    }

    // G restarts at -51,200 ticks, and the new tags start near G 1,000 ticks
    stimulus.floor = -(51200 + 500) * tick;
    if (!burst) {
        stimulus.after = random_tags(random, channel_of_slot, 1000 * tick, 400, 12000);
    } else {
        // Place a short burst where the low 18 bits of its times lie 32,768 to 65,536 LSB below
        // those of every old group end. A compare of the low bits alone then finds no end passed.
        int64_t span = 0;
        for (int j = 1; j < slots; ++j)
            if (config.slot_enabled(j))
                span = std::max<int64_t>(span, config.window[sheave::nfold_pair(0, j)]);
        const int64_t low = int64_t(1) << 18;
        int64_t first_end = stimulus.before[stimulus.closed].time + span + 1;
        int64_t start = 1000 * tick;
        start += (((first_end - 65536 - start) % low) + low) % low;
        stimulus.after = random_tags(random, channel_of_slot, start, 6, 4000);
        checker.expect(stimulus.after.back().time - start < 32768, "the burst spans %lld LSB, the case needs less "
                       "than 32,768", (long long)(stimulus.after.back().time - start));
    }
    for (Offer& tag : stimulus.after)
        tag.earliest = uint64_t(tag.time - stimulus.floor) / unit::lsb_per_cycle;

    EpochOutcome outcome = simulate_epoch(stimulus);
    check_epoch(stimulus, outcome);
    checker.end();
}

}  // namespace

int main(int argc, char** argv)
{
    std::vector<unit::Case> cases = {
        {"all_member_window", run_all_member_window},
        {"random_sparse", [] { run_random("random_sparse", 11, 20000, 0.9); }},
        {"random_dense", [] { run_random("random_dense", 12, 4000, 0.7); }},
        {"random_packed", [] { run_random("random_packed", 13, 1200, 0.5); }},
        {"random_wide", [] { run_random("random_wide", 14, 8000, 1.0); }},
        {"overflow", run_overflow},
        {"overflow_run_wrap", [] { run_overflow_run("overflow_run_wrap", 17592169271196LL); }},
        {"overflow_run", [] { run_overflow_run("overflow_run", (int64_t(1) << 40) + 3); }},
        {"close_just_opened", run_close_just_opened},
        {"clear_reset", run_clear_reset},
        {"epoch_open_groups", [] { run_epoch("epoch_open_groups", 81, 0, false); }},
        {"epoch_open_groups_burst", [] { run_epoch("epoch_open_groups_burst", 83, 0, true); }},
        {"epoch_old_tags", [] { run_epoch("epoch_old_tags", 82, 2, false); }},
        {"epoch_old_tags_burst", [] { run_epoch("epoch_old_tags_burst", 84, 2, true); }},
    };
    return unit::run_cases(checker, cases, argc, argv);
}
