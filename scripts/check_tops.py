#!/usr/bin/env python3
# Top comparison of the two parts

import argparse
import difflib
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def design(path):
    """Top module, top file and correlator count of a design file."""
    settings = json.loads((ROOT / path).read_text())
    top = settings["top"]
    files = [name for name in settings["files"] if Path(name).stem == top]
    if len(files) != 1:
        raise SystemExit(f"FAIL {path} lists {len(files)} files named for its top {top}")
    defines = dict(define.split("=", 1) for define in settings["bench"].get("defines", []) if "=" in define)
    return top, ROOT / files[0], defines.get("NUM_CORRELATORS")


def edited(text, case):
    """The text with the case file's from line replaced by its to line."""
    lines = dict(re.findall(r"^(from|to): (.*)$", case.read_text(), flags=re.M))
    if set(lines) != {"from", "to"}:
        raise SystemExit(f"FAIL {case} needs one from: line and one to: line")
    if text.count(lines["from"] + "\n") != 1:
        raise SystemExit(f"FAIL the line of {case} is not in the top exactly once")
    print(f"replacing '{lines['from'].strip()}' with '{lines['to'].strip()}' from {case}")
    return text.replace(lines["from"] + "\n", lines["to"] + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--first", default="design.json", help="design file of the four-correlator part")
    parser.add_argument("--second", default="designs/pictor8.json", help="design file of the other part")
    parser.add_argument("--case", type=Path, help="compare with one line of the second top changed as this file gives")
    arguments = parser.parse_args()

    # Read both tops and the second part's correlator count
    first_top, first_file, _ = design(arguments.first)
    second_top, second_file, count = design(arguments.second)
    if count is None:
        print(f"FAIL {arguments.second} gives no NUM_CORRELATORS define")
        print("TOPS FAIL")
        return 1
    print(f"comparing {first_file.relative_to(ROOT)} ({first_top}) with {second_file.relative_to(ROOT)} "
          f"({second_top}, NUM_CORRELATORS={count})")
    first = first_file.read_text()
    second = second_file.read_text()
    if arguments.case:
        second = edited(second, arguments.case)

    # Allow exactly the module line and the core instance line to differ
    allowed = [
        (rf"module {re.escape(first_top)} \(", rf"module {re.escape(second_top)} \("),
        (r"(\s*)pictor_core u_core \(", rf"(\s*)pictor_core #\(\.NUM_CORRELATORS\({count}\)\) u_core \("),
    ]
    first_lines = first.splitlines()
    second_lines = second.splitlines()
    found = []
    failures = []
    matcher = difflib.SequenceMatcher(a=first_lines, b=second_lines, autojunk=False)
    for tag, a0, a1, b0, b1 in matcher.get_opcodes():
        if tag == "equal":
            continue
        if tag != "replace" or a1 - a0 != b1 - b0:
            failures.append(f"lines {a0 + 1} to {a1} against {b0 + 1} to {b1} are {tag}d, not changed in place")
            continue
        for old, new, number in zip(first_lines[a0:a1], second_lines[b0:b1], range(a0 + 1, a1 + 1)):
            print(f"  line {number}: '{old.strip()}' against '{new.strip()}'")
            kinds = [k for k, (left, right) in enumerate(allowed)
                     if (a := re.fullmatch(left, old)) and (b := re.fullmatch(right, new)) and a.groups() == b.groups()]
            if kinds:
                found += kinds
            else:
                failures.append(f"line {number} differs: '{old.strip()}' against '{new.strip()}'")
    for kind, (left, _) in enumerate(allowed):
        if found.count(kind) != 1:
            failures.append(f"the line matching '{left}' differs {found.count(kind)} times, expected once")
    for text in failures:
        print(f"  FAIL {text}")
    print(f"{len(failures)} failures")
    print("TOPS FAIL" if failures else "TOPS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
