// Stream record tests

#include "check.hpp"
#include "inputs.hpp"

using namespace sheave;

namespace {

Config streaming()
{
    Config config;
    config.raw_mask = 0x0001;
    config.stream_enable = true;
    return config;
}

// per_period tags of channel 0 in every 250-tick period
std::vector<MergedTag> periodic(int periods, int per_period)
{
    std::vector<MergedTag> tags;
    for (int period = 0; period < periods; ++period)
        for (int i = 0; i < per_period; ++i)
            tags.push_back(inputs::merged((int64_t(period) * 250 + i * 14) << fine_bits, 0));
    return tags;
}

int type_of(uint64_t record)
{
    return static_cast<int>(record >> 60);
}

}  // namespace

TEST(token_bucket_at_16_mtag_per_second)
{
    std::vector<MergedTag> tags = periodic(400, 16);
    Prediction prediction;
    predict_merged(streaming(), tags, 0, 0, prediction);
    CHECK_EQUAL(prediction.counters.stream_drops, 0u);
    CHECK_EQUAL(prediction.records.size(), tags.size());
}

TEST(token_bucket_above_16_mtag_per_second)
{
    // 17 a period: 128 - 17 = 111 left after period 0, one less each period,
    // so period 112 is the first to drop its last tag
    std::vector<MergedTag> tags = periodic(120, 17);
    Prediction prediction;
    predict_merged(streaming(), tags, 0, 0, prediction);
    CHECK_EQUAL(prediction.counters.stream_drops, 8u);
    CHECK_EQUAL(prediction.pending_drops, 1u);

    size_t tag_records = 0;
    size_t drop_records = 0;
    for (uint64_t record : prediction.records) {
        if (type_of(record) == 0)
            ++tag_records;
        if (type_of(record) == 2) {
            ++drop_records;
            CHECK_EQUAL(record & count_mask, 1u);
        }
    }
    CHECK_EQUAL(tag_records, 120u * 17 - 8);
    CHECK_EQUAL(drop_records, 7u);

    // the first drop record precedes the first tag of period 113
    size_t position = 112 * 17 + 16;
    REQUIRE(prediction.records.size() > position + 1);
    CHECK_EQUAL(type_of(prediction.records[position]), 2);
    CHECK_EQUAL(prediction.records[position + 1] & time_mask, uint64_t(113 * 250) << fine_bits);
    CHECK_EQUAL(prediction.records[position - 1] & time_mask, uint64_t(112 * 250 + 15 * 14) << fine_bits);
}

TEST(time_record_at_exact_boundary)
{
    // one tag an LSB before T_1 and one exactly at T_1
    int64_t boundary = int64_t(time_record_ticks) << fine_bits;
    std::vector<MergedTag> tags{inputs::merged(boundary - 1, 0), inputs::merged(boundary, 0)};
    Prediction prediction;
    predict_merged(streaming(), tags, 1, time_record_ticks + 1, prediction);
    REQUIRE(prediction.records.size() == 3);
    CHECK_EQUAL(prediction.records[0], uint64_t(boundary - 1));
    CHECK_EQUAL(prediction.records[1], (uint64_t(3) << 60) | uint64_t(boundary));
    CHECK_EQUAL(prediction.records[2], uint64_t(boundary));
    CHECK_EQUAL(time_record_ticks, 409600u);
}

TEST(time_records_without_tags)
{
    std::vector<MergedTag> tags;
    Prediction prediction;
    predict_merged(streaming(), tags, 0, 3 * time_record_ticks, prediction);
    REQUIRE(prediction.records.size() == 3);
    CHECK_EQUAL(prediction.records[2], (uint64_t(3) << 60) | (uint64_t(2 * time_record_ticks) << fine_bits));

    Config disabled = streaming();
    disabled.stream_enable = false;
    predict_merged(disabled, tags, 0, 3 * time_record_ticks, prediction);
    CHECK_EQUAL(prediction.records.size(), 0u);
}

TEST(label_enable_and_label_field)
{
    // slots 0 and 1 on channels 2 and 3, label 3 enabled, raw mask on channel 3
    Config config;
    config.stream_enable = true;
    config.nfold_channels = 0x32;
    config.nfold_enable = 0x03;
    config.window[0] = 100;
    config.raw_mask = 0x0008;
    config.label_enable[0] = 1u << 3;
    std::vector<MergedTag> tags{inputs::merged(1000, 2, 1), inputs::merged(1050, 3), inputs::merged(5000, 2),
                                inputs::merged(9000, 3), inputs::merged(9001, 7)};
    Prediction prediction;
    predict_merged(config, tags, 0, 0, prediction);
    REQUIRE(prediction.records.size() == 3);
    CHECK_EQUAL(prediction.records[0], (uint64_t(2) << 56) | (uint64_t(1) << 55) | (uint64_t(3) << 44) | 1000u);
    CHECK_EQUAL(prediction.records[1], (uint64_t(3) << 56) | (uint64_t(3) << 44) | 1050u);

    // the lone channel 3 tag has label 2, which is not enabled, so its field is 0
    CHECK_EQUAL(prediction.records[2], (uint64_t(3) << 56) | 9000u);
    CHECK_EQUAL(prediction.label[0x2], 1u);
    CHECK_EQUAL(prediction.label[0x1], 1u);

    // label 0 never streams a tag, even with bit 0 set
    config.raw_mask = 0;
    config.label_enable[0] = 1u;
    predict_merged(config, tags, 0, 0, prediction);
    CHECK_EQUAL(prediction.records.size(), 0u);
}
