// Model test runner

#include <chrono>
#include <cstring>
#include <exception>

#include "check.hpp"

namespace check {

static int failure_count = 0;
static int test_failures = 0;

std::vector<Test>& registry()
{
    static std::vector<Test> tests;
    return tests;
}

void fail(const char* file, int line, const std::string& message)
{
    ++failure_count;
    ++test_failures;
    if (test_failures <= 10)
        std::printf("    %s:%d: %s\n", file, line, message.c_str());
}

int failures()
{
    return failure_count;
}

}  // namespace check

int main(int argc, char** argv)
{
    const char* only = argc > 1 ? argv[1] : nullptr;
    int run = 0;
    int failed = 0;

    for (const check::Test& test : check::registry()) {
        if (only && !std::strstr(test.name, only))
            continue;
        std::printf("test %s\n", test.name);
        std::fflush(stdout);
        check::test_failures = 0;
        auto start = std::chrono::steady_clock::now();
        try {
            test.body();
        } catch (const check::Abort&) {
        } catch (const std::exception& error) {
            check::fail(__FILE__, __LINE__, std::string("exception: ") + error.what());
        }
        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        ++run;
        if (check::test_failures) {
            ++failed;
            std::printf("  FAIL %s (%d checks failed)\n", test.name, check::test_failures);
        } else {
            std::printf("  pass %s (%.2f s)\n", test.name, seconds);
        }
        std::fflush(stdout);
    }

    if (run == 0) {
        std::printf("model tests: no test matched\n");
        return 1;
    }
    std::printf("model tests: %d run, %d failed\n", run, failed);
    return failed ? 1 : 0;
}
