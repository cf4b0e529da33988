// Board unit testbench

#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vboard_unit.h"
#include "verilated.h"

#include "unit_bench.hpp"

namespace {

constexpr int reset_cycles = 8;
constexpr uint16_t latency_bound = 500;
constexpr uint16_t plausible_window = 2500;
constexpr int32_t settle_point = latency_bound + 600;
constexpr int32_t settle_end = 1 << 17;
constexpr uint32_t board_latency = 130;

// 150 MHz core clock, a reference period of 15 cycles and 25 ticks, an idle frame every 400 ns
constexpr uint64_t cycles_per_us = 150;
constexpr uint64_t period_cycles = 15;
constexpr uint32_t period_ticks = 25;
constexpr uint64_t frame_cycles = 60;
constexpr uint64_t rate_window = 480;

// Count the 125 MHz link clock in thirds of a nanosecond
constexpr uint64_t core_thirds = 20;
constexpr uint64_t link_thirds = 24;

// Link receiver restart on reset and after a death, with the link clock stopped for its first 24 cycles
constexpr int restart_cycles = 32;
constexpr int restart_clock_stop = 24;

// Bounds in core cycles
// A join needs a judged clock-rate window and 16 idle frames in a row. After reset the fourth
// window is the first judged (12.8 us). After a return the rate is judged within two windows
// (6.4 us) and the 16 frames take 6.4 us, which the bound adds, plus one frame for the join.
constexpr uint64_t join_after_reset = 4 * rate_window + 2 * frame_cycles;
constexpr uint64_t join_after_return = 2 * rate_window + 17 * frame_cycles;

// After an epoch the 16 frames of the join start at the settle point (44 periods, 4.4 us)
constexpr uint64_t join_after_settle_start = settle_point / period_ticks * period_cycles + 17 * frame_cycles;

// Silence kills a joined board after 150 cycles without a frame, plus the unit's stages
constexpr uint64_t death_after_silence = 180;

constexpr uint64_t return_watch = 60 * cycles_per_us;
constexpr uint64_t joined_watch = 10 * cycles_per_us;

double microseconds(uint64_t cycles) { return double(cycles) / double(cycles_per_us); }

unit::Checker checker("tb-board");

struct Frame {
    uint64_t bits;
    uint32_t arrival_g;
};

struct Gap {
    bool kind;
    uint8_t cause;
};

class Bench {
public:
    explicit Bench(uint32_t first_g) : top_(new Vboard_unit(context_.get())), g_(first_g)
    {
        top_->latency_bound = latency_bound;
        top_->plausible_window = plausible_window;
        top_->run = 1;
        top_->tag_ready = 0xF;
        top_->rst = 1;
        for (int i = 0; i < reset_cycles; ++i)
            cycle();
        top_->rst = 0;
        released_ = now_;
    }

    ~Bench() { top_->final(); }

    // Board present: link clock running and an idle frame every 400 ns from 100 ns on
    void plug()
    {
        present_ = true;
        next_frame_ = now_ + period_cycles;
        first_frame_ = 0;
    }

    // Board absent: no link clock and no frames
    void unplug() { present_ = false; }

    // Count carried in frames, G plus this offset less the board latency
    void set_count_offset(int32_t offset) { count_offset_ = offset; }

    // Restart G with an epoch pulse in the cycle that shows it
    void epoch(uint32_t g)
    {
        epoch_g_ = g;
        epoch_due_ = true;
    }

    // Move G without an epoch, standing for a long time at its normal pace
    void jump(uint32_t g)
    {
        g_ = g;
        period_phase_ = 0;
    }

    void run(uint64_t cycles)
    {
        for (uint64_t i = 0; i < cycles; ++i)
            cycle();
    }

    // Run until the condition holds or the limit passes, and return whether it held
    bool run_until(const std::function<bool()>& done, uint64_t limit)
    {
        for (uint64_t i = 0; i < limit; ++i) {
            if (done())
                return true;
            cycle();
        }
        return done();
    }

    uint64_t now() const { return now_; }
    uint64_t released() const { return released_; }
    uint64_t first_frame() const { return first_frame_; }
    uint32_t g() const { return g_; }
    bool joined() const { return top_->joined; }
    uint16_t latency() const { return top_->latency; }
    uint32_t deaths() const { return top_->deaths; }
    uint8_t cause() const { return top_->cause; }
    uint32_t implausible() const { return top_->implausible; }
    const std::vector<Gap>& gaps() const { return gaps_; }
    const std::vector<uint64_t>& death_cycles() const { return death_cycles_; }
    uint64_t joined_at() const { return joined_at_; }

private:
    void cycle()
    {
        // Step G
        bool epoch_now = epoch_due_;
        if (epoch_due_) {
            g_ = epoch_g_;
            period_phase_ = 0;
            epoch_due_ = false;
            settling_ = true;
        } else if (++period_phase_ == period_cycles) {
            period_phase_ = 0;
            g_ += period_ticks;
        }
        if (settling_ && int32_t(g_) >= settle_end)
            settling_ = false;

        // Run the link clock and send frames, none while the link restarts
        bool clock_runs = present_ && !(restart_active_ && restart_count_ < restart_clock_stop);
        if (clock_runs)
            link_thirds_ += core_thirds;
        if (present_ && now_ >= next_frame_) {
            if (!restart_active_) {
                uint32_t coarse = g_ + uint32_t(count_offset_) - board_latency;
                queue_.push_back({(uint64_t(1) << 42) | (uint64_t(1) << 41) | (uint64_t(coarse) << 8), g_});
                if (first_frame_ == 0)
                    first_frame_ = now_;
            }
            next_frame_ += frame_cycles;
        }

        // Empty the frame path a cycle after a death, as the link unit does
        if (flush_)
            queue_.clear();

        top_->g_coarse = g_;
        top_->epoch = epoch_now;
        top_->link_cycle_count = uint16_t(link_thirds_ / link_thirds) & 0xFFF;
        top_->restarting = restart_active_;
        top_->frame_valid = !queue_.empty() && !flush_;
        top_->frame = queue_.empty() ? 0 : queue_.front().bits;
        top_->frame_g = queue_.empty() ? 0 : queue_.front().arrival_g;
        top_->clk = 0;
        top_->eval();

        bool taken = top_->frame_valid && top_->frame_ready;
        bool death = top_->death;
        if (death && !top_->rst)
            death_cycles_.push_back(now_);

        // Restart the link receiver on reset or the flush that follows a death
        if (top_->rst || flush_) {
            restart_active_ = true;
            restart_count_ = 0;
        } else if (restart_active_ && ++restart_count_ == restart_cycles) {
            restart_active_ = false;
        }
        flush_ = death;

        top_->clk = 1;
        top_->eval();
        observe();
        ++now_;

        // Keep the run of frames that may count toward a join
        if (taken) {
            const Frame& frame = queue_.front();
            bool counts = !settling_ || (int32_t(frame.arrival_g) >= settle_point && int32_t(g_) >= settle_point);
            counting_run_ = counts ? counting_run_ + 1 : 0;
            queue_.pop_front();
        }
        if (epoch_now || death)
            counting_run_ = 0;
    }

    // Check every gap event and join as it happens
    void observe()
    {
        if (top_->rst)
            return;
        if (top_->gap_valid) {
            gaps_.push_back({bool(top_->gap_kind), uint8_t(top_->gap_cause)});
            checker.note("gap event kind %d cause %02x at %.2f us, G 0x%08x", top_->gap_kind, top_->gap_cause,
                         microseconds(now_ - released_), top_->gap_coarse);
            checker.expect(uint32_t(g_ - top_->gap_coarse) <= period_ticks,
                           "gap event at G 0x%08x, more than one step before G 0x%08x", top_->gap_coarse, g_);
        }
        bool joined = top_->joined;
        if (joined && !was_joined_) {
            joined_at_ = now_;
            checker.expect(top_->gap_valid && top_->gap_kind && top_->gap_cause == 0,
                           "joined at %.2f us without a gap event of kind 1 and cause 0",
                           microseconds(now_ - released_));
            checker.expect(counting_run_ >= 16,
                           "joined at %.2f us (G 0x%08x) after only %d frames that may count, 16 needed",
                           microseconds(now_ - released_), g_, counting_run_);
        }
        was_joined_ = joined;
    }

    std::unique_ptr<VerilatedContext> context_{new VerilatedContext};
    std::unique_ptr<Vboard_unit> top_;
    uint64_t now_ = 0;
    uint64_t released_ = 0;
    uint32_t g_;
    uint64_t period_phase_ = 0;
    bool epoch_due_ = false;
    uint32_t epoch_g_ = 0;
    bool settling_ = false;
    bool present_ = false;
    int32_t count_offset_ = 0;
    uint64_t next_frame_ = 0;
    uint64_t first_frame_ = 0;
    uint64_t link_thirds_ = 0;
    std::deque<Frame> queue_;
    bool flush_ = false;
    bool restart_active_ = true;
    int restart_count_ = 0;
    bool was_joined_ = false;
    uint64_t joined_at_ = 0;
    int counting_run_ = 0;
    std::vector<Gap> gaps_;
    std::vector<uint64_t> death_cycles_;
};

// Join after reset, which every case starts from
void join_after_reset_premise(Bench& bench)
{
    bool joined = bench.run_until([&] { return bench.joined(); }, join_after_reset);
    if (!checker.expect(joined, "premise: no join within %.1f us of reset", microseconds(join_after_reset)))
        return;
    checker.note("joined %.2f us after reset, LATENCY %u", microseconds(bench.joined_at() - bench.released()),
                 bench.latency());
    checker.expect(bench.latency() == board_latency, "premise: LATENCY %u after reset, expected %u",
                   bench.latency(), board_latency);
}

// Wait for a join at or after the start and hold it to the bound
bool expect_join(Bench& bench, uint64_t start, uint64_t bound, const char* from)
{
    bool joined = bench.run_until([&] { return bench.joined() && bench.joined_at() >= start; }, bound + return_watch);
    if (!joined) {
        checker.expect(false, "not joined %.1f us after %s, bound %.1f us", microseconds(bench.now() - start), from,
                       microseconds(bound));
        return false;
    }
    uint64_t wait = bench.joined_at() - start;
    checker.note("joined %.2f us after %s, at G 0x%08x", microseconds(wait), from, bench.g());
    checker.expect(wait <= bound, "joined %.2f us after %s, bound %.1f us", microseconds(wait), from,
                   microseconds(bound));
    return true;
}

// The join event, LATENCY and a further 10 us joined without a death
void check_join(Bench& bench, size_t gaps_before, uint32_t deaths)
{
    const std::vector<Gap>& gaps = bench.gaps();
    if (checker.expect(gaps.size() == gaps_before + 1, "%zu gap events at the join, expected 1",
                       gaps.size() - gaps_before))
        checker.expect(gaps.back().kind && gaps.back().cause == 0, "gap event of kind %d cause %02x at the join",
                       gaps.back().kind, gaps.back().cause);
    checker.expect(bench.latency() == board_latency, "LATENCY %d after the join, expected %u",
                   int16_t(bench.latency()), board_latency);
    bench.run(joined_watch);
    checker.expect(bench.joined() && bench.deaths() == deaths && bench.gaps().size() == gaps_before + 1,
                   "not joined for %.0f us after the join: joined %d, DEATHS %u, %zu further gap events",
                   microseconds(joined_watch), bench.joined(), bench.deaths(), bench.gaps().size() - gaps_before - 1);
    checker.expect(bench.implausible() == 0, "IMPLAUSIBLE %u, expected 0 for frames within PLAUSIBLE",
                   bench.implausible());
}

// A board absent at an epoch returns once G has run past 2^17 and then jumped to the target,
// its link clock starting the given number of cycles into a clock-rate window
void run_late_return(const std::string& name, uint32_t target, uint64_t phase)
{
    checker.begin(name);
    Bench bench(0x00100000);
    bench.plug();
    join_after_reset_premise(bench);

    // Unplug 100 cycles into a clock-rate window, so that silence kills the board before the window ends
    uint64_t into = (bench.now() - bench.released()) % rate_window;
    bench.run(2 * rate_window - into + 100);
    bench.unplug();
    uint64_t unplugged = bench.now();
    size_t gaps_before = bench.gaps().size();
    bool dead = bench.run_until([&] { return !bench.death_cycles().empty(); }, 10 * cycles_per_us);
    if (checker.expect(dead, "no death within 10 us of the unplug")) {
        uint64_t after = bench.death_cycles().front() - unplugged;
        checker.note("dead %.2f us after the unplug", microseconds(after));
        checker.expect(after <= death_after_silence, "dead %.2f us after the unplug, bound %.2f us",
                       microseconds(after), microseconds(death_after_silence));
    }
    bench.run(2);
    const std::vector<Gap>& gaps = bench.gaps();
    if (checker.expect(gaps.size() == gaps_before + 1, "%zu gap events at the death, expected 1",
                       gaps.size() - gaps_before))
        checker.expect(!gaps.back().kind && gaps.back().cause == 0x02, "gap event of kind %d cause %02x at the death",
                       gaps.back().kind, gaps.back().cause);
    checker.expect(bench.cause() == 0x02 && bench.deaths() == 1 && !bench.joined(),
                   "after the death CAUSE %02x, DEATHS %u, joined %d, expected 02, 1 and 0", bench.cause(),
                   bench.deaths(), bench.joined());

    // Restart G with an epoch while the board is absent, and let it run past 2^17
    bench.run(5 * cycles_per_us);
    bench.epoch(0);
    bench.run(1);
    uint64_t epoch_cycle = bench.now();
    checker.note("epoch at %.2f us with the board absent", microseconds(epoch_cycle - bench.released()));
    bench.run_until([&] { return int32_t(bench.g()) >= settle_end + 4000; }, 600 * cycles_per_us);
    checker.note("G at 0x%08x %.1f us after the epoch", bench.g(), microseconds(bench.now() - epoch_cycle));
    checker.expect(int32_t(bench.g()) >= settle_end, "G only at 0x%08x", bench.g());
    checker.expect(bench.gaps().size() == gaps_before + 1 && !bench.joined() && bench.deaths() == 1,
                   "while absent: %zu further gap events, joined %d, DEATHS %u",
                   bench.gaps().size() - gaps_before - 1, bench.joined(), bench.deaths());

    // Stand for the seconds of absence with a jump of G, then bring the board back
    bench.jump(target);
    bench.run(cycles_per_us);
    into = (bench.now() - bench.released()) % rate_window;
    bench.run((phase + rate_window - into) % rate_window);
    bench.plug();
    size_t gaps_at_return = bench.gaps().size();
    checker.note("G jumps to 0x%08x, the board returns at G 0x%08x, %llu cycles into a clock-rate window", target,
                 bench.g(), static_cast<unsigned long long>(phase));
    bench.run_until([&] { return bench.first_frame() != 0; }, frame_cycles);
    char from[48];
    std::snprintf(from, sizeof from, "the first frame back at G 0x%08x", bench.g());
    if (expect_join(bench, bench.first_frame(), join_after_return, from))
        check_join(bench, gaps_at_return, 1);
    checker.end();
}

// Joined board through an epoch 7.2 us after G passed 0, its old count still within PLAUSIBLE of the new G
void run_present_epoch()
{
    checker.begin("present_epoch");
    Bench bench(uint32_t(-2200));
    bench.plug();
    join_after_reset_premise(bench);

    bench.run_until([&] { return int32_t(bench.g()) >= 1800; }, 20 * cycles_per_us);
    size_t gaps_before = bench.gaps().size();
    int32_t old_offset = int32_t(bench.g());
    bench.set_count_offset(old_offset);
    bench.epoch(0);
    bench.run(1);
    uint64_t epoch_cycle = bench.now();
    checker.note("epoch at %.2f us, frames %d ticks ahead of the new G until it reaches %u",
                 microseconds(epoch_cycle - bench.released()), old_offset, 600 + board_latency);
    bench.run(2);
    checker.expect(!bench.joined() && bench.deaths() == 0 && bench.gaps().size() == gaps_before,
                   "after the epoch joined %d, DEATHS %u, %zu gap events", bench.joined(), bench.deaths(),
                   bench.gaps().size() - gaps_before);

    // Take the new count at 600 ticks, the latest that the board contract allows
    bench.run_until([&] { return int32_t(bench.g()) >= int32_t(600 + board_latency); }, 10 * cycles_per_us);
    bench.set_count_offset(0);
    if (expect_join(bench, epoch_cycle, join_after_settle_start, "the epoch"))
        check_join(bench, gaps_before, 0);
    checker.end();
}

// Epoch of a reference reset with G in its lead-in, frames on the count from before it
void run_lead_in()
{
    checker.begin("lead_in");
    constexpr int32_t lead_in = -2048 * int32_t(period_ticks);
    Bench bench(uint32_t(lead_in + 1200));
    bench.plug();
    bench.run(24 * period_cycles);
    size_t gaps_before = bench.gaps().size();
    int32_t old_offset = int32_t(bench.g()) - lead_in;
    bench.set_count_offset(old_offset);
    bench.epoch(uint32_t(lead_in));
    bench.run(1);
    uint64_t epoch_cycle = bench.now();
    checker.note("epoch at G %d, frames %d ticks ahead of G until it reaches %u", lead_in, old_offset,
                 600 + board_latency);

    bench.run_until([&] { return int32_t(bench.g()) >= 0; }, 300 * cycles_per_us);
    uint64_t zero_cycle = bench.now();
    checker.note("G at 0 %.1f us after the epoch, joined %d", microseconds(bench.now() - epoch_cycle),
                 bench.joined());
    checker.expect(!bench.joined() && bench.gaps().size() == gaps_before, "joined %d with %zu gap events in the lead-in",
                   bench.joined(), bench.gaps().size() - gaps_before);

    bench.run_until([&] { return int32_t(bench.g()) >= int32_t(600 + board_latency); }, 10 * cycles_per_us);
    bench.set_count_offset(0);
    if (expect_join(bench, zero_cycle, join_after_settle_start, "G passed 0"))
        check_join(bench, gaps_before, 0);
    checker.end();
}

}  // namespace

int main(int argc, char** argv)
{
    struct Return {
        const char* name;
        uint32_t target;
        uint64_t phase;
    };
    static const Return returns[] = {{"late_return_80000000", 0x80000000u, 20},
                                     {"late_return_c0000000", 0xC0000000u, 140},
                                     {"late_return_fffff000", 0xFFFFF000u, 260},
                                     {"late_return_7fff0000", 0x7FFF0000u, 380}};
    std::vector<unit::Case> cases;
    for (const Return& entry : returns)
        cases.push_back({entry.name, [&entry] { run_late_return(entry.name, entry.target, entry.phase); }});
    cases.push_back({"present_epoch", run_present_epoch});
    cases.push_back({"lead_in", run_lead_in});

    // Let late_return name its four cases
    std::vector<std::string> names;
    for (int i = 1; i < argc; ++i) {
        if (std::string(argv[i]) == "late_return")
            for (const Return& entry : returns)
                names.push_back(entry.name);
        else
            names.push_back(argv[i]);
    }
    std::vector<char*> arguments{argv[0]};
    for (std::string& name : names)
        arguments.push_back(name.data());
    return unit::run_cases(checker, cases, int(arguments.size()), arguments.data());
}
