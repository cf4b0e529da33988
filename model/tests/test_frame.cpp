// Frame and CRC-4 tests

#include "check.hpp"
#include "sheave/frame.hpp"

using namespace sheave;

// Each expected CRC is x^j mod (x^4 + x + 1) summed over the set frame bits j,
// using x^15 = 1: x^0 = 0001, x^1 = 0010, x^2 = 0100, x^4 = 0011, x^12 = 1111.
TEST(crc4_by_hand)
{
    CHECK_EQUAL(crc4(0), 0);
    CHECK_EQUAL(tag_frame(0, 0, 0, 0), 0x800000000004ull);
    CHECK_EQUAL(tag_frame(0, 0, 1, 0), 0x80000000100Bull);
    CHECK_EQUAL(idle_frame(true, true, 0), 0x600000000003ull);
    CHECK_EQUAL(idle_frame(false, false, 0), 0x000000000000ull);

    // code bit 0 is frame bit 4, kind is frame bit 47
    CHECK_EQUAL(tag_frame(0, 0, 0, 1), 0x800000000017ull);
}

TEST(frame_fields_round_trip)
{
    uint64_t frame = tag_frame(2, 1, 0xDEADBEEF, 0xA5);
    DecodedFrame decoded = decode_frame(frame);
    CHECK(decoded.crc_ok);
    CHECK(decoded.tag);
    CHECK_EQUAL(decoded.channel, 2u);
    CHECK_EQUAL(decoded.basis, 1u);
    CHECK_EQUAL(decoded.coarse, 0xDEADBEEFu);
    CHECK_EQUAL(decoded.code, 0xA5);

    // every single-bit error is caught
    for (int bit = 0; bit < frame_bits; ++bit)
        CHECK(!decode_frame(frame ^ (uint64_t(1) << bit)).crc_ok);

    DecodedFrame idle = decode_frame(idle_frame(true, false, 1234));
    CHECK(idle.crc_ok && !idle.tag && idle.locked && !idle.count_valid);
    CHECK_EQUAL(idle.coarse, 1234u);
}

TEST(lane_mapping)
{
    // kind bit alone: symbol 0 is 1000, lane 0 high in the first unit interval
    uint64_t frame = 0x800000000004ull;
    CHECK_EQUAL(frame_symbol(frame, 0), 0x8u);
    CHECK(lane_level(frame, 0, 0));
    CHECK(!lane_level(frame, 0, 1) && !lane_level(frame, 0, 2) && !lane_level(frame, 0, 3));

    // CRC 0100 in the last unit interval puts lane 1 high
    CHECK_EQUAL(frame_symbol(frame, 11), 0x4u);
    CHECK(lane_level(frame, 11, 1));
    CHECK(!lane_level(frame, 11, 0));

    uint64_t pattern = 0x123456789ABCull;
    for (unsigned interval = 0; interval < frame_symbols; ++interval)
        CHECK_EQUAL(frame_symbol(pattern, interval), interval + 1);
}
