// Board queue model
// usage: board_queue MTAG_PER_S LENGTH_MS [SEED]
#include <cstdio>
#include <cstdlib>
#include <random>
#include <deque>
int main(int argc, char** argv)
{
    double rate = atof(argv[1]) * 1e6;
    double length_ms = atof(argv[2]);
    unsigned seed = argc > 3 ? atoi(argv[3]) : 1;
    std::mt19937_64 random(seed);
    std::exponential_distribution<double> gap(rate);
    const double tick = 4e-9;
    long frames = (long)(length_ms * 1e-3 / tick / 6);
    std::deque<double> queue;
    double next = gap(random) / tick;
    long last_idle = -1000, last_clean = 0, longest = 0, worst_clean_lag = 0, worst_forced_lag = 0;
    bool previous_idle = false;
    long over[6] = {0};
    double tail[4] = {0};
    const double tails[4] = {1, 2, 3.8, 6};
    const long limits[6] = {64, 96, 128, 160, 192, 256};
    for (long f = 0; f < frames; ++f) {
        long now = f * 6;
        // a tag is due 8 ticks after its detection
        while (next + 8 <= now) { queue.push_back(next); next += gap(random) / tick; }
        bool idle = queue.empty() || now - last_idle >= 225;
        if (!idle) { queue.pop_front(); previous_idle = false; continue; }
        long lag = queue.empty() ? 0 : now - (long)queue.front();
        last_idle = now;
        if (previous_idle) {
            worst_clean_lag = std::max(worst_clean_lag, lag);
            long run = f - last_clean;
            longest = std::max(longest, run);
            for (int i = 0; i < 6; ++i) if (run > limits[i]) over[i]++;
            for (int i = 0; i < 4; ++i) tail[i] += std::max(0.0, run * 0.024 - tails[i]);
            last_clean = f;
        } else {
            worst_forced_lag = std::max(worst_forced_lag, lag);
        }
        previous_idle = true;
    }
    printf("rate %.1f M, %.0f ms: worst lag of an idle after an idle %ld ticks, of any idle %ld ticks\n",
           rate / 1e6, length_ms, worst_clean_lag, worst_forced_lag);
    printf("  longest run between idles after idles %ld frames (%.2f us)\n", longest, longest * 0.024);
    for (int i = 0; i < 4; ++i)
        printf("  wait from a random moment to the next idle after an idle over %.1f us: fraction %.2e\n", tails[i], tail[i] / (length_ms * 1000));
    for (int i = 0; i < 6; ++i)
        printf("  runs over %ld frames (%.2f us): %.1f a second\n", limits[i], limits[i] * 0.024, over[i] / (length_ms / 1000));
}
