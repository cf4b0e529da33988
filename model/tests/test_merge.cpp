// Merge order tests

#include "check.hpp"
#include "inputs.hpp"

using namespace sheave;

namespace {

Prediction tie_case(bool reverse)
{
    Config config;
    config.key[0] = make_key(1, 2, 0, 0);
    config.key[1] = make_key(2, 1, 0, 0);
    config.raw_mask = 0x0006;
    config.stream_enable = true;
    ModelInput input;
    if (reverse) {
        inputs::add_tag(input, 2, 300, 9);
        inputs::add_tag(input, 1, 300, 9);
    } else {
        inputs::add_tag(input, 1, 300, 9);
        inputs::add_tag(input, 2, 300, 9);
    }
    inputs::add_tag(input, 3, 301, 0);
    return predict(config, input);
}

}  // namespace

TEST(equal_times_leave_in_channel_order)
{
    Prediction reverse = tie_case(true);
    Prediction forward = tie_case(false);
    REQUIRE(reverse.merged.size() == 3);
    CHECK_EQUAL(reverse.merged[0].channel, 1);
    CHECK_EQUAL(reverse.merged[1].channel, 2);
    CHECK_EQUAL(reverse.merged[0].time, reverse.merged[1].time);
    CHECK_EQUAL(reverse.merged[2].channel, 3);
    CHECK(reverse.records == forward.records);
    CHECK(reverse.histogram == forward.histogram);

    // d = 0 in both orientations lands in bin 1024
    CHECK_EQUAL(reverse.bin(0, 1024), 1u);
    CHECK_EQUAL(reverse.bin(1, 1024), 1u);
    CHECK_EQUAL(reverse.counters.merged, 3u);
}

TEST(merged_order_across_boards)
{
    ModelInput input;
    inputs::add_tag(input, 12, 50, 0);
    inputs::add_tag(input, 12, 52, 0);
    inputs::add_tag(input, 0, 51, 255);
    inputs::add_tag(input, 5, 51, 255);
    inputs::add_tag(input, 5, 52, 0);
    Config config;
    config.delay[12] = 4096 + 4081;
    Prediction prediction = predict(config, input);
    std::vector<int> order;
    for (const MergedTag& tag : prediction.merged)
        order.push_back(tag.channel);

    // channel 12 at 50 plus its delay lands one LSB after code 255 of coarse 51
    std::vector<int> expected{0, 5, 12, 5, 12};
    CHECK(order == expected);
}

TEST(inverted_tag_of_one_channel_is_late)
{
    std::array<std::vector<ChannelTag>, channels> tags;
    tags[3].push_back({1000, 3, 0});
    tags[3].push_back({999, 3, 0});
    tags[3].push_back({1000, 3, 1});
    tags[4].push_back({998, 4, 0});
    Counters counters;
    std::vector<MergedTag> merged = merge_channels(tags, &counters);
    CHECK_EQUAL(counters.channel_late[3], 1u);
    CHECK_EQUAL(counters.merged, 3u);
    REQUIRE(merged.size() == 3);
    CHECK_EQUAL(merged[0].channel, 4);
    CHECK_EQUAL(merged[1].basis, 0);
    CHECK_EQUAL(merged[2].basis, 1);
}
