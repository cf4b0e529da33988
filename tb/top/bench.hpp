// Testbench assembly, main loop and host
#pragma once

#include <array>
#include <condition_variable>
#include <memory>
#include <mutex>
#include <stdexcept>
#include <thread>

#include "board.hpp"
#include "bridge.hpp"
#include "sdram.hpp"
#include "testbench.hpp"

namespace tb {

// The design under test, or a stand-in for the self-test
class Device {
public:
    virtual ~Device() = default;
    virtual void apply(const Pins& pins) = 0;
    virtual void eval() = 0;
    virtual void read(Pins& pins) = 0;
    virtual bool has_events() = 0;
    virtual Picoseconds next_event() = 0;
    virtual void set_time(Picoseconds now) = 0;
    virtual bool finished() { return false; }
};

// Thrown inside the host thread when the run is cut short
struct HostAbort {};

struct HostFailure : std::runtime_error {
    using std::runtime_error::runtime_error;
};

struct Record {
    uint64_t value;
    Picoseconds time;
};

struct BenchSetup {
    double head_wait_limit_us = 8388.608;   // 2^33 LSB, the reach of the channel FIFO's upper time bits
    double osc_ppm = 12.0;
    double fifo_ppm = -31.0;
    double fifo_phase_ns = 3.3;
    std::array<BoardSetup, 4> boards;
    SdramTiming sdram;
    ChipSetup chip;
};

// A signal inside the design that the RTL or tb/top/probes.vlt marks public for reading
struct Probe {
    const uint8_t* data = nullptr;
    int bytes = 0;
    uint64_t read() const;
};

// Find PATH.NAME below sheave_top; false when the design has no such public signal
bool find_probe(const std::string& path, const char* name, Probe& found);

// Reset and crossing probes inside the design, checked on every rising edge of each domain's clock
class ResetMonitor {
public:
    // find the probes; false when the device has none, as in the self-test
    bool attach();
    void domain_reset_written(uint32_t bits);
    // a reset that the testbench starts without DOMAIN_RESET, as by stopping the bridge clock
    void expect(const std::string& domain);
    void sample();
    void finish();

private:
    struct Domain {
        std::string name;
        Probe clock;
        Probe reset;
        uint8_t clock_before = 0;
        bool reset_before = true;
        bool rose = false;
        uint64_t cycle = 0;
        bool requested = false;
        bool asserted = false;
        bool released = false;
        uint64_t release_cycle = 0;
        int first_cycle_checks = 0;
        int passed = 0;
    };

    struct Ports {
        bool write_rst = true;
        bool write_valid = false;
        bool write_ready = false;
        bool write_active = false;
        uint64_t write_data = 0;
        uint32_t write_pointer = 0;
        bool read_rst = true;
        bool read_valid = false;
        bool read_ready = false;
        uint64_t read_data = 0;
        uint32_t read_pointer = 0;
    };

    // an access presented in the first cycle after a reset, followed until its entry leaves the crossing
    struct Follow {
        bool active = false;
        int domain = -1;
        bool write_presented = false;
        uint64_t presented = 0;
        int writes = 0;
        uint64_t written[2] = {0, 0};
        uint64_t write_cycle = 0;
        uint64_t refused = 0;
        int reads = 0;
    };

    struct Crossing {
        std::string name;
        int write_domain = 0;
        int read_domain = 0;
        Probe write_rst, write_valid, write_ready, write_active, write_data, write_pointer;
        Probe read_rst, read_valid, read_ready, read_data, read_pointer;
        Ports before;
        Follow follow;
    };

    // The reference domain has no crossing FIFO. Its port is the period count that the core's time base
    // samples, which must restart at the lead-in start and reach the core before the first cycle after the
    // reset, with an epoch pulse, and then count on by one without another.
    struct Reference {
        Probe period, ref_halves, epoch_halves, accepted, epoch;
        int domain = -1;
        int core = -1;
        bool epoch_seen = false;
        bool following = false;
        uint64_t follow_cycles = 0;
        uint64_t expected_gray = 0;
        bool passed = false;
    };

    Ports read_ports(const Crossing& crossing) const;
    void check_write_edge(Crossing& crossing, const Ports& ports);
    void check_read_edge(Crossing& crossing, const Ports& ports);
    void first_cycle(int domain);
    void first_reference_cycle();
    void follow_reference();
    void end_follow(Crossing& crossing, bool completed, const char* why);
    void request(const std::string& domain);

    std::vector<Domain> domains_;
    std::vector<Crossing> crossings_;
    Reference reference_;
};

// Assumptions of the core that no RTL logic enforces, asserted at every rising edge of the core clock
class CoreAssertions {
public:
    bool attach(double head_wait_limit_us);
    void sample(Picoseconds now);
    void finish();

private:
    struct Channel {
        Probe occupancy, head_valid, head_ready;
        uint64_t occupancy_before = 0;
        bool valid_before = false;
        bool ready_before = false;
        Picoseconds since = 0;
        Picoseconds longest = 0;
        bool failed = false;
    };

    Probe clock_, reset_, late_;
    uint8_t clock_before_ = 0;
    bool reset_before_ = true;
    uint64_t late_before_ = 0;
    std::array<Channel, 16> channels_;
    Picoseconds limit_ = 0;
    uint64_t cycles_ = 0;
    uint64_t late_pulses_ = 0;
    uint64_t crowded_cycles_ = 0;
};

class Bench;

// Host software on the far side of the bridge chip, run as a thread in lockstep with the simulation
class Host {
public:
    explicit Host(Bench& bench);
    ~Host();

    void start(std::function<void(Host&)> script);
    bool finished() const { return finished_; }
    bool failed() const { return failed_; }
    const std::string& failure() const { return failure_; }
    void abort();

    // script side
    Picoseconds now() const;
    void wait_ns(double ns);
    void wait_until(Picoseconds time);
    Response request(const std::vector<uint32_t>& packet, const PacketReader::Expected& expected,
                     double timeout_us = 3000);
    uint32_t write(uint32_t address, const std::vector<uint32_t>& values);
    void write_ok(uint32_t address, const std::vector<uint32_t>& values);
    void write_ok(uint32_t address, uint32_t value) { write_ok(address, std::vector<uint32_t>{value}); }
    std::vector<uint32_t> read(uint32_t address, uint32_t count, uint32_t* status = nullptr);
    uint32_t read(uint32_t address) { return read(address, 1).at(0); }  // status 0 only
    std::vector<uint64_t> hist_read(uint32_t histogram, uint32_t first, uint32_t bins, uint32_t* status);
    uint32_t wait_status(uint32_t mask, uint32_t value, double timeout_us, const char* what);

    // Send a WRITE or READ without waiting for its response, as a host does while it stalls the stream.
    // collect() then returns the responses of every posted request in order.
    void post_write(uint32_t address, uint32_t value) { post_write(address, std::vector<uint32_t>{value}); }
    void post_write(uint32_t address, const std::vector<uint32_t>& values);
    void post_read(uint32_t address);
    void post_hist_read(uint32_t histogram, uint32_t first, uint32_t bins);
    // forget the posted requests, whose responses a reconnect has lost
    void drop_posted();
    std::vector<Response> collect(double timeout_us);
    [[noreturn]] void fail(const char* format, ...) __attribute__((format(printf, 2, 3)));

    const std::vector<Record>& records() const { return records_; }
    uint64_t responses() const { return responses_; }

private:
    void announce_resets(uint32_t address, const std::vector<uint32_t>& values);
    friend class Bench;
    void resume();
    void yield();
    void wake_at(Picoseconds time);

    Bench& bench_;
    std::thread thread_;
    std::mutex mutex_;
    std::condition_variable turn_;
    bool host_turn_ = false;
    bool finished_ = false;
    bool failed_ = false;
    bool aborting_ = false;
    std::string failure_;
    uint64_t wake_ = 0;
    bool waiting_response_ = false;
    Response response_;
    bool have_response_ = false;
    uint32_t next_tag_ = 1;
    size_t posted_ = 0;
    std::vector<Response> collected_;
    std::vector<Record> records_;
    uint64_t responses_ = 0;
};

class Bench {
public:
    Bench(Device& device, const BenchSetup& setup);

    // run until the host script ends or the time limit passes; false on a time-out
    bool run(Picoseconds limit);

    Scheduler& scheduler() { return scheduler_; }
    Pins& pins() { return pins_; }
    Board& board(int index) { return *boards_[index]; }
    Sdram& sdram() { return sdram_; }
    BridgeChip& chip() { return chip_; }
    Host& host() { return host_; }

    // epochs seen at the pins: start edge of every marker with index 0
    const std::vector<Picoseconds>& epoch_edges() const { return epoch_edges_; }
    // first rising edge of ref_out after power-up and after every pause of the reference, as at a reset
    const std::vector<Picoseconds>& reference_starts() const { return reference_starts_; }
    uint64_t evaluations() const { return evaluations_; }
    ResetMonitor& resets() { return resets_; }

    // The host reconnects: the bridge chip stops its clock for this long and then runs again.
    void reconnect(double stop_us);
    CoreAssertions& assertions() { return assertions_; }

    std::function<void()> progress;

private:
    void settle();

    Device& device_;
    BenchSetup setup_;
    Scheduler scheduler_;
    Pins pins_;
    Pins settled_;
    ClockSource oscillator_;
    ClockSource fifo_clock_;
    std::vector<std::unique_ptr<Board>> boards_;
    Sdram sdram_;
    BridgeChip chip_;
    Host host_;
    MarkerDecoder pin_decoder_;
    std::vector<Picoseconds> epoch_edges_;
    std::vector<Picoseconds> reference_starts_;
    Picoseconds last_reference_rise_ = 0;
    uint64_t evaluations_ = 0;
    ResetMonitor resets_;
    bool monitored_ = false;
    CoreAssertions assertions_;
    bool asserting_ = false;
};

}  // namespace tb
