// N-fold label counter

#include "sheave/model.hpp"

#include <algorithm>

namespace sheave {

NfoldCounter::NfoldCounter(const Config& config)
{
    // map channels to the lowest enabled slot holding them
    slot_of_.fill(-1);
    for (int slot = nfold_slots - 1; slot >= 0; --slot)
        if (config.slot_enabled(slot))
            slot_of_[config.slot_channel(slot)] = slot;

    for (int i = 0; i < nfold_slots; ++i) {
        close_span_[i] = 0;
        for (int j = 0; j < nfold_slots; ++j) {
            if (i == j)
                continue;
            int64_t window = config.window[nfold_pair(i, j)];
            window_[i * nfold_slots + j] = window;
            if (config.slot_enabled(j) && window > close_span_[i])
                close_span_[i] = window;
        }
    }
}

void NfoldCounter::close(Group& group)
{
    counts_[group.mask] = (counts_[group.mask] + 1) & count_mask;
    for (size_t member : group.members)
        label_[member] = group.mask;
}

void NfoldCounter::close_before(int64_t time, size_t sequence)
{
    auto ended = [time, sequence](const Group& group) {
        return group.close_after < time || sequence - group.opener_sequence >= nfold_tag_limit;
    };
    for (Group& group : open_)
        if (ended(group))
            close(group);
    open_.erase(std::remove_if(open_.begin(), open_.end(), ended), open_.end());
}

size_t NfoldCounter::add(const MergedTag& tag)
{
    size_t sequence = label_.size();
    label_.push_back(0);

    // the tag itself bounds the stream, so it closes groups first
    close_before(tag.time, sequence);

    int slot = slot_of_[tag.channel];
    if (slot < 0)
        return sequence;

    // join the oldest group that takes it
    for (Group& group : open_) {
        if ((group.mask >> slot) & 1)
            continue;
        bool fits = true;
        for (int member = 0; member < nfold_slots && fits; ++member)
            if ((group.mask >> member) & 1)
                fits = tag.time - group.time[member] <= window_[slot * nfold_slots + member];
        if (fits) {
            group.mask |= uint8_t(1) << slot;
            group.time[slot] = tag.time;
            group.members.push_back(sequence);
            return sequence;
        }
    }

    // open a group or count the overflow
    if (open_.size() >= size_t(nfold_open_groups)) {
        ++overflows_;
        return sequence;
    }
    Group group;
    group.opener_time = tag.time;
    group.opener_sequence = sequence;
    group.close_after = tag.time + close_span_[slot];
    group.mask = uint8_t(1) << slot;
    group.time.fill(0);
    group.time[slot] = tag.time;
    group.members.push_back(sequence);
    open_.push_back(std::move(group));
    return sequence;
}

void NfoldCounter::finish()
{
    for (Group& group : open_)
        close(group);
    open_.clear();
}

}  // namespace sheave
