// Test inputs
#pragma once

#include "sheave/model.hpp"

namespace inputs {

inline void add_tag(sheave::ModelInput& input, int channel, uint64_t coarse, uint8_t code, uint8_t basis = 0)
{
    sheave::RawTag tag;
    tag.coarse = coarse;
    tag.code = code;
    tag.channel = static_cast<uint8_t>(channel % sheave::channels_per_board);
    tag.basis = basis;
    input.board[channel / sheave::channels_per_board].tags.push_back(tag);
}

inline sheave::MergedTag merged(int64_t time, int channel, int basis = 0)
{
    sheave::MergedTag tag;
    tag.time = time;
    tag.channel = static_cast<uint8_t>(channel);
    tag.basis = static_cast<uint8_t>(basis);
    return tag;
}

inline uint64_t histogram_total(const sheave::Prediction& prediction, int histogram)
{
    uint64_t total = 0;
    for (int bin = 0; bin < sheave::bins; ++bin)
        total += prediction.bin(histogram, bin);
    return total;
}

}  // namespace inputs
