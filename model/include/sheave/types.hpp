// Correlator constants and tag types
#pragma once

#include <cstddef>
#include <cstdint>

namespace sheave {

// sizes
constexpr int boards = 4;
constexpr int channels_per_board = 4;
constexpr int channels = 16;
constexpr int fine_bits = 12;
constexpr int time_bits = 44;
constexpr int delay_bits = 20;
constexpr int codes = 256;
constexpr uint64_t calibration_window = 1u << 16;
constexpr uint64_t calibration_swap_delay = 1024;
constexpr int histograms = 48;
constexpr int bins = 2048;
constexpr int bin_shift_max = 12;
constexpr int nfold_slots = 8;
constexpr int nfold_pairs = 28;
constexpr int nfold_open_groups = 4;

// A group closes at the 48th merged tag after its opener, so 64 delay-line entries never fill
constexpr size_t nfold_tag_limit = 48;
constexpr int labels = 256;
constexpr int reference_ticks = 25;
constexpr int marker_period_log2 = 20;
constexpr uint64_t time_record_ticks = (uint64_t(1) << 14) * reference_ticks;
constexpr uint64_t token_period_ticks = 250;
constexpr int token_refill = 16;
constexpr int token_capacity = 128;

constexpr uint64_t time_mask = (uint64_t(1) << time_bits) - 1;
constexpr uint64_t count_mask = (uint64_t(1) << 48) - 1;
constexpr double coarse_ns = 4.0;
constexpr double unit_interval_ns = 2.0;

// stream record types
constexpr uint64_t record_tag = 0;
constexpr uint64_t record_gap = 1;
constexpr uint64_t record_drop = 2;
constexpr uint64_t record_time = 3;

// Raw tag as a board sends it. The coarse count is unwrapped (no 2^32 wrap),
// the frame carries its low 32 bits.
struct RawTag {
    uint64_t coarse = 0;
    uint8_t code = 0;
    uint8_t channel = 0;
    uint8_t basis = 0;
};

// Calibrated, delayed tag of one channel. Times are unwrapped LSB counts and
// can be negative near zero, the device sees them modulo 2^44.
struct ChannelTag {
    int64_t time = 0;
    uint8_t channel = 0;
    uint8_t basis = 0;
};

struct MergedTag {
    int64_t time = 0;
    uint8_t channel = 0;
    uint8_t basis = 0;
    uint8_t label = 0;
};

inline uint64_t device_time(int64_t time) { return static_cast<uint64_t>(time) & time_mask; }

// Extend a 32-bit coarse count to the unwrapped count nearest to reference.
inline uint64_t unwrap_coarse(uint64_t reference, uint32_t coarse)
{
    int32_t step = static_cast<int32_t>(coarse - static_cast<uint32_t>(reference));
    return reference + static_cast<int64_t>(step);
}

}  // namespace sheave
