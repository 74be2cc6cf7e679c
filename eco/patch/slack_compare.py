#!/usr/bin/env python3
"""Endpoints whose setup at SS or hold at FF moved by more than a bound
between the base and the ECO (files of eco/patch/endpoint_slack.tcl)"""
import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit('slack_compare: unparsed line in %s: %s' % (path, line.rstrip()))
            slacks[(fields[0], fields[1], fields[2])] = float(fields[3])
    if not slacks:
        raise SystemExit('slack_compare: %s holds no endpoint' % path)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--bound', type=float, default=2.0)
    args = parser.parse_args()
    base = read(args.base)
    eco = read(args.eco)
    moved = []
    for key, slack in sorted(eco.items()):
        if key in base and abs(slack - base[key]) > args.bound:
            moved.append((slack - base[key], key, base[key], slack))
    common = sum(1 for key in eco if key in base)
    print('slack_compare: %d endpoints in both, %d new, %d moved by more than %.1f ps'
          % (common, len(eco) - common, len(moved), args.bound))
    for delta, (corner, kind, pin), before, after in sorted(moved):
        print('%-5s %-3s %8.2f -> %8.2f ps (%+7.2f)  %s' % (corner, kind, before, after, delta, pin))


if __name__ == '__main__':
    sys.exit(main())
