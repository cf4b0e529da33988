// Testbench assembly, main loop and host

#include "bench.hpp"

#include <algorithm>
#include <cstring>
#include <limits>

#include "verilated.h"
#include "verilated_syms.h"

namespace tb {

uint64_t Probe::read() const
{
    switch (bytes) {
    case 1: return *data;
    case 2: return *reinterpret_cast<const uint16_t*>(data);
    case 4: return *reinterpret_cast<const uint32_t*>(data);
    default: return *reinterpret_cast<const uint64_t*>(data);
    }
}

bool find_probe(const std::string& path, const char* name, Probe& found)
{
    const VerilatedScopeNameMap* scopes = Verilated::threadContextp()->scopeNameMap();
    if (!scopes)
        return false;

    // Scope names start with the model's own name, so match on the part below sheave_top.
    std::string tail = ".sheave_top." + path;
    const VerilatedScope* where = nullptr;
    for (const auto& entry : *scopes) {
        size_t length = std::strlen(entry.first);
        if (length >= tail.size() && std::strcmp(entry.first + length - tail.size(), tail.c_str()) == 0)
            where = entry.second;
    }
    const VerilatedVar* variable = where ? where->varFind(name) : nullptr;
    if (!variable || variable->vltype() == VLVT_WDATA)
        return false;
    found.data = static_cast<const uint8_t*>(variable->datap());
    found.bytes = variable->vltype() == VLVT_UINT8 ? 1 : variable->vltype() == VLVT_UINT16 ? 2
                : variable->vltype() == VLVT_UINT32 ? 4 : 8;
    return true;
}

bool ResetMonitor::attach()
{
    const VerilatedScopeNameMap* scopes = Verilated::threadContextp()->scopeNameMap();
    if (!scopes || scopes->empty())
        return false;

    bool complete = true;
    auto probe = [&](const std::string& path, const char* name) {
        Probe found;
        if (!find_probe(path, name, found)) {
            Log::get().error("reset", "no probe %s.%s in the design", path.c_str(), name);
            complete = false;
        }
        return found;
    };

    // domains by their reset synchronizers
    auto add_domain = [&](const char* name, const std::string& path) {
        Domain domain;
        domain.name = name;
        domain.clock = probe(path, "clk");
        domain.reset = probe(path, "rst");
        domains_.push_back(domain);
        return static_cast<int>(domains_.size() - 1);
    };
    int core = add_domain("core", "core_reset");
    int bridge = add_domain("bridge", "bridge_reset");
    int sdram = add_domain("SDRAM", "sdram_reset");
    reference_.domain = add_domain("reference", "ref_reset");
    reference_.core = core;
    reference_.period = probe("reference", "period");
    reference_.ref_halves = probe("reference", "ref_halves");
    reference_.epoch_halves = probe("reference", "epoch_halves");
    reference_.accepted = probe("time_base", "gray_accepted");
    reference_.epoch = probe("time_base", "epoch");
    std::array<int, 4> links{};
    for (int board = 0; board < 4; ++board)
        links[board] = add_domain(("link " + std::to_string(board)).c_str(),
                                  "boards[" + std::to_string(board) + "].link.receiver.link_reset_sync");

    // every crossing with one side in a domain that can be reset alone
    auto add_crossing = [&](const std::string& name, const std::string& path, int write_domain, int read_domain) {
        Crossing crossing;
        crossing.name = name;
        crossing.write_domain = write_domain;
        crossing.read_domain = read_domain;
        crossing.write_rst = probe(path, "write_rst");
        crossing.write_valid = probe(path, "write_valid");
        crossing.write_ready = probe(path, "write_ready");
        crossing.write_active = probe(path, "write_active");
        crossing.write_data = probe(path, "write_data");
        crossing.write_pointer = probe(path, "write_pointer");
        crossing.read_rst = probe(path, "read_rst");
        crossing.read_valid = probe(path, "read_valid");
        crossing.read_ready = probe(path, "read_ready");
        crossing.read_data = probe(path, "read_data");
        crossing.read_pointer = probe(path, "read_pointer");
        crossings_.push_back(crossing);
    };
    add_crossing("record crossing", "record_crossing", core, sdram);
    add_crossing("upper request crossing", "upper_request_crossing", core, sdram);
    add_crossing("upper response crossing", "upper_response_crossing", sdram, core);
    add_crossing("stream crossing", "stream_crossing", sdram, bridge);
    add_crossing("request crossing", "request_crossing", bridge, core);
    add_crossing("response crossing", "response_crossing", core, bridge);
    for (int board = 0; board < 4; ++board)
        add_crossing("frame FIFO " + std::to_string(board), "boards[" + std::to_string(board) + "].link.frame_fifo",
                     links[board], core);

    if (!complete) {
        domains_.clear();
        crossings_.clear();
        return false;
    }
    for (Domain& domain : domains_) {
        domain.clock_before = domain.clock.read() & 1;
        domain.reset_before = domain.reset.read() & 1;
    }
    for (Crossing& crossing : crossings_)
        crossing.before = read_ports(crossing);
    Log::get().note("reset monitor: %zu crossings and the reference count probed in %zu domains", crossings_.size(),
                    domains_.size());
    return true;
}

void ResetMonitor::request(const std::string& name)
{
    for (Domain& domain : domains_) {
        if (domain.name != name)
            continue;
        domain.requested = true;
        domain.asserted = false;
        domain.released = false;
        domain.first_cycle_checks = 0;
        domain.passed = 0;
    }
    if (name == "reference") {
        reference_.epoch_seen = false;
        reference_.following = false;
        reference_.passed = false;
    }
}

// Bits 3:0 reset a link, bit 4 the SDRAM domain, bit 5 the reference domain and bit 6 the core domain, which
// restarts every link receiver as well.
void ResetMonitor::domain_reset_written(uint32_t bits)
{
    if (domains_.empty()) {
        if (bits & 0x7F)
            Log::get().error("reset", "DOMAIN_RESET %02x written, but the design has no reset probes, so the first "
                             "cycle after the reset cannot be checked", bits);
        return;
    }
    for (int board = 0; board < 4; ++board)
        if ((bits >> board & 1) || (bits & 0x40))
            request("link " + std::to_string(board));
    if (bits & 0x10)
        request("SDRAM");
    if (bits & 0x20)
        request("reference");
    if (bits & 0x40)
        request("core");
}

void ResetMonitor::expect(const std::string& domain)
{
    if (domains_.empty()) {
        Log::get().error("reset", "a %s reset is due, but the design has no reset probes, so the first cycle after "
                         "it cannot be checked", domain.c_str());
        return;
    }
    request(domain);
}

ResetMonitor::Ports ResetMonitor::read_ports(const Crossing& crossing) const
{
    Ports ports;
    ports.write_rst = crossing.write_rst.read() & 1;
    ports.write_valid = crossing.write_valid.read() & 1;
    ports.write_ready = crossing.write_ready.read() & 1;
    ports.write_active = crossing.write_active.read() & 1;
    ports.write_data = crossing.write_data.read();
    ports.write_pointer = static_cast<uint32_t>(crossing.write_pointer.read());
    ports.read_rst = crossing.read_rst.read() & 1;
    ports.read_valid = crossing.read_valid.read() & 1;
    ports.read_ready = crossing.read_ready.read() & 1;
    ports.read_data = crossing.read_data.read();
    ports.read_pointer = static_cast<uint32_t>(crossing.read_pointer.read());
    return ports;
}

// The values kept from the previous time step are those that each rising edge samples. Every probe changes
// only at a rising edge of a monitored clock, because even the asynchronous resets are asserted from core
// flops, so steps without such an edge are skipped.
void ResetMonitor::sample()
{
    bool edge = false;
    for (Domain& domain : domains_) {
        uint8_t clock = *domain.clock.data & 1;
        domain.rose = clock && !domain.clock_before;
        domain.clock_before = clock;
        edge = edge || domain.rose;
    }
    if (!edge)
        return;

    // follow each domain's reset and find the first cycle after its release
    for (size_t index = 0; index < domains_.size(); ++index) {
        Domain& domain = domains_[index];
        if (!domain.rose)
            continue;
        ++domain.cycle;
        bool reset_now = domain.reset.read() & 1;
        if (domain.reset_before) {
            if (domain.requested)
                domain.asserted = true;
            if (!reset_now && domain.requested && !domain.released) {
                domain.released = true;
                domain.release_cycle = domain.cycle;
                Log::get().note("%s reset released at %s cycle %llu", domain.name.c_str(), domain.name.c_str(),
                                static_cast<unsigned long long>(domain.cycle));
                // the reference probes are registers, so their values now are those of the first cycle
                if (static_cast<int>(index) == reference_.domain)
                    first_reference_cycle();
            }
        } else if (domain.released && domain.first_cycle_checks == 0 && domain.cycle == domain.release_cycle + 1) {
            first_cycle(static_cast<int>(index));
        }
    }
    if (domains_[reference_.core].rose)
        follow_reference();

    for (Crossing& crossing : crossings_) {
        Ports now = read_ports(crossing);
        if (domains_[crossing.write_domain].rose)
            check_write_edge(crossing, now);
        if (domains_[crossing.read_domain].rose)
            check_read_edge(crossing, now);
        crossing.before = now;
    }
    for (Domain& domain : domains_)
        domain.reset_before = domain.reset.read() & 1;
}

void ResetMonitor::first_cycle(int index)
{
    Domain& domain = domains_[index];
    ++domain.first_cycle_checks;
    int presented = 0;
    for (Crossing& crossing : crossings_) {
        if (crossing.write_domain != index && crossing.read_domain != index)
            continue;
        const Ports& ports = crossing.before;
        const char* write_side = domains_[crossing.write_domain].name.c_str();
        const char* read_side = domains_[crossing.read_domain].name.c_str();

        // neither port may take a transfer before the handshake, which cannot be done one cycle after the release
        if (ports.write_ready)
            Log::get().error("reset", "%s: write side ready in the first cycle after the %s reset", crossing.name.c_str(),
                             domain.name.c_str());
        if (ports.read_valid)
            Log::get().error("reset", "%s: read side shows data in the first cycle after the %s reset",
                             crossing.name.c_str(), domain.name.c_str());
        if (!ports.write_valid && !ports.read_ready) {
            Log::get().note("first cycle after the %s reset: %s has no access presented", domain.name.c_str(),
                            crossing.name.c_str());
            continue;
        }

        // a core reset restarts the links, so a frame FIFO is followed from the first cycle of its link instead
        int other = crossing.write_domain == index ? crossing.read_domain : crossing.write_domain;
        if (domains_[other].requested && !domains_[other].released) {
            Log::get().note("first cycle after the %s reset: %s not followed, its %s side is reset next",
                            domain.name.c_str(), crossing.name.c_str(), domains_[other].name.c_str());
            continue;
        }

        ++presented;
        Follow& follow = crossing.follow;
        follow = Follow();
        follow.active = true;
        follow.domain = index;
        follow.write_presented = ports.write_valid;
        follow.presented = ports.write_data;
        std::string text;
        if (ports.write_valid)
            text += std::string("write presented by the ") + write_side + " side and " +
                    (ports.write_ready ? "accepted" : "refused by the handshake");
        if (ports.read_ready)
            text += std::string(text.empty() ? "" : ", ") + "read presented by the " + read_side + " side and " +
                    (ports.read_valid ? "given data" : "given no data");
        Log::get().note("first cycle after the %s reset (%s cycle %llu): %s %s", domain.name.c_str(),
                        domain.name.c_str(), static_cast<unsigned long long>(domain.cycle), crossing.name.c_str(),
                        text.c_str());
    }
    if (presented == 0)
        Log::get().error("reset", "no access presented at any crossing in the first cycle after the %s reset",
                         domain.name.c_str());
}

namespace {

constexpr uint64_t reference_lead_start = (uint64_t(1) << 36) - 2048;

uint64_t gray(uint64_t value)
{
    return value ^ (value >> 1);
}

}  // namespace

void ResetMonitor::first_reference_cycle()
{
    Domain& domain = domains_[reference_.domain];
    ++domain.first_cycle_checks;
    uint64_t period = reference_.period.read() & ((uint64_t(1) << 36) - 1);
    uint64_t accepted = reference_.accepted.read() & 0xFFFFFFFFu;
    unsigned halves = static_cast<unsigned>((reference_.ref_halves.read() & 3) << 2 |
                                            (reference_.epoch_halves.read() & 3));
    Log::get().note("first cycle after the reference reset (reference cycle %llu): count %09llx presented, the time "
                    "base holds Gray %08llx, epoch pulse %s", static_cast<unsigned long long>(domain.cycle),
                    static_cast<unsigned long long>(period), static_cast<unsigned long long>(accepted),
                    reference_.epoch_seen ? "seen" : "not seen");
    bool good = true;
    if (period != reference_lead_start) {
        Log::get().error("reset", "reference count %09llx in the first cycle after the reset, not the lead-in start "
                         "%09llx", static_cast<unsigned long long>(period),
                         static_cast<unsigned long long>(reference_lead_start));
        good = false;
    }
    if (halves != 0) {
        Log::get().error("reset", "reference or epoch pair driven in the first cycle after the reset (halves %x)",
                         halves);
        good = false;
    }
    if (accepted != gray(reference_lead_start & 0xFFFFFFFFu)) {
        Log::get().error("reset", "the time base holds Gray %08llx in the first cycle after the reference reset, not "
                         "the restarted count", static_cast<unsigned long long>(accepted));
        good = false;
    }
    if (!reference_.epoch_seen) {
        Log::get().error("reset", "no epoch pulse in the core between the reference reset request and its end");
        good = false;
    }
    if (!good)
        return;
    reference_.following = true;
    reference_.follow_cycles = 0;
    reference_.expected_gray = gray((reference_lead_start + 1) & 0xFFFFFFFFu);
}

// At every core edge: note the epoch pulse of a reference reset, then follow the count to its next value.
void ResetMonitor::follow_reference()
{
    const Domain& domain = domains_[reference_.domain];
    bool epoch = reference_.epoch.read() & 1;
    if (domain.requested && !domain.released && epoch)
        reference_.epoch_seen = true;
    if (!reference_.following)
        return;
    ++reference_.follow_cycles;
    uint64_t accepted = reference_.accepted.read() & 0xFFFFFFFFu;
    if (epoch) {
        Log::get().error("reset", "a second epoch pulse after the reference reset");
        reference_.following = false;
        return;
    }
    if (accepted == reference_.expected_gray) {
        Log::get().note("first cycle after the reference reset: the time base took the next count %08llx after %llu "
                        "core cycles", static_cast<unsigned long long>(accepted),
                        static_cast<unsigned long long>(reference_.follow_cycles));
        reference_.following = false;
        reference_.passed = true;
        ++domains_[reference_.domain].passed;
        return;
    }
    if (accepted != gray(reference_lead_start & 0xFFFFFFFFu) || reference_.follow_cycles > 100) {
        Log::get().error("reset", "the time base went to Gray %08llx after the reference reset, not the next count "
                         "%08llx", static_cast<unsigned long long>(accepted),
                         static_cast<unsigned long long>(reference_.expected_gray));
        reference_.following = false;
    }
}

void ResetMonitor::end_follow(Crossing& crossing, bool completed, const char* why)
{
    Follow& follow = crossing.follow;
    follow.active = false;
    if (completed || follow.reads > 0)
        return;
    const Domain& domain = domains_[follow.domain];
    if (follow.write_presented)
        Log::get().error("reset", "first cycle after the %s reset: the write presented to the %s was not read out (%s)",
                         domain.name.c_str(), crossing.name.c_str(), why);
    else
        Log::get().note("first cycle after the %s reset: no entry passed the %s (%s)", domain.name.c_str(),
                        crossing.name.c_str(), why);
}

void ResetMonitor::check_write_edge(Crossing& crossing, const Ports& now)
{
    const Ports& before = crossing.before;
    bool accept = before.write_valid && before.write_ready;
    if (before.write_rst && accept)
        Log::get().error("reset", "%s: write accepted while the write side is in reset", crossing.name.c_str());
    else if (before.write_rst && now.write_pointer != before.write_pointer && now.write_pointer != 0)
        Log::get().error("reset", "%s: write pointer moved to %u while the write side is in reset",
                         crossing.name.c_str(), now.write_pointer);

    Follow& follow = crossing.follow;
    if (!follow.active)
        return;
    if (before.write_rst) {
        end_follow(crossing, false, "write side reset again");
        return;
    }
    const Domain& domain = domains_[follow.domain];
    if (accept && follow.writes < 2) {
        if (follow.writes == 0) {
            follow.write_cycle = domains_[crossing.write_domain].cycle;
            if (before.write_pointer != 0)
                Log::get().error("reset", "%s: first write after the %s reset went to entry %u, not 0",
                                 crossing.name.c_str(), domain.name.c_str(), before.write_pointer);
            if (follow.write_presented && before.write_data != follow.presented)
                Log::get().error("reset", "%s: the write presented in the first cycle after the %s reset (%016llx) "
                                 "was not the first one accepted (%016llx)", crossing.name.c_str(),
                                 domain.name.c_str(), static_cast<unsigned long long>(follow.presented),
                                 static_cast<unsigned long long>(before.write_data));
        }
        follow.written[follow.writes++] = before.write_data;
    } else if (follow.writes == 0 && follow.write_presented && before.write_valid && before.write_active) {
        Log::get().error("reset", "%s: the write presented in the first cycle after the %s reset was refused after "
                         "the handshake had completed", crossing.name.c_str(), domain.name.c_str());
        follow.write_presented = false;
    } else if (follow.writes == 0 && follow.write_presented && before.write_valid) {
        ++follow.refused;
    } else if (follow.writes == 0 && follow.write_presented && !before.write_valid) {
        Log::get().error("reset", "%s: the write presented in the first cycle after the %s reset was withdrawn "
                         "before it was accepted", crossing.name.c_str(), domain.name.c_str());
        follow.write_presented = false;
    }
}

void ResetMonitor::check_read_edge(Crossing& crossing, const Ports& now)
{
    const Ports& before = crossing.before;
    bool accept = before.read_valid && before.read_ready;
    if (before.read_rst && accept)
        Log::get().error("reset", "%s: read accepted while the read side is in reset", crossing.name.c_str());
    else if (before.read_rst && now.read_pointer != before.read_pointer && now.read_pointer != 0)
        Log::get().error("reset", "%s: read pointer moved to %u while the read side is in reset",
                         crossing.name.c_str(), now.read_pointer);

    Follow& follow = crossing.follow;
    if (!follow.active)
        return;
    if (before.read_rst) {
        end_follow(crossing, false, "read side reset again");
        return;
    }
    if (!accept)
        return;

    // the first two entries out must be the first two in, each once
    Domain& domain = domains_[follow.domain];
    ++follow.reads;
    int entry = follow.reads - 1;
    if (before.read_pointer != static_cast<uint32_t>(entry) || follow.writes <= entry ||
        before.read_data != follow.written[entry]) {
        Log::get().error("reset", "%s: read %d after the %s reset took entry %u (%016llx), but %d were written and "
                         "entry %d was %016llx", crossing.name.c_str(), follow.reads, domain.name.c_str(),
                         before.read_pointer, static_cast<unsigned long long>(before.read_data), follow.writes, entry,
                         static_cast<unsigned long long>(follow.written[entry]));
        end_follow(crossing, true, "");
        return;
    }
    if (follow.reads == 1) {
        ++domain.passed;
        const char* write_side = domains_[crossing.write_domain].name.c_str();
        const char* read_side = domains_[crossing.read_domain].name.c_str();
        char access[120];
        if (follow.write_presented)
            std::snprintf(access, sizeof access, "write presented, refused by the handshake for %llu %s cycles, then",
                          static_cast<unsigned long long>(follow.refused), write_side);
        else
            std::snprintf(access, sizeof access, "read presented, and the first entry");
        Log::get().note("first cycle after the %s reset: %s %s accepted into entry 0 at %s cycle %llu and read once "
                        "at %s cycle %llu (%016llx)", domain.name.c_str(), crossing.name.c_str(), access, write_side,
                        static_cast<unsigned long long>(follow.write_cycle), read_side,
                        static_cast<unsigned long long>(domains_[crossing.read_domain].cycle),
                        static_cast<unsigned long long>(follow.written[0]));
    } else {
        end_follow(crossing, true, "");
    }
}

void ResetMonitor::finish()
{
    for (Crossing& crossing : crossings_)
        if (crossing.follow.active)
            end_follow(crossing, false, "the run ended");
    int checked = 0;
    for (const Domain& domain : domains_) {
        if (!domain.requested)
            continue;
        if (!domain.asserted)
            Log::get().error("reset", "a reset of the %s domain was due, but its reset never asserted",
                             domain.name.c_str());
        else if (!domain.released)
            Log::get().error("reset", "the %s reset was never released", domain.name.c_str());
        else if (domain.first_cycle_checks == 0)
            Log::get().error("reset", "the %s clock stopped after the reset was released, so the first cycle after "
                             "it could not be checked", domain.name.c_str());
        else if (domain.passed == 0)
            Log::get().error("reset", "no access presented in the first cycle after the %s reset passed through its "
                             "crossing", domain.name.c_str());
        else
            ++checked;
    }
    Log::get().note("reset monitor: %d domain resets checked in their first cycle", checked);
}

bool CoreAssertions::attach(double head_wait_limit_us)
{
    bool complete = true;
    auto probe = [&](const std::string& path, const char* name) {
        Probe found;
        if (!find_probe(path, name, found)) {
            Log::get().error("assertion", "no probe %s.%s in the design", path.c_str(), name);
            complete = false;
        }
        return found;
    };
    clock_ = probe("core_reset", "clk");
    reset_ = probe("core_reset", "rst");
    late_ = probe("time_order", "late_pulse");
    for (int channel = 0; channel < 16; ++channel) {
        std::string path = "boards[" + std::to_string(channel / 4) + "].link.gen_channel[" +
                           std::to_string(channel % 4) + "].calibrator";
        channels_[channel].occupancy = probe(path, "occupancy");
        channels_[channel].head_valid = probe(path, "head_valid");
        channels_[channel].head_ready = probe(path, "head_ready");
    }
    if (!complete)
        return false;
    limit_ = from_ns(head_wait_limit_us * 1000);
    clock_before_ = clock_.read() & 1;
    Log::get().note("assertions: channel FIFO heads wait less than %.3f us, at most one late pulse a core cycle",
                    head_wait_limit_us);
    return true;
}

// The probes change only at rising edges of the core clock, so the values kept from the previous edge are
// those that this edge samples.
void CoreAssertions::sample(Picoseconds now)
{
    uint8_t clock = clock_.read() & 1;
    bool rose = clock && !clock_before_;
    clock_before_ = clock;
    if (!rose)
        return;

    // check the values sampled by this edge
    if (!reset_before_) {
        ++cycles_;
        uint64_t pulses = static_cast<uint64_t>(__builtin_popcountll(late_before_));
        late_pulses_ += pulses;
        if (pulses > 1) {
            ++crowded_cycles_;
            Log::get().error("assertion", "late pulses of channels %04llx in one core cycle, the LATE counters take "
                             "one a cycle", static_cast<unsigned long long>(late_before_));
        }
    }
    for (int index = 0; index < 16; ++index) {
        Channel& channel = channels_[index];
        bool popped = channel.valid_before && channel.ready_before;
        if (reset_before_ || channel.occupancy_before == 0 || popped) {
            channel.since = now;
        } else {
            Picoseconds wait = now - channel.since;
            channel.longest = std::max(channel.longest, wait);
            if (wait > limit_ && !channel.failed) {
                channel.failed = true;
                Log::get().error("assertion", "channel %d: its FIFO has held tags without a pop for %.3f us, longer "
                                 "than the %.3f us for which the upper time bits of its head can be rebuilt",
                                 index, to_us(wait), to_us(limit_));
            }
        }
    }

    // keep the values that the next edge samples
    reset_before_ = reset_.read() & 1;
    late_before_ = late_.read();
    for (Channel& channel : channels_) {
        channel.occupancy_before = channel.occupancy.read();
        channel.valid_before = channel.head_valid.read() & 1;
        channel.ready_before = channel.head_ready.read() & 1;
    }
}

void CoreAssertions::finish()
{
    int longest = 0;
    for (int index = 1; index < 16; ++index)
        if (channels_[index].longest > channels_[longest].longest)
            longest = index;
    Log::get().note("assertions: %llu core cycles, %llu late pulses, %llu cycles with more than one; longest wait of "
                    "a channel FIFO without a pop %.3f us on channel %d (limit %.3f us)",
                    static_cast<unsigned long long>(cycles_), static_cast<unsigned long long>(late_pulses_),
                    static_cast<unsigned long long>(crowded_cycles_), to_us(channels_[longest].longest), longest,
                    to_us(limit_));
}

Host::Host(Bench& bench) : bench_(bench) {}

Host::~Host()
{
    abort();
}

void Host::start(std::function<void(Host&)> script)
{
    thread_ = std::thread([this, script] {
        {
            std::unique_lock<std::mutex> lock(mutex_);
            turn_.wait(lock, [this] { return host_turn_; });
        }
        try {
            if (!aborting_)
                script(*this);
        } catch (const HostAbort&) {
        } catch (const std::exception& error) {
            failed_ = true;
            failure_ = error.what();
        }
        std::unique_lock<std::mutex> lock(mutex_);
        finished_ = true;
        host_turn_ = false;
        turn_.notify_all();
    });
    bench_.scheduler().at(bench_.scheduler().now(), [this] { resume(); });
}

void Host::abort()
{
    if (!thread_.joinable())
        return;
    if (!finished_) {
        aborting_ = true;
        resume();
    }
    thread_.join();
}

// Hand the turn to the host thread and wait until it yields or ends.
void Host::resume()
{
    if (finished_)
        return;
    std::unique_lock<std::mutex> lock(mutex_);
    host_turn_ = true;
    turn_.notify_all();
    turn_.wait(lock, [this] { return !host_turn_; });
}

void Host::yield()
{
    std::unique_lock<std::mutex> lock(mutex_);
    host_turn_ = false;
    turn_.notify_all();
    turn_.wait(lock, [this] { return host_turn_; });
    if (aborting_)
        throw HostAbort();
}

void Host::wake_at(Picoseconds time)
{
    uint64_t wake = ++wake_;
    bench_.scheduler().at(time, [this, wake] {
        if (wake == wake_)
            resume();
    });
}

Picoseconds Host::now() const
{
    return bench_.scheduler().now();
}

void Host::wait_until(Picoseconds time)
{
    if (time <= now())
        return;
    wake_at(time);
    yield();
}

void Host::wait_ns(double ns)
{
    wait_until(now() + from_ns(ns));
}

void Host::fail(const char* format, ...)
{
    char text[400];
    va_list arguments;
    va_start(arguments, format);
    std::vsnprintf(text, sizeof text, format, arguments);
    va_end(arguments);
    throw HostFailure(text);
}

Response Host::request(const std::vector<uint32_t>& packet, const PacketReader::Expected& expected,
                       double timeout_us)
{
    if (posted_ > 0)
        fail("request sent with %zu posted requests not yet collected", posted_);
    bench_.chip().reader().expect(expected);
    bench_.chip().send(packet);
    have_response_ = false;
    waiting_response_ = true;
    Picoseconds deadline = now() + from_ns(timeout_us * 1000);
    wake_at(deadline);
    yield();
    waiting_response_ = false;
    if (!have_response_) {
        const Pins& pins = bench_.pins();
        fail("no response to operation %u tag %u within %.0f us (chip holds %zu words for the device; RXF_N %d "
             "TXE_N %d OE_N %d RD_N %d WR_N %d; %llu words to the device, %llu to the host; %u words still due of the "
             "packet with header %08x)",
             expected.operation, expected.tag, timeout_us, bench_.chip().receive_pending(), pins.fifo_rxf_n,
             pins.fifo_txe_n, pins.fifo_oe_n, pins.fifo_rd_n, pins.fifo_wr_n,
             static_cast<unsigned long long>(bench_.chip().words_to_device()),
             static_cast<unsigned long long>(bench_.chip().words_to_host()), bench_.chip().reader().remaining(),
             bench_.chip().reader().last_header());
    }
    ++responses_;
    return response_;
}

// Tell the reset monitor of the DOMAIN_RESET word in a WRITE, wherever it lies in the packet
void Host::announce_resets(uint32_t address, const std::vector<uint32_t>& values)
{
    if (address <= 0x0004 && 0x0004 - address < values.size())
        bench_.resets().domain_reset_written(values[0x0004 - address]);
}

uint32_t Host::write(uint32_t address, const std::vector<uint32_t>& values)
{
    announce_resets(address, values);
    uint32_t tag = next_tag_;
    next_tag_ = next_tag_ % 15 + 1;
    Response response = request(write_packet(tag, address, values), {op_write, tag, uint32_t(values.size())});
    return response.status;
}

void Host::write_ok(uint32_t address, const std::vector<uint32_t>& values)
{
    uint32_t status = write(address, values);
    if (status != 0)
        fail("WRITE of %zu words at 0x%04x returned status %u", values.size(), address, status);
}

std::vector<uint32_t> Host::read(uint32_t address, uint32_t count, uint32_t* status)
{
    uint32_t tag = next_tag_;
    next_tag_ = next_tag_ % 15 + 1;
    Response response = request(read_packet(tag, address, count), {op_read, tag, count});
    if (status)
        *status = response.status;
    else if (response.status != 0)
        fail("READ of %u words at 0x%04x returned status %u", count, address, response.status);
    if (response.status == 0)
        response.body.resize(count, 0);
    return response.body;
}

void Host::post_write(uint32_t address, const std::vector<uint32_t>& values)
{
    announce_resets(address, values);
    uint32_t tag = next_tag_;
    next_tag_ = next_tag_ % 15 + 1;
    bench_.chip().reader().expect({op_write, tag, uint32_t(values.size())});
    bench_.chip().send(write_packet(tag, address, values));
    ++posted_;
}

void Host::post_read(uint32_t address)
{
    uint32_t tag = next_tag_;
    next_tag_ = next_tag_ % 15 + 1;
    bench_.chip().reader().expect({op_read, tag, 1});
    bench_.chip().send(read_packet(tag, address, 1));
    ++posted_;
}

void Host::post_hist_read(uint32_t histogram, uint32_t first, uint32_t bins)
{
    uint32_t tag = next_tag_;
    next_tag_ = next_tag_ % 15 + 1;
    bench_.chip().reader().expect({op_hist_read, tag, bins});
    bench_.chip().send(hist_read_packet(tag, histogram, first, bins));
    ++posted_;
}

void Host::drop_posted()
{
    posted_ = 0;
    collected_.clear();
}

std::vector<Response> Host::collect(double timeout_us)
{
    Picoseconds deadline = now() + from_ns(timeout_us * 1000);
    while (posted_ > 0 && now() < deadline)
        wait_ns(500);
    if (posted_ > 0)
        fail("%zu posted requests not answered within %.0f us", posted_, timeout_us);
    std::vector<Response> responses;
    responses.swap(collected_);
    return responses;
}

std::vector<uint64_t> Host::hist_read(uint32_t histogram, uint32_t first, uint32_t bins, uint32_t* status)
{
    uint32_t tag = next_tag_;
    next_tag_ = next_tag_ % 15 + 1;
    Response response = request(hist_read_packet(tag, histogram, first, bins), {op_hist_read, tag, bins}, 20000);
    *status = response.status;
    std::vector<uint64_t> counts;
    for (size_t i = 0; i + 1 < response.body.size(); i += 2) {
        if (response.body[i + 1] >> 16)
            Log::get().error("bridge", "HIST_READ word %zu has bits 31:16 set (%08x)", i + 1, response.body[i + 1]);
        counts.push_back(uint64_t(response.body[i + 1] & 0xFFFF) << 32 | response.body[i]);
    }
    return counts;
}

uint32_t Host::wait_status(uint32_t mask, uint32_t value, double timeout_us, const char* what)
{
    // poll often at first, then every 10 us so that a long clear does not fill the bridge
    Picoseconds deadline = now() + from_ns(timeout_us * 1000);
    uint32_t status = 0;
    for (int polls = 0;; ++polls) {
        status = read(0x0003);
        if ((status & mask) == value)
            return status;
        if (now() > deadline)
            fail("%s: STATUS %08x after %.0f us, wanted bits %08x = %08x", what, status, timeout_us, mask, value);
        wait_ns(polls < 20 ? 500 : 10000);
    }
}

Bench::Bench(Device& device, const BenchSetup& setup)
    : device_(device),
      setup_(setup),
      oscillator_(scheduler_, pins_.osc_25m, 25e6, setup.osc_ppm, 7.0),
      fifo_clock_(scheduler_, pins_.fifo_clk, 100e6, setup.fifo_ppm, setup.fifo_phase_ns),
      sdram_(scheduler_, pins_, setup.sdram),
      chip_(scheduler_, pins_, setup.chip),
      host_(*this)
{
    for (int index = 0; index < 4; ++index) {
        BoardSetup board = setup.boards[index];
        board.index = index;
        boards_.push_back(std::make_unique<Board>(scheduler_, pins_, board));
    }
    fifo_clock_.before_rise = [this] { chip_.clock_rise(); };
    chip_.reader().on_response = [this](const Response& response) {
        if (!host_.waiting_response_ && host_.posted_ > 0) {
            host_.collected_.push_back(response);
            --host_.posted_;
            ++host_.responses_;
            return;
        }
        if (!host_.waiting_response_) {
            Log::get().error("bridge", "response operation %u tag %u while no request is open", response.operation,
                             response.tag);
            return;
        }
        host_.response_ = response;
        host_.have_response_ = true;
        ++host_.wake_;
        scheduler_.at(scheduler_.now(), [this] { host_.resume(); });
    };
    chip_.reader().on_record = [this](uint64_t record, Picoseconds now) { host_.records_.push_back({record, now}); };
    pin_decoder_.on_marker = [this](const MarkerDecoder::Marker& marker) {
        if (marker.index == 0)
            epoch_edges_.push_back(marker.start);
    };
}

void Bench::reconnect(double stop_us)
{
    chip_.disconnect();
    fifo_clock_.stop();
    resets_.expect("bridge");
    scheduler_.at(scheduler_.now() + from_ns(stop_us * 1000), [this] {
        if (!fifo_clock_.stopped())
            Log::get().error("bench", "the bridge clock did not stop");
        fifo_clock_.restart();
        chip_.connect();
    });
}

// React to the design's outputs, which can change testbench inputs in the same time step.
void Bench::settle()
{
    for (int pass = 0; pass < 8; ++pass) {
        Pins before = pins_;
        device_.read(pins_);
        ++evaluations_;

        if (pins_.sdram_clk && !before.sdram_clk)
            sdram_.clock_pin_rise(settled_);
        if (pins_.ref_out != before.ref_out || pins_.epoch_out != before.epoch_out) {
            for (auto& board : boards_)
                board->pins_changed(pins_.ref_out, pins_.epoch_out);
            pin_decoder_.ref_change(scheduler_.now(), pins_.ref_out & 1);
            pin_decoder_.epoch_change(scheduler_.now(), pins_.epoch_out & 1);

            // a rise more than one and a half periods after the last one ends a pause
            if ((pins_.ref_out & 1) && !(before.ref_out & 1)) {
                Picoseconds now = scheduler_.now();
                if (reference_starts_.empty() || now > last_reference_rise_ + 150 * ps_per_ns)
                    reference_starts_.push_back(now);
                last_reference_rise_ = now;
            }
        }

        if (!chip_.pins_changed())
            return;
        device_.apply(pins_);
        device_.eval();
    }
    Log::get().error("bench", "pins did not settle in one time step");
}

bool Bench::run(Picoseconds limit)
{
    oscillator_.start();
    fifo_clock_.start();
    for (int index = 0; index < 4; ++index)
        if (setup_.boards[index].plugged)
            boards_[index]->power_on();

#ifdef SHEAVE_NO_PROBES
    // A netlist has no reset or crossing probes, and a DOMAIN_RESET write then fails the case.
    Log::get().note("reset monitor and core assertions: off, the design has no internal probes");
#else
    monitored_ = resets_.attach();
    asserting_ = monitored_ && assertions_.attach(setup_.head_wait_limit_us);
#endif

    Picoseconds next_progress = scheduler_.now() + 10 * ps_per_us;
    const Picoseconds never = std::numeric_limits<Picoseconds>::max();
    while (!host_.finished()) {
        Picoseconds next = scheduler_.empty() ? never : scheduler_.next();
        if (device_.has_events())
            next = std::min(next, device_.next_event());
        if (next == never || next > limit || device_.finished()) {
            if (monitored_)
                resets_.finish();
            if (asserting_)
                assertions_.finish();
            return false;
        }

        scheduler_.set_now(next);
        device_.set_time(next);
        Log::get().set_time(next);
        scheduler_.run_due();
        device_.apply(pins_);
        device_.eval();
        settle();
        settled_ = pins_;
        if (monitored_)
            resets_.sample();
        if (asserting_)
            assertions_.sample(next);

        if (next >= next_progress) {
            next_progress += 10 * ps_per_us;
            if (progress)
                progress();
        }
    }
    if (monitored_)
        resets_.finish();
    if (asserting_)
        assertions_.finish();
    return true;
}

}  // namespace tb
