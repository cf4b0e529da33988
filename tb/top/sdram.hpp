// SDR SDRAM model, 256 Mbit x32
#pragma once

#include <array>
#include <deque>
#include <functional>
#include <vector>

#include "testbench.hpp"

namespace tb {

// Every figure here is assumed for a 256 Mbit x32 SDR SDRAM rated at 143 MHz or faster and for its board, and
// none is taken from a data sheet.
struct SdramTiming {
    double clock_min_ns = 7.0;       // assumed
    double trcd_ns = 20;             // assumed
    double trp_ns = 20;              // assumed
    double trc_ns = 63;              // assumed
    double tras_min_ns = 42;         // assumed
    double tras_max_ns = 100000;     // assumed
    double trrd_ns = 14;             // assumed
    double twr_ns = 20;              // assumed, 2 clocks
    double trfc_ns = 80;             // assumed
    int tmrd_cycles = 2;             // assumed
    double refresh_interval_ns = 15625;  // assumed, 4,096 refreshes in 64 ms
    int refresh_postpone = 8;        // assumed
    double power_up_ns = 100000;     // assumed, shortened by the testbench build
    double tac_ns = 5.4;             // assumed, access time from the edge before the data edge at CAS latency 3
    double toh_ns = 2.7;             // assumed, output hold after the data edge

    // board and pads
    double fpga_out_ns = 5.0;        // assumed, FPGA clock-to-pad plus trace of sdram_clk, commands and write data
    double trace_ns = 0.5;           // assumed, read data trace from the SDRAM to the FPGA pins
};

class Sdram {
public:
    static constexpr int banks = 4;
    static constexpr int rows = 4096;
    static constexpr int columns = 512;
    static constexpr uint32_t words = banks * rows * columns;

    Sdram(Scheduler& scheduler, Pins& pins, const SdramTiming& timing);

    // rising edge of sdram_clk at the FPGA pin, with the pins as they were just before it
    void clock_pin_rise(const Pins& before);

    // the controller is about to be reset alone, so its contents and refresh are lost
    void expect_reinit();

    uint32_t word(uint32_t address) const { return memory_[address & (words - 1)]; }
    bool initialized() const { return initialized_; }
    uint64_t commands(int kind) const { return command_count_[kind]; }
    uint64_t edges() const { return edge_; }
    int cas_latency() const { return cas_latency_; }
    int burst_length() const { return burst_length_; }

    enum Command { nop, active, read, write, precharge, refresh, mode_register, terminate, command_kinds };

    // called with the word address and the time of every word written to the device
    std::function<void(uint32_t, Picoseconds)> on_write;

private:
    struct Bank {
        bool active = false;
        int row = 0;
        Picoseconds activated = 0;
        Picoseconds precharged = 0;
        bool ever_activated = false;
        bool ever_precharged = true;
        Picoseconds last_write = 0;
        bool wrote = false;
        bool auto_precharge = false;
        Picoseconds auto_precharge_at = 0;
    };
    struct Output {
        uint64_t edge;
        uint32_t address;
        int bank;
        bool masked;
    };
    struct Input {
        uint64_t edge;
        uint32_t address;
        int bank;
    };

    void error(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void clock_rise(const Pins& before);
    void command(Command kind, const Pins& pins, Picoseconds now);
    void settle_auto_precharge(Picoseconds now);
    uint32_t burst_address(uint32_t base, int beat) const;
    // The PLL model places edges to the picosecond, so a whole number of cycles can measure a few ps short.
    bool since(Picoseconds then, double ns, Picoseconds now) const { return now + 50 >= then + from_ns(ns); }
    uint32_t garbage();

    Scheduler& scheduler_;
    Pins& pins_;
    SdramTiming timing_;
    std::vector<uint32_t> memory_;
    uint64_t random_state_ = 0x9E3779B97F4A7C15ull;

    // clock and command history
    uint64_t edge_ = 0;
    Picoseconds last_edge_ = 0;
    Picoseconds power_up_ = 0;
    bool clock_seen_ = false;
    bool cke_before_ = false;
    std::array<Bank, banks> bank_{};
    Picoseconds last_activate_ = 0;
    bool any_activate_ = false;
    Picoseconds last_refresh_ = 0;
    bool any_refresh_ = false;
    uint64_t last_mode_edge_ = 0;
    bool any_mode_ = false;

    // initialization
    bool initialized_ = false;
    bool precharged_all_ = false;
    int init_refreshes_ = 0;
    bool mode_set_ = false;
    bool reinit_expected_ = false;
    Picoseconds refresh_reference_ = 0;
    uint64_t refreshes_since_reference_ = 0;

    // mode register
    int cas_latency_ = 0;
    int burst_length_ = 0;
    bool interleaved_ = false;
    bool single_write_ = false;

    // data pipelines
    std::deque<Output> outputs_;
    std::deque<Input> inputs_;
    std::deque<std::pair<uint64_t, uint8_t>> read_masks_;
    bool valid_drive_ = false;
    std::array<uint64_t, command_kinds> command_count_{};
};

}  // namespace tb
