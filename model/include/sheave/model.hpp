// Bit-exact correlator model
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "sheave/config.hpp"
#include "sheave/types.hpp"

namespace sheave {

using CalibrationTable = std::array<uint16_t, codes>;
using CodeCounts = std::array<uint32_t, codes>;

CalibrationTable linear_table();
CalibrationTable build_table(const CodeCounts& counts);

// Calibration of one channel
class ChannelCalibration {
public:
    struct Built {
        uint64_t window = 0;       // window w the counts came from
        uint64_t first_index = 0;  // first tag number it converts, (w+1) M + 1024
        CalibrationTable table{};
    };

    ChannelCalibration();

    void restart();

    // Number the next tag, count its code and return its calibrated fine part
    uint16_t convert(uint8_t code);

    uint64_t index() const { return index_; }
    int64_t active_window() const { return active_window_; }
    const CalibrationTable& active() const { return active_; }
    const std::vector<Built>& built() const { return built_; }
    uint64_t tables() const { return tables_; }

private:
    CodeCounts counts_{};
    CalibrationTable active_{};
    CalibrationTable pending_{};
    int64_t active_window_ = -1;
    int64_t pending_window_ = -1;
    uint64_t swap_at_ = 0;
    uint64_t index_ = 0;
    uint64_t tables_ = 0;
    std::vector<Built> built_;
};

// Bin of a pair with start at ta and stop at tb, -1 when out of range
int pair_bin(int64_t difference, unsigned bin_shift);

// Histogram counting of merged tags, searched by time through per-channel histories
class PairCounter {
public:
    explicit PairCounter(const Config& config);

    void add(const MergedTag& tag);

    // Histogram of the key, or -1. Duplicate enabled keys resolve to the lowest number.
    int histogram_of(int start, int stop, int start_basis, int stop_basis) const;

    uint64_t count(int histogram, int bin) const { return counts_[histogram * bins + bin]; }
    const std::vector<uint64_t>& counts() const { return counts_; }
    uint64_t increments() const { return increments_; }
    uint64_t deepest_walk() const { return deepest_walk_; }

private:
    struct Entry {
        int64_t time;
        uint8_t basis;
    };

    unsigned bin_shift_;
    int64_t span_;
    std::array<int16_t, channels * channels * 4> lookup_{};
    std::array<uint16_t, channels> partners_{};
    std::array<std::vector<Entry>, channels> history_;
    std::vector<uint64_t> counts_;
    uint64_t increments_ = 0;
    uint64_t deepest_walk_ = 0;
};

// N-fold groups and label counts
class NfoldCounter {
public:
    explicit NfoldCounter(const Config& config);

    // Take the next merged tag; returns its sequence number
    size_t add(const MergedTag& tag);

    // Close every open group, as when the stream bound passes them all
    void finish();

    uint8_t label_of(size_t sequence) const { return label_[sequence]; }
    const std::array<uint64_t, labels>& counts() const { return counts_; }
    uint64_t overflows() const { return overflows_; }
    int slot_of(int channel) const { return slot_of_[channel]; }
    int64_t close_span(int slot) const { return close_span_[slot]; }

private:
    struct Group {
        int64_t opener_time;
        size_t opener_sequence;
        int64_t close_after;
        uint8_t mask;
        std::array<int64_t, nfold_slots> time;
        std::vector<size_t> members;
    };

    void close_before(int64_t time, size_t sequence);
    void close(Group& group);

    std::array<int, channels> slot_of_{};
    std::array<int64_t, nfold_slots * nfold_slots> window_{};
    std::array<int64_t, nfold_slots> close_span_{};
    std::vector<Group> open_;
    std::vector<uint8_t> label_;
    std::array<uint64_t, labels> counts_{};
    uint64_t overflows_ = 0;
};

// Stream records of the tag filter, without gap records
class StreamFilter {
public:
    // Time records are predicted for T_k = k x 2^14 x 25 ticks with first <= T_k < last
    StreamFilter(const Config& config, uint64_t time_records_first, uint64_t time_records_last);

    void add(const MergedTag& tag);
    void finish();

    const std::vector<uint64_t>& records() const { return records_; }
    uint64_t drops() const { return drops_; }
    uint64_t pending_drops() const { return pending_drops_; }
    uint64_t streamed() const { return streamed_; }

private:
    void time_records_through(int64_t time);

    const Config& config_;
    uint64_t next_record_;
    uint64_t last_record_;
    bool started_ = false;
    int64_t previous_period_ = 0;
    int tokens_ = token_capacity;
    uint64_t drops_ = 0;
    uint64_t pending_drops_ = 0;
    uint64_t streamed_ = 0;
    std::vector<uint64_t> records_;
};

uint64_t tag_record(const MergedTag& tag, uint8_t label_field);
uint64_t drop_record(uint64_t dropped);
uint64_t time_record(uint64_t coarse);

// Model input
struct CoarseInterval {
    uint64_t begin = 0;  // first accepted coarse count
    uint64_t end = 0;    // first coarse count after the interval
};

struct BoardInput {
    std::vector<RawTag> tags;             // in the order the board sends them
    std::vector<CoarseInterval> accept;  // joined and running; empty accepts every tag
};

struct ModelInput {
    std::array<BoardInput, boards> board;
    std::vector<uint64_t> calibration_restarts;  // coarse counts, ascending
    uint64_t time_records_first = 0;
    uint64_t time_records_last = 0;
};

// Prediction
struct Counters {
    std::array<uint64_t, channels> channel_tags{};
    std::array<uint64_t, channels> channel_late{};
    std::array<uint64_t, channels> channel_tables{};
    uint64_t merged = 0;
    uint64_t nfold_overflows = 0;
    uint64_t stream_drops = 0;
    uint64_t pair_overruns = 0;
};

struct ConvertedTag {
    uint64_t coarse = 0;
    uint8_t code = 0;
    uint8_t basis = 0;
    uint64_t index = 0;   // tag number since the last calibration restart
    int64_t window = -1;  // window whose table converted it, -1 for the linear table
    uint16_t fine = 0;
    int64_t time = 0;
    bool late = false;
};

struct Prediction {
    std::array<std::vector<ConvertedTag>, channels> converted;
    std::array<std::vector<ChannelCalibration::Built>, channels> tables;
    std::vector<MergedTag> merged;
    std::vector<uint64_t> histogram;  // histogram x 2048 + bin
    std::array<uint64_t, labels> label{};
    std::vector<uint64_t> records;
    uint64_t pending_drops = 0;
    uint64_t increments = 0;
    uint64_t deepest_walk = 0;
    Counters counters;

    uint64_t bin(int histogram_number, int bin_number) const
    {
        return histogram[histogram_number * bins + bin_number];
    }
};

// Stages, usable alone
std::vector<MergedTag> merge_channels(const std::array<std::vector<ChannelTag>, channels>& tags,
                                      Counters* counters = nullptr);
void predict_merged(const Config& config, std::vector<MergedTag>& merged, uint64_t time_records_first,
                    uint64_t time_records_last, Prediction& prediction);

Prediction predict(const Config& config, const ModelInput& input);

}  // namespace sheave
