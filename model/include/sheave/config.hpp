// Register configuration
#pragma once

#include <array>
#include <cstdint>

#include "sheave/types.hpp"

namespace sheave {

// Register addresses
namespace reg {
constexpr uint32_t control = 0x0002;
constexpr uint32_t latency = 0x0010;
constexpr uint32_t bin_shift = 0x0011;
constexpr uint32_t raw_mask = 0x0012;
constexpr uint32_t nfold_channels = 0x0013;
constexpr uint32_t nfold_enable = 0x0014;
constexpr uint32_t plausible = 0x0015;
constexpr uint32_t delay = 0x0020;
constexpr uint32_t key = 0x0040;
constexpr uint32_t window = 0x0080;
constexpr uint32_t label_enable = 0x00A0;
}  // namespace reg

constexpr uint32_t control_run = 1u << 0;
constexpr uint32_t control_stream_enable = 1u << 5;

struct Config {
    std::array<int32_t, channels> delay{};
    unsigned bin_shift = 0;
    std::array<uint16_t, histograms> key{};
    uint16_t raw_mask = 0;
    uint32_t nfold_channels = 0;
    uint8_t nfold_enable = 0;
    std::array<uint16_t, nfold_pairs> window{};
    std::array<uint32_t, labels / 32> label_enable{};
    uint16_t latency = 500;
    uint16_t plausible = 2500;
    bool run = false;
    bool stream_enable = false;

    // Apply a register write as the host sends it. Returns false for an address that holds
    // nothing the prediction uses. Pulses of CONTROL are ignored.
    bool write(uint32_t address, uint32_t value);

    bool label_enabled(unsigned label) const;
    int slot_channel(int slot) const { return (nfold_channels >> (4 * slot)) & 0xF; }
    bool slot_enabled(int slot) const { return (nfold_enable >> slot) & 1; }
};

// Compose a KEY register value
uint16_t make_key(int start, int stop, int start_basis, int stop_basis, bool enable = true);

// Pair number of N-fold slots i and j (order free), as in the WINDOW registers
int nfold_pair(int i, int j);

}  // namespace sheave
