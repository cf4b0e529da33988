// Register configuration

#include "sheave/config.hpp"

namespace sheave {

bool Config::write(uint32_t address, uint32_t value)
{
    if (address == reg::control) {
        run = value & control_run;
        stream_enable = value & control_stream_enable;
        return true;
    }
    switch (address) {
    case reg::latency: latency = value & 0xFFFF; return true;
    case reg::bin_shift: bin_shift = value > bin_shift_max ? bin_shift_max : value; return true;
    case reg::raw_mask: raw_mask = value & 0xFFFF; return true;
    case reg::nfold_channels: nfold_channels = value; return true;
    case reg::nfold_enable: nfold_enable = value & 0xFF; return true;
    case reg::plausible: plausible = value & 0xFFFF; return true;
    default: break;
    }

    // sign-extend the 20-bit delay
    if (address >= reg::delay && address < reg::delay + channels) {
        int32_t raw = static_cast<int32_t>(value << (32 - delay_bits));
        delay[address - reg::delay] = raw >> (32 - delay_bits);
        return true;
    }
    if (address >= reg::key && address < reg::key + histograms) {
        key[address - reg::key] = value & 0x8FF3;
        return true;
    }
    if (address >= reg::window && address < reg::window + nfold_pairs) {
        window[address - reg::window] = value & 0xFFFF;
        return true;
    }
    if (address >= reg::label_enable && address < reg::label_enable + labels / 32) {
        label_enable[address - reg::label_enable] = value;
        return true;
    }
    return false;
}

bool Config::label_enabled(unsigned label) const
{
    return (label_enable[label / 32] >> (label % 32)) & 1;
}

uint16_t make_key(int start, int stop, int start_basis, int stop_basis, bool enable)
{
    return static_cast<uint16_t>((enable ? 0x8000 : 0) | (start & 0xF) << 8 | (stop & 0xF) << 4 |
                                 (start_basis & 1) << 1 | (stop_basis & 1));
}

int nfold_pair(int i, int j)
{
    if (i > j) {
        int swap = i;
        i = j;
        j = swap;
    }

    // rows (0,1..7), (1,2..7) ... hold 7, 6 ... pairs
    int before = i * (2 * nfold_slots - i - 1) / 2;
    return before + (j - i - 1);
}

}  // namespace sheave
