// Tag filter records

#include "sheave/model.hpp"

#include <algorithm>

namespace sheave {

uint64_t tag_record(const MergedTag& tag, uint8_t label_field)
{
    return record_tag << 60 | uint64_t(tag.channel & 0xF) << 56 | uint64_t(tag.basis & 1) << 55 |
           uint64_t(label_field) << 44 | device_time(tag.time);
}

uint64_t drop_record(uint64_t dropped)
{
    return record_drop << 60 | (dropped & count_mask);
}

uint64_t time_record(uint64_t coarse)
{
    return record_time << 60 | device_time(static_cast<int64_t>(coarse << fine_bits));
}

static int64_t floor_divide(int64_t value, int64_t divisor)
{
    int64_t quotient = value / divisor;
    if (value % divisor != 0 && value < 0)
        --quotient;
    return quotient;
}

StreamFilter::StreamFilter(const Config& config, uint64_t time_records_first, uint64_t time_records_last)
    : config_(config), last_record_(time_records_last)
{
    next_record_ = (time_records_first + time_record_ticks - 1) / time_record_ticks * time_record_ticks;
}

void StreamFilter::time_records_through(int64_t time)
{
    while (next_record_ < last_record_ && static_cast<int64_t>(next_record_ << fine_bits) <= time) {
        records_.push_back(time_record(next_record_));
        next_record_ += time_record_ticks;
    }
}

void StreamFilter::add(const MergedTag& tag)
{
    if (!config_.stream_enable)
        return;
    bool by_label = tag.label != 0 && config_.label_enabled(tag.label);
    bool by_mask = (config_.raw_mask >> tag.channel) & 1;
    if (!by_label && !by_mask)
        return;

    // refill by 250-tick periods of tag time
    int64_t period = floor_divide(tag.time >> fine_bits, token_period_ticks);
    if (started_) {
        int64_t refill = int64_t(token_refill) * (period - previous_period_);
        tokens_ = static_cast<int>(std::min<int64_t>(token_capacity, tokens_ + refill));
    }
    started_ = true;
    previous_period_ = period;

    if (tokens_ == 0) {
        ++drops_;
        ++pending_drops_;
        return;
    }
    --tokens_;

    // time records, then the drop count, then the tag
    time_records_through(tag.time);
    if (pending_drops_ != 0) {
        records_.push_back(drop_record(pending_drops_));
        pending_drops_ = 0;
    }
    records_.push_back(tag_record(tag, by_label ? tag.label : 0));
    ++streamed_;
}

void StreamFilter::finish()
{
    if (!config_.stream_enable)
        return;
    time_records_through(static_cast<int64_t>(last_record_ << fine_bits));
}

}  // namespace sheave
