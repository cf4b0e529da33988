// Link frames and lanes

#include "sheave/frame.hpp"

namespace sheave {

uint8_t crc4(uint64_t covered)
{
    unsigned crc = 0;
    for (int bit = 43; bit >= 0; --bit) {
        unsigned feedback = ((crc >> 3) ^ (covered >> bit)) & 1;
        crc = ((crc << 1) & 0xF) ^ (feedback ? 0x3 : 0x0);
    }
    return static_cast<uint8_t>(crc);
}

static uint64_t seal(uint64_t covered)
{
    return covered << 4 | crc4(covered);
}

uint64_t tag_frame(unsigned channel, unsigned basis, uint32_t coarse, uint8_t code)
{
    uint64_t covered = uint64_t(1) << 43 | uint64_t(channel & 3) << 41 | uint64_t(basis & 1) << 40 |
                       uint64_t(coarse) << 8 | code;
    return seal(covered);
}

uint64_t idle_frame(bool locked, bool count_valid, uint32_t coarse)
{
    uint64_t covered = uint64_t(locked) << 42 | uint64_t(count_valid) << 41 | uint64_t(coarse) << 8;
    return seal(covered);
}

DecodedFrame decode_frame(uint64_t frame)
{
    DecodedFrame decoded;
    uint64_t covered = (frame >> 4) & ((uint64_t(1) << 44) - 1);
    decoded.crc_ok = crc4(covered) == (frame & 0xF);
    decoded.tag = (frame >> 47) & 1;
    decoded.channel = (frame >> 45) & 3;
    decoded.locked = (frame >> 46) & 1;
    decoded.count_valid = (frame >> 45) & 1;
    decoded.basis = (frame >> 44) & 1;
    decoded.coarse = static_cast<uint32_t>(frame >> 12);
    decoded.code = static_cast<uint8_t>(frame >> 4);
    return decoded;
}

unsigned frame_symbol(uint64_t frame, unsigned interval)
{
    return (frame >> (44 - 4 * interval)) & 0xF;
}

}  // namespace sheave
