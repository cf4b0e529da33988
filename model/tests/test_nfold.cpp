// N-fold tests

#include "check.hpp"
#include "inputs.hpp"

using namespace sheave;

namespace {

constexpr int64_t nanosecond = 1024;

// slots 0, 1, 2 hold channels 0, 5 and 9
Config three_slots(int64_t window_ab, int64_t window_ac, int64_t window_bc)
{
    Config config;
    config.nfold_channels = 0x950;
    config.nfold_enable = 0x07;
    config.window[nfold_pair(0, 1)] = static_cast<uint16_t>(window_ab);
    config.window[nfold_pair(0, 2)] = static_cast<uint16_t>(window_ac);
    config.window[nfold_pair(1, 2)] = static_cast<uint16_t>(window_bc);
    return config;
}

Prediction run(const Config& config, std::vector<MergedTag> tags)
{
    Prediction prediction;
    predict_merged(config, tags, 0, 0, prediction);
    prediction.merged = tags;
    return prediction;
}

}  // namespace

TEST(pair_numbering)
{
    CHECK_EQUAL(nfold_pair(0, 1), 0);
    CHECK_EQUAL(nfold_pair(0, 7), 6);
    CHECK_EQUAL(nfold_pair(1, 2), 7);
    CHECK_EQUAL(nfold_pair(2, 1), 7);
    CHECK_EQUAL(nfold_pair(6, 7), 27);
}

TEST(window_ab_ac_10ns_bc_2ns_gives_no_abc)
{
    // A = 0, B = 1 ns, C = 9 ns: C is 8 ns after B, beyond the 2 ns window
    int64_t base = 1000000;
    Config config = three_slots(10 * nanosecond, 10 * nanosecond, 2 * nanosecond);
    Prediction prediction = run(config, {inputs::merged(base, 0), inputs::merged(base + nanosecond, 5),
                                         inputs::merged(base + 9 * nanosecond, 9)});
    CHECK_EQUAL(prediction.label[0x3], 1u);
    CHECK_EQUAL(prediction.label[0x4], 1u);
    CHECK_EQUAL(prediction.label[0x7], 0u);
    CHECK_EQUAL(prediction.merged[0].label, 0x3);
    CHECK_EQUAL(prediction.merged[1].label, 0x3);
    CHECK_EQUAL(prediction.merged[2].label, 0x4);
    CHECK_EQUAL(prediction.counters.nfold_overflows, 0u);

    // with BC = 8 ns the same tags form ABC
    config = three_slots(10 * nanosecond, 10 * nanosecond, 8 * nanosecond);
    prediction = run(config, {inputs::merged(base, 0), inputs::merged(base + nanosecond, 5),
                              inputs::merged(base + 9 * nanosecond, 9)});
    CHECK_EQUAL(prediction.label[0x7], 1u);
    CHECK_EQUAL(prediction.label[0x3], 0u);
}

TEST(window_bound_is_inclusive)
{
    Config config = three_slots(10 * nanosecond, 10 * nanosecond, 10 * nanosecond);
    Prediction inside = run(config, {inputs::merged(0, 0), inputs::merged(10 * nanosecond, 5)});
    CHECK_EQUAL(inside.label[0x3], 1u);
    Prediction outside = run(config, {inputs::merged(0, 0), inputs::merged(10 * nanosecond + 1, 5)});
    CHECK_EQUAL(outside.label[0x3], 0u);
    CHECK_EQUAL(outside.label[0x1], 1u);
    CHECK_EQUAL(outside.label[0x2], 1u);
}

TEST(four_open_groups_then_overflow)
{
    // five slot-0 tags inside one window: four groups, then an overflow
    Config config = three_slots(10 * nanosecond, 10 * nanosecond, 10 * nanosecond);
    std::vector<MergedTag> tags;
    for (int i = 0; i < 5; ++i)
        tags.push_back(inputs::merged(i, 0));
    tags.push_back(inputs::merged(4, 3));
    tags.push_back(inputs::merged(100 * nanosecond, 0));
    Prediction prediction = run(config, tags);
    CHECK_EQUAL(prediction.counters.nfold_overflows, 1u);
    CHECK_EQUAL(prediction.label[0x1], 5u);
    CHECK_EQUAL(prediction.merged[4].label, 0);
    CHECK_EQUAL(prediction.merged[5].label, 0);

    // a tag past the first opener plus its longest window frees a group
    tags[4].time = 10 * nanosecond + 1;
    tags[5].time = 10 * nanosecond + 1;
    prediction = run(config, tags);
    CHECK_EQUAL(prediction.counters.nfold_overflows, 0u);
    CHECK_EQUAL(prediction.label[0x1], 6u);
}

TEST(oldest_group_takes_the_tag)
{
    // B fits both open A groups and joins the older one
    Config config = three_slots(10 * nanosecond, 10 * nanosecond, 10 * nanosecond);
    Prediction prediction = run(config, {inputs::merged(0, 0), inputs::merged(nanosecond, 0),
                                         inputs::merged(2 * nanosecond, 5)});
    CHECK_EQUAL(prediction.merged[0].label, 0x3);
    CHECK_EQUAL(prediction.merged[1].label, 0x1);
    CHECK_EQUAL(prediction.merged[2].label, 0x3);
}

TEST(disabled_slot_and_duplicate_channel)
{
    // slot 3 repeats channel 0 and slot 2 is off, so channel 9 is in no group
    Config config = three_slots(10 * nanosecond, 10 * nanosecond, 10 * nanosecond);
    config.nfold_channels = 0x0950;
    config.nfold_enable = 0x0B;
    Prediction prediction = run(config, {inputs::merged(0, 0), inputs::merged(nanosecond, 9),
                                         inputs::merged(2 * nanosecond, 0)});
    CHECK_EQUAL(prediction.merged[1].label, 0);
    CHECK_EQUAL(prediction.label[0x1], 2u);
    CHECK_EQUAL(prediction.label[0x8], 0u);
}

TEST(group_closes_at_the_48th_merged_tag)
{
    // opener on channel 0, 47 tags of an unchosen channel, then channel 5 still inside the window
    int64_t base = 2000000;
    Config config = three_slots(60 * nanosecond, 60 * nanosecond, 60 * nanosecond);
    std::vector<MergedTag> tags{inputs::merged(base, 0)};
    for (int i = 1; i <= 47; ++i)
        tags.push_back(inputs::merged(base + i * 16, 3));
    tags.push_back(inputs::merged(base + 48 * 16, 5));
    Prediction prediction = run(config, tags);
    CHECK_EQUAL(prediction.merged[48].label, 0x2);
    CHECK_EQUAL(prediction.label[0x1], 1u);
    CHECK_EQUAL(prediction.label[0x2], 1u);
    CHECK_EQUAL(prediction.label[0x3], 0u);

    // one tag fewer in between and channel 5 joins
    tags.erase(tags.begin() + 47);
    prediction = run(config, tags);
    CHECK_EQUAL(prediction.merged[47].label, 0x3);
    CHECK_EQUAL(prediction.label[0x3], 1u);
}
