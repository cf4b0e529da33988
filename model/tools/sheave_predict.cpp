// Prediction from a scenario file

#include <chrono>
#include <cstdio>
#include <exception>
#include <fstream>
#include <iostream>

#include "sheave/model.hpp"
#include "sheave/scenario.hpp"

int main(int argc, char** argv)
{
    if (argc < 2 || argc > 3) {
        std::fprintf(stderr, "usage: sheave_predict SCENARIO [PREDICTION]\n");
        return 2;
    }

    try {
        std::ifstream in(argv[1]);
        if (!in)
            throw std::runtime_error(std::string("cannot open ") + argv[1]);
        auto start = std::chrono::steady_clock::now();
        sheave::Scenario scenario = sheave::read_scenario(in);
        sheave::Prediction prediction = sheave::predict(scenario.config(), scenario.input);
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

        if (argc == 3) {
            std::ofstream out(argv[2]);
            sheave::write_prediction(out, prediction);
            if (!out)
                throw std::runtime_error(std::string("cannot write ") + argv[2]);
        } else {
            sheave::write_prediction(std::cout, prediction);
        }
        std::fprintf(stderr, "sheave_predict: %zu merged tags, %llu increments, %zu records in %.2f s\n",
                     prediction.merged.size(), static_cast<unsigned long long>(prediction.increments),
                     prediction.records.size(), seconds);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "sheave_predict: %s\n", error.what());
        return 1;
    }
    return 0;
}
