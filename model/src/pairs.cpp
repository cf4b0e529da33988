// Pair histograms

#include "sheave/model.hpp"

namespace sheave {

int pair_bin(int64_t difference, unsigned bin_shift)
{
    int64_t half_span = int64_t(bins / 2) << bin_shift;
    if (difference < -half_span || difference >= half_span)
        return -1;
    return static_cast<int>(bins / 2 + (difference >> bin_shift));
}

static int lookup_index(int start, int stop, int start_basis, int stop_basis)
{
    return ((start * channels + stop) << 2) | start_basis << 1 | stop_basis;
}

PairCounter::PairCounter(const Config& config)
    : bin_shift_(config.bin_shift),
      span_(int64_t(bins / 2) << config.bin_shift),
      counts_(size_t(histograms) * bins, 0)
{
    lookup_.fill(-1);

    // resolve keys, lowest number first
    for (int h = histograms - 1; h >= 0; --h) {
        uint16_t key = config.key[h];
        if (!(key & 0x8000))
            continue;
        int start = (key >> 8) & 0xF;
        int stop = (key >> 4) & 0xF;
        if (start == stop)
            continue;
        lookup_[lookup_index(start, stop, (key >> 1) & 1, key & 1)] = static_cast<int16_t>(h);
        partners_[start] |= uint16_t(1) << stop;
        partners_[stop] |= uint16_t(1) << start;
    }
}

int PairCounter::histogram_of(int start, int stop, int start_basis, int stop_basis) const
{
    return lookup_[lookup_index(start, stop, start_basis, stop_basis)];
}

void PairCounter::add(const MergedTag& tag)
{
    int stop = tag.channel;
    for (int partner = 0; partner < channels; ++partner) {
        if (!((partners_[stop] >> partner) & 1))
            continue;

        // walk the partner history from its newest entry back
        const std::vector<Entry>& history = history_[partner];
        uint64_t walked = 0;
        for (size_t position = history.size(); position-- > 0;) {
            const Entry& entry = history[position];
            int64_t difference = tag.time - entry.time;
            ++walked;
            if (difference > span_)
                break;

            // orientation partner -> new tag
            int forward = histogram_of(partner, stop, entry.basis, tag.basis);
            if (forward >= 0 && difference < span_) {
                ++counts_[forward * bins + bins / 2 + (difference >> bin_shift_)];
                ++increments_;
            }

            // orientation new tag -> partner
            int backward = histogram_of(stop, partner, tag.basis, entry.basis);
            if (backward >= 0) {
                ++counts_[backward * bins + bins / 2 + ((-difference) >> bin_shift_)];
                ++increments_;
            }
        }
        if (walked > deepest_walk_)
            deepest_walk_ = walked;
    }

    history_[stop].push_back({tag.time, tag.basis});
}

}  // namespace sheave
