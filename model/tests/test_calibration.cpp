// Calibration tests

#include "check.hpp"
#include "inputs.hpp"

using namespace sheave;

constexpr uint64_t window = calibration_window;

TEST(table_from_known_density)
{
    // counts 32768, 16384, 16384: entries (2S + n) >> 5 worked by hand
    CodeCounts counts{};
    counts[0] = 32768;
    counts[1] = 16384;
    counts[2] = 16384;
    CalibrationTable table = build_table(counts);
    CHECK_EQUAL(table[0], 1024);
    CHECK_EQUAL(table[1], 2560);
    CHECK_EQUAL(table[2], 3584);
    CHECK_EQUAL(table[3], 4095);
    CHECK_EQUAL(table[255], 4095);

    // counts 1, 3, 65532: (0+1)>>5 = 0, (2+3)>>5 = 0, (8+65532)>>5 = 2048
    counts.fill(0);
    counts[0] = 1;
    counts[1] = 3;
    counts[2] = 65532;
    table = build_table(counts);
    CHECK_EQUAL(table[0], 0);
    CHECK_EQUAL(table[1], 0);
    CHECK_EQUAL(table[2], 2048);
    CHECK_EQUAL(table[3], 4095);

    CalibrationTable linear = linear_table();
    CHECK_EQUAL(linear[0], 0);
    CHECK_EQUAL(linear[1], 16);
    CHECK_EQUAL(linear[255], 4080);
}

TEST(table_through_channel_counts)
{
    // the same density fed tag by tag, in a scrambled order
    ChannelCalibration calibration;
    for (uint64_t i = 0; i < window; ++i) {
        uint8_t code = (i % 4 == 1) ? 1 : (i % 4 == 3) ? 2 : 0;
        calibration.convert(code);
    }
    REQUIRE(calibration.built().size() == 1);
    const CalibrationTable& table = calibration.built()[0].table;
    CHECK_EQUAL(table[0], 1024);
    CHECK_EQUAL(table[1], 2560);
    CHECK_EQUAL(table[2], 3584);
    CHECK_EQUAL(calibration.built()[0].first_index, window + 1024);
}

TEST(saturation_codes_0_to_219)
{
    // 297 hits on codes 0..218 and 493 on 219 make 65536
    CodeCounts counts{};
    for (int code = 0; code < 219; ++code)
        counts[code] = 297;
    counts[219] = 65536 - 219 * 297;
    CHECK_EQUAL(counts[219], 493u);
    CalibrationTable table = build_table(counts);
    CHECK_EQUAL(table[0], 9);
    CHECK_EQUAL(table[1], 27);
    CHECK_EQUAL(table[219], 4080);
    for (int code = 220; code < codes; ++code)
        CHECK_EQUAL(table[code], 4095);

    // through the model: a later tag with code 255 converts to 4095
    ModelInput input;
    for (uint64_t i = 0; i < window; ++i) {
        uint8_t code = static_cast<uint8_t>(i < 219 * 297 ? i / 297 : 219);
        inputs::add_tag(input, 6, 100 + i, code);
    }
    for (uint64_t i = 0; i < 1025; ++i)
        inputs::add_tag(input, 6, 100 + window + i, i == 1024 ? 255 : 219);
    Prediction prediction = predict(Config{}, input);
    const std::vector<ConvertedTag>& converted = prediction.converted[6];
    REQUIRE(converted.size() == window + 1025);
    CHECK_EQUAL(converted[window + 1023].fine, 16 * 219);
    CHECK_EQUAL(converted[window + 1024].fine, 4095);
    CHECK_EQUAL(converted[window + 1024].window, 0);
}

TEST(swap_exactly_at_tag_w_plus_1_m_plus_1024)
{
    // window 0 has the known density, window 1 only code 1
    ModelInput input;
    uint64_t total = 2 * window + 1025;
    for (uint64_t i = 0; i < total; ++i) {
        uint8_t code = 1;
        if (i < window)
            code = (i % 4 == 1) ? 1 : (i % 4 == 3) ? 2 : 0;
        inputs::add_tag(input, 0, 1000 + i, code);
    }
    Config config;
    config.delay[0] = -5;
    Prediction prediction = predict(config, input);
    const std::vector<ConvertedTag>& converted = prediction.converted[0];
    REQUIRE(converted.size() == total);

    // linear table up to tag M + 1023
    CHECK_EQUAL(converted[window + 1023].fine, 16);
    CHECK_EQUAL(converted[window + 1023].window, -1);
    CHECK_EQUAL(converted[window + 1023].time, int64_t(1000 + window + 1023) * 4096 + 16 - 5);

    // table of window 0 from tag M + 1024
    CHECK_EQUAL(converted[window + 1024].fine, 2560);
    CHECK_EQUAL(converted[window + 1024].window, 0);
    CHECK_EQUAL(converted[2 * window + 1023].fine, 2560);

    // table of window 1 from tag 2M + 1024: (0 + 65536) >> 5
    CHECK_EQUAL(converted[2 * window + 1024].fine, 2048);
    CHECK_EQUAL(converted[2 * window + 1024].window, 1);
    CHECK_EQUAL(prediction.counters.channel_tables[0], 2u);
    REQUIRE(prediction.tables[0].size() == 2);
    CHECK_EQUAL(prediction.tables[0][1].first_index, 2 * window + 1024);
    CHECK_EQUAL(prediction.counters.channel_tags[0], total);
}

TEST(tables_counter_at_swap_count)
{
    // the counter steps when the tag count reaches M + 1024
    ChannelCalibration calibration;
    for (uint64_t i = 0; i < window + 1023; ++i)
        calibration.convert(7);
    CHECK_EQUAL(calibration.tables(), 0u);
    calibration.convert(7);
    CHECK_EQUAL(calibration.tables(), 1u);
    CHECK_EQUAL(calibration.convert(7), 2048);
    CHECK_EQUAL(calibration.convert(6), 0);
    CHECK_EQUAL(calibration.convert(8), 4095);
}

TEST(calibration_restart_numbers_from_zero)
{
    ModelInput input;
    for (uint64_t i = 0; i < window + 1100; ++i)
        inputs::add_tag(input, 1, 10 + i, 3);
    input.calibration_restarts.push_back(10 + window + 1000);
    for (uint64_t i = 0; i < 200; ++i)
        inputs::add_tag(input, 1, 10 + window + 1100 + i, 3);
    Prediction prediction = predict(Config{}, input);
    const std::vector<ConvertedTag>& converted = prediction.converted[1];
    REQUIRE(converted.size() == window + 1300);
    CHECK_EQUAL(converted[window + 999].index, window + 999);
    CHECK_EQUAL(converted[window + 1000].index, 0u);
    CHECK_EQUAL(converted[window + 1000].fine, 48);
    CHECK_EQUAL(converted.back().window, -1);
    CHECK_EQUAL(prediction.counters.channel_tables[1], 0u);
}

TEST(accept_intervals_filter_tags)
{
    ModelInput input;
    for (uint64_t i = 0; i < 100; ++i)
        inputs::add_tag(input, 2, 1000 + i, 0);
    input.board[0].accept.push_back({1010, 1020});
    input.board[0].accept.push_back({1050, 1051});
    Prediction prediction = predict(Config{}, input);
    REQUIRE(prediction.counters.channel_tags[2] == 11);
    CHECK_EQUAL(prediction.converted[2][10].coarse, 1050u);
    CHECK_EQUAL(prediction.converted[2][10].index, 10u);
}

TEST(register_writes)
{
    Config config;
    CHECK(config.write(reg::delay + 3, 0x80000));
    CHECK_EQUAL(config.delay[3], -524288);
    CHECK(config.write(reg::delay + 3, 0x7FFFF));
    CHECK_EQUAL(config.delay[3], 524287);
    CHECK(config.write(reg::key + 47, 0xFFFF));
    CHECK_EQUAL(config.key[47], 0x8FF3);
    CHECK(config.write(reg::label_enable + 7, 0x80000000));
    CHECK(config.label_enabled(255));
    CHECK(config.write(reg::control, control_run | control_stream_enable | 0x1E));
    CHECK(config.run && config.stream_enable);
    CHECK(!config.write(0x0003, 1));
    CHECK(!config.write(reg::window + nfold_pairs, 1));
    CHECK_EQUAL(config.latency, 500);
    CHECK_EQUAL(config.plausible, 2500);
}
