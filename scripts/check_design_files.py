#!/usr/bin/env python3
"""Holds the file lists of the designs' JSON to rtl/files.f and tb/files.f; --write rewrites them."""

import argparse
import json
import re
import sys
from pathlib import Path

PARTITION = "pcf_part"
MODELS = "rtl/lib/model/"


def read_list(path):
    if not path.is_file():
        raise SystemExit(f"FAIL: {path} is missing")
    names = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(("#", "//", "+", "-")):
            continue
        names.append(line)
    if not names:
        raise SystemExit(f"FAIL: {path} lists no files")
    return names


def code_of(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def partition_files(root, names):
    """The files that the partition needs: its own module's file and, transitively, what that names.

    The partition's bench takes the rest of the RTL, and macro models are left to the sign-off configuration.
    """
    texts = {}
    for name in names:
        path = root / name
        if not path.is_file():
            raise SystemExit(f"FAIL: {name} is listed but missing")
        texts[name] = code_of(path.read_text(errors="replace"))
    defines = {}
    for name, text in texts.items():
        for unit in re.findall(r"^\s*(?:module|package|interface)\s+(?:automatic\s+)?(\w+)", text, re.M):
            defines[unit] = name
    if PARTITION not in defines:
        raise SystemExit(f"FAIL: no listed file defines {PARTITION}")
    needed, waiting = set(), [defines[PARTITION]]
    while waiting:
        name = waiting.pop()
        if name in needed:
            continue
        needed.add(name)
        for word in set(re.findall(r"\b\w+\b", texts[name])):
            if word in defines and defines[word] != name:
                waiting.append(defines[word])
    return [name for name in names if name in needed]


def expected(root):
    rtl = [name for name in read_list(root / "rtl/files.f") if not name.startswith(MODELS)]
    bench = read_list(root / "tb/files.f")
    part = partition_files(root, rtl)
    rest = [name for name in rtl if name not in part]
    return {
        "designs/pcf_top.json": {"files": rtl, "bench.files": bench},
        "designs/pcf_part.json": {"files": part, "bench.files": rest + bench},
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent)
    parser.add_argument("--write", action="store_true", help="rewrite the lists")
    args = parser.parse_args()

    failed = 0
    for design, lists in expected(args.root).items():
        path = args.root / design
        if not path.is_file():
            raise SystemExit(f"FAIL: {design} is missing")
        stated = json.loads(path.read_text())
        for key, wanted in lists.items():
            table, _, field = key.rpartition(".")
            holder = stated[table] if table else stated
            if holder.get(field) == wanted:
                print(f"pass {design} {key}: {len(wanted)} files")
            elif args.write:
                holder[field] = wanted
                print(f"wrote {design} {key}: {len(wanted)} files")
            else:
                given = holder.get(field) or []
                missing = [name for name in wanted if name not in given]
                extra = [name for name in given if name not in wanted]
                print(f"FAIL {design} {key}: missing {missing or 'none'}, extra {extra or 'none'}"
                      + (", order differs" if not missing and not extra else ""))
                failed += 1
        if args.write:
            path.write_text(json.dumps(stated, indent=2) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
