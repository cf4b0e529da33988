#!/usr/bin/env python3
"""Planted faults: draw rows into the fault table and check that CI catches each"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

# fixed list of operators: name, pattern, replacement
OPERATORS = [
    ("equal-to-unequal", r"(?<![=!<>])==(?!=)", "!="),
    ("unequal-to-equal", r"!=(?!=)", "=="),
    ("less-to-less-equal", r"(?<![<=])<(?![<=])", "<="),
    ("less-equal-to-less", r"(?<![<])<=", "<"),
    ("greater-to-greater-equal", r"(?<![>=-])>(?![>=])", ">="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("plus-to-minus", r"(?<=\s)\+(?=\s)", "-"),
    ("one-to-zero", r"1'b1", "1'b0"),
    ("zero-to-one", r"1'b0", "1'b1"),
    ("literal-plus-one", r"(?<![\w'.])([1-9][0-9]*)(?![\w'.])", None),
    ("lvds-to-lvcmos", r"IO_TYPE=LVDS25", "IO_TYPE=LVCMOS25"),
    ("drop-termination", r"\s*DIFFRESISTOR=100", ""),
    ("lvcmos33-to-lvcmos25", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
]
FIELDS = ["id", "file", "line", "operator", "original", "mutant", "check", "note"]


def candidates(path):
    rows = []
    for number, text in enumerate(open(path), 1):
        code = text.split("//")[0] if not path.endswith(".lpf") else text.split("#")[0]
        if not code.strip() or code.lstrip().startswith(("import", "module", "parameter", "localparam")):
            continue
        for name, pattern, replacement in OPERATORS:
            match = re.search(pattern, code)
            if not match:
                continue
            # leave nonblocking assignments alone, they are not compares
            if "<=" in match[0] and re.fullmatch(r"\s*[\w.\[\]:+\-' ]+\s*", code[:match.start()]):
                continue
            if replacement is None:
                mutant = text[:match.start()] + str(int(match[1]) + 1) + text[match.end():]
            else:
                mutant = text[:match.start()] + replacement + text[match.end():]
            rows.append((number, name, text.rstrip("\n"), mutant.rstrip("\n")))
    return rows


def draw(args):
    table = read_table(args.table)
    rng = random.Random(args.seed)
    pool = candidates(args.file)
    if not pool:
        sys.exit(f"faults: no line of {args.file} takes an operator")
    taken = {(row["file"], row["original"], row["operator"]) for row in table}
    next_id = max([int(row["id"]) for row in table] + [0]) + 1
    for _ in range(args.count):
        pool = [c for c in pool if (args.file, c[2], c[1]) not in taken]
        if not pool:
            sys.exit("faults: no untaken line left")
        number, name, original, mutant = rng.choice(pool)
        table.append({"id": str(next_id), "file": args.file, "line": str(number), "operator": name,
                      "original": original, "mutant": mutant, "check": args.check, "note": ""})
        taken.add((args.file, original, name))
        print(f"faults: drew {next_id}: {args.file}:{number} {name}")
        next_id += 1
    with open(args.table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def check(args):
    table = read_table(args.table)
    if len(table) < 3:
        sys.exit(f"faults: the table has {len(table)} rows, at least three are needed")
    root = subprocess.run(["git", "rev-parse", "--show-toplevel"], capture_output=True, text=True,
                          check=True).stdout.strip()
    tracked = subprocess.run(["git", "ls-files"], cwd=root, capture_output=True, text=True,
                             check=True).stdout.split()
    main_build = os.path.abspath(os.path.join(root, "build"))
    missed = []
    equivalent = [row["id"] for row in table if row.get("note", "").startswith("equivalent")]
    if len(table) - len(equivalent) < 3:
        sys.exit(f"faults: only {len(table) - len(equivalent)} rows are not equivalent, at least three are needed")
    for row in table:
        if args.only and row["id"] not in args.only:
            continue
        if row["id"] in equivalent:
            print(f"faults: row {row['id']}: shown equivalent, not run ({row['note']})")
            continue
        tree = os.path.abspath(os.path.join(args.build, row["id"], "tree"))
        build = os.path.abspath(os.path.join(args.build, row["id"], "build"))
        shutil.rmtree(os.path.dirname(tree), ignore_errors=True)
        for name in tracked:
            os.makedirs(os.path.dirname(os.path.join(tree, name)), exist_ok=True)
            shutil.copy2(os.path.join(root, name), os.path.join(tree, name))
        os.makedirs(build, exist_ok=True)

        # plant the fault where the original line now stands
        path = os.path.join(tree, row["file"])
        if not os.path.exists(path):
            sys.exit(f"faults: row {row['id']}: {row['file']} is gone; remove the row")
        lines = open(path).read().split("\n")
        places = [i for i, text in enumerate(lines) if text == row["original"]]
        if len(places) != 1:
            sys.exit(f"faults: row {row['id']}: its line occurs {len(places)} times in {row['file']}")
        lines[places[0]] = row["mutant"]
        open(path, "w").write("\n".join(lines))

        # run its check, which must fail
        command = row["check"].format(tree=tree, build=build, main_build=main_build)
        print(f"faults: row {row['id']}: {row['file']}:{places[0] + 1} {row['operator']}: {command}",
              flush=True)
        start = time.time()
        result = subprocess.run(command, shell=True, cwd=tree, capture_output=True, text=True,
                                timeout=args.timeout)
        log = os.path.join(args.build, row["id"], "check.log")
        open(log, "w").write(result.stdout + result.stderr)
        seconds = time.time() - start
        if result.returncode == 0:
            print(f"faults: row {row['id']}: NOT CAUGHT after {seconds:.0f} s (log {log})")
            missed.append(row["id"])
        else:
            tail = (result.stdout + result.stderr).strip().split("\n")[-1][:120]
            print(f"faults: row {row['id']}: caught in {seconds:.0f} s: {tail}")
    if missed:
        sys.exit(f"faults: rows not caught: {', '.join(missed)}")
    print("faults: every planted fault was caught")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
drawing = commands.add_parser("draw")
drawing.add_argument("--table", required=True)
drawing.add_argument("--file", required=True)
drawing.add_argument("--check", required=True)
drawing.add_argument("--seed", type=int, required=True)
drawing.add_argument("--count", type=int, default=1)
checking = commands.add_parser("check")
checking.add_argument("--table", required=True)
checking.add_argument("--build", required=True)
checking.add_argument("--only", nargs="*")
checking.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()
draw(arguments) if arguments.command == "draw" else check(arguments)
