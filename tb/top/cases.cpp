// Top-level case table

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <memory>
#include <random>

#include "flow.hpp"
#include "label_clear.hpp"
#include "sheave/frame.hpp"

namespace tb {

namespace {

using sheave::make_key;
namespace reg = sheave::reg;

constexpr double tick_ns = 4.0;

// Boards with their own cables and clocks
BenchSetup drifting_bench()
{
    BenchSetup bench;
    const double cables[4] = {12, 27, 41, 18};
    const double offsets[4] = {3.0, -2.0, 1.5, -4.0};
    const double periods[4] = {37000, 53000, 71000, 29000};
    for (int board = 0; board < 4; ++board) {
        BoardSetup& setup = bench.boards[board];
        setup.index = board;
        setup.cable_ns = cables[board];
        setup.ppm = offsets[board];
        setup.wander_ppm = 4.0;
        setup.wander_period_ns = periods[board];
        setup.lock_time_ns = 5000;
        setup.seed = 100 + board;
    }
    bench.chip.seed = 11;
    return bench;
}

sheave::GeneratorConfig hits(uint64_t seed, double start_us, double stop_us)
{
    sheave::GeneratorConfig config;
    config.seed = seed;
    config.start_ns = -1000;
    config.run_start_ns = start_us * 1000;
    config.run_stop_ns = stop_us * 1000;
    config.end_ns = stop_us * 1000 + 1000;
    config.quiet_margin_ns = 100;
    const double offsets[4] = {3.0, -2.0, 1.5, -4.0};
    for (int board = 0; board < 4; ++board)
        config.clock[board].ppm = offsets[board];
    return config;
}

void nonlinear_codes(sheave::GeneratorConfig& config, uint64_t seed)
{
    for (int channel = 0; channel < sheave::channels; ++channel)
        config.code_map[channel] = sheave::CodeMap::random_dnl(seed + channel, 0.5);
}

void add(Case& spec, uint32_t where, uint32_t value)
{
    spec.registers.emplace_back(where, value);
}

// Every label with at least two slots is streamed
void stream_coincidences(Case& spec)
{
    for (int word = 0; word < 8; ++word) {
        uint32_t bits = 0;
        for (int bit = 0; bit < 32; ++bit) {
            unsigned label = static_cast<unsigned>(32 * word + bit);
            if (__builtin_popcount(label) >= 2)
                bits |= 1u << bit;
        }
        add(spec, reg::label_enable + word, bits);
    }
}

void nfold_slots(Case& spec, const int (&channels)[8], uint8_t enable, uint32_t window)
{
    uint32_t slots = 0;
    for (int slot = 0; slot < 8; ++slot)
        slots |= static_cast<uint32_t>(channels[slot]) << (4 * slot);
    add(spec, reg::nfold_channels, slots);
    add(spec, reg::nfold_enable, enable);
    for (int pair = 0; pair < sheave::nfold_pairs; ++pair)
        add(spec, reg::window + pair, window);
}

uint32_t delay_value(int32_t delay)
{
    return static_cast<uint32_t>(delay) & 0xFFFFF;
}

// Short case: all four boards, pairs in range, nonlinear codes, drifting clocks, CRC errors and host stalls
Case short_case()
{
    Case spec;
    spec.name = "short";
    spec.title = "40 us of traffic on four drifting boards with pairs, CRC errors and host stalls";
    spec.ci = true;
    spec.bench = drifting_bench();
    spec.limit_us = 30000;

    add(spec, reg::bin_shift, 10);
    add(spec, reg::raw_mask, (1u << 7) | (1u << 8) | (1u << 10) | (1u << 11) | (1u << 13) | (1u << 15));
    const int slots[8] = {0, 5, 2, 9, 12, 3, 6, 14};
    nfold_slots(spec, slots, 0xFF, 50000);
    add(spec, reg::delay + 3, delay_value(-40000));
    add(spec, reg::delay + 5, delay_value(2000));
    add(spec, reg::delay + 9, delay_value(-150000));
    add(spec, reg::delay + 14, delay_value(300000));
    add(spec, reg::key + 0, make_key(0, 5, 0, 0));
    add(spec, reg::key + 1, make_key(0, 5, 0, 1));
    add(spec, reg::key + 12, make_key(0, 5, 1, 0));
    add(spec, reg::key + 13, make_key(0, 5, 1, 1));
    add(spec, reg::key + 24, make_key(2, 9, 0, 0));
    add(spec, reg::key + 30, make_key(12, 3, 1, 1));
    add(spec, reg::key + 36, make_key(6, 14, 0, 1));
    add(spec, reg::key + 40, make_key(2, 9, 0, 0));
    add(spec, reg::key + 47, make_key(1, 2, 0, 0));
    stream_coincidences(spec);

    Segment segment;
    segment.hits = hits(20261220, 12, 52);
    nonlinear_codes(segment.hits, 500);
    for (int channel = 0; channel < 16; ++channel)
        segment.hits.singles.push_back({channel, 1.5e6});
    segment.hits.pairs.push_back({0, 5, 1.5e6, 30, 0.4});
    segment.hits.pairs.push_back({2, 9, 1.0e6, -20, 0.3});
    segment.hits.pairs.push_back({12, 3, 1.0e6, 10, 0.2});
    segment.hits.pairs.push_back({6, 14, 0.5e6, 700, 1.0});
    segment.crc_errors = {{20, 0}, {27, 2}, {41, 3}};
    segment.stalls = {{18, 6}, {35, 9}};
    spec.segments.push_back(segment);
    return spec;
}

// Review finding 1: k = 12, 128 Mtag/s of background, a correlated pair at +1 us. Channels 0 and 9 carry
// keyed_rate each, the pair included, and the other channels of their boards share the rest of 32 Mtag/s.
Case review1_case(double length_us, const char* name, bool ci, double keyed_rate = 3e6)
{
    Case spec;
    spec.name = name;
    spec.title = "k = 12, 128 Mtag/s of background and a pair at +1 us, every bin";
    spec.ci = ci;
    spec.bench = drifting_bench();
    spec.limit_us = 30000 + 40 * length_us;
    add(spec, reg::bin_shift, 12);
    add(spec, reg::key + 0, make_key(0, 9, 0, 0));
    add(spec, reg::key + 13, make_key(0, 9, 0, 1));
    add(spec, reg::key + 26, make_key(0, 9, 1, 0));
    add(spec, reg::key + 39, make_key(0, 9, 1, 1));

    Segment segment;
    segment.hits = hits(101, 12, 12 + length_us);
    nonlinear_codes(segment.hits, 900);
    const double pair_rate = 1e6;
    for (int channel = 0; channel < 16; ++channel) {
        double rate = 8e6;
        if (channel == 0 || channel == 9)
            rate = keyed_rate - pair_rate;
        else if (channel < 4 || (channel >= 8 && channel < 12))
            rate = (32e6 - keyed_rate) / 3;
        segment.hits.singles.push_back({channel, rate});
    }
    segment.hits.pairs.push_back({0, 9, pair_rate, 1000, 2.0});
    spec.segments.push_back(segment);
    return spec;
}

// Report the walk and bank queue high-water marks that the flow read after the traffic
void note_high_water(Flow& flow, const char* what)
{
    Log::get().note("%s: walk queue high-water %llu, bank queues %llu %llu %llu %llu", what,
                    static_cast<unsigned long long>(flow.high_water("walk queue")),
                    static_cast<unsigned long long>(flow.high_water("bank 0 queue")),
                    static_cast<unsigned long long>(flow.high_water("bank 1 queue")),
                    static_cast<unsigned long long>(flow.high_water("bank 2 queue")),
                    static_cast<unsigned long long>(flow.high_water("bank 3 queue")));
}

// Review finding 2: start channel 0 at 3 Mtag/s, stops 1 to 12 at 125 Mtag/s, 48 histograms, k = 7
Case review2_case(double length_us, const char* name)
{
    Case spec;
    spec.name = name;
    spec.title = "k = 7, 48 histograms (b, 0), 96 M increments a second, queue high-water marks";
    spec.bench = drifting_bench();
    spec.limit_us = 30000 + 40 * length_us;
    add(spec, reg::bin_shift, 7);
    for (int stop = 1; stop <= 12; ++stop)
        for (int basis = 0; basis < 4; ++basis)
            add(spec, reg::key + 4 * (stop - 1) + basis, make_key(stop, 0, basis >> 1, basis & 1));

    Segment segment;
    segment.hits = hits(202, 12, 12 + length_us);
    segment.hits.singles.push_back({0, 3e6});
    for (int channel = 1; channel <= 12; ++channel)
        segment.hits.singles.push_back({channel, channel <= 3 ? 29e6 / 3 : channel == 12 ? 32e6 : 8e6});
    spec.segments.push_back(segment);
    spec.after = [](Flow& flow) {
        note_high_water(flow, "review 2");
    };
    return spec;
}

// Report the rates over the traffic and fail an increment rate below the rated 100 M a second
void check_increment_rate(Flow& flow, const char* what, uint64_t tags, uint64_t increments, double span_us)
{
    const double rated_per_us = 100;
    double tag_rate = static_cast<double>(tags) / span_us;
    double increment_rate = static_cast<double>(increments) / span_us;
    Log::get().note("%s: %" PRIu64 " tags and %" PRIu64 " increments in %.1f us, %.2f Mtag/s and %.2f M increments"
                    " a second", what, tags, increments, span_us, tag_rate, increment_rate);
    uint64_t failed = 0;
    if (increment_rate < rated_per_us) {
        flow.mismatch("%s: %.2f M increments a second, below the rated %.0f M", what, increment_rate, rated_per_us);
        ++failed;
    }
    flow.note_check("increment rate", 1, failed);
}

uint64_t tags_sent(Flow& flow)
{
    uint64_t tags = 0;
    for (int board = 0; board < 4; ++board)
        tags += flow.bench().board(board).sent().size();
    return tags;
}

// Review 1 for 2 ms with channels 0 and 9 at 3.7 Mtag/s each. Every pair of their tags within the range of
// 2 x 4.096 us counts, so chance pairs give 3.7^2 x 8.192 = 112 M increments a second and the pair source
// adds 1 M.
Case full_rate_case()
{
    Case spec = review1_case(2000, "full_rate", false, 3.7e6);
    spec.title = "k = 12, 128 Mtag/s, channels 0 and 9 at 3.7 Mtag/s for 113 M increments a second, every bin";
    spec.after = [](Flow& flow) {
        const sheave::GeneratorConfig& hits = flow.spec().segments[0].hits;
        double span_us = (hits.run_stop_ns - hits.run_start_ns) / 1000;
        check_increment_rate(flow, "full rate", tags_sent(flow), flow.prediction().increments, span_us);
        note_high_water(flow, "full rate");
    };
    return spec;
}

// Hammer of one bin in bursts of 10 equal-time tags on channels 0 and 4, one burst a period (1 us gives
// 100 M increments a second), with pauses around each wrap for readouts of a quiet bin
struct HammerPlan {
    struct Readout {
        int wrap;
        double at_us;
        bool quiet;
        double resume_us;
    };
    std::vector<double> bursts_us;
    std::vector<Readout> readouts;
    double stop_us = 0;
};

constexpr int hammer_histogram = 5;
constexpr int hammer_bin = 1524;

HammerPlan plan_hammer(int wraps, double start_us, double period_us)
{
    // Wait five latency bounds L (2 us at reset) before a quiet readout, so that every tag sent before
    // the pause has left the merge and been counted.
    const double quiet_us = 10;
    const double pause_us = 25;
    HammerPlan plan;
    double time = start_us;
    uint64_t count = 0;
    auto burst_until = [&](uint64_t target) {
        while (count < target) {
            plan.bursts_us.push_back(time);
            time += period_us;
            count += 100;
        }
    };
    auto pause = [&](int wrap) {
        double last = time - period_us;
        plan.readouts.push_back({wrap, last + quiet_us, true, last + pause_us});
        time = last + pause_us;
    };

    for (int wrap = 1; wrap <= wraps; ++wrap) {
        uint64_t wrap_count = uint64_t(wrap) << 18;

        // pause just before the wrap
        burst_until(wrap_count - 300);
        pause(wrap);

        // read while the wrap's burst is still being counted, then pause just after it
        burst_until(wrap_count + 100);
        plan.readouts.push_back({wrap, time - period_us + 0.5, false, 0});
        burst_until(wrap_count + 500);
        pause(wrap);
    }
    burst_until(count + 800);
    plan.stop_us = time + 8;
    return plan;
}

// Review finding 3: readouts just after each wrap of a hammered bin, a clear just after a stop
Case review3_case(int wraps, const char* name, double period_us = 1)
{
    Case spec;
    spec.name = name;
    spec.title = "single-bin hammer at 100 M/s, readouts after each wrap, clear with flags pending";
    spec.bench = drifting_bench();
    add(spec, reg::bin_shift, 0);
    add(spec, reg::delay + 4, delay_value(500));
    add(spec, reg::key + 5, make_key(0, 4, 0, 0));

    auto plan = std::make_shared<HammerPlan>(plan_hammer(wraps, 12, period_us));
    spec.limit_us = plan->stop_us + 40000;

    Segment hammer;
    hammer.hits = hits(303, 12, plan->stop_us);
    for (double time_us : plan->bursts_us) {
        uint64_t coarse = static_cast<uint64_t>(std::llround(time_us * 1000 / tick_ns));
        for (int i = 0; i < 10; ++i) {
            hammer.custom[0].push_back({coarse, 37, 0, 0});
            hammer.custom[1].push_back({coarse, 37, 0, 0});
        }
    }

    // A quiet readout must equal the model exactly. A readout during the hammer returns the count at its
    // READ slot, which lies between the request and the response. It is bounded below by the quiet count
    // before it, because counts only grow until a clear, and above by the tags sent before the response.
    hammer.during = [plan](Flow& flow) {
        const int histogram = hammer_histogram;
        const int bin = hammer_bin;
        uint64_t quiet_count = 0;
        for (const HammerPlan::Readout& readout : plan->readouts) {
            flow.wait_after_epoch(readout.at_us);
            Picoseconds asked = flow.host().now();
            uint32_t status = 0;
            std::vector<uint64_t> counts = flow.host().hist_read(histogram, bin, 1, &status);
            Picoseconds answered = flow.host().now();
            uint64_t have = counts.empty() ? ~uint64_t(0) : counts[0];
            uint64_t failed = 0;
            if (readout.quiet) {
                uint64_t want = flow.predict_bin(histogram, bin, asked);
                Log::get().note("hammer: quiet readout at wrap %d reads %" PRIu64 ", model %" PRIu64, readout.wrap,
                                have, want);
                if (status != 0 || have != want) {
                    flow.mismatch("quiet readout at wrap %d reads %" PRIu64 " (status %u), model %" PRIu64
                                  " (%+" PRId64 ")",
                                  readout.wrap, have, status, want, static_cast<int64_t>(have - want));
                    ++failed;
                }
                if (answered > flow.after_epoch(readout.resume_us)) {
                    flow.mismatch("quiet readout at wrap %d answered %.2f us after the hammer resumed", readout.wrap,
                                  flow.g_us(answered) - readout.resume_us);
                    ++failed;
                }
                quiet_count = want;
                flow.note_check("quiet readout at a wrap", 1, failed);
            } else {
                uint64_t most = flow.predict_bin(histogram, bin, answered);
                Log::get().note("hammer: readout under load at wrap %d reads %" PRIu64 ", allowed %" PRIu64
                                " to %" PRIu64,
                                readout.wrap, have, quiet_count, most);
                if (status != 0 || have < quiet_count || have > most) {
                    flow.mismatch("readout under load at wrap %d reads %" PRIu64 " (status %u), allowed %" PRIu64
                                  " to %" PRIu64,
                                  readout.wrap, have, status, quiet_count, most);
                    ++failed;
                }
                flow.note_check("readout under load at a wrap", 1, failed);
            }
        }
    };
    spec.segments.push_back(hammer);

    // after the stop, clear at once with the last wrap's flag pending, then count a little more
    Segment after;
    after.clear_before = true;
    after.hits = hits(304, 12, 32);
    after.hits.basis_one_probability = 0;
    after.hits.pairs.push_back({0, 4, 2e6, 0, 0.1});
    spec.segments.push_back(after);
    return spec;
}

// Review 3 for three wraps with a burst every 0.9 us, which gives 111 M increments a second into the bin and
// 109 M averaged over the pauses around the wraps
Case full_hammer_case()
{
    Case spec = review3_case(3, "full_hammer", 0.9);
    spec.title = "single-bin hammer at 111 M/s in bursts, 109 M/s on average, readouts after each wrap";
    Segment& hammer = spec.segments[0];

    // count the bin to the stop once the readouts are done
    double start_us = hammer.hits.run_start_ns / 1000;
    double stop_us = hammer.hits.run_stop_ns / 1000;
    hammer.during = [readouts = hammer.during, start_us, stop_us](Flow& flow) {
        readouts(flow);
        flow.wait_after_epoch(stop_us);
        uint64_t count = flow.predict_bin(hammer_histogram, hammer_bin, flow.host().now());
        check_increment_rate(flow, "hammer", tags_sent(flow), count, stop_us - start_us);

        // read the marks before the clear of the next segment fills the bank queues
        uint32_t walk = flow.host().read(address::pair_overruns + 1);
        uint32_t banks = flow.host().read(address::pair_overruns + 2);
        Log::get().note("hammer: walk queue high-water %u, bank queues %u %u %u %u since the counter clear", walk,
                        banks & 0xFF, (banks >> 8) & 0xFF, (banks >> 16) & 0xFF, banks >> 24);
    };
    return spec;
}

// The full_rate traffic for 8 ms, in which each board's own queue now and then stays deep for microseconds
Case full_rate_long_case()
{
    Case spec = review1_case(8000, "full_rate_long", false, 3.7e6);
    spec.title = "full_rate traffic for 8 ms, no board declared dead";
    spec.after = full_rate_case().after;
    return spec;
}

// The hammer of full_hammer with the other channels filled up to 32 Mtag/s a board, 128 Mtag/s in all
Case full_hammer_loaded_case()
{
    Case spec = full_hammer_case();
    spec.name = "full_hammer_loaded";
    spec.title = "single-bin hammer at 111 M/s in bursts with every board at 32 Mtag/s, no board declared dead";
    const double hammered = 10 / 0.9 * 1e6;
    for (int channel = 0; channel < 16; ++channel)
        if (channel != 0 && channel != 4)
            spec.segments[0].hits.singles.push_back({channel, channel < 8 ? (32e6 - hammered) / 3 : 8e6});
    return spec;
}

// Review finding 8: equal-time tags sent in reverse channel order
Case review8_case()
{
    Case spec;
    spec.name = "review8";
    spec.title = "equal-time tags sent highest channel first";
    spec.ci = true;
    spec.bench = drifting_bench();
    spec.limit_us = 30000;
    add(spec, reg::bin_shift, 0);
    add(spec, reg::raw_mask, 0x000F);
    add(spec, reg::key + 0, make_key(1, 2, 0, 0));
    add(spec, reg::key + 1, make_key(2, 1, 0, 0));
    add(spec, reg::key + 14, make_key(0, 3, 1, 1));
    add(spec, reg::key + 15, make_key(3, 0, 1, 1));

    Segment segment;
    segment.hits = hits(808, 12, 40);
    segment.hits.reverse_ties = true;
    segment.hits.pairs.push_back({1, 2, 3e6, 0, 0});
    segment.hits.pairs.push_back({0, 3, 3e6, 0, 0});
    segment.hits.singles.push_back({1, 2e6});
    segment.hits.singles.push_back({2, 2e6});
    spec.segments.push_back(segment);
    return spec;
}

// Review finding 9: pairs exactly at both bin bounds
Case review9_case()
{
    Case spec;
    spec.name = "review9";
    spec.title = "pairs at -1024 x 2^k, +1024 x 2^k - 1, +1024 x 2^k and just outside";
    spec.ci = true;
    spec.bench = drifting_bench();
    spec.limit_us = 30000;
    const int32_t edge = 1024 << 8;
    add(spec, reg::bin_shift, 8);
    add(spec, reg::delay + 1, delay_value(edge - 1));
    add(spec, reg::delay + 3, delay_value(-edge));
    add(spec, reg::delay + 5, delay_value(edge));
    add(spec, reg::delay + 7, delay_value(-edge - 1));
    add(spec, reg::key + 0, make_key(0, 1, 0, 0));
    add(spec, reg::key + 1, make_key(1, 0, 0, 0));
    add(spec, reg::key + 12, make_key(2, 3, 1, 1));
    add(spec, reg::key + 13, make_key(3, 2, 1, 1));
    add(spec, reg::key + 24, make_key(4, 5, 0, 1));
    add(spec, reg::key + 25, make_key(5, 4, 1, 0));
    add(spec, reg::key + 36, make_key(6, 7, 1, 0));
    add(spec, reg::key + 37, make_key(7, 6, 0, 1));

    Segment segment;
    segment.hits = hits(909, 12, 40);
    for (int first = 0; first < 8; first += 2)
        segment.hits.pairs.push_back({first, first + 1, 2e6, 0, 0});
    spec.segments.push_back(segment);
    return spec;
}

// Finding 6: a reset of one link domain alone in mid-traffic
Case link_reset_case()
{
    Case spec = short_case();
    spec.name = "reset_link";
    spec.title = "DOMAIN_RESET of link 1 in mid-traffic, the board rejoins";
    spec.ci = false;
    spec.segments[0].crc_errors.clear();
    spec.segments[0].hits.run_stop_ns = 90000;
    spec.segments[0].hits.end_ns = 91000;
    spec.segments[0].disturbances.push_back({Disturbance::link_reset, 1, 25, 0, 0});
    return spec;
}

// Finding 6: a reset of the SDRAM domain alone in mid-traffic
Case sdram_reset_case()
{
    Case spec = short_case();
    spec.name = "reset_sdram";
    spec.title = "DOMAIN_RESET of the SDRAM domain in mid-traffic, stream restart, uppers invalid, ring level 0";
    spec.ci = false;
    spec.sdram_reset = true;
    spec.limit_us = 45000;
    spec.segments[0].crc_errors.clear();
    spec.segments[0].stalls.clear();
    spec.segments[0].stream_hole = true;
    spec.segments[0].hits.run_stop_ns = 115000;
    spec.segments[0].hits.end_ns = 116000;

    // The host stalls from 13 us, so that the bridge chip, the bridge, the stream crossing and the read
    // buffer fill and records wait in the ring. A smaller chip buffer makes that happen sooner.
    spec.bench.chip.transmit_capacity = 256;
    const double stall_us = 13;
    const double reset_us = 100;
    spec.segments[0].during = [stall_us, reset_us](Flow& flow) {
        flow.wait_after_epoch(stall_us);
        Log::get().note("host: stalls until after the SDRAM-domain reset");
        flow.bench().chip().stall(true);

        // While the stream waits, requests are still taken and answered into the bridge's response queue.
        flow.wait_after_epoch(reset_us);
        flow.host().post_read(address::ring_level);
        Log::get().note("host: DOMAIN_RESET of the SDRAM domain");
        flow.bench().sdram().expect_reinit();
        flow.uppers_lost();
        flow.host().post_write(address::domain_reset, 1u << 4);
        ExpectedGap restart;
        restart.restart = true;
        restart.from_us = reset_us - 1;
        restart.to_us = reset_us + 400;
        restart.segment = 0;
        flow.add_gap(restart);

        // read the ring level 0.5 and 3 us after the write, inside the restart, where it must be 0
        flow.host().wait_ns(500);
        flow.host().post_read(address::ring_level);
        flow.host().wait_ns(2500);
        flow.host().post_read(address::ring_level);
        flow.host().wait_ns(200);
        flow.bench().chip().stall(false);
        Log::get().note("host: stall ends");
        std::vector<Response> answers = flow.host().collect(300);
        uint64_t failed = 0;
        bool complete = answers.size() == 4;
        for (const Response& answer : answers)
            complete = complete && answer.status == 0 && answer.body.size() == (answer.operation == op_read ? 1u : 0u);
        if (!complete) {
            flow.mismatch("the requests posted around the SDRAM-domain reset got %zu answers, not 4 with status 0",
                          answers.size());
            failed += 3;
        } else {
            uint32_t before = answers[0].body[0];
            uint32_t soon = answers[2].body[0];
            uint32_t later = answers[3].body[0];
            Log::get().note("stream: RING_LEVEL %u words just before the SDRAM-domain reset, %u and %u at 0.5 and "
                            "3.0 us after it", before, soon, later);
            if (before == 0) {
                ++failed;
                flow.mismatch("RING_LEVEL read 0 before the SDRAM-domain reset, so its reset to 0 is not shown");
            }
            if (soon != 0 || later != 0) {
                ++failed;
                flow.mismatch("RING_LEVEL reads %u and %u words during the SDRAM restart, expected 0", soon, later);
            }
        }
        flow.note_check("ring level in an SDRAM reset", 2, failed);

        // the upper counts stay invalid until the next clear
        flow.wait_after_epoch(reset_us + 4);
        uint32_t status = 0;
        flow.host().hist_read(0, 0, 4, &status);
        uint32_t value = flow.host().read(address::status);
        failed = 0;
        if (status != 4) {
            ++failed;
            flow.mismatch("HIST_READ after the SDRAM-domain reset returned status %u, expected 4", status);
        }
        if (value & status::upper_valid) {
            ++failed;
            flow.mismatch("STATUS %08x shows the upper counts valid after the SDRAM-domain reset", value);
        }
        flow.note_check("SDRAM reset status", 2, failed);
    };

    // a clear makes the counts valid again and the next segment counts from zero
    Segment after = spec.segments[0];
    after.during = nullptr;
    after.stream_hole = false;
    after.clear_before = true;
    after.hits = hits(20261221, 12, 40);
    for (int channel = 0; channel < 16; ++channel)
        after.hits.singles.push_back({channel, 1.0e6});
    after.hits.pairs.push_back({0, 5, 1.5e6, 30, 0.4});
    spec.segments.push_back(after);
    return spec;
}

// Counterexample of the bank message model: the SDRAM side restarts while a clear runs
Case reset_in_clear_case()
{
    Case spec = short_case();
    spec.name = "reset_sdram_in_clear";
    spec.title = "DOMAIN_RESET of the SDRAM domain while a clear runs, then a clear and every bin";
    spec.ci = false;
    spec.limit_us = 50000;
    spec.setup = [](Flow& flow) {
        flow.host().write_ok(address::control, control::clear_histograms);
        flow.bench().sdram().expect_reinit();
        flow.host().write_ok(address::domain_reset, 1u << 4);
        Log::get().note("host: SDRAM domain reset while the clear runs");
        ExpectedGap restart;
        restart.restart = true;
        restart.segment = -1;
        restart.from_us = 0;
        restart.to_us = 1e9;
        flow.add_gap(restart);
        flow.host().wait_status(status::clear_busy, 0, 20000, "clear with an SDRAM-domain reset");
        uint64_t failed = 0;
        uint32_t value = flow.host().read(address::status);
        if (value & status::upper_valid) {
            ++failed;
            flow.mismatch("STATUS %08x shows the upper counts valid after a clear cut by an SDRAM-domain reset",
                          value);
        }
        uint32_t result = 0;
        flow.host().hist_read(0, 0, 2, &result);
        if (result != 4) {
            ++failed;
            flow.mismatch("HIST_READ after a clear cut by an SDRAM-domain reset returned status %u, expected 4",
                          result);
        }
        flow.note_check("clear cut by a reset", 2, failed);

        // a clear with the SDRAM running makes the counts valid again
        flow.host().wait_status(status::sdram_ready, status::sdram_ready, 3000, "SDRAM initialization");
        flow.host().write_ok(address::control, control::clear_histograms);
        flow.host().wait_status(status::clear_busy | status::upper_valid, status::upper_valid, 20000,
                                "histogram clear after the reset");
    };
    return spec;
}

constexpr uint32_t id_value = 0x53485454;

// The next segment of a reset case: new hits after a clear or an epoch, with nothing of the reset left
Segment following_segment(const Segment& first, uint64_t seed)
{
    Segment next = first;
    next.during = nullptr;
    next.gaps.clear();
    next.stream_hole = false;
    next.stream_cut = false;
    next.stream_tail_lost = false;
    next.hits.seed = seed;
    next.hits.run_stop_ns = 40000;
    next.hits.end_ns = 41000;
    return next;
}

// The host reconnects in mid-traffic, so the bridge chip stops its clock for 5 us while a HIST_READ is
// being answered and the stream flows. The bridge domain restarts, and the histograms are kept.
Case bridge_reset_case()
{
    Case spec = short_case();
    spec.name = "reset_bridge";
    spec.title = "bridge clock stopped for 5 us in mid-traffic and in a HIST_READ, the bridge domain restarts";
    spec.ci = true;
    // three of the nine histograms keep the case under a minute in CI
    spec.read_histograms = {0, 12, 24};
    Segment& segment = spec.segments[0];
    segment.crc_errors.clear();
    segment.stalls.clear();
    segment.stream_hole = true;
    segment.hits.run_stop_ns = 90000;
    segment.hits.end_ns = 91000;
    const double reset_us = 60;
    segment.during = [reset_us](Flow& flow) {
        flow.wait_after_epoch(reset_us);
        flow.host().post_hist_read(0, 0, 2048);
        flow.host().wait_ns(3000);

        // stop the clock while the bridge writes, so that its strobe is low when the clock stops
        int waited = 0;
        while (flow.bench().pins().fifo_wr_n && waited < 400) {
            flow.host().wait_ns(5);
            ++waited;
        }
        if (flow.bench().pins().fifo_wr_n)
            flow.mismatch("the bridge did not write in the 2 us before the reconnect");
        Log::get().note("host: reconnects while the HIST_READ is answered and WR_N is low, the bridge clock stops "
                        "for 5 us");
        flow.host().drop_posted();
        flow.bench().reconnect(5.0);
        flow.host().wait_ns(5000);

        // The first request waits in the chip until the bridge is out of reset, and must not get the rest of
        // the HIST_READ, which the core was still answering.
        uint64_t failed = 0;
        uint32_t id = flow.host().read(address::id);
        if (id != id_value) {
            ++failed;
            flow.mismatch("ID reads %08x after the reconnect, expected %08x", id, id_value);
        }
        uint32_t status = flow.host().read(address::status);
        if (!(status & status::running) || !(status & status::upper_valid)) {
            ++failed;
            flow.mismatch("STATUS %08x after the reconnect, expected running with the upper counts valid", status);
        }
        flow.note_check("requests after a reconnect", 2, failed);
    };
    return spec;
}

// Gap records of a core-domain reset at reset_us: each board rejoins, and a death on the way is allowed
void expect_core_reset_gaps(Segment& segment, double reset_us)
{
    for (int board = 0; board < 4; ++board) {
        ExpectedGap join;
        join.board = board;
        join.kind = 1;
        join.from_us = reset_us;
        join.to_us = reset_us + 40;
        segment.gaps.push_back(join);
        ExpectedGap death;
        death.board = board;
        death.kind = 0;
        death.causes = 0x3F;
        death.from_us = reset_us - 1;
        death.to_us = reset_us + 40;
        death.required = false;
        segment.gaps.push_back(death);
    }
}

// Gap records of a reference-domain reset at reset_us: each board joins at the new marker, whose G time counts
// from it, and a death on the way is allowed
void expect_reference_reset_gaps(Segment& segment, double reset_us)
{
    for (int board = 0; board < 4; ++board) {
        ExpectedGap join;
        join.board = board;
        join.kind = 1;
        join.from_us = 0;
        join.to_us = 20;
        segment.gaps.push_back(join);
        ExpectedGap death;
        death.board = board;
        death.kind = 0;
        death.causes = 0x3F;
        death.from_us = reset_us - 1;
        death.to_us = 1e12;
        death.required = false;
        segment.gaps.push_back(death);
    }
}

// Count the misses of a restarted core: BIN_SHIFT back at 0, and STATUS stopped with the upper counts not valid
uint64_t restarted_core_misses(Flow& flow, uint32_t shift, uint32_t status, const char* when)
{
    uint64_t failed = 0;
    if (shift != 0) {
        ++failed;
        flow.mismatch("BIN_SHIFT reads %u %s, expected its reset value 0", shift, when);
    }
    if (status & (status::running | status::upper_valid)) {
        ++failed;
        flow.mismatch("STATUS %08x %s, expected stopped with the upper counts not valid", status, when);
    }
    return failed;
}

// A reset of the core domain in mid-traffic. The reset returns the configuration to its reset values and
// restarts every link receiver, so the host writes the configuration again, clears the histograms and the
// counters, and the second segment is checked in full.
Case core_reset_case()
{
    Case spec = short_case();
    spec.name = "reset_core";
    spec.title = "DOMAIN_RESET of the core domain in mid-traffic, every board rejoins, then a clear and a full segment";
    spec.ci = false;
    spec.limit_us = 40000;
    Segment& first = spec.segments[0];
    first.crc_errors.clear();
    first.stalls.clear();
    first.stream_cut = true;
    first.stream_tail_lost = true;
    first.core_reset = true;
    first.hits.run_stop_ns = 60000;
    first.hits.end_ns = 61000;
    const double reset_us = 35;
    expect_core_reset_gaps(first, reset_us);
    first.during = [reset_us](Flow& flow) {
        flow.wait_after_epoch(reset_us);
        Log::get().note("host: DOMAIN_RESET of the core domain");
        flow.host().write_ok(address::domain_reset, 1u << 6);

        // This READ waits at the request crossing until the core is out of reset and the handshake is done.
        uint64_t failed = 0;
        uint32_t id = flow.host().read(address::id);
        if (id != id_value) {
            ++failed;
            flow.mismatch("ID reads %08x after the core reset, expected %08x", id, id_value);
        }
        uint32_t status = flow.host().read(address::status);
        uint32_t shift = flow.host().read(sheave::reg::bin_shift);
        failed += restarted_core_misses(flow, shift, status, "after the core reset");
        uint32_t result = 0;
        flow.host().hist_read(0, 0, 2, &result);
        if (result != 4) {
            ++failed;
            flow.mismatch("HIST_READ after the core reset returned status %u, expected 4", result);
        }
        flow.note_check("core after its reset", 4, failed);

        flow.host().wait_status(status::pipeline_idle, status::pipeline_idle, 100, "stopped after the core reset");
        flow.write_configuration();
        Log::get().note("host: configuration written again after the core reset");
    };

    Segment second = following_segment(first, 20261222);
    second.core_reset = false;
    second.clear_before = true;
    second.clear_counters = true;
    spec.segments.push_back(second);
    return spec;
}

// A reset of the reference domain while running. The reference stops, every board loses lock, locks again
// in the 2,048-period lead-in and rejoins at the marker of index 0 that ends it, without host action. Tags
// stop 6 us before the reset, because G restarts under any tag still inside.
Case reference_reset_case()
{
    Case spec = short_case();
    spec.name = "reset_reference";
    spec.title = "DOMAIN_RESET of the reference domain while running, every board relocks and rejoins at the marker";
    spec.ci = false;
    spec.limit_us = 40000;
    Segment& first = spec.segments[0];
    first.crc_errors.clear();
    first.stalls.clear();
    first.stream_cut = true;
    first.hits.run_stop_ns = 30000;
    first.hits.end_ns = 31000;
    const double reset_us = 36;
    expect_reference_reset_gaps(first, reset_us);
    first.during = [reset_us](Flow& flow) {
        flow.wait_after_epoch(reset_us);
        Log::get().note("host: DOMAIN_RESET of the reference domain");
        flow.host().write_ok(address::domain_reset, 1u << 5);
        flow.host().wait_ns(3000);
        uint64_t failed = 0;
        uint32_t status = flow.host().read(address::status);
        if (status & 0xF00) {
            ++failed;
            flow.mismatch("STATUS %08x 3 us after the reference reset, expected no board joined", status);
        }
        Picoseconds asked = flow.host().now();
        flow.host().wait_status(0xF00, 0xF00, 400, "boards rejoining after the reference reset");
        Log::get().note("host: every board joined again %.1f us after the reference reset",
                        to_us(flow.host().now() - asked) + 3);

        // let the bridge's flush time pass, so the join records arrive before the next epoch
        flow.host().wait_ns(50000);
        flow.note_check("boards after a reference reset", 1, failed);
    };

    spec.segments.push_back(following_segment(first, 20261223));
    return spec;
}

Case disturbance_case(const char* name, const char* title, Disturbance::Kind kind, int board, double start_us,
                      double duration_us, double ppm, bool second_segment)
{
    Case spec = short_case();
    spec.name = name;
    spec.title = title;
    spec.ci = false;
    spec.segments[0].crc_errors.clear();
    spec.segments[0].hits.run_stop_ns = 100000;
    spec.segments[0].hits.end_ns = 101000;
    spec.segments[0].disturbances.push_back({kind, board, start_us, duration_us, ppm});
    if (second_segment) {
        Segment again = spec.segments[0];
        again.disturbances.clear();
        again.stalls.clear();
        again.hits.seed += 1;
        again.hits.run_stop_ns = 40000;
        again.hits.end_ns = 41000;
        spec.segments.push_back(again);
    }
    return spec;
}

// N-fold groups where a late member fits the opener's window but not another member's
Case nfold_windows_case()
{
    Case spec;
    spec.name = "nfold_windows";
    spec.title = "N-fold groups need every member's window, not only the opener's";
    spec.ci = true;
    spec.bench = drifting_bench();
    spec.limit_us = 30000;
    const int slots[8] = {0, 4, 8, 12, 1, 5, 9, 13};
    nfold_slots(spec, slots, 0x0F, 0);
    add(spec, reg::window + sheave::nfold_pair(0, 1), 20000);
    add(spec, reg::window + sheave::nfold_pair(0, 2), 40000);
    add(spec, reg::window + sheave::nfold_pair(0, 3), 60000);
    add(spec, reg::window + sheave::nfold_pair(1, 2), 8000);
    add(spec, reg::window + sheave::nfold_pair(1, 3), 60000);
    add(spec, reg::window + sheave::nfold_pair(2, 3), 30000);
    stream_coincidences(spec);
    add(spec, reg::label_enable, 0xFFFFFFFF);

    Segment segment;
    segment.hits = hits(606, 12, 40);
    segment.hits.pairs.push_back({0, 4, 2e6, 15, 3});
    segment.hits.pairs.push_back({0, 8, 2e6, 30, 4});
    segment.hits.pairs.push_back({4, 12, 1e6, 25, 6});
    segment.hits.pairs.push_back({8, 12, 1e6, 10, 6});
    for (int channel : {0, 4, 8, 12})
        segment.hits.singles.push_back({channel, 3e6});
    spec.segments.push_back(segment);
    return spec;
}

// Calibration with a narrow code range saturates, and same-board pairs see a nonlinear table
Case calibration_case(const char* name, bool ci)
{
    Case spec;
    spec.name = name;
    spec.title = "table swap after 2^16 + 1024 tags, saturated entries, same-board pairs on a nonlinear table";
    spec.ci = ci;
    spec.bench = drifting_bench();
    add(spec, reg::bin_shift, 0);
    add(spec, reg::key + 0, make_key(0, 1, 0, 0));
    add(spec, reg::key + 1, make_key(1, 0, 1, 1));
    add(spec, reg::key + 2, make_key(0, 1, 1, 0));
    add(spec, reg::raw_mask, 0x0002);

    // 66,560 tags on channel 0 at 30 Mtag/s take 2.22 ms
    double stop_us = 12 + 2500;
    spec.limit_us = stop_us + 40000;
    Segment segment;
    segment.hits = hits(707, 12, stop_us);
    segment.hits.code_map[0] = sheave::CodeMap::random_dnl(7070, 0.5, 220);
    segment.hits.code_map[1] = sheave::CodeMap::random_dnl(7071, 0.7);
    segment.hits.singles.push_back({0, 29e6});
    segment.hits.pairs.push_back({0, 1, 1e6, 0.3, 0.05});
    segment.hits.singles.push_back({5, 1e6});
    spec.segments.push_back(segment);
    return spec;
}

// A board whose latency exceeds L sends every tag below the floor, then a larger L takes it back in
Case late_case()
{
    Case spec;
    spec.name = "late";
    spec.title = "board 2 behind G by more than L, every tag of it late, then on time once L is raised";
    spec.bench = drifting_bench();
    spec.limit_us = 30000;

    // A 3 us reference cable puts the board's count about 760 ticks behind G, 260 ticks beyond L.
    const double cable_ns = 3000;
    spec.bench.boards[2].cable_ns = cable_ns;
    add(spec, reg::bin_shift, 10);
    add(spec, reg::raw_mask, (1u << 1) | (1u << 9) | (1u << 13));
    add(spec, reg::key + 0, make_key(1, 9, 0, 0));
    add(spec, reg::key + 13, make_key(9, 1, 1, 1));
    add(spec, reg::key + 26, make_key(8, 13, 0, 1));
    add(spec, reg::key + 39, make_key(4, 13, 1, 0));
    const int slots[8] = {1, 9, 13, 8, 4, 0, 0, 0};
    nfold_slots(spec, slots, 0x1F, 40000);
    stream_coincidences(spec);

    Segment late;
    late.hits = hits(1313, 12, 40);
    nonlinear_codes(late.hits, 130);
    for (int channel : {1, 4, 8, 9, 10, 13})
        late.hits.singles.push_back({channel, 2e6});
    late.hits.pairs.push_back({1, 9, 1.5e6, 40, 0.5});
    late.hits.pairs.push_back({8, 13, 1e6, -25, 0.5});
    late.hits.pairs.push_back({4, 13, 1e6, 10, 0.3});
    late.late_boards = 1u << 2;
    spec.segments.push_back(late);

    Segment on_time = late;
    on_time.hits.seed += 1;
    on_time.late_boards = 0;
    on_time.registers.emplace_back(reg::latency, 1000);
    spec.segments.push_back(on_time);

    // check the premise, a latency between the two values of L
    spec.after = [cable_ns](Flow& flow) {
        uint32_t latency = flow.host().read(address::board_base + 8 * 2 + 6) & 0xFFFF;
        uint64_t late_tags = 0;
        for (int channel = 8; channel < 12; ++channel)
            late_tags += flow.prediction().counters.channel_late[channel];
        Log::get().note("late: board 2 LATENCY %u ticks with a %.0f ns cable, %llu tags of its channels late", latency,
                        cable_ns, static_cast<unsigned long long>(late_tags));
        uint64_t failed = 0;
        if (latency <= 500 || latency >= 1000) {
            ++failed;
            flow.mismatch("board 2 LATENCY %u ticks, the case needs it between L = 500 and L = 1000", latency);
        }
        if (late_tags == 0) {
            ++failed;
            flow.mismatch("the model expects no late tag on board 2");
        }
        flow.note_check("late board premise", 2, failed);
    };
    return spec;
}

// Groups closed by the 48th merged tag after their opener, next to groups whose 47th tag still joins
Case nfold_limit_case()
{
    Case spec;
    spec.name = "nfold_48";
    spec.title = "N-fold groups closed by the 48th merged tag after the opener, the 47th still joins";
    spec.ci = true;
    spec.bench = drifting_bench();
    spec.limit_us = 30000;

    // Slots 0, 1 and 2 hold channels 0, 4 and 8 with the widest window, 16 ticks. The fillers are on
    // channels of no slot, one on each board.
    const int slots[8] = {0, 4, 8, 12, 1, 5, 9, 13};
    nfold_slots(spec, slots, 0x07, 65535);
    stream_coincidences(spec);
    const int fillers[4] = {3, 7, 11, 15};

    // Each burst has an opener on channel 0 at tick c, fillers at c + 1 and a last slot tag at c + 2. The
    // labels that each burst must leave follow from the 48-tag rule alone.
    struct Burst {
        int with_channel_4;   // 0: none, 1: at c beside the opener, 2: last at c + 2
        int filler_count;
        bool last_channel_8;
        std::vector<int> labels;
    };
    const Burst plan[] = {
        {2, 47, false, {1, 2}},   // channel 4 is the 48th: the group closes, channel 4 opens its own
        {2, 46, false, {3}},      // channel 4 is the 47th and joins
        {1, 46, true, {3, 4}},    // channel 8 is the 48th after a pair that formed at once
        {1, 45, true, {7}},       // channel 8 is the 47th and joins the pair
        {2, 48, false, {1, 2}},   // a filler is the 48th and closes the group, channel 4 comes 49th
    };
    auto expected = std::make_shared<std::array<uint64_t, sheave::labels>>();
    std::vector<int> order;
    for (int repeat = 0; repeat < 4; ++repeat)
        for (int variant = 0; variant < 5; ++variant)
            order.push_back(variant);
    std::mt19937_64 random(4848);
    std::shuffle(order.begin(), order.end(), random);

    Segment segment;
    segment.hits = hits(4848, 12, 13 + 2.5 * order.size());
    double time_us = 13;
    for (int variant : order) {
        const Burst& burst = plan[variant];
        uint64_t coarse = static_cast<uint64_t>(std::llround(time_us * 1000 / tick_ns));
        auto tag = [&](int channel, uint64_t at, uint8_t code) {
            segment.custom[channel / 4].push_back({at, code, static_cast<uint8_t>(channel % 4),
                                                   static_cast<uint8_t>(random() & 1)});
        };
        tag(0, coarse, static_cast<uint8_t>(random()));
        if (burst.with_channel_4 == 1)
            tag(4, coarse, static_cast<uint8_t>(random()));

        // give the fillers of one channel one code, so that their equal times stay in order
        uint8_t codes[4];
        for (uint8_t& code : codes)
            code = static_cast<uint8_t>(random());
        for (int i = 0; i < burst.filler_count; ++i)
            tag(fillers[i % 4], coarse + 1, codes[i % 4]);
        tag(burst.last_channel_8 ? 8 : 4, coarse + 2, static_cast<uint8_t>(random()));
        for (int label : burst.labels)
            ++(*expected)[label];
        time_us += 2.5;
    }
    spec.segments.push_back(segment);

    // check that the model leaves the planned labels, or the case tests nothing
    spec.after = [expected](Flow& flow) {
        uint64_t failed = 0;
        for (int label = 0; label < sheave::labels; ++label)
            if (flow.prediction().label[label] != (*expected)[label]) {
                ++failed;
                flow.mismatch("label %d: the model predicts %llu, the plan of the bursts %llu", label,
                              static_cast<unsigned long long>(flow.prediction().label[label]),
                              static_cast<unsigned long long>((*expected)[label]));
            }
        Log::get().note("nfold 48: labels 1, 2, 3, 4 and 7 planned %llu %llu %llu %llu %llu",
                        static_cast<unsigned long long>((*expected)[1]), static_cast<unsigned long long>((*expected)[2]),
                        static_cast<unsigned long long>((*expected)[3]), static_cast<unsigned long long>((*expected)[4]),
                        static_cast<unsigned long long>((*expected)[7]));
        flow.note_check("planned labels", sheave::labels, failed);
    };
    return spec;
}

// Tags of one channel at a Poisson rate between two times after the epoch, with random codes and bases. Tags
// that share a coarse count get rising codes, so that none is late behind its own channel.
void poisson_tags(Segment& segment, std::mt19937_64& random, int channel, double rate, double from_us, double to_us)
{
    std::exponential_distribution<double> gap_us(rate * 1e-6);
    uint64_t last_coarse = ~uint64_t(0);
    uint8_t last_code = 0;
    for (double time_us = from_us + gap_us(random); time_us < to_us; time_us += gap_us(random)) {
        uint64_t coarse = static_cast<uint64_t>(time_us * 1000 / tick_ns);
        uint8_t code = static_cast<uint8_t>(random() & 0xFF);
        if (coarse == last_coarse)
            code = std::max(code, last_code);
        last_coarse = coarse;
        last_code = code;
        segment.custom[channel / 4].push_back({coarse, code, static_cast<uint8_t>(channel % 4),
                                               static_cast<uint8_t>(random() & 1)});
    }
}

// A channel quiet for longer than the 2^24 LSB wrap of the history times while its partners run, then
// every channel quiet until its newest entry would alias on 25 bits. Stale entries would pair again.
Case quiet_channel_case()
{
    Case spec;
    spec.name = "quiet_channel";
    spec.title = "channel 2 quiet past the 2^24 LSB history wrap while its partners run, then all quiet past 2^25 LSB";
    spec.bench = drifting_bench();
    spec.limit_us = 30000;
    add(spec, reg::bin_shift, 12);
    for (int basis = 0; basis < 4; ++basis)
        add(spec, reg::key + basis, make_key(2, 6, basis >> 1, basis & 1));
    add(spec, reg::key + 12, make_key(10, 2, 0, 0));
    add(spec, reg::key + 24, make_key(10, 2, 1, 1));
    add(spec, reg::raw_mask, 1u << 2);

    // Channel 2 stops at 15 us and comes back 16.6 us later, past the 16.384 us wrap, so that walks from
    // channels 6 and 10 run from its new entries into old ones whose 24 bits alias into range. Then every
    // channel stops at 45 us, and 6 and 10 come back 2^25 LSB (32.768 us) after the last tag of channel 2,
    // before channel 2 itself, where 25 bits of the delay to its newest entry alias into range.
    const int64_t lsb_per_us = 4096000 / 4;
    const int64_t half = int64_t(1) << 22;
    std::mt19937_64 random(2424);
    Segment segment;
    segment.hits = hits(2424, 12, 90);
    poisson_tags(segment, random, 2, 4e6, 13, 15);
    poisson_tags(segment, random, 2, 3e6, 31.6, 45);
    for (int channel : {6, 10}) {
        poisson_tags(segment, random, channel, 3e6, 13, 45);
        poisson_tags(segment, random, channel, 3e6, 77.8, 90);
    }
    for (int channel : {5, 9, 14})
        poisson_tags(segment, random, channel, 2e6, 13, 45);
    poisson_tags(segment, random, 2, 3e6, 86, 90);
    for (auto& tags : segment.custom)
        std::stable_sort(tags.begin(), tags.end(),
                  [](const sheave::RawTag& a, const sheave::RawTag& b) { return a.coarse < b.coarse; });

    // Count the tags of 6 and 10 whose walk into channel 2 would reach an aliasing stale entry, from the
    // coarse counts alone, so that the case cannot pass without offering them.
    std::vector<int64_t> quiet;
    for (const sheave::RawTag& tag : segment.custom[0])
        if (tag.channel == 2)
            quiet.push_back(static_cast<int64_t>(tag.coarse) << 12);
    uint64_t through_wrap = 0;
    uint64_t on_newest = 0;
    for (int board : {1, 2})
        for (const sheave::RawTag& tag : segment.custom[board]) {
            if (tag.channel != 2)
                continue;
            int64_t time = static_cast<int64_t>(tag.coarse) << 12;
            auto newer = std::lower_bound(quiet.begin(), quiet.end(), time);
            if (newer == quiet.begin())
                continue;
            int64_t newest = *(newer - 1);
            if (time - newest > 2 * half) {
                int64_t folded = (time - newest) & ((int64_t(1) << 25) - 1);
                on_newest += folded <= half;
                continue;
            }
            for (auto entry = newer; entry != quiet.begin(); --entry) {
                int64_t delay = time - *(entry - 1);
                if (delay <= half)
                    continue;
                through_wrap += delay > 2 * half && (delay & ((int64_t(1) << 24) - 1)) <= half;
                break;
            }
        }
    spec.after = [through_wrap, on_newest, lsb_per_us](Flow& flow) {
        Log::get().note("quiet channel: %llu walks would reach stale entries of channel 2 through the 24-bit wrap "
                        "and %llu would start at its stale newest entry, %.3f us per 2^24 LSB",
                        static_cast<unsigned long long>(through_wrap), static_cast<unsigned long long>(on_newest),
                        static_cast<double>(int64_t(1) << 24) / lsb_per_us);
        uint64_t failed = 0;
        if (through_wrap < 3 || on_newest < 3) {
            ++failed;
            flow.mismatch("the traffic offers too few walks into stale entries (%llu and %llu)",
                          static_cast<unsigned long long>(through_wrap), static_cast<unsigned long long>(on_newest));
        }
        flow.note_check("stale entries offered", 1, failed);
    };
    spec.segments.push_back(segment);
    return spec;
}

// A KEY write and the run bit posted at once. Keys 46 and 47 start identical, so only 46 counts, and the
// write gives 46 a key of its own as run is set. Tags come more than 52 cycles later and find the new table.
Case key_then_run_case()
{
    Case spec;
    spec.name = "key_then_run";
    spec.title = "a KEY write and the run bit at once, identical keys 46 and 47 parted by the write";
    spec.bench = drifting_bench();
    spec.limit_us = 30000;
    add(spec, reg::bin_shift, 6);
    add(spec, reg::key + 46, make_key(1, 2, 0, 0));
    add(spec, reg::key + 47, make_key(1, 2, 0, 0));

    Segment segment;
    segment.hits = hits(4647, 12, 40);
    segment.hits.basis_one_probability = 0;
    segment.hits.pairs.push_back({1, 2, 2e6, 20, 0.5});
    segment.hits.pairs.push_back({3, 4, 2e6, -15, 0.5});
    segment.hits.singles.push_back({1, 1e6});
    segment.hits.singles.push_back({4, 1e6});
    segment.registers_at_run.emplace_back(reg::key + 46, make_key(3, 4, 0, 0));
    spec.segments.push_back(segment);
    return spec;
}

// The sifting load of the pair unit review at full length: k = 11, channel 0 sends a burst of four tags, two
// of each basis, every 4.4 us, and channels 4 to 15 send 96 Mtag/s for one half-span after each burst
Case full_sifting_case()
{
    Case spec;
    spec.name = "full_sifting_load";
    spec.title = "k = 11, bursts of four on channel 0 and 96 Mtag/s on channels 4 to 15 after each, for 2 ms";
    spec.bench = drifting_bench();
    add(spec, reg::bin_shift, 11);
    for (int channel = 4; channel < 16; ++channel) {
        add(spec, reg::key + 2 * (channel - 4), make_key(0, channel, 0, 0));
        add(spec, reg::key + 2 * (channel - 4) + 1, make_key(0, channel, 1, 1));
    }

    const double start_us = 12;
    const double length_us = 2000;
    const double period_us = 4.4;
    const double half_us = 2.048;
    std::mt19937_64 random(1111);
    Segment segment;
    segment.hits = hits(1111, start_us, start_us + length_us);
    for (double burst_us = start_us; burst_us + period_us <= start_us + length_us; burst_us += period_us) {
        uint8_t bases[4] = {0, 0, 1, 1};
        std::shuffle(bases, bases + 4, random);
        for (int i = 0; i < 4; ++i) {
            uint64_t coarse = static_cast<uint64_t>((burst_us + i * 0.03125) * 1000 / tick_ns);
            segment.custom[0].push_back({coarse, static_cast<uint8_t>(random()), 0, bases[i]});
        }
        for (int channel = 4; channel < 16; ++channel)
            poisson_tags(segment, random, channel, 8e6, burst_us + 0.1, burst_us + 0.1 + half_us);
    }
    for (auto& tags : segment.custom)
        std::stable_sort(tags.begin(), tags.end(),
                  [](const sheave::RawTag& a, const sheave::RawTag& b) { return a.coarse < b.coarse; });
    spec.limit_us = 40000 + 40 * length_us;
    spec.segments.push_back(segment);
    spec.after = [length_us](Flow& flow) {
        Log::get().note("sifting load: %" PRIu64 " tags and %" PRIu64 " increments in %.1f us, %.2f Mtag/s and %.2f M "
                        "increments a second", tags_sent(flow), flow.prediction().increments, length_us,
                        tags_sent(flow) / length_us, flow.prediction().increments / length_us);
        note_high_water(flow, "sifting load");
    };
    return spec;
}

// Review of the board floor: channels 0 and 1 of board 0 end their first calibration windows 0.5 us apart at
// 31.25 Mtag/s, so the second table build holds a frame that already waited behind the first. That frame waits
// about 3 us, beyond the 512-tick limit of the floor plus L less the board's latency, which a 1.6 us reference
// cable puts at about 410 ticks. With L = 500 the requirements still allow no late tag. The second segment
// repeats the builds with L = 890, where the floor's limit is not reached. Since table builds no longer hold
// tags, no frame waits behind them and neither segment may lose a tag.
Case floor_builds_case()
{
    Case spec;
    spec.name = "floor_builds";
    spec.title = "two table builds of board 0 back to back, a frame held past the floor's 512-tick limit";
    spec.bench = drifting_bench();
    spec.bench.boards[0].cable_ns = 1600;
    spec.limit_us = 40000;

    const double start_us = 12;
    const uint64_t window_tags = 65536 + 2048;
    const uint64_t spacing = 16;
    const uint64_t offset = 125;
    std::mt19937_64 random(6553);
    Segment segment;
    segment.hits = hits(6553, start_us, start_us + 4400);
    uint64_t first = static_cast<uint64_t>(start_us * 1000 / tick_ns);
    for (uint64_t index = 0; index < window_tags; ++index) {
        segment.custom[0].push_back({first + spacing * index, static_cast<uint8_t>(random()), 0,
                                     static_cast<uint8_t>(random() & 1)});
        segment.custom[0].push_back({first + offset + spacing * index, static_cast<uint8_t>(random()), 1,
                                     static_cast<uint8_t>(random() & 1)});
    }
    std::stable_sort(segment.custom[0].begin(), segment.custom[0].end(),
                     [](const sheave::RawTag& a, const sheave::RawTag& b) { return a.coarse < b.coarse; });
    spec.segments.push_back(segment);

    // read the late counts of channels 0 and 1 early in the second segment, before its builds
    auto first_late = std::make_shared<uint32_t>(0);
    Segment raised = segment;
    raised.registers.emplace_back(reg::latency, 890);
    raised.during = [first_late, start_us](Flow& flow) {
        flow.wait_after_epoch(start_us + 100);
        *first_late = flow.host().read(address::channel_base + 1) + flow.host().read(address::channel_base + 5);
        Log::get().note("floor builds: CHANNEL LATE of channels 0 and 1 is %u after the segment with L = 500",
                        *first_late);
    };
    spec.segments.push_back(raised);

    // check the premise, a board latency within 200 ticks below L = 500
    spec.after = [first_late](Flow& flow) {
        uint32_t latency = flow.host().read(address::board_base + 6) & 0xFFFF;
        uint32_t late_now = flow.host().read(address::channel_base + 1) + flow.host().read(address::channel_base + 5);
        uint64_t late_tags = flow.prediction().counters.channel_late[0] + flow.prediction().counters.channel_late[1];
        Log::get().note("floor builds: board 0 LATENCY %u ticks, the model expects %llu late tags on channels 0 and 1, "
                        "the device dropped %u with L = 500 and %u with L = 890", latency,
                        static_cast<unsigned long long>(late_tags), *first_late, late_now - *first_late);
        uint64_t failed = 0;
        if (latency < 300 || latency >= 480) {
            ++failed;
            flow.mismatch("board 0 LATENCY %u ticks, the case needs it between 300 and 480", latency);
        }
        flow.note_check("floor builds premise", 1, failed);
    };
    return spec;
}

// Review of the board floor: board 0 lags G by 405 to 435 ticks on a 1.6 us reference cable (a step of G and
// the idle frame that a tag may wait for), inside the board contract for L = 437. Its tags come every 52 ns,
// so none waits behind another. While its board unit holds no frame, the floor is taken from the current G,
// which can be a step of G past the arrival of a frame still between the pins and the board unit. The second
// segment raises L to 470.
Case floor_margin_case()
{
    Case spec;
    spec.name = "floor_margin";
    spec.title = "board 0 with its lag 2 to 32 ticks below L = 437, on time by the board contract";
    spec.bench = drifting_bench();
    spec.bench.boards[0].cable_ns = 1600;
    spec.limit_us = 30000;
    add(spec, reg::latency, 437);

    const double start_us = 12;
    const uint64_t tags = 768;
    std::mt19937_64 random(4370);
    Segment close;
    close.hits = hits(4370, start_us, start_us + 42);
    uint64_t first = static_cast<uint64_t>(start_us * 1000 / tick_ns);
    for (uint64_t index = 0; index < tags; ++index)
        close.custom[0].push_back({first + 13 * index, static_cast<uint8_t>(random()), static_cast<uint8_t>(index % 4),
                                   static_cast<uint8_t>(random() & 1)});
    spec.segments.push_back(close);

    auto first_late = std::make_shared<uint32_t>(0);
    Segment wider = close;
    wider.registers.emplace_back(reg::latency, 470);
    wider.during = [first_late](Flow& flow) {
        flow.wait_after_epoch(10);
        for (int channel = 0; channel < 4; ++channel)
            *first_late += flow.host().read(address::channel_base + 4 * channel + 1);
        Log::get().note("floor margin: CHANNEL LATE of board 0 is %u after the segment with L = 437", *first_late);
    };
    spec.segments.push_back(wider);

    // check the premise, a latency at least 31 ticks below L = 437, so that every tag lags less than L
    spec.after = [first_late](Flow& flow) {
        uint32_t latency = flow.host().read(address::board_base + 6) & 0xFFFF;
        uint32_t late_now = 0;
        for (int channel = 0; channel < 4; ++channel)
            late_now += flow.host().read(address::channel_base + 4 * channel + 1);
        Log::get().note("floor margin: board 0 LATENCY %u ticks, the device dropped %u tags of board 0 as late with "
                        "L = 437 and %u with L = 470", latency, *first_late, late_now - *first_late);
        uint64_t failed = 0;
        if (latency < 396 || latency > 406) {
            ++failed;
            flow.mismatch("board 0 LATENCY %u ticks, the case needs it between 396 and 406", latency);
        }
        flow.note_check("floor margin premise", 1, failed);
    };
    return spec;
}

// Review of the domain resets: an SDRAM-domain reset and, as soon as it is answered, a core-domain reset, so that
// the core reset clears the record crossing while the restart record waits there for the SDRAM initialization.
// The same pair then runs with 20 us between the two, after the record has reached the ring. Only the second
// restart record may reach the host.
Case sdram_core_reset_case()
{
    Case spec = short_case();
    spec.name = "reset_sdram_core";
    spec.title = "SDRAM-domain reset and core-domain reset at once and 20 us apart, one restart record";
    spec.ci = false;
    spec.limit_us = 40000;
    auto second_pair = std::make_shared<Picoseconds>(0);
    spec.setup = [second_pair](Flow& flow) {
        Log::get().note("host: DOMAIN_RESET of the SDRAM domain and, once answered, of the core domain");
        flow.bench().sdram().expect_reinit();
        Picoseconds asked = flow.host().now();
        flow.host().write_ok(address::domain_reset, 1u << 4);
        flow.host().write_ok(address::domain_reset, 1u << 6);
        Log::get().note("host: core-domain reset answered %.2f us after the SDRAM-domain reset was sent",
                        to_us(flow.host().now() - asked));
        flow.host().wait_status(status::sdram_ready, status::sdram_ready, 3000, "SDRAM initialization");
        flow.host().wait_ns(20000);

        Log::get().note("host: DOMAIN_RESET of the SDRAM domain, and of the core domain 20 us later");
        flow.bench().sdram().expect_reinit();
        *second_pair = flow.host().now();
        flow.host().write_ok(address::domain_reset, 1u << 4);
        flow.host().wait_status(status::sdram_ready, status::sdram_ready, 3000, "SDRAM initialization");
        flow.host().wait_ns(20000);
        flow.host().write_ok(address::domain_reset, 1u << 6);

        // back to the state after bring-up
        flow.host().wait_status(status::pipeline_idle, status::pipeline_idle, 100, "stopped after the core reset");
        flow.write_configuration();
        flow.host().write_ok(address::control, control::clear_histograms | control::clear_labels);
        flow.host().wait_status(status::clear_busy | status::upper_valid, status::upper_valid, 20000,
                                "histogram clear after the resets");

        ExpectedGap restart;
        restart.restart = true;
        restart.segment = -1;
        restart.from_us = 0;
        restart.to_us = 1e9;
        flow.add_gap(restart);
        for (int board = 0; board < 4; ++board) {
            ExpectedGap join;
            join.board = board;
            join.kind = 1;
            join.segment = -1;
            join.from_us = 0;
            join.to_us = 1e9;
            join.required = false;
            flow.add_gap(join);
        }
    };

    // count the restart records by their arrival, which only the second pair may give
    spec.after = [second_pair](Flow& flow) {
        uint64_t early = 0;
        uint64_t late = 0;
        for (const Record& record : flow.host().records()) {
            uint64_t value = record.value;
            if ((value >> 60) != sheave::record_gap || ((value >> 48) & 0x3F) != 0x3F || ((value >> 57) & 7) != 0)
                continue;
            if (record.time < *second_pair)
                ++early;
            else
                ++late;
        }
        Log::get().note("reset pairs: %llu restart records reached the host before the second pair began, %llu after",
                        static_cast<unsigned long long>(early), static_cast<unsigned long long>(late));
        uint64_t failed = 0;
        if (early != 0 || late != 1) {
            ++failed;
            flow.mismatch("%llu restart records before the second pair and %llu after, expected only the second "
                          "pair's", static_cast<unsigned long long>(early), static_cast<unsigned long long>(late));
        }
        flow.note_check("restart records of two reset pairs", 1, failed);
    };
    return spec;
}

// Review of the domain resets: a core-domain reset while board 2 is unplugged with its link clock stopped. The core
// side of its frame FIFO leaves reset while the link side has no clock, and the handshake completes only once
// the board is plugged in again, 15 us later.
Case core_reset_unplugged_case()
{
    Case spec = core_reset_case();
    spec.name = "reset_core_unplugged";
    spec.title = "DOMAIN_RESET of the core domain while board 2 is unplugged, its link clock stopped";
    Segment& first = spec.segments[0];
    first.disturbances.push_back({Disturbance::dropout_silent, 2, 30, 20, 0});

    // board 2 died before the reset and rejoins by the dropout's own rule
    first.gaps.erase(std::remove_if(first.gaps.begin(), first.gaps.end(),
                                    [](const ExpectedGap& gap) { return gap.board == 2; }),
                     first.gaps.end());
    return spec;
}

// Review of the domain resets: one WRITE from CONTROL sets the epoch request, writes STATUS, which is refused, and
// resets the core domain about 20 core cycles after the request. The epoch may still take place, but the restarted
// core has no request pending, so STATUS bit 1 must stay clear until the host requests the epoch again.
Case core_reset_epoch_case()
{
    Case spec = short_case();
    spec.name = "reset_core_epoch";
    spec.title = "epoch request, STATUS and DOMAIN_RESET bit 6 in one WRITE, then a new epoch request and a full segment";
    spec.ci = false;
    spec.limit_us = 40000;
    spec.setup = [](Flow& flow) {
        Log::get().note("host: one WRITE of the epoch request to CONTROL, a word to STATUS and DOMAIN_RESET bit 6");
        size_t edges = flow.bench().epoch_edges().size();
        Picoseconds sent = flow.host().now();
        uint32_t result = flow.host().write(address::control, {control::epoch, 0, 1u << 6});

        // The READ goes out as soon as the response has arrived, so it waits at the request crossing.
        uint64_t failed = 0;
        uint64_t checked = 3;
        if (result != 3) {
            ++failed;
            flow.mismatch("the WRITE of CONTROL, STATUS and DOMAIN_RESET returned status %u, expected 3 for STATUS",
                          result);
        }
        uint32_t status = flow.host().read(address::status);
        uint32_t shift = flow.host().read(sheave::reg::bin_shift);
        failed += restarted_core_misses(flow, shift, status, "after the core reset");

        // watch STATUS bit 1 for 30 us, well past the 2 us after the epoch pulse at which it would be set
        Picoseconds until = flow.host().now() + from_ns(30000);
        uint64_t set = status & status::epoch_done ? 1 : 0;
        uint64_t polls = 1;
        while (flow.host().now() < until) {
            flow.host().wait_ns(1000);
            status = flow.host().read(address::status);
            ++polls;
            if (status & status::epoch_done)
                ++set;
        }
        checked += polls;
        failed += set;
        if (set != 0)
            flow.mismatch("STATUS bit 1 set in %llu of %llu reads in the 30 us after the core reset, with no epoch "
                          "request pending", static_cast<unsigned long long>(set),
                          static_cast<unsigned long long>(polls));
        size_t markers = flow.bench().epoch_edges().size() - edges;
        if (markers > 0)
            Log::get().note("epoch after the core reset: marker of index 0 on the pins %.2f us after the WRITE was "
                            "sent, STATUS bit 1 set in %llu of %llu reads",
                            to_us(flow.bench().epoch_edges().back() - sent), static_cast<unsigned long long>(set),
                            static_cast<unsigned long long>(polls));
        else
            Log::get().note("epoch after the core reset: no marker of index 0 on the pins, STATUS bit 1 set in %llu of "
                            "%llu reads", static_cast<unsigned long long>(set), static_cast<unsigned long long>(polls));
        flow.note_check("epoch request cut by a core reset", checked, failed);

        // back to the state after bring-up, and the flow requests the epoch again
        flow.host().wait_status(status::pipeline_idle, status::pipeline_idle, 100, "stopped after the core reset");
        flow.write_configuration();
        flow.host().write_ok(address::control, control::clear_histograms | control::clear_labels);
        flow.host().wait_status(status::clear_busy | status::upper_valid, status::upper_valid, 20000,
                                "histogram clear after the core reset");
        for (int board = 0; board < 4; ++board) {
            ExpectedGap join;
            join.board = board;
            join.kind = 1;
            join.segment = -1;
            join.from_us = 0;
            join.to_us = 1e9;
            join.required = false;
            flow.add_gap(join);
        }
    };
    return spec;
}

// Review of the domain resets: a host that does not wait after DOMAIN_RESET bit 6. In the first segment the next
// packets follow the write without waiting for its response, and in the second a word follows bit 6 in the same
// packet. Every request must be answered, by the restarted core, and the third segment is checked in full.
Case core_reset_eager_case()
{
    Case spec = core_reset_case();
    spec.name = "reset_core_eager";
    spec.title = "DOMAIN_RESET bit 6 followed at once by the next packets, then by a word in its own packet";
    spec.limit_us = 60000;
    const double reset_us = 35;

    // restore the configuration of a restarted core
    auto configure_again = [](Flow& flow) {
        uint32_t result = 0;
        flow.host().hist_read(0, 0, 2, &result);
        if (result != 4)
            flow.mismatch("HIST_READ after the core reset returned status %u, expected 4", result);
        flow.note_check("HIST_READ after the core reset", 1, result != 4 ? 1 : 0);
        flow.host().wait_status(status::pipeline_idle, status::pipeline_idle, 100, "stopped after the core reset");
        flow.write_configuration();
        Log::get().note("host: configuration written again after the core reset");
    };

    Segment& first = spec.segments[0];
    first.during = [reset_us, configure_again](Flow& flow) {
        flow.wait_after_epoch(reset_us);
        Log::get().note("host: DOMAIN_RESET of the core domain, and READs of BIN_SHIFT and STATUS right behind it");
        flow.host().post_write(address::domain_reset, 1u << 6);
        flow.host().post_read(sheave::reg::bin_shift);
        flow.host().post_read(address::status);
        std::vector<Response> responses = flow.host().collect(200);

        uint64_t failed = 0;
        if (responses.size() != 3 || responses[0].status != 0 || responses[1].status != 0 ||
            responses[2].status != 0 || responses[1].body.size() != 1 || responses[2].body.size() != 1) {
            ++failed;
            flow.mismatch("%zu responses to the three posted requests, or a status other than 0", responses.size());
        } else {
            failed += restarted_core_misses(flow, responses[1].body[0], responses[2].body[0],
                                            "in the READ posted right after the core reset");
        }
        Log::get().note("host: the posted READs after the core reset were answered at %.2f and %.2f us",
                        responses.size() == 3 ? flow.g_us(responses[1].time) : 0.0,
                        responses.size() == 3 ? flow.g_us(responses[2].time) : 0.0);
        flow.note_check("requests posted right after a core reset", 3, failed);
        configure_again(flow);
    };

    Segment same_packet = following_segment(first, 20261223);
    same_packet.core_reset = true;
    same_packet.stream_cut = true;
    same_packet.stream_tail_lost = true;
    same_packet.clear_before = true;
    same_packet.clear_counters = true;
    same_packet.hits.run_stop_ns = 60000;
    same_packet.hits.end_ns = 61000;
    expect_core_reset_gaps(same_packet, reset_us);
    same_packet.during = [reset_us, configure_again](Flow& flow) {
        flow.wait_after_epoch(reset_us);
        Log::get().note("host: one WRITE of DOMAIN_RESET bit 6 and a word to the unmapped address 0x0005");
        uint32_t result = flow.host().write(address::domain_reset, {1u << 6, 0});
        uint64_t failed = 0;
        if (result != 3) {
            ++failed;
            flow.mismatch("the WRITE of DOMAIN_RESET and 0x0005 returned status %u, expected 3 for 0x0005", result);
        }
        uint32_t shift = flow.host().read(sheave::reg::bin_shift);
        uint32_t status = flow.host().read(address::status);
        failed += restarted_core_misses(flow, shift, status, "after the WRITE with a word behind bit 6");
        flow.note_check("a word behind bit 6 in its packet", 3, failed);
        configure_again(flow);
    };
    spec.segments.insert(spec.segments.begin() + 1, same_packet);
    return spec;
}

using LabelCounts = std::array<uint64_t, sheave::labels>;

// Times at which the core takes a CONTROL write from the request crossing, its reset asserts and ends, and it
// takes the first READ of STATUS after that, from the probes of the reset monitor
struct CoreResetTiming {
    Probe reset, valid, ready, data;
    bool probed = false;
    Picoseconds control = 0;
    Picoseconds asserted = 0;
    Picoseconds released = 0;
    Picoseconds status_read = 0;
    Picoseconds until = 0;
};

constexpr double core_period_ns = 1000.0 / 150.0;

double core_cycles(Picoseconds from, Picoseconds to)
{
    return static_cast<double>(to - from) / 1000.0 / core_period_ns;
}

// Sample the probes every nanosecond, which sees every phase of the core clock
void sample_core_reset(Scheduler& scheduler, const std::shared_ptr<CoreResetTiming>& timing)
{
    CoreResetTiming& watch = *timing;
    Picoseconds now = scheduler.now();
    bool taken = (watch.valid.read() & 1) && (watch.ready.read() & 1);
    uint64_t word = watch.data.read();
    uint32_t operation = static_cast<uint32_t>(word >> 60);
    uint32_t where = static_cast<uint32_t>(word >> 32) & 0xFFFF;
    bool reset = watch.reset.read() & 1;
    if (watch.control == 0) {
        if (taken && operation == op_write && where == address::control)
            watch.control = now;
    } else if (watch.asserted == 0) {
        if (reset)
            watch.asserted = now;
    } else if (watch.released == 0) {
        if (!reset)
            watch.released = now;
    } else if (taken && operation == op_read && where == address::status) {
        watch.status_read = now;
        return;
    }
    if (now < watch.until)
        scheduler.at(now + ps_per_ns, [&scheduler, timing] { sample_core_reset(scheduler, timing); });
}

std::shared_ptr<CoreResetTiming> watch_core_reset(Flow& flow, double for_us)
{
    auto timing = std::make_shared<CoreResetTiming>();
    timing->probed = find_probe("core_reset", "rst", timing->reset) &&
                     find_probe("request_crossing", "read_valid", timing->valid) &&
                     find_probe("request_crossing", "read_ready", timing->ready) &&
                     find_probe("request_crossing", "read_data", timing->data);
    if (!timing->probed)
        return timing;
    Scheduler& scheduler = flow.bench().scheduler();
    timing->until = scheduler.now() + from_ns(for_us * 1000);
    scheduler.at(scheduler.now() + ps_per_ns, [&scheduler, timing] { sample_core_reset(scheduler, timing); });
    return timing;
}

// A clear zeroes label k no earlier than k + 3 core cycles after its CONTROL word is applied. The reset asserts
// seven core cycles after the response of the DOMAIN_RESET word, two words later in the same WRITE, has entered
// the response crossing, and nothing bounds the passage of those words but the bridge's one word a bridge cycle.
// The case allows 64 core cycles from the CONTROL word to the reset, more than twice the 24 that the probes see,
// and checks the probed figure, so every label above 64 must keep its count.
constexpr int label_clear_reach = 64;

// STATUS shows the units as they were three or four cycles before, and a clear runs for 256 labels
constexpr int status_read_limit = 250;

// A label clear cut by a core-domain reset, after the first segment: STATUS bit 12 clear in the first READ after
// the reset, the labels that the clear reached zeroed in label order and the others kept, then the state after
// bring-up again and a clear that zeroes every label
void cut_label_clear(Flow& flow)
{
    LabelCounts before = flow.read_labels();
    uint64_t failed = 0;
    int above = 0;
    for (int label = 0; label < sheave::labels; ++label) {
        if (before[label] != flow.prediction().label[label] && ++failed <= 10)
            flow.mismatch("label %d: expected %" PRIu64 " before the cut clear, got %" PRIu64, label,
                          flow.prediction().label[label], before[label]);
        if (label > label_clear_reach && before[label] != 0)
            ++above;
    }
    flow.note_check("label counts before the cut clear", sheave::labels, failed);

    // labels above the clear's reach must hold counts, or the case checks nothing
    flow.note_check("counted labels above the clear's reach", 1, above == 0 ? 1 : 0);
    if (above == 0)
        flow.mismatch("no label above %d holds a count before the cut clear", label_clear_reach);
    Log::get().note("labels: %d above %d hold counts before the cut clear, label 128 %" PRIu64 ", label 192 %" PRIu64,
                    above, label_clear_reach, before[128], before[192]);

    // clear, refused STATUS word and core reset in one WRITE, and a READ of STATUS right behind it
    Log::get().note("host: one WRITE of the label clear to CONTROL, a word to STATUS and DOMAIN_RESET bit 6, and a "
                    "READ of STATUS right behind it");
    auto timing = watch_core_reset(flow, 20);
    double reset_us = flow.g_us(flow.host().now());
    Picoseconds sent = flow.host().now();
    flow.host().post_write(address::control, {control::clear_labels, 0, 1u << 6});
    flow.host().post_read(address::status);
    std::vector<Response> responses = flow.host().collect(200);

    failed = 0;
    if (responses.size() != 2 || responses[0].status != 3 || responses[1].status != 0 ||
        responses[1].body.size() != 1) {
        ++failed;
        flow.mismatch("%zu responses to the WRITE and the READ, expected status 3 for the STATUS word and a READ of "
                      "one word", responses.size());
    } else {
        uint32_t status = responses[1].body[0];
        if (status & status::clear_busy) {
            ++failed;
            flow.mismatch("STATUS %08x in the first READ after the core reset, bit 12 set by a clear that the reset "
                          "should have stopped", status);
        }
        if (status & (status::running | status::upper_valid)) {
            ++failed;
            flow.mismatch("STATUS %08x in the first READ after the core reset, expected stopped with the upper counts "
                          "not valid", status);
        }
        Log::get().note("host: STATUS %08x after the core reset, answered %.2f us after the WRITE was sent", status,
                        to_us(responses[1].time - sent));
    }
    flow.note_check("STATUS right after a core reset in a label clear", 2, failed);

    // clear and reset as the probes saw them
    failed = 0;
    if (!timing->probed || timing->status_read == 0) {
        failed += 2;
        flow.mismatch("the probes of the core reset and the request crossing %s, so the clear's reach is unchecked",
                      timing->probed ? "did not see the reset and the READ" : "are missing");
    } else {
        double into_clear = core_cycles(timing->control, timing->asserted);
        double status_after = core_cycles(timing->released, timing->status_read);
        Log::get().note("core: reset asserted %.1f core cycles after the CONTROL word was taken, for %.1f cycles; "
                        "STATUS read %.1f cycles after the reset ended",
                        into_clear, core_cycles(timing->asserted, timing->released), status_after);
        if (into_clear > label_clear_reach) {
            ++failed;
            flow.mismatch("the core reset came %.1f core cycles after the CONTROL word, beyond the %d that the "
                          "case allows the clear", into_clear, label_clear_reach);
        }

        // A READ after a whole clear's length would find bit 12 clear even if the reset had not stopped the clear.
        if (status_after > status_read_limit) {
            ++failed;
            flow.mismatch("the core took the READ of STATUS %.1f core cycles after the reset, later than the %d "
                          "in which a clear would still run", status_after, status_read_limit);
        }
    }
    flow.note_check("core reset and READ within the clear's length", 2, failed);

    // every board rejoins after the reset
    for (int board = 0; board < 4; ++board) {
        ExpectedGap join;
        join.board = board;
        join.kind = 1;
        join.from_us = reset_us - 1;
        join.to_us = reset_us + 40;
        flow.add_gap(join);
        ExpectedGap death = join;
        death.kind = 0;
        death.causes = 0x3F;
        death.required = false;
        flow.add_gap(death);
    }

    // check the labels that the cut clear left
    LabelCounts after = flow.read_labels();
    label_clear::Cut left = label_clear::after_cut(before, after, label_clear_reach);
    failed = 0;
    for (int label : left.held)
        if (after[label] != before[label] && ++failed <= 10)
            flow.mismatch("label %d reads %" PRIu64 " after the core reset, expected its count %" PRIu64
                          " before the cut clear", label, after[label], before[label]);
    Log::get().note("labels: %d counted labels read 0 after the cut clear and %d kept their counts, the first kept "
                    "label %d (-1 for none)", left.zeroed, left.kept, left.first_kept);
    flow.note_check("labels after a label clear cut by a core reset", sheave::labels, failed);

    // back to the state after bring-up, with a clear that zeroes every label
    flow.host().wait_status(status::pipeline_idle, status::pipeline_idle, 100, "stopped after the core reset");
    flow.write_configuration();
    flow.host().write_ok(address::control, control::restart_calibration);
    flow.host().write_ok(address::control, control::clear_histograms | control::clear_labels);
    flow.host().wait_status(status::clear_busy | status::upper_valid, status::upper_valid, 20000,
                            "clear after the core reset");
    LabelCounts cleared = flow.read_labels();
    failed = 0;
    for (int label = 0; label < sheave::labels; ++label)
        if (cleared[label] != 0 && ++failed <= 10)
            flow.mismatch("label %d reads %" PRIu64 " after a clear", label, cleared[label]);
    flow.note_check("labels after the clear that follows the reset", sheave::labels, failed);
    flow.prediction().label.fill(0);
    std::fill(flow.prediction().histogram.begin(), flow.prediction().histogram.end(), 0);
    flow.host().wait_status(0xF00, 0xF00, 60, "boards joining after the core reset");
}

// A label clear cut by a core-domain reset: after a segment, one WRITE starts a label clear, writes STATUS, which is
// refused, and resets the core domain a few dozen core cycles into the clear. A clear and a full segment follow.
Case core_reset_label_clear_case()
{
    Case spec = short_case();
    spec.name = "reset_core_label_clear";
    spec.title = "label clear, STATUS and DOMAIN_RESET bit 6 in one WRITE after a segment, then a clear and a full "
                 "segment";
    spec.ci = true;
    spec.limit_us = 40000;
    Segment second = following_segment(spec.segments[0], 20261224);
    second.crc_errors.clear();
    second.stalls.clear();
    second.clear_counters = true;
    second.before_epoch = cut_label_clear;
    spec.segments.push_back(second);
    return spec;
}

// Review of the board floor: the traffic and board latency of floor_margin with L set exactly 55 ticks above
// BOARD LATENCY, the margin that the LATENCY register asks for. L is set from the board's join after the epoch,
// while stopped, because the latency is the smallest offset over the 16 joining frames and moves by a tick or two
// with their phase against the steps of G from one join to the next.
Case floor_margin_rule_case()
{
    Case spec = floor_margin_case();
    spec.name = "floor_margin_rule";
    spec.title = "board 0 of floor_margin with L exactly 55 ticks above BOARD LATENCY, no tag late";
    spec.segments.resize(1);
    spec.segments[0].during = nullptr;

    auto joined_latency = std::make_shared<uint32_t>(0);
    spec.segments[0].before_run = [joined_latency](Flow& flow) {
        *joined_latency = flow.host().read(address::board_base + 6) & 0xFFFF;
        uint32_t limit = *joined_latency + 55;
        flow.write_register(reg::latency, limit);
        uint32_t got = flow.host().read(reg::latency);
        Log::get().note("floor rule: board 0 LATENCY %u ticks after the epoch, L set to %u", *joined_latency, limit);
        if (got != limit)
            flow.mismatch("LATENCY reads %u after writing %u", got, limit);
        flow.note_check("latency bound set", 1, got != limit ? 1 : 0);
    };

    spec.after = [joined_latency](Flow& flow) {
        uint32_t latency = flow.host().read(address::board_base + 6) & 0xFFFF;
        uint32_t limit = flow.host().read(reg::latency);
        uint32_t late = 0;
        for (int channel = 0; channel < 4; ++channel)
            late += flow.host().read(address::channel_base + 4 * channel + 1);
        Log::get().note("floor rule: board 0 LATENCY %u ticks at the end, L = %u, %u tags of board 0 late", latency,
                        limit, late);
        uint64_t failed = 0;
        if (latency != *joined_latency || limit != latency + 55 || latency < 396 || latency > 416) {
            ++failed;
            flow.mismatch("board 0 LATENCY %u ticks at the end and %u before the run with L = %u, the case needs L "
                          "exactly 55 above a latency between 396 and 416", latency, *joined_latency, limit);
        }
        flow.note_check("floor rule premise", 1, failed);
    };
    return spec;
}

// Time records written into the ring, read from the SDRAM pins as each high word is written
struct RingTimeRecord {
    uint64_t coarse = 0;
    Picoseconds written = 0;
};

void watch_ring_time_records(Flow& flow, const std::shared_ptr<std::vector<RingTimeRecord>>& writes)
{
    constexpr uint32_t ring_start = 131072;
    Sdram& sdram = flow.bench().sdram();
    sdram.on_write = [&sdram, writes](uint32_t address, Picoseconds now) {
        // the low word of a record goes to the even address, before its high word
        if (address < ring_start || (address & 1) == 0)
            return;
        uint32_t high = sdram.word(address);
        if ((high >> 28) != sheave::record_time)
            return;
        uint64_t time = uint64_t(high & 0xFFF) << 32 | sdram.word(address - 1);
        writes->push_back({time >> sheave::fine_bits, now});
    };
}

// With no board joined every channel has the floor as its bound, so the stream bound is at most G - L. G counts 25
// ticks a reference period from the start edge of the last marker of index 0 at the pins, and before the first
// such edge it lies below 0. One period more covers the registers between the count and the pins, and the
// reference is taken 1 ppm faster than the oscillator offset of the bench.
void check_time_records_unjoined(Flow& flow, const std::vector<RingTimeRecord>& writes, Picoseconds epoch)
{
    const auto& edges = flow.bench().epoch_edges();
    double period_ps = 100000.0 / (1.0 + (std::fabs(flow.spec().bench.osc_ppm) + 1.0) * 1e-6);
    int64_t latency = flow.config().latency;
    uint64_t failed = 0;
    uint64_t after_epoch = 0;
    int64_t next_k = 0;
    for (const RingTimeRecord& record : writes) {
        Picoseconds edge = 0;
        bool counted = false;
        for (Picoseconds start : edges)
            if (start <= record.written) {
                edge = start;
                counted = true;
            }
        int64_t k = static_cast<int64_t>(record.coarse / sheave::time_record_ticks);
        if (!counted) {
            ++failed;
            flow.mismatch("time record T_%lld (%llu ticks) written at %.3f us, before any marker of index 0 had started "
                          "at the pins, while G was below 0", static_cast<long long>(k),
                          static_cast<unsigned long long>(record.coarse), to_us(record.written));
            continue;
        }
        int64_t periods = static_cast<int64_t>(static_cast<double>(record.written - edge) / period_ps) + 1;
        int64_t floor = 25 * periods - latency;
        Log::get().note("time record T_%lld written at %.3f us, %.3f us after the marker of index 0, the floor G - L "
                        "at most %lld ticks", static_cast<long long>(k), to_us(record.written),
                        to_us(record.written - edge), static_cast<long long>(floor));
        if (floor < static_cast<int64_t>(record.coarse)) {
            ++failed;
            flow.mismatch("time record T_%lld (%llu ticks) written %.3f us after the marker of index 0, while the "
                          "stream bound was at most %lld ticks", static_cast<long long>(k),
                          static_cast<unsigned long long>(record.coarse), to_us(record.written - edge),
                          static_cast<long long>(floor));
        }
        if (edge >= epoch) {
            ++after_epoch;
            if (k != next_k) {
                ++failed;
                flow.mismatch("time record T_%lld after the epoch where T_%lld was due", static_cast<long long>(k),
                              static_cast<long long>(next_k));
            }
            next_k = k + 1;
        }
    }

    // every record that the floor has passed by more than 10 us must have been written
    Picoseconds now = flow.host().now();
    int64_t reached = 25 * static_cast<int64_t>(static_cast<double>(now - epoch) / 100000.0 * (1.0 - 1e-4)) - latency;
    int64_t due = reached >= 2500 ? (reached - 2500) / sheave::time_record_ticks + 1 : 0;
    Log::get().note("time records: %zu written, %llu since the epoch, %lld due by now", writes.size(),
                    static_cast<unsigned long long>(after_epoch), static_cast<long long>(due));
    if (static_cast<int64_t>(after_epoch) < due) {
        ++failed;
        flow.mismatch("%llu time records written since the epoch, %lld due", static_cast<unsigned long long>(after_epoch),
                      static_cast<long long>(due));
    }
    flow.note_check("time records behind the bound", writes.size() + 1, failed);
}

// Power-up with no board plugged, then an epoch 20 us after the SDRAM is ready, while stopped. No board ever joins,
// so the stream bound is the floor, and each time record must wait until G - L has reached it.
Case time_record_bound_case()
{
    Case spec;
    spec.name = "time_record_bound";
    spec.title = "no board plugged, epoch 20 us after the SDRAM is ready, no time record ahead of the stream bound";
    spec.bench = drifting_bench();
    for (BoardSetup& board : spec.bench.boards)
        board.plugged = false;
    spec.limit_us = 10000;

    auto writes = std::make_shared<std::vector<RingTimeRecord>>();
    auto epoch = std::make_shared<Picoseconds>(0);
    spec.power_up = [writes, epoch](Flow& flow) {
        watch_ring_time_records(flow, writes);
        flow.host().wait_status(status::sdram_ready, status::sdram_ready, 3000, "SDRAM initialization");
        flow.host().wait_ns(20000);
        Log::get().note("host: epoch requested 20 us after the SDRAM became ready");
        Picoseconds asked = flow.host().now();
        flow.host().write_ok(address::control, control::epoch);
        flow.host().wait_status(status::epoch_done, status::epoch_done, 200, "epoch");
        for (Picoseconds edge : flow.bench().epoch_edges())
            if (edge > asked && *epoch == 0)
                *epoch = edge;
        if (*epoch == 0)
            flow.host().fail("no marker of index 0 at the pins after the epoch request");
        Log::get().note("host: epoch edge at %.3f us", to_us(*epoch));
    };
    spec.after = [writes, epoch](Flow& flow) { check_time_records_unjoined(flow, *writes, *epoch); };
    return spec;
}

// BIN_SHIFT written above 12 while stopped, read back after each write, and the last value left for the traffic
Case bin_shift_above_case()
{
    Case spec = short_case();
    spec.name = "bin_shift_above";
    spec.title = "BIN_SHIFT written as 16, 17, 100 and 0x100 reads 12, and the histograms are binned with k = 12";
    spec.ci = false;
    spec.read_histograms = {0, 1, 24, 36};
    for (auto& entry : spec.registers)
        if (entry.first == reg::bin_shift)
            entry.second = 12;
    spec.setup = [](Flow& flow) {
        uint64_t failed = 0;
        for (uint32_t value : {16u, 17u, 100u, 0x100u}) {
            flow.host().write_ok(reg::bin_shift, value);
            uint32_t stored = flow.host().read(reg::bin_shift);
            Log::get().note("host: BIN_SHIFT written as %u reads %u", value, stored);
            if (stored != 12) {
                ++failed;
                flow.mismatch("BIN_SHIFT written as %u reads %u, expected 12", value, stored);
            }
        }
        flow.note_check("BIN_SHIFT above 12", 4, failed);
    };
    return spec;
}

// N-fold slots 0 and 1 on channels 0 and 4 at 14 Mtag/s each, every window 0. WINDOW[0] becomes 65535 in the
// packet right before the run, which is set while the boards send, so the first tags counted reach the N-fold
// unit right after both writes. Every tag of the run is grouped with the new window.
Case window_at_run_case()
{
    Case spec;
    spec.name = "window_at_run";
    spec.title = "WINDOW[0] written in the packet before the run, amid 28 Mtag/s on two slots, label 3 from the start";
    spec.bench = drifting_bench();
    spec.limit_us = 20000;
    const int slots[8] = {0, 4, 0, 0, 0, 0, 0, 0};
    nfold_slots(spec, slots, 0x03, 0);
    for (int word = 0; word < 8; ++word)
        add(spec, reg::label_enable + word, 0xFFFFFFFF);

    // The copy may lag a write by up to 140 core cycles, so each segment meets its rebuild at another phase.
    for (int index = 0; index < 4; ++index) {
        Segment segment;
        segment.hits = hits(505 + index, 8, 40);
        segment.run_after_us = 12;
        segment.hits.singles.push_back({0, 14e6});
        segment.hits.singles.push_back({4, 14e6});
        segment.registers = {{reg::window + 0, 0}};
        segment.registers_at_run = {{reg::window + 0, 65535}};
        segment.run_in_traffic = true;
        segment.clear_counters = true;
        spec.segments.push_back(segment);
    }

    // The case tests the rule only if the new window groups tags of both slots. With a window of 0 only tags at
    // one time form such a group, which gives a handful in the four segments, against about 1,300 with 65535.
    spec.after = [](Flow& flow) {
        uint64_t grouped = flow.prediction().label[3];
        Log::get().note("window at run: %llu groups of label 3 predicted", static_cast<unsigned long long>(grouped));
        if (grouped < 100)
            flow.mismatch("%llu groups of label 3 predicted, fewer than 100, so the window is not tested",
                          static_cast<unsigned long long>(grouped));
        flow.note_check("groups of both slots", 1, grouped < 100 ? 1 : 0);
    };
    return spec;
}

// Wait until one whole marker of index 0 has left the pins after SINCE and every board has joined again. With either
// order of reset and request there is one epoch, at the latest the marker that ends the 2,048-period lead-in, so the
// watch lasts the lead-in, the 16 quiet periods, the 18 of the marker and the 20 us of a rejoin.
void check_one_epoch(Flow& flow, Picoseconds since, const char* what)
{
    Picoseconds until = since + from_ns((2048 + 16 + 18 + 2) * 100.0 + 20000);
    Picoseconds joined = 0;
    while (flow.host().now() < until) {
        uint32_t status = flow.host().read(address::status);
        if ((status & 0xF00) == 0xF00 && joined == 0)
            joined = flow.host().now();
        flow.host().wait_ns(2000);
    }
    std::vector<Picoseconds> markers;
    for (Picoseconds edge : flow.bench().epoch_edges())
        if (edge > since)
            markers.push_back(edge);
    uint64_t failed = 0;
    if (markers.size() != 1) {
        ++failed;
        flow.mismatch("%zu markers of index 0 at the pins in the %.1f us %s, expected one", markers.size(),
                      to_us(until - since), what);
    }
    if (joined == 0 || markers.empty() || joined > markers.front() + from_ns(1800 + 20000)) {
        ++failed;
        flow.mismatch("boards joined %s: %s, STATUS %08x, led %x", what,
                      joined == 0 ? "not every board in the watch" : "later than 20 us after the marker",
                      flow.host().read(address::status), flow.bench().pins().led & 0xF);
    }
    if (markers.empty())
        Log::get().note("epoch %s: no marker of index 0 at the pins, boards %s", what,
                        joined ? "joined" : "not joined");
    else
        Log::get().note("epoch %s: marker of index 0 at %.3f us, %.2f us after the start of the watch, boards joined "
                        "%.2f us after it", what, to_us(markers.front()), to_us(markers.front() - since),
                        joined ? to_us(joined - markers.front()) : -1.0);
    flow.note_check("one epoch and a rejoin", 2, failed);
}

// An epoch requested right after a reset of the reference domain, while the outputs are still dark
Case reference_reset_epoch_case()
{
    Case spec = short_case();
    spec.name = "reset_reference_epoch";
    // boards that lock within 1 us of a restarted reference can take a marker sent right after the quiet periods
    for (BoardSetup& board : spec.bench.boards)
        board.lock_time_ns = 1000;
    spec.title = "DOMAIN_RESET of the reference domain and an epoch request after its response, one whole marker";
    spec.ci = false;
    spec.read_histograms = {0};
    spec.setup = [](Flow& flow) {
        flow.host().wait_status(0xF00, 0xF00, 300, "boards joined before the reference reset");
        Log::get().note("host: DOMAIN_RESET of the reference domain, then the epoch request after its response");
        size_t starts = flow.bench().reference_starts().size();
        Picoseconds asked = flow.host().now();
        flow.host().write_ok(address::domain_reset, 1u << 5);
        Picoseconds answered = flow.host().now();
        flow.host().write_ok(address::control, control::epoch);
        Picoseconds epoch_answered = flow.host().now();
        check_one_epoch(flow, asked, "after the reference reset");

        // the outputs start again after the reset and the 16 quiet periods
        const auto& restarts = flow.bench().reference_starts();
        if (restarts.size() > starts)
            Log::get().note("reference reset: written at %.3f us, answered %.3f us later, epoch request answered %.3f us "
                            "after the write, reference back at %.3f us after the write", to_us(asked),
                            to_us(answered - asked), to_us(epoch_answered - asked), to_us(restarts[starts] - asked));
        else
            flow.mismatch("the reference did not start again after its reset");
    };
    return spec;
}

// An epoch requested as soon as the reference domain leaves its power-up reset, in the 16 quiet periods that
// follow it. The host watches the domain's reset synchronizer to time the request.
Case power_up_epoch_case()
{
    Case spec = short_case();
    spec.name = "power_up_epoch";
    // boards that lock within 1 us of a restarted reference can take a marker sent right after the quiet periods
    for (BoardSetup& board : spec.bench.boards)
        board.lock_time_ns = 1000;
    spec.title = "epoch requested in the quiet periods after power-up, one whole marker and every board joining";
    spec.ci = false;
    spec.read_histograms = {0};
    spec.power_up = [](Flow& flow) {
        Probe reset;
        if (!find_probe("ref_reset", "rst", reset)) {
            flow.mismatch("no probe of the reference domain reset, the request cannot be timed");
            flow.note_check("epoch in the quiet periods", 1, 1);
            return;
        }
        // wait for the power-up reset to assert and release
        Picoseconds give_up = flow.host().now() + 500 * ps_per_us;
        while (!(reset.read() & 1) && flow.host().now() < give_up)
            flow.host().wait_ns(10);
        Picoseconds asserted = flow.host().now();
        while ((reset.read() & 1) && flow.host().now() < give_up)
            flow.host().wait_ns(10);
        Picoseconds released = flow.host().now();
        Log::get().note("host: reference domain reset from %.3f us to %.3f us, epoch requested", to_us(asserted),
                        to_us(released));

        // the core may not report stopped yet, so a refused request is sent again
        uint32_t result = 2;
        Picoseconds answered = 0;
        for (int attempt = 0; attempt < 50 && result == 2; ++attempt) {
            flow.host().post_write(address::control, control::epoch);
            std::vector<Response> answers = flow.host().collect(100);
            result = answers.empty() ? 99 : answers.front().status;
            answered = answers.empty() ? 0 : answers.front().time;
        }
        uint64_t failed = 0;
        const auto& restarts = flow.bench().reference_starts();
        Picoseconds dark_end = 0;
        for (int wait = 0; wait < 100 && restarts.empty(); ++wait)
            flow.host().wait_ns(100);
        if (!restarts.empty())
            dark_end = restarts.front();
        Log::get().note("host: epoch request answered with status %u at %.3f us, the reference started at %.3f us",
                        result, to_us(answered), to_us(dark_end));

        // the request must reach the reference domain, three of its periods after the answer, before the outputs start
        if (result != 0 || dark_end == 0 || released >= give_up || answered + from_ns(300) > dark_end) {
            ++failed;
            flow.mismatch("the epoch request was answered with status %u at %.3f us, not 0.3 us before the reference "
                          "started at %.3f us, so it does not fall in the quiet periods", result, to_us(answered),
                          to_us(dark_end));
        }
        flow.note_check("epoch in the quiet periods", 1, failed);
        check_one_epoch(flow, released, "after power-up");
    };
    return spec;
}

// Link clock stops and the board rejoins, and channel delays at the latency margin

uint32_t channel_counts(Flow& flow, int board, int offset)
{
    uint32_t sum = 0;
    for (int channel = 4 * board; channel < 4 * board + 4; ++channel)
        sum += flow.host().read(address::channel_base + 4 * channel + offset);
    return sum;
}

// A board whose forwarded clock and lanes stop for length_us from start_us after the epoch
struct ClockStop {
    int board = 0;
    double start_us = 25;
    double length_us = 5;
    uint64_t seed = 1;
};

// A join needs a judged clock-rate window with a good count. The death comes within 1.2 us of the stop. Its
// link restart takes 0.22 us and can hold two windows, which are not judged, nor are the two after them, so the
// next judged window ends within 0.22 + 4 x 3.2 us of the death. A window with a good count is judged within
// two windows (6.4 us) of the clock's return. The board sends no tag from the flush margin before the stop until
// the later of these bounds, with 0.5 us for the crossing, so that every tag it sends must be accepted.
double rejoin_bound_us(const ClockStop& stop)
{
    return std::max(stop.start_us + 1.2 + 0.22 + 4 * 3.2, stop.start_us + stop.length_us + 6.4) + 0.5;
}

constexpr double rejoin_tags_us = 25;

// Stop the board's link, then check that every tag it sent was accepted and that the gap log holds one death
// and one join since the stop
void stop_and_rejoin(Flow& flow, const ClockStop& stop)
{
    Board& board = flow.bench().board(stop.board);
    Scheduler& scheduler = flow.bench().scheduler();
    int number = stop.board;
    scheduler.at(flow.after_epoch(stop.start_us), [&board, number] {
        Log::get().note("board %d: forwarded clock and lanes stop", number);
        board.set_mode(Board::Mode::silent);
    });
    scheduler.at(flow.after_epoch(stop.start_us + stop.length_us), [&board, number] {
        Log::get().note("board %d: forwarded clock and lanes run again, locked with a valid count", number);
        board.set_mode(Board::Mode::normal);
    });

    // keep the counts and the newest gap log entry from before the stop
    uint32_t tags_before = channel_counts(flow, number, 0);
    size_t sent_before = board.sent().size();
    std::vector<uint32_t> log_before = flow.host().read(address::gap_log, 2);

    // count the accepted tags once the last one has passed
    flow.wait_after_epoch(rejoin_bound_us(stop) + rejoin_tags_us + 5);
    size_t sent = board.sent().size() - sent_before;
    uint32_t accepted = channel_counts(flow, number, 0) - tags_before;
    Log::get().note("board %d: %zu tags sent in the segment, CHANNEL TAGS rose by %u", number, sent, accepted);
    uint64_t failed = 0;
    if (accepted != sent || sent == 0) {
        ++failed;
        flow.mismatch("board %d: %u of %zu tags accepted around a link stop of %.1f us", number, accepted, sent,
                      stop.length_us);
    }
    flow.note_check("tags of a rejoined board", 1, failed);

    // find the gap log entries of the board since the stop, oldest first
    std::vector<uint32_t> log = flow.host().read(address::gap_log, 32);
    int newer = 16;
    for (int entry = 0; entry < 16; ++entry)
        if ((log_before[0] >> 31) && log[2 * entry] == log_before[0] && log[2 * entry + 1] == log_before[1]) {
            newer = entry;
            break;
        }
    std::vector<std::pair<int, unsigned>> events;
    std::vector<double> times;
    for (int entry = newer - 1; entry >= 0; --entry) {
        uint32_t first = log[2 * entry];
        uint32_t second = log[2 * entry + 1];
        if (!(first >> 31) || static_cast<int>((first >> 16) & 3) != number)
            continue;
        double time_us = static_cast<double>((first & 0xFFFF) << 16 | (second & 0xFFFF)) * tick_ns / 1000;
        events.push_back({static_cast<int>((first >> 24) & 1), (second >> 16) & 0x3F});
        times.push_back(time_us);
        Log::get().note("gap log: board %d %s, cause %02x, at %.2f us", number, events.back().first ? "joined" : "dead",
                        events.back().second, time_us);
    }

    // expect one death by silence, sync or clock rate and one join
    failed = 0;
    bool one_each = events.size() == 2 && events[0].first == 0 && events[0].second != 0 &&
                    (events[0].second & ~0x13u) == 0 && events[1].first == 1;
    if (!one_each) {
        ++failed;
        for (size_t i = 1; i < events.size(); ++i)
            if (events[i].first == 0 && events[i - 1].first == 1)
                flow.mismatch("gap log: board %d dead again with cause %02x at %.2f us, %.2f us after its join",
                              number, events[i].second, times[i], times[i] - times[i - 1]);
        flow.mismatch("gap log: board %d has %zu events since its link stopped, expected one death and one join",
                      number, events.size());
    }
    flow.note_check("one death and one join", 1, failed);
}

Segment clock_stop_segment(const ClockStop& stop)
{
    double end_us = stop.start_us + stop.length_us;
    double resume_us = rejoin_bound_us(stop);
    Segment segment;
    segment.hits = hits(stop.seed, 12, resume_us + rejoin_tags_us + 2);
    nonlinear_codes(segment.hits, stop.seed);
    for (int channel = 0; channel < 16; ++channel)
        if (channel / 4 != stop.board)
            segment.hits.singles.push_back({channel, 1.5e6});
    segment.hits.pairs.push_back({4 * ((stop.board + 1) % 4), 4 * ((stop.board + 2) % 4) + 1, 1e6, 20, 0.4});

    // send the stopped board's tags up to the flush margin before the stop and from the rejoin bound on
    std::mt19937_64 random(stop.seed);
    for (int channel = 4 * stop.board; channel < 4 * stop.board + 4; ++channel) {
        poisson_tags(segment, random, channel, 3e6, 12, stop.start_us - 3);
        poisson_tags(segment, random, channel, 3e6, resume_us, resume_us + rejoin_tags_us);
    }

    ExpectedGap death;
    death.board = stop.board;
    death.kind = 0;
    death.causes = 0x13;
    death.from_us = stop.start_us;
    death.to_us = stop.start_us + 10;
    segment.gaps.push_back(death);
    ExpectedGap join;
    join.board = stop.board;
    join.kind = 1;
    join.from_us = end_us;
    join.to_us = resume_us;
    segment.gaps.push_back(join);
    segment.during = [stop](Flow& flow) { stop_and_rejoin(flow, stop); };
    return segment;
}

// Each board in turn stops its link, for 4 and 6.5 us, then for 9 and 11 us at four phases a quarter of a
// clock-rate window apart
Case clock_stop_case()
{
    Case spec;
    spec.name = "clock_stop_rejoin";
    spec.title = "link clocks stopped for 4 to 11 us, one death and one join each, no tag lost after the join";
    spec.bench = drifting_bench();
    spec.limit_us = 30000;
    add(spec, reg::bin_shift, 10);
    add(spec, reg::raw_mask, 0x1111);
    add(spec, reg::key + 0, make_key(4, 0, 0, 0));
    add(spec, reg::key + 1, make_key(1, 6, 1, 1));
    add(spec, reg::key + 2, make_key(8, 13, 0, 1));
    add(spec, reg::key + 3, make_key(12, 5, 1, 0));

    std::vector<std::pair<double, double>> stops = {{4, 25}, {6.5, 25}};
    for (double length : {9.0, 11.0})
        for (int phase = 0; phase < 4; ++phase)
            stops.push_back({length, 25 + 0.8 * phase});
    for (size_t index = 0; index < stops.size(); ++index) {
        ClockStop stop;
        stop.board = static_cast<int>(index % 4);
        stop.length_us = stops[index].first;
        stop.start_us = stops[index].second;
        stop.seed = 3101 + index;
        spec.segments.push_back(clock_stop_segment(stop));
    }
    return spec;
}

// Board 2 at L 55 ticks above its latency, with channels 8 and 9 at the most negative DELAY and channels 10 and
// 11 at the most positive one. It sends the tag of one channel every 82.5 ns, each channel's tags 330 ns apart,
// so no tag waits in its queue.
Case floor_delay_case()
{
    Case spec;
    spec.name = "floor_delay";
    spec.title = "board 2 with L 55 ticks above its latency and DELAY -2^19 and 2^19 - 1, no tag late";
    spec.bench = drifting_bench();
    spec.limit_us = 30000;
    const int board = 2;
    const int32_t delays[4] = {-(1 << 19), -(1 << 19), (1 << 19) - 1, (1 << 19) - 1};

    // The board sends each tag as its count reaches the tag's own, so a tag frame lags G exactly as an idle frame.
    spec.bench.boards[board].cable_ns = 1200;
    spec.bench.boards[board].pipeline_ticks = 0;
    add(spec, reg::bin_shift, 10);
    add(spec, reg::raw_mask, 0xFFFF);
    add(spec, reg::key + 0, make_key(8, 1, 0, 0));
    add(spec, reg::key + 1, make_key(5, 10, 1, 0));
    add(spec, reg::key + 2, make_key(11, 9, 1, 1));
    for (int index = 0; index < 4; ++index)
        add(spec, reg::delay + 4 * board + index, delay_value(delays[index]));

    const double start_us = 12;
    const uint64_t tags = 242;
    Segment segment;
    segment.hits = hits(5519, start_us, start_us + 22);
    nonlinear_codes(segment.hits, 5519);
    for (int channel = 0; channel < 16; ++channel)
        if (channel / 4 != board)
            segment.hits.singles.push_back({channel, 1.5e6 + 1e6 * (channel % 4)});
    std::mt19937_64 random(5519);
    uint64_t first = static_cast<uint64_t>(start_us * 1000 / tick_ns);
    for (uint64_t index = 0; index < tags; ++index)
        segment.custom[board].push_back({first + index * 165 / 8, static_cast<uint8_t>(random()),
                                         static_cast<uint8_t>(index % 4), static_cast<uint8_t>(random() & 1)});

    // count the late and accepted tags of each channel of the board
    segment.during = [board, start_us, delays](Flow& flow) {
        uint32_t limit = flow.host().read(reg::latency);
        uint32_t latency = flow.host().read(address::board_base + 8 * board + 6) & 0xFFFF;
        Log::get().note("floor delay: board %d LATENCY %u ticks after the epoch, L = %u", board, latency, limit);
        uint64_t failed = 0;
        if (latency + 55 > limit || latency + 58 < limit) {
            ++failed;
            flow.mismatch("board %d LATENCY %u ticks after the epoch with L = %u, the case needs L 55 to 58 ticks "
                          "above it", board, latency, limit);
        }
        flow.note_check("floor delay premise", 1, failed);

        auto sent_by_channel = [&flow, board] {
            std::array<size_t, 4> sent{};
            for (const SentTag& tag : flow.bench().board(board).sent())
                ++sent[tag.tag.channel];
            return sent;
        };
        std::array<size_t, 4> sent_before = sent_by_channel();
        flow.wait_after_epoch(start_us + 30);
        std::array<size_t, 4> sent_after = sent_by_channel();
        failed = 0;
        for (int index = 0; index < 4; ++index) {
            int channel = 4 * board + index;
            size_t count = sent_after[index] - sent_before[index];
            uint32_t accepted = flow.host().read(address::channel_base + 4 * channel);
            uint32_t late = flow.host().read(address::channel_base + 4 * channel + 1);
            Log::get().note("floor delay: channel %d with DELAY %d, %zu tags sent, CHANNEL TAGS %u, LATE %u", channel,
                            delays[index], count, accepted, late);
            if (late != 0 || accepted != count || count == 0) {
                ++failed;
                flow.mismatch("channel %d with DELAY %d: %u of %zu tags late, %u accepted, L %u ticks above the "
                              "board's latency", channel, delays[index], late, count, accepted, limit - latency);
            }
        }
        flow.note_check("no late tag at the latency margin", 4, failed);
    };
    spec.segments.push_back(segment);

    // set L 55 ticks above the latency of the board's join before the epoch
    spec.setup = [board](Flow& flow) {
        flow.host().wait_status(0xF00, 0xF00, 300, "every board joined before the epoch");
        std::array<uint32_t, 4> latency{};
        for (int index = 0; index < 4; ++index)
            latency[index] = flow.host().read(address::board_base + 8 * index + 6) & 0xFFFF;
        uint32_t limit = latency[board] + 55;
        flow.host().write_ok(reg::latency, limit);
        uint32_t got = flow.host().read(reg::latency);
        Log::get().note("floor delay: BOARD LATENCY %u %u %u %u ticks before the epoch, L set to %u", latency[0],
                        latency[1], latency[2], latency[3], limit);
        uint64_t failed = 0;
        if (got != limit) {
            ++failed;
            flow.mismatch("LATENCY reads %u after writing %u", got, limit);
        }
        if (latency[board] < 209 || latency[board] > 409) {
            ++failed;
            flow.mismatch("board %d LATENCY %u ticks, the case needs 209 to 409", board, latency[board]);
        }
        for (int index = 0; index < 4; ++index)
            if (index != board && latency[index] + 200 > latency[board]) {
                ++failed;
                flow.mismatch("board %d LATENCY %u ticks, the case needs it 200 below board %d", index, latency[index],
                              board);
            }
        flow.note_check("latency bound set", 5, failed);
    };

    // the model keeps every tag of a board within the contract, and no tag of the board waited behind another
    spec.after = [board](Flow& flow) {
        uint64_t late = 0;
        for (int channel = 4 * board; channel < 4 * board + 4; ++channel)
            late += flow.prediction().counters.channel_late[channel];
        size_t queue = flow.bench().board(board).queue_high_water();
        Log::get().note("floor delay: the model expects %llu late tags on board %d, its queue high-water %zu",
                        static_cast<unsigned long long>(late), board, queue);
        uint64_t failed = 0;
        if (late != 0 || queue > 1) {
            ++failed;
            flow.mismatch("the model expects %llu late tags on board %d and its queue held %zu tags, the case needs "
                          "none late and at most one due", static_cast<unsigned long long>(late), board, queue);
        }
        flow.note_check("floor delay model", 1, failed);
    };
    return spec;
}

// What a segment notes right before its run, to judge the tags sent from the run on
struct RunEdge {
    std::array<size_t, 4> first_sent{};
    std::array<uint32_t, 16> late_before{};
};

// read every channel counter at once, the unmapped words between them answered as zeros with status 3
std::array<uint32_t, 16> read_late(Flow& flow)
{
    uint32_t status = 0;
    std::vector<uint32_t> words = flow.host().read(address::channel_base, 64, &status);
    if ((status != 0 && status != 3) || words.size() != 64)
        flow.host().fail("READ of the channel counters returned status %u and %zu words", status, words.size());
    std::array<uint32_t, 16> late{};
    for (int channel = 0; channel < 16; ++channel)
        late[channel] = words.at(4 * channel + 1);
    return late;
}

void note_before_run(Flow& flow, RunEdge& edge)
{
    for (int board = 0; board < 4; ++board)
        edge.first_sent[board] = flow.bench().board(board).sent().size();
    edge.late_before = read_late(flow);
}

// Every tag of the segment must leave its board after the run's response, the first tag of CHANNEL within
// FIRST_US of it, and no channel may count a tag late.
void check_run_edge(Flow& flow, const RunEdge& edge, int channel, double first_us, const char* what)
{
    Picoseconds answered = flow.run_answered();
    uint64_t failed = 0;

    // find tags sent before the run's response
    size_t early = 0;
    for (int board = 0; board < 4; ++board) {
        const auto& sent = flow.bench().board(board).sent();
        for (size_t i = edge.first_sent[board]; i < sent.size(); ++i)
            if (sent[i].time < answered)
                ++early;
    }
    if (early > 0) {
        ++failed;
        flow.mismatch("%s: %zu tags sent before the run's response", what, early);
    }

    // list the send times of the channel's tags from the response on
    int board = channel / 4;
    const auto& sent = flow.bench().board(board).sent();
    std::string offsets;
    bool seen = false;
    double first = 0;
    for (size_t i = edge.first_sent[board]; i < sent.size(); ++i) {
        if (sent[i].tag.channel != channel % 4)
            continue;
        double offset = static_cast<double>(static_cast<int64_t>(sent[i].time - answered)) / ps_per_us;
        if (!seen)
            first = offset;
        seen = true;
        char text[16];
        std::snprintf(text, sizeof text, " %.2f", offset);
        offsets += text;
    }
    Log::get().note("%s: channel %d sent tags at%s us after the run's response", what, channel, offsets.c_str());
    if (!seen || first < 0 || first > first_us) {
        ++failed;
        flow.mismatch("%s: the first tag of channel %d sent %.2f us from the run's response, the case needs 0 to "
                      "%.2f us", what, channel, first, first_us);
    }
    flow.note_check("tags sent from the run's response", 2, failed);

    // compare CHANNEL LATE with its value before the run
    std::array<uint32_t, 16> late = read_late(flow);
    failed = 0;
    for (int index = 0; index < 16; ++index) {
        uint32_t added = late[index] - edge.late_before[index];
        if (added != 0) {
            ++failed;
            flow.mismatch("%s: CHANNEL[%d] LATE rose by %u in the segment", what, index, added);
        }
    }
    Log::get().note("%s: CHANNEL[%d] LATE rose by %u, the sum over all channels by %u", what, channel,
                    late[channel] - edge.late_before[channel], [&] {
                        uint32_t sum = 0;
                        for (int index = 0; index < 16; ++index)
                            sum += late[index] - edge.late_before[index];
                        return sum;
                    }());
    flow.note_check("no late tag from the run on", 16, failed);
}

// The model drops no tag as late, so a late tag of the device shows in the counters as well
void check_model_on_time(Flow& flow)
{
    uint64_t late = 0;
    for (int channel = 0; channel < 16; ++channel)
        late += flow.prediction().counters.channel_late[channel];
    if (late != 0)
        flow.mismatch("the model expects %llu late tags, the case needs none", static_cast<unsigned long long>(late));
    flow.note_check("no late tag in the model", 1, late != 0 ? 1 : 0);
}

// Time from the epoch at which the run is posted, and the time that its response takes
constexpr double run_post_us = 20;
constexpr double run_answer_us = 0.5;

// Board 2 on a 1.2 us reference cable with L 55 ticks above its latency. A calibration restart is posted right
// before the run, and from the run's response on one channel of board 2 sends a tag every 330 ns, each within a
// frame of its detection, while boards 0, 1 and 3 send 3 Mtag/s a channel. Each segment uses another channel of
// board 2 and starts its tags a quarter of their spacing later. Every tag carries basis 0, so one key takes every
// pair of that channel with its partner.
Case cal_restart_run_case()
{
    Case spec;
    spec.name = "cal_restart_run";
    spec.title = "calibration restart in the packet before the run, board 2 at L 55 ticks above its latency";
    spec.bench = drifting_bench();
    spec.limit_us = 20000;
    const int board = 2;
    spec.bench.boards[board].cable_ns = 1200;
    spec.bench.boards[board].pipeline_ticks = 0;
    add(spec, reg::bin_shift, 10);
    add(spec, reg::raw_mask, 0xFFFF);
    add(spec, reg::key + 0, make_key(8, 1, 0, 0));
    add(spec, reg::key + 1, make_key(5, 9, 0, 0));
    add(spec, reg::key + 2, make_key(10, 14, 0, 0));
    add(spec, reg::key + 3, make_key(15, 11, 0, 0));

    const double start_us = run_post_us + run_answer_us + 0.05;
    const double length_us = 4;
    const double lag_ticks = spec.bench.boards[board].cable_ns / tick_ns;
    for (int index = 0; index < 4; ++index) {
        int channel = 4 * board + index;
        Segment segment;
        segment.hits = hits(6601 + index, start_us, start_us + length_us);
        nonlinear_codes(segment.hits, 6601 + index);
        segment.hits.basis_one_probability = 0;
        for (int other = 0; other < 16; ++other)
            if (other / 4 != board)
                segment.hits.singles.push_back({other, 3e6});

        // place the tags by the board's count, which lags G by the cable
        std::mt19937_64 random(6601 + index);
        double first_ticks = (start_us + 0.0825 * index) * 1000 / tick_ns - lag_ticks;
        for (uint64_t tag = 0; tag * 330 < length_us * 1000; ++tag)
            segment.custom[board].push_back({static_cast<uint64_t>(first_ticks) + tag * 165 / 2,
                                             static_cast<uint8_t>(random()), static_cast<uint8_t>(index), 0});
        segment.run_after_us = run_post_us;
        segment.run_lead_us = -(lag_ticks * tick_ns / 1000 + 0.1);
        segment.registers_at_run = {{address::control, control::restart_calibration | control::stream_enable}};

        // set L 55 ticks above the latency of board 2 after the epoch
        auto edge = std::make_shared<RunEdge>();
        segment.before_run = [edge, board](Flow& flow) {
            std::array<uint32_t, 4> latency{};
            for (int other = 0; other < 4; ++other)
                latency[other] = flow.host().read(address::board_base + 8 * other + 6) & 0xFFFF;
            uint32_t limit = latency[board] + 55;
            flow.write_register(reg::latency, limit);
            flow.host().write_ok(address::control, control::stream_enable);
            Log::get().note("calibration restart: BOARD LATENCY %u %u %u %u ticks, L set to %u", latency[0],
                            latency[1], latency[2], latency[3], limit);
            uint64_t failed = 0;
            if (latency[board] < 266 || latency[board] > 410) {
                ++failed;
                flow.mismatch("board %d LATENCY %u ticks, the case needs 266 to 410", board, latency[board]);
            }
            for (int other = 0; other < 4; ++other)
                if (other != board && latency[other] > 30) {
                    ++failed;
                    flow.mismatch("board %d LATENCY %u ticks, the case needs at most 30", other, latency[other]);
                }
            flow.note_check("latency premise", 4, failed);
            note_before_run(flow, *edge);
        };
        segment.during = [edge, channel, start_us, length_us](Flow& flow) {
            flow.wait_after_epoch(start_us + length_us + 4);
            check_run_edge(flow, *edge, channel, 0.45, "calibration restart");
        };
        spec.segments.push_back(segment);
    }

    // no tag of board 2 waited behind another
    spec.after = [board](Flow& flow) {
        check_model_on_time(flow);
        size_t queue = flow.bench().board(board).queue_high_water();
        if (queue > 1)
            flow.mismatch("board %d held %zu tags due at once, the case needs at most one", board, queue);
        flow.note_check("board queue", 1, queue > 1 ? 1 : 0);
    };
    return spec;
}

// Every DELAY at 2^19 - 1 LSB with 5 us without tags after the joins, then DELAY[c] = -2^19 in the packet right
// before the run. From the run's response on, channel c sends a tag every 125 ns and every other channel 3 Mtag/s.
// Each segment lowers the delay of a channel of another board and restores it before its epoch.
Case delay_lowered_run_case()
{
    Case spec;
    spec.name = "delay_lowered_run";
    spec.title = "DELAY of one channel lowered from 2^19 - 1 to -2^19 in the packet before the run";
    spec.bench = drifting_bench();
    spec.limit_us = 20000;
    add(spec, reg::latency, 500);
    add(spec, reg::bin_shift, 10);
    add(spec, reg::raw_mask, 0xFFFF);
    for (int channel = 0; channel < 16; ++channel)
        add(spec, reg::delay + channel, delay_value((1 << 19) - 1));
    add(spec, reg::key + 0, make_key(1, 4, 0, 0));
    add(spec, reg::key + 1, make_key(3, 6, 1, 0));
    add(spec, reg::key + 2, make_key(11, 9, 0, 1));
    add(spec, reg::key + 3, make_key(12, 2, 1, 1));

    const double start_us = run_post_us + run_answer_us + 0.02;
    const double length_us = 2;
    const int lowered[4] = {1, 6, 11, 12};
    for (int index = 0; index < 4; ++index) {
        int channel = lowered[index];
        Segment segment;
        segment.hits = hits(7701 + index, start_us, start_us + length_us);
        for (int other = 0; other < 16; ++other)
            if (other != channel)
                segment.hits.singles.push_back({other, 3e6});

        // send a tag of the lowered channel every 125 ns from the start of the traffic
        std::mt19937_64 random(7701 + index);
        uint64_t first = static_cast<uint64_t>(start_us * 1000 / tick_ns);
        for (uint64_t tag = 0; tag * 125 < length_us * 1000; ++tag)
            segment.custom[channel / 4].push_back({first + tag * 125 / 4, static_cast<uint8_t>(random()),
                                                   static_cast<uint8_t>(channel % 4),
                                                   static_cast<uint8_t>(random() & 1)});
        if (index > 0)
            segment.registers = {{reg::delay + lowered[index - 1], delay_value((1 << 19) - 1)}};
        segment.run_after_us = run_post_us;
        segment.run_lead_us = 0;
        segment.registers_at_run = {{reg::delay + channel, delay_value(-(1 << 19))}};

        auto edge = std::make_shared<RunEdge>();
        segment.before_run = [edge](Flow& flow) {
            std::array<uint32_t, 4> latency{};
            uint64_t failed = 0;
            for (int board = 0; board < 4; ++board) {
                latency[board] = flow.host().read(address::board_base + 8 * board + 6) & 0xFFFF;
                if (latency[board] > 30) {
                    ++failed;
                    flow.mismatch("board %d LATENCY %u ticks, the case needs at most 30", board, latency[board]);
                }
            }
            flow.host().write_ok(address::control, control::stream_enable);
            Log::get().note("delay lowered: BOARD LATENCY %u %u %u %u ticks, no tag for 5 us", latency[0], latency[1],
                            latency[2], latency[3]);
            flow.host().wait_ns(5000);
            if (flow.host().now() > flow.after_epoch(run_post_us)) {
                ++failed;
                flow.mismatch("the 5 us without tags ended %.2f us after the epoch, after the planned run",
                              flow.g_us(flow.host().now()));
            }
            flow.note_check("premise before the run", 5, failed);
            note_before_run(flow, *edge);
        };
        segment.during = [edge, channel, start_us, length_us](Flow& flow) {
            flow.wait_after_epoch(start_us + length_us + 4);
            check_run_edge(flow, *edge, channel, 0.45, "delay lowered");
        };
        spec.segments.push_back(segment);
    }
    spec.after = [](Flow& flow) { check_model_on_time(flow); };
    return spec;
}

// Epoch requested again soon after the first one is done

// Board registers and joined boards as the host reads them around an epoch
struct BoardState {
    std::array<int, 4> latency{};
    std::array<uint32_t, 4> deaths{};
    std::array<uint32_t, 4> cause{};
    uint32_t joined = 0;
};

BoardState read_boards(Flow& flow)
{
    BoardState state;
    std::vector<uint32_t> words = flow.host().read(address::board_base, 32);
    for (int board = 0; board < 4; ++board) {
        state.deaths[board] = words[8 * board + 4];
        state.cause[board] = words[8 * board + 5];
        state.latency[board] = static_cast<int16_t>(words[8 * board + 6]);
    }
    state.joined = (flow.host().read(address::status) >> 8) & 0xF;
    return state;
}

void note_boards(const char* when, const BoardState& state)
{
    Log::get().note("%s: BOARD LATENCY %d %d %d %d ticks, DEATHS %u %u %u %u, CAUSE %02x %02x %02x %02x, joined %x",
                    when, state.latency[0], state.latency[1], state.latency[2], state.latency[3], state.deaths[0],
                    state.deaths[1], state.deaths[2], state.deaths[3], state.cause[0], state.cause[1], state.cause[2],
                    state.cause[3], state.joined);
}

// An idle board lags G by its reference cable and the way of a frame to its board unit, which is less than one
// step of G.
bool latency_of_idle_board(const Flow& flow, int board, int latency)
{
    int cable = static_cast<int>(flow.spec().bench.boards[board].cable_ns / tick_ns);
    return latency >= cable && latency <= cable + 25;
}

struct GapEntry {
    int board = 0;
    int kind = 0;
    unsigned cause = 0;
    uint32_t coarse = 0;
};

// Gap records that reached the host from record FIRST on, oldest first, and the newest GAP_LOG entries, which must
// be the same events. Equal events recur at equal G times after each epoch, so the log alone cannot tell which of
// its entries are new.
std::vector<GapEntry> gaps_since(Flow& flow, size_t first, uint64_t& failed)
{
    std::vector<GapEntry> entries;
    const auto& records = flow.host().records();
    for (size_t i = first; i < records.size(); ++i) {
        uint64_t value = records[i].value;
        if ((value >> 60) != sheave::record_gap)
            continue;
        GapEntry gap;
        gap.board = static_cast<int>(value >> 58) & 3;
        gap.kind = static_cast<int>(value >> 57) & 1;
        gap.cause = static_cast<unsigned>(value >> 48) & 0x3F;
        gap.coarse = static_cast<uint32_t>((value & sheave::time_mask) >> 12);
        entries.push_back(gap);
    }

    std::vector<uint32_t> log = flow.host().read(address::gap_log, 32);
    size_t shown = std::min<size_t>(entries.size(), 16);
    for (size_t newer = 0; newer < shown; ++newer) {
        const GapEntry& gap = entries[entries.size() - 1 - newer];
        uint32_t word0 = log[2 * newer];
        uint32_t word1 = log[2 * newer + 1];
        uint32_t expected0 = 1u << 31 | static_cast<uint32_t>(gap.kind) << 24 | static_cast<uint32_t>(gap.board) << 16 |
                             gap.coarse >> 16;
        uint32_t expected1 = gap.cause << 16 | (gap.coarse & 0xFFFF);
        if (word0 != expected0 || word1 != expected1) {
            ++failed;
            flow.mismatch("GAP_LOG[%zu] words %08x %08x, the stream's gap record gives %08x %08x", newer, word0, word1,
                          expected0, expected1);
        }
    }
    return entries;
}

// The latency moves with the phase of the board's frames against the 25-tick steps of G. Joins 20 us apart gave
// values up to 4 ticks apart, so one frame (6 ticks) is allowed.
constexpr int latency_spread_ticks = 6;

// What the host saw around the first of two epochs
struct RepeatedEpoch {
    double extra_us = 0;
    BoardState before;
    size_t records_before = 0;
    Picoseconds first_edge = 0;
};

// Request an epoch, read STATUS until bit 1 is set and wait EXTRA_US more, so that the flow's own request is the
// second epoch
void first_epoch(Flow& flow, RepeatedEpoch& state)
{
    Host& host = flow.host();
    state.before = read_boards(flow);
    note_boards("repeated epoch: before the first epoch", state.before);
    state.records_before = host.records().size();

    size_t edges = flow.bench().epoch_edges().size();
    Picoseconds asked = host.now();
    uint32_t result = host.write(address::control, {control::epoch | control::stream_enable});
    uint32_t status = 0;
    Picoseconds give_up = asked + 200 * ps_per_us;
    while (!(status & status::epoch_done) && host.now() < give_up)
        status = host.read(address::status);
    Picoseconds done = host.now();
    const auto& list = flow.bench().epoch_edges();
    state.first_edge = list.size() > edges ? list[edges] : 0;
    host.wait_ns(state.extra_us * 1000);
    Log::get().note("repeated epoch: first request answered with status %u, STATUS bit 1 read %.3f us after the "
                    "epoch edge at %.3f us, second request %.1f us later", result,
                    state.first_edge ? to_us(done - state.first_edge) : -1.0, to_us(state.first_edge),
                    state.extra_us);

    uint64_t failed = 0;
    if (result != 0 || !(status & status::epoch_done) || state.first_edge == 0) {
        ++failed;
        flow.mismatch("first epoch: request status %u, STATUS %08x, %s", result, status,
                      state.first_edge ? "marker seen" : "no marker of index 0 at the pins");
    }
    flow.note_check("first epoch", 1, failed);
}

// After the second epoch every board must join again with the latency that it had before the first, without a
// death, although its count stepped back by the time between the epochs when it decoded the second marker.
void check_repeated_epoch(Flow& flow, const RepeatedEpoch& state, int index, double low_us, double high_us)
{
    // Accept the joins of the first epoch in the gap records of the previous segment, or of this one when a record
    // arrives after the second epoch. They go behind the flow's own expectations, which match first.
    for (int board = 0; board < 4; ++board)
        for (int segment : {index - 1, index}) {
            ExpectedGap join;
            join.board = board;
            join.kind = 1;
            join.from_us = 0;
            join.to_us = 20;
            join.required = false;
            join.segment = segment;
            flow.add_gap(join);
        }

    double apart_us = state.first_edge ? to_us(flow.epoch() - state.first_edge) : -1;
    Log::get().note("repeated epoch: second epoch edge %.3f us after the first, %.1f us after STATUS bit 1", apart_us,
                    state.extra_us);
    uint64_t failed = 0;
    if (apart_us < low_us || apart_us > high_us) {
        ++failed;
        flow.mismatch("the second epoch came %.3f us after the first, the case needs %.1f to %.1f us", apart_us,
                      low_us, high_us);
    }
    flow.note_check("epochs apart", 1, failed);

    flow.wait_after_epoch(60);
    BoardState after = read_boards(flow);
    note_boards("repeated epoch: 60 us after the second epoch", after);
    uint64_t log_failed = 0;
    std::vector<GapEntry> gaps = gaps_since(flow, state.records_before, log_failed);
    for (const GapEntry& gap : gaps)
        Log::get().note("gap record: board %d %s, cause %02x, at G %.3f us", gap.board, gap.kind ? "joined" : "dead",
                        gap.cause, gap.coarse * tick_ns / 1000);

    uint64_t latency_failed = 0;
    uint64_t deaths_failed = 0;
    for (int board = 0; board < 4; ++board) {
        int before = state.before.latency[board];
        int latency = after.latency[board];
        if (std::abs(latency - before) > latency_spread_ticks || !latency_of_idle_board(flow, board, latency)) {
            ++latency_failed;
            flow.mismatch("board %d LATENCY %d ticks after the second epoch, %d before the first", board, latency,
                          before);
        }
        if (after.deaths[board] != state.before.deaths[board]) {
            ++deaths_failed;
            flow.mismatch("board %d DEATHS %u after the second epoch, %u before the first, CAUSE %02x", board,
                          after.deaths[board], state.before.deaths[board], after.cause[board]);
        }
        int joins = 0;
        int deaths = 0;
        for (const GapEntry& gap : gaps)
            if (gap.board == board)
                ++(gap.kind ? joins : deaths);
        if (deaths > 0 || joins < 1 || joins > 2) {
            ++log_failed;
            flow.mismatch("board %d died %d times and joined %d times since the first epoch, expected no death and "
                          "one join after each epoch", board, deaths, joins);
        }
    }
    if (after.joined != 0xF) {
        ++log_failed;
        flow.mismatch("boards joined %x 60 us after the second epoch, expected f", after.joined);
    }
    flow.note_check("latency after two epochs", 4, latency_failed);
    flow.note_check("deaths after two epochs", 4, deaths_failed);
    flow.note_check("gaps after two epochs", 5 + std::min<size_t>(gaps.size(), 16), log_failed);
}

// Request an epoch as soon as the marker that ends the lead-in after power-up has been seen whole at the pins,
// while every board still counts from that marker
void epoch_after_first_marker(Flow& flow)
{
    Host& host = flow.host();
    const auto& edges = flow.bench().epoch_edges();
    Picoseconds give_up = host.now() + 400 * ps_per_us;
    while (edges.empty() && host.now() < give_up)
        host.wait_ns(50);
    if (edges.empty()) {
        flow.mismatch("no marker of index 0 at the pins within 400 us of power-up");
        flow.note_check("epoch after the first marker", 1, 1);
        return;
    }
    Picoseconds marker = edges.front();
    Picoseconds seen = host.now();

    // the core may refuse the request until it reports stopped
    uint32_t result = 2;
    Picoseconds answered = 0;
    for (int attempt = 0; attempt < 50 && result == 2; ++attempt) {
        host.post_write(address::control, control::epoch);
        std::vector<Response> answers = host.collect(100);
        result = answers.empty() ? 99 : answers.front().status;
        answered = answers.empty() ? 0 : answers.front().time;
    }
    for (int wait = 0; wait < 40 && edges.size() < 2; ++wait)
        host.wait_ns(500);
    Picoseconds epoch = edges.size() > 1 ? edges[1] : 0;
    Log::get().note("power-up: marker of index 0 at %.3f us seen whole %.3f us after its start, epoch request answered "
                    "with status %u at %.3f us, epoch edge at %.3f us, %.0f periods after the marker's last index bit",
                    to_us(marker), to_us(seen - marker), result, to_us(answered), to_us(epoch),
                    epoch ? static_cast<double>(epoch - marker) / 100000 - 18 : -1.0);

    uint64_t failed = 0;
    if (result != 0 || epoch == 0 || epoch > marker + 10 * ps_per_us) {
        ++failed;
        flow.mismatch("power-up epoch: request status %u, epoch edge at %.3f us, the case needs one within 10 us of "
                      "the marker at %.3f us", result, to_us(epoch), to_us(marker));
    }
    flow.note_check("epoch after the first marker", 1, failed);

    host.wait_until(std::max(epoch, seen) + 30 * ps_per_us);
    BoardState after = read_boards(flow);
    note_boards("power-up: 30 us after the epoch", after);
    uint64_t latency_failed = 0;
    uint64_t deaths_failed = 0;
    for (int board = 0; board < 4; ++board) {
        if (!latency_of_idle_board(flow, board, after.latency[board])) {
            ++latency_failed;
            flow.mismatch("board %d LATENCY %d ticks 30 us after the epoch that followed the first marker", board,
                          after.latency[board]);
        }
        if (after.deaths[board] != 0) {
            ++deaths_failed;
            flow.mismatch("board %d DEATHS %u, CAUSE %02x after the epoch that followed the first marker", board,
                          after.deaths[board], after.cause[board]);
        }
    }
    if (after.joined != 0xF) {
        ++deaths_failed;
        flow.mismatch("boards joined %x 30 us after the epoch that followed the first marker, expected f",
                      after.joined);
    }
    flow.note_check("latency after the first marker", 4, latency_failed);
    flow.note_check("deaths after the first marker", 5, deaths_failed);
}

// Boards at latencies of about 15, 75, 130 and 190 ticks. Each segment requests an epoch, waits for STATUS bit 1
// and a further 1 to 6.2 us, and then the flow requests its own, 4.2 to 9.4 us after the first. Before the first
// segment, an epoch follows the marker that ends the lead-in after power-up.
Case epoch_repeat_case()
{
    Case spec;
    spec.name = "epoch_repeat";
    spec.title = "a second epoch 4 to 10 us after the first, every board joining again with its latency";
    spec.bench = drifting_bench();
    spec.limit_us = 20000;
    const double cables[4] = {40, 280, 500, 740};
    for (int board = 0; board < 4; ++board)
        spec.bench.boards[board].cable_ns = cables[board];
    add(spec, reg::bin_shift, 10);
    add(spec, reg::key + 0, make_key(0, 6, 0, 0));
    add(spec, reg::key + 1, make_key(9, 3, 1, 1));
    add(spec, reg::key + 2, make_key(13, 10, 0, 1));
    add(spec, reg::key + 3, make_key(4, 15, 1, 0));
    const int slots[8] = {0, 6, 9, 3, 13, 10, 4, 15};
    nfold_slots(spec, slots, 0xFF, 50000);
    stream_coincidences(spec);

    const double epoch_low_us = 4.0;
    const double epoch_high_us = 9.8;
    const double extras[5] = {1, 2.3, 3.6, 4.9, 6.2};
    for (int index = 0; index < 5; ++index) {
        Segment segment;
        segment.hits = hits(8801 + index, 80, 110);
        nonlinear_codes(segment.hits, 8801 + index);
        for (int channel = 0; channel < 16; ++channel)
            segment.hits.singles.push_back({channel, 1.5e6});
        segment.hits.pairs.push_back({0, 6, 1.0e6, 25, 0.4});
        segment.hits.pairs.push_back({9, 3, 1.0e6, -15, 0.3});
        segment.hits.pairs.push_back({13, 10, 0.5e6, 40, 0.5});

        auto state = std::make_shared<RepeatedEpoch>();
        state->extra_us = extras[index];
        segment.before_epoch = [state](Flow& flow) { first_epoch(flow, *state); };
        segment.after_marker = [state, index, epoch_low_us, epoch_high_us](Flow& flow) {
            check_repeated_epoch(flow, *state, index, epoch_low_us, epoch_high_us);
        };
        spec.segments.push_back(segment);
    }
    spec.power_up = epoch_after_first_marker;
    return spec;
}

// A reference-domain reset while every channel sends. The boards stop at its response, rejoin at the marker that
// ends the lead-in, and send again with the run still set, before G has passed the times of the tags sent before.
struct TrafficReset {
    double reset_us = 0;
    uint64_t seed = 0;
};

void reset_in_traffic(Flow& flow, const TrafficReset& plan)
{
    Host& host = flow.host();
    Bench& bench = flow.bench();
    flow.wait_after_epoch(plan.reset_us);

    // reset while tags flow, and stop the boards at its response
    Picoseconds written = host.now();
    size_t recent = 0;
    for (int board = 0; board < 4; ++board)
        for (const SentTag& sent : bench.board(board).sent())
            if (sent.time + ps_per_us > written)
                ++recent;
    Log::get().note("host: DOMAIN_RESET of the reference domain at G %.0f ticks", to_us(written - flow.epoch()) * 250);
    host.write_ok(address::domain_reset, 1u << 5);
    size_t held = 0;
    for (int board = 0; board < 4; ++board) {
        held += bench.board(board).pending();
        bench.board(board).drop_pending();
    }
    Log::get().note("host: reset answered after %.2f us, %zu tags sent in the us before it, %zu tags not sent",
                    to_us(host.now() - written), recent, held);
    uint64_t failed = 0;
    if (recent == 0 || held == 0) {
        ++failed;
        flow.mismatch("%zu tags sent in the us before the reset and %zu left after it, so the reset does not fall "
                      "inside the traffic", recent, held);
    }
    flow.note_check("tags flowing at the reset", 1, failed);

    // every board rejoins at the marker of index 0 after the lead-in
    host.wait_status(0xF00, 0xF00, 400, "boards rejoining after the reference reset");
    Picoseconds marker = 0;
    for (Picoseconds edge : bench.epoch_edges())
        if (edge > written && marker == 0)
            marker = edge;
    if (marker == 0)
        host.fail("no marker of index 0 at the pins after the reference reset");
    Log::get().note("host: every board joined again %.1f us after the reset, %.1f us after the marker at %.3f us",
                    to_us(host.now() - written), to_us(host.now() - marker), to_us(marker));
    flow.predict_from_now(marker);

    // send 8 us of tags with basis 1 in the count that starts at the marker
    double from_us = to_us(host.now() - marker) + 2;
    double until_us = from_us + 8;
    sheave::GeneratorConfig config = hits(plan.seed + 1, from_us, until_us);
    config.basis_one_probability = 1;
    nonlinear_codes(config, plan.seed);
    std::mt19937_64 random(plan.seed + 1);
    std::uniform_real_distribution<double> light(0.2e6, 0.6e6);
    const double pair_rate = 0.25e6;
    const int pairs[4][2] = {{0, 5}, {2, 9}, {12, 3}, {6, 14}};
    const double delays_ns[4] = {30, 20, 10, 25};
    for (int channel = 0; channel < 16; ++channel) {
        double rate = light(random);
        for (const auto& pair : pairs)
            if (pair[0] == channel || pair[1] == channel)
                rate = std::max(0.0, rate - pair_rate);
        if (rate > 0)
            config.singles.push_back({channel, rate});
    }
    for (int pair = 0; pair < 4; ++pair)
        config.pairs.push_back({pairs[pair][0], pairs[pair][1], pair_rate, delays_ns[pair], 0.4});
    sheave::Scenario scenario = sheave::generate(config);
    size_t loaded = 0;
    for (int board = 0; board < 4; ++board) {
        bench.board(board).load(scenario.input.board[board].tags);
        bench.board(board).await_marker(marker);
        loaded += scenario.input.board[board].tags.size();
    }
    Log::get().note("host: %zu tags loaded for %.1f to %.1f us after the marker", loaded, from_us, until_us);

    // stop once the last of them has reached its channel
    host.wait_until(marker + from_ns((until_us + 6) * 1000));
    size_t left = 0;
    for (int board = 0; board < 4; ++board)
        left += bench.board(board).pending();
    failed = 0;
    if (left > 0 || loaded == 0) {
        ++failed;
        flow.mismatch("%zu of %zu tags after the rejoin not sent by the stop", left, loaded);
    }
    flow.note_check("tags sent after the rejoin", 1, failed);
}

// The resets fall at G 127,850 to 196,975 ticks, 4 to 8 us into traffic of 1 to 3 Mtag/s a channel. The tags before
// the reset carry basis 0 and those after the rejoin basis 1, and both keys pair basis 1 with basis 1, so the
// histograms count the traffic after the rejoin alone, whatever became of the tags inside at the reset.
Case reference_traffic_case(int variant)
{
    const double into_us[8] = {4.0, 6.5, 5.0, 7.5, 4.5, 8.0, 5.5, 7.0};
    TrafficReset plan;
    plan.reset_us = (127850 + 9875 * variant) * tick_ns / 1000;
    plan.seed = 52000 + 10 * variant;
    double start_us = plan.reset_us - into_us[variant];

    Case spec;
    spec.name = "reset_reference_traffic_" + std::to_string(variant + 1);
    spec.title = "DOMAIN_RESET of the reference domain while every channel sends, then tags after the rejoin and a stop";
    spec.bench = drifting_bench();
    spec.limit_us = 12000;
    add(spec, reg::bin_shift, 10);
    add(spec, reg::raw_mask, 0xFFFF);
    const int slots[8] = {0, 5, 2, 9, 12, 3, 6, 14};
    nfold_slots(spec, slots, 0xFF, 50000);
    add(spec, reg::key + 0, make_key(0, 5, 1, 1));
    add(spec, reg::key + 24, make_key(12, 3, 1, 1));
    stream_coincidences(spec);

    Segment segment;
    segment.hits = hits(plan.seed, start_us, plan.reset_us + 4);
    segment.hits.basis_one_probability = 0;
    nonlinear_codes(segment.hits, plan.seed);
    std::mt19937_64 random(plan.seed);
    std::uniform_real_distribution<double> busy(1e6, 3e6);
    for (int channel = 0; channel < 16; ++channel)
        segment.hits.singles.push_back({channel, busy(random)});
    segment.reference_reset = true;

    // After the run bit clears, the pipeline drains within about L (2 us at its reset value), because the bound of
    // every board reaches the floor by then. The second read, 10 us after the stop, allows five times that.
    segment.idle_within_us = 10;

    expect_reference_reset_gaps(segment, plan.reset_us);
    segment.during = [plan](Flow& flow) { reset_in_traffic(flow, plan); };
    spec.segments.push_back(segment);
    return spec;
}

}  // namespace

std::vector<Case> all_cases()
{
    std::vector<Case> cases;
    cases.push_back(short_case());
    cases.push_back(review1_case(20, "review1", true));
    cases.push_back(review2_case(20, "review2"));
    cases.push_back(review3_case(1, "review3"));
    cases.push_back(review8_case());
    cases.push_back(review9_case());
    cases.push_back(link_reset_case());
    cases.push_back(sdram_reset_case());
    cases.push_back(reset_in_clear_case());
    cases.push_back(bridge_reset_case());
    cases.push_back(core_reset_case());
    cases.push_back(reference_reset_case());
    cases.push_back(disturbance_case("dropout_silent", "board 2 unplugged for 20 us, rejoins without host action",
                                     Disturbance::dropout_silent, 2, 30, 20, 0, false));
    cases.push_back(disturbance_case("dropout_noise", "board 3 chatters with CRC-valid garbage frames for 20 us",
                                     Disturbance::dropout_noise, 3, 30, 20, 0, false));
    cases.push_back(disturbance_case("unlock", "board 1 reports a loss of lock, rejoins after the next epoch",
                                     Disturbance::unlock, 1, 30, 20, 20, true));
    cases.push_back(disturbance_case("drift", "board 0 drifts 5,000 ppm without reporting it (accelerated from 30 ppm)",
                                     Disturbance::drift, 0, 20, 80, 5000, true));
    cases.push_back(disturbance_case("power_cycle", "board 3 power-cycled mid-run, rejoins after the next marker",
                                     Disturbance::power_cycle, 3, 30, 10, 0, true));
    cases.push_back(disturbance_case("absent_at_epoch", "board 2 absent at the epoch, plugged in later",
                                     Disturbance::absent_at_epoch, 2, 25, 0, 0, false));
    cases.push_back(nfold_windows_case());
    cases.push_back(calibration_case("calibration", false));
    cases.push_back(late_case());
    cases.push_back(nfold_limit_case());
    cases.push_back(quiet_channel_case());
    cases.push_back(key_then_run_case());

    // full length, outside CI
    cases.push_back(full_rate_case());
    cases.push_back(review2_case(2000, "full_review2"));
    cases.push_back(full_hammer_case());
    cases.push_back(full_rate_long_case());
    cases.push_back(full_hammer_loaded_case());
    cases.push_back(full_sifting_case());
    cases.push_back(disturbance_case("drift_30ppm", "board 0 drifts 30 ppm without reporting it",
                                     Disturbance::drift, 0, 20, 12000, 30, true));
    cases.back().segments[0].hits.run_stop_ns = 12000000;
    cases.back().segments[0].hits.end_ns = 12001000;
    cases.back().limit_us = 60000;
    for (int board = 0; board < 4; ++board)
        cases.back().segments[0].hits.singles.clear();

    // review of the domain resets and the board floor
    cases.push_back(floor_builds_case());
    cases.push_back(floor_margin_case());
    cases.push_back(sdram_core_reset_case());
    cases.push_back(core_reset_unplugged_case());

    // planned cases of the reset and floor review
    cases.push_back(core_reset_epoch_case());
    cases.push_back(core_reset_eager_case());
    cases.push_back(core_reset_label_clear_case());
    cases.push_back(floor_margin_rule_case());

    // time records, BIN_SHIFT, windows at the run and epochs in the dark periods
    cases.push_back(time_record_bound_case());
    cases.push_back(bin_shift_above_case());
    cases.push_back(window_at_run_case());
    cases.push_back(reference_reset_epoch_case());
    cases.push_back(power_up_epoch_case());

    // link clock stops and delays at the latency margin
    cases.push_back(clock_stop_case());
    cases.push_back(floor_delay_case());

    // tags right after a calibration restart or a lowered delay at the run
    cases.push_back(cal_restart_run_case());
    cases.push_back(delay_lowered_run_case());

    // an epoch soon after another, or after the first marker
    cases.push_back(epoch_repeat_case());

    // a reference reset while tags flow, at eight times after the epoch
    for (int variant = 0; variant < 8; ++variant)
        cases.push_back(reference_traffic_case(variant));
    return cases;
}

}  // namespace tb
