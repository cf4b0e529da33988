// Case description and the host flow that runs it
#pragma once

#include <map>
#include <string>
#include <vector>

#include "bench.hpp"
#include "sheave/generator.hpp"
#include "sheave/model.hpp"

namespace tb {

// Register addresses beyond the model's configuration set
namespace address {
constexpr uint32_t id = 0x0000;
constexpr uint32_t control = 0x0002;
constexpr uint32_t status = 0x0003;
constexpr uint32_t domain_reset = 0x0004;
constexpr uint32_t board_base = 0x0100;
constexpr uint32_t channel_base = 0x0140;
constexpr uint32_t pair_overruns = 0x0180;
constexpr uint32_t walk_high_water = 0x0181;
constexpr uint32_t ring_level = 0x0187;
constexpr uint32_t gap_log = 0x0190;
constexpr uint32_t label_base = 0x1000;
}  // namespace address

namespace control {
constexpr uint32_t run = 1u << 0;
constexpr uint32_t epoch = 1u << 1;
constexpr uint32_t clear_histograms = 1u << 2;
constexpr uint32_t clear_labels = 1u << 3;
constexpr uint32_t restart_calibration = 1u << 4;
constexpr uint32_t stream_enable = 1u << 5;
constexpr uint32_t clear_counters = 1u << 6;
}  // namespace control

// Sizes that bound the high-water marks and the ring level
namespace size {
constexpr uint32_t walk_queue = 16;
constexpr uint32_t bank_queue = 32;
constexpr uint32_t bank_credit = 28;   // what reads and clears may fill, the last four entries are for carries
constexpr uint32_t ring_words = 8257536;
}  // namespace size

namespace status {
constexpr uint32_t running = 1u << 0;
constexpr uint32_t epoch_done = 1u << 1;
constexpr uint32_t sdram_ready = 1u << 2;
constexpr uint32_t upper_valid = 1u << 3;
constexpr uint32_t clear_busy = 1u << 12;
constexpr uint32_t pipeline_idle = 1u << 13;
}  // namespace status

// Something that happens to one board during a segment, times after the segment's epoch
struct Disturbance {
    enum Kind { dropout_silent, dropout_noise, unlock, drift, power_cycle, link_reset, absent_at_epoch };
    Kind kind = dropout_silent;
    int board = 0;
    double start_us = 0;
    double duration_us = 0;
    double ppm = 0;
};

// Gap event that the case expects, times after the segment's epoch
struct ExpectedGap {
    int board = 0;
    int kind = 0;
    unsigned causes = 0;    // allowed cause bits of a death, any non-empty subset
    double from_us = 0;
    double to_us = 0;
    bool required = true;
    bool restart = false;   // stream restart record of an SDRAM-domain reset
    int segment = 0;
    int seen = 0;
};

class Flow;

struct Segment {
    sheave::GeneratorConfig hits;       // run_start_ns and run_stop_ns count from the epoch edge
    std::vector<Disturbance> disturbances;
    std::vector<std::pair<double, int>> crc_errors;   // time after the epoch (us), board
    std::vector<std::pair<double, double>> stalls;    // start after the epoch and length (us)
    std::vector<ExpectedGap> gaps;                    // beyond those the disturbances imply
    std::function<void(Flow&)> before_epoch;          // host actions right before the epoch request, while stopped
    std::function<void(Flow&)> after_marker;          // host actions once the epoch's marker has left the pins
    std::function<void(Flow&)> before_run;            // host actions after the joins, while stopped
    std::function<void(Flow&)> during;                // host actions while running
    std::array<std::vector<sheave::RawTag>, 4> custom;  // tags beyond the generated hits, coarse after the epoch
    std::vector<std::pair<uint32_t, uint32_t>> registers;  // written while stopped, before the segment's epoch
    std::vector<std::pair<uint32_t, uint32_t>> registers_at_run;  // written at once before run is set
    unsigned late_boards = 0;                         // boards whose latency exceeds L, so every tag is late
    bool clear_before = false;                        // clear right after the previous stop
    bool stream_hole = false;                         // records may be lost once, as at an SDRAM-domain reset
    bool stream_cut = false;                          // time records restart or stop, others arrive in order
    bool stream_tail_lost = false;                    // with stream_cut, the records after some point are lost
    bool clear_counters = false;                      // clear the counters again before run, as after a core reset
    bool core_reset = false;                          // the core is reset in the segment: marks and drops lost
    bool run_in_traffic = false;                      // run is set while tags arrive, the earlier ones are discarded
    bool reference_reset = false;                     // the reference domain is reset, so every board loses lock
    double idle_within_us = 0;                        // read STATUS every 5 us after the stop, bit 13 due by then
    double run_after_us = 0;                          // the least time from the epoch to the run
    double run_lead_us = 1;                           // the least time from the run's response to the first count
    double settle_us = 6;
};

struct Case {
    std::string name;
    std::string title;
    bool ci = false;
    std::vector<std::pair<uint32_t, uint32_t>> registers;
    std::vector<Segment> segments;
    BenchSetup bench;
    double limit_us = 20000;
    std::vector<int> read_histograms;   // empty: every enabled key
    std::string missing;                // a unit the case needs that is not there yet
    bool check_frames = true;
    bool frame_loss = false;            // a frame FIFO may overflow
    bool sdram_reset = false;
    std::function<void(Flow&)> power_up;  // host actions before the bring-up, from power-up on
    std::function<void(Flow&)> setup;   // host actions after the first clear, while stopped
    std::function<void(Flow&)> after;   // extra checks at the end
};

class Flow {
public:
    Flow(Bench& bench, const Case& spec);

    void script(Host& host);
    int report();

    // the checks that missed, as "what failed of checked", for the result line
    std::string misses() const;

    // pieces for case hooks
    Host& host() { return *host_; }
    Bench& bench() { return bench_; }
    const Case& spec() const { return spec_; }
    Picoseconds epoch() const { return epoch_; }
    Picoseconds after_epoch(double us) const { return epoch_ + from_ns(us * 1000); }
    void wait_after_epoch(double us) { host_->wait_until(after_epoch(us)); }
    double g_us(Picoseconds time) const { return static_cast<double>(time - epoch_) / 1e6; }
    void mismatch(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void note_check(const char* what, uint64_t checked, uint64_t failed);
    void add_gap(const ExpectedGap& gap) { gaps_.push_back(gap); }
    std::vector<uint64_t> read_histogram(int histogram, uint32_t* status);
    std::array<uint64_t, sheave::labels> read_labels();
    const sheave::Config& config() const { return config_; }
    sheave::Prediction& prediction() { return total_; }
    uint64_t predict_bin(int histogram, int bin, Picoseconds sent_before);
    uint64_t high_water(const char* name) const;
    void set_high_water(const std::string& name, uint64_t value) { high_water_[name] = value; }
    void uppers_lost() { stream_restarted_ = true; }
    void write_configuration();
    // a configuration write of a hook, which the model takes as well
    void write_register(uint32_t where, uint32_t value);
    // when the response of the running segment's run write reached the host
    Picoseconds run_answered() const { return run_answered_; }
    // Predict the rest of the running segment from the tags sent after this call alone, counted from EPOCH, on top
    // of the label counts and counters read now. The tags before it must reach no enabled histogram.
    void predict_from_now(Picoseconds epoch);

private:
    struct SegmentRecord {
        Picoseconds epoch = 0;
        Picoseconds run_posted = 0;
        Picoseconds run_set = 0;
        Picoseconds stopped = 0;
        size_t first_record = 0;
        size_t last_record = 0;
        std::array<size_t, 4> first_sent{};
        std::array<size_t, 4> last_sent{};
        sheave::Prediction prediction;
        uint64_t time_records_first = 0;
        uint64_t time_records_last = 0;
        size_t unpredicted_record = 0;   // first record of the tags sent before a rebase
    };

    // counts read where a segment's prediction starts again
    struct Baseline {
        bool taken = false;
        size_t segment = 0;
        Picoseconds epoch = 0;
        std::array<size_t, 4> first_sent{};
        size_t first_record = 0;
        std::array<uint64_t, sheave::labels> label{};
        sheave::Counters counters;
    };

    void bring_up();
    std::vector<uint32_t> read_mapped(uint32_t first, uint32_t count);
    sheave::Counters read_counters(std::vector<uint32_t>& misc);
    void check_register_rules();
    void check_running_rules();
    void run_segment(size_t index);
    void schedule_disturbances(const Segment& segment);
    std::vector<std::pair<Picoseconds, Picoseconds>> quiet_windows(const Segment& segment, int board) const;
    std::vector<std::pair<Picoseconds, Picoseconds>> reject_windows(const Segment& segment, int board) const;
    void predict_segment(size_t index);
    void keep_tags_after_run(size_t index, sheave::ModelInput& input);
    uint64_t drops_before_rebase(size_t index, uint64_t carried);
    void add_prediction(const sheave::Prediction& part);
    void count_wraps();
    void wait_for_stream(size_t index);
    void check_stream(size_t index);
    void check_stream_hole(size_t index, const std::vector<uint64_t>& got);
    void check_stream_cut(size_t index, const std::vector<uint64_t>& got);
    void check_unpredicted_records(size_t index);
    void check_idle_after_stop(size_t index);
    void check_gaps();
    void check_histograms();
    void check_labels();
    void check_counters();
    void check_high_water_cleared();
    void check_high_water_after(size_t index, uint32_t walk, uint32_t banks, uint32_t carries);
    void check_ring_level(uint32_t level);
    void check_status();

    Bench& bench_;
    const Case& spec_;
    Host* host_ = nullptr;
    sheave::Config config_;
    Picoseconds epoch_ = 0;
    Picoseconds run_answered_ = 0;
    Picoseconds counters_cleared_ = 0;
    Picoseconds counters_clear_sent_ = 0;
    std::vector<SegmentRecord> segments_;
    size_t running_segment_ = 0;
    std::array<size_t, 4> running_first_sent_{};
    sheave::Prediction total_;
    bool have_total_ = false;
    std::vector<ExpectedGap> gaps_;
    std::array<uint64_t, 4> corrupted_at_clear_{};
    std::array<uint64_t, 4> frames_at_clear_{};
    std::array<uint64_t, 4> frames_at_clear_sent_{};
    uint64_t mismatches_ = 0;
    std::vector<std::string> summary_;
    struct Miss {
        std::string what;
        uint64_t checked;
        uint64_t failed;
    };
    std::vector<Miss> misses_;
    std::map<std::string, uint64_t> high_water_;
    bool stream_restarted_ = false;
    Baseline baseline_;
    bool cleared_since_counters_ = false;
    bool carries_possible_ = false;   // a bin wrapped or CARRIES moved since the counter clear
    std::array<bool, 4> bank_read_{};
    uint64_t carries_least_ = 0;
    uint64_t carries_most_ = 0;
};

// Case table
std::vector<Case> all_cases();

}  // namespace tb
