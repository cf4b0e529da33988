// Front-end board model
#pragma once

#include <deque>
#include <random>
#include <vector>

#include "sheave/types.hpp"
#include "testbench.hpp"

namespace tb {

// Decodes the reference and epoch pairs into markers
class MarkerDecoder {
public:
    struct Marker {
        Picoseconds start = 0;
        uint32_t index = 0;
    };

    void ref_change(Picoseconds time, bool level);
    void epoch_change(Picoseconds time, bool level);

    std::function<void(Picoseconds)> on_period;
    std::function<void(const Marker&)> on_marker;

    uint64_t markers() const { return markers_; }

private:
    bool level_at(Picoseconds time) const;
    void symbol(unsigned value, Picoseconds start);

    bool ref_level_ = false;
    bool epoch_level_ = false;
    bool have_period_ = false;
    Picoseconds period_start_ = 0;
    Picoseconds last_epoch_rise_ = 0;
    std::deque<std::pair<Picoseconds, bool>> epoch_history_;
    int state_ = 0;
    Marker current_;
    uint64_t markers_ = 0;
};

struct BoardSetup {
    int index = 0;
    double cable_ns = 20;         // reference and epoch path to the board
    double ppm = 0;               // residual offset while locked
    double wander_ppm = 0;
    double wander_period_ns = 50000;
    double free_ppm = 20;         // offset while not locked
    int pipeline_ticks = 8;       // detection to frame
    double lock_time_ns = 2000;   // reference needed before lock
    double idle_interval_ns = 900;
    uint64_t seed = 1;
    bool plugged = true;          // powered from the start of the run
};

// A tag as the board sent it
struct SentTag {
    sheave::RawTag tag;           // coarse in the board's count space (unwrapped)
    Picoseconds time = 0;         // frame start on the pins
};

class Board : public Actor {
public:
    enum class Mode { normal, silent, noise, unlocked, drifting, off };

    Board(Scheduler& scheduler, Pins& pins, const BoardSetup& setup);

    void power_on();
    void fire(int kind) override;

    // design outputs changed (called after every evaluation that changed them)
    void pins_changed(uint8_t ref_out, uint8_t epoch_out);

    // stimulus: tags in the board's count space, ascending coarse, channel 0..3
    void load(const std::vector<sheave::RawTag>& tags);
    void drop_pending();
    // Hold the loaded tags until the board has taken a marker that started at the pins at or after EPOCH. A
    // board that kept a valid count from before an epoch would otherwise send or skip them against the old count.
    void await_marker(Picoseconds epoch) { awaited_start_ = epoch; }
    void set_mode(Mode mode, double drift_ppm = 0);
    void corrupt_idle_frames(int count) { corrupt_pending_ += count; }

    // state
    const std::vector<SentTag>& sent() const { return sent_; }
    uint64_t frames_sent() const { return frames_sent_; }
    uint64_t idle_sent() const { return idle_sent_; }
    uint64_t corrupted() const { return corrupted_; }
    uint64_t skipped() const { return skipped_; }
    uint64_t late_sent() const { return late_sent_; }
    uint64_t markers() const { return decoder_.markers(); }
    size_t pending() const { return tags_.size() - next_tag_; }
    size_t queue_high_water() const { return queue_high_water_; }

private:
    enum Kind { ui_start, ui_centre, ref_low, ref_high, epoch_low, epoch_high };

    double ui_length_ps(double time_ps) const;
    uint64_t next_frame(bool send);
    void on_period(Picoseconds time);
    void on_marker(const MarkerDecoder::Marker& marker);

    Scheduler& scheduler_;
    Pins& pins_;
    BoardSetup setup_;
    std::mt19937_64 random_;
    MarkerDecoder decoder_;

    Mode mode_ = Mode::off;
    double drift_ppm_ = 0;
    bool powered_ = false;
    bool locked_ = false;
    bool count_valid_ = false;
    Picoseconds awaited_start_ = 0;
    Picoseconds marker_start_ = 0;

    // own clock
    double ui_start_ps_ = 0;
    int64_t ui_ = 0;
    int64_t offset_ = 0;
    double phantom_ui_ = 0;
    double locked_period_ps_ = 100000;
    bool clock_level_ = false;

    // reference tracking
    Picoseconds last_ref_rise_ = 0;
    Picoseconds lock_start_ = 0;
    bool ref_seen_ = false;
    std::deque<Picoseconds> ref_rises_;
    std::deque<std::pair<Picoseconds, int64_t>> period_starts_;

    // framing
    uint64_t frame_ = 0;
    unsigned symbol_ = 0;
    bool garbage_ = false;
    int garbage_countdown_ = 0;
    Picoseconds last_idle_ = 0;
    int corrupt_pending_ = 0;

    std::vector<sheave::RawTag> tags_;
    size_t next_tag_ = 0;
    std::vector<SentTag> sent_;
    uint64_t frames_sent_ = 0;
    uint64_t idle_sent_ = 0;
    uint64_t corrupted_ = 0;
    uint64_t skipped_ = 0;
    uint64_t late_sent_ = 0;
    size_t queue_high_water_ = 0;
};

// Receiver of one link, for the self-test of the board model
class LinkMonitor {
public:
    // call on every edge of the forwarded clock with the lanes of that board
    void clock_edge(unsigned symbol) { symbols_.push_back(static_cast<uint8_t>(symbol)); }

    // find the symbol offset at which the frames pass the CRC and cut them there
    std::vector<uint64_t> frames(int* offset = nullptr, uint64_t* crc_errors = nullptr) const;
    size_t symbols() const { return symbols_.size(); }

private:
    std::vector<uint8_t> symbols_;
};

}  // namespace tb
