#!/usr/bin/env python3
"""Bump points for the IR estimate, and its verdict from the analysis log."""
import argparse
import re
import sys


def sources(args):
    text = open(args.bumps).read()
    match = re.search(r"sources\.%s\s*=\s*\[(.*?)\n\]" % re.escape(args.net), text, re.S)
    if not match:
        sys.exit("no sources.%s in %s" % (args.net, args.bumps))
    points = re.findall(r'\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', match.group(1))
    if not points:
        sys.exit("sources.%s in %s lists no point" % (args.net, args.bumps))
    with open(args.out, "w") as out:
        for layer, x, y in points:
            out.write("%s,%s,2,%s\n" % (x, y, args.supply))
    print("%s: %d bump points" % (args.net, len(points)))


def judge(args):
    try:
        log = open(args.log).read()
    except OSError as error:
        sys.exit("FAIL %s: %s" % (args.net, error))
    net = re.search(r"^Net\s*:\s*(\S+)", log, re.M)
    drop = re.search(r"^Percentage drop\s*:\s*([\d.eE+-]+)\s*%", log, re.M)
    worst = re.search(r"^Worstcase IR drop\s*:\s*([\d.eE+-]+)\s*V", log, re.M)
    power = re.search(r"^Total power\s*:\s*([\d.eE+-]+)\s*W", log, re.M)
    if not (net and drop and worst and power) or net.group(1) != args.net:
        sys.exit("FAIL %s: no IR report for the net in %s" % (args.net, args.log))
    percent = float(drop.group(1))
    millivolts = float(worst.group(1)) * 1000
    verdict = "pass" if percent <= args.limit else "FAIL"
    print("%s %s: %.2f%% (%.1f mV) at %.1f mW, at most %.2f%%"
          % (verdict, args.net, percent, millivolts, float(power.group(1)) * 1000, args.limit))
    if verdict != "pass":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    points = commands.add_parser("sources")
    points.add_argument("--bumps", required=True)
    points.add_argument("--net", required=True)
    points.add_argument("--supply", required=True)
    points.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--net", required=True)
    verdict.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()
    if args.command == "sources":
        sources(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
