// Host flow and checks of one case

#include "flow.hpp"

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <set>

namespace tb {

namespace {

constexpr double tick_ns = 4.0;
constexpr uint32_t id_value = 0x53485454;
constexpr double flush_margin_us = 3.0;   // the latency bound plus a frame FIFO crossing
constexpr double death_bound_us = 10.0;   // the specification's limit for declaring a board dead
constexpr double rejoin_bound_us = 20.0;

std::string describe(uint64_t record)
{
    char text[160];
    unsigned type = static_cast<unsigned>(record >> 60);
    uint64_t time = record & sheave::time_mask;
    switch (type) {
    case 0:
        std::snprintf(text, sizeof text, "tag ch %u basis %u label %u time %" PRIu64 " (%.3f ns)",
                      unsigned(record >> 56) & 0xF, unsigned(record >> 55) & 1, unsigned(record >> 44) & 0xFF, time,
                      time * tick_ns / 4096.0);
        break;
    case 1:
        std::snprintf(text, sizeof text, "gap board %u kind %u cause %02x time %.3f us", unsigned(record >> 58) & 3,
                      unsigned(record >> 57) & 1, unsigned(record >> 48) & 0x3F, (time >> 12) * tick_ns / 1000.0);
        break;
    case 2:
        std::snprintf(text, sizeof text, "drop %" PRIu64, record & sheave::count_mask);
        break;
    case 3:
        std::snprintf(text, sizeof text, "time %" PRIu64 " ticks", time >> 12);
        break;
    default:
        std::snprintf(text, sizeof text, "type %u %016" PRIx64, type, record);
        break;
    }
    return text;
}

bool inside(const std::vector<std::pair<Picoseconds, Picoseconds>>& windows, Picoseconds time)
{
    for (const auto& window : windows)
        if (time >= window.first && time < window.second)
            return true;
    return false;
}

}  // namespace

Flow::Flow(Bench& bench, const Case& spec) : bench_(bench), spec_(spec)
{
    for (const auto& [where, value] : spec.registers)
        config_.write(where, value);
    config_.run = true;
    config_.stream_enable = true;
}

void Flow::mismatch(const char* format, ...)
{
    ++mismatches_;
    char text[400];
    va_list arguments;
    va_start(arguments, format);
    std::vsnprintf(text, sizeof text, format, arguments);
    va_end(arguments);
    Log::get().error("check", "%s", text);
}

void Flow::note_check(const char* what, uint64_t checked, uint64_t failed)
{
    char text[200];
    std::snprintf(text, sizeof text, "%-28s %10llu checked %8llu mismatched", what,
                  static_cast<unsigned long long>(checked), static_cast<unsigned long long>(failed));
    summary_.push_back(text);
    Log::get().note("check: %s", text);
    if (failed == 0)
        return;
    for (Miss& miss : misses_)
        if (miss.what == what) {
            miss.checked += checked;
            miss.failed += failed;
            return;
        }
    misses_.push_back({what, checked, failed});
}

std::string Flow::misses() const
{
    std::string text;
    for (const Miss& miss : misses_)
        text += (text.empty() ? "" : ", ") + miss.what + " " + std::to_string(miss.failed) + " of " +
                std::to_string(miss.checked);
    return text;
}

uint64_t Flow::high_water(const char* name) const
{
    auto found = high_water_.find(name);
    return found == high_water_.end() ? 0 : found->second;
}

void Flow::script(Host& host)
{
    host_ = &host;
    bring_up();
    for (size_t index = 0; index < spec_.segments.size(); ++index)
        run_segment(index);

    Log::get().note("readout: histograms, labels, counters");
    check_histograms();
    check_labels();
    check_counters();
    check_gaps();
    check_status();
    if (spec_.after)
        spec_.after(*this);
}

void Flow::bring_up()
{
    if (spec_.power_up)
        spec_.power_up(*this);

    Log::get().note("host: waiting for the bridge");
    uint32_t id = host_->read(address::id);
    if (id != id_value)
        mismatch("ID reads %08x, expected %08x", id, id_value);
    uint32_t version = host_->read(address::id + 1);
    Log::get().note("host: ID %08x, VERSION %u.%u", id, version >> 16, version & 0xFFFF);

    host_->wait_status(status::sdram_ready, status::sdram_ready, 3000, "SDRAM initialization");
    Log::get().note("host: SDRAM ready");

    write_configuration();
    check_register_rules();

    // read the configuration back, the last value written to each address
    std::map<uint32_t, uint32_t> written;
    for (const auto& [where, value] : spec_.registers)
        written[where] = value;
    for (const auto& [where, value] : written) {
        uint32_t got = host_->read(where);
        uint32_t expected = value;
        if (where == sheave::reg::latency || where == sheave::reg::plausible ||
            (where >= sheave::reg::window && where < sheave::reg::window + sheave::nfold_pairs))
            expected &= 0xFFFF;
        if (where >= sheave::reg::delay && where < sheave::reg::delay + sheave::channels)
            got &= 0xFFFFF, expected &= 0xFFFFF;
        if (got != expected)
            mismatch("register 0x%04x reads %08x after writing %08x", where, got, value);
    }

    host_->write_ok(address::control, control::clear_histograms | control::clear_labels);
    host_->wait_status(status::clear_busy | status::upper_valid, status::upper_valid, 20000, "histogram clear");
    Log::get().note("host: histograms and labels cleared");
    if (spec_.setup)
        spec_.setup(*this);
}

void Flow::write_register(uint32_t where, uint32_t value)
{
    host_->write_ok(where, value);
    config_.write(where, value);
    Log::get().note("host: register 0x%04x set to %u", where, value);
}

// Write the configuration, consecutive addresses in one packet
void Flow::write_configuration()
{
    size_t index = 0;
    const auto& registers = spec_.registers;
    while (index < registers.size()) {
        std::vector<uint32_t> values{registers[index].second};
        uint32_t first = registers[index].first;
        while (index + values.size() < registers.size() && values.size() < 200 &&
               registers[index + values.size()].first == first + values.size())
            values.push_back(registers[index + values.size()].second);
        host_->write_ok(first, values);
        index += values.size();
    }
    Log::get().note("host: %zu configuration registers written", registers.size());
}

std::vector<std::pair<Picoseconds, Picoseconds>> Flow::quiet_windows(const Segment& segment, int board) const
{
    std::vector<std::pair<Picoseconds, Picoseconds>> windows;
    auto add = [&](double from_us, double to_us) {
        windows.push_back({after_epoch(std::max(0.0, from_us)), after_epoch(std::max(0.0, to_us))});
    };
    for (const Disturbance& event : segment.disturbances) {
        if (event.board != board)
            continue;
        double start = event.start_us;
        double end = event.start_us + event.duration_us;
        switch (event.kind) {
        case Disturbance::dropout_silent:
        case Disturbance::dropout_noise:
            add(start - flush_margin_us, start + 1);
            add(end - 1, end + rejoin_bound_us + 1);
            break;
        case Disturbance::unlock:
        case Disturbance::power_cycle:
            add(start - flush_margin_us, start + death_bound_us + 1);
            break;
        case Disturbance::drift: {
            double rate = std::fabs(event.ppm) * 1e-6 / tick_ns * 1000.0;
            add(start + 40 / rate - flush_margin_us, start + 100 / rate + death_bound_us + 1);
            break;
        }
        case Disturbance::link_reset:
            add(start - flush_margin_us, start + 31);
            break;
        case Disturbance::absent_at_epoch:
            add(start - 1, start + rejoin_bound_us + 1);
            break;
        }
    }
    return windows;
}

std::vector<std::pair<Picoseconds, Picoseconds>> Flow::reject_windows(const Segment& segment, int board) const
{
    std::vector<std::pair<Picoseconds, Picoseconds>> windows;
    Picoseconds never = after_epoch(1e9);
    for (const Disturbance& event : segment.disturbances) {
        if (event.board != board)
            continue;
        double start = event.start_us;
        double end = event.start_us + event.duration_us;
        switch (event.kind) {
        case Disturbance::dropout_silent:
        case Disturbance::dropout_noise:
            windows.push_back({after_epoch(start), after_epoch(end + rejoin_bound_us + 1)});
            break;
        case Disturbance::unlock:
        case Disturbance::power_cycle:
            windows.push_back({after_epoch(start), never});
            break;
        case Disturbance::drift: {
            double rate = std::fabs(event.ppm) * 1e-6 / tick_ns * 1000.0;
            windows.push_back({after_epoch(start + 40 / rate), never});
            break;
        }
        case Disturbance::link_reset:
            windows.push_back({after_epoch(start), after_epoch(start + 31)});
            break;
        case Disturbance::absent_at_epoch:
            windows.push_back({epoch_, after_epoch(start + rejoin_bound_us + 1)});
            break;
        }
    }
    return windows;
}

void Flow::schedule_disturbances(const Segment& segment)
{
    Scheduler& scheduler = bench_.scheduler();
    for (const Disturbance& event : segment.disturbances) {
        Board* board = &bench_.board(event.board);
        Picoseconds start = after_epoch(event.start_us);
        Picoseconds end = after_epoch(event.start_us + event.duration_us);
        double ppm = event.ppm;
        int number = event.board;
        // set the board's mode for the event, then back to normal at its end
        auto disturb = [&](Board::Mode mode, const std::string& begin, const std::string& finish) {
            double mode_ppm = mode == Board::Mode::drifting ? ppm : 0.0;
            scheduler.at(start, [board, number, mode, mode_ppm, begin] {
                Log::get().note("board %d: %s", number, begin.c_str());
                board->set_mode(mode, mode_ppm);
            });
            scheduler.at(end, [board, number, finish] {
                Log::get().note("board %d: %s", number, finish.c_str());
                board->set_mode(Board::Mode::normal);
            });
        };
        char drift_note[64];
        std::snprintf(drift_note, sizeof drift_note, "drifts %.0f ppm without reporting it", ppm);
        switch (event.kind) {
        case Disturbance::dropout_silent:
            disturb(Board::Mode::silent, "unplugged, silent", "plugged in again");
            break;
        case Disturbance::dropout_noise:
            disturb(Board::Mode::noise, "unplugged, lanes chatter", "plugged in again");
            break;
        case Disturbance::unlock:
            disturb(Board::Mode::unlocked, "loses lock and reports it", "reference lock regained");
            break;
        case Disturbance::drift:
            disturb(Board::Mode::drifting, drift_note, "drift ends, count stays off until a marker");
            break;
        case Disturbance::power_cycle:
            disturb(Board::Mode::off, "powered off", "powered on");
            break;
        case Disturbance::absent_at_epoch:
            scheduler.at(start, [board, number] {
                Log::get().note("board %d: plugged in after the epoch", number);
                board->set_mode(Board::Mode::normal);
            });
            break;
        case Disturbance::link_reset:
            break;
        }
    }

    for (const auto& [time_us, number] : segment.crc_errors) {
        Board* board = &bench_.board(number);
        scheduler.at(after_epoch(time_us), [board, number] {
            Log::get().note("board %d: next idle frame has a bad CRC", number);
            board->corrupt_idle_frames(1);
        });
    }
    for (const auto& [start_us, length_us] : segment.stalls) {
        BridgeChip* chip = &bench_.chip();
        double length = length_us;
        scheduler.at(after_epoch(start_us), [chip, length] {
            Log::get().note("host: stalls for %.1f us", length);
            chip->stall(true);
        });
        scheduler.at(after_epoch(start_us + length_us), [chip] { chip->stall(false); });
    }
}

void Flow::run_segment(size_t index)
{
    const Segment& segment = spec_.segments[index];
    SegmentRecord record;
    Log::get().note("segment %zu: %.1f to %.1f us after the epoch", index, segment.hits.run_start_ns / 1000,
                    segment.hits.run_stop_ns / 1000);

    // boards absent at the epoch go quiet before it
    for (const Disturbance& event : segment.disturbances)
        if (event.kind == Disturbance::absent_at_epoch) {
            Log::get().note("board %d: unplugged before the epoch", event.board);
            bench_.board(event.board).set_mode(Board::Mode::silent);
        }

    if (index > 0)
        host_->write_ok(address::control, control::restart_calibration);
    for (const auto& [where, value] : segment.registers) {
        host_->write_ok(where, value);
        config_.write(where, value);
        Log::get().note("host: register 0x%04x set to %u for segment %zu", where, value, index);
    }

    if (segment.before_epoch)
        segment.before_epoch(*this);

    // epoch
    uint32_t before = host_->read(address::status);
    Picoseconds asked = host_->now();
    host_->write_ok(address::control, control::epoch);
    uint32_t done = host_->wait_status(status::epoch_done, status::epoch_done, 200, "epoch");
    Picoseconds done_time = host_->now();
    auto marker_after = [&](Picoseconds time) {
        Picoseconds edge = 0;
        for (Picoseconds start : bench_.epoch_edges())
            if (start > time)
                edge = start;
        return edge;
    };

    // the marker takes 18 reference periods on the pins
    Picoseconds edge = marker_after(asked);
    for (int wait = 0; edge == 0 && wait < 20; ++wait) {
        host_->wait_ns(500);
        edge = marker_after(asked);
    }
    if (edge == 0)
        host_->fail("no epoch marker seen on epoch_out within 10 us of STATUS %08x reporting the epoch done", done);
    if (done_time < edge + from_ns(1800))
        mismatch("STATUS bit 1 read set %.2f us after the epoch start edge, before the 1.8 us marker ended "
                 "(STATUS before the request %08x)",
                 static_cast<double>(done_time - edge) / 1e6, before);
    epoch_ = edge;
    record.epoch = edge;
    record.first_record = host_->records().size();
    record.unpredicted_record = record.first_record;
    Log::get().note("segment %zu: epoch edge at %.3f us", index, to_us(edge));

    // stimulus, without the hits inside the quiet windows, which open early by the board's sending delay
    sheave::Scenario scenario = sheave::generate(segment.hits);
    for (int board = 0; board < 4; ++board) {
        auto quiet = quiet_windows(segment, board);
        for (auto& window : quiet)
            window.first = window.first > epoch_ + ps_per_us ? window.first - ps_per_us : epoch_;
        std::vector<sheave::RawTag> tags;
        for (const sheave::RawTag& tag : scenario.input.board[board].tags) {
            Picoseconds time = epoch_ + from_ns(static_cast<double>(tag.coarse) * tick_ns);
            if (!inside(quiet, time))
                tags.push_back(tag);
        }
        for (const sheave::RawTag& tag : segment.custom[board]) {
            Picoseconds time = epoch_ + from_ns(static_cast<double>(tag.coarse) * tick_ns);
            if (!inside(quiet, time))
                tags.push_back(tag);
        }
        record.first_sent[board] = bench_.board(board).sent().size();
        running_first_sent_[board] = record.first_sent[board];
        bench_.board(board).drop_pending();
        bench_.board(board).load(tags);
        bench_.board(board).await_marker(epoch_);
        Log::get().note("board %d: %zu tags loaded", board, tags.size());
    }

    running_segment_ = index;

    // every board that is plugged in joins after the epoch
    size_t gaps_first = gaps_.size();
    unsigned present = 0;
    for (int board = 0; board < 4; ++board) {
        bool absent = false;
        for (const Disturbance& event : segment.disturbances)
            if (event.board == board && event.kind == Disturbance::absent_at_epoch)
                absent = true;
        ExpectedGap join;
        join.board = board;
        join.kind = 1;
        if (absent) {
            for (const Disturbance& event : segment.disturbances)
                if (event.board == board && event.kind == Disturbance::absent_at_epoch) {
                    join.from_us = event.start_us;
                    join.to_us = event.start_us + rejoin_bound_us;
                }
        } else {
            present |= 1u << board;
            join.from_us = 0;
            join.to_us = rejoin_bound_us;
        }
        gaps_.push_back(join);
        // boards joined before an epoch may be declared dead by its count jump
        ExpectedGap death;
        death.board = board;
        death.kind = 0;
        death.causes = 0x3F;
        death.from_us = -20;
        death.to_us = 10;
        death.required = false;
        gaps_.push_back(death);
    }

    // gaps the disturbances cause
    for (const Disturbance& event : segment.disturbances) {
        double start = event.start_us;
        double end = event.start_us + event.duration_us;
        ExpectedGap death;
        death.board = event.board;
        death.kind = 0;
        death.from_us = start;
        death.to_us = start + death_bound_us;
        ExpectedGap rejoin;
        rejoin.board = event.board;
        rejoin.kind = 1;
        rejoin.from_us = end;
        rejoin.to_us = end + rejoin_bound_us;
        // a link clock that starts again can fail the rate check of the window it starts in
        ExpectedGap restart_death;
        restart_death.board = event.board;
        restart_death.kind = 0;
        restart_death.causes = 0x10;
        restart_death.from_us = end;
        restart_death.to_us = end + 8;
        restart_death.required = false;
        ExpectedGap restart_rejoin = rejoin;
        restart_rejoin.required = false;
        switch (event.kind) {
        case Disturbance::dropout_silent:
            death.causes = 0x13;
            gaps_.push_back(death);
            gaps_.push_back(rejoin);
            gaps_.push_back(restart_death);
            gaps_.push_back(restart_rejoin);
            break;
        case Disturbance::dropout_noise:
            death.causes = 0x33;
            gaps_.push_back(death);
            gaps_.push_back(rejoin);
            break;
        case Disturbance::unlock:
            death.causes = 0x2D;
            gaps_.push_back(death);
            break;
        case Disturbance::power_cycle:
            death.causes = 0x13;
            gaps_.push_back(death);
            break;
        case Disturbance::drift: {
            // G_coarse moves in steps of 25 ticks, so the 64-tick test for death and for rejoin flickers
            // until the board is 89 ticks off, and the board can die and rejoin several times.
            double rate = std::fabs(event.ppm) * 1e-6 / tick_ns * 1000.0;
            death.causes = 0x20;
            death.from_us = start + 40 / rate;
            death.to_us = start + 90 / rate + death_bound_us;
            gaps_.push_back(death);
            ExpectedGap flicker = death;
            flicker.required = false;
            flicker.to_us = start + 100 / rate + death_bound_us;
            gaps_.push_back(flicker);
            flicker.kind = 1;
            gaps_.push_back(flicker);
            break;
        }
        case Disturbance::link_reset:
            death.causes = 0x3F;
            rejoin.from_us = start;
            rejoin.to_us = start + 30;
            gaps_.push_back(death);
            gaps_.push_back(rejoin);
            break;
        case Disturbance::absent_at_epoch:
            restart_death.from_us = start;
            restart_death.to_us = start + 8;
            restart_rejoin.from_us = start;
            restart_rejoin.to_us = start + rejoin_bound_us + 8;
            gaps_.push_back(restart_death);
            gaps_.push_back(restart_rejoin);
            break;
        }
    }
    for (const ExpectedGap& gap : segment.gaps)
        gaps_.push_back(gap);
    for (size_t i = gaps_first; i < gaps_.size(); ++i)
        gaps_[i].segment = static_cast<int>(index);

    // A reset of the reference domain, power-up included, sends the marker of index 0 after 2,048 periods,
    // so boards that have locked by then join before the first epoch and may die at its count jump.
    if (index == 0)
        for (int board = 0; board < 4; ++board)
            for (int kind = 0; kind < 2; ++kind) {
                ExpectedGap early;
                early.board = board;
                early.kind = kind;
                early.causes = 0x3F;
                early.from_us = 0;
                early.to_us = 1e12;
                early.required = false;
                early.segment = -1;
                gaps_.push_back(early);
            }

    if (segment.after_marker)
        segment.after_marker(*this);

    host_->wait_status(0xF00, present << 8, 60, "boards joining after the epoch");
    Log::get().note("segment %zu: boards %x joined", index, present);

    if (index == 0 || segment.clear_counters) {
        for (int board = 0; board < 4; ++board) {
            corrupted_at_clear_[board] = bench_.board(board).corrupted();
            frames_at_clear_sent_[board] = bench_.board(board).frames_sent();
        }
        counters_clear_sent_ = host_->now();
        host_->write_ok(address::control, control::clear_counters);
        counters_cleared_ = host_->now();
        for (int board = 0; board < 4; ++board)
            frames_at_clear_[board] = bench_.board(board).frames_sent();
        check_high_water_cleared();
    }

    if (segment.before_run)
        segment.before_run(*this);

    // run, right behind the writes that the segment makes at once before it
    if (segment.run_after_us > 0)
        wait_after_epoch(segment.run_after_us);
    record.run_posted = host_->now();
    if (segment.registers_at_run.empty()) {
        host_->write_ok(address::control, control::run | control::stream_enable);
    } else {
        for (const auto& [where, value] : segment.registers_at_run) {
            host_->post_write(where, value);
            config_.write(where, value);
        }
        host_->post_write(address::control, control::run | control::stream_enable);
        std::vector<Response> answers = host_->collect(100);
        uint64_t failed = 0;
        for (const Response& answer : answers)
            if (answer.status != 0)
                ++failed;
        if (answers.size() != segment.registers_at_run.size() + 1 || failed > 0) {
            failed = std::max<uint64_t>(failed, 1);
            mismatch("segment %zu: %zu writes and the run bit posted at once got %zu answers, %llu of them not OK",
                     index, segment.registers_at_run.size(), answers.size(), static_cast<unsigned long long>(failed));
        }
        Log::get().note("host: %zu registers written and run set at once", segment.registers_at_run.size());
        note_check("writes at the run", segment.registers_at_run.size() + 1, failed);
    }
    record.run_set = host_->now();
    run_answered_ = record.run_set;
    double first_tag_us = 1e9;
    for (int board = 0; board < 4; ++board) {
        for (const sheave::RawTag& tag : scenario.input.board[board].tags)
            first_tag_us = std::min(first_tag_us, static_cast<double>(tag.coarse) * tick_ns / 1000);
        for (const sheave::RawTag& tag : segment.custom[board])
            first_tag_us = std::min(first_tag_us, static_cast<double>(tag.coarse) * tick_ns / 1000);
    }
    if (!segment.run_in_traffic && g_us(record.run_set) > first_tag_us - segment.run_lead_us)
        host_->fail("run was set %.2f us after the epoch, too late for the first tag at %.2f us",
                    g_us(record.run_set), first_tag_us);
    Log::get().note("segment %zu: running from %.2f us after the epoch", index, g_us(record.run_set));
    schedule_disturbances(segment);
    if (index == 0)
        check_running_rules();

    // host actions while running
    for (const Disturbance& event : segment.disturbances)
        if (event.kind == Disturbance::link_reset) {
            wait_after_epoch(event.start_us);
            Log::get().note("host: DOMAIN_RESET of link %d", event.board);
            host_->write_ok(address::domain_reset, 1u << event.board);
        }
    if (segment.during)
        segment.during(*this);

    // stop once the last tag has passed
    wait_after_epoch(segment.hits.run_stop_ns / 1000 + segment.settle_us);
    host_->write_ok(address::control, control::stream_enable);
    if (segment.idle_within_us > 0)
        check_idle_after_stop(index);
    else
        host_->wait_status(status::running | status::pipeline_idle, status::pipeline_idle, 400, "pipeline drain");
    record.stopped = host_->now();
    for (int board = 0; board < 4; ++board)
        record.last_sent[board] = bench_.board(board).sent().size();
    Log::get().note("segment %zu: stopped and idle", index);

    // read the high-water marks of the traffic before a clear or a readout moves them
    std::vector<uint32_t> marks = read_mapped(address::walk_high_water, 3);
    Log::get().note("segment %zu: CARRIES %u after the traffic", index, marks[2]);

    // a clear right after the stop finds the flags of recent wraps still pending
    bool clear_next = index + 1 < spec_.segments.size() && spec_.segments[index + 1].clear_before;
    if (clear_next) {
        host_->write_ok(address::control, control::clear_histograms | control::clear_labels);
        Log::get().note("host: histograms cleared %.1f us after the stop", to_us(host_->now() - record.stopped));
        host_->wait_status(status::clear_busy | status::upper_valid, status::upper_valid, 20000, "histogram clear");
        stream_restarted_ = false;
    }

    // the stream is compared from the rebase on
    if (baseline_.taken && baseline_.segment == index)
        record.first_record = baseline_.first_record;

    segments_.push_back(record);
    predict_segment(index);
    if (!segment.core_reset)
        check_high_water_after(index, marks[0], marks[1], marks[2]);
    if (clear_next) {
        cleared_since_counters_ = true;
        count_wraps();
        std::fill(total_.histogram.begin(), total_.histogram.end(), 0);
        total_.label.fill(0);
    }
    wait_for_stream(index);
    check_stream(index);
}

// Add label counts and counters of a part to those of a total
static void add_counts(sheave::Prediction& total, const sheave::Prediction& part)
{
    for (int label = 0; label < sheave::labels; ++label)
        total.label[label] = (total.label[label] + part.label[label]) & sheave::count_mask;
    for (int channel = 0; channel < sheave::channels; ++channel) {
        total.counters.channel_tags[channel] += part.counters.channel_tags[channel];
        total.counters.channel_late[channel] += part.counters.channel_late[channel];
        total.counters.channel_tables[channel] += part.counters.channel_tables[channel];
    }
    total.counters.merged += part.counters.merged;
    total.counters.nfold_overflows += part.counters.nfold_overflows;
    total.counters.stream_drops += part.counters.stream_drops;
    total.counters.pair_overruns += part.counters.pair_overruns;
}

void Flow::predict_segment(size_t index)
{
    SegmentRecord& record = segments_[index];
    const Segment& segment = spec_.segments[index];
    bool rebased = baseline_.taken && baseline_.segment == index;
    sheave::ModelInput input;
    uint64_t sent = 0;
    uint64_t accepted = 0;
    for (int board = 0; board < 4; ++board) {
        auto quiet = quiet_windows(segment, board);
        auto reject = reject_windows(segment, board);
        const auto& list = bench_.board(board).sent();
        size_t first = rebased ? baseline_.first_sent[board] : record.first_sent[board];
        for (size_t i = first; i < record.last_sent[board]; ++i) {
            ++sent;
            if (inside(quiet, list[i].time))
                Log::get().error("bench", "board %d sent a tag inside a quiet window at %.3f us", board,
                                 g_us(list[i].time));
            if (inside(reject, list[i].time))
                continue;
            input.board[board].tags.push_back(list[i].tag);
            ++accepted;
        }
    }

    if (segment.run_in_traffic)
        keep_tags_after_run(index, input);

    // a segment whose boards sent nothing would pass every count check without testing it
    note_check("tags sent", 1, sent == 0 ? 1 : 0);
    if (sent == 0)
        mismatch("segment %zu: the boards sent no tag", index);

    // time records from T_1 up to the stop, T_0 is checked apart
    record.time_records_first = 1;
    double stopped_ticks = (rebased ? to_us(record.stopped - baseline_.epoch) : g_us(record.stopped)) * 1000 / tick_ns;
    record.time_records_last = static_cast<uint64_t>(std::max(1.0, stopped_ticks - 2000));
    input.time_records_first = record.time_records_first;
    input.time_records_last = record.time_records_last;

    record.prediction = sheave::predict(config_, input);

    // The tags of a board whose latency exceeds L reach the merge below the floor, so each one is counted in
    // CHANNEL LATE and goes no further.
    if (segment.late_boards != 0) {
        sheave::Prediction& prediction = record.prediction;
        std::vector<sheave::MergedTag> kept;
        uint64_t late = 0;
        for (const sheave::MergedTag& tag : prediction.merged) {
            if ((segment.late_boards >> (tag.channel / 4)) & 1) {
                ++prediction.counters.channel_late[tag.channel];
                ++late;
            } else {
                kept.push_back(tag);
            }
        }
        prediction.counters.merged -= late;
        prediction.merged = kept;
        sheave::predict_merged(config_, prediction.merged, input.time_records_first, input.time_records_last,
                               prediction);
        Log::get().note("model: segment %zu, %llu tags of boards %x late", index, static_cast<unsigned long long>(late),
                        segment.late_boards);
    }

    // Tags dropped after the last tag record of the previous segment are reported by a drop record before the
    // first tag record of this one.
    uint64_t carried = index > 0 && !spec_.segments[index - 1].core_reset ? segments_[index - 1].prediction.pending_drops
                                                                          : 0;
    if (rebased)
        carried = drops_before_rebase(index, carried);
    if (carried > 0) {
        std::vector<uint64_t>& records = record.prediction.records;
        auto first_tag = std::find_if(records.begin(), records.end(),
                                      [](uint64_t value) { return (value >> 60) == sheave::record_tag; });
        if (first_tag == records.end()) {
            record.prediction.pending_drops += carried;
        } else if (first_tag != records.begin() && (*(first_tag - 1) >> 60) == sheave::record_drop) {
            *(first_tag - 1) = sheave::drop_record((*(first_tag - 1) & sheave::count_mask) + carried);
        } else {
            records.insert(first_tag, sheave::drop_record(carried));
        }
        Log::get().note("model: segment %zu, %llu drops of the previous segment%s reported before its first tag",
                        index, static_cast<unsigned long long>(carried), rebased ? " or from before the rebase" : "");
    }
    // the counters start again from the clear before this segment's run
    if (index > 0 && segment.clear_counters && have_total_)
        total_.counters = sheave::Counters{};
    add_prediction(record.prediction);

    // label counts and counters from the rebase on come on top of those read there
    if (rebased) {
        total_.label = baseline_.label;
        total_.counters = baseline_.counters;
        add_counts(total_, record.prediction);
    }
    Log::get().note("model: segment %zu, %llu tags sent, %llu accepted, %zu merged, %llu increments, %zu records",
                    index, static_cast<unsigned long long>(sent), static_cast<unsigned long long>(accepted),
                    record.prediction.merged.size(), static_cast<unsigned long long>(record.prediction.increments),
                    record.prediction.records.size());
}

// The drops that no drop record has reported by the rebase go in front of the first tag record after it. They are
// those carried from the previous segment and those that STREAM_DROPS had counted in this one by the rebase, less
// the drop records that arrived before it.
uint64_t Flow::drops_before_rebase(size_t index, uint64_t carried)
{
    const SegmentRecord& record = segments_[index];
    uint64_t earlier = index > 0 && spec_.segments[index].clear_counters ? 0 : total_.counters.stream_drops;
    uint64_t counted = baseline_.counters.stream_drops;
    uint64_t reported = 0;
    const auto& list = host_->records();
    for (size_t i = record.unpredicted_record; i < record.first_record; ++i)
        if ((list[i].value >> 60) == sheave::record_drop)
            reported += list[i].value & sheave::count_mask;
    bool over = counted < earlier || carried + counted - earlier < reported;
    if (over)
        mismatch("segment %zu: drop records before the rebase report %llu drops, STREAM_DROPS counted %llu in the "
                 "segment and %llu were carried into it", index, static_cast<unsigned long long>(reported),
                 static_cast<unsigned long long>(counted - std::min(counted, earlier)),
                 static_cast<unsigned long long>(carried));
    note_check("drops reported before the rebase", 1, over ? 1 : 0);
    return over ? 0 : carried + counted - earlier - reported;
}

// Tags that reach a board unit before the run bit are discarded, and each channel counts only those after it, so
// the model takes the last CHANNEL TAGS tags of each channel. Every tag sent before the run was posted, less the
// 1 us that a frame may take to the board unit, must be among the discarded ones, and every tag sent after the
// run was answered among the counted ones.
void Flow::keep_tags_after_run(size_t index, sheave::ModelInput& input)
{
    const SegmentRecord& record = segments_[index];
    uint64_t failed = 0;
    uint64_t discarded_all = 0;
    uint64_t counted_all = 0;
    for (int board = 0; board < 4; ++board) {
        const auto& list = bench_.board(board).sent();
        std::array<uint64_t, 4> skip{};
        for (int line = 0; line < 4; ++line) {
            int channel = 4 * board + line;
            uint32_t counted = read_mapped(address::channel_base + 4 * channel, 1)[0];
            uint64_t sent = 0;
            uint64_t before_post = 0;
            uint64_t before_answer = 0;
            for (size_t i = record.first_sent[board]; i < record.last_sent[board]; ++i) {
                if (list[i].tag.channel != line)
                    continue;
                ++sent;
                if (list[i].time + ps_per_us < record.run_posted)
                    ++before_post;
                if (list[i].time < record.run_set)
                    ++before_answer;
            }
            uint64_t discarded = sent >= counted ? sent - counted : 0;
            if (counted > sent || discarded < before_post || discarded > before_answer) {
                ++failed;
                mismatch("segment %zu channel %d: CHANNEL TAGS %u of %llu sent, expected %llu to %llu discarded "
                         "before the run", index, channel, counted, static_cast<unsigned long long>(sent),
                         static_cast<unsigned long long>(before_post), static_cast<unsigned long long>(before_answer));
            }
            skip[line] = discarded;
            discarded_all += discarded;
            counted_all += std::min<uint64_t>(counted, sent);
        }

        // the last tags of each channel, in the order sent
        std::vector<sheave::RawTag> kept;
        for (const sheave::RawTag& tag : input.board[board].tags) {
            if (skip[tag.channel] > 0)
                --skip[tag.channel];
            else
                kept.push_back(tag);
        }
        input.board[board].tags = kept;
    }
    Log::get().note("segment %zu: run set amid the traffic, %llu tags discarded before it and %llu counted", index,
                    static_cast<unsigned long long>(discarded_all), static_cast<unsigned long long>(counted_all));

    // a run set before the first tag or after the last would not test what the segment is for
    if (discarded_all == 0 || counted_all == 0) {
        ++failed;
        mismatch("segment %zu: %llu tags discarded before the run and %llu counted, the run must fall inside the "
                 "traffic", index, static_cast<unsigned long long>(discarded_all),
                 static_cast<unsigned long long>(counted_all));
    }
    note_check("tags counted from the run", 16, failed);
}

// Predict one bin from the tags of the running segment sent so far and every segment since the clear
uint64_t Flow::predict_bin(int histogram, int bin, Picoseconds sent_before)
{
    const Segment& segment = spec_.segments[running_segment_];
    sheave::ModelInput input;
    for (int board = 0; board < 4; ++board) {
        auto reject = reject_windows(segment, board);
        const auto& list = bench_.board(board).sent();
        for (size_t i = running_first_sent_[board]; i < list.size() && list[i].time < sent_before; ++i)
            if (!inside(reject, list[i].time))
                input.board[board].tags.push_back(list[i].tag);
    }
    uint64_t count = sheave::predict(config_, input).bin(histogram, bin);
    if (have_total_)
        count = (count + total_.bin(histogram, bin)) & sheave::count_mask;
    return count;
}

void Flow::add_prediction(const sheave::Prediction& part)
{
    if (!have_total_) {
        total_ = part;
        have_total_ = true;
        return;
    }
    for (size_t i = 0; i < total_.histogram.size(); ++i)
        total_.histogram[i] = (total_.histogram[i] + part.histogram[i]) & sheave::count_mask;
    add_counts(total_, part);
    total_.increments += part.increments;
}

// A clear does not reset CARRIES, so the wraps before it stay in the bounds.
void Flow::count_wraps()
{
    for (uint64_t count : total_.histogram) {
        uint64_t wraps = count >> 18;
        carries_most_ += wraps;
        carries_least_ += wraps > 0 ? wraps - 1 : 0;
    }
}

void Flow::wait_for_stream(size_t index)
{
    SegmentRecord& record = segments_[index];
    size_t expected = record.prediction.records.size();
    Picoseconds deadline = host_->now() + from_ns(3e6 + expected * 40.0);
    auto received = [&] {
        size_t count = 0;
        const auto& list = host_->records();
        for (size_t i = record.first_record; i < list.size(); ++i)
            if ((list[i].value >> 60) != sheave::record_gap)
                ++count;
        return count;
    };
    // give up once nothing has come for 300 us
    size_t last = 0;
    Picoseconds progress = host_->now();
    while (received() < expected && host_->now() < deadline && host_->now() < progress + 300 * ps_per_us) {
        host_->wait_ns(5000);
        size_t now = received();
        if (now / 2000 != last / 2000)
            Log::get().note("host: %zu of %zu stream records received", now, expected);
        if (now != last)
            progress = host_->now();
        last = now;
    }
    host_->wait_ns(20000);
    record.last_record = host_->records().size();
    Log::get().note("host: segment %zu stream %zu records received, %zu predicted", index, received(), expected);
}

void Flow::check_stream(size_t index)
{
    SegmentRecord& record = segments_[index];
    const auto& list = host_->records();
    std::vector<uint64_t> got;
    for (size_t i = record.first_record; i < record.last_record; ++i)
        if ((list[i].value >> 60) != sheave::record_gap)
            got.push_back(list[i].value);
    const std::vector<uint64_t>& expected = record.prediction.records;
    // keep both lists for a closer look when asked to
    if (const char* directory = std::getenv("SHEAVE_TB_DUMP")) {
        std::string base = std::string(directory) + "/" + spec_.name + "_" + std::to_string(index);
        if (FILE* file = std::fopen((base + "_expected.txt").c_str(), "w")) {
            for (uint64_t value : expected)
                std::fprintf(file, "%016" PRIx64 " %s\n", value, describe(value).c_str());
            std::fclose(file);
        }
        if (FILE* file = std::fopen((base + "_received.txt").c_str(), "w")) {
            for (uint64_t value : got)
                std::fprintf(file, "%016" PRIx64 " %s\n", value, describe(value).c_str());
            std::fclose(file);
        }
        if (FILE* file = std::fopen((base + "_merged.txt").c_str(), "w")) {
            for (const sheave::MergedTag& tag : record.prediction.merged)
                std::fprintf(file, "coarse %" PRId64 " time %" PRId64 " ch %u\n", tag.time >> sheave::fine_bits,
                             tag.time, tag.channel);
            std::fclose(file);
        }
    }

    if (record.unpredicted_record < record.first_record)
        check_unpredicted_records(index);
    if (spec_.segments[index].stream_hole) {
        check_stream_hole(index, got);
        return;
    }
    if (spec_.segments[index].stream_cut) {
        check_stream_cut(index, got);
        return;
    }

    // Time records of the time before the epoch may lead, because G counts from power-up until the first
    // epoch, and the epoch's own T_0 follows them. Each of the two series counts up from its start, and
    // the cut after them is the one that leaves the fewest mismatches.
    size_t time_leading = 0;
    while (time_leading < got.size() && (got[time_leading] >> 60) == sheave::record_time &&
           ((got[time_leading] & sheave::time_mask) >> 12) % sheave::time_record_ticks == 0)
        ++time_leading;
    size_t start = 0;
    size_t fewest = SIZE_MAX;
    for (size_t cut = 0; cut <= time_leading; ++cut) {
        size_t wrong = 0;
        for (size_t i = 0; i < expected.size(); ++i)
            if (cut + i >= got.size() || got[cut + i] != expected[i])
                ++wrong;
        if (wrong <= fewest) {
            fewest = wrong;
            start = cut;
        }
    }
    uint64_t leading = start;
    int series = 0;
    int64_t last_k = -2;
    for (size_t i = 0; i < start; ++i) {
        int64_t k = static_cast<int64_t>(((got[i] & sheave::time_mask) >> 12) / sheave::time_record_ticks);
        if (k != last_k + 1)
            ++series;
        last_k = k;
    }
    int series_allowed = 2;

    uint64_t failed = 0;
    size_t compared = 0;
    for (; compared < expected.size() && start + compared < got.size(); ++compared) {
        uint64_t want = expected[compared];
        uint64_t have = got[start + compared];
        if (want != have) {
            ++failed;
            if (failed <= 12)
                mismatch("segment %zu stream record %zu: expected %s, got %s", index, compared,
                         describe(want).c_str(), describe(have).c_str());
        }
    }
    if (got.size() - start < expected.size()) {
        failed += expected.size() - (got.size() - start);
        mismatch("segment %zu stream: %zu records missing, first missing %s", index,
                 expected.size() - (got.size() - start), describe(expected[got.size() - start]).c_str());
    }

    // trailing time records past the predicted range are allowed
    uint64_t trailing = 0;
    for (size_t i = start + expected.size(); i < got.size(); ++i) {
        uint64_t value = got[i];
        bool time_record = (value >> 60) == sheave::record_time &&
                           ((value & sheave::time_mask) >> 12) >= record.time_records_last;
        if (time_record) {
            ++trailing;
            continue;
        }
        ++failed;
        if (failed <= 24)
            mismatch("segment %zu stream: unexpected record %zu %s", index, i - start, describe(value).c_str());
    }
    if (series > series_allowed || (leading > 0 && last_k != 0))
        mismatch("segment %zu stream: %llu leading time records in %d series ending at T_%lld", index,
                 static_cast<unsigned long long>(leading), series, static_cast<long long>(last_k));

    char name[64];
    std::snprintf(name, sizeof name, "segment %zu stream records", index);
    note_check(name, expected.size(), failed);
    Log::get().note("stream: segment %zu, %llu leading and %llu trailing time records accepted", index,
                    static_cast<unsigned long long>(leading), static_cast<unsigned long long>(trailing));
}

// What becomes of the tags inside the correlator at a reference reset is left open. Each tag record that arrives
// before the rebase must only be one of the tags sent before it, by channel, basis and time, and arrive once,
// whatever its label and place.
void Flow::check_unpredicted_records(size_t index)
{
    const SegmentRecord& record = segments_[index];
    sheave::ModelInput input;
    uint64_t sent = 0;
    for (int board = 0; board < 4; ++board) {
        const auto& list = bench_.board(board).sent();
        for (size_t i = record.first_sent[board]; i < baseline_.first_sent[board]; ++i) {
            input.board[board].tags.push_back(list[i].tag);
            ++sent;
        }
    }

    // a tag that the model drops for want of a token may find the bucket refilled by the epoch pulse
    const uint64_t unlabelled = ~(uint64_t(0xFF) << 44);
    std::multiset<uint64_t> expected;
    for (const sheave::MergedTag& tag : sheave::predict(config_, input).merged)
        expected.insert(sheave::tag_record(tag, 0));
    size_t merged = expected.size();

    const auto& list = host_->records();
    uint64_t failed = 0;
    uint64_t tags = 0;
    for (size_t i = record.unpredicted_record; i < record.first_record; ++i) {
        uint64_t value = list[i].value;
        unsigned type = static_cast<unsigned>(value >> 60);
        if (type == sheave::record_gap || type == sheave::record_time || type == sheave::record_drop)
            continue;
        ++tags;
        auto found = type == sheave::record_tag ? expected.find(value & unlabelled) : expected.end();
        if (found != expected.end()) {
            expected.erase(found);
            continue;
        }
        ++failed;
        if (failed <= 12)
            mismatch("segment %zu stream: %s before the rebase is no tag sent before it, or a second copy", index,
                     describe(value).c_str());
    }
    Log::get().note("stream: segment %zu, %llu tags sent before the rebase, %zu merged by the model, %llu tag records "
                    "received, %zu tags not streamed", index, static_cast<unsigned long long>(sent), merged,
                    static_cast<unsigned long long>(tags), expected.size());
    note_check("tag records before the rebase", tags, failed);
}

// Every record that arrives must be predicted and in order, with the lost ones in one run.
void Flow::check_stream_hole(size_t index, const std::vector<uint64_t>& got)
{
    std::vector<uint64_t> expected;
    for (uint64_t value : segments_[index].prediction.records)
        if ((value >> 60) != sheave::record_drop)
            expected.push_back(value);
    uint64_t failed = 0;
    uint64_t dropped = 0;
    size_t next = 0;
    size_t runs = 0;
    size_t missing = 0;
    bool in_run = false;
    uint64_t first_missing = 0;
    uint64_t last_missing = 0;
    uint64_t trailing = 0;
    for (size_t i = 0; i < got.size(); ++i) {
        uint64_t value = got[i];
        if ((value >> 60) == sheave::record_drop) {
            dropped += value & sheave::count_mask;
            continue;
        }
        if (next == 0 && (value >> 60) == sheave::record_time && (expected.empty() || expected.front() != value))
            continue;
        size_t found = next;
        while (found < expected.size() && expected[found] != value)
            ++found;

        // time records past the predicted range may trail, as in an unbroken stream
        bool trailing_time = (value >> 60) == sheave::record_time &&
                             ((value & sheave::time_mask) >> 12) >= segments_[index].time_records_last;
        if (found == expected.size() && trailing_time) {
            ++trailing;
            continue;
        }
        if (found == expected.size() || trailing > 0) {
            ++failed;
            if (failed <= 12)
                mismatch("segment %zu stream: record %zu %s is not predicted after the records before it", index, i,
                         describe(value).c_str());
            continue;
        }
        if (found > next) {
            if (!in_run || runs == 0)
                ++runs;
            if (missing == 0)
                first_missing = expected[next];
            last_missing = expected[found - 1];
            missing += found - next;
        }
        in_run = found > next;
        next = found + 1;
    }
    if (next < expected.size()) {
        ++runs;
        missing += expected.size() - next;
        if (first_missing == 0)
            first_missing = expected[next];
        last_missing = expected.back();
    }
    if (runs > 1) {
        ++failed;
        mismatch("segment %zu stream: records lost in %zu separate runs", index, runs);
    }
    Log::get().note("stream: segment %zu, %zu records lost in one run from %s to %s, drop records count %llu, "
                    "%llu trailing time records accepted",
                    index, missing, missing ? describe(first_missing).c_str() : "-",
                    missing ? describe(last_missing).c_str() : "-", static_cast<unsigned long long>(dropped),
                    static_cast<unsigned long long>(trailing));
    note_check("stream records around a reset", expected.size(), failed);
}

// Without the time records, whose series a reset may restart, the records received are the predicted ones in
// order, all of them or, when the tail may be lost, the first of them.
void Flow::check_stream_cut(size_t index, const std::vector<uint64_t>& got)
{
    auto untimed = [](const std::vector<uint64_t>& list) {
        std::vector<uint64_t> kept;
        for (uint64_t value : list)
            if ((value >> 60) != sheave::record_time)
                kept.push_back(value);
        return kept;
    };
    std::vector<uint64_t> expected = untimed(segments_[index].prediction.records);
    std::vector<uint64_t> received = untimed(got);
    uint64_t failed = 0;
    size_t compared = std::min(expected.size(), received.size());
    for (size_t i = 0; i < compared; ++i)
        if (expected[i] != received[i]) {
            ++failed;
            if (failed <= 12)
                mismatch("segment %zu stream record %zu: expected %s, got %s", index, i, describe(expected[i]).c_str(),
                         describe(received[i]).c_str());
        }
    if (received.size() > expected.size()) {
        failed += received.size() - expected.size();
        mismatch("segment %zu stream: %zu records beyond the prediction, first %s", index,
                 received.size() - expected.size(), describe(received[expected.size()]).c_str());
    }
    size_t lost = expected.size() - compared;
    if (lost > 0 && !spec_.segments[index].stream_tail_lost) {
        failed += lost;
        mismatch("segment %zu stream: the last %zu records missing, first %s", index, lost,
                 describe(expected[compared]).c_str());
    }
    Log::get().note("stream: segment %zu, %zu of %zu records other than time records received in order, %zu lost at "
                    "the end", index, compared, expected.size(), lost);
    if (spec_.segments[index].stream_tail_lost && compared == 0 && !expected.empty()) {
        ++failed;
        mismatch("segment %zu stream: no record arrived, so the records before the reset are not shown", index);
    }
    note_check("stream records around a reset", expected.size(), failed);
}

void Flow::predict_from_now(Picoseconds epoch)
{
    baseline_ = Baseline{};
    baseline_.taken = true;
    baseline_.segment = running_segment_;
    baseline_.epoch = epoch;
    for (int board = 0; board < 4; ++board)
        baseline_.first_sent[board] = bench_.board(board).sent().size();
    baseline_.first_record = host_->records().size();

    // label counts and counters so far
    baseline_.label = read_labels();
    std::vector<uint32_t> misc;
    sheave::Counters& counters = baseline_.counters;
    counters = read_counters(misc);
    uint64_t tags = 0;
    uint64_t late = 0;
    for (int channel = 0; channel < sheave::channels; ++channel) {
        tags += counters.channel_tags[channel];
        late += counters.channel_late[channel];
    }
    Log::get().note("rebase: segment %zu predicted again from %.3f us, counted from %.3f us; so far %llu tags "
                    "counted, %llu late and %llu merged", running_segment_, to_us(host_->now()), to_us(epoch),
                    static_cast<unsigned long long>(tags), static_cast<unsigned long long>(late),
                    static_cast<unsigned long long>(counters.merged));
}

// Read STATUS every 5 us after the stop and expect bit 13 by the segment's bound. The flow goes on without it, so
// that the stream and the counts still show what was held.
void Flow::check_idle_after_stop(size_t index)
{
    const Segment& segment = spec_.segments[index];
    const double period_us = 5;
    const int most_reads = 20;
    Picoseconds stop = host_->now();
    uint32_t value = 0;
    int reads = 0;
    bool idle = false;
    while (!idle && reads < most_reads) {
        ++reads;
        host_->wait_until(stop + from_ns(period_us * reads * 1000));
        value = host_->read(address::status);
        idle = (value & (status::running | status::pipeline_idle)) == status::pipeline_idle;
    }
    double sent_us = period_us * reads;
    uint64_t failed = 0;
    if (!idle) {
        ++failed;
        mismatch("segment %zu: STATUS %08x, bit 13 still clear in %d reads up to %.0f us after the stop, expected it "
                 "by %.0f us", index, value, reads, sent_us, segment.idle_within_us);
    } else if (sent_us > segment.idle_within_us) {
        ++failed;
        mismatch("segment %zu: STATUS bit 13 first set in the read %.0f us after the stop, expected it by %.0f us",
                 index, sent_us, segment.idle_within_us);
    } else {
        Log::get().note("segment %zu: STATUS %08x in the read %.0f us after the stop", index, value, sent_us);
    }
    note_check("pipeline idle after the stop", 1, failed);
}

std::vector<uint32_t> Flow::read_mapped(uint32_t first, uint32_t count)
{
    uint32_t status = 0;
    std::vector<uint32_t> words = host_->read(first, count, &status);
    if (status != 0)
        mismatch("READ of %u words at 0x%04x inside the register map returned status %u", count, first, status);
    words.resize(count, 0);
    return words;
}

void Flow::check_register_rules()
{
    uint64_t failed = 0;

    // an unmapped address reads as zero with status 3, a write to a read-only register changes nothing
    uint32_t status = 0;
    std::vector<uint32_t> words = host_->read(0x0005, 2, &status);
    if (status != 3 || words.size() != 2 || words[0] != 0 || words[1] != 0) {
        ++failed;
        mismatch("READ of unmapped 0x0005 returned status %u and %08x %08x, expected status 3 and zeros", status,
                 words.size() > 0 ? words[0] : 0, words.size() > 1 ? words[1] : 0);
    }
    status = host_->write(address::id, {0x12345678});
    uint32_t id = host_->read(address::id);
    if (status != 3 || id != id_value) {
        ++failed;
        mismatch("WRITE to ID returned status %u and ID reads %08x afterwards, expected status 3 and no change",
                 status, id);
    }
    note_check("register map rules", 2, failed);
}

void Flow::check_running_rules()
{
    uint64_t failed = 0;

    // configuration is refused while running
    uint32_t before = host_->read(sheave::reg::bin_shift);
    uint32_t status = host_->write(sheave::reg::bin_shift, {before ^ 1});
    uint32_t after = host_->read(sheave::reg::bin_shift);
    if (status != 2 || after != before) {
        ++failed;
        mismatch("BIN_SHIFT write while running returned status %u and reads %u (was %u), expected status 2",
                 status, after, before);
    }
    status = host_->write(address::control, {control::run | control::stream_enable | control::clear_histograms});
    if (status != 2) {
        ++failed;
        mismatch("CONTROL write with clear histograms while running returned status %u, expected 2", status);
    }

    // a key is configuration too, so a KEY write while running changes nothing
    uint32_t key_before = host_->read(sheave::reg::key + 47);
    status = host_->write(sheave::reg::key + 47, {key_before ^ 0x8000});
    uint32_t key_after = host_->read(sheave::reg::key + 47);
    if (status != 2 || key_after != key_before) {
        ++failed;
        mismatch("KEY[47] write while running returned status %u and reads %04x (was %04x), expected status 2",
                 status, key_after, key_before);
    }
    note_check("running register rules", 3, failed);
}

std::vector<uint64_t> Flow::read_histogram(int histogram, uint32_t* status)
{
    return host_->hist_read(static_cast<uint32_t>(histogram), 0, sheave::bins, status);
}

void Flow::check_histograms()
{
    std::vector<int> list = spec_.read_histograms;
    if (list.empty())
        for (int h = 0; h < sheave::histograms; ++h)
            if (config_.key[h] & 0x8000)
                list.push_back(h);

    uint64_t checked = 0;
    uint64_t failed = 0;
    for (int h : list) {
        uint32_t status = 0;
        std::vector<uint64_t> counts = read_histogram(h, &status);
        bool upper_valid = !stream_restarted_;
        if (!upper_valid) {
            if (status != 4)
                mismatch("histogram %d: HIST_READ status %u while the upper counts are invalid, expected 4", h,
                         status);
            continue;
        }
        if (status != 0) {
            mismatch("histogram %d: HIST_READ status %u", h, status);
            failed += sheave::bins;
            continue;
        }
        bank_read_[h / 12] = true;
        uint64_t wrong = 0;
        uint64_t total = 0;
        for (int bin = 0; bin < sheave::bins; ++bin) {
            uint64_t want = total_.bin(h, bin);
            uint64_t have = bin < static_cast<int>(counts.size()) ? counts[bin] : ~uint64_t(0);
            total += want;
            ++checked;
            if (want != have) {
                ++wrong;
                if (wrong <= 10)
                    mismatch("histogram %d bin %d: expected %" PRIu64 ", got %" PRIu64 " (%+" PRId64 ")", h, bin,
                             want, have, static_cast<int64_t>(have - want));
            }
        }
        failed += wrong;
        Log::get().note("histogram %d: %" PRIu64 " counts predicted, %" PRIu64 " bins wrong", h, total, wrong);
    }
    note_check("histogram bins", checked, failed);
}

// Every label count, low word then the latched high word
std::array<uint64_t, sheave::labels> Flow::read_labels()
{
    std::array<uint64_t, sheave::labels> counts{};
    for (int first = 0; first < sheave::labels; first += 64) {
        std::vector<uint32_t> words = read_mapped(address::label_base + 2 * first, 128);
        for (int i = 0; i < 64; ++i)
            counts[first + i] = uint64_t(words[2 * i + 1] & 0xFFFF) << 32 | words[2 * i];
    }
    return counts;
}

void Flow::check_labels()
{
    uint64_t failed = 0;
    std::array<uint64_t, sheave::labels> counts = read_labels();
    for (int label = 0; label < sheave::labels; ++label) {
        uint64_t have = counts[label];
        uint64_t want = total_.label[label];
        if (have != want) {
            ++failed;
            if (failed <= 10)
                mismatch("label %d: expected %" PRIu64 ", got %" PRIu64, label, want, have);
        }
    }
    note_check("label counts", sheave::labels, failed);
}

// Read the counters that the model predicts, and the eight words from PAIR_OVERRUNS on into misc
sheave::Counters Flow::read_counters(std::vector<uint32_t>& misc)
{
    sheave::Counters counters;
    for (int channel = 0; channel < sheave::channels; ++channel) {
        std::vector<uint32_t> words = read_mapped(address::channel_base + 4 * channel, 3);
        counters.channel_tags[channel] = words[0];
        counters.channel_late[channel] = words[1];
        counters.channel_tables[channel] = words[2];
    }
    misc = read_mapped(address::pair_overruns, 8);
    counters.pair_overruns = misc[0];
    counters.nfold_overflows = misc[4];
    counters.stream_drops = misc[5];
    counters.merged = misc[6];
    return counters;
}

void Flow::check_counters()
{
    uint64_t checked = 0;
    uint64_t failed = 0;
    auto expect = [&](const char* name, int index, uint64_t want, uint32_t have) {
        ++checked;
        if (static_cast<uint32_t>(want) != have) {
            ++failed;
            mismatch("%s[%d]: expected %" PRIu64 ", got %u", name, index, want, have);
        }
    };

    // channel counters
    std::vector<uint32_t> misc;
    sheave::Counters read = read_counters(misc);
    for (int c = 0; c < sheave::channels; ++c) {
        expect("CHANNEL TAGS", c, total_.counters.channel_tags[c], read.channel_tags[c]);
        expect("CHANNEL LATE", c, total_.counters.channel_late[c], read.channel_late[c]);
        expect("CHANNEL TABLES", c, total_.counters.channel_tables[c], read.channel_tables[c]);
    }

    // pair, bank, N-fold and stream counters
    expect("PAIR_OVERRUNS", 0, total_.counters.pair_overruns, read.pair_overruns);
    expect("NFOLD_OVERFLOWS", 0, total_.counters.nfold_overflows, read.nfold_overflows);
    expect("STREAM_DROPS", 0, total_.counters.stream_drops, read.stream_drops);
    expect("MERGED", 0, total_.counters.merged, read.merged);
    for (int bank = 0; bank < 4; ++bank)
        set_high_water("bank " + std::to_string(bank) + " queue, readout", (misc[2] >> (8 * bank)) & 0xFF);
    Log::get().note("counters: WALK_HIGH_WATER %u, BANK_HIGH_WATER %02x %02x %02x %02x, CARRIES %u, RING_LEVEL %u",
                    misc[1] & 0xFF, misc[2] & 0xFF, (misc[2] >> 8) & 0xFF, (misc[2] >> 16) & 0xFF, misc[2] >> 24,
                    misc[3], misc[7]);

    // after the readout, every bank that was read has held at least one READ, and without a carry no bank
    // queue went past the entries that reads and clears may fill
    {
        uint64_t marks_failed = 0;
        uint32_t bank_limit = carries_possible_ || misc[3] > 0 ? size::bank_queue : size::bank_credit;
        uint32_t walk = misc[1];
        bool walked = total_.increments > 0;
        if (walk > size::walk_queue || (walked && walk == 0)) {
            ++marks_failed;
            mismatch("WALK_HIGH_WATER %u after the readout, expected %u to %u", walk, walked ? 1u : 0u,
                     size::walk_queue);
        }
        for (int bank = 0; bank < 4; ++bank) {
            uint32_t mark = (misc[2] >> (8 * bank)) & 0xFF;
            if (mark > bank_limit || (bank_read_[bank] && mark == 0)) {
                ++marks_failed;
                mismatch("BANK_HIGH_WATER bank %d reads %u after the readout with CARRIES %u, expected %u to %u", bank,
                         mark, misc[3], bank_read_[bank] ? 1u : 0u, bank_limit);
            }
        }
        note_check("high-water after readout", 5, marks_failed);
    }
    check_ring_level(misc[7]);

    // carries lie between the wraps less one per bin and the wraps
    if (!spec_.sdram_reset) {
        count_wraps();
        uint64_t most = carries_most_;
        uint64_t least = carries_least_;
        ++checked;
        if (misc[3] < least || misc[3] > most) {
            ++failed;
            mismatch("CARRIES %u outside %" PRIu64 " to %" PRIu64, misc[3], least, most);
        }
    }

    // board counters
    uint64_t overflows_failed = 0;
    for (int b = 0; b < 4; ++b) {
        std::vector<uint32_t> words = read_mapped(address::board_base + 8 * b, 8);
        Board& board = bench_.board(b);
        bool disturbed = spec_.segments.size() > 1;
        for (const Segment& segment : spec_.segments) {
            if (segment.reference_reset)
                disturbed = true;
            for (const Disturbance& event : segment.disturbances)
                if (event.board == b)
                    disturbed = true;
        }
        Log::get().note("board %d: FRAMES %u CRC_ERRORS %u IMPLAUSIBLE %u SYNC_LOSSES %u DEATHS %u CAUSE %02x LATENCY %d "
                        "FRAME_OVERFLOWS %u",
                        b, words[0], words[1], words[2], words[3], words[4], words[5], static_cast<int16_t>(words[6]),
                        words[7]);

        // no frame FIFO overflows on a quiet board, nor on any board of a case without loss
        if (words[7] != 0 && (!disturbed || !spec_.frame_loss)) {
            ++overflows_failed;
            mismatch("BOARD FRAME_OVERFLOWS[%d]: expected 0, got %u", b, words[7]);
        }
        if (!disturbed) {
            expect("BOARD CRC_ERRORS", b, board.corrupted() - corrupted_at_clear_[b], words[1]);
            expect("BOARD IMPLAUSIBLE", b, 0, words[2]);
            expect("BOARD SYNC_LOSSES", b, 0, words[3]);
            expect("BOARD DEATHS", b, 0, words[4]);
            if (spec_.check_frames) {
                // frames sent between the clear and the read, give or take the link pipeline
                uint64_t low = frames_at_clear_[b];
                uint64_t most = board.frames_sent() - frames_at_clear_sent_[b] + 8;
                uint64_t least = board.frames_sent() > low + 200 ? board.frames_sent() - low - 200 : 0;
                ++checked;
                if (words[0] < least || words[0] > most) {
                    ++failed;
                    mismatch("BOARD FRAMES[%d] %u outside %" PRIu64 " to %" PRIu64, b, words[0], least, most);
                }
            }
        }
        // the reference cable delays the board's count, which adds to the 0 to 200 ticks of the board model
        int16_t latency = static_cast<int16_t>(words[6]);
        int cable = static_cast<int>(spec_.bench.boards[b].cable_ns / tick_ns);
        int least = std::max(0, cable - 25);
        int most = cable + 200;
        ++checked;
        if (latency < least || latency > most) {
            ++failed;
            mismatch("BOARD LATENCY[%d] %d ticks, the board model and its cable keep it between %d and %d", b,
                     latency, least, most);
        }
    }
    note_check("frame overflows", 4, overflows_failed);
    note_check("counters", checked, failed);
}

// Both marks restart at a counter clear, and with run clear no queue holds an entry.
void Flow::check_high_water_cleared()
{
    std::vector<uint32_t> marks = read_mapped(address::walk_high_water, 2);
    uint64_t failed = 0;
    if (marks[0] != 0 || marks[1] != 0) {
        ++failed;
        mismatch("WALK_HIGH_WATER %u and BANK_HIGH_WATER %08x right after the counter clear, expected 0", marks[0],
                 marks[1]);
    }
    Log::get().note("counters: cleared, WALK_HIGH_WATER %u, BANK_HIGH_WATER %08x", marks[0], marks[1]);
    note_check("high-water after clear", 1, failed);
}

// A bank queue holds only CARRY, READ and CLEAR requests. Since the counter clear, a segment without a
// histogram clear, a readout or a wrap therefore leaves every bank mark at 0, whatever the increment load.
void Flow::check_high_water_after(size_t index, uint32_t walk, uint32_t banks, uint32_t carries)
{
    const Segment& segment = spec_.segments[index];
    bool walked = segments_[index].prediction.increments > 0;
    bool wrapped = false;
    for (uint64_t count : total_.histogram)
        if (count >> 18)
            wrapped = true;
    bool bank_quiet = !cleared_since_counters_ && !segment.during && !wrapped;
    Log::get().note("segment %zu: WALK_HIGH_WATER %u, BANK_HIGH_WATER %02x %02x %02x %02x after the traffic%s", index,
                    walk, banks & 0xFF, (banks >> 8) & 0xFF, (banks >> 16) & 0xFF, banks >> 24,
                    bank_quiet ? ", no bank request expected" : "");

    set_high_water("walk queue", walk);
    for (int bank = 0; bank < 4; ++bank)
        set_high_water("bank " + std::to_string(bank) + " queue", (banks >> (8 * bank)) & 0xFF);

    uint64_t failed = 0;
    if (walk > size::walk_queue || (walked && walk == 0)) {
        ++failed;
        mismatch("segment %zu: WALK_HIGH_WATER %u after the traffic, expected %u to %u", index, walk,
                 walked ? 1u : 0u, size::walk_queue);
    }
    carries_possible_ = carries_possible_ || wrapped || carries > 0;
    uint32_t bank_limit = carries_possible_ ? size::bank_queue : size::bank_credit;
    for (int bank = 0; bank < 4; ++bank) {
        uint32_t mark = (banks >> (8 * bank)) & 0xFF;
        if (mark > bank_limit || (bank_quiet && mark != 0)) {
            ++failed;
            mismatch("segment %zu: BANK_HIGH_WATER bank %d reads %u after the traffic with CARRIES %u, expected %s%u",
                     index, bank, mark, carries, bank_quiet ? "" : "at most ", bank_quiet ? 0u : bank_limit);
        }
    }
    note_check("high-water after traffic", 5, failed);
}

// Once the stream is collected the ring is empty. A time record may pass through it at the moment of the
// read, but those come 1.64 ms apart, so a second read shortly after must find it empty.
void Flow::check_ring_level(uint32_t level)
{
    uint64_t failed = 0;
    uint32_t again = level;
    if (level != 0) {
        host_->wait_ns(10000);
        again = read_mapped(address::ring_level, 1)[0];
    }
    Log::get().note("stream: RING_LEVEL %u words after the stream was collected, %u on a second read", level, again);
    if (level > size::ring_words || again > size::ring_words) {
        ++failed;
        mismatch("RING_LEVEL %u then %u words, more than the ring's %u", level, again, size::ring_words);
    }
    if (again != 0) {
        ++failed;
        mismatch("RING_LEVEL %u then %u words after the stream was collected, expected an empty ring", level, again);
    }
    note_check("ring level", 2, failed);
}

void Flow::check_gaps()
{
    const auto& list = host_->records();
    uint64_t failed = 0;
    uint64_t checked = 0;
    std::vector<uint64_t> stream_gaps;

    for (size_t i = 0; i < list.size(); ++i) {
        uint64_t value = list[i].value;
        if ((value >> 60) != sheave::record_gap)
            continue;
        stream_gaps.push_back(value);
        ++checked;
        int board = static_cast<int>(value >> 58) & 3;
        int kind = static_cast<int>(value >> 57) & 1;
        unsigned cause = static_cast<unsigned>(value >> 48) & 0x3F;

        // the segment whose epoch came last before the record arrived
        int segment = -1;
        for (size_t s = 0; s < segments_.size(); ++s)
            if (segments_[s].epoch < list[i].time)
                segment = static_cast<int>(s);
        double time_us = static_cast<double>((value & sheave::time_mask) >> 12) * tick_ns / 1000;
        if (segment >= 0) {
            double arrived_us = static_cast<double>(list[i].time - segments_[segment].epoch) / 1e6;
            if (time_us > arrived_us + 1)
                --segment;
        }
        if (cause == 0x3F && board == 0 && kind == 0) {
            bool matched = false;
            for (ExpectedGap& gap : gaps_)
                if (gap.restart && gap.segment == segment && gap.from_us <= time_us && time_us <= gap.to_us) {
                    ++gap.seen;
                    matched = true;
                    break;
                }
            if (!matched) {
                ++failed;
                mismatch("unexpected stream restart record %s", describe(value).c_str());
            }
            continue;
        }

        bool matched = false;
        for (ExpectedGap& gap : gaps_) {
            if (gap.restart || gap.segment != segment || gap.board != board || gap.kind != kind)
                continue;
            if (time_us < gap.from_us || time_us > gap.to_us)
                continue;
            if (kind == 0 && (cause == 0 || (cause & ~gap.causes) != 0))
                continue;
            if (gap.seen > 0 && gap.required)
                continue;
            ++gap.seen;
            matched = true;
            Log::get().note("gap: segment %d %s, expected %.1f to %.1f us", segment, describe(value).c_str(),
                            gap.from_us, gap.to_us);
            break;
        }
        if (!matched) {
            ++failed;
            mismatch("segment %d: unexpected %s", segment, describe(value).c_str());
        }
    }
    for (const ExpectedGap& gap : gaps_) {
        if (gap.required && gap.seen == 0) {
            ++failed;
            ++checked;
            if (gap.restart)
                mismatch("missing stream restart record between %.1f and %.1f us", gap.from_us, gap.to_us);
            else
                mismatch("missing gap record: board %d kind %d causes within %02x between %.1f and %.1f us",
                         gap.board, gap.kind, gap.causes, gap.from_us, gap.to_us);
        }
    }

    // the gap log holds the newest events, newest first
    std::vector<uint32_t> log = read_mapped(address::gap_log, 32);
    size_t valid = 0;
    for (size_t e = 0; e < 16; ++e) {
        uint32_t first = log[2 * e];
        uint32_t second = log[2 * e + 1];
        if (!(first >> 31))
            continue;
        ++valid;
        ++checked;
        int board = (first >> 16) & 3;
        int kind = (first >> 24) & 1;
        unsigned cause = (second >> 16) & 0x3F;
        uint32_t coarse = (first & 0xFFFF) << 16 | (second & 0xFFFF);
        bool found = false;
        for (uint64_t value : stream_gaps)
            if (static_cast<int>((value >> 58) & 3) == board && static_cast<int>((value >> 57) & 1) == kind &&
                ((value >> 48) & 0x3F) == cause && static_cast<uint32_t>((value & sheave::time_mask) >> 12) == coarse)
                found = true;
        if (!found && !(cause == 0x3F && kind == 0)) {
            ++failed;
            mismatch("GAP_LOG[%zu] words %08x %08x (board %d kind %d cause %02x G %u) match no stream gap record", e,
                     first, second, board, kind, cause, coarse);
        }
    }
    Log::get().note("gaps: %zu stream gap records, %zu gap log entries", stream_gaps.size(), valid);
    note_check("gap records", checked, failed);
}

void Flow::check_status()
{
    uint32_t value = read_mapped(address::status, 1)[0];
    unsigned joined_expected = 0;
    for (int board = 0; board < 4; ++board) {
        bool joined = spec_.bench.boards[board].plugged;
        const std::vector<Disturbance> none;
        const auto& events = spec_.segments.empty() ? none : spec_.segments.back().disturbances;
        for (const Disturbance& event : events)
            if (event.board == board &&
                (event.kind == Disturbance::unlock || event.kind == Disturbance::drift ||
                 event.kind == Disturbance::power_cycle))
                joined = false;
        if (joined)
            joined_expected |= 1u << board;
    }
    uint64_t failed = 0;
    auto bit = [&](const char* name, uint32_t mask, bool want) {
        if (((value & mask) != 0) != want) {
            ++failed;
            mismatch("STATUS %08x: %s is %d, expected %d", value, name, (value & mask) != 0, want);
        }
    };
    bit("running", status::running, false);
    bit("SDRAM ready", status::sdram_ready, true);
    bit("upper counts valid", status::upper_valid, !stream_restarted_);
    bit("clear busy", status::clear_busy, false);
    bit("pipeline idle", status::pipeline_idle, true);
    if (((value >> 8) & 0xF) != joined_expected) {
        ++failed;
        mismatch("STATUS %08x: boards joined %x, expected %x", value, (value >> 8) & 0xF, joined_expected);
    }
    if ((bench_.pins().led & 0xF) != ((value >> 8) & 0xF)) {
        ++failed;
        mismatch("led pins %x differ from the joined boards %x", bench_.pins().led & 0xF, (value >> 8) & 0xF);
    }
    note_check("status", 7, failed);
}

int Flow::report()
{
    Log& log = Log::get();
    log.note("summary of case %s", spec_.name.c_str());
    for (const std::string& line : summary_)
        log.note("  %s", line.c_str());
    for (const auto& [name, value] : high_water_)
        log.note("  high-water mark %-16s %llu", name.c_str(), static_cast<unsigned long long>(value));
    for (int board = 0; board < 4; ++board) {
        Board& model = bench_.board(board);
        log.note("  board %d: %zu tags sent, %llu frames, %llu idle, %llu skipped, %llu sent late, queue high-water %zu",
                 board, model.sent().size(), static_cast<unsigned long long>(model.frames_sent()),
                 static_cast<unsigned long long>(model.idle_sent()), static_cast<unsigned long long>(model.skipped()),
                 static_cast<unsigned long long>(model.late_sent()), model.queue_high_water());
    }
    log.note("  bridge: %llu words to the device, %llu to the host, %llu stall cycles, chip high-water %zu",
             static_cast<unsigned long long>(bench_.chip().words_to_device()),
             static_cast<unsigned long long>(bench_.chip().words_to_host()),
             static_cast<unsigned long long>(bench_.chip().stall_cycles()), bench_.chip().transmit_high_water());
    const Sdram& sdram = bench_.sdram();
    for (const char* source : {"check", "sdram", "bridge", "bench", "host"})
        log.note("  errors from %-6s %llu", source, static_cast<unsigned long long>(log.errors_of(source)));
    log.note("  sdram: CL %d BL %d, %llu ACTIVE, %llu READ, %llu WRITE, %llu PRECHARGE, %llu AUTO REFRESH",
             sdram.cas_latency(), sdram.burst_length(), static_cast<unsigned long long>(sdram.commands(Sdram::active)),
             static_cast<unsigned long long>(sdram.commands(Sdram::read)),
             static_cast<unsigned long long>(sdram.commands(Sdram::write)),
             static_cast<unsigned long long>(sdram.commands(Sdram::precharge)),
             static_cast<unsigned long long>(sdram.commands(Sdram::refresh)));
    return mismatches_ == 0 ? 0 : 1;
}

}  // namespace tb
