// Link frames and lanes
#pragma once

#include <cstdint>

namespace sheave {

constexpr int frame_bits = 48;
constexpr int frame_symbols = 12;
constexpr int lanes = 4;

// CRC-4 (x^4 + x + 1, zero start, MSB first) over the 44 covered bits 47:4
uint8_t crc4(uint64_t covered);

uint64_t tag_frame(unsigned channel, unsigned basis, uint32_t coarse, uint8_t code);
uint64_t idle_frame(bool locked, bool count_valid, uint32_t coarse);

struct DecodedFrame {
    bool crc_ok = false;
    bool tag = false;
    unsigned channel = 0;
    unsigned basis = 0;
    bool locked = false;
    bool count_valid = false;
    uint32_t coarse = 0;
    uint8_t code = 0;
};

DecodedFrame decode_frame(uint64_t frame);

// Symbol of unit interval 0..11, bit 3 is lane 0
unsigned frame_symbol(uint64_t frame, unsigned interval);

// Level of one lane in one unit interval
inline bool lane_level(uint64_t frame, unsigned interval, unsigned lane)
{
    return (frame_symbol(frame, interval) >> (3 - lane)) & 1;
}

}  // namespace sheave
