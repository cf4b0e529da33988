// Full-rate prediction time

#include <chrono>

#include "check.hpp"
#include "inputs.hpp"
#include "sheave/generator.hpp"

using namespace sheave;

TEST(full_rate_10ms_in_seconds)
{
    // 16 channels at 8 MHz is 128 Mtag/s, 32 Mtag/s a board
    GeneratorConfig config;
    config.seed = 3;
    config.run_start_ns = 0;
    config.run_stop_ns = 10.04e6;
    config.end_ns = 10.05e6;
    config.quiet_margin_ns = 20000;
    for (int channel = 0; channel < channels; ++channel) {
        config.singles.push_back({channel, 8e6});
        config.code_map[channel] = CodeMap::random_dnl(40 + channel);
    }

    // 48 keys over 24 channel pairs at the widest span
    config.registers.emplace_back(reg::bin_shift, 12);
    for (int h = 0; h < histograms; ++h) {
        int pair = h / 2;
        int start = pair % channels;
        int stop = (start + 1 + pair / channels) % channels;
        config.registers.emplace_back(reg::key + h, h % 2 ? make_key(stop, start, 0, 1) : make_key(start, stop, 1, 0));
    }
    config.registers.emplace_back(reg::nfold_channels, 0x76543210);
    config.registers.emplace_back(reg::nfold_enable, 0xFF);
    for (int p = 0; p < nfold_pairs; ++p)
        config.registers.emplace_back(reg::window + p, 2048);
    config.registers.emplace_back(reg::raw_mask, 0x0003);
    config.registers.emplace_back(reg::label_enable, 0xFFFFFFF0);

    auto start = std::chrono::steady_clock::now();
    Scenario scenario = generate(config);
    double generated = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

    start = std::chrono::steady_clock::now();
    Prediction prediction = predict(scenario.config(), scenario.input);
    double predicted = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

    std::printf("    %llu merged tags, %llu increments, %zu records, deepest walk %llu\n",
                static_cast<unsigned long long>(prediction.counters.merged),
                static_cast<unsigned long long>(prediction.increments), prediction.records.size(),
                static_cast<unsigned long long>(prediction.deepest_walk));
    std::printf("    generated in %.2f s, predicted in %.2f s\n", generated, predicted);
    CHECK(prediction.counters.merged > 1250000);
    CHECK(prediction.counters.merged < 1310000);
    CHECK(prediction.deepest_walk < 512);
    for (int channel = 0; channel < channels; ++channel)
        CHECK(prediction.counters.channel_tables[channel] == 1);
    CHECK(predicted < 10.0);
}
