// Code-density calibration

#include "sheave/model.hpp"

#include <algorithm>

namespace sheave {

CalibrationTable linear_table()
{
    CalibrationTable table{};
    for (int code = 0; code < codes; ++code)
        table[code] = static_cast<uint16_t>(16 * code);
    return table;
}

CalibrationTable build_table(const CodeCounts& counts)
{
    CalibrationTable table{};
    uint64_t below = 0;
    for (int code = 0; code < codes; ++code) {
        uint64_t entry = (2 * below + counts[code]) >> 5;
        table[code] = static_cast<uint16_t>(std::min<uint64_t>(entry, 4095));
        below += counts[code];
    }
    return table;
}

ChannelCalibration::ChannelCalibration()
{
    restart();
}

void ChannelCalibration::restart()
{
    counts_.fill(0);
    active_ = linear_table();
    active_window_ = -1;
    pending_window_ = -1;
    index_ = 0;
}

uint16_t ChannelCalibration::convert(uint8_t code)
{
    uint16_t fine = active_[code];
    ++counts_[code];
    ++index_;

    // build the next table when a window completes
    if (index_ % calibration_window == 0) {
        pending_ = build_table(counts_);
        pending_window_ = static_cast<int64_t>(index_ / calibration_window) - 1;
        swap_at_ = index_ + calibration_swap_delay;
        counts_.fill(0);
        built_.push_back({static_cast<uint64_t>(pending_window_), swap_at_, pending_});
    }

    // swap once the count reaches (w+1) M + 1024
    if (pending_window_ >= 0 && index_ == swap_at_) {
        active_ = pending_;
        active_window_ = pending_window_;
        pending_window_ = -1;
        ++tables_;
    }
    return fine;
}

}  // namespace sheave
