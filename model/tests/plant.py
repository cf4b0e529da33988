#!/usr/bin/env python3
"""Plant one bug at a time in a copy of the model and require that a test fails."""

import os
import re
import shutil
import subprocess
import sys

# name, file, original text, planted text, test that must fail
MUTATIONS = [
    ("delay not sign-extended", "src/config.cpp", "delay[address - reg::delay] = raw >> (32 - delay_bits);",
     "delay[address - reg::delay] = static_cast<int32_t>(value & 0xFFFFF);", "register_writes"),
    ("crc polynomial", "src/frame.cpp", "(feedback ? 0x3 : 0x0)", "(feedback ? 0x5 : 0x0)", "crc4_by_hand"),
    ("channel field", "src/frame.cpp", "decoded.channel = (frame >> 45) & 3", "decoded.channel = (frame >> 44) & 3",
     "frame_fields_round_trip"),
    ("symbol order", "src/frame.cpp", "(frame >> (44 - 4 * interval))", "(frame >> (4 * interval))", "lane_mapping"),
    ("half count dropped", "src/calibration.cpp", "(2 * below + counts[code]) >> 5", "(2 * below) >> 5",
     "table_from_known_density"),
    ("counts not cleared", "src/calibration.cpp", "        counts_.fill(0);\n        built_", "        built_",
     "swap_exactly_at_tag_w_plus_1_m_plus_1024"),
    ("entry wraps", "src/calibration.cpp", "std::min<uint64_t>(entry, 4095)", "(entry & 4095)",
     "saturation_codes_0_to_219"),
    ("swap one tag early", "src/calibration.cpp", "swap_at_ = index_ + calibration_swap_delay;",
     "swap_at_ = index_ + calibration_swap_delay - 1;", "swap_exactly_at_tag_w_plus_1_m_plus_1024"),
    ("swap counter late", "src/calibration.cpp", "if (pending_window_ >= 0 && index_ == swap_at_) {",
     "if (pending_window_ >= 0 && index_ == swap_at_ + 1) {", "tables_counter_at_swap_count"),
    ("numbering kept", "src/calibration.cpp", "    active_window_ = -1;\n    pending_window_ = -1;\n    index_ = 0;",
     "    active_window_ = -1;\n    pending_window_ = -1;", "calibration_restart_numbers_from_zero"),
    ("codes counted in pairs", "src/calibration.cpp", "++counts_[code];", "++counts_[code & 0xFE];",
     "table_through_channel_counts"),
    ("interval end inclusive", "src/predict.cpp", "coarse >= interval.begin && coarse < interval.end",
     "coarse >= interval.begin && coarse <= interval.end", "accept_intervals_filter_tags"),
    ("ties reversed", "src/predict.cpp", "a.time < b.time : a.channel < b.channel",
     "a.time < b.time : a.channel > b.channel", "equal_times_leave_in_channel_order"),
    ("delays of boards 2 and 3 lost", "src/predict.cpp", "converted.fine + config.delay[channel];",
     "converted.fine + (channel < 8 ? config.delay[channel] : 0);", "merged_order_across_boards"),
    ("equal time late", "src/predict.cpp", "if (any && tag.time < newest) {", "if (any && tag.time <= newest) {",
     "inverted_tag_of_one_channel_is_late"),
    ("coarse truncated", "src/predict.cpp", "static_cast<int64_t>(raw.coarse << fine_bits)",
     "static_cast<int64_t>(uint64_t(static_cast<uint32_t>(raw.coarse)) << fine_bits)", "wrap_of_44_bit_time"),
    ("upper bound inclusive", "src/pairs.cpp", "difference >= half_span)", "difference > half_span)", "bin_rule"),
    ("forward bound inclusive", "src/pairs.cpp", "forward >= 0 && difference < span_", "forward >= 0 && difference <= span_",
     "pairs_at_both_bounds_k0"),
    ("walk stops short", "src/pairs.cpp", "if (difference > span_)", "if (difference >= span_)",
     "pairs_at_both_bounds_k12"),
    ("highest key wins", "src/pairs.cpp", "for (int h = histograms - 1; h >= 0; --h) {",
     "for (int h = 0; h < histograms; ++h) {", "duplicate_keys_count_in_lowest"),
    ("backward bin rounds to zero", "src/pairs.cpp", "((-difference) >> bin_shift_)", "(-(difference >> bin_shift_))",
     "pairs_match_every_pair_search"),
    ("walk far too deep", "src/pairs.cpp", "            if (difference > span_)\n                break;",
     "            if (difference > 16 * span_)\n                break;\n            if (difference > span_)\n"
     "                continue;", "full_rate_10ms_in_seconds"),
    ("pair numbering", "src/config.cpp", "return before + (j - i - 1);", "return before + (j - i);", "pair_numbering"),
    ("opener window only", "src/nfold.cpp", "window_[slot * nfold_slots + member]",
     "window_[slot * nfold_slots + (group.mask & 1 ? 0 : member)]", "window_ab_ac_10ns_bc_2ns_gives_no_abc"),
    ("window exclusive", "src/nfold.cpp", "fits = tag.time - group.time[member] <= window_",
     "fits = tag.time - group.time[member] < window_", "window_bound_is_inclusive"),
    ("five open groups", "src/nfold.cpp", "open_.size() >= size_t(nfold_open_groups)",
     "open_.size() > size_t(nfold_open_groups)", "four_open_groups_then_overflow"),
    ("newest group first", "src/nfold.cpp", "    for (Group& group : open_) {\n        if ((group.mask >> slot) & 1)",
     "    for (auto it = open_.rbegin(); it != open_.rend(); ++it) {\n        Group& group = *it;\n"
     "        if ((group.mask >> slot) & 1)", "oldest_group_takes_the_tag"),
    ("highest slot wins", "src/nfold.cpp", "for (int slot = nfold_slots - 1; slot >= 0; --slot)",
     "for (int slot = 0; slot < nfold_slots; ++slot)", "disabled_slot_and_duplicate_channel"),
    ("bucket starts empty", "include/sheave/model.hpp", "int tokens_ = token_capacity;", "int tokens_ = 0;",
     "token_bucket_at_16_mtag_per_second"),
    ("refill of 17", "include/sheave/types.hpp", "constexpr int token_refill = 16;", "constexpr int token_refill = 17;",
     "token_bucket_above_16_mtag_per_second"),
    ("time record after its tag", "src/stream.cpp", "static_cast<int64_t>(next_record_ << fine_bits) <= time",
     "static_cast<int64_t>(next_record_ << fine_bits) < time", "time_record_at_exact_boundary"),
    ("time record range inclusive", "src/stream.cpp", "while (next_record_ < last_record_ &&",
     "while (next_record_ <= last_record_ &&", "time_records_without_tags"),
    ("label field always", "src/stream.cpp", "tag_record(tag, by_label ? tag.label : 0)", "tag_record(tag, tag.label)",
     "label_enable_and_label_field"),
    ("newest tag sent first", "src/generator.cpp", "queue.front();\n                queue.pop_front();",
     "queue.back();\n                queue.pop_back();", "generated_frames_keep_the_board_contract"),
    ("grid ignores cable", "src/generator.cpp", "double origin = config.start_ns + schedule.cable_ns;",
     "double origin = config.start_ns;", "board_tags_follow_true_time"),
    ("double DNL", "src/generator.cpp", "width = 1.0 + amplitude * (2.0 * random.uniform() - 1.0);",
     "width = 1.0 + 2 * amplitude * (2.0 * random.uniform() - 1.0);", "narrow_code_profile_and_dnl"),
    ("codes past the profile", "src/generator.cpp", "return static_cast<uint8_t>(std::min<long>(code, codes_used() - 1));",
     "return static_cast<uint8_t>(code + (code >= codes_used() / 2 ? 36 : 0));",
     "narrow_codes_saturate_through_generator"),
    ("fine time from one unit interval", "src/generator.cpp",
     "double fraction = ((interval & 1) + (event.time - time) / (next - time)) / 2;",
     "double fraction = (event.time - time) / (next - time) / 2;", "calibration_recovers_dnl"),
    ("hammer delay stretched", "src/generator.cpp", "add(source.second, time + source.delay_ns + ",
     "add(source.second, time + source.delay_ns * 1.02 + ", "hammer_lands_in_one_bin"),
    ("silent link sends", "src/generator.cpp", "if (interval % frame_symbols == 0 && !inside(line.silent, time)) {",
     "if (interval % frame_symbols == 0) {", "dropout_leaves_a_silent_link"),
    ("lock never reported", "src/generator.cpp", "bool locked = !inside(line.unlocked, time);", "bool locked = true;",
     "unlock_reports_and_rejects_tags"),
    ("drift sign", "src/generator.cpp", "offset += drift.ppm;", "offset -= drift.ppm;", "silent_drift_moves_the_count"),
    ("short times in files", "src/scenario.cpp", "format(\"frame %d %.17g", "format(\"frame %d %.12g",
     "scenario_file_round_trip"),
    ("registers read as decimal", "src/scenario.cpp", "fields >> std::hex >> address >> value;",
     "fields >> address >> value;", "scenario_check"),
    ("clock level inverted", "src/generator.cpp", "interval.clock_level = symbol_ % 2 == 0;",
     "interval.clock_level = symbol_ % 2 == 1;", "link_driver_rebuilds_frames"),
]


def run(command, cwd, log, timeout=None):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write("plant: timed out\n")
            return -1


def copy_model(source, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target, ignore=shutil.ignore_patterns("*.o", "*.a"))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: plant.py WORK_DIRECTORY")
    model = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = os.path.abspath(sys.argv[1])
    os.makedirs(work, exist_ok=True)
    jobs = str(os.cpu_count() or 2)

    # build and run the clean copy
    clean = os.path.join(work, "clean")
    copy_model(model, os.path.join(clean, "model"))
    clean_build = os.path.join(clean, "build")
    print("plant: building the clean model", flush=True)
    if run(["make", "-j" + jobs, "BUILD=" + clean_build, "all"], os.path.join(clean, "model"),
           os.path.join(clean, "build.log")) != 0:
        sys.exit("plant: clean model does not build, see " + os.path.join(clean, "build.log"))
    log = os.path.join(clean, "test.log")
    if run([os.path.join(clean_build, "model_tests")], clean, log, timeout=600) != 0:
        sys.exit("plant: clean model fails its tests, see " + log)
    tests = re.findall(r"^test (\S+)$", open(log).read(), re.M)
    if run([os.path.join(clean, "model", "tests", "scenario_check.sh"), clean_build], clean,
           os.path.join(clean, "scenario.log"), timeout=300) != 0:
        sys.exit("plant: clean model fails the scenario check")
    tests.append("scenario_check")
    print("plant: clean model passes %d tests" % len(tests), flush=True)

    caught = set()
    problems = []
    for number, (name, path, original, planted, expected) in enumerate(MUTATIONS):
        path = os.path.normpath(path)
        directory = os.path.join(work, "bug%02d" % number)
        copy_model(model, os.path.join(directory, "model"))
        build = os.path.join(directory, "build")
        if os.path.exists(build):
            shutil.rmtree(build)
        shutil.copytree(clean_build, build)

        # plant the bug
        target = os.path.join(directory, "model", path)
        text = open(target).read()
        if text.count(original) != 1:
            problems.append("%s: the original text occurs %d times in %s" % (name, text.count(original), path))
            print("plant: %-34s NOT PLANTED" % name, flush=True)
            continue
        open(target, "w").write(text.replace(original, planted))

        if run(["make", "-j" + jobs, "BUILD=" + build, "all"], os.path.join(directory, "model"),
               os.path.join(directory, "build.log")) != 0:
            problems.append("%s: does not build" % name)
            print("plant: %-34s DOES NOT BUILD" % name, flush=True)
            continue
        log = os.path.join(directory, "test.log")
        status = run([os.path.join(build, "model_tests")], directory, log, timeout=300)
        failed = set(re.findall(r"^  FAIL (\S+)", open(log).read(), re.M))
        if status < 0 or (status != 0 and not failed):
            failed.add(expected if status == -1 else "(crash)")
        check = run([os.path.join(directory, "model", "tests", "scenario_check.sh"), build], directory,
                    os.path.join(directory, "scenario.log"), timeout=300)
        if check != 0:
            failed.add("scenario_check")
            status = status or check
        if status == 0:
            problems.append("%s: no test failed" % name)
            print("plant: %-34s MISSED" % name, flush=True)
            continue
        caught |= failed
        verdict = "caught" if expected in failed else "caught, but not by " + expected
        if expected not in failed:
            problems.append("%s: %s did not fail" % (name, expected))
        print("plant: %-34s %s (%d failing: %s)" % (name, verdict, len(failed), ", ".join(sorted(failed))),
              flush=True)

    never = [test for test in tests if test not in caught]
    for test in never:
        problems.append("test %s never failed" % test)
    print("plant: %d bugs planted, %d of %d tests failed at least once" % (len(MUTATIONS), len(set(tests) & caught),
                                                                          len(tests)))
    for problem in problems:
        print("plant: " + problem)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
