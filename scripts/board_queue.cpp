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
    bool was_over[9] = {false};
    long over[6] = {0};
    double tail[4] = {0};
    const double tails[4] = {1, 2, 3.8, 6};
    const long limits[6] = {64, 96, 128, 160, 192, 256};
    const long waits[9] = {6, 51, 101, 151, 201, 226, 251, 276, 301};
    long wait_over[9] = {0}, wait_runs[9] = {0};
    double longest_wait = 0;
    for (long f = 0; f < frames; ++f) {
        long now = f * 6;
        // a tag is due 8 ticks after its detection
        while (next + 8 <= now) { queue.push_back(next); next += gap(random) / tick; }
        bool idle = queue.empty() || now - last_idle >= 225;
        if (!idle) {
            // count the tag's wait from its detection to its frame
            double wait = now - queue.front();
            longest_wait = std::max(longest_wait, wait);
            for (int i = 0; i < 9; ++i) {
                bool over = wait >= waits[i];
                if (over && !was_over[i]) wait_runs[i]++;
                if (over) wait_over[i]++;
                was_over[i] = over;
            }
            queue.pop_front();
            previous_idle = false;
            continue;
        }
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
    printf("  longest wait of a tag from its detection to its frame %.1f ticks\n", longest_wait);
    for (int i = 0; i < 9; ++i)
        printf("  tags waiting %ld ticks or more from detection to frame: %ld (%.3g a second), in %ld bursts (%.3g a second)\n",
               waits[i], wait_over[i], wait_over[i] / (length_ms / 1000), wait_runs[i], wait_runs[i] / (length_ms / 1000));
    for (int i = 0; i < 6; ++i)
        printf("  runs over %ld frames (%.2f us): %.1f a second\n", limits[i], limits[i] * 0.024, over[i] / (length_ms / 1000));
}
