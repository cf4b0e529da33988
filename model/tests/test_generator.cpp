// Generator tests

#include <chrono>
#include <cmath>
#include <sstream>

#include "check.hpp"
#include "inputs.hpp"
#include "sheave/frame.hpp"
#include "sheave/generator.hpp"
#include "sheave/scenario.hpp"

using namespace sheave;

namespace {

constexpr double microsecond = 1000.0;

GeneratorConfig short_run()
{
    GeneratorConfig config;
    config.seed = 11;
    config.run_start_ns = 20 * microsecond;
    config.run_stop_ns = 220 * microsecond;
    config.end_ns = 240 * microsecond;
    for (int channel = 0; channel < channels; ++channel) {
        config.singles.push_back({channel, 4e6});
        config.code_map[channel] = CodeMap::random_dnl(100 + channel);
    }
    config.pairs.push_back({1, 6, 2e6, 3.5, 0.05});
    config.cable_ns = {0.0, 1.5, 3.0, 7.25};
    config.clock[2].wander_ppm = 20;
    config.clock[2].wander_period_ns = 37 * microsecond;
    return config;
}

bool any_frame_between(const BoardSchedule& schedule, double begin, double end)
{
    for (const Frame& frame : schedule.frames)
        if (frame.send_ns >= begin && frame.send_ns < end)
            return true;
    return false;
}

}  // namespace

TEST(generated_frames_keep_the_board_contract)
{
    GeneratorConfig config = short_run();
    Scenario scenario = generate(config);

    for (int board = 0; board < boards; ++board) {
        const BoardSchedule& schedule = scenario.board[board];
        const std::vector<Frame>& frames = schedule.frames;
        CHECK(frames.size() > 9000);

        // frames at most one every 12 unit intervals
        for (size_t i = 1; i < frames.size(); ++i)
            CHECK(frames[i].send_ns - frames[i - 1].send_ns > 24.0 * (1 - 1e-4));

        // count valid only after the epoch marker is decoded
        double valid_from = 1800 + schedule.cable_ns;
        size_t first_valid = frames.size();
        for (size_t i = 0; i < frames.size(); ++i) {
            DecodedFrame decoded = decode_frame(frames[i].bits);
            CHECK(decoded.crc_ok);
            if (!decoded.tag) {
                CHECK(decoded.locked);
                CHECK_EQUAL(decoded.count_valid, frames[i].send_ns >= valid_from);
            }
            if (first_valid == frames.size() && frames[i].send_ns >= valid_from)
                first_valid = i;
        }

        // time never goes back and an idle frame is a watermark for every later frame
        uint32_t latest = 0;
        uint32_t lowest_later = UINT32_MAX;
        for (size_t i = frames.size(); i-- > first_valid;) {
            DecodedFrame decoded = decode_frame(frames[i].bits);
            if (!decoded.tag)
                CHECK(decoded.coarse <= lowest_later);
            lowest_later = std::min(lowest_later, decoded.coarse);
        }
        for (size_t i = first_valid; i < frames.size(); ++i) {
            uint32_t coarse = decode_frame(frames[i].bits).coarse;
            CHECK(coarse >= latest);
            latest = coarse;
        }

        // the model input holds exactly the accepted tag frames
        const std::vector<RawTag>& tags = scenario.input.board[board].tags;
        size_t next = 0;
        for (size_t i = 0; i < frames.size(); ++i) {
            if (!schedule.accepted[i])
                continue;
            DecodedFrame decoded = decode_frame(frames[i].bits);
            CHECK(next < tags.size());
            if (next >= tags.size())
                break;
            CHECK(decoded.tag);
            CHECK_EQUAL(decoded.coarse, static_cast<uint32_t>(tags[next].coarse));
            CHECK_EQUAL(decoded.code, tags[next].code);
            CHECK_EQUAL(decoded.channel, unsigned(tags[next].channel));
            CHECK_EQUAL(decoded.basis, unsigned(tags[next].basis));
            ++next;
        }
        CHECK_EQUAL(next, tags.size());
        CHECK(schedule.longest_wait_ns < 2000);
    }

    // singles at 4 MHz over 160 us, channels 1 and 6 add 2 MHz of pairs
    Prediction prediction = predict(scenario.config(), scenario.input);
    for (int channel = 0; channel < channels; ++channel) {
        double expected = (channel == 1 || channel == 6 ? 6e6 : 4e6) * 160e-6;
        double count = static_cast<double>(prediction.counters.channel_tags[channel]);
        CHECK(std::fabs(count - expected) < 5 * std::sqrt(expected));
    }
}

TEST(board_tags_follow_true_time)
{
    // a tag at true time t on a board with cable c carries coarse floor((t - c) / 4 ns)
    GeneratorConfig config;
    config.run_start_ns = 10 * microsecond;
    config.run_stop_ns = 60 * microsecond;
    config.end_ns = 70 * microsecond;
    config.quiet_margin_ns = 5 * microsecond;
    config.cable_ns[1] = 6.0;
    config.pairs.push_back({0, 4, 1e6, 1000.0, 0.0});
    Scenario scenario = generate(config);
    const std::vector<RawTag>& first = scenario.input.board[0].tags;
    const std::vector<RawTag>& second = scenario.input.board[1].tags;
    // the last pair can lose its second member past the run window
    CHECK(first.size() > 20);
    CHECK(first.size() - second.size() <= 1);
    for (size_t i = 0; i < std::min(first.size(), second.size()); ++i) {
        double board_zero = first[i].coarse + (first[i].code + 0.5) / 256.0;
        double board_one = second[i].coarse + (second[i].code + 0.5) / 256.0;
        double difference = (board_one - board_zero) * coarse_ns;
        CHECK(std::fabs(difference - (1000.0 - 6.0)) < 0.05);
    }
}

TEST(narrow_code_profile_and_dnl)
{
    CodeMap narrow = CodeMap::random_dnl(5, 0.5, 220);
    CodeMap wide = CodeMap::random_dnl(6, 0.5);
    int highest = 0;
    for (int step = 0; step < 100000; ++step) {
        double fraction = step / 100000.0;
        highest = std::max<int>(highest, narrow.code(fraction));
    }
    CHECK_EQUAL(highest, 219);
    CHECK_EQUAL(narrow.code(0.999999), 219);
    CHECK_EQUAL(wide.code(0.0), 0);
    CHECK_EQUAL(wide.code(0.9999999), 255);

    // code widths between 0.5 and 1.5 LSB before normalization
    double smallest = 1, largest = 0;
    for (int code = 0; code < 256; ++code) {
        double width = (wide.edge(code + 1) - wide.edge(code)) * 256;
        smallest = std::min(smallest, width);
        largest = std::max(largest, width);
    }
    CHECK(smallest > 0.45 && smallest < 0.7);
    CHECK(largest > 1.3 && largest < 1.55);
}

TEST(narrow_codes_saturate_through_generator)
{
    // channel 4 at 30 MHz with codes 0 to 219 builds a table that saturates above 219
    GeneratorConfig config;
    config.run_start_ns = 10 * microsecond;
    config.run_stop_ns = 2300 * microsecond;
    config.end_ns = 2310 * microsecond;
    config.quiet_margin_ns = 2 * microsecond;
    config.singles.push_back({4, 30e6});
    config.code_map[4] = CodeMap::random_dnl(9, 0.5, 220);
    Scenario scenario = generate(config);
    Prediction prediction = predict(scenario.config(), scenario.input);
    CHECK(prediction.counters.channel_tags[4] > calibration_window + 1024);
    REQUIRE(prediction.tables[4].size() == 1);
    const CalibrationTable& table = prediction.tables[4][0].table;
    CHECK(table[219] < 4095);
    for (int code = 220; code < codes; ++code)
        CHECK_EQUAL(table[code], 4095);
}

TEST(calibration_recovers_dnl)
{
    // each entry lands near the centre of its code in true fine time
    GeneratorConfig config;
    config.run_start_ns = 10 * microsecond;
    config.run_stop_ns = 2300 * microsecond;
    config.end_ns = 2310 * microsecond;
    config.quiet_margin_ns = 2 * microsecond;
    config.singles.push_back({0, 30e6});
    config.code_map[0] = CodeMap::random_dnl(3, 0.5);
    Scenario scenario = generate(config);
    Prediction prediction = predict(scenario.config(), scenario.input);
    REQUIRE(prediction.tables[0].size() == 1);
    const CalibrationTable& table = prediction.tables[0][0].table;
    double worst = 0;
    for (int code = 0; code < codes; ++code) {
        double centre = (config.code_map[0].edge(code) + config.code_map[0].edge(code + 1)) / 2 * 4096;
        worst = std::max(worst, std::fabs(table[code] - centre));
    }
    std::printf("    worst entry error %.1f LSB\n", worst);
    CHECK(worst < 48);
}

TEST(hammer_lands_in_one_bin)
{
    // 20.25 ns is the centre of bin 1064 at k = 9
    GeneratorConfig config;
    config.run_start_ns = 10 * microsecond;
    config.run_stop_ns = 2010 * microsecond;
    config.end_ns = 2020 * microsecond;
    config.quiet_margin_ns = 2 * microsecond;
    config.pairs.push_back({0, 4, 0.2e6, 20.25, 0.0});
    config.code_map[0] = CodeMap::random_dnl(21, 0.5);
    config.code_map[4] = CodeMap::random_dnl(22, 0.5);
    config.registers.emplace_back(reg::bin_shift, 9);
    config.registers.emplace_back(reg::key + 0, make_key(0, 4, 0, 0));
    config.registers.emplace_back(reg::key + 1, make_key(0, 4, 0, 1));
    config.registers.emplace_back(reg::key + 2, make_key(0, 4, 1, 0));
    config.registers.emplace_back(reg::key + 3, make_key(0, 4, 1, 1));
    Scenario scenario = generate(config);
    Prediction prediction = predict(scenario.config(), scenario.input);
    uint64_t pairs = prediction.counters.channel_tags[0];
    CHECK(pairs > 300);
    uint64_t centre = 0, near = 0;
    for (int h = 0; h < 4; ++h) {
        centre += prediction.bin(h, 1064);
        near += prediction.bin(h, 1063) + prediction.bin(h, 1065);
    }
    CHECK_EQUAL(centre, pairs);
    CHECK_EQUAL(near, 0u);
}

TEST(dropout_leaves_a_silent_link)
{
    GeneratorConfig config = short_run();
    config.events.push_back({BoardEvent::dropout, 1, 100 * microsecond, 30 * microsecond, 0});
    Scenario scenario = generate(config);
    const BoardSchedule& schedule = scenario.board[1];
    CHECK(!any_frame_between(schedule, 100 * microsecond, 130 * microsecond));
    CHECK(any_frame_between(schedule, 130 * microsecond, 131 * microsecond));

    // no tag inside the quiet margins, tags accepted again after them
    bool after = false;
    for (const RawTag& tag : scenario.input.board[1].tags) {
        double time = tag.coarse * coarse_ns;
        CHECK(time < 80 * microsecond || time > 150 * microsecond);
        after = after || time > 150 * microsecond;
    }
    CHECK(after);
}

TEST(unlock_reports_and_rejects_tags)
{
    GeneratorConfig config = short_run();
    config.events.push_back({BoardEvent::unlock, 2, 100 * microsecond, 20 * microsecond, 20});
    Scenario scenario = generate(config);
    const BoardSchedule& schedule = scenario.board[2];
    size_t unlocked = 0, rejected = 0;
    for (size_t i = 0; i < schedule.frames.size(); ++i) {
        const Frame& frame = schedule.frames[i];
        DecodedFrame decoded = decode_frame(frame.bits);
        bool during = frame.send_ns >= 100 * microsecond && frame.send_ns < 120 * microsecond;
        if (!decoded.tag) {
            CHECK_EQUAL(decoded.locked, !during);
            unlocked += during;
            if (frame.send_ns >= 100 * microsecond)
                CHECK(!decoded.count_valid);
        } else if (!schedule.accepted[i]) {
            ++rejected;
            CHECK(frame.send_ns > 120 * microsecond);
        }
    }
    CHECK(unlocked > 50);
    CHECK(rejected > 50);
    for (const RawTag& tag : scenario.input.board[2].tags)
        CHECK(tag.coarse * coarse_ns < 80 * microsecond);
}

TEST(silent_drift_moves_the_count)
{
    // 3000 ppm for 100 us puts the count about 75 ticks behind
    GeneratorConfig config = short_run();
    config.events.push_back({BoardEvent::drift, 3, 50 * microsecond, 100 * microsecond, 3000});
    Scenario scenario = generate(config);
    const BoardSchedule& schedule = scenario.board[3];
    double worst = 0;
    for (const Frame& frame : schedule.frames) {
        DecodedFrame decoded = decode_frame(frame.bits);
        if (decoded.tag || frame.send_ns < 10 * microsecond)
            continue;
        double lag = (frame.send_ns - schedule.cable_ns) / coarse_ns - decoded.coarse;
        worst = std::max(worst, lag);
        CHECK(decoded.locked);
        CHECK_EQUAL(decoded.count_valid, frame.send_ns < 150 * microsecond);
    }
    CHECK(worst > 70 && worst < 80);

    // tags stop being accepted one margin before the drift reaches 24 ticks (at 82 us)
    bool during = false;
    for (const RawTag& tag : scenario.input.board[3].tags) {
        CHECK(tag.coarse * coarse_ns < 62 * microsecond);
        during = during || tag.coarse * coarse_ns > 55 * microsecond;
    }
    CHECK(during);
}

TEST(scenario_file_round_trip)
{
    GeneratorConfig config = short_run();
    config.registers.emplace_back(reg::bin_shift, 5);
    config.registers.emplace_back(reg::key + 4, make_key(1, 6, 0, 0));
    config.registers.emplace_back(reg::delay + 6, 0xFFFFF);
    Scenario scenario = generate(config);
    scenario.input.calibration_restarts.push_back(12345);
    std::stringstream text;
    write_scenario(text, scenario);
    Scenario copy = read_scenario(text);

    CHECK(copy.registers == scenario.registers);
    CHECK_EQUAL(copy.control, scenario.control);
    CHECK(copy.input.calibration_restarts == scenario.input.calibration_restarts);
    for (int board = 0; board < boards; ++board) {
        const BoardSchedule& original = scenario.board[board];
        const BoardSchedule& read = copy.board[board];
        CHECK_EQUAL(read.frames.size(), original.frames.size());
        bool same = read.frames.size() == original.frames.size();
        for (size_t i = 0; same && i < read.frames.size(); ++i)
            same = read.frames[i].bits == original.frames[i].bits && read.frames[i].send_ns == original.frames[i].send_ns;
        CHECK(same);
        CHECK(read.accepted == original.accepted);
        CHECK(read.clock.wander_ppm == original.clock.wander_ppm);
        CHECK(read.cable_ns == original.cable_ns);
        CHECK_EQUAL(read.clock.edge_interval_ns(5000.5), original.clock.edge_interval_ns(5000.5));
    }
    CHECK_EQUAL(copy.config().delay[6], -1);

    Prediction first = predict(scenario.config(), scenario.input);
    Prediction second = predict(copy.config(), copy.input);
    CHECK(first.histogram == second.histogram);
    CHECK(first.records == second.records);
    CHECK(first.increments > 0);
}

TEST(link_driver_rebuilds_frames)
{
    GeneratorConfig config = short_run();
    config.events.push_back({BoardEvent::dropout, 2, 100 * microsecond, 10 * microsecond, 0});
    Scenario scenario = generate(config);
    const BoardSchedule& schedule = scenario.board[2];

    // reassemble every frame from its 12 symbols
    LinkDriver driver(schedule);
    LinkDriver::Interval interval;
    uint64_t word = 0;
    unsigned symbols = 0;
    size_t rebuilt = 0, joined = 0, gaps = 0, errors = 0;
    double frame_end = -1e300;
    double expected_start = 0;
    while (driver.next(interval)) {
        if (symbols == 0) {
            double start = schedule.frames[interval.frame].send_ns;
            errors += interval.start_ns != start;
            if (start - frame_end < 1.0)
                joined += start == frame_end;
            else
                ++gaps;
        } else {
            errors += interval.start_ns != expected_start;
        }
        errors += interval.clock_level != (symbols % 2 == 0);
        expected_start = interval.start_ns + interval.length_ns;
        word = word << 4 | interval.symbol;
        if (++symbols == frame_symbols) {
            rebuilt += word == schedule.frames[interval.frame].bits;
            frame_end = expected_start;
            word = 0;
            symbols = 0;
        }
    }
    CHECK_EQUAL(errors, 0u);
    CHECK_EQUAL(rebuilt, schedule.frames.size());

    // back-to-back frames join exactly, the drop-out is the one gap after the first frame
    CHECK_EQUAL(joined, schedule.frames.size() - 2);
    CHECK_EQUAL(gaps, 2u);
}
