// Tag filter testbench

#include <algorithm>
#include <cstdarg>
#include <deque>
#include <memory>
#include <optional>
#include <set>

#include "Vtag_filter.h"
#include "verilated.h"

#include "unit_bench.hpp"

namespace {

// Time record spacing, 2^14 reference periods of 25 coarse ticks
constexpr int64_t reference_ticks = 25;
constexpr int64_t period = (int64_t(1) << 14) * reference_ticks;

// G steps once a reference period of 100 ns, which is 15 cycles of the 150 MHz core clock
constexpr int real_step_cycles = 15;

// G_coarse before the first epoch, 25 x (2^36 - 2,048) mod 2^32 read as a signed count
constexpr int64_t reset_g = -51200;

constexpr int64_t bound_lag = 300;
constexpr int channel = 5;
constexpr int reset_cycles = 8;
constexpr uint64_t warmup_cycles = 40;
constexpr uint64_t coarse_mask = 0xFFFFFFFFu;
constexpr uint64_t count_mask = (uint64_t(1) << 48) - 1;

// The epoch cases send the tags before the pulse on their own channel, so that
// their records can be told from those of new tags at the same times.
constexpr int old_channel = 12;

// Record queue of 16 and the record on the port
constexpr size_t stall_room = 17;

enum Phase : uint8_t { flowing, stalled, released };

struct Tag {
    int64_t time;  // LSB, without the wraps
    uint8_t basis;
    uint8_t label;
    Phase phase;   // when the filter took it
    uint8_t channel;
    int epoch;     // epoch pulses before it was queued
    uint64_t taken;
};

struct Record {
    uint64_t word;
    uint64_t cycle;
    int64_t bound;  // coarse, without the wraps, in the cycle it left
};

int64_t floor_div(int64_t a, int64_t b) { return a / b - (a % b != 0 && (a < 0) != (b < 0)); }

int64_t coarse_of(int64_t time) { return floor_div(time, 4096); }

// Time records due up to a coarse count, k counted from 0 at reset
int64_t records_due(int64_t coarse) { return coarse < 0 ? 0 : coarse / period + 1; }

uint64_t time_word(int64_t k) { return uint64_t(3) << 60 | (uint64_t(k * period) & coarse_mask) << 12; }

uint64_t tag_word(const Tag& tag)
{
    // LABEL_ENABLE is clear, so every label reads 0
    return uint64_t(tag.channel) << 56 | uint64_t(tag.basis) << 55 | unit::wrap(tag.time);
}

unit::Checker checker("tb-filter");

class Bench {
public:
    explicit Bench(uint64_t seed) : top_(new Vtag_filter(context_.get())), random_(seed)
    {
        top_->epoch = 0;
        top_->stream_enable = 1;
        top_->raw_mask = 1u << channel;
        for (int word = 0; word < 8; ++word)
            top_->label_enable[word] = 0;
        for (int board = 0; board < 4; ++board) {
            top_->gap_valid[board] = 0;
            top_->gap_kind[board] = 0;
            top_->gap_cause[board] = 0;
            top_->gap_coarse[board] = 0;
        }
        top_->stream_restart = 0;
        top_->rst = 1;
        for (int i = 0; i < reset_cycles; ++i)
            cycle();
        top_->rst = 0;
    }

    ~Bench() { top_->final(); }

    void run(uint64_t cycles)
    {
        for (uint64_t i = 0; i < cycles; ++i)
            cycle();
    }

    void run_to(int64_t g_target)
    {
        while (g_ < g_target)
            cycle();
    }

    // Give an epoch pulse in the next cycle, with G restarting at restart_g
    void epoch(int64_t restart_g)
    {
        epoch_waiting_ = true;
        restart_g_ = restart_g;
    }

    void stream_mask(uint16_t mask) { top_->raw_mask = mask; }

    // Queue a tag behind every one generated so far
    void add_tag(int64_t coarse, int64_t fine) { add(coarse * 4096 + fine); }

    bool ready = true;
    uint64_t ready_period = 1;  // cycles for each one with record_ready high
    int step_cycles = real_step_cycles;
    int64_t step_ticks = reference_ticks;
    uint8_t tag_channel = channel;
    uint64_t tag_one_in = 4;  // chance of a tag at each G step, 0 for none
    std::optional<int64_t> bound_limit;
    Phase phase = flowing;

    int64_t g() const { return g_; }
    int64_t bound() const { return coarse_of(bound_); }
    uint64_t now() const { return now_; }
    size_t pending() const { return pending_.size(); }
    const std::vector<Tag>& sent() const { return sent_; }
    const std::vector<Record>& records() const { return records_; }
    uint64_t drop_pulses() const { return drop_pulses_; }
    int64_t largest_lag() const { return largest_lag_; }
    uint64_t tags_below_bound() const { return tags_below_bound_; }
    uint64_t longest_hold() const { return longest_hold_; }
    uint64_t hold() const { return hold_; }
    int epochs() const { return epochs_; }
    uint64_t epoch_cycle() const { return epoch_cycle_; }
    uint64_t withdrawn() const { return withdrawn_; }
    const std::vector<uint64_t>& bound_reached() const { return bound_reached_; }
    const std::vector<uint64_t>& tag_reached() const { return tag_reached_; }

private:
    void add(int64_t time)
    {
        time = std::max(time, last_time_ + 1);
        last_time_ = time;
        tags_below_bound_ += bound_started_ && time < bound_;
        uint8_t basis = uint8_t(random_.below(2));
        uint8_t label = uint8_t(random_.below(256));
        pending_.push_back({time, basis, label, flowing, tag_channel, epochs_, 0});
    }

    void cycle()
    {
        // step G, with a new tag now and then
        if (++since_step_ >= step_cycles) {
            since_step_ = 0;
            g_ += step_ticks;
            if (tag_one_in && random_.below(tag_one_in) == 0)
                add((g_ - bound_lag + int64_t(random_.below(200))) * 4096 + int64_t(random_.below(4096)));
        }

        // Restart G with the pulse. The bound restarts below the new G, and new
        // tags may lie below the old ones.
        top_->epoch = epoch_waiting_;
        if (epoch_waiting_) {
            epoch_waiting_ = false;
            ++epochs_;
            epoch_cycle_ = now_;
            g_ = restart_g_;
            since_step_ = 0;
            old_bound_ = bound_;
            bound_ = (g_ - bound_lag) * 4096;
            bound_started_ = false;
            last_time_ = bound_;
            bound_reached_.clear();
            tag_reached_.clear();
        }

        // Withdraw the old tags still queued two cycles after the pulse, as the
        // units in front of the filter drop them.
        if (epochs_ && now_ >= epoch_cycle_ + 2)
            while (!pending_.empty() && pending_.front().epoch < epochs_) {
                pending_.pop_front();
                ++withdrawn_;
            }

        // The bound trails G and never passes a tag still to come. Before its
        // flag is set it lies 2^16 ticks ahead, past T_0, so a filter that took
        // it would write T_0 too early.
        bool bound_valid = now_ >= reset_cycles + warmup_cycles && (!epochs_ || now_ >= epoch_cycle_ + warmup_cycles);
        if (bound_valid) {
            int64_t target = (g_ - bound_lag) * 4096;
            if (bound_limit)
                target = std::min(target, *bound_limit * 4096);
            if (!pending_.empty())
                target = std::min(target, pending_.front().time);
            bound_ = bound_started_ ? std::max(bound_, target) : target;
            bound_started_ = true;
            largest_lag_ = std::max(largest_lag_, g_ - coarse_of(bound_));
            if (epochs_)
                while (coarse_of(bound_) >= int64_t(bound_reached_.size()) * period)
                    bound_reached_.push_back(now_);
        }

        // In the warm-up after a pulse the bound still shows the times before it
        int64_t shown_bound = bound_valid ? bound_ : epochs_ ? old_bound_ : (g_ + 65536) * 4096;
        top_->g_coarse = uint32_t(uint64_t(g_) & coarse_mask);
        top_->stream_bound = unit::wrap(shown_bound);
        top_->stream_bound_valid = bound_valid;

        // New tags come once the bound after the pulse is valid
        bool offer = !top_->rst && !pending_.empty();
        if (offer && epochs_ && pending_.front().epoch == epochs_)
            offer = now_ >= epoch_cycle_ + warmup_cycles;
        const Tag* head = offer ? &pending_.front() : nullptr;
        top_->tag_valid = offer;
        top_->tag = offer ? unit::wrap(head->time) << 5 | uint64_t(head->channel) << 1 | head->basis : 0;
        top_->label = offer ? head->label : 0;
        bool ready_now = ready && now_ % ready_period == 0;
        top_->record_ready = ready_now;
        top_->clk = 0;
        top_->eval();

        // sample before the edge
        hold_ = offer && !top_->tag_ready ? hold_ + 1 : 0;
        longest_hold_ = std::max(longest_hold_, hold_);
        if (offer && top_->tag_ready) {
            sent_.push_back(*head);
            sent_.back().phase = phase;
            sent_.back().taken = now_;
            if (epochs_ && head->epoch == epochs_)
                while (coarse_of(head->time) >= int64_t(tag_reached_.size()) * period)
                    tag_reached_.push_back(now_);
            pending_.pop_front();
        }
        if (!top_->rst && top_->record_valid && ready_now)
            records_.push_back({top_->record, now_, coarse_of(bound_)});
        drop_pulses_ += !top_->rst && top_->drop_pulse;
        top_->clk = 1;
        top_->eval();
        ++now_;
    }

    std::unique_ptr<VerilatedContext> context_{new VerilatedContext};
    std::unique_ptr<Vtag_filter> top_;
    unit::Random random_;
    int64_t g_ = reset_g;
    int since_step_ = 0;
    int64_t bound_ = 0;
    bool bound_started_ = false;
    int64_t last_time_ = reset_g * 4096;
    std::deque<Tag> pending_;
    std::vector<Tag> sent_;
    std::vector<Record> records_;
    uint64_t drop_pulses_ = 0;
    int64_t largest_lag_ = 0;
    uint64_t tags_below_bound_ = 0;
    uint64_t hold_ = 0;
    uint64_t longest_hold_ = 0;
    uint64_t now_ = 0;
    bool epoch_waiting_ = false;
    int64_t restart_g_ = 0;
    int epochs_ = 0;
    uint64_t epoch_cycle_ = 0;
    int64_t old_bound_ = 0;
    uint64_t withdrawn_ = 0;
    std::vector<uint64_t> bound_reached_;  // first cycle the bound after the pulse reached each T_k
    std::vector<uint64_t> tag_reached_;    // first cycle a new tag at or after T_k was taken
};

// What the record stream showed
struct Stream {
    int64_t times = 0;
    std::vector<int64_t> tag_of_record;  // sent index of each record, -1 for other types
};

// Check every record against the tags taken and the bound of the last cycle
Stream check_stream(const Bench& bench)
{
    const std::vector<Record>& records = bench.records();
    const std::vector<Tag>& sent = bench.sent();
    Stream stream;
    stream.tag_of_record.assign(records.size(), -1);

    // count the time records against the bound
    int64_t written = std::count_if(records.begin(), records.end(),
                                    [](const Record& record) { return record.word >> 60 == 3; });
    int64_t due = records_due(bench.bound());
    checker.expect(written == due, "%lld time records written, the bound at coarse %lld passed %lld (T_0 to T_%lld)",
                   (long long)written, (long long)bench.bound(), (long long)due, (long long)due - 1);

    size_t next_tag = 0;
    uint64_t skipped_all = 0;
    bool drop_waiting = false;
    uint64_t drop_count = 0;

    for (size_t i = 0; i < records.size(); ++i) {
        const Record& record = records[i];
        uint64_t word = record.word;
        unsigned type = unsigned(word >> 60);
        if (type == 3) {
            // expect time record k next, counted from 0
            checker.expect(word == time_word(stream.times),
                           "record %zu (cycle %llu): time record %lld should carry T = 0x%08llx, got 0x%016llx", i,
                           (unsigned long long)record.cycle, (long long)stream.times,
                           (unsigned long long)(uint64_t(stream.times * period) & coarse_mask),
                           (unsigned long long)word);
            checker.expect(!drop_waiting, "record %zu (cycle %llu): time record between a drop record and its tag",
                           i, (unsigned long long)record.cycle);
            ++stream.times;
        } else if (type == 2) {
            checker.expect(!drop_waiting, "record %zu (cycle %llu): two drop records in a row", i,
                           (unsigned long long)record.cycle);
            checker.expect((word >> 48 & 0xFFF) == 0 && (word & count_mask) != 0,
                           "record %zu (cycle %llu): drop record 0x%016llx", i, (unsigned long long)record.cycle,
                           (unsigned long long)word);
            drop_waiting = true;
            drop_count = word & count_mask;
        } else if (type == 0) {
            // find the tag taken with this time and count the tags skipped
            uint64_t time = word & unit::time_mask;
            size_t found = next_tag;
            while (found < sent.size() && unit::wrap(sent[found].time) != time)
                ++found;
            if (!checker.expect(found < sent.size(), "record %zu (cycle %llu): tag record 0x%016llx matches no tag taken",
                                i, (unsigned long long)record.cycle, (unsigned long long)word))
                continue;
            const Tag& tag = sent[found];
            stream.tag_of_record[i] = int64_t(found);
            checker.expect(word == tag_word(tag), "record %zu (cycle %llu): tag record 0x%016llx, expected 0x%016llx",
                           i, (unsigned long long)record.cycle, (unsigned long long)word,
                           (unsigned long long)tag_word(tag));
            uint64_t skipped = found - next_tag;
            skipped_all += skipped;
            checker.expect(skipped == (drop_waiting ? drop_count : 0),
                           "record %zu (cycle %llu): %llu tags not written since the previous tag record, drop record "
                           "%s %llu",
                           i, (unsigned long long)record.cycle, (unsigned long long)skipped,
                           drop_waiting ? "says" : "missing, so", (unsigned long long)(drop_waiting ? drop_count : 0));

            // expect exactly the time records at or below the tag ahead of it
            int64_t coarse = coarse_of(tag.time);
            checker.expect(stream.times == records_due(coarse),
                           "record %zu (cycle %llu): tag at coarse %lld (0x%08llx) follows %lld time records, "
                           "expected %lld",
                           i, (unsigned long long)record.cycle, (long long)coarse,
                           (unsigned long long)(uint64_t(coarse) & coarse_mask), (long long)stream.times,
                           (long long)records_due(coarse));
            next_tag = found + 1;
            drop_waiting = false;
        } else {
            checker.expect(false, "record %zu (cycle %llu): record 0x%016llx of type %u", i,
                           (unsigned long long)record.cycle, (unsigned long long)word, type);
        }
    }

    checker.expect(!drop_waiting, "the last drop record has no tag record behind it");
    checker.expect(next_tag == sent.size(), "%zu tags taken after the last tag record, neither written nor counted",
                   sent.size() - next_tag);
    checker.expect(bench.drop_pulses() == skipped_all, "%llu drop pulses for %llu tags not written",
                   (unsigned long long)bench.drop_pulses(), (unsigned long long)skipped_all);
    return stream;
}

// Stop the tags and end with the bound at least 20,000 ticks past the last time record due
void finish(Bench& bench)
{
    bench.tag_one_in = 0;
    bench.bound_limit.reset();
    bench.run(3000);
    while (bench.bound() % period < 20000)
        bench.run(1);
    checker.expect(bench.pending() == 0, "%zu tags never taken", bench.pending());

    // check the premises, tags above the bound and the bound within 2^17 ticks of G
    checker.expect(bench.tags_below_bound() == 0, "%llu tags lay below the bound when they were queued",
                   (unsigned long long)bench.tags_below_bound());
    checker.expect(bench.largest_lag() < (int64_t(1) << 17), "the bound lay up to %lld ticks below G",
                   (long long)bench.largest_lag());
    checker.note("the bound lay up to %lld ticks below G, and a tag waited up to %llu cycles for tag_ready",
                 (long long)bench.largest_lag(), (unsigned long long)bench.longest_hold());
}

int64_t time_records_before(const Bench& bench, uint64_t cycle)
{
    int64_t count = 0;
    for (const Record& record : bench.records())
        count += record.cycle < cycle && record.word >> 60 == 3;
    return count;
}

// Stream past a few time records, hold record_ready low while G runs on by
// stall_ticks, then stream again
void run_stall(const char* name, int64_t stall_ticks, uint64_t seed)
{
    checker.begin(name);
    Bench bench(seed);

    // stream past T_0 to T_3
    bench.run_to(3 * period + period / 2);
    uint64_t stall_start = bench.now();
    int64_t written_before = time_records_before(bench, stall_start);
    size_t tags_before = bench.sent().size();
    checker.note("cycle %llu: %lld time records and %zu tags taken before the stall", (unsigned long long)stall_start,
                 (long long)written_before, tags_before);

    // Step G every cycle while the stream FIFO is full, to keep the run short.
    // Fewer tags arrive then, to keep the bench's own list small.
    bench.ready = false;
    bench.step_cycles = 1;
    bench.tag_one_in = 64;
    bench.phase = stalled;
    int64_t start_g = bench.g();
    for (int64_t part = 1; part <= 6; ++part) {
        bench.run_to(start_g + stall_ticks * part / 6);
        checker.note("cycle %llu: stalled, G advanced %lld ticks, bound at 0x%08llx, %zu tags taken",
                     (unsigned long long)bench.now(), (long long)(bench.g() - start_g),
                     (unsigned long long)(uint64_t(bench.bound()) & coarse_mask), bench.sent().size());
    }
    uint64_t release = bench.now();
    int64_t bound_at_release = bench.bound();
    int64_t due_at_release = records_due(bound_at_release);
    size_t tags_in_stall = bench.sent().size() - tags_before;

    // Stream again with G at its real rate. The first tag after the release
    // waits behind every record owed, and the bound waits at that tag, so with
    // a step each cycle it would fall more than 2^17 ticks behind G.
    bench.ready = true;
    bench.step_cycles = real_step_cycles;
    bench.tag_one_in = 4;
    bench.phase = released;
    bench.run_to(bench.g() + 2 * period);
    finish(bench);
    checker.note("cycle %llu: %zu records, %zu tags taken", (unsigned long long)bench.now(), bench.records().size(),
                 bench.sent().size());
    const std::vector<Record>& records = bench.records();
    const std::vector<Tag>& sent = bench.sent();

    // expect every tag before the stall written
    uint64_t drops_before = 0;
    for (const Record& record : records)
        drops_before += record.cycle < stall_start && record.word >> 60 == 2;
    checker.expect(drops_before == 0, "%llu drop records before the stall", (unsigned long long)drops_before);

    // After the release, the first drop record counts the tags of the stall,
    // and the records that the bound passed come ahead of it.
    std::optional<size_t> first_drop;
    for (size_t i = 0; i < records.size() && !first_drop; ++i)
        if (records[i].cycle >= release && records[i].word >> 60 == 2)
            first_drop = i;
    int64_t times_ahead = 0;
    uint64_t dropped = 0;
    if (checker.expect(first_drop.has_value(), "no drop record after the release")) {
        for (size_t i = 0; i < *first_drop; ++i)
            times_ahead += records[i].word >> 60 == 3;
        checker.expect(times_ahead >= due_at_release,
                       "the first drop record after the release follows %lld time records, the bound had passed %lld",
                       (long long)times_ahead, (long long)due_at_release);
        dropped = records[*first_drop].word & count_mask;
        checker.expect(dropped + stall_room >= tags_in_stall, "drop record after the stall counts %llu of %zu tags",
                       (unsigned long long)dropped, tags_in_stall);
    }

    Stream stream = check_stream(bench);

    // expect no more tags of the stall written than the record queue and the port hold
    size_t written_in_stall = 0;
    for (int64_t index : stream.tag_of_record)
        written_in_stall += index >= 0 && sent[size_t(index)].phase == stalled;
    checker.expect(written_in_stall <= stall_room, "%zu of the %zu tags taken in the stall written", written_in_stall,
                   tags_in_stall);
    checker.note("time records %lld to %lld fell due in the stall, %lld written ahead of the drop record after it, "
                 "which counts %llu tags; %zu tags taken in the stall, %zu of them written",
                 (long long)written_before, (long long)due_at_release - 1, (long long)times_ahead,
                 (unsigned long long)dropped, tags_in_stall, written_in_stall);
    checker.note("%lld time records in all, %zu tag records, %llu cycles", (long long)stream.times,
                 size_t(std::count_if(stream.tag_of_record.begin(), stream.tag_of_record.end(),
                                      [](int64_t index) { return index >= 0; })),
                 (unsigned long long)bench.now());
    checker.end();
}

struct Approach {
    int64_t offset;   // of the tag from T_k, coarse
    int64_t fine;
    bool tag_below;   // a tag at T_k - 1 just before it
    int burst;        // tags ahead of it while the stream FIFO is full, 0 for none
};

// A tag reaches T_k while the bound lies below it, then the bound passes T_k
void run_tag_first()
{
    checker.begin("tag_first");
    Bench bench(31);
    const std::vector<Approach> approaches = {
        {0, 0, false, 0},  {0, 4095, false, 0}, {1, 7, true, 0},   {250, 100, false, 0}, {3, 9, false, 8},
        {3, 9, false, 10}, {3, 9, false, 11},   {3, 9, false, 12}, {3, 9, false, 13},    {3, 9, false, 14},
        {3, 9, false, 16},
    };
    int64_t k = 1;
    for (const Approach& approach : approaches) {
        int64_t t_k = k * period;

        // reach T_k + 400 with the bound held 300 ticks below T_k
        bench.run_to(t_k - 2000);
        bench.tag_one_in = 0;
        bench.bound_limit = t_k - bound_lag;
        bench.run_to(t_k + 400);
        if (approach.burst) {
            bench.ready = false;
            for (int i = 0; i < approach.burst; ++i)
                bench.add_tag(t_k - 250 + 10 * i, 2000);
        }
        if (approach.tag_below)
            bench.add_tag(t_k - 1, 4095);
        bench.add_tag(t_k + approach.offset, approach.fine);
        size_t first = bench.records().size();
        bench.run(400);

        if (approach.burst) {
            // let the bound pass T_k before the stream FIFO takes records again
            bench.bound_limit.reset();
            bench.run(400);
            checker.expect(bench.bound() >= t_k, "T_%lld: bound at coarse %lld before the release", (long long)k,
                           (long long)bench.bound());
            bench.ready = true;
        } else {
            // find record k and then the tag, both written while the bound lay below T_k
            const std::vector<Record>& records = bench.records();
            std::optional<size_t> time_at, tag_at;
            uint64_t want_tag = unit::wrap((t_k + approach.offset) * 4096 + approach.fine);
            for (size_t i = first; i < records.size(); ++i) {
                if (records[i].word == time_word(k) && !time_at)
                    time_at = i;
                if (records[i].word >> 60 == 0 && (records[i].word & unit::time_mask) == want_tag)
                    tag_at = i;
            }
            if (checker.expect(time_at && tag_at, "T_%lld + %lld: %s not written within 400 cycles with the bound "
                                                  "held below T_k",
                               (long long)k, (long long)approach.offset, time_at ? "tag" : "time record"))
                checker.expect(*time_at < *tag_at && records[*tag_at].bound < t_k,
                               "T_%lld + %lld: time record at %zu, tag record at %zu, bound %lld ticks from T_k",
                               (long long)k, (long long)approach.offset, *time_at, *tag_at,
                               (long long)(records[*tag_at].bound - t_k));
        }
        bench.bound_limit.reset();
        bench.tag_one_in = 4;
        bench.run_to(t_k + period / 2);
        checker.note("T_%lld: tag at +%lld ticks, burst of %d, %zu records so far", (long long)k,
                     (long long)approach.offset, approach.burst, bench.records().size());
        ++k;
    }
    finish(bench);
    Stream stream = check_stream(bench);

    // count each T_k of the approaches
    for (int64_t index = 1; index < k; ++index) {
        int64_t copies = 0;
        for (const Record& record : bench.records())
            copies += record.word == time_word(index);
        checker.expect(copies == 1, "T_%lld written %lld times", (long long)index, (long long)copies);
    }
    checker.note("%lld time records, %zu tags taken, %llu cycles", (long long)stream.times, bench.sent().size(),
                 (unsigned long long)bench.now());
    checker.end();
}

// Cycles from the bound passing T_k to T_k at the port: the filter's stages
// and a record queue of 16 ahead of it
constexpr uint64_t record_latency = 64;

// Count one kind of fault and keep the first
class Tally {
public:
    explicit Tally(const char* what) : what_(what) {}

    void add(const char* format, ...) __attribute__((format(printf, 2, 3)))
    {
        if (count_++ > 0)
            return;
        std::va_list arguments;
        va_start(arguments, format);
        std::vsnprintf(first_, sizeof first_, format, arguments);
        va_end(arguments);
    }

    void expect() const
    {
        checker.expect(count_ == 0, "%llu %s, the first %s", (unsigned long long)count_, what_, first_);
    }

private:
    const char* what_;
    uint64_t count_ = 0;
    char first_[240] = "";
};

// Check the records that leave from the last epoch pulse on. Records written
// before the pulse can still leave after it, and then the records of the new
// time follow: T_0, T_1 and so on, each once its time is due, and the new
// tags in order between them. No old tag may follow the first of these.
void check_after_epoch(const Bench& bench)
{
    const std::vector<Record>& records = bench.records();
    const std::vector<Tag>& sent = bench.sent();
    const std::vector<uint64_t>& bound_reached = bench.bound_reached();
    const std::vector<uint64_t>& tag_reached = bench.tag_reached();
    uint64_t pulse = bench.epoch_cycle();

    // split the tags taken at the pulse
    std::vector<size_t> fresh;
    std::set<uint64_t> old_times;
    for (size_t i = 0; i < sent.size(); ++i) {
        if (sent[i].epoch == bench.epochs())
            fresh.push_back(i);
        else
            old_times.insert(unit::wrap(sent[i].time));
    }

    Tally early("time records written before the bound or a new tag reached them");
    Tally late("time records written more than 64 cycles after the bound passed them");
    Tally wrong("time records out of the order of k after the pulse");
    Tally misplaced("new tag records after the wrong number of time records");
    Tally missing("new tag records out of order or with new tags skipped");
    Tally old_after("old tag records after the first record written after the pulse");
    Tally stray("records of no tag taken or of an unexpected type");
    Tally drop_apart("drop records not followed by their tag record");

    int64_t times = 0;
    size_t next_fresh = 0;
    bool started = false;
    bool drop_waiting = false;
    uint64_t old_time_records = 0, old_streamed = 0, slowest = 0;
    uint64_t drop_total = 0;

    for (size_t i = 0; i < records.size(); ++i) {
        const Record& record = records[i];
        uint64_t word = record.word;
        unsigned type = unsigned(word >> 60);
        unsigned long long cycle = record.cycle;
        long long after = (long long)record.cycle - (long long)pulse;
        if (type == 2) {
            if (drop_waiting)
                drop_apart.add("at record %zu (cycle %llu)", i, cycle);
            drop_waiting = true;
            drop_total += word & count_mask;
            continue;
        }
        if (record.cycle < pulse) {
            drop_waiting = false;
            continue;
        }

        if (type == 3) {
            if (drop_waiting)
                drop_apart.add("at record %zu (cycle %llu), a time record", i, cycle);

            // keep the old time records that were queued at the pulse
            if (word != time_word(times)) {
                if (started)
                    wrong.add("0x%016llx at cycle %llu where T_%lld was next", (unsigned long long)word, cycle,
                              (long long)times);
                else
                    ++old_time_records;
                continue;
            }
            started = true;

            // expect T_k once its time is due and soon after the bound passes it
            std::optional<uint64_t> due;
            if (size_t(times) < bound_reached.size())
                due = bound_reached[size_t(times)];
            if (size_t(times) < tag_reached.size())
                due = std::min(due.value_or(UINT64_MAX), tag_reached[size_t(times)]);
            if (!due || record.cycle < *due)
                early.add("T_%lld at cycle %llu (%lld after the pulse) with the bound at coarse %lld", (long long)times,
                          cycle, after, (long long)record.bound);
            if (size_t(times) < bound_reached.size()) {
                uint64_t wait = record.cycle > bound_reached[size_t(times)] ? record.cycle - bound_reached[size_t(times)] : 0;
                slowest = std::max(slowest, wait);
                if (wait > record_latency)
                    late.add("T_%lld at cycle %llu, %llu cycles after the bound passed it", (long long)times, cycle,
                             (unsigned long long)wait);
            }
            ++times;
        } else if (type == 0) {
            drop_waiting = false;
            uint64_t time = word & unit::time_mask;
            if ((word >> 56 & 0xF) == uint64_t(old_channel)) {
                if (!old_times.count(time))
                    stray.add("old tag record 0x%016llx at cycle %llu", (unsigned long long)word, cycle);
                if (started)
                    old_after.add("0x%016llx at cycle %llu (%lld after the pulse)", (unsigned long long)word, cycle,
                                  after);
                ++old_streamed;
                continue;
            }
            started = true;

            // find the new tag, expecting the next one
            size_t found = next_fresh;
            while (found < fresh.size() && tag_word(sent[fresh[found]]) != word)
                ++found;
            if (found == fresh.size()) {
                stray.add("new tag record 0x%016llx at cycle %llu", (unsigned long long)word, cycle);
                continue;
            }
            if (found != next_fresh)
                missing.add("0x%016llx at cycle %llu, %zu new tags skipped", (unsigned long long)word, cycle,
                            found - next_fresh);
            next_fresh = found + 1;
            int64_t coarse = coarse_of(sent[fresh[found]].time);
            if (times != records_due(coarse))
                misplaced.add("tag at coarse %lld after %lld time records, at cycle %llu (%lld after the pulse)",
                              (long long)coarse, (long long)times, cycle, after);
        } else {
            stray.add("0x%016llx at cycle %llu", (unsigned long long)word, cycle);
        }
    }

    if (drop_waiting)
        drop_apart.add("at the end of the records");
    early.expect();
    late.expect();
    wrong.expect();
    misplaced.expect();
    missing.expect();
    old_after.expect();
    stray.expect();
    drop_apart.expect();

    // expect every record due, every new tag and every drop counted
    int64_t due = records_due(bench.bound());
    checker.expect(times == due, "%lld time records written after the pulse, the bound at coarse %lld passed %lld",
                   (long long)times, (long long)bench.bound(), (long long)due);
    checker.expect(next_fresh == fresh.size(), "%zu new tags taken after the last new tag record",
                   fresh.size() - next_fresh);
    checker.expect(drop_total == bench.drop_pulses(), "drop records count %llu tags, %llu drop pulses",
                   (unsigned long long)drop_total, (unsigned long long)bench.drop_pulses());

    checker.note("after the pulse: %lld time records, T_k at most %llu cycles after the bound passed it, %zu new tags, "
                 "%llu old time records and %llu old tag records of the %zu old tags",
                 (long long)times, (unsigned long long)slowest, fresh.size(), (unsigned long long)old_time_records,
                 (unsigned long long)old_streamed, old_times.size());
}

// Give the pulse as at a reference-domain reset, G restarting at -51,200 ticks,
// then stream new tags at the real rate until the bound has passed T_2. With
// held set, record_ready keeps its pattern until 24 cycles after the pulse.
void restart(Bench& bench, bool held)
{
    int64_t old_g = bench.g();
    size_t old_taken = bench.sent().size();
    bench.epoch(reset_g);
    bench.ready = true;
    bench.step_cycles = real_step_cycles;
    bench.step_ticks = reference_ticks;
    bench.tag_channel = channel;
    bench.tag_one_in = 4;
    bench.run(1);
    checker.note("cycle %llu: epoch pulse, G from %lld to %lld ticks, %zu old tags taken",
                 (unsigned long long)bench.epoch_cycle(), (long long)old_g, (long long)reset_g, old_taken);

    bench.run(2);
    size_t late_taken = bench.sent().size() - old_taken;
    if (held) {
        bench.run(21);
        bench.ready_period = 1;
    }

    // let the bound alone reach T_1, then T_2 with tags
    bench.run_to(period - 2000);
    bench.tag_one_in = 0;
    bench.run_to(period + 2000);
    bench.tag_one_in = 4;
    bench.run_to(2 * period + 30000);
    finish(bench);
    checker.note("cycle %llu: %zu old tags taken at the pulse or in the cycle after, %llu withdrawn, %zu tags "
                 "taken in all", (unsigned long long)bench.now(), late_taken, (unsigned long long)bench.withdrawn(),
                 bench.sent().size());
    check_after_epoch(bench);
}

// A reference-domain reset while tags enter the filter back to back, with
// the record queue free or nearly full. Nearly full, it has room for a time
// record but not for a tag.
void run_epoch_entering(const char* name, bool held, uint64_t seed)
{
    checker.begin(name);
    Bench bench(seed);
    bench.stream_mask(1u << channel | 1u << old_channel);
    bench.tag_channel = old_channel;

    // stream past T_0 at the real rate
    bench.run_to(150000);
    checker.note("cycle %llu: G at %lld, %zu tags taken", (unsigned long long)bench.now(), (long long)bench.g(),
                 bench.sent().size());

    // offer a burst and give the pulse while it enters
    bench.tag_one_in = 0;
    bench.ready_period = held ? 4 : 1;
    uint64_t drops_before = bench.drop_pulses();
    int64_t start = bench.g() - 250;
    for (int i = 0; i < 52; ++i)
        bench.add_tag(start + 4 * i, 75 * i);
    bench.run(held ? 36 : 24);
    size_t recent = std::count_if(bench.sent().begin(), bench.sent().end(),
                                  [&](const Tag& tag) { return tag.taken + 12 >= bench.now(); });
    checker.expect(recent >= 12, "only %zu tags taken in the 12 cycles before the pulse", recent);
    if (held)
        checker.expect(bench.drop_pulses() > drops_before, "no tag dropped for want of room before the pulse");
    restart(bench, held);
    checker.end();
}

// A reference-domain reset while tags wait behind the time records owed after
// a stall, with G at old_g before the pulse
void run_epoch_waiting(const char* name, int64_t old_g, uint64_t seed)
{
    checker.begin(name);
    Bench bench(seed);
    bench.stream_mask(1u << channel | 1u << old_channel);
    bench.tag_channel = old_channel;
    constexpr int64_t stall_periods = 40;
    int64_t stall_g = old_g - stall_periods * period;

    // Run G ahead in steps of 100 periods, without tags, to reach a late time
    // in few cycles. The bound stays well within 2^17 ticks of G.
    bench.tag_one_in = 0;
    bench.step_cycles = 1;
    bench.step_ticks = 100 * reference_ticks;
    bench.run_to(stall_g - 30000);
    bench.step_cycles = real_step_cycles;
    bench.step_ticks = reference_ticks;
    bench.tag_one_in = 4;
    bench.run_to(stall_g);
    checker.note("cycle %llu: G at %lld, %zu records, %zu tags taken", (unsigned long long)bench.now(),
                 (long long)bench.g(), bench.records().size(), bench.sent().size());

    // Stall while the bound passes 40 time records. G runs at ten periods a cycle.
    bench.ready = false;
    bench.step_cycles = 1;
    bench.step_ticks = 10 * reference_ticks;
    bench.tag_one_in = 8;
    bench.run_to(old_g);

    // release with a burst, which waits behind the records owed
    bench.ready = true;
    bench.step_cycles = real_step_cycles;
    bench.step_ticks = reference_ticks;
    bench.tag_one_in = 0;
    int64_t start = bench.g() - 250;
    for (int i = 0; i < 48; ++i)
        bench.add_tag(start + 4 * i, 80 * i);
    bench.run(50);
    checker.expect(bench.hold() >= 16, "a tag waited only %llu cycles for tag_ready before the pulse",
                   (unsigned long long)bench.hold());
    checker.note("cycle %llu: released, tag_ready low for %llu cycles", (unsigned long long)bench.now(),
                 (unsigned long long)bench.hold());
    restart(bench, false);
    checker.end();
}

}  // namespace

int main(int argc, char** argv)
{
    std::vector<unit::Case> cases = {
        {"long_stall", [] { run_stall("long_stall", 3000000000, 11); }},
        {"short_stall", [] { run_stall("short_stall", 1000000000, 21); }},
        {"tag_first", run_tag_first},
        {"epoch_entering", [] { run_epoch_entering("epoch_entering", false, 41); }},
        {"epoch_entering_full", [] { run_epoch_entering("epoch_entering_full", true, 42); }},
        {"epoch_waiting", [] { run_epoch_waiting("epoch_waiting", 100000000, 43); }},
        {"epoch_late", [] { run_epoch_waiting("epoch_late", 2000000000, 47); }},
    };
    return unit::run_cases(checker, cases, argc, argv);
}
