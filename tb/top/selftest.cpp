// Self-test of the board, bridge chip and SDRAM models

#include <cinttypes>
#include <cstring>
#include <deque>
#include <map>

#include "bench.hpp"
#include "sheave/frame.hpp"

namespace {

using namespace tb;

int failures = 0;

void expect(bool condition, const char* format, ...) __attribute__((format(printf, 2, 3)));

void expect(bool condition, const char* format, ...)
{
    char text[300];
    va_list arguments;
    va_start(arguments, format);
    std::vsnprintf(text, sizeof text, format, arguments);
    va_end(arguments);
    std::printf("selftest: %s %s\n", condition ? "ok  " : "FAIL", text);
    if (!condition)
        ++failures;
}

// Stand-in for the design with a few clocked processes of its own
class FakeDevice : public Device {
public:
    struct Process {
        Picoseconds period;
        Picoseconds next;
        std::function<void(Pins&)> step;
    };

    void add(Picoseconds period, Picoseconds phase, std::function<void(Pins&)> step)
    {
        processes_.push_back({period, phase, std::move(step)});
    }

    void apply(const Pins& pins) override
    {
        inputs_ = pins;
        if (on_inputs)
            on_inputs(pins, now_);
    }
    void eval() override
    {
        for (Process& process : processes_)
            if (process.next == now_) {
                process.step(outputs_);
                process.next += process.period;
            }
    }
    void read(Pins& pins) override
    {
        Pins result = pins;
        result.ref_out = outputs_.ref_out;
        result.epoch_out = outputs_.epoch_out;
        result.sdram_clk = outputs_.sdram_clk;
        result.sdram_cke = outputs_.sdram_cke;
        result.sdram_cs_n = outputs_.sdram_cs_n;
        result.sdram_ras_n = outputs_.sdram_ras_n;
        result.sdram_cas_n = outputs_.sdram_cas_n;
        result.sdram_we_n = outputs_.sdram_we_n;
        result.sdram_ba = outputs_.sdram_ba;
        result.sdram_a = outputs_.sdram_a;
        result.sdram_dqm = outputs_.sdram_dqm;
        result.sdram_dq_out = outputs_.sdram_dq_out;
        result.sdram_dq_enable = outputs_.sdram_dq_enable;
        result.fifo_data_out = outputs_.fifo_data_out;
        result.fifo_data_enable = outputs_.fifo_data_enable;
        result.fifo_be_out = outputs_.fifo_be_out;
        result.fifo_be_enable = outputs_.fifo_be_enable;
        result.fifo_wr_n = outputs_.fifo_wr_n;
        result.fifo_rd_n = outputs_.fifo_rd_n;
        result.fifo_oe_n = outputs_.fifo_oe_n;
        result.fifo_reset_n = outputs_.fifo_reset_n;
        result.fifo_wakeup_n = 1;
        pins = result;
    }
    bool has_events() override { return !processes_.empty(); }
    Picoseconds next_event() override
    {
        Picoseconds next = processes_.front().next;
        for (const Process& process : processes_)
            next = std::min(next, process.next);
        return next;
    }
    void set_time(Picoseconds now) override { now_ = now; }

    const Pins& inputs() const { return inputs_; }
    Pins& outputs() { return outputs_; }
    std::function<void(const Pins&, Picoseconds)> on_inputs;

private:
    std::vector<Process> processes_;
    Pins inputs_;
    Pins outputs_;
    Picoseconds now_ = 0;
};

// Reference and epoch outputs, a marker with a given index at a given period
class ReferenceSource {
public:
    std::vector<std::pair<uint64_t, uint32_t>> markers;  // period, index

    void half_period(Pins& pins)
    {
        bool first_half = (half_ & 1) == 0;
        uint64_t period = half_ >> 1;
        pins.ref_out = first_half ? 0xF : 0x0;
        unsigned symbol = 0;
        for (const auto& [start, index] : markers) {
            if (period == start)
                symbol = 3;
            else if (period >= start + 2 && period < start + 18)
                symbol = (index >> (17 - (period - start))) & 1 ? 3 : 2;
        }
        bool level = first_half ? (symbol & 2) : (symbol & 1);
        pins.epoch_out = level ? 0xF : 0x0;
        ++half_;
    }

private:
    uint64_t half_ = 0;
};

// Board model against its own receiver
void test_board()
{
    std::printf("selftest: board model against its own receiver\n");
    Log::get().set_error_limit(20);
    FakeDevice device;
    ReferenceSource reference;
    reference.markers = {{200, 0}, {600, 5}};
    device.add(50 * ps_per_ns, 0, [&](Pins& pins) { reference.half_period(pins); });
    device.outputs().fifo_reset_n = 0;

    BenchSetup setup;
    setup.boards[0].cable_ns = 15;
    setup.boards[0].ppm = 3;
    setup.boards[0].wander_ppm = 50;
    setup.boards[0].wander_period_ns = 10000;
    setup.boards[0].lock_time_ns = 5000;
    Bench bench(device, setup);

    // watch board 0's lanes at every forwarded clock edge
    LinkMonitor monitor;
    uint8_t last_clock = 0;
    device.on_inputs = [&](const Pins& pins, Picoseconds) {
        uint8_t clock = pins.link_clk & 1;
        if (clock != last_clock) {
            unsigned symbol = 0;
            for (int lane = 0; lane < 4; ++lane)
                symbol |= ((pins.link_data >> lane) & 1) << (3 - lane);
            monitor.clock_edge(symbol);
        }
        last_clock = clock;
    };

    // tags after the first marker, count 0 at its start edge (period 200, 20 us)
    std::vector<sheave::RawTag> tags;
    for (int i = 0; i < 300; ++i)
        tags.push_back({static_cast<uint64_t>(2500 + 20 * i + (i % 3 == 0 ? 1 : 0)), static_cast<uint8_t>(i * 7),
                        static_cast<uint8_t>(i % 4), static_cast<uint8_t>(i % 2)});
    bench.board(0).load(tags);

    bench.host().start([&](Host& host) {
        host.wait_ns(35000);
        bench.board(0).corrupt_idle_frames(1);
        host.wait_ns(30000);
    });
    bool completed = bench.run(200 * ps_per_us);
    expect(completed, "board run completed");

    int offset = -1;
    uint64_t crc_errors = 0;
    std::vector<uint64_t> frames = monitor.frames(&offset, &crc_errors);
    expect(crc_errors == 1, "one injected CRC error seen, %" PRIu64 " seen, symbol offset %d", crc_errors, offset);
    expect(frames.size() > 2000, "%zu frames decoded", frames.size());

    // tags in order with their fields, idle frames never ahead of a later frame
    size_t next_tag = 0;
    uint32_t highest = 0;
    bool order_ok = true;
    bool fields_ok = true;
    int valid_idle = 0;
    uint32_t last_idle = 0;
    for (size_t i = 0; i < frames.size(); ++i) {
        sheave::DecodedFrame frame = sheave::decode_frame(frames[i]);
        if (frame.tag) {
            if (next_tag < tags.size()) {
                const sheave::RawTag& tag = tags[next_tag++];
                if (frame.coarse != tag.coarse || frame.code != tag.code || frame.channel != tag.channel ||
                    frame.basis != tag.basis)
                    fields_ok = false;
            }
        } else if (frame.count_valid) {
            ++valid_idle;
            last_idle = frame.coarse;
        }
        for (size_t later = i + 1; later < std::min(frames.size(), i + 40); ++later) {
            sheave::DecodedFrame after = sheave::decode_frame(frames[later]);
            if (frame.count_valid && after.count_valid && after.coarse < frame.coarse &&
                frame.coarse - after.coarse < 1000000)
                order_ok = false;
        }
        highest = std::max(highest, frame.coarse);
    }
    expect(next_tag == tags.size(), "%zu of %zu tags sent (model %zu sent, %llu skipped)", next_tag, tags.size(), bench.board(0).sent().size(), (unsigned long long)bench.board(0).skipped());
    expect(fields_ok, "tag fields as loaded");
    expect(order_ok, "no frame below an earlier valid frame within the same count");
    expect(valid_idle > 100, "%d idle frames with a valid count", valid_idle);

    // the marker with index 5 at period 600 sets the count to 25 x 2^20 x 5 at its start edge
    double since_marker_ns = to_us(bench.scheduler().now()) * 1000 - 60000 - 15;
    uint64_t expected = 25ull * (1u << 20) * 5 + static_cast<uint64_t>(since_marker_ns / 4.0);
    int64_t error = static_cast<int64_t>(last_idle) - static_cast<int64_t>(expected & 0xFFFFFFFF);
    expect(std::llabs(error) < 40, "count after the index 5 marker %u, expected about %" PRIu64 " (%+" PRId64 ")",
           last_idle, expected & 0xFFFFFFFF, error);
    expect(bench.board(0).markers() >= 2, "%" PRIu64 " markers decoded", bench.board(0).markers());
    expect(Log::get().errors() == 0, "no model errors");
}

// Device side of the bridge bus, as the bridge RTL is expected to behave
class FakeBridgeDevice {
public:
    bool bad_byte_enable = false;
    std::map<uint32_t, uint32_t> registers;
    std::deque<uint32_t> outgoing;
    int stream_records = 0;

    void step(const Pins& inputs, Pins& out)
    {
        bool has_data = !inputs.fifo_rxf_n;
        bool has_room = !inputs.fifo_txe_n;
        out.fifo_reset_n = 1;

        // a word was taken at this edge
        if (!out.fifo_oe_n && !out.fifo_rd_n && has_data)
            take(inputs.fifo_data_chip);
        if (!out.fifo_wr_n && has_room)
            outgoing.pop_front();

        // generate stream packets
        if (outgoing.empty() && stream_records > 0 && ++stream_delay_ % 50 == 0) {
            outgoing.push_back(0x40000000u | 8);
            for (int i = 0; i < 4; ++i) {
                outgoing.push_back(static_cast<uint32_t>(record_));
                outgoing.push_back(static_cast<uint32_t>(record_ >> 32));
                ++record_;
            }
            stream_records -= 4;
        }

        // read while the chip holds words and nothing is to be written
        if (has_data && outgoing.empty()) {
            if (out.fifo_oe_n) {
                out.fifo_oe_n = 0;
                out.fifo_data_enable = 0;
                out.fifo_be_enable = 0;
            } else {
                out.fifo_rd_n = 0;
            }
            out.fifo_wr_n = 1;
            return;
        }
        out.fifo_rd_n = 1;
        if (!out.fifo_oe_n) {
            out.fifo_oe_n = 1;
            return;
        }
        if (!outgoing.empty() && has_room) {
            out.fifo_wr_n = 0;
            out.fifo_data_out = outgoing.front();
            out.fifo_data_enable = 0xFFFFFFFF;
            out.fifo_be_out = bad_byte_enable && outgoing.size() == 2 ? 0x7 : 0xF;
            out.fifo_be_enable = 0xF;
        } else {
            out.fifo_wr_n = 1;
        }
    }

private:
    void take(uint32_t word)
    {
        if (remaining_ == 0) {
            header_ = word;
            uint32_t operation = word >> 28;
            remaining_ = operation == op_write ? (word >> 16) & 0xFF : operation == op_hist_read ? 1 : 0;
            address_ = word & 0xFFFF;
            if (remaining_ == 0)
                answer();
            return;
        }
        body_.push_back(word);
        if (--remaining_ == 0)
            answer();
    }

    void answer()
    {
        uint32_t operation = header_ >> 28;
        uint32_t tag = (header_ >> 24) & 0xF;
        uint32_t count = (header_ >> 16) & 0xFF;
        if (operation == op_write) {
            for (uint32_t i = 0; i < body_.size(); ++i)
                registers[address_ + i] = body_[i];
            outgoing.push_back(op_write << 28 | tag << 24);
        } else if (operation == op_read) {
            outgoing.push_back(op_read << 28 | tag << 24 | count);
            for (uint32_t i = 0; i < count; ++i)
                outgoing.push_back(registers[address_ + i]);
        } else {
            uint32_t bins = body_[0] & 0xFFF;
            outgoing.push_back(op_hist_read << 28 | tag << 24 | 2 * bins);
            for (uint32_t i = 0; i < bins; ++i) {
                outgoing.push_back(0x1000 + i);
                outgoing.push_back(i & 0xFFFF);
            }
        }
        body_.clear();
    }

    uint32_t header_ = 0;
    uint32_t address_ = 0;
    uint32_t remaining_ = 0;
    std::vector<uint32_t> body_;
    uint64_t record_ = 0x0123456700000000ull;
    int stream_delay_ = 0;
};

void test_bridge(bool bad)
{
    std::printf("selftest: bridge chip model against its own packet encoder%s\n", bad ? ", bad byte enables" : "");
    uint64_t errors_before = Log::get().errors_of("bridge");
    FakeDevice device;
    FakeBridgeDevice bridge;
    bridge.bad_byte_enable = bad;
    bridge.stream_records = 64;
    device.outputs().fifo_oe_n = 1;
    device.outputs().fifo_rd_n = 1;
    device.outputs().fifo_wr_n = 1;

    BenchSetup setup;
    setup.chip.busy_probability = 0.1;
    Bench bench(device, setup);
    // the device's flops follow the bridge clock that the testbench drives
    uint8_t last_clock = 0;
    device.on_inputs = [&](const Pins& pins, Picoseconds) {
        if (pins.fifo_clk && !last_clock)
            bridge.step(pins, device.outputs());
        last_clock = pins.fifo_clk;
    };
    device.add(ps_per_us, 0, [](Pins&) {});

    bool checked = false;
    bench.host().start([&](Host& host) {
        host.write_ok(0x0020, {1, 2, 3, 0xDEADBEEF});
        std::vector<uint32_t> values = host.read(0x0020, 4);
        expect(values == std::vector<uint32_t>({1, 2, 3, 0xDEADBEEF}), "registers read back");
        bench.chip().stall(true);
        host.wait_ns(5000);
        bench.chip().stall(false);
        uint32_t status = 0;
        std::vector<uint64_t> counts = host.hist_read(3, 0, 300, &status);
        bool counts_ok = counts.size() == 300 && status == 0;
        for (size_t i = 0; counts_ok && i < counts.size(); ++i)
            counts_ok = counts[i] == (uint64_t(i) << 32 | (0x1000 + i));
        expect(counts_ok, "HIST_READ of 300 bins decoded, status %u", status);
        host.wait_ns(20000);
        checked = true;
    });
    bool completed = bench.run(2000 * ps_per_us);
    expect(completed && checked, "bridge run completed");
    uint64_t errors = Log::get().errors_of("bridge") - errors_before;
    if (bad) {
        expect(errors > 0, "bad byte enables reported (%" PRIu64 " errors)", errors);
    } else {
        expect(errors == 0, "no bridge protocol errors");
        const auto& records = bench.host().records();
        bool in_order = records.size() == 64;
        for (size_t i = 0; in_order && i < records.size(); ++i)
            in_order = records[i].value == 0x0123456700000000ull + i;
        expect(in_order, "%zu stream records in order", records.size());
        expect(bench.chip().stall_cycles() > 400, "host stalled %" PRIu64 " cycles", bench.chip().stall_cycles());
    }
}

// SDRAM model against a scripted command sequence
void test_sdram(bool violate)
{
    std::printf("selftest: SDRAM model against a scripted command sequence%s\n", violate ? ", with violations" : "");
    uint64_t errors_before = Log::get().errors_of("sdram");
    FakeDevice device;
    BenchSetup setup;
    setup.sdram.power_up_ns = 2000;
    Bench bench(device, setup);

    struct Step {
        int command;  // ras cas we, or -1 for NOP
        unsigned bank;
        unsigned address;
        bool drive;
        uint32_t data;
    };
    std::vector<Step> script;
    auto nop = [&](int count) {
        for (int i = 0; i < count; ++i)
            script.push_back({-1, 0, 0, false, 0});
    };
    nop(250);
    script.push_back({2, 0, 1u << 10, false, 0});  // precharge all
    nop(2);
    script.push_back({1, 0, 0, false, 0});  // refresh
    nop(8);
    script.push_back({1, 0, 0, false, 0});
    nop(8);
    script.push_back({0, 0, 0x032, false, 0});  // CL 3, BL 4
    nop(2);
    script.push_back({3, 1, 0x123, false, 0});  // activate bank 1 row 0x123
    nop(violate ? 0 : 2);
    script.push_back({4, 1, 0x008, true, 0xA0000000});  // write, four beats
    script.push_back({-1, 0, 0, true, 0xA0000001});
    script.push_back({-1, 0, 0, true, 0xA0000002});
    script.push_back({-1, 0, 0, true, 0xA0000003});
    nop(2);
    script.push_back({5, 1, 0x008, false, 0});  // read
    nop(8);
    script.push_back({2, 1, 0, false, 0});  // precharge bank 1
    nop(violate ? 0 : 3);
    script.push_back({3, 1, 0x124, false, 0});
    nop(10);
    script.push_back({2, 0, 1u << 10, false, 0});
    nop(20);

    // the controller clock: commands change on the falling edge, the model samples on the rising edge
    size_t index = 0;
    uint64_t cycle = 0;
    std::vector<uint32_t> captured;
    uint64_t read_cycle = 0;
    device.outputs().sdram_cs_n = 1;

    // The device samples READ half a cycle plus the clock-to-pad delay after the launch. The first word must be
    // valid at the FPGA pins from two cycles and tAC plus the trace after that edge until three cycles and tOH
    // plus the trace after it.
    const SdramTiming& timing = setup.sdram;
    double opens_ns = timing.fpga_out_ns + 5 + 20 + timing.tac_ns + timing.trace_ns;
    double closes_ns = timing.fpga_out_ns + 5 + 30 + timing.toh_ns + timing.trace_ns;
    struct Probe {
        double offset_ns;
        bool valid;
    };
    const Probe probes[] = {{opens_ns - 0.1, false}, {opens_ns + 0.1, true}, {closes_ns - 0.1, true},
                            {closes_ns + 0.1, false}};
    int probes_right = 0;
    auto probe_window = [&](Picoseconds launch) {
        for (const Probe& probe : probes)
            bench.scheduler().at(launch + from_ns(probe.offset_ns), [&, probe] {
                Pins& pins = bench.pins();
                bool valid = pins.sdram_chip_drives && pins.sdram_dq_chip == 0xA0000000;
                if (valid == probe.valid)
                    ++probes_right;
                else
                    std::printf("selftest: read data %s %.1f ns after the launch\n",
                                probe.valid ? "not yet or no longer valid" : "already or still valid",
                                probe.offset_ns);
            });
    };

    device.add(5 * ps_per_ns, 0, [&](Pins& out) {
        out.sdram_clk = !out.sdram_clk;
        if (out.sdram_clk) {
            ++cycle;
            return;
        }

        // capture half a cycle after the SDRAM edge, inside the round trip of the read data
        if (read_cycle && cycle - 1 >= read_cycle + 3 && cycle - 1 < read_cycle + 7)
            captured.push_back(device.inputs().sdram_chip_drives ? device.inputs().sdram_dq_chip : 0);
        out.sdram_cke = cycle > 5;
        if (index >= script.size()) {
            out.sdram_cs_n = 1;
            out.sdram_dq_enable = 0;
            return;
        }
        const Step& step = script[index++];
        out.sdram_cs_n = step.command < 0;
        unsigned code = step.command < 0 ? 7 : static_cast<unsigned>(step.command);
        out.sdram_ras_n = (code >> 2) & 1;
        out.sdram_cas_n = (code >> 1) & 1;
        out.sdram_we_n = code & 1;
        out.sdram_ba = static_cast<uint8_t>(step.bank);
        out.sdram_a = static_cast<uint16_t>(step.address);
        out.sdram_dq_enable = step.drive ? 0xFFFFFFFF : 0;
        out.sdram_dq_out = step.data;
        out.sdram_dqm = 0;
        if (step.command == 5) {
            read_cycle = cycle;
            probe_window(bench.scheduler().now());
        }
    });

    bench.host().start([&](Host& host) { host.wait_ns(5000); });
    bench.run(20 * ps_per_us);
    uint64_t errors = Log::get().errors_of("sdram") - errors_before;
    if (violate) {
        expect(errors >= 2, "tRCD and tRP violations reported (%" PRIu64 " errors)", errors);
        return;
    }
    expect(errors == 0, "no SDRAM model errors");
    expect(bench.sdram().initialized(), "initialization recognised");
    expect(bench.sdram().cas_latency() == 3 && bench.sdram().burst_length() == 4, "mode register CL 3 BL 4");
    uint32_t base = (1u << 21) | (0x123u << 9) | 0x008;
    bool stored = true;
    for (uint32_t beat = 0; beat < 4; ++beat)
        stored = stored && bench.sdram().word(base + beat) == 0xA0000000 + beat;
    expect(stored, "write burst stored");
    bool read_ok = captured.size() == 4;
    for (uint32_t beat = 0; read_ok && beat < 4; ++beat)
        read_ok = captured[beat] == 0xA0000000 + beat;
    expect(read_ok, "read burst returned %zu words at CAS latency 3", captured.size());
    expect(probes_right == 4, "first read word valid from %.1f ns to %.1f ns after the launch", opens_ns, closes_ns);
}

}  // namespace

int main()
{
    test_board();
    test_bridge(false);
    test_bridge(true);
    test_sdram(false);
    test_sdram(true);
    std::printf("selftest: %d failed\n", failures);
    return failures == 0 ? 0 : 1;
}
