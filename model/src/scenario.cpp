// Scenario and prediction files

#include "sheave/scenario.hpp"

#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <istream>
#include <ostream>
#include <sstream>
#include <stdexcept>
#include <string>

namespace sheave {

namespace {

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));

std::string format(const char* pattern, ...)
{
    char text[256];
    va_list arguments;
    va_start(arguments, pattern);
    std::vsnprintf(text, sizeof text, pattern, arguments);
    va_end(arguments);
    return text;
}

int board_number(std::istringstream& fields)
{
    int board = -1;
    fields >> board;
    if (board < 0 || board >= boards)
        throw std::runtime_error("scenario: board number outside 0..3");
    return board;
}

}  // namespace

// Doubles are written with 17 digits, so times read back bit for bit.
void write_scenario(std::ostream& out, const Scenario& scenario)
{
    out << "sheave-scenario 1\n";
    for (const auto& [address, value] : scenario.registers)
        out << format("register 0x%04x 0x%08x\n", address, value);
    out << format("control 0x%08x %.17g %.17g\n", scenario.control, scenario.run_start_ns, scenario.run_stop_ns);
    out << format("records %" PRIu64 " %" PRIu64 "\n", scenario.input.time_records_first,
                  scenario.input.time_records_last);
    for (uint64_t restart : scenario.input.calibration_restarts)
        out << format("restart %" PRIu64 "\n", restart);

    for (int board = 0; board < boards; ++board) {
        const BoardSchedule& schedule = scenario.board[board];
        const BoardClock& clock = schedule.clock;
        out << format("clock %d %.17g %.17g %.17g %.17g\n", board, clock.ppm, clock.wander_ppm,
                      clock.wander_period_ns, schedule.cable_ns);
        for (const BoardClock::Drift& drift : clock.drifts)
            out << format("drift %d %.17g %.17g %.17g\n", board, drift.start_ns, drift.end_ns, drift.ppm);
        for (const CoarseInterval& interval : scenario.input.board[board].accept)
            out << format("accept %d %" PRIu64 " %" PRIu64 "\n", board, interval.begin, interval.end);
    }

    for (int board = 0; board < boards; ++board) {
        const BoardSchedule& schedule = scenario.board[board];
        for (size_t index = 0; index < schedule.frames.size(); ++index) {
            const Frame& frame = schedule.frames[index];
            int accepted = index < schedule.accepted.size() ? schedule.accepted[index] : 0;
            out << format("frame %d %.17g %012" PRIx64 " %d\n", board, frame.send_ns, frame.bits, accepted);
        }
    }

    for (int board = 0; board < boards; ++board)
        for (const RawTag& tag : scenario.input.board[board].tags)
            out << format("tag %d %" PRIu64 " %u %u %u\n", board, tag.coarse, tag.code, tag.channel, tag.basis);
    out << "end\n";
}

Scenario read_scenario(std::istream& in)
{
    Scenario scenario;
    std::string line;
    if (!std::getline(in, line) || line != "sheave-scenario 1")
        throw std::runtime_error("scenario: missing title line");

    bool ended = false;
    while (std::getline(in, line)) {
        std::istringstream fields(line);
        std::string kind;
        fields >> kind;
        if (kind.empty() || kind[0] == '#')
            continue;

        if (kind == "register") {
            uint32_t address = 0, value = 0;
            fields >> std::hex >> address >> value;
            scenario.registers.emplace_back(address, value);
        } else if (kind == "control") {
            fields >> std::hex >> scenario.control >> std::dec >> scenario.run_start_ns >> scenario.run_stop_ns;
        } else if (kind == "records") {
            fields >> scenario.input.time_records_first >> scenario.input.time_records_last;
        } else if (kind == "restart") {
            uint64_t restart = 0;
            fields >> restart;
            scenario.input.calibration_restarts.push_back(restart);
        } else if (kind == "clock") {
            int board = board_number(fields);
            BoardClock& clock = scenario.board[board].clock;
            fields >> clock.ppm >> clock.wander_ppm >> clock.wander_period_ns >> scenario.board[board].cable_ns;
        } else if (kind == "drift") {
            int board = board_number(fields);
            BoardClock::Drift drift;
            fields >> drift.start_ns >> drift.end_ns >> drift.ppm;
            scenario.board[board].clock.drifts.push_back(drift);
        } else if (kind == "accept") {
            int board = board_number(fields);
            CoarseInterval interval;
            fields >> interval.begin >> interval.end;
            scenario.input.board[board].accept.push_back(interval);
        } else if (kind == "frame") {
            int board = board_number(fields);
            Frame frame;
            int accepted = 0;
            fields >> frame.send_ns >> std::hex >> frame.bits >> std::dec >> accepted;
            scenario.board[board].frames.push_back(frame);
            scenario.board[board].accepted.push_back(static_cast<uint8_t>(accepted));
        } else if (kind == "tag") {
            int board = board_number(fields);
            RawTag tag;
            unsigned code = 0, channel = 0, basis = 0;
            fields >> tag.coarse >> code >> channel >> basis;
            tag.code = static_cast<uint8_t>(code);
            tag.channel = static_cast<uint8_t>(channel);
            tag.basis = static_cast<uint8_t>(basis);
            scenario.input.board[board].tags.push_back(tag);
        } else if (kind == "end") {
            ended = true;
            break;
        } else {
            throw std::runtime_error("scenario: unknown line '" + kind + "'");
        }
        if (fields.fail())
            throw std::runtime_error("scenario: bad fields in line '" + line + "'");
    }
    if (!ended)
        throw std::runtime_error("scenario: file ends without an end line");
    return scenario;
}

void write_prediction(std::ostream& out, const Prediction& prediction)
{
    const Counters& counters = prediction.counters;
    out << "sheave-prediction 1\n";
    for (int channel = 0; channel < channels; ++channel)
        out << format("channel %d tags %" PRIu64 " late %" PRIu64 " tables %" PRIu64 "\n", channel,
                      counters.channel_tags[channel], counters.channel_late[channel],
                      counters.channel_tables[channel]);
    out << format("merged %" PRIu64 "\n", counters.merged);
    out << format("nfold_overflows %" PRIu64 "\n", counters.nfold_overflows);
    out << format("stream_drops %" PRIu64 "\n", counters.stream_drops);
    out << format("pair_overruns %" PRIu64 "\n", counters.pair_overruns);
    out << format("pending_drops %" PRIu64 "\n", prediction.pending_drops);
    out << format("increments %" PRIu64 "\n", prediction.increments);
    out << format("deepest_walk %" PRIu64 "\n", prediction.deepest_walk);

    for (int histogram = 0; histogram < histograms; ++histogram)
        for (int bin = 0; bin < bins; ++bin)
            if (uint64_t count = prediction.bin(histogram, bin))
                out << format("hist %d %d %" PRIu64 "\n", histogram, bin, count);
    for (int label = 0; label < labels; ++label)
        if (prediction.label[label])
            out << format("label %d %" PRIu64 "\n", label, prediction.label[label]);
    for (uint64_t record : prediction.records)
        out << format("record %016" PRIx64 "\n", record);
    out << "end\n";
}

}  // namespace sheave
