// Stimulus generator
#pragma once

#include <array>
#include <cstdint>
#include <random>
#include <string>
#include <utility>
#include <vector>

#include "sheave/config.hpp"
#include "sheave/model.hpp"

namespace sheave {

// Seeded random numbers with the same sequence on every host
class Random {
public:
    explicit Random(uint64_t seed) : engine_(seed) {}
    double uniform();  // [0, 1)
    double exponential(double mean);
    double gaussian();
    uint64_t bits() { return engine_(); }

private:
    std::mt19937_64 engine_;
};

// True fine time (a fraction of the 4 ns tick) to raw code, monotonic
class CodeMap {
public:
    CodeMap();
    static CodeMap uniform(int codes_used = codes);
    static CodeMap random_dnl(uint64_t seed, double amplitude = 0.5, int codes_used = codes);

    uint8_t code(double fraction) const;
    int codes_used() const { return static_cast<int>(edges_.size()) - 1; }
    double edge(int code) const { return edges_[code]; }

private:
    std::vector<double> edges_;  // lower edge of every code, then 1.0
};

// Forwarded clock of one board. Its edges are edge_interval_ns(t) apart, 2 ns nominal, so the
// 250 MHz period is twice that.
struct BoardClock {
    struct Drift {
        double start_ns = 0;
        double end_ns = 0;
        double ppm = 0;
    };

    double ppm = 0;
    double wander_ppm = 0;
    double wander_period_ns = 100000;
    std::vector<Drift> drifts;

    double edge_interval_ns(double time_ns) const;
};

struct SinglesSource {
    int channel = 0;
    double rate_hz = 0;
};

// Pairs: the second member follows the first by delay plus Gaussian jitter
struct PairSource {
    int first = 0;
    int second = 1;
    double rate_hz = 0;
    double delay_ns = 0;
    double jitter_ns = 0;
};

struct BoardEvent {
    enum Kind { dropout, unlock, drift, power_cycle };
    Kind kind = dropout;
    int board = 0;
    double start_ns = 0;
    double duration_ns = 0;
    double ppm = 0;  // drift while unlocked or drifting
};

struct GeneratorConfig {
    uint64_t seed = 1;
    double start_ns = -20000;  // first frame, before the epoch edge at 0
    double run_start_ns = 20000;
    double run_stop_ns = 1000000;
    double end_ns = 1050000;  // last frame
    double quiet_margin_ns = 20000;
    double dead_time_ns = 0;
    double basis_one_probability = 0.5;
    double lock_time_ns = 20000;  // after power-up
    bool reverse_ties = false;
    std::vector<SinglesSource> singles;
    std::vector<PairSource> pairs;
    std::vector<BoardEvent> events;
    std::array<BoardClock, boards> clock;
    std::array<double, boards> cable_ns{};
    std::array<CodeMap, channels> code_map;
    std::vector<std::pair<uint32_t, uint32_t>> registers;
    uint32_t control = control_run | control_stream_enable;
};

struct Frame {
    double send_ns = 0;
    uint64_t bits = 0;
};

struct BoardSchedule {
    BoardClock clock;
    double cable_ns = 0;
    std::vector<Frame> frames;
    std::vector<uint8_t> accepted;  // per frame, 1 for a tag frame that the model takes
    uint64_t longest_queue = 0;
    double longest_wait_ns = 0;
};

struct Scenario {
    std::vector<std::pair<uint32_t, uint32_t>> registers;
    uint32_t control = 0;  // written at run_start_ns, cleared at run_stop_ns
    double run_start_ns = 0;
    double run_stop_ns = 0;
    std::array<BoardSchedule, boards> board;
    ModelInput input;

    Config config() const;
};

Scenario generate(const GeneratorConfig& config);

// Waveform of one link, one unit interval at a time
class LinkDriver {
public:
    struct Interval {
        double start_ns = 0;
        double length_ns = 0;  // the clock edge sits at the centre
        unsigned symbol = 0;   // bit 3 is lane 0
        bool clock_level = false;  // forwarded clock level after the centre edge
        size_t frame = 0;
    };

    explicit LinkDriver(const BoardSchedule& schedule) : schedule_(schedule) {}
    bool next(Interval& interval);

private:
    const BoardSchedule& schedule_;
    size_t frame_ = 0;
    unsigned symbol_ = 0;
    double time_ = 0;
};

}  // namespace sheave
