// Test registry and checks
#pragma once

#include <cstdint>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

namespace check {

struct Abort {};

struct Test {
    const char* name;
    std::function<void()> body;
};

std::vector<Test>& registry();
void fail(const char* file, int line, const std::string& message);
int failures();

struct Register {
    Register(const char* name, std::function<void()> body) { registry().push_back({name, std::move(body)}); }
};

template <typename A, typename B>
void equal(const A& actual, const B& expected, const char* text, const char* file, int line)
{
    if (actual == static_cast<A>(expected))
        return;
    fail(file, line,
         std::string(text) + ": got " + std::to_string(static_cast<long long>(actual)) + ", expected " +
             std::to_string(static_cast<long long>(expected)));
}

}  // namespace check

#define TEST_JOIN(a, b) a##b
#define TEST_NAME(a, b) TEST_JOIN(a, b)
#define TEST(name)                                                              \
    static void name();                                                         \
    static check::Register TEST_NAME(register_, name)(#name, name);             \
    static void name()

#define CHECK(condition)                                                        \
    do {                                                                        \
        if (!(condition))                                                       \
            check::fail(__FILE__, __LINE__, "check failed: " #condition);       \
    } while (0)

#define CHECK_EQUAL(actual, expected) check::equal((actual), (expected), #actual, __FILE__, __LINE__)

#define REQUIRE(condition)                                                      \
    do {                                                                        \
        if (!(condition)) {                                                     \
            check::fail(__FILE__, __LINE__, "required: " #condition);          \
            throw check::Abort();                                               \
        }                                                                       \
    } while (0)
