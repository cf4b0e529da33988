// Scenario generator

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <fstream>
#include <iostream>
#include <stdexcept>
#include <string>
#include <vector>

#include "sheave/generator.hpp"
#include "sheave/scenario.hpp"

namespace {

const char* usage =
    "usage: sheave_gen [options] -o FILE\n"
    "  --seed N                       random seed\n"
    "  --run-us START STOP            run interval after the epoch edge\n"
    "  --end-us END                   last frame\n"
    "  --margin-us M                  quiet margin around every transition\n"
    "  --singles CH MHZ               Poisson singles on one channel\n"
    "  --singles-all MHZ              Poisson singles on every channel\n"
    "  --pair A B MHZ DELAY_NS JITTER_NS\n"
    "  --hammer A B MHZ DELAY_NS      pairs without jitter\n"
    "  --ties A B MHZ                 equal-time pairs, sent highest channel first\n"
    "  --dnl SEED AMPLITUDE           random DNL on every channel\n"
    "  --narrow CH                    codes 0 to 219 only on one channel\n"
    "  --clock B PPM WANDER_PPM WANDER_PERIOD_US\n"
    "  --cable B NS\n"
    "  --dead-time-ns NS\n"
    "  --event B dropout|unlock|drift|power START_US DURATION_US [PPM]\n"
    "  --reg ADDRESS VALUE            configuration write\n"
    "  --control VALUE                CONTROL value written at the run start\n"
    "  --predict FILE                 also write the prediction\n";

class Arguments {
public:
    Arguments(int argc, char** argv) : argc_(argc), argv_(argv) {}
    bool done() const { return index_ >= argc_; }
    std::string word()
    {
        if (done())
            throw std::invalid_argument("missing argument");
        return argv_[index_++];
    }
    double number() { return std::stod(word()); }
    long integer() { return std::stol(word(), nullptr, 0); }

private:
    int argc_;
    char** argv_;
    int index_ = 1;
};

}  // namespace

int main(int argc, char** argv)
{
    sheave::GeneratorConfig config;
    std::string output;
    std::string prediction_file;

    try {
        Arguments arguments(argc, argv);
        while (!arguments.done()) {
            std::string option = arguments.word();
            if (option == "-o") {
                output = arguments.word();
            } else if (option == "--seed") {
                config.seed = static_cast<uint64_t>(arguments.integer());
            } else if (option == "--run-us") {
                config.run_start_ns = arguments.number() * 1e3;
                config.run_stop_ns = arguments.number() * 1e3;
            } else if (option == "--end-us") {
                config.end_ns = arguments.number() * 1e3;
            } else if (option == "--margin-us") {
                config.quiet_margin_ns = arguments.number() * 1e3;
            } else if (option == "--singles") {
                int channel = static_cast<int>(arguments.integer());
                config.singles.push_back({channel, arguments.number() * 1e6});
            } else if (option == "--singles-all") {
                double rate = arguments.number() * 1e6;
                for (int channel = 0; channel < sheave::channels; ++channel)
                    config.singles.push_back({channel, rate});
            } else if (option == "--pair" || option == "--hammer" || option == "--ties") {
                sheave::PairSource pair;
                pair.first = static_cast<int>(arguments.integer());
                pair.second = static_cast<int>(arguments.integer());
                pair.rate_hz = arguments.number() * 1e6;
                if (option != "--ties")
                    pair.delay_ns = arguments.number();
                if (option == "--pair")
                    pair.jitter_ns = arguments.number();
                if (option == "--ties")
                    config.reverse_ties = true;
                config.pairs.push_back(pair);
            } else if (option == "--dnl") {
                uint64_t seed = static_cast<uint64_t>(arguments.integer());
                double amplitude = arguments.number();
                for (int channel = 0; channel < sheave::channels; ++channel)
                    config.code_map[channel] = sheave::CodeMap::random_dnl(seed + channel, amplitude);
            } else if (option == "--narrow") {
                int channel = static_cast<int>(arguments.integer());
                config.code_map.at(channel) = sheave::CodeMap::random_dnl(config.seed + 1000 + channel, 0.5, 220);
            } else if (option == "--clock") {
                int board = static_cast<int>(arguments.integer());
                sheave::BoardClock& clock = config.clock.at(board);
                clock.ppm = arguments.number();
                clock.wander_ppm = arguments.number();
                clock.wander_period_ns = arguments.number() * 1e3;
            } else if (option == "--cable") {
                int board = static_cast<int>(arguments.integer());
                config.cable_ns.at(board) = arguments.number();
            } else if (option == "--dead-time-ns") {
                config.dead_time_ns = arguments.number();
            } else if (option == "--event") {
                sheave::BoardEvent event;
                event.board = static_cast<int>(arguments.integer());
                std::string kind = arguments.word();
                if (kind == "dropout")
                    event.kind = sheave::BoardEvent::dropout;
                else if (kind == "unlock")
                    event.kind = sheave::BoardEvent::unlock;
                else if (kind == "drift")
                    event.kind = sheave::BoardEvent::drift;
                else if (kind == "power")
                    event.kind = sheave::BoardEvent::power_cycle;
                else
                    throw std::invalid_argument("unknown event " + kind);
                event.start_ns = arguments.number() * 1e3;
                event.duration_ns = arguments.number() * 1e3;
                if (kind == "unlock" || kind == "drift")
                    event.ppm = arguments.number();
                config.events.push_back(event);
            } else if (option == "--reg") {
                uint32_t address = static_cast<uint32_t>(arguments.integer());
                uint32_t value = static_cast<uint32_t>(arguments.integer());
                config.registers.emplace_back(address, value);
            } else if (option == "--control") {
                config.control = static_cast<uint32_t>(arguments.integer());
            } else if (option == "--predict") {
                prediction_file = arguments.word();
            } else if (option == "-h" || option == "--help") {
                std::fputs(usage, stdout);
                return 0;
            } else {
                throw std::invalid_argument("unknown option " + option);
            }
        }
        if (output.empty())
            throw std::invalid_argument("no output file (-o)");

        std::fprintf(stderr, "sheave_gen: generating seed %llu, run %.1f to %.1f us\n",
                     static_cast<unsigned long long>(config.seed), config.run_start_ns / 1e3, config.run_stop_ns / 1e3);
        sheave::Scenario scenario = sheave::generate(config);
        for (int board = 0; board < sheave::boards; ++board)
            std::fprintf(stderr, "sheave_gen: board %d %zu frames, %zu accepted tags, longest queue %llu, wait %.0f ns\n",
                         board, scenario.board[board].frames.size(), scenario.input.board[board].tags.size(),
                         static_cast<unsigned long long>(scenario.board[board].longest_queue),
                         scenario.board[board].longest_wait_ns);

        std::ofstream out(output);
        sheave::write_scenario(out, scenario);
        out.close();
        if (!out)
            throw std::runtime_error("cannot write " + output);
        std::fprintf(stderr, "sheave_gen: wrote %s\n", output.c_str());

        if (!prediction_file.empty()) {
            sheave::Prediction prediction = sheave::predict(scenario.config(), scenario.input);
            std::ofstream predicted(prediction_file);
            sheave::write_prediction(predicted, prediction);
            predicted.close();
            if (!predicted)
                throw std::runtime_error("cannot write " + prediction_file);
            std::fprintf(stderr, "sheave_gen: wrote %s (%zu merged, %llu increments)\n", prediction_file.c_str(),
                         prediction.merged.size(), static_cast<unsigned long long>(prediction.increments));
        }
    } catch (const std::exception& error) {
        std::fprintf(stderr, "sheave_gen: %s\n%s", error.what(), usage);
        return 1;
    }
    return 0;
}
