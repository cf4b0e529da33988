// Channel unit testbench

#include <algorithm>
#include <cmath>
#include <deque>
#include <memory>

#include "Vchannel_unit.h"
#include "verilated.h"

#include "sheave/model.hpp"
#include "unit_bench.hpp"

namespace {

constexpr int codes = 256;
constexpr uint64_t window = uint64_t(1) << 16;
constexpr uint64_t swap_delay = 1024;
constexpr int reset_cycles = 8;
constexpr uint16_t latency_bound = 500;

struct Expected {
    uint64_t index;
    uint32_t coarse;
    uint8_t code;
    uint8_t basis;
    uint16_t fine;
    uint64_t time;
};

unit::Checker checker("tb-channel");

class Bench {
public:
    Bench(int32_t delay, uint64_t seed) : top_(new Vchannel_unit(context_.get())), random_(seed), delay_(delay)
    {
        top_->delay = static_cast<uint32_t>(delay) & 0xFFFFF;
        top_->latency_bound = latency_bound;
        top_->beat_joined = 1;
        for (int i = 0; i < reset_cycles; ++i) {
            top_->rst = 1;
            step(false, false, 0, 0);
        }
        top_->rst = 0;
    }

    ~Bench() { top_->final(); }

    // Send one board frame, a tag of this channel or not, once the unit can take it
    void frame(bool own_tag, uint32_t coarse, uint8_t code, uint8_t basis, double pop_probability)
    {
        uint64_t waited = 0;
        for (;;) {
            bool ready = settle_ready();
            if (!own_tag || ready)
                break;
            step(false, false, 0, 0, pop_probability);
            ++waited;
        }
        if (own_tag && waited >= 100)
            long_waits.push_back({sent_, waited});
        if (own_tag) {
            uint16_t fine = calibration_.convert(code);
            uint64_t time = unit::wrap((int64_t(coarse) << 12) + fine + delay_);
            in_flight_.push_back({sent_, coarse, code, basis, fine, time});
            ++sent_;
        }
        step(true, own_tag, coarse, (uint64_t(coarse) << 9) | uint64_t(code) << 1 | basis, pop_probability);
    }

    // Idle cycles with heads popped now and then
    void idle(uint64_t cycles, double pop_probability)
    {
        for (uint64_t i = 0; i < cycles; ++i)
            step(false, false, 0, 0, pop_probability);
    }

    void set_joined(bool joined) { top_->beat_joined = joined; }
    void set_g_coarse(uint32_t g_coarse) { top_->g_coarse = g_coarse; }
    uint64_t bound() const { return top_->bound; }
    uint32_t tags() const { return top_->tags; }
    uint32_t tables() const { return top_->tables; }
    const sheave::ChannelCalibration& model() const { return calibration_; }
    size_t in_flight() const { return in_flight_.size(); }
    const std::vector<Expected>& popped() const { return popped_; }
    std::vector<uint16_t> got_fine;
    bool literal_bound = false;
    uint64_t passes_with_head = 0;
    uint64_t passes_without_head = 0;
    std::vector<std::pair<uint64_t, uint64_t>> long_waits;

private:
    bool settle_ready()
    {
        top_->beat_valid = 0;
        top_->beat_tag = 0;
        top_->clk = 0;
        top_->eval();
        return top_->tag_ready;
    }

    void step(bool valid, bool own_tag, uint32_t watermark, uint64_t raw, double pop_probability = 0.0)
    {
        top_->beat_valid = valid;
        top_->beat_tag = own_tag;
        top_->beat_raw = raw;
        top_->beat_watermark = valid ? watermark : last_watermark_;
        if (valid)
            last_watermark_ = watermark;
        top_->head_ready = random_.chance(pop_probability);
        top_->clk = 0;
        top_->eval();

        // the bound must stay at or below every tag still inside the unit
        if (!top_->rst) {
            uint64_t bound = top_->bound;
            for (const Expected& tag : in_flight_)
                if (!unit::at_or_after(tag.time, bound)) {
                    ++(top_->head_valid ? passes_with_head : passes_without_head);
                }
            bool checked = literal_bound || !top_->head_valid;
            for (const Expected& tag : in_flight_)
                if (checked && !checker.expect(unit::at_or_after(tag.time, bound),
                                    "cycle %llu: bound 0x%011llx passes tag %llu (time 0x%011llx) still inside, "
                                    "head_valid %d",
                                    (unsigned long long)now_, (unsigned long long)bound,
                                    (unsigned long long)tag.index, (unsigned long long)tag.time, top_->head_valid))
                    break;
        }

        // compare each popped head with the model
        if (top_->head_valid && top_->head_ready) {
            uint64_t head = top_->head;
            uint64_t time = head >> 1;
            int basis = int(head & 1);
            if (checker.expect(!in_flight_.empty(), "cycle %llu: head 0x%011llx popped with no tag sent",
                               (unsigned long long)now_, (unsigned long long)time)) {
                const Expected& want = in_flight_.front();
                checker.expect(time == want.time && basis == want.basis,
                               "tag %llu (coarse 0x%08x code %u): expected time 0x%011llx (fine %u) basis %d, got "
                               "0x%011llx basis %d",
                               (unsigned long long)want.index, want.coarse, want.code, (unsigned long long)want.time,
                               want.fine, want.basis, (unsigned long long)time, basis);
                popped_.push_back(want);
                got_fine.push_back(static_cast<uint16_t>((time - (uint64_t(want.coarse) << 12) - delay_) & 0xFFF));
                in_flight_.pop_front();
            }
        }
        top_->clk = 1;
        top_->eval();
        ++now_;
    }

    std::unique_ptr<VerilatedContext> context_{new VerilatedContext};
    std::unique_ptr<Vchannel_unit> top_;
    unit::Random random_;
    int32_t delay_;
    sheave::ChannelCalibration calibration_;
    std::deque<Expected> in_flight_;
    std::vector<Expected> popped_;
    uint64_t sent_ = 0;
    uint64_t now_ = 0;
    uint32_t last_watermark_ = 0;
};

// Board traffic: own tags with the given codes, other channels' tags and idle frames between them
void drive(Bench& bench, unit::Random& random, uint32_t& coarse, const std::vector<uint8_t>& own_codes,
           double pop_probability)
{
    for (uint8_t code : own_codes) {
        while (random.chance(0.4)) {
            coarse += uint32_t(random.below(3));
            bench.set_g_coarse(coarse + 100);
            bench.frame(false, coarse, 0, 0, pop_probability);
            if (random.chance(0.3))
                bench.idle(random.below(4), pop_probability);
        }
        coarse += uint32_t(random.below(3));
        bench.set_g_coarse(coarse + 100);
        bench.frame(true, coarse, code, uint8_t(random.below(2)), pop_probability);
        if (random.chance(0.2))
            bench.idle(random.below(3), pop_probability);
    }
}

void drain(Bench& bench)
{
    for (int i = 0; i < 20000 && bench.in_flight(); ++i)
        bench.idle(1, 1.0);
    checker.expect(bench.in_flight() == 0, "%zu tags never reached the head", bench.in_flight());
    checker.note("bound passed a tag inside on %llu tag-cycles with a valid head, %llu without",
                 (unsigned long long)bench.passes_with_head, (unsigned long long)bench.passes_without_head);
}

// Table entries by the rule, from the counts of one window
std::array<uint16_t, codes> rule_table(const std::array<uint32_t, codes>& counts)
{
    std::array<uint16_t, codes> table{};
    uint64_t below = 0;
    for (int c = 0; c < codes; ++c) {
        table[c] = static_cast<uint16_t>(std::min<uint64_t>(4095, (2 * below + counts[c]) >> 5));
        below += counts[c];
    }
    return table;
}

// Check fine parts against the linear table and the tables of the windows given
void check_tables(const Bench& bench, const std::vector<std::array<uint32_t, codes>>& windows)
{
    std::vector<std::array<uint16_t, codes>> tables;
    for (const std::array<uint32_t, codes>& counts : windows)
        tables.push_back(rule_table(counts));
    const std::vector<Expected>& popped = bench.popped();
    for (size_t i = 0; i < popped.size(); ++i) {
        const Expected& tag = popped[i];
        uint64_t table = tag.index < swap_delay ? 0 : (tag.index - swap_delay) / window;
        if (!checker.expect(table <= tables.size(), "tag %llu lies past the windows given",
                            (unsigned long long)tag.index))
            break;
        uint16_t want = table == 0 ? uint16_t(16 * tag.code) : tables[table - 1][tag.code];
        checker.expect(bench.got_fine[i] == want, "tag %llu code %u: fine part %u, the table of window %lld gives %u",
                       (unsigned long long)tag.index, tag.code, bench.got_fine[i], (long long)table - 1, want);
    }
    checker.expect(bench.tags() == bench.model().index(), "tags counter %u, expected %llu", bench.tags(),
                   (unsigned long long)bench.model().index());
    checker.expect(bench.tables() == bench.model().tables(), "tables counter %u, expected %llu", bench.tables(),
                   (unsigned long long)bench.model().tables());
}

// A window with a set code density, then tags converted by its table
void run_density()
{
    checker.begin("density");
    unit::Random random(61);
    int32_t delay = int32_t(random.between(-(1 << 19), (1 << 19) - 1));
    Bench bench(delay, 62);

    // counts shaped like a nonlinear TDC, summing to exactly M
    std::array<uint32_t, codes> counts{};
    double total = 0;
    std::array<double, codes> weight{};
    for (int c = 0; c < codes; ++c) {
        weight[c] = 1.0 + 0.6 * std::sin(c / 9.0) + 0.3 * ((c * 37) % 11) / 10.0 + (c % 16 == 0 ? 1.5 : 0.0);
        total += weight[c];
    }
    uint64_t sum = 0;
    for (int c = 0; c < codes; ++c) {
        counts[c] = static_cast<uint32_t>(weight[c] / total * double(window));
        sum += counts[c];
    }
    for (uint64_t c = 0; sum < window; c = (c + 7) % codes, ++sum)
        ++counts[c];

    std::vector<uint8_t> first;
    for (int c = 0; c < codes; ++c)
        first.insert(first.end(), counts[c], uint8_t(c));
    std::shuffle(first.begin(), first.end(), random.engine());
    std::vector<uint8_t> after;
    for (int i = 0; i < int(swap_delay) + 6000; ++i)
        after.push_back(first[random.below(first.size())]);
    checker.note("delay %d LSB", delay);

    uint32_t coarse = 0x12345678;
    drive(bench, random, coarse, first, 0.7);
    drive(bench, random, coarse, after, 0.9);
    drain(bench);
    check_tables(bench, {counts});
    checker.note("%zu tags, %llu tables", bench.popped().size(), (unsigned long long)bench.model().tables());
    checker.end();
}

// Codes 0 to 219 only, so every code above saturates at 4095
void run_saturation()
{
    checker.begin("saturation");
    unit::Random random(71);
    Bench bench(0, 72);
    std::array<uint32_t, codes> counts{};
    std::vector<uint8_t> first;
    for (uint64_t i = 0; i < window; ++i) {
        uint8_t code = uint8_t(random.below(220));
        ++counts[code];
        first.push_back(code);
    }
    std::vector<uint8_t> after;
    for (int i = 0; i < int(swap_delay) + 3000; ++i)
        after.push_back(uint8_t(random.chance(0.3) ? 220 + random.below(36) : random.below(220)));
    uint32_t coarse = 1000;
    drive(bench, random, coarse, first, 0.95);
    drive(bench, random, coarse, after, 0.6);
    drain(bench);
    check_tables(bench, {counts});

    // code 220 after the swap must read 4095
    uint64_t saturated = 0;
    const std::vector<Expected>& popped = bench.popped();
    for (size_t i = 0; i < popped.size(); ++i)
        if (popped[i].index >= window + swap_delay && popped[i].code == 220) {
            ++saturated;
            checker.expect(bench.got_fine[i] == 4095, "tag %llu code 220: fine part %u, expected 4095",
                           (unsigned long long)popped[i].index, bench.got_fine[i]);
        }
    checker.expect(saturated > 0, "no code 220 after the swap");
    checker.end();
}

// Delays at both ends of their range, across the 2^44 wrap
void run_delay_end(const char* name, int32_t delay, uint32_t first_coarse)
{
    checker.begin(name);
    unit::Random random(81 + delay);
    Bench bench(delay, 82);
    std::vector<uint8_t> codes_sent;
    for (int i = 0; i < 4000; ++i)
        codes_sent.push_back(uint8_t(random.below(codes)));
    uint32_t coarse = first_coarse;
    drive(bench, random, coarse, codes_sent, 0.5);
    drain(bench);
    size_t wrapped = 0;
    for (const Expected& tag : bench.popped())
        wrapped += delay < 0 ? (int64_t(tag.coarse) << 12) + tag.fine + delay < 0
                             : (int64_t(tag.coarse) << 12) + tag.fine + delay >= (int64_t(1) << 44);
    checker.note("delay %d, %zu tags, %zu of them wrapped past 2^44", delay, bench.popped().size(), wrapped);
    checker.expect(wrapped > 0, "no tag crossed the wrap");
    checker.end();
}

// The floor (G - L) << 12 plus the delay, and the not-joined bound
void run_floor(const char* name, int32_t delay)
{
    checker.begin(name);
    Bench bench(delay, 91);
    unit::Random random(92);
    auto floor_time = [&](uint32_t g_coarse) {
        return unit::wrap((int64_t(uint32_t(g_coarse - latency_bound)) << 12) + delay);
    };
    auto settled_bound = [&](const char* what, uint64_t want) {
        bench.idle(64, 1.0);
        checker.expect(bench.bound() == want, "%s: bound 0x%011llx, expected 0x%011llx", what,
                       (unsigned long long)bench.bound(), (unsigned long long)want);
    };

    // not joined: the floor whatever the watermark
    uint32_t coarse = 50000;
    bench.set_joined(false);
    bench.set_g_coarse(coarse + 100);
    bench.frame(false, coarse, 0, 0, 1.0);
    settled_bound("not joined", floor_time(coarse + 100));

    // joined with a late watermark: the floor
    bench.set_joined(true);
    bench.set_g_coarse(coarse + 2000);
    bench.frame(false, coarse, 0, 0, 1.0);
    settled_bound("watermark behind the floor", floor_time(coarse + 2000));

    // joined and on time: watermark plus delay
    coarse += 1000;
    bench.set_g_coarse(coarse + 100);
    bench.frame(false, coarse, 0, 0, 1.0);
    settled_bound("watermark ahead of the floor", unit::wrap((int64_t(coarse) << 12) + delay));

    // watermark 40 ticks above G - L, below it once the delay is added: watermark plus delay
    coarse += 1000;
    bench.set_g_coarse(coarse + latency_bound - 40);
    bench.frame(false, coarse, 0, 0, 1.0);
    settled_bound("watermark just above G - L", unit::wrap((int64_t(coarse) << 12) + delay));

    // watermark one tick below G - L: the floor
    coarse += 1000;
    bench.set_g_coarse(coarse + latency_bound + 1);
    bench.frame(false, coarse, 0, 0, 1.0);
    settled_bound("watermark just below G - L", floor_time(coarse + latency_bound + 1));

    // floor across the 2^32 wrap of G
    coarse = 0xFFFFFF00u;
    bench.set_g_coarse(coarse + 800);
    bench.frame(false, coarse, 0, 0, 1.0);
    settled_bound("floor across the wrap", floor_time(coarse + 800));

    // traffic with the bound checked against every tag inside
    std::vector<uint8_t> codes_sent;
    for (int i = 0; i < 3000; ++i)
        codes_sent.push_back(uint8_t(random.below(codes)));
    coarse = 80000;
    drive(bench, random, coarse, codes_sent, 0.3);
    drain(bench);
    checker.end();
}

// The bound against every tag inside, the head and the FIFO behind it too
void run_bound_inside()
{
    checker.begin("bound_inside");
    unit::Random random(95);
    Bench bench(-1000, 96);
    bench.literal_bound = true;
    std::vector<uint8_t> codes_sent;
    for (int i = 0; i < 3000; ++i)
        codes_sent.push_back(uint8_t(random.below(codes)));
    uint32_t coarse = 7000;
    drive(bench, random, coarse, codes_sent, 0.3);
    drain(bench);
    checker.end();
}

// A tag every cycle from reset across two window ends, which leaves the clear
// of the second half and each build no free cycle until the guard holds the
// tags after 512 of the window
void run_guard()
{
    checker.begin("guard");
    unit::Random random(101);
    Bench bench(-2000, 102);
    std::vector<std::array<uint32_t, codes>> windows(2);
    uint32_t coarse = 40000;
    for (uint64_t i = 0; i < 2 * window + swap_delay + 3000; ++i) {
        uint8_t code = uint8_t(random.below(codes));
        if (i < 2 * window)
            ++windows[i / window][code];
        coarse += uint32_t(random.below(2));
        bench.set_g_coarse(coarse + 100);
        bench.frame(true, coarse, code, uint8_t(random.below(2)), 1.0);
    }
    drain(bench);
    check_tables(bench, windows);

    // expect the held half of the clear after reset, the guard's hold for the other half after tag 512
    // of the first window, and one hold of about 256 cycles after tag 512 of each new window
    const std::vector<std::pair<uint64_t, uint64_t>>& waits = bench.long_waits;
    for (const std::pair<uint64_t, uint64_t>& wait : waits)
        checker.note("tag %llu waited %llu cycles", (unsigned long long)wait.first, (unsigned long long)wait.second);
    if (checker.expect(waits.size() == 4, "%zu long waits, expected 4", waits.size())) {
        checker.expect(waits[0].first == 0 && waits[0].second >= 256 && waits[0].second <= 270,
                       "the first long wait, tag %llu for %llu cycles, is not the held half of the clear",
                       (unsigned long long)waits[0].first, (unsigned long long)waits[0].second);
        for (uint64_t w = 1; w <= 3; ++w) {
            uint64_t window_start = (w - 1) * window;
            uint64_t after_start = waits[w].first - window_start;
            checker.expect(waits[w].first >= window_start && after_start >= 512 && after_start <= 516,
                           "hold %llu comes before tag %lld of its window, expected 512 to 516",
                           (unsigned long long)w, (long long)waits[w].first - (long long)window_start);
            checker.expect(waits[w].second >= 256 && waits[w].second <= 270,
                           "hold %llu lasts %llu cycles, expected 256 to 270", (unsigned long long)w,
                           (unsigned long long)waits[w].second);
        }
    }
    checker.end();
}

}  // namespace

int main(int argc, char** argv)
{
    std::vector<unit::Case> cases = {
        {"density", run_density},
        {"saturation", run_saturation},
        {"delay_low", [] { run_delay_end("delay_low", -(1 << 19), 3); }},
        {"delay_high", [] { run_delay_end("delay_high", (1 << 19) - 1, 0xFFFFFF00u); }},
        {"floor", [] { run_floor("floor", -300000); }},
        {"floor_delay_low", [] { run_floor("floor_delay_low", -(1 << 19)); }},
        {"floor_delay_high", [] { run_floor("floor_delay_high", (1 << 19) - 1); }},
        {"bound_inside", run_bound_inside},
        {"guard", run_guard},
    };
    return unit::run_cases(checker, cases, argc, argv);
}
