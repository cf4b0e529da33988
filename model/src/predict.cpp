// Prediction from board tags

#include "sheave/model.hpp"

#include <algorithm>
#include <stdexcept>

namespace sheave {

std::vector<MergedTag> merge_channels(const std::array<std::vector<ChannelTag>, channels>& tags,
                                      Counters* counters)
{
    std::vector<MergedTag> merged;
    for (int channel = 0; channel < channels; ++channel) {
        bool any = false;
        int64_t newest = 0;
        for (const ChannelTag& tag : tags[channel]) {
            // a tag behind an earlier tag of its own channel is dropped as late
            if (any && tag.time < newest) {
                if (counters)
                    ++counters->channel_late[channel];
                continue;
            }
            any = true;
            newest = tag.time;
            merged.push_back({tag.time, static_cast<uint8_t>(channel), tag.basis, 0});
        }
    }

    std::stable_sort(merged.begin(), merged.end(), [](const MergedTag& a, const MergedTag& b) {
        return a.time != b.time ? a.time < b.time : a.channel < b.channel;
    });
    if (counters)
        counters->merged += merged.size();
    return merged;
}

void predict_merged(const Config& config, std::vector<MergedTag>& merged, uint64_t time_records_first,
                    uint64_t time_records_last, Prediction& prediction)
{
    if (config.bin_shift > unsigned(bin_shift_max))
        throw std::invalid_argument("BIN_SHIFT above 12");

    // pairs and groups in merged order
    PairCounter pairs(config);
    NfoldCounter nfold(config);
    for (const MergedTag& tag : merged) {
        pairs.add(tag);
        nfold.add(tag);
    }
    nfold.finish();
    for (size_t sequence = 0; sequence < merged.size(); ++sequence)
        merged[sequence].label = nfold.label_of(sequence);

    // stream records
    StreamFilter filter(config, time_records_first, time_records_last);
    for (const MergedTag& tag : merged)
        filter.add(tag);
    filter.finish();

    prediction.histogram = pairs.counts();
    for (uint64_t& count : prediction.histogram)
        count &= count_mask;
    prediction.label = nfold.counts();
    prediction.records = filter.records();
    prediction.pending_drops = filter.pending_drops();
    prediction.increments = pairs.increments();
    prediction.deepest_walk = pairs.deepest_walk();
    prediction.counters.nfold_overflows = nfold.overflows();
    prediction.counters.stream_drops = filter.drops();
}

static bool accepted(uint64_t coarse, const std::vector<CoarseInterval>& accept)
{
    if (accept.empty())
        return true;
    for (const CoarseInterval& interval : accept)
        if (coarse >= interval.begin && coarse < interval.end)
            return true;
    return false;
}

Prediction predict(const Config& config, const ModelInput& input)
{
    if (config.bin_shift > unsigned(bin_shift_max))
        throw std::invalid_argument("BIN_SHIFT above 12");
    if (!std::is_sorted(input.calibration_restarts.begin(), input.calibration_restarts.end()))
        throw std::invalid_argument("calibration restarts out of order");

    Prediction prediction;
    std::array<ChannelCalibration, channels> calibration;
    std::array<size_t, channels> next_restart{};
    std::array<std::vector<ChannelTag>, channels> channel_tags;
    std::array<int64_t, channels> newest{};
    std::array<bool, channels> any{};

    // calibrate and delay every accepted tag
    for (int board = 0; board < boards; ++board) {
        for (const RawTag& raw : input.board[board].tags) {
            if (!accepted(raw.coarse, input.board[board].accept))
                continue;
            int channel = board * channels_per_board + (raw.channel & 3);
            ChannelCalibration& channel_calibration = calibration[channel];

            // restarts take effect at the first tag at or after their coarse count
            const std::vector<uint64_t>& restarts = input.calibration_restarts;
            while (next_restart[channel] < restarts.size() && raw.coarse >= restarts[next_restart[channel]]) {
                channel_calibration.restart();
                ++next_restart[channel];
            }

            ConvertedTag converted;
            converted.coarse = raw.coarse;
            converted.code = raw.code;
            converted.basis = raw.basis & 1;
            converted.index = channel_calibration.index();
            converted.window = channel_calibration.active_window();
            converted.fine = channel_calibration.convert(raw.code);
            converted.time = static_cast<int64_t>(raw.coarse << fine_bits) + converted.fine + config.delay[channel];
            converted.late = any[channel] && converted.time < newest[channel];
            if (!converted.late) {
                any[channel] = true;
                newest[channel] = converted.time;
            }
            prediction.converted[channel].push_back(converted);
            channel_tags[channel].push_back({converted.time, static_cast<uint8_t>(channel), converted.basis});
            ++prediction.counters.channel_tags[channel];
        }
    }
    for (int channel = 0; channel < channels; ++channel) {
        prediction.tables[channel] = calibration[channel].built();
        prediction.counters.channel_tables[channel] = calibration[channel].tables();
    }

    prediction.merged = merge_channels(channel_tags, &prediction.counters);
    predict_merged(config, prediction.merged, input.time_records_first, input.time_records_last, prediction);
    return prediction;
}

}  // namespace sheave
