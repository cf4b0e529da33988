// Unit testbench common code
#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <random>
#include <string>
#include <vector>

namespace unit {

constexpr int time_bits = 44;
constexpr uint64_t time_mask = (uint64_t(1) << time_bits) - 1;
constexpr uint64_t half_range = uint64_t(1) << (time_bits - 1);

// LSB of 4 ns / 4096 in one 150 MHz core cycle
constexpr uint64_t lsb_per_cycle = 6827;

inline uint64_t wrap(int64_t time) { return static_cast<uint64_t>(time) & time_mask; }

// Signed modular difference a - b of two 44-bit times
inline int64_t difference(uint64_t a, uint64_t b)
{
    uint64_t raw = (a - b) & time_mask;
    return raw >= half_range ? static_cast<int64_t>(raw) - static_cast<int64_t>(uint64_t(1) << time_bits)
                             : static_cast<int64_t>(raw);
}

// a is at or after b in modular order
inline bool at_or_after(uint64_t a, uint64_t b) { return difference(a, b) >= 0; }

// One merged tag offered to a unit
struct Offer {
    int64_t time;
    uint8_t channel;
    uint8_t basis;
    uint64_t earliest;  // first cycle the tag may be offered
};

class Random {
public:
    explicit Random(uint64_t seed) : engine_(seed) {}

    uint64_t below(uint64_t limit) { return limit ? engine_() % limit : 0; }
    int64_t between(int64_t low, int64_t high) { return low + static_cast<int64_t>(below(uint64_t(high - low + 1))); }
    bool chance(double probability) { return std::uniform_real_distribution<double>(0.0, 1.0)(engine_) < probability; }
    double exponential(double mean) { return std::exponential_distribution<double>(1.0 / mean)(engine_); }
    std::mt19937_64& engine() { return engine_; }

private:
    std::mt19937_64 engine_;
};

// Check results of one case, with a limit on printed mismatches
class Checker {
public:
    explicit Checker(std::string unit) : unit_(std::move(unit)) {}

    void begin(const std::string& name)
    {
        name_ = name;
        checks_ = 0;
        errors_ = 0;
        std::printf("%s: case %s\n", unit_.c_str(), name.c_str());
        std::fflush(stdout);
    }

    bool expect(bool condition, const char* format, ...) __attribute__((format(printf, 3, 4)))
    {
        ++checks_;
        if (condition)
            return true;
        ++errors_;
        if (errors_ <= print_limit) {
            std::va_list arguments;
            va_start(arguments, format);
            std::printf("%s: MISMATCH %s: ", unit_.c_str(), name_.c_str());
            std::vprintf(format, arguments);
            std::printf("\n");
            va_end(arguments);
        } else if (errors_ == print_limit + 1) {
            std::printf("%s: MISMATCH %s: further mismatches not printed\n", unit_.c_str(), name_.c_str());
        }
        return false;
    }

    void note(const char* format, ...) __attribute__((format(printf, 2, 3)))
    {
        std::va_list arguments;
        va_start(arguments, format);
        std::printf("%s:   ", unit_.c_str());
        std::vprintf(format, arguments);
        std::printf("\n");
        va_end(arguments);
        std::fflush(stdout);
    }

    // Close the case and count it
    void end()
    {
        if (errors_ == 0) {
            ++passed_;
            std::printf("%s: case %s passed, %llu checks\n", unit_.c_str(), name_.c_str(),
                        static_cast<unsigned long long>(checks_));
        } else {
            ++failed_;
            std::printf("%s: case %s FAILED, %llu of %llu checks\n", unit_.c_str(), name_.c_str(),
                        static_cast<unsigned long long>(errors_), static_cast<unsigned long long>(checks_));
        }
        std::fflush(stdout);
    }

    int finish() const
    {
        std::printf("%d passed, %d failed\n", passed_, failed_);
        return failed_ == 0 && passed_ > 0 ? 0 : 1;
    }

    uint64_t errors() const { return errors_; }

private:
    static constexpr uint64_t print_limit = 12;
    std::string unit_;
    std::string name_;
    uint64_t checks_ = 0;
    uint64_t errors_ = 0;
    int passed_ = 0;
    int failed_ = 0;
};

// Cases by name, run in order or picked on the command line
struct Case {
    const char* name;
    std::function<void()> run;
};

inline int run_cases(Checker& checker, const std::vector<Case>& cases, int argc, char** argv)
{
    for (const Case& entry : cases) {
        bool wanted = argc < 2;
        for (int i = 1; i < argc; ++i)
            wanted = wanted || std::string(argv[i]) == entry.name;
        if (wanted)
            entry.run();
    }
    return checker.finish();
}

}  // namespace unit
