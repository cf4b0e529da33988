// Stimulus generator

#include "sheave/generator.hpp"

#include <algorithm>
#include <cmath>
#include <deque>
#include <stdexcept>

#include "sheave/frame.hpp"

namespace sheave {

namespace {

constexpr double pi = 3.14159265358979323846;
constexpr double reference_ns = 100.0;
constexpr double marker_period_ns = double(uint64_t(1) << marker_period_log2) * reference_ns;
constexpr double marker_decode_ns = 18 * reference_ns;
constexpr double link_rate_limit_hz = 32e6;
constexpr double drift_quiet_low_ticks = 24;
constexpr double drift_quiet_high_ticks = 104;

struct Span {
    double begin;
    double end;
};

struct CountSet {
    double time;
    int64_t value;
};

struct Timeline {
    std::vector<Span> silent;
    std::vector<Span> unlocked;
    std::vector<Span> invalid;
    std::vector<Span> quiet;
    std::vector<Span> rejected;
    std::vector<CountSet> count_sets;
    std::vector<double> relocks;
};

struct Event {
    double time;
    int channel;
    uint8_t basis;
};

struct Pending {
    RawTag tag;
    double time;
    bool accepted;
};

bool inside(const std::vector<Span>& spans, double time)
{
    for (const Span& span : spans)
        if (time >= span.begin && time < span.end)
            return true;
    return false;
}

// first marker start edge reaching the board at or after a time
CountSet next_marker(double after_ns, double cable_ns)
{
    double index = std::ceil((after_ns - cable_ns) / marker_period_ns);
    if (index < 0)
        index = 0;
    int64_t marker = static_cast<int64_t>(index);
    return {marker * marker_period_ns + cable_ns, marker * (int64_t(reference_ticks) << marker_period_log2)};
}

Timeline board_timeline(int board, const GeneratorConfig& config, BoardClock& clock)
{
    Timeline line;
    double margin = config.quiet_margin_ns;
    double cable = config.cable_ns[board];

    // count restored by the epoch marker
    line.invalid.push_back({config.start_ns, cable + marker_decode_ns});
    line.count_sets.push_back({cable, 0});

    for (const BoardEvent& event : config.events) {
        if (event.board != board)
            continue;
        double start = event.start_ns;
        double end = event.start_ns + event.duration_ns;

        switch (event.kind) {
        case BoardEvent::dropout:
            line.silent.push_back({start, end});
            line.quiet.push_back({start - margin, end + margin});
            break;

        case BoardEvent::unlock: {
            double ppm = event.ppm != 0 ? event.ppm : 20;
            clock.drifts.push_back({start, end, ppm});
            line.unlocked.push_back({start, end});
            line.relocks.push_back(end);
            CountSet marker = next_marker(end, cable);
            double valid = marker.time + marker_decode_ns;
            line.invalid.push_back({start, valid});
            line.count_sets.push_back(marker);
            line.quiet.push_back({start - margin, start + margin});
            line.quiet.push_back({valid - margin, valid + margin});
            line.rejected.push_back({start, valid + margin});
            break;
        }

        case BoardEvent::drift: {
            // the death falls somewhere between the two drift thresholds
            double ppm = event.ppm != 0 ? event.ppm : 30;
            double ticks_per_ns = std::fabs(ppm) * 1e-6 / coarse_ns;
            double death_begin = std::min(end, start + drift_quiet_low_ticks / ticks_per_ns);
            double death_end = std::min(end, start + drift_quiet_high_ticks / ticks_per_ns);
            clock.drifts.push_back({start, end, ppm});
            line.relocks.push_back(end);
            CountSet marker = next_marker(end, cable);
            double valid = marker.time + marker_decode_ns;
            line.invalid.push_back({end, valid});
            line.count_sets.push_back(marker);
            line.quiet.push_back({death_begin - margin, death_end + margin});
            line.quiet.push_back({valid - margin, valid + margin});
            line.rejected.push_back({death_begin, valid + margin});
            break;
        }

        case BoardEvent::power_cycle: {
            line.silent.push_back({start, end});
            line.unlocked.push_back({end, end + config.lock_time_ns});
            line.count_sets.push_back({end, 0});
            line.relocks.push_back(end + config.lock_time_ns);
            CountSet marker = next_marker(end + config.lock_time_ns, cable);
            double valid = marker.time + marker_decode_ns;
            line.invalid.push_back({start, valid});
            line.count_sets.push_back(marker);
            line.quiet.push_back({start - margin, end + margin});
            line.quiet.push_back({valid - margin, valid + margin});
            line.rejected.push_back({start, valid + margin});
            break;
        }
        }
    }

    std::sort(line.count_sets.begin(), line.count_sets.end(),
              [](const CountSet& a, const CountSet& b) { return a.time < b.time; });
    std::sort(line.relocks.begin(), line.relocks.end());
    return line;
}

int board_of(int channel)
{
    return channel / channels_per_board;
}

void check_channel(int channel)
{
    if (channel < 0 || channel >= channels)
        throw std::invalid_argument("channel outside 0..15");
}

// Timestamp, queue and frame the events of one board
void run_board(const GeneratorConfig& config, const Timeline& line, const std::vector<Event>& events,
               BoardSchedule& schedule, std::vector<RawTag>& accepted_tags)
{
    // The board clock is phase-locked to the reference it receives, so its tick grid starts one
    // cable delay late. A count load is applied half a unit interval after its edge arrives,
    // which keeps it off the tick boundary.
    const BoardClock& clock = schedule.clock;
    double origin = config.start_ns + schedule.cable_ns;
    double time = origin;
    int64_t interval = 0;
    int64_t offset = 0x10000;
    size_t next_event = 0;
    size_t next_set = 0;
    size_t next_relock = 0;
    std::deque<Pending> queue;

    while (time < config.end_ns) {
        // a relock pulls the grid back in phase at the next frame boundary
        if (interval % frame_symbols == 0 && next_relock < line.relocks.size() && line.relocks[next_relock] <= time) {
            double frame_ns = frame_symbols * unit_interval_ns;
            time = origin + std::ceil((time - origin) / frame_ns) * frame_ns;
            ++next_relock;
        }
        double next = time + clock.edge_interval_ns(time);

        // count loads inside this unit interval
        while (next_set < line.count_sets.size() &&
               line.count_sets[next_set].time + unit_interval_ns / 2 < next) {
            offset = line.count_sets[next_set].value - (interval >> 1);
            ++next_set;
        }
        int64_t count = (interval >> 1) + offset;

        // one frame every 12 unit intervals
        if (interval % frame_symbols == 0 && !inside(line.silent, time)) {
            if (!queue.empty()) {
                Pending pending = queue.front();
                queue.pop_front();
                schedule.frames.push_back(
                    {time, tag_frame(pending.tag.channel, pending.tag.basis, static_cast<uint32_t>(pending.tag.coarse),
                                     pending.tag.code)});
                schedule.accepted.push_back(pending.accepted);
                schedule.longest_wait_ns = std::max(schedule.longest_wait_ns, time - pending.time);
                if (pending.accepted)
                    accepted_tags.push_back(pending.tag);
            } else {
                bool locked = !inside(line.unlocked, time);
                bool valid = !inside(line.invalid, time);
                schedule.frames.push_back({time, idle_frame(locked, valid, static_cast<uint32_t>(count))});
                schedule.accepted.push_back(0);
            }
        }

        // timestamp the hits inside this unit interval
        while (next_event < events.size() && events[next_event].time < next) {
            const Event& event = events[next_event++];
            if (inside(line.silent, event.time) || event.time < time)
                continue;
            double fraction = ((interval & 1) + (event.time - time) / (next - time)) / 2;
            Pending pending;
            pending.tag.coarse = static_cast<uint64_t>(count);
            pending.tag.channel = static_cast<uint8_t>(event.channel % channels_per_board);
            pending.tag.code = config.code_map[event.channel].code(fraction);
            pending.tag.basis = event.basis;
            pending.time = event.time;
            pending.accepted = !inside(line.rejected, event.time) && count >= 0;
            queue.push_back(pending);
            schedule.longest_queue = std::max<uint64_t>(schedule.longest_queue, queue.size());
        }

        ++interval;
        time = next;
    }
}

}  // namespace

double Random::uniform()
{
    return static_cast<double>(engine_() >> 11) * 0x1.0p-53;
}

double Random::exponential(double mean)
{
    return -mean * std::log(1.0 - uniform());
}

double Random::gaussian()
{
    double radius = std::sqrt(-2.0 * std::log(1.0 - uniform()));
    return radius * std::cos(2.0 * pi * uniform());
}

CodeMap::CodeMap()
{
    edges_.resize(codes + 1);
    for (int code = 0; code <= codes; ++code)
        edges_[code] = static_cast<double>(code) / codes;
}

CodeMap CodeMap::uniform(int codes_used)
{
    if (codes_used < 1 || codes_used > codes)
        throw std::invalid_argument("code map outside 1..256 codes");
    CodeMap map;
    map.edges_.resize(codes_used + 1);
    for (int code = 0; code <= codes_used; ++code)
        map.edges_[code] = static_cast<double>(code) / codes_used;
    return map;
}

CodeMap CodeMap::random_dnl(uint64_t seed, double amplitude, int codes_used)
{
    if (codes_used < 1 || codes_used > codes || amplitude < 0 || amplitude >= 1)
        throw std::invalid_argument("code map outside 1..256 codes or DNL of 1 LSB or more");
    Random random(seed);
    std::vector<double> widths(codes_used);
    double total = 0;
    for (double& width : widths) {
        width = 1.0 + amplitude * (2.0 * random.uniform() - 1.0);
        total += width;
    }

    CodeMap map;
    map.edges_.assign(codes_used + 1, 0.0);
    double sum = 0;
    for (int code = 0; code < codes_used; ++code) {
        map.edges_[code] = sum / total;
        sum += widths[code];
    }
    map.edges_[codes_used] = 1.0;
    return map;
}

uint8_t CodeMap::code(double fraction) const
{
    auto above = std::upper_bound(edges_.begin() + 1, edges_.end(), fraction);
    long code = above - (edges_.begin() + 1);
    return static_cast<uint8_t>(std::min<long>(code, codes_used() - 1));
}

double BoardClock::edge_interval_ns(double time_ns) const
{
    double offset = ppm;
    for (const Drift& drift : drifts)
        if (time_ns >= drift.start_ns && time_ns < drift.end_ns)
            offset += drift.ppm;
    if (wander_ppm != 0)
        offset += wander_ppm * std::sin(2.0 * pi * time_ns / wander_period_ns);
    return unit_interval_ns * (1.0 + offset * 1e-6);
}

Config Scenario::config() const
{
    Config config;
    for (const auto& [address, value] : registers)
        config.write(address, value);
    config.write(reg::control, control);
    return config;
}

Scenario generate(const GeneratorConfig& config)
{
    Random random(config.seed);
    double margin = config.quiet_margin_ns;
    double first = config.run_start_ns + margin;
    double last = config.run_stop_ns - margin;

    // offered load a board, which the link contract caps
    std::array<double, boards> load{};
    for (const SinglesSource& source : config.singles) {
        check_channel(source.channel);
        load[board_of(source.channel)] += source.rate_hz;
    }
    for (const PairSource& source : config.pairs) {
        check_channel(source.first);
        check_channel(source.second);
        load[board_of(source.first)] += source.rate_hz;
        load[board_of(source.second)] += source.rate_hz;
    }
    for (int board = 0; board < boards; ++board)
        if (load[board] > link_rate_limit_hz * (1 + 1e-9))
            throw std::invalid_argument("board " + std::to_string(board) + " offered above 32 Mtag/s");

    // hits in true time
    std::array<std::vector<Event>, boards> events;
    auto add = [&](int channel, double time) {
        if (time < first || time > last)
            return;
        uint8_t basis = random.uniform() < config.basis_one_probability;
        events[board_of(channel)].push_back({time, channel, basis});
    };
    for (const SinglesSource& source : config.singles) {
        if (source.rate_hz <= 0)
            continue;
        double mean = 1e9 / source.rate_hz;
        for (double time = first + random.exponential(mean); time <= last; time += random.exponential(mean))
            add(source.channel, time);
    }
    for (const PairSource& source : config.pairs) {
        if (source.rate_hz <= 0)
            continue;
        double mean = 1e9 / source.rate_hz;
        for (double time = first + random.exponential(mean); time <= last; time += random.exponential(mean)) {
            add(source.first, time);
            add(source.second, time + source.delay_ns + source.jitter_ns * random.gaussian());
        }
    }

    Scenario scenario;
    scenario.registers = config.registers;
    scenario.control = config.control;
    scenario.run_start_ns = config.run_start_ns;
    scenario.run_stop_ns = config.run_stop_ns;
    scenario.input.time_records_first = static_cast<uint64_t>(std::max(0.0, std::ceil(first / coarse_ns)));
    scenario.input.time_records_last = static_cast<uint64_t>(std::max(0.0, std::floor(last / coarse_ns)));

    for (int board = 0; board < boards; ++board) {
        BoardSchedule& schedule = scenario.board[board];
        schedule.clock = config.clock[board];
        schedule.cable_ns = config.cable_ns[board];
        Timeline line = board_timeline(board, config, schedule.clock);

        // order hits, optionally sending equal times highest channel first
        std::vector<Event>& list = events[board];
        bool reverse = config.reverse_ties;
        std::sort(list.begin(), list.end(), [reverse](const Event& a, const Event& b) {
            if (a.time != b.time)
                return a.time < b.time;
            return reverse ? a.channel > b.channel : a.channel < b.channel;
        });

        // drop hits in quiet spans and inside the dead time
        std::vector<Event> kept;
        std::array<double, channels> previous;
        previous.fill(-1e300);
        for (const Event& event : list) {
            if (inside(line.quiet, event.time))
                continue;
            if (event.time - previous[event.channel] < config.dead_time_ns)
                continue;
            previous[event.channel] = event.time;
            kept.push_back(event);
        }

        run_board(config, line, kept, schedule, scenario.input.board[board].tags);
    }
    return scenario;
}

bool LinkDriver::next(Interval& interval)
{
    if (frame_ >= schedule_.frames.size())
        return false;
    if (symbol_ == 0)
        time_ = schedule_.frames[frame_].send_ns;

    interval.start_ns = time_;
    interval.length_ns = schedule_.clock.edge_interval_ns(time_);
    interval.symbol = frame_symbol(schedule_.frames[frame_].bits, symbol_);
    interval.clock_level = symbol_ % 2 == 0;
    interval.frame = frame_;

    time_ += interval.length_ns;
    if (++symbol_ == frame_symbols) {
        symbol_ = 0;
        ++frame_;
    }
    return true;
}

}  // namespace sheave
