// Labels left by a cut label clear
#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace label_clear {

struct Cut {
    std::vector<int> held;
    int zeroed = 0;
    int kept = 0;
    int first_kept = -1;
};

// A clear zeroes the labels from 0 up and cannot pass reach, so the labels that read 0 form a prefix. The first
// label after it may hold any count, because it can have been written at the reset. Every later label is held to
// its count from before the clear.
template <typename Counts>
Cut after_cut(const Counts& before, const Counts& after, int reach)
{
    Cut cut;
    bool in_prefix = true;
    for (int label = 0; label < static_cast<int>(before.size()); ++label) {
        uint64_t was = before[label];
        uint64_t now = after[label];
        cut.zeroed += was != 0 && now == 0;
        if (was != 0 && now == was) {
            ++cut.kept;
            if (cut.first_kept < 0)
                cut.first_kept = label;
        }
        if (in_prefix && now == 0 && (was == 0 || label <= reach))
            continue;
        if (in_prefix) {
            in_prefix = false;
            if (label <= reach)
                continue;
        }
        cut.held.push_back(label);
    }
    return cut;
}

}  // namespace label_clear
