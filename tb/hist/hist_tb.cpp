// Histogram bank and array testbench

#include <verilated.h>

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#ifdef BANK_TOP
#include "Vhist_bank.h"
using Dut = Vhist_bank;
constexpr int BANKS_DRIVEN = 1;
#else
#include "Vhist_array.h"
using Dut = Vhist_array;
constexpr int BANKS_DRIVEN = 4;
#endif

constexpr int BANKS = 4;
constexpr int HIST_PER_BANK = 12;
constexpr int BINS = 2048;
constexpr int BANK_BINS = HIST_PER_BANK * BINS;
constexpr int LOW_BITS = 18;
constexpr uint64_t UPPER_MASK = (1ull << 30) - 1;
constexpr uint64_t COUNT_MASK = (1ull << 48) - 1;
constexpr int OP_CARRY = 0, OP_READ = 1, OP_CLEAR = 2;
constexpr uint64_t WAIT_LIMIT = 2000000;

static int global_bin(int hist, int bin) { return hist * BINS + bin; }
static int bank_of(int hist) { return hist / HIST_PER_BANK; }

// Case file steps
struct Step {
  enum Kind { INC, READ, IDLE, CLEAR, RESTART, BLOCK, DRAIN, VALID } kind;
  int hist = 0, bin = 0;
  long value = 0;
};

struct Expect {
  bool is_count;
  int hist, bin, index;
  uint64_t value;
};

struct Outstanding {
  int bin;           // global bin
  uint64_t low;      // count at acceptance
  bool checked;      // upper_valid_flag at acceptance
  uint64_t accepted; // cycle
};

struct SdramRequest {
  int op, bank, addr;
  uint32_t low;
  bool flag;
  uint64_t due;
};

class Bench {
 public:
  explicit Bench(uint64_t seed) : rng(seed) {
    dut = new Dut;
    upper.assign(BANKS * BANK_BINS, 0);
    reference.assign(BANKS * BANK_BINS, 0);
  }
  ~Bench() {
    dut->final();
    delete dut;
  }

  std::mt19937_64 rng;
  Dut* dut;
  uint64_t cycle = 0;
  long errors = 0;
  long checked_results = 0, unchecked_results = 0;
  std::vector<uint64_t> results;

  // stimulus for the coming edge
  bool inc_valid[BANKS] = {};
  int inc_hist[BANKS] = {}, inc_bin[BANKS] = {};
  bool read_valid = false;
  int read_hist = 0, read_bin = 0;
  bool clear_pulse = false;
  bool restart_pulse = false;

  // accepted at the last edge
  bool inc_taken[BANKS] = {};
  bool read_taken = false;

  // SDRAM side
  int ready_percent = 100;
  int result_ready_percent = 100;
  int max_latency = 4;
  long block_cycles = 0;
  uint64_t carries_seen = 0;
  uint64_t clears_seen = 0;
  bool clear_running = false;
  bool clear_busy_before = false;

  std::vector<uint64_t> reference;
  std::deque<Outstanding> outstanding;

  void fail(const char* what, const std::string& detail) {
    errors++;
    if (errors <= 40) std::printf("hist_tb: MISMATCH at cycle %llu: %s: %s\n",
                                  (unsigned long long)cycle, what, detail.c_str());
  }

  void reset() {
    for (int b = 0; b < BANKS; b++) inc_valid[b] = false;
    read_valid = clear_pulse = restart_pulse = false;
    sdram_queue.clear();
    responses.clear();
    outstanding.clear();
    block_cycles = 0;
    carries_seen = 0;
    // Fill the upper words with garbage so that only a clear makes them valid
    for (size_t i = 0; i < upper.size(); i++) upper[i] = (0x15555555u ^ (uint32_t)(i * 2654435761u)) & UPPER_MASK;
    dut->rst = 1;
    for (int i = 0; i < 16; i++) tick();
    dut->rst = 0;
    tick();
  }

  // One clock: drive, settle, observe transfers, rising edge, update models
  void tick() {
    drive();
    dut->clk = 0;
    dut->eval();
    observe();
    dut->clk = 1;
    dut->eval();
    cycle++;
    check_clear_end();
    serve();
    if (block_cycles > 0) block_cycles--;
    clear_pulse = false;
    restart_pulse = false;
  }

  // a clear is busy until every bin's CLEAR request has left the unit
  void check_clear_end() {
    if (clear_pulse) {
      clear_running = true;
      clears_seen = 0;
    }
    bool busy_now = dut->clear_busy;
    if (clear_running && clear_busy_before && !busy_now) {
      uint64_t expected = (uint64_t)BANKS_DRIVEN * BANK_BINS;
      if (clears_seen != expected)
        fail("clear", "clear_busy fell after " + std::to_string(clears_seen) + " CLEAR requests, expected " +
                          std::to_string(expected));
      clear_running = false;
    }
    clear_busy_before = busy_now;
  }

  bool upper_valid() {
#ifdef BANK_TOP
    return true;
#else
    return dut->upper_valid_flag;
#endif
  }

  bool busy() {
#ifdef BANK_TOP
    bool pending_request = dut->req_valid;
#else
    bool pending_request = dut->upper_req_valid;
#endif
    return dut->clear_busy || pending_request || !outstanding.empty() || !sdram_queue.empty() || !responses.empty() ||
           !dut->idle;
  }

  bool drain(const char* where) {
    uint64_t start = cycle;
    for (int b = 0; b < BANKS; b++) inc_valid[b] = false;
    read_valid = false;
    while (busy()) {
      tick();
      if (cycle - start > WAIT_LIMIT) {
        fail("drain", std::string(where) + ": not idle after " + std::to_string(WAIT_LIMIT) +
                          " cycles, " + std::to_string(outstanding.size()) + " readouts outstanding");
        return false;
      }
    }
    check_carries(where);
    return true;
  }

  void check_carries(const char* where) {
#ifndef BANK_TOP
    if (dut->carries != (uint32_t)carries_seen)
      fail("carries", std::string(where) + ": counter " + std::to_string(dut->carries) + ", CARRY requests " +
                          std::to_string(carries_seen));
#else
    (void)where;
#endif
  }

  void restart_sdram() {
    sdram_queue.clear();
    responses.clear();
    for (size_t i = 0; i < upper.size(); i++) upper[i] = (0x2aaaaaaau ^ (uint32_t)(i * 40503u)) & UPPER_MASK;
    restart_pulse = true;
    block_cycles = std::max<long>(block_cycles, 16);
  }

  void clear_reference() {
    for (auto& count : reference) count = 0;
  }

 private:
  std::vector<uint32_t> upper;
  std::deque<SdramRequest> sdram_queue;
  std::deque<std::pair<uint32_t, uint64_t>> responses;
  uint64_t last_due = 0;
  bool resp_valid_now = false;

  int random_percent() { return (int)(rng() % 100); }

  void drive() {
#ifdef BANK_TOP
    dut->inc_valid = inc_valid[0];
    dut->inc = (uint16_t)(((inc_hist[0] % HIST_PER_BANK) << 11) | inc_bin[0]);
    dut->read_valid = read_valid;
    dut->read_addr = (uint16_t)((read_hist % HIST_PER_BANK) * BINS + read_bin);
    dut->clear_start = clear_pulse;
    dut->req_ready = block_cycles == 0 && sdram_queue.size() < 16 && random_percent() < ready_percent;
#else
    for (int b = 0; b < BANKS; b++) {
      dut->inc_valid[b] = inc_valid[b];
      dut->inc[b] = (uint16_t)(((inc_hist[b] % HIST_PER_BANK) << 11) | inc_bin[b]);
    }
    dut->read_valid = read_valid;
    dut->read_hist = read_hist;
    dut->read_bin = read_bin;
    dut->clear_start = clear_pulse;
    dut->sdram_restarted = restart_pulse;
    dut->upper_req_ready = block_cycles == 0 && sdram_queue.size() < 16 && random_percent() < ready_percent;
    resp_valid_now = !responses.empty() && responses.front().second <= cycle;
    dut->upper_resp_valid = resp_valid_now;
    dut->upper_resp = resp_valid_now ? responses.front().first : 0x3fffffffu;
    dut->read_count_ready = random_percent() < result_ready_percent;
#endif
  }

  void observe() {
    // increments first, so a readout accepted in the same cycle counts them
    for (int b = 0; b < BANKS; b++) inc_taken[b] = false;
#ifdef BANK_TOP
    inc_taken[0] = inc_valid[0] && dut->inc_ready;
#else
    for (int b = 0; b < BANKS; b++) inc_taken[b] = inc_valid[b] && dut->inc_ready[b];
#endif
    for (int b = 0; b < BANKS; b++) {
      if (!inc_taken[b]) continue;
      if (bank_of(inc_hist[b]) != b) fail("stimulus", "increment presented to the wrong bank");
      uint64_t& count = reference[global_bin(inc_hist[b], inc_bin[b])];
      count = (count + 1) & COUNT_MASK;
    }

    read_taken = read_valid && dut->read_ready;
    if (read_taken) {
      int bin = global_bin(read_hist, read_bin);
      outstanding.push_back({bin, reference[bin], upper_valid(), cycle});
    }

    // upper requests
#ifdef BANK_TOP
    bool req_valid = dut->req_valid, req_ready = dut->req_ready;
    uint64_t req = dut->req;
#else
    bool req_valid = dut->upper_req_valid, req_ready = dut->upper_req_ready;
    uint64_t req = dut->upper_req;
#endif
    if (req_valid && req_ready) {
      SdramRequest r;
      r.op = (int)((req >> 36) & 3);
      r.bank = (int)((req >> 34) & 3);
      r.addr = (int)((req >> 19) & 0x7fff);
      r.low = (uint32_t)((req >> 1) & ((1u << LOW_BITS) - 1));
      r.flag = req & 1;
      if (r.op > OP_CLEAR) fail("upper request", "unknown operation " + std::to_string(r.op));
      if (r.addr >= BANK_BINS) fail("upper request", "address " + std::to_string(r.addr) + " beyond the bank");
#ifdef BANK_TOP
      if (r.bank != 0) fail("upper request", "bank field " + std::to_string(r.bank) + " in bank 0");
#endif
      if (r.op == OP_CARRY) carries_seen++;
      if (r.op == OP_CLEAR) clears_seen++;
      last_due = std::max(last_due, cycle) + 1 + rng() % max_latency;
      r.due = last_due;
      sdram_queue.push_back(r);
    }

#ifndef BANK_TOP
    if (resp_valid_now && dut->upper_resp_ready) responses.pop_front();
    if (dut->read_count_valid && dut->read_count_ready) deliver(dut->read_count, false);
#endif
  }

  // SDRAM server, one request a cycle in order
  void serve() {
    if (sdram_queue.empty() || sdram_queue.front().due > cycle) return;
    SdramRequest r = sdram_queue.front();
    sdram_queue.pop_front();
    uint32_t& word = upper[r.bank * BANK_BINS + (r.addr % BANK_BINS)];
    switch (r.op) {
      case OP_CARRY: word = (word + 1) & UPPER_MASK; break;
      case OP_CLEAR: word = 0; break;
      case OP_READ: {
#ifdef BANK_TOP
        uint64_t value = (((uint64_t)word + r.flag) << LOW_BITS) + r.low;
        if (!outstanding.empty() && outstanding.front().bin != r.bank * BANK_BINS + r.addr)
          fail("readout order", "READ of bank address " + std::to_string(r.addr) + " while the oldest readout is of " +
                                    std::to_string(outstanding.front().bin % BANK_BINS));
        deliver(value, true);
#else
        responses.push_back({word, cycle + rng() % max_latency});
#endif
        break;
      }
    }
  }

  void deliver(uint64_t value, bool exact) {
    if (outstanding.empty()) {
      fail("readout", "result " + std::to_string(value) + " with no readout outstanding");
      return;
    }
    Outstanding head = outstanding.front();
    outstanding.pop_front();
    results.push_back(value);
    int hist = head.bin / BINS, bin = head.bin % BINS;
    uint64_t high = reference[head.bin];
    if (!(head.checked && upper_valid())) {
      unchecked_results++;
      return;
    }
    checked_results++;
    bool good = exact ? value == head.low : (value >= head.low && value <= high);
    if (!good)
      fail("readout", "histogram " + std::to_string(hist) + " bin " + std::to_string(bin) + " accepted at cycle " +
                          std::to_string(head.accepted) + ": got " + std::to_string(value) + ", expected " +
                          (exact || head.low == high ? std::to_string(head.low)
                                                     : std::to_string(head.low) + " to " + std::to_string(high)));
  }
};

// Read one bin after a drain and compare it with a value
static bool read_exact(Bench& bench, int hist, int bin, uint64_t want, const char* where) {
  bench.read_valid = true;
  bench.read_hist = hist;
  bench.read_bin = bin;
  uint64_t start = bench.cycle;
  while (true) {
    bench.tick();
    if (bench.read_taken) break;
    if (bench.cycle - start > WAIT_LIMIT) {
      bench.fail("readout", std::string(where) + ": readout not accepted");
      bench.read_valid = false;
      return false;
    }
  }
  bench.read_valid = false;
  size_t before = bench.results.size();
  if (!bench.drain(where)) return false;
  if (bench.results.size() != before + 1) return false;
  uint64_t got = bench.results.back();
  bench.results.pop_back();
  if (got != want) {
    bench.fail("count", std::string(where) + ": histogram " + std::to_string(hist) + " bin " + std::to_string(bin) +
                            " reads " + std::to_string(got) + ", expected " + std::to_string(want));
    return false;
  }
  return true;
}

// Reset, then clear so that every count and upper word starts at zero
static void start(Bench& bench, const char* name) {
  bench.reset();
#ifndef BANK_TOP
  if (bench.dut->upper_valid_flag)
    bench.fail("upper_valid_flag", std::string(name) + ": high after reset, before any clear");
#endif
  bench.clear_pulse = true;
  bench.tick();
  bench.clear_reference();
  bench.drain(name);
#ifndef BANK_TOP
  if (!bench.dut->upper_valid_flag) bench.fail("upper_valid_flag", std::string(name) + ": low after a clear");
#endif
  bench.results.clear();
}

// Parse a case file; repeats are expanded
static bool parse_case(const std::string& path, std::vector<Step>& steps, std::vector<Expect>& expects, bool& bank0_only,
                       std::string& error) {
  std::ifstream file(path);
  if (!file) {
    error = "cannot open " + path;
    return false;
  }
  std::vector<std::pair<long, size_t>> blocks;
  std::string line;
  int number = 0;
  bank0_only = true;
  while (std::getline(file, line)) {
    number++;
    auto hash = line.find('#');
    if (hash != std::string::npos) line.erase(hash);
    std::istringstream words(line);
    std::string op;
    if (!(words >> op)) continue;
    std::vector<std::string> args;
    for (std::string w; words >> w;) args.push_back(w);
    long repeat = 1;
    if (!args.empty() && args.back().size() > 1 && args.back()[0] == 'x') {
      repeat = std::stol(args.back().substr(1));
      args.pop_back();
    }
    auto need = [&](size_t n) {
      if (args.size() != n) error = path + ":" + std::to_string(number) + ": " + op + " takes " + std::to_string(n) + " values";
      return args.size() == n;
    };
    auto number_at = [&](size_t i) { return std::stol(args[i]); };
    Step step;
    if (op == "inc" || op == "read") {
      if (!need(2)) return false;
      step.kind = op == "inc" ? Step::INC : Step::READ;
      step.hist = (int)number_at(0);
      step.bin = (int)number_at(1);
      if (step.hist < 0 || step.hist >= BANKS * HIST_PER_BANK || step.bin < 0 || step.bin >= BINS) {
        error = path + ":" + std::to_string(number) + ": histogram or bin out of range";
        return false;
      }
      if (bank_of(step.hist) != 0) bank0_only = false;
    } else if (op == "idle" || op == "clear" || op == "restart" || op == "drain") {
      if (!need(0)) return false;
      step.kind = op == "idle" ? Step::IDLE : op == "clear" ? Step::CLEAR : op == "restart" ? Step::RESTART : Step::DRAIN;
      if (step.kind == Step::RESTART) bank0_only = false;
    } else if (op == "block" || op == "valid") {
      if (!need(1)) return false;
      step.kind = op == "block" ? Step::BLOCK : Step::VALID;
      step.value = number_at(0);
      if (step.kind == Step::VALID) bank0_only = false;
    } else if (op == "repeat") {
      if (!need(1)) return false;
      blocks.push_back({number_at(0), steps.size()});
      continue;
    } else if (op == "end") {
      if (blocks.empty()) {
        error = path + ":" + std::to_string(number) + ": end without repeat";
        return false;
      }
      auto block = blocks.back();
      blocks.pop_back();
      std::vector<Step> body(steps.begin() + block.second, steps.end());
      for (long i = 1; i < block.first; i++) steps.insert(steps.end(), body.begin(), body.end());
      continue;
    } else if (op == "count") {
      if (!need(3)) return false;
      expects.push_back({true, (int)number_at(0), (int)number_at(1), 0, (uint64_t)number_at(2)});
      if (bank_of((int)number_at(0)) != 0) bank0_only = false;
      continue;
    } else if (op == "result") {
      if (!need(2)) return false;
      expects.push_back({false, 0, 0, (int)number_at(0), (uint64_t)number_at(1)});
      continue;
    } else {
      error = path + ":" + std::to_string(number) + ": unknown operation " + op;
      return false;
    }
    for (long i = 0; i < repeat; i++) steps.push_back(step);
  }
  if (!blocks.empty()) {
    error = path + ": repeat without end";
    return false;
  }
  return true;
}

// Run one case file
static void run_case(Bench& bench, const std::string& path) {
  std::string name = path.substr(path.find_last_of('/') + 1);
  std::vector<Step> steps;
  std::vector<Expect> expects;
  bool bank0_only;
  std::string error;
  if (!parse_case(path, steps, expects, bank0_only, error)) {
    bench.fail("case file", error);
    return;
  }
#ifdef BANK_TOP
  if (!bank0_only) {
    std::printf("hist_tb: %s: uses other banks, a restart or upper_valid_flag, run by the array testbench\n", name.c_str());
    return;
  }
#endif
  long errors_before = bench.errors;
  start(bench, name.c_str());
  uint64_t first = bench.cycle;

  for (const Step& step : steps) {
    uint64_t held = bench.cycle;
    switch (step.kind) {
      case Step::INC: {
        int b = bank_of(step.hist);
        bench.inc_valid[b] = true;
        bench.inc_hist[b] = step.hist;
        bench.inc_bin[b] = step.bin;
        do {
          bench.tick();
        } while (!bench.inc_taken[b] && bench.cycle - held < WAIT_LIMIT);
        bench.inc_valid[b] = false;
        if (!bench.inc_taken[b]) bench.fail("increment", name + ": not accepted");
        break;
      }
      case Step::READ:
        bench.read_valid = true;
        bench.read_hist = step.hist;
        bench.read_bin = step.bin;
        do {
          bench.tick();
        } while (!bench.read_taken && bench.cycle - held < WAIT_LIMIT);
        bench.read_valid = false;
        if (!bench.read_taken) bench.fail("readout", name + ": not accepted");
        break;
      case Step::IDLE:
        bench.tick();
        break;
      case Step::CLEAR:
        bench.clear_pulse = true;
        bench.tick();
        bench.clear_reference();
        break;
      case Step::RESTART:
        bench.restart_sdram();
        bench.tick();
        break;
      case Step::BLOCK:
        bench.block_cycles = step.value;
        bench.tick();
        break;
      case Step::DRAIN:
        bench.drain(name.c_str());
        break;
      case Step::VALID:
#ifndef BANK_TOP
        if ((long)bench.dut->upper_valid_flag != step.value)
          bench.fail("upper_valid_flag", name + ": " + std::to_string(bench.dut->upper_valid_flag) + ", expected " +
                                             std::to_string(step.value));
#endif
        bench.tick();
        break;
    }
    if (bench.errors > errors_before + 20) break;
  }
  bench.drain(name.c_str());

  // final counts, then the readout results in request order
  std::vector<uint64_t> results = bench.results;
  int checks = 0;
  for (const Expect& e : expects) {
    checks++;
    if (e.is_count) {
      if (bench.reference[global_bin(e.hist, e.bin)] != e.value)
        bench.fail("case file", name + ": count line disagrees with the increments in the file");
      read_exact(bench, e.hist, e.bin, e.value, name.c_str());
    } else if (e.index >= (int)results.size()) {
      bench.fail("result", name + ": readout " + std::to_string(e.index) + " never returned");
    } else if (results[e.index] != e.value) {
      bench.fail("result", name + ": readout " + std::to_string(e.index) + " returned " + std::to_string(results[e.index]) +
                               ", expected " + std::to_string(e.value));
    }
  }
  std::printf("hist_tb: %s: %llu cycles, %d end checks, %s\n", name.c_str(), (unsigned long long)(bench.cycle - first), checks,
              bench.errors == errors_before ? "PASS" : "FAIL");
  std::fflush(stdout);
}

// Hammer one bin at one increment a clock, reading it right after every wrap
static void hammer(Bench& bench) {
  const int hist = 5, bin = 1000;
  const uint64_t total = (1ull << 19) + 7;
  long errors_before = bench.errors;
  start(bench, "hammer");
  uint64_t first = bench.cycle;
  int b = bank_of(hist);
  uint64_t done = 0;
  int reads = 0;
  while (done < total) {
    bench.inc_valid[b] = true;
    bench.inc_hist[b] = hist;
    bench.inc_bin[b] = bin;
    bench.tick();
    if (!bench.inc_taken[b]) continue;
    done++;
    if (done % (1ull << LOW_BITS) != 0) continue;

    // read right after the wrap
    bench.inc_valid[b] = false;
    bench.read_valid = true;
    bench.read_hist = hist;
    bench.read_bin = bin;
    uint64_t held = bench.cycle;
    do bench.tick();
    while (!bench.read_taken && bench.cycle - held < WAIT_LIMIT);
    bench.read_valid = false;
    if (!bench.read_taken) {
      bench.fail("hammer", "readout after a wrap not accepted");
      break;
    }
    reads++;
    std::printf("hist_tb: hammer: wrap %llu at cycle %llu, readout issued\n", (unsigned long long)(done >> LOW_BITS),
                (unsigned long long)bench.cycle);
    std::fflush(stdout);
  }
  bench.inc_valid[b] = false;
  bench.drain("hammer");
  read_exact(bench, hist, bin, total, "hammer");
  for (int i = 0; i < reads && i < (int)bench.results.size(); i++) {
    uint64_t want = (uint64_t)(i + 1) << LOW_BITS;
    if (bench.results[i] != want)
      bench.fail("hammer", "readout after wrap " + std::to_string(i + 1) + " returned " + std::to_string(bench.results[i]) +
                               ", expected " + std::to_string(want));
  }
  std::printf("hist_tb: hammer: %llu increments in %llu cycles, %d wrap readouts, %s\n", (unsigned long long)total,
              (unsigned long long)(bench.cycle - first), reads, bench.errors == errors_before ? "PASS" : "FAIL");
  std::fflush(stdout);
}

// Random increments over a few bins with readouts, stalls and backpressure
static void random_traffic(Bench& bench, uint64_t cycles) {
  long errors_before = bench.errors;
  start(bench, "random");
  uint64_t first = bench.cycle;

  // a hot bin and its neighbours in each bank driven, plus a second histogram
  std::vector<std::pair<int, int>> bins[BANKS];
  for (int b = 0; b < BANKS_DRIVEN; b++) {
    int hist = b * HIST_PER_BANK + 3;
    bins[b] = {{hist, 700}, {hist, 701}, {hist, 702}, {hist + 1, 700}, {b * HIST_PER_BANK, 0}, {b * HIST_PER_BANK + 11, 2047}};
  }
  std::vector<std::pair<int, int>> all;
  for (int b = 0; b < BANKS_DRIVEN; b++) all.insert(all.end(), bins[b].begin(), bins[b].end());

  bench.max_latency = 24;
  bench.result_ready_percent = 70;
  int rate[BANKS];
  for (int b = 0; b < BANKS; b++) rate[b] = 60 + 10 * b;
  uint64_t reads = 0;
  for (uint64_t i = 0; i < cycles; i++) {
    if (i % 100000 == 0) {
      bench.ready_percent = 50 + (int)(bench.rng() % 51);
      std::printf("hist_tb: random: cycle %llu, %ld readouts checked, SDRAM ready %d%%\n", (unsigned long long)i,
                  bench.checked_results, bench.ready_percent);
      std::fflush(stdout);
    }
    if (i % 150000 == 75000) bench.block_cycles = 3000 + bench.rng() % 3000;

    // Change a request only after it was taken, as the handshake requires
    for (int b = 0; b < BANKS_DRIVEN; b++) {
      if (bench.inc_valid[b] && !bench.inc_taken[b]) continue;
      bench.inc_valid[b] = (int)(bench.rng() % 100) < rate[b];
      auto& pick = bins[b][bench.rng() % 10 < 7 ? 0 : bench.rng() % bins[b].size()];
      bench.inc_hist[b] = pick.first;
      bench.inc_bin[b] = pick.second;
    }
    if (!(bench.read_valid && !bench.read_taken)) {
      bench.read_valid = bench.rng() % 400 == 0;
      if (bench.read_valid) {
        auto& pick = all[bench.rng() % all.size()];
        bench.read_hist = pick.first;
        bench.read_bin = pick.second;
        reads++;
      }
    }
    bench.tick();
  }
  bench.drain("random");
  bench.ready_percent = 100;
  for (auto& pick : all) read_exact(bench, pick.first, pick.second, bench.reference[global_bin(pick.first, pick.second)], "random");

  // clear right after the stop, with flags pending and a slow SDRAM side that fills the queue
  bench.clear_pulse = true;
  bench.ready_percent = 20;
  bench.tick();
  bench.clear_reference();
  bench.drain("random clear");
  bench.ready_percent = 100;
  for (auto& pick : all) read_exact(bench, pick.first, pick.second, 0, "random clear");
  std::printf("hist_tb: random: %llu cycles, %ld readouts checked, %ld unchecked, %s\n",
              (unsigned long long)(bench.cycle - first), bench.checked_results, bench.unchecked_results,
              bench.errors == errors_before ? "PASS" : "FAIL");
  std::fflush(stdout);
  bench.max_latency = 4;
  bench.result_ready_percent = 100;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  uint64_t random_cycles = 1200000;
  std::vector<std::string> cases;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg.rfind("+seed=", 0) == 0) seed = std::stoull(arg.substr(6));
    else if (arg.rfind("+random=", 0) == 0) random_cycles = std::stoull(arg.substr(8));
    else if (arg[0] != '+') cases.push_back(arg);
  }

  Bench bench(seed);
  std::printf("hist_tb: %s, seed %llu\n", BANKS_DRIVEN == 1 ? "hist_bank" : "hist_array", (unsigned long long)seed);
  for (const auto& path : cases) run_case(bench, path);
  hammer(bench);
  if (random_cycles > 0) random_traffic(bench, random_cycles);

  if (bench.errors) {
    std::printf("hist_tb: FAIL, %ld mismatches\n", bench.errors);
    return 1;
  }
  std::printf("hist_tb: PASS\n");
  return 0;
}
