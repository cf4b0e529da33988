// Pair histogram tests

#include <algorithm>

#include "check.hpp"
#include "inputs.hpp"
#include "sheave/generator.hpp"

using namespace sheave;

namespace {

// One tag on channel 0 and one on channel 4, both with code 0 (linear table)
Prediction one_pair(unsigned bin_shift, int64_t coarse_step, int32_t delay, bool reverse_key)
{
    Config config;
    config.bin_shift = bin_shift;
    config.key[0] = make_key(0, 4, 0, 0);
    if (reverse_key)
        config.key[1] = make_key(4, 0, 0, 0);
    config.delay[4] = delay;
    ModelInput input;
    inputs::add_tag(input, 0, 5000, 0);
    inputs::add_tag(input, 4, static_cast<uint64_t>(5000 + coarse_step), 0);
    return predict(config, input);
}

}  // namespace

TEST(bin_shift_saturates)
{
    for (uint32_t value : {12u, 13u, 16u, 17u, 100u, 0x100u, 0xFFFFFFFFu}) {
        Config config;
        CHECK(config.write(reg::bin_shift, value));
        CHECK_EQUAL(config.bin_shift, 12u);
    }
    Config config;
    CHECK(config.write(reg::bin_shift, 5));
    CHECK_EQUAL(config.bin_shift, 5u);
}

TEST(bin_rule)
{
    CHECK_EQUAL(pair_bin(0, 0), 1024);
    CHECK_EQUAL(pair_bin(-1, 0), 1023);
    CHECK_EQUAL(pair_bin(-1024, 0), 0);
    CHECK_EQUAL(pair_bin(-1025, 0), -1);
    CHECK_EQUAL(pair_bin(1023, 0), 2047);
    CHECK_EQUAL(pair_bin(1024, 0), -1);
    CHECK_EQUAL(pair_bin(-4096, 2), 0);
    CHECK_EQUAL(pair_bin(-4095, 2), 0);
    CHECK_EQUAL(pair_bin(-4, 2), 1023);
    CHECK_EQUAL(pair_bin(-1, 2), 1023);
    CHECK_EQUAL(pair_bin(3, 2), 1024);
}

TEST(pairs_at_both_bounds_k0)
{
    // d = -1024 lands in bin 0
    Prediction low = one_pair(0, 0, -1024, false);
    CHECK_EQUAL(low.bin(0, 0), 1u);
    CHECK_EQUAL(inputs::histogram_total(low, 0), 1u);

    // d = 1023 lands in bin 2047
    Prediction high = one_pair(0, 0, 1023, false);
    CHECK_EQUAL(high.bin(0, 2047), 1u);
    CHECK_EQUAL(inputs::histogram_total(high, 0), 1u);

    // d = 1024 is counted nowhere, the reverse key sees -1024 in bin 0
    Prediction outside = one_pair(0, 0, 1024, true);
    CHECK_EQUAL(inputs::histogram_total(outside, 0), 0u);
    CHECK_EQUAL(outside.bin(1, 0), 1u);
    CHECK_EQUAL(inputs::histogram_total(outside, 1), 1u);
    CHECK_EQUAL(outside.increments, 1u);

    // d = -1025 is counted nowhere in either orientation
    Prediction beyond = one_pair(0, 0, -1025, true);
    CHECK_EQUAL(beyond.increments, 0u);
}

TEST(pairs_at_both_bounds_k12)
{
    // half-span 1024 x 4096 LSB is 1024 coarse ticks
    Prediction low = one_pair(12, -1024, 0, false);
    CHECK_EQUAL(low.bin(0, 0), 1u);
    CHECK_EQUAL(inputs::histogram_total(low, 0), 1u);

    Prediction high = one_pair(12, 1024, -1, false);
    CHECK_EQUAL(high.bin(0, 2047), 1u);
    CHECK_EQUAL(inputs::histogram_total(high, 0), 1u);

    Prediction outside = one_pair(12, 1024, 0, true);
    CHECK_EQUAL(inputs::histogram_total(outside, 0), 0u);
    CHECK_EQUAL(outside.bin(1, 0), 1u);

    Prediction beyond = one_pair(12, -1024, -1, true);
    CHECK_EQUAL(beyond.increments, 0u);
}

TEST(duplicate_keys_count_in_lowest)
{
    Config config;
    config.key[1] = make_key(0, 4, 0, 0, false);
    config.key[3] = make_key(0, 4, 0, 0);
    config.key[7] = make_key(0, 4, 0, 0);
    config.key[9] = make_key(5, 5, 0, 0);
    config.key[10] = make_key(0, 4, 1, 0);
    ModelInput input;
    inputs::add_tag(input, 0, 100, 0);
    inputs::add_tag(input, 4, 101, 0);
    inputs::add_tag(input, 5, 102, 0);
    inputs::add_tag(input, 5, 103, 0);
    inputs::add_tag(input, 0, 200, 0, 1);
    inputs::add_tag(input, 4, 200, 0);
    Prediction prediction = predict(config, input);

    // at k = 0 only the basis-1 pair at d = 0 is in range
    CHECK_EQUAL(inputs::histogram_total(prediction, 1), 0u);
    CHECK_EQUAL(inputs::histogram_total(prediction, 7), 0u);
    CHECK_EQUAL(inputs::histogram_total(prediction, 9), 0u);
    CHECK_EQUAL(prediction.bin(10, 1024), 1u);

    // at k = 3 the basis-0 pair at d = 4096 counts in bin 1536
    config.bin_shift = 3;
    prediction = predict(config, input);
    CHECK_EQUAL(prediction.bin(3, 1024 + 512), 1u);
    CHECK_EQUAL(inputs::histogram_total(prediction, 3), 1u);
    CHECK_EQUAL(inputs::histogram_total(prediction, 7), 0u);
    CHECK_EQUAL(inputs::histogram_total(prediction, 1), 0u);
    CHECK_EQUAL(inputs::histogram_total(prediction, 9), 0u);
}

TEST(wrap_of_44_bit_time)
{
    // coarse 2^32 - 1 with fine 4000 and coarse 2^32 with fine 96: d = 192
    Config config;
    config.key[0] = make_key(0, 4, 0, 0);
    config.key[1] = make_key(4, 0, 0, 0);
    config.raw_mask = 0x0011;
    config.stream_enable = true;
    ModelInput input;
    uint64_t before = (uint64_t(1) << 32) - 1;
    uint64_t after = unwrap_coarse(before, 0);
    CHECK_EQUAL(after, uint64_t(1) << 32);
    inputs::add_tag(input, 0, before, 250);
    inputs::add_tag(input, 4, after, 6);
    Prediction prediction = predict(config, input);
    CHECK_EQUAL(prediction.bin(0, 1024 + 192), 1u);
    CHECK_EQUAL(prediction.bin(1, 1024 - 192), 1u);
    CHECK_EQUAL(prediction.increments, 2u);

    // the device sees the second tag just after zero
    REQUIRE(prediction.records.size() == 2);
    CHECK_EQUAL(prediction.records[0], uint64_t(0x00000FFFFFFFFFA0ull));
    CHECK_EQUAL(prediction.records[1], uint64_t(0x0400000000000060ull));
}

TEST(pairs_match_every_pair_search)
{
    // random tags against a search over every pair
    Random random(7);
    Config config;
    config.bin_shift = 4;
    for (int h = 0; h < histograms; ++h) {
        int start = static_cast<int>(random.bits() % channels);
        int stop = static_cast<int>(random.bits() % channels);
        config.key[h] = make_key(start, stop, random.bits() & 1, random.bits() & 1, (random.bits() % 8) != 0);
    }
    std::vector<MergedTag> tags;
    int64_t time = 1000;
    for (int i = 0; i < 3000; ++i) {
        time += static_cast<int64_t>(random.bits() % 3000);
        tags.push_back(inputs::merged(time, static_cast<int>(random.bits() % channels), random.bits() & 1));
    }
    std::stable_sort(tags.begin(), tags.end(), [](const MergedTag& a, const MergedTag& b) {
        return a.time != b.time ? a.time < b.time : a.channel < b.channel;
    });

    Prediction prediction;
    predict_merged(config, tags, 0, 0, prediction);

    std::vector<uint64_t> expected(size_t(histograms) * bins, 0);
    PairCounter lookup(config);
    for (size_t i = 0; i < tags.size(); ++i)
        for (size_t j = 0; j < tags.size(); ++j) {
            if (i == j || tags[i].channel == tags[j].channel)
                continue;
            int h = lookup.histogram_of(tags[i].channel, tags[j].channel, tags[i].basis, tags[j].basis);
            int bin = pair_bin(tags[j].time - tags[i].time, config.bin_shift);
            if (h >= 0 && bin >= 0)
                ++expected[size_t(h) * bins + bin];
        }
    uint64_t total = 0;
    for (uint64_t count : expected)
        total += count;
    CHECK(total > 1000);
    CHECK(prediction.histogram == expected);
}
