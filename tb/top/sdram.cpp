// SDR SDRAM model, 256 Mbit x32

#include "sdram.hpp"

#include <algorithm>

namespace tb {

namespace {

const char* command_names[] = {"NOP", "ACTIVE", "READ", "WRITE", "PRECHARGE", "AUTO REFRESH", "LOAD MODE", "BURST STOP"};

}  // namespace

Sdram::Sdram(Scheduler& scheduler, Pins& pins, const SdramTiming& timing)
    : scheduler_(scheduler), pins_(pins), timing_(timing), memory_(words)
{
    // power-up contents are random
    for (uint32_t& value : memory_)
        value = garbage();
}

uint32_t Sdram::garbage()
{
    random_state_ ^= random_state_ << 13;
    random_state_ ^= random_state_ >> 7;
    random_state_ ^= random_state_ << 17;
    return static_cast<uint32_t>(random_state_ >> 11);
}

void Sdram::error(const char* format, ...)
{
    char text[400];
    va_list arguments;
    va_start(arguments, format);
    std::vsnprintf(text, sizeof text, format, arguments);
    va_end(arguments);
    Log::get().error("sdram", "edge %llu: %s", static_cast<unsigned long long>(edge_), text);
}

void Sdram::expect_reinit()
{
    reinit_expected_ = true;
}

uint32_t Sdram::burst_address(uint32_t base, int beat) const
{
    if (burst_length_ >= columns)
        return (base & ~uint32_t(columns - 1)) | ((base + beat) & (columns - 1));
    uint32_t mask = static_cast<uint32_t>(burst_length_ - 1);
    uint32_t offset = interleaved_ ? ((base & mask) ^ static_cast<uint32_t>(beat)) : ((base + beat) & mask);
    return (base & ~mask) | offset;
}

void Sdram::settle_auto_precharge(Picoseconds now)
{
    for (Bank& bank : bank_)
        if (bank.active && bank.auto_precharge && now >= bank.auto_precharge_at) {
            bank.active = false;
            bank.auto_precharge = false;
            bank.precharged = bank.auto_precharge_at;
            bank.ever_precharged = true;
        }
}

// Clock, commands and write data leave the FPGA with the same delay, so the device sees at its delayed edge
// the pins as they were just before the edge at the FPGA.
void Sdram::clock_pin_rise(const Pins& before)
{
    scheduler_.at(scheduler_.now() + from_ns(timing_.fpga_out_ns), [this, before] { clock_rise(before); });
}

void Sdram::clock_rise(const Pins& before)
{
    Picoseconds now = scheduler_.now();
    ++edge_;
    if (clock_seen_) {
        if (now - last_edge_ < from_ns(timing_.clock_min_ns))
            error("clock period %.3f ns below %.1f ns", (now - last_edge_) / 1000.0, timing_.clock_min_ns);
    } else {
        clock_seen_ = true;
        power_up_ = now;
        if (before.sdram_cke || !before.sdram_cs_n || before.sdram_dq_enable)
            error("first clock edge with CKE %d, CS_N %d, DQ enables %08x instead of the reset values",
                  before.sdram_cke, before.sdram_cs_n, before.sdram_dq_enable);
    }
    last_edge_ = now;
    settle_auto_precharge(now);

    // a reset of the controller alone shows as CKE falling
    if (reinit_expected_ && initialized_ && !before.sdram_cke) {
        initialized_ = false;
        precharged_all_ = false;
        init_refreshes_ = 0;
        mode_set_ = false;
        power_up_ = now;
        for (uint32_t& value : memory_)
            value = garbage();
    }

    // both drivers on DQ at the sampling edge
    bool model_drives = pins_.sdram_chip_drives;
    if (valid_drive_ && before.sdram_dq_enable) {
        error("DQ driven by the controller (enables %08x) while the device drives read data", before.sdram_dq_enable);
    }

    // decode the command
    Command kind = nop;
    if (!before.sdram_cs_n) {
        unsigned code = (before.sdram_ras_n << 2) | (before.sdram_cas_n << 1) | before.sdram_we_n;
        static const Command table[8] = {mode_register, refresh, precharge, active, write, read, terminate, nop};
        kind = table[code];
    }
    if (!cke_before_) {
        if (kind != nop)
            error("%s while CKE was low", command_names[kind]);
    } else if (!before.sdram_cke && kind == refresh) {
        error("self refresh entered");
    } else if (kind != nop) {
        command(kind, before, now);
    }
    cke_before_ = before.sdram_cke;
    if (!initialized_ && !precharged_all_ && before.sdram_dq_enable)
        error("DQ driven before the initialization (enables %08x)", before.sdram_dq_enable);

    // write data of this edge
    while (!inputs_.empty() && inputs_.front().edge < edge_)
        inputs_.pop_front();
    if (!inputs_.empty() && inputs_.front().edge == edge_) {
        Input input = inputs_.front();
        inputs_.pop_front();
        uint32_t value = memory_[input.address];
        for (int byte = 0; byte < 4; ++byte) {
            if ((before.sdram_dqm >> byte) & 1)
                continue;
            uint32_t lanes = 0xFFu << (8 * byte);
            if ((before.sdram_dq_enable & lanes) != lanes)
                error("write data byte %d not driven (enables %08x)", byte, before.sdram_dq_enable);
            value = (value & ~lanes) | (before.sdram_dq_out & lanes);
        }
        memory_[input.address] = value;
        bank_[input.bank].last_write = now;
        bank_[input.bank].wrote = true;
        if (on_write)
            on_write(input.address, now);
    }

    // DQM masks read data two edges later
    read_masks_.push_back({edge_ + 2, before.sdram_dqm});
    while (read_masks_.size() > 4)
        read_masks_.pop_front();

    // banks open too long
    for (int number = 0; number < banks; ++number) {
        Bank& bank = bank_[number];
        if (bank.active && since(bank.activated, timing_.tras_max_ns, now)) {
            error("bank %d open longer than tRAS max", number);
            bank.activated = now;
        }
    }

    // refresh interval
    if (initialized_ && !reinit_expected_) {
        double elapsed = static_cast<double>(now - refresh_reference_) / 1000.0;
        double owed = elapsed / timing_.refresh_interval_ns - static_cast<double>(refreshes_since_reference_);
        if (owed > timing_.refresh_postpone) {
            error("refresh overdue, %.1f refreshes owed", owed);
            refresh_reference_ = now;
            refreshes_since_reference_ = 0;
        }
    }

    // read data: end this edge's word tOH after it and present the next word tAC after it, at the FPGA pins
    while (!outputs_.empty() && outputs_.front().edge <= edge_)
        outputs_.pop_front();
    bool next_word = false;
    uint64_t target = edge_ + 1;
    if (!outputs_.empty() && outputs_.front().edge == target) {
        uint8_t mask = 0;
        for (const auto& entry : read_masks_)
            if (entry.first == target)
                mask = entry.second;
        next_word = mask != 0xF;
        outputs_.front().masked = !next_word;
    }
    if (model_drives || next_word)
        scheduler_.at(now + from_ns(timing_.toh_ns + timing_.trace_ns), [this, next_word] {
            // data is undefined between the hold of one word and the access time of the next
            pins_.sdram_chip_drives = next_word;
            pins_.sdram_dq_chip = garbage();
            valid_drive_ = false;
        });
    if (next_word) {
        uint32_t address = outputs_.front().address;
        scheduler_.at(now + from_ns(timing_.tac_ns + timing_.trace_ns), [this, address] {
            pins_.sdram_chip_drives = true;
            pins_.sdram_dq_chip = memory_[address];
            valid_drive_ = true;
        });
    }
}

void Sdram::command(Command kind, const Pins& pins, Picoseconds now)
{
    ++command_count_[kind];
    int number = pins.sdram_ba & 3;
    Bank& bank = bank_[number];
    bool a10 = (pins.sdram_a >> 10) & 1;

    if (any_mode_ && edge_ < last_mode_edge_ + static_cast<uint64_t>(timing_.tmrd_cycles))
        error("%s within tMRD of LOAD MODE", command_names[kind]);
    if (any_refresh_ && !since(last_refresh_, timing_.trfc_ns, now))
        error("%s within tRFC of AUTO REFRESH", command_names[kind]);

    // a new initialization after a reset of the controller with CKE kept high
    if (kind == precharge && a10 && reinit_expected_ && initialized_) {
        initialized_ = false;
        precharged_all_ = false;
        init_refreshes_ = 0;
        mode_set_ = false;
        for (uint32_t& value : memory_)
            value = garbage();
    }

    if (!initialized_) {
        if (now < power_up_ + from_ns(timing_.power_up_ns))
            error("%s %.3f us after power-up, before the %.1f us wait", command_names[kind],
                  (now - power_up_) / 1e6, timing_.power_up_ns / 1000.0);
        if (kind == active || kind == read || kind == write)
            error("%s before the initialization (precharge all %d, refreshes %d, mode %d)", command_names[kind],
                  precharged_all_, init_refreshes_, mode_set_);
    }

    switch (kind) {
    case active: {
        if (bank.active)
            error("ACTIVE to bank %d, which is open", number);
        if (bank.ever_activated && !since(bank.activated, timing_.trc_ns, now))
            error("ACTIVE to bank %d within tRC", number);
        if (!since(bank.precharged, timing_.trp_ns, now))
            error("ACTIVE to bank %d %.1f ns after its precharge, tRP is %.0f ns", number,
                  (now - bank.precharged) / 1000.0, timing_.trp_ns);
        if (any_activate_ && !since(last_activate_, timing_.trrd_ns, now))
            error("ACTIVE within tRRD of another ACTIVE");
        bank.active = true;
        bank.row = pins.sdram_a & 0xFFF;
        bank.activated = now;
        bank.ever_activated = true;
        bank.wrote = false;
        last_activate_ = now;
        any_activate_ = true;
        break;
    }

    case read:
    case write: {
        if (!bank.active) {
            error("%s to bank %d, which is not open", command_names[kind], number);
            break;
        }
        if (bank.auto_precharge)
            error("%s to bank %d during its auto precharge", command_names[kind], number);
        if (!since(bank.activated, timing_.trcd_ns, now))
            error("%s to bank %d within tRCD", command_names[kind], number);
        if (cas_latency_ < 2 || cas_latency_ > 3) {
            error("%s with CAS latency %d", command_names[kind], cas_latency_);
            break;
        }
        uint32_t column = pins.sdram_a & (columns - 1);
        uint32_t row_base = (static_cast<uint32_t>(number) << 21) | (static_cast<uint32_t>(bank.row) << 9);

        // a new burst cuts the one before
        uint64_t cut = kind == read ? edge_ + cas_latency_ : edge_;
        while (!outputs_.empty() && outputs_.back().edge >= cut)
            outputs_.pop_back();
        inputs_.clear();

        int beats = kind == write && single_write_ ? 1 : burst_length_;
        Picoseconds period = 10 * ps_per_ns;
        for (int beat = 0; beat < beats; ++beat) {
            uint32_t address = row_base | burst_address(column, beat);
            if (kind == read)
                outputs_.push_back({edge_ + cas_latency_ + beat, address, number, false});
            else
                inputs_.push_back({edge_ + beat, address, number});
        }
        if (a10) {
            bank.auto_precharge = true;
            Picoseconds last_beat = now + period * static_cast<Picoseconds>(beats - 1);
            bank.auto_precharge_at = kind == read ? now + period * static_cast<Picoseconds>(beats)
                                                  : last_beat + from_ns(timing_.twr_ns);
        }
        break;
    }

    case precharge: {
        for (int other = 0; other < banks; ++other) {
            if (!a10 && other != number)
                continue;
            Bank& target = bank_[other];
            if (target.active) {
                if (!since(target.activated, timing_.tras_min_ns, now))
                    error("PRECHARGE of bank %d within tRAS", other);
                if (target.wrote && !since(target.last_write, timing_.twr_ns, now))
                    error("PRECHARGE of bank %d within tWR of its last write data", other);
                target.active = false;
                target.auto_precharge = false;
                target.precharged = now;
                target.ever_precharged = true;
            }
        }
        if (a10 && !initialized_)
            precharged_all_ = true;

        // cut bursts of the closed banks
        uint64_t read_cut = edge_ + static_cast<uint64_t>(cas_latency_);
        outputs_.erase(std::remove_if(outputs_.begin(), outputs_.end(),
                                      [&](const Output& output) {
                                          return output.edge >= read_cut && (a10 || output.bank == number);
                                      }),
                       outputs_.end());
        while (!inputs_.empty() && inputs_.back().edge >= edge_ && (a10 || inputs_.back().bank == number))
            inputs_.pop_back();
        break;
    }

    case refresh: {
        for (int other = 0; other < banks; ++other) {
            if (bank_[other].active)
                error("AUTO REFRESH with bank %d open", other);
            else if (!since(bank_[other].precharged, timing_.trp_ns, now))
                error("AUTO REFRESH %.1f ns after the precharge of bank %d, tRP is %.0f ns",
                      (now - bank_[other].precharged) / 1000.0, other, timing_.trp_ns);
        }
        last_refresh_ = now;
        any_refresh_ = true;
        ++refreshes_since_reference_;
        if (!initialized_ && precharged_all_)
            ++init_refreshes_;
        break;
    }

    case mode_register: {
        for (int other = 0; other < banks; ++other)
            if (bank_[other].active)
                error("LOAD MODE with bank %d open", other);
        unsigned value = pins.sdram_a;
        static const int lengths[8] = {1, 2, 4, 8, 0, 0, 0, columns};
        burst_length_ = lengths[value & 7];
        interleaved_ = (value >> 3) & 1;
        cas_latency_ = (value >> 4) & 7;
        single_write_ = (value >> 9) & 1;
        if (burst_length_ == 0)
            error("LOAD MODE with reserved burst length code %u", value & 7);
        if (interleaved_ && burst_length_ == columns)
            error("LOAD MODE with an interleaved full-page burst");
        if (cas_latency_ != 2 && cas_latency_ != 3)
            error("LOAD MODE with CAS latency %d", cas_latency_);
        if ((value >> 7) & 3)
            error("LOAD MODE with a reserved operating mode %u", (value >> 7) & 3);
        last_mode_edge_ = edge_;
        any_mode_ = true;
        if (!initialized_)
            mode_set_ = true;
        break;
    }

    case terminate: {
        while (!outputs_.empty() && outputs_.back().edge >= edge_ + cas_latency_)
            outputs_.pop_back();
        while (!inputs_.empty() && inputs_.back().edge >= edge_)
            inputs_.pop_back();
        break;
    }

    default: break;
    }

    // initialization done
    if (!initialized_ && precharged_all_ && init_refreshes_ >= 2 && mode_set_) {
        initialized_ = true;
        reinit_expected_ = false;
        refresh_reference_ = now;
        refreshes_since_reference_ = 0;
    }
}

}  // namespace tb
