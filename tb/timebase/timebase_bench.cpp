// Time base testbench

#include <algorithm>
#include <cstdint>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "Vtimebase_tb.h"
#include "verilated.h"
#include "verilated_syms.h"

#include "unit_bench.hpp"

namespace {

constexpr uint64_t period_mask = (uint64_t(1) << 36) - 1;
constexpr uint64_t lead_start = period_mask + 1 - 2048;
constexpr uint32_t period_ticks = 25;
constexpr int quiet_periods = 16;

// Clock periods in femtoseconds, the core clock's first edge offset so that no
// core edge meets a reference edge at 64 MHz
constexpr uint64_t femto_per_us = 1000000000;
constexpr uint64_t ref_period = 100000000;
constexpr uint64_t fast_core = 6666667;
constexpr uint64_t slow_core = 15625000;
constexpr uint64_t core_offset = 1234000;

// The request toggle passes two synchronizer stages, so a toggle after the edge
// that brings the count to F - 2 restarts it from F
constexpr uint64_t request_lead = 2;

// A reference-domain reset is requested for 16 core cycles and released three
// reference cycles later
constexpr int reset_request_cycles = 16;
constexpr int reset_release_edges = 3;

// Periods run before a restart and watched after it
constexpr uint64_t lead_periods = 24;
constexpr uint64_t watch_periods = 40;

unit::Checker checker("tb-timebase");

enum class Cause { preset, epoch, reset };

const char* cause_name(Cause cause)
{
    return cause == Cause::epoch ? "epoch" : cause == Cause::reset ? "reset" : "preset";
}

// A restart of n, at the index of its new value in the list of values sent
struct Restart {
    Cause cause;
    uint64_t from;
    uint64_t to;
    size_t index;
    uint64_t time;
};

struct Expected {
    Cause cause;
    uint64_t from;
};

struct Change {
    uint64_t cycle;
    uint32_t g;
};

struct Pulse {
    uint64_t cycle;
    long change;   // index of the G shown in that cycle
    bool in_reset;
};

uint32_t gray_to_binary(uint32_t gray)
{
    uint32_t value = gray;
    for (int shift = 1; shift < 32; shift <<= 1)
        value ^= value >> shift;
    return value;
}

uint32_t g_of(uint64_t n) { return uint32_t(n * period_ticks); }

double microseconds(uint64_t femto) { return double(femto) / double(femto_per_us); }

class Bench {
public:
    explicit Bench(uint64_t core_period)
        : top_(new Vtimebase_tb(context_.get())), core_high_(core_period / 2), core_low_(core_period - core_period / 2)
    {
        core_next_ = core_offset;
        reset_edges_ = int((reset_request_cycles * core_period + ref_period - 1) / ref_period) + reset_release_edges;
        find_probes();
        top_->ref_clk = 0;
        top_->core_clk = 0;
        top_->ref_rst = 1;
        top_->core_rst = 1;
        top_->epoch_request = 0;
        top_->eval();
        if (!probes_found())
            return;

        // release the reference domain and wait out its quiet periods
        run_periods(4);
        top_->ref_rst = 0;
        run_periods(quiet_periods + 4);
    }

    ~Bench() { top_->final(); }

    bool probes_found() const { return period_ && restart_; }
    int reset_edges() const { return reset_edges_; }

    void run_periods(uint64_t periods)
    {
        for (uint64_t i = 0; i < periods; ++i)
            ref_edge();
    }

    // Load the period count, as if n had counted there
    void preset(uint64_t n)
    {
        *period_ = n & period_mask;
        restarts_.push_back({Cause::preset, sent_.empty() ? 0 : sent_.back(), n & period_mask, sent_.size(), now_});
        ref_edge();
        checker.expect(!sent_.empty() && sent_.back() == (n & period_mask),
                       "premise: preset to 0x%09llx, then n 0x%09llx sent", static_cast<unsigned long long>(n),
                       static_cast<unsigned long long>(sent_.empty() ? 0 : sent_.back()));
        run_periods(3);
    }

    // Release the core reset, which starts a session of G values and pulses
    void release_core()
    {
        core_edge();
        top_->core_rst = 0;
        session_start_ = sent_.size();
        changes_.clear();
        last_g_ = 0;
        checker.note("core reset released at %.2f us, n 0x%09llx", microseconds(now_),
                     static_cast<unsigned long long>(sent_.back()));
    }

    void reset_core(int cycles)
    {
        core_edge();
        top_->core_rst = 1;
        pulses_.clear();
        for (int i = 0; i < cycles; ++i)
            core_edge();
    }

    // Toggle the epoch request so that n restarts from the given value
    bool epoch_from(uint64_t from)
    {
        uint64_t target = (from - request_lead) & period_mask;
        if (!run_until([&] { return *period_ == target; }, 4 * lead_periods + watch_periods))
            return checker.expect(false, "premise: the period count never reached 0x%09llx",
                                  static_cast<unsigned long long>(target));
        top_->epoch_request = !top_->epoch_request;
        return true;
    }

    // Reset the reference domain once n has been sent
    bool reset_from(uint64_t from)
    {
        if (!run_until([&] { return sent_.back() == from; }, lead_periods + watch_periods))
            return checker.expect(false, "premise: n never reached 0x%09llx", static_cast<unsigned long long>(from));
        top_->ref_rst = 1;
        run_periods(uint64_t(reset_edges_));
        top_->ref_rst = 0;
        return true;
    }

    uint64_t period() const { return *period_; }

    // The restarts that the stimulus gave, and n continuous between them
    void check_restarts(const std::vector<Expected>& expected)
    {
        std::vector<const Restart*> given;
        for (const Restart& restart : restarts_)
            if (restart.cause != Cause::preset)
                given.push_back(&restart);
        for (size_t i = 0; i < std::max(given.size(), expected.size()); ++i) {
            const Restart* restart = i < given.size() ? given[i] : nullptr;
            const Expected* wanted = i < expected.size() ? &expected[i] : nullptr;
            if (!restart) {
                checker.expect(false, "premise: no restart by %s from n 0x%09llx", cause_name(wanted->cause),
                               static_cast<unsigned long long>(wanted->from));
            } else if (!wanted) {
                checker.expect(false, "premise: restart by %s from n 0x%09llx, none expected", cause_name(restart->cause),
                               static_cast<unsigned long long>(restart->from));
            } else {
                checker.expect(restart->cause == wanted->cause && restart->from == wanted->from,
                               "premise: restart by %s from n 0x%09llx, expected by %s from 0x%09llx",
                               cause_name(restart->cause), static_cast<unsigned long long>(restart->from),
                               cause_name(wanted->cause), static_cast<unsigned long long>(wanted->from));
            }
        }

        for (const Restart& restart : restarts_) {
            bool placed = restart.index > 0 && restart.index < sent_.size() && sent_[restart.index - 1] == restart.from &&
                          sent_[restart.index] == restart.to;
            checker.expect(placed, "premise: %s restart from n 0x%09llx to 0x%09llx not seen in the values sent",
                           cause_name(restart.cause), static_cast<unsigned long long>(restart.from),
                           static_cast<unsigned long long>(restart.to));
            if (restart.cause == Cause::epoch)
                checker.expect(restart.to == 0, "premise: epoch restarts n at 0x%09llx, not 0",
                               static_cast<unsigned long long>(restart.to));
            if (restart.cause == Cause::reset)
                checker.expect(restart.to == lead_start, "premise: reset restarts n at 0x%09llx, not 2^36 - 2048",
                               static_cast<unsigned long long>(restart.to));
        }

        for (size_t i = 1; i < sent_.size(); ++i) {
            bool step = sent_[i] == ((sent_[i - 1] + 1) & period_mask);
            bool restarted = std::any_of(restarts_.begin(), restarts_.end(),
                                         [&](const Restart& restart) { return restart.index == i; });
            checker.expect(step || restarted, "premise: n jumps from 0x%09llx to 0x%09llx without a restart",
                           static_cast<unsigned long long>(sent_[i - 1]), static_cast<unsigned long long>(sent_[i]));
        }
    }

    // G against 25 n for every value sent since the core reset, and one epoch pulse at each restart
    void check_session()
    {
        if (!checker.expect(!changes_.empty(), "G never changed after the core reset"))
            return;

        // find the first value that the core took
        size_t first = session_start_ >= 2 ? session_start_ - 2 : 0;
        while (first < sent_.size() && g_of(sent_[first]) != changes_.front().g)
            ++first;
        if (!checker.expect(first <= session_start_ + 2 && first < sent_.size(),
                            "first G after the core reset 0x%08x is 25 n of no value sent near the release",
                            changes_.front().g))
            return;
        checker.note("first G after the core reset 0x%08x, n 0x%09llx", changes_.front().g,
                     static_cast<unsigned long long>(sent_[first]));

        // every value in order, none missed
        size_t shown = std::min(changes_.size(), sent_.size() - first);
        for (size_t i = 0; i < shown; ++i)
            checker.expect(changes_[i].g == g_of(sent_[first + i]), "G 0x%08x where n 0x%09llx gives 0x%08x",
                           changes_[i].g, static_cast<unsigned long long>(sent_[first + i]),
                           g_of(sent_[first + i]));
        checker.expect(changes_.size() <= sent_.size() - first && changes_.size() + 2 >= sent_.size() - first,
                       "%zu G values after the core reset for %zu values of n sent", changes_.size(),
                       sent_.size() - first);

        // pulses at restarts and nowhere else
        std::vector<long> due;
        for (const Restart& restart : restarts_) {
            if (restart.cause == Cause::preset || restart.index <= first)
                continue;
            long change = long(restart.index - first);
            due.push_back(change);
            int count = int(std::count_if(pulses_.begin(), pulses_.end(),
                                          [&](const Pulse& pulse) { return pulse.change == change; }));
            checker.note("%s restart from n 0x%09llx to 0x%09llx at %.2f us, G 0x%08x to 0x%08x, epoch pulses %d",
                         cause_name(restart.cause), static_cast<unsigned long long>(restart.from),
                         static_cast<unsigned long long>(restart.to), microseconds(restart.time),
                         g_of(restart.from), g_of(restart.to), count);
            checker.expect(count == 1, "%s restart from n 0x%09llx to 0x%09llx gives %d epoch pulses, expected 1",
                           cause_name(restart.cause), static_cast<unsigned long long>(restart.from),
                           static_cast<unsigned long long>(restart.to), count);
        }
        for (const Pulse& pulse : pulses_) {
            if (pulse.in_reset) {
                checker.expect(false, "epoch pulse in the core reset, cycle %llu",
                               static_cast<unsigned long long>(pulse.cycle));
                continue;
            }
            if (pulse.change < 0) {
                checker.expect(false, "epoch pulse before the first G after the core reset");
                continue;
            }
            const Change& change = changes_[size_t(pulse.change)];
            uint64_t n = sent_[first + size_t(pulse.change)];
            checker.expect(std::find(due.begin(), due.end(), pulse.change) != due.end(),
                           "epoch pulse at G 0x%08x (n 0x%09llx) with no restart", change.g,
                           static_cast<unsigned long long>(n));
            checker.expect(pulse.cycle == change.cycle,
                           "epoch pulse %llu core cycles after G first showed 0x%08x, expected in that cycle",
                           static_cast<unsigned long long>(pulse.cycle - change.cycle), change.g);
        }
        size_t stray = pulses_.size() - size_t(std::count_if(pulses_.begin(), pulses_.end(), [&](const Pulse& pulse) {
                           return std::find(due.begin(), due.end(), pulse.change) != due.end();
                       }));
        checker.note("%zu G values checked, %zu epoch pulses, %zu of them without a restart", shown, pulses_.size(),
                     stray);
    }

private:
    void find_probes()
    {
        const VerilatedScopeNameMap* scopes = context_->scopeNameMap();
        if (scopes) {
            for (const auto& entry : *scopes) {
                const char* tail = ".reference";
                size_t length = std::strlen(entry.first);
                if (length < std::strlen(tail) || std::strcmp(entry.first + length - std::strlen(tail), tail) != 0)
                    continue;
                const VerilatedVar* period = entry.second->varFind("period");
                const VerilatedVar* restart = entry.second->varFind("restart");
                if (period && period->vltype() == VLVT_UINT64)
                    period_ = static_cast<uint64_t*>(period->datap());
                if (restart && restart->vltype() == VLVT_UINT8)
                    restart_ = static_cast<const uint8_t*>(restart->datap());
            }
        }
        checker.expect(probes_found(), "the period count and restart of refgen are not readable");
    }

    template <typename Condition>
    bool run_until(Condition done, uint64_t periods)
    {
        for (uint64_t i = 0; i < periods; ++i) {
            ref_edge();
            if (done())
                return true;
        }
        return false;
    }

    // Advance to the next rising edge of the reference clock
    void ref_edge()
    {
        while (!advance().first) {}
    }

    void core_edge()
    {
        while (!advance().second) {}
    }

    // Take the next clock edge or edges, and return which clocks rose
    std::pair<bool, bool> advance()
    {
        uint64_t next = std::min(ref_next_, core_next_);
        bool ref_toggles = ref_next_ == next;
        bool core_toggles = core_next_ == next;
        bool ref_rises = ref_toggles && !top_->ref_clk;
        bool core_rises = core_toggles && !top_->core_clk;
        now_ = next;

        uint64_t before = *period_;
        bool restarting = *restart_;
        bool resetting = top_->ref_rst;
        if (ref_toggles) {
            top_->ref_clk = !top_->ref_clk;
            ref_next_ += ref_period / 2;
        }
        if (core_toggles) {
            top_->core_clk = !top_->core_clk;
            core_next_ += top_->core_clk ? core_high_ : core_low_;
        }
        top_->eval();

        if (ref_rises)
            after_ref_edge(before, restarting, resetting);
        if (core_rises)
            after_core_edge();
        return {ref_rises, core_rises};
    }

    // Follow n as sent, taking bits 35:32 from the period count. At a reset the
    // count that was cut off can share its low bits with 2^36 - 2048.
    void after_ref_edge(uint64_t before, bool restarting, bool resetting)
    {
        uint64_t after = *period_;
        uint32_t low = gray_to_binary(top_->period_gray);
        uint64_t n;
        if (resetting && low == uint32_t(after)) {
            n = after;
        } else if (low == uint32_t(before)) {
            n = before;
        } else if (low == uint32_t(after)) {
            n = after;
        } else if (!sent_.empty() && low == uint32_t(sent_.back())) {
            n = sent_.back();
        } else {
            checker.expect(false, "n 0x%08x sent follows neither the period count 0x%09llx nor the last value",
                           low, static_cast<unsigned long long>(before));
            n = (before & ~uint64_t(0xFFFFFFFF)) | low;
        }
        if (sent_.empty() || n != sent_.back())
            sent_.push_back(n);

        // restarts by a request take effect in the next value sent, by a reset in this one
        if (restarting && !resetting)
            restarts_.push_back({Cause::epoch, before, after, sent_.size(), now_});
        if (resetting && !was_resetting_ && sent_.size() >= 2)
            restarts_.push_back({Cause::reset, sent_[sent_.size() - 2], sent_.back(), sent_.size() - 1, now_});
        was_resetting_ = resetting;
    }

    void after_core_edge()
    {
        ++cycle_;
        bool in_reset = top_->core_rst;
        if (!in_reset && top_->g_coarse != last_g_) {
            last_g_ = top_->g_coarse;
            changes_.push_back({cycle_, last_g_});
        }
        if (top_->epoch)
            pulses_.push_back({cycle_, long(changes_.size()) - 1, in_reset});
    }

    std::unique_ptr<VerilatedContext> context_{new VerilatedContext};
    std::unique_ptr<Vtimebase_tb> top_;
    uint64_t core_high_;
    uint64_t core_low_;
    uint64_t ref_next_ = ref_period / 2;
    uint64_t core_next_;
    uint64_t now_ = 0;
    uint64_t cycle_ = 0;
    int reset_edges_;
    uint64_t* period_ = nullptr;
    const uint8_t* restart_ = nullptr;
    bool was_resetting_ = true;
    std::vector<uint64_t> sent_;
    std::vector<Restart> restarts_;
    size_t session_start_ = 0;
    std::vector<Change> changes_;
    std::vector<Pulse> pulses_;
    uint32_t last_g_ = 0;
};

std::string clock_name(uint64_t core_period) { return core_period == slow_core ? "64 MHz" : "150 MHz"; }

// Epoch from a value of n
void run_epoch(const std::string& name, uint64_t core_period, uint64_t from)
{
    checker.begin(name);
    Bench bench(core_period);
    if (bench.probes_found()) {
        checker.note("core clock %s, epoch from n 0x%09llx", clock_name(core_period).c_str(),
                     static_cast<unsigned long long>(from));
        bench.preset(from - lead_periods);
        bench.release_core();
        bench.epoch_from(from);
        bench.run_periods(watch_periods);
        bench.check_restarts({{Cause::epoch, from}});
        bench.check_session();
    }
    checker.end();
}

// Reference-domain reset from a value of n
void run_reset(const std::string& name, uint64_t core_period, uint64_t from)
{
    checker.begin(name);
    Bench bench(core_period);
    if (bench.probes_found()) {
        checker.note("core clock %s, reference reset of %d edges from n 0x%09llx", clock_name(core_period).c_str(),
                     bench.reset_edges(), static_cast<unsigned long long>(from));
        bench.preset(from - lead_periods);
        bench.release_core();
        bench.reset_from(from);
        bench.run_periods(watch_periods);
        bench.check_restarts({{Cause::reset, from}});
        bench.check_session();
    }
    checker.end();
}

// Reset, then count through the lead-in, with an epoch at its last value or none
void run_lead_in(const std::string& name, uint64_t core_period, bool epoch)
{
    constexpr uint64_t reset_from = 0x123456;
    checker.begin(name);
    Bench bench(core_period);
    if (bench.probes_found()) {
        checker.note("core clock %s, reference reset from n 0x%09llx, then %s", clock_name(core_period).c_str(),
                     static_cast<unsigned long long>(reset_from),
                     epoch ? "an epoch at the lead-in's last value" : "the lead-in's wrap to 0");
        bench.preset(reset_from - lead_periods);
        bench.release_core();
        bench.reset_from(reset_from);
        std::vector<Expected> expected{{Cause::reset, reset_from}};
        if (epoch) {
            bench.run_periods(2048 - 4 * lead_periods);
            bench.epoch_from(period_mask);
            expected.push_back({Cause::epoch, period_mask});
        } else {
            bench.run_periods(2048 - watch_periods);
            checker.expect(bench.period() > lead_start, "premise: the lead-in has ended early, n 0x%09llx",
                           static_cast<unsigned long long>(bench.period()));
        }
        bench.run_periods(2 * watch_periods);
        checker.expect(bench.period() < lead_start, "premise: n 0x%09llx has not left the lead-in",
                       static_cast<unsigned long long>(bench.period()));
        bench.check_restarts(expected);
        bench.check_session();
    }
    checker.end();
}

// Count on from a value of n with no restart
void run_count(const std::string& name, uint64_t core_period, uint64_t start)
{
    checker.begin(name);
    Bench bench(core_period);
    if (bench.probes_found()) {
        checker.note("core clock %s, n counting from 0x%09llx", clock_name(core_period).c_str(),
                     static_cast<unsigned long long>(start));
        bench.preset(start);
        bench.release_core();
        bench.run_periods(2 * watch_periods);
        bench.check_restarts({});
        bench.check_session();
    }
    checker.end();
}

// Core resets with n counting, and with n moved while the core is in reset
void run_core_reset(const std::string& name, uint64_t core_period)
{
    checker.begin(name);
    Bench bench(core_period);
    if (bench.probes_found()) {
        checker.note("core clock %s", clock_name(core_period).c_str());
        bench.preset(0x7FFFFFF0);
        bench.release_core();
        bench.run_periods(watch_periods);
        bench.check_session();

        // reset in mid-count
        bench.reset_core(reset_request_cycles);
        bench.release_core();
        bench.run_periods(watch_periods);
        bench.check_session();

        // move n during the reset, which makes the first value after it no step
        bench.reset_core(reset_request_cycles);
        bench.preset(0xFFFFFFFE);
        bench.release_core();
        bench.run_periods(watch_periods);
        bench.check_session();
        bench.check_restarts({});
    }
    checker.end();
}

}  // namespace

int main(int argc, char** argv)
{
    struct Restarting {
        const char* name;
        uint64_t from;
        uint64_t core_period;
    };
    static const Restarting epochs[] = {{"epoch_from_123456", 0x123456, fast_core},
                                        {"epoch_from_fffffffe", 0xFFFFFFFE, fast_core},
                                        {"epoch_from_ffffffff", 0xFFFFFFFF, fast_core},
                                        {"epoch_from_1ffffffff", 0x1FFFFFFFF, fast_core},
                                        {"epoch_from_7ffffffff", 0x7FFFFFFFF, fast_core},
                                        {"epoch_from_fffffffe_64mhz", 0xFFFFFFFE, slow_core},
                                        {"epoch_from_ffffffff_64mhz", 0xFFFFFFFF, slow_core}};
    static const Restarting resets[] = {{"reset_from_123456", 0x123456, fast_core},
                                        {"reset_from_fffffffe", 0xFFFFFFFE, fast_core},
                                        {"reset_from_fffff7ff", 0xFFFFF7FF, fast_core},
                                        {"reset_from_ffffff7ff", lead_start - 1, fast_core},
                                        {"reset_from_fffffffe_64mhz", 0xFFFFFFFE, slow_core},
                                        {"reset_from_fffff7ff_64mhz", 0xFFFFF7FF, slow_core}};
    static const Restarting counts[] = {{"count_from_ffffffe0", 0xFFFFFFE0, fast_core},
                                        {"count_from_7ffffffe0", 0x7FFFFFFE0, fast_core},
                                        {"count_from_fffffffe0", 0xFFFFFFFE0, fast_core},
                                        {"count_from_ffffffe0_64mhz", 0xFFFFFFE0, slow_core}};

    std::vector<unit::Case> cases;
    for (const Restarting& entry : epochs)
        cases.push_back({entry.name, [&entry] { run_epoch(entry.name, entry.core_period, entry.from); }});
    cases.push_back({"lead_in_epoch", [] { run_lead_in("lead_in_epoch", fast_core, true); }});
    for (const Restarting& entry : resets)
        cases.push_back({entry.name, [&entry] { run_reset(entry.name, entry.core_period, entry.from); }});
    for (const Restarting& entry : counts)
        cases.push_back({entry.name, [&entry] { run_count(entry.name, entry.core_period, entry.from); }});
    cases.push_back({"lead_in_wrap", [] { run_lead_in("lead_in_wrap", fast_core, false); }});
    cases.push_back({"core_reset", [] { run_core_reset("core_reset", fast_core); }});
    cases.push_back({"core_reset_64mhz", [] { run_core_reset("core_reset_64mhz", slow_core); }});
    return unit::run_cases(checker, cases, argc, argv);
}
