// Testbench assembly, main loop and host

#include "bench.hpp"

#include <limits>

namespace tb {

Host::Host(Bench& bench) : bench_(bench) {}

Host::~Host()
{
    abort();
}

void Host::start(std::function<void(Host&)> script)
{
    thread_ = std::thread([this, script] {
        {
            std::unique_lock<std::mutex> lock(mutex_);
            turn_.wait(lock, [this] { return host_turn_; });
        }
        try {
            if (!aborting_)
                script(*this);
        } catch (const HostAbort&) {
        } catch (const std::exception& error) {
            failed_ = true;
            failure_ = error.what();
        }
        std::unique_lock<std::mutex> lock(mutex_);
        finished_ = true;
        host_turn_ = false;
        turn_.notify_all();
    });
    bench_.scheduler().at(bench_.scheduler().now(), [this] { resume(); });
}

void Host::abort()
{
    if (!thread_.joinable())
        return;
    if (!finished_) {
        aborting_ = true;
        resume();
    }
    thread_.join();
}

// Hand the turn to the host thread and wait until it yields or ends.
void Host::resume()
{
    if (finished_)
        return;
    std::unique_lock<std::mutex> lock(mutex_);
    host_turn_ = true;
    turn_.notify_all();
    turn_.wait(lock, [this] { return !host_turn_; });
}

void Host::yield()
{
    std::unique_lock<std::mutex> lock(mutex_);
    host_turn_ = false;
    turn_.notify_all();
    turn_.wait(lock, [this] { return host_turn_; });
    if (aborting_)
        throw HostAbort();
}

void Host::wake_at(Picoseconds time)
{
    uint64_t wake = ++wake_;
    bench_.scheduler().at(time, [this, wake] {
        if (wake == wake_)
            resume();
    });
}

Picoseconds Host::now() const
{
    return bench_.scheduler().now();
}

void Host::wait_until(Picoseconds time)
{
    if (time <= now())
        return;
    wake_at(time);
    yield();
}

void Host::wait_ns(double ns)
{
    wait_until(now() + from_ns(ns));
}

void Host::fail(const char* format, ...)
{
    char text[400];
    va_list arguments;
    va_start(arguments, format);
    std::vsnprintf(text, sizeof text, format, arguments);
    va_end(arguments);
    throw HostFailure(text);
}

Response Host::request(const std::vector<uint32_t>& packet, const PacketReader::Expected& expected,
                       double timeout_us)
{
    bench_.chip().reader().expect(expected);
    bench_.chip().send(packet);
    have_response_ = false;
    waiting_response_ = true;
    Picoseconds deadline = now() + from_ns(timeout_us * 1000);
    wake_at(deadline);
    yield();
    waiting_response_ = false;
    if (!have_response_) {
        const Pins& pins = bench_.pins();
        fail("no response to operation %u tag %u within %.0f us (chip holds %zu words for the device; RXF_N %d "
             "TXE_N %d OE_N %d RD_N %d WR_N %d; %llu words to the device, %llu to the host; %u words still due of the "
             "packet with header %08x)",
             expected.operation, expected.tag, timeout_us, bench_.chip().receive_pending(), pins.fifo_rxf_n,
             pins.fifo_txe_n, pins.fifo_oe_n, pins.fifo_rd_n, pins.fifo_wr_n,
             static_cast<unsigned long long>(bench_.chip().words_to_device()),
             static_cast<unsigned long long>(bench_.chip().words_to_host()), bench_.chip().reader().remaining(),
             bench_.chip().reader().last_header());
    }
    ++responses_;
    return response_;
}

uint32_t Host::write(uint32_t address, const std::vector<uint32_t>& values)
{
    uint32_t tag = next_tag_;
    next_tag_ = next_tag_ % 15 + 1;
    Response response = request(write_packet(tag, address, values), {op_write, tag, uint32_t(values.size())});
    return response.status;
}

void Host::write_ok(uint32_t address, const std::vector<uint32_t>& values)
{
    uint32_t status = write(address, values);
    if (status != 0)
        fail("WRITE of %zu words at 0x%04x returned status %u", values.size(), address, status);
}

std::vector<uint32_t> Host::read(uint32_t address, uint32_t count, uint32_t* status)
{
    uint32_t tag = next_tag_;
    next_tag_ = next_tag_ % 15 + 1;
    Response response = request(read_packet(tag, address, count), {op_read, tag, count});
    if (status)
        *status = response.status;
    else if (response.status != 0)
        fail("READ of %u words at 0x%04x returned status %u", count, address, response.status);
    if (response.status == 0)
        response.body.resize(count, 0);
    return response.body;
}

std::vector<uint64_t> Host::hist_read(uint32_t histogram, uint32_t first, uint32_t bins, uint32_t* status)
{
    uint32_t tag = next_tag_;
    next_tag_ = next_tag_ % 15 + 1;
    Response response = request(hist_read_packet(tag, histogram, first, bins), {op_hist_read, tag, bins}, 20000);
    *status = response.status;
    std::vector<uint64_t> counts;
    for (size_t i = 0; i + 1 < response.body.size(); i += 2) {
        if (response.body[i + 1] >> 16)
            Log::get().error("bridge", "HIST_READ word %zu has bits 31:16 set (%08x)", i + 1, response.body[i + 1]);
        counts.push_back(uint64_t(response.body[i + 1] & 0xFFFF) << 32 | response.body[i]);
    }
    return counts;
}

uint32_t Host::wait_status(uint32_t mask, uint32_t value, double timeout_us, const char* what)
{
    // poll often at first, then every 10 us so that a long clear does not fill the bridge
    Picoseconds deadline = now() + from_ns(timeout_us * 1000);
    uint32_t status = 0;
    for (int polls = 0;; ++polls) {
        status = read(0x0003);
        if ((status & mask) == value)
            return status;
        if (now() > deadline)
            fail("%s: STATUS %08x after %.0f us, wanted bits %08x = %08x", what, status, timeout_us, mask, value);
        wait_ns(polls < 20 ? 500 : 10000);
    }
}

Bench::Bench(Device& device, const BenchSetup& setup)
    : device_(device),
      setup_(setup),
      oscillator_(scheduler_, pins_.osc_25m, 25e6, setup.osc_ppm, 7.0),
      fifo_clock_(scheduler_, pins_.fifo_clk, 100e6, setup.fifo_ppm, setup.fifo_phase_ns),
      sdram_(scheduler_, pins_, setup.sdram),
      chip_(scheduler_, pins_, setup.chip),
      host_(*this)
{
    for (int index = 0; index < 4; ++index) {
        BoardSetup board = setup.boards[index];
        board.index = index;
        boards_.push_back(std::make_unique<Board>(scheduler_, pins_, board));
    }
    fifo_clock_.before_rise = [this] { chip_.clock_rise(); };
    chip_.reader().on_response = [this](const Response& response) {
        if (!host_.waiting_response_) {
            Log::get().error("bridge", "response operation %u tag %u while no request is open", response.operation,
                             response.tag);
            return;
        }
        host_.response_ = response;
        host_.have_response_ = true;
        ++host_.wake_;
        scheduler_.at(scheduler_.now(), [this] { host_.resume(); });
    };
    chip_.reader().on_record = [this](uint64_t record, Picoseconds now) { host_.records_.push_back({record, now}); };
    pin_decoder_.on_marker = [this](const MarkerDecoder::Marker& marker) {
        if (marker.index == 0)
            epoch_edges_.push_back(marker.start);
    };
}

// React to the design's outputs, which can change testbench inputs in the same time step.
void Bench::settle()
{
    for (int pass = 0; pass < 8; ++pass) {
        Pins before = pins_;
        device_.read(pins_);
        ++evaluations_;

        if (pins_.sdram_clk && !before.sdram_clk)
            sdram_.clock_pin_rise(settled_);
        if (pins_.ref_out != before.ref_out || pins_.epoch_out != before.epoch_out) {
            for (auto& board : boards_)
                board->pins_changed(pins_.ref_out, pins_.epoch_out);
            pin_decoder_.ref_change(scheduler_.now(), pins_.ref_out & 1);
            pin_decoder_.epoch_change(scheduler_.now(), pins_.epoch_out & 1);
        }

        if (!chip_.pins_changed())
            return;
        device_.apply(pins_);
        device_.eval();
    }
    Log::get().error("bench", "pins did not settle in one time step");
}

bool Bench::run(Picoseconds limit)
{
    oscillator_.start();
    fifo_clock_.start();
    for (auto& board : boards_)
        board->power_on();

    Picoseconds next_progress = scheduler_.now() + 10 * ps_per_us;
    const Picoseconds never = std::numeric_limits<Picoseconds>::max();
    while (!host_.finished()) {
        Picoseconds next = scheduler_.empty() ? never : scheduler_.next();
        if (device_.has_events())
            next = std::min(next, device_.next_event());
        if (next == never || next > limit)
            return false;
        if (device_.finished())
            return false;

        scheduler_.set_now(next);
        device_.set_time(next);
        Log::get().set_time(next);
        scheduler_.run_due();
        device_.apply(pins_);
        device_.eval();
        settle();
        settled_ = pins_;

        if (next >= next_progress) {
            next_progress += 10 * ps_per_us;
            if (progress)
                progress();
        }
    }
    return true;
}

}  // namespace tb
