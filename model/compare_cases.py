#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_cases.py
# Checks regenerated cases against the locked release 1.1 cases
# ----------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

FLAGS = (1 << 20) | (1 << 19)


def read_beats(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def compare_expect(old_path, new_path, problems):
    old, new = read_beats(old_path), read_beats(new_path)
    if len(old) != len(new):
        problems.append(f"{new_path}: {len(new)} beats, locked {len(old)}")
        return 0, len(old)
    changed = 0
    for index, (before, after) in enumerate(zip(old, new)):
        difference = before ^ after
        if not difference:
            continue
        changed += 1
        plain = (before >> 61) & 1 == 0
        if not plain or difference & ~FLAGS or before & FLAGS:
            problems.append(f"{new_path}: beat {index} {before:016x} became {after:016x}")
    return changed, len(old)


def main():
    parser = argparse.ArgumentParser(description="Regenerated cases may differ from the locked ones "
                                                 "only in the edge flags of plain beats.")
    parser.add_argument("locked", help="case folder of release 1.1, such as tests/cases")
    parser.add_argument("regenerated", help="case folder written by the patched model")
    args = parser.parse_args()
    locked, regenerated = Path(args.locked), Path(args.regenerated)

    problems = []
    for folder in sorted(path for path in locked.iterdir() if path.is_dir()):
        counts = []
        for old_file in sorted(folder.iterdir()):
            new_file = regenerated / folder.name / old_file.name
            if not new_file.exists():
                problems.append(f"{new_file}: missing")
            elif old_file.name.startswith("expect_"):
                changed, total = compare_expect(old_file, new_file, problems)
                counts.append(f"{old_file.stem[7:]} {changed} of {total}")
            elif old_file.read_bytes() != new_file.read_bytes():
                problems.append(f"{new_file}: differs from the locked file")
        print(f"{folder.name:12s} changed beats: {', '.join(counts)}")
    for folder in sorted(path for path in regenerated.iterdir() if path.is_dir()):
        if not (locked / folder.name).is_dir():
            print(f"{folder.name:12s} new case")

    for problem in problems[:20]:
        print(problem)
    if problems:
        print(f"FAIL: {len(problems)} differences beyond the edge flags")
        return 1
    print("PASS: only the edge flags of plain beats changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
