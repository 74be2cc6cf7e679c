"""Endpoint slack of the agr copies in the timing harness against agr alone, and the hold check."""

import argparse
import os
import sys

FIELDS = ["slack", "arrival", "required", "launch", "capture", "margin"]


def fail(text):
    print("flat_compare: ERROR %s" % text)
    sys.exit(2)


def read_dump(path):
    """Endpoint figures of one session, refused unless the file is whole."""
    if not os.path.isfile(path):
        fail("no endpoint file %s" % path)
    endpoints = {}
    count = None
    lines = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if line.startswith("# total "):
                count = int(fields[2])
            elif line.startswith("#"):
                continue
            elif len(fields) == len(FIELDS) + 2:
                try:
                    figures = dict(zip(FIELDS, [float(field) for field in fields[1:-1]]))
                except ValueError:
                    fail("%s line %d is not understood: %s" % (path, number, line.strip()))
                figures["check"] = fields[-1]
                lines += 1
                # An endpoint can end paths of several groups, a clock's and
                # a max delay's, and is judged by the worst.
                if fields[0] not in endpoints or figures["slack"] < endpoints[fields[0]]["slack"]:
                    endpoints[fields[0]] = figures
            else:
                fail("%s line %d is not understood: %s" % (path, number, line.strip()))
    if count is None:
        fail("%s has no total line, the session did not finish" % path)
    if count != lines or count == 0:
        fail("%s holds %d paths, its total line says %d" % (path, lines, count))
    return endpoints


def by_copy(endpoints, path):
    copies = {}
    for name, figures in endpoints.items():
        if "/" not in name:
            fail("%s names an endpoint outside the copies: %s" % (path, name))
        copy, inside = name.split("/", 1)
        copies.setdefault(copy, {})[inside] = figures
    if len(copies) != 2:
        fail("%s has endpoints in %d copies, not 2" % (path, len(copies)))
    return copies


def check(arguments):
    copies = by_copy(read_dump(arguments.flat), arguments.flat)
    misses = []
    for copy, endpoints in sorted(copies.items()):
        worst = min(endpoints, key=lambda name: endpoints[name]["slack"])
        print("flat hold check: %s has %d endpoints at FF, worst %.2f ps at %s"
              % (copy, len(endpoints), endpoints[worst]["slack"], worst))
        misses += [(figures["slack"], copy, name) for name, figures in endpoints.items() if figures["slack"] < 0]
    for slack, copy, name in sorted(misses):
        print("MISS hold %s/%s slack %.2f ps" % (copy, name, slack))
    if misses:
        print("flat hold check: FAIL, %d endpoints miss hold at FF" % len(misses))
        sys.exit(1)
    print("flat hold check: pass")


def compare(arguments):
    alone = read_dump(arguments.alone)
    copies = by_copy(read_dump(arguments.flat), arguments.flat)

    lines = ["%-8s %9s %9s %9s %11s %11s %10s %10s %9s %9s" % (
        "copy", "endpoints", "flat only", "alone only", "worst alone", "worst flat",
        "worst gap", "best gap", "over 0.5", "over 2")]
    moved = []
    parts = []
    for copy, endpoints in sorted(copies.items()):
        common = sorted(set(endpoints) & set(alone))
        if not common:
            fail("%s shares no endpoint with %s" % (copy, arguments.alone))
        gaps = {name: endpoints[name]["slack"] - alone[name]["slack"] for name in common}
        worst = min(common, key=lambda name: gaps[name])
        best = max(common, key=lambda name: gaps[name])
        lines.append("%-8s %9d %9d %9d %11.2f %11.2f %10.2f %10.2f %9d %9d" % (
            copy, len(common), len(set(endpoints) - set(alone)), len(set(alone) - set(endpoints)),
            min(alone[name]["slack"] for name in common), min(endpoints[name]["slack"] for name in common),
            gaps[worst], gaps[best],
            sum(1 for gap in gaps.values() if abs(gap) > 0.5), sum(1 for gap in gaps.values() if abs(gap) > 2.0)))
        moved += [(gaps[name], copy, name) for name in common]

        # Gap split into clock and data parts
        for name in common:
            flat, block = endpoints[name], alone[name]
            parts.append((gaps[name], copy, name, {
                "launch": flat["launch"] - block["launch"],
                "capture": flat["capture"] - block["capture"],
                "data": (flat["arrival"] - flat["launch"]) - (block["arrival"] - block["launch"]),
                "margin": flat["margin"] - block["margin"],
                "other": (flat["required"] - flat["capture"] - flat["margin"])
                - (block["required"] - block["capture"] - block["margin"]),
            }))

    # Worst moved endpoints, worse in the harness first
    moved.sort()
    parts.sort(key=lambda part: part[0])
    lines.append("")
    lines.append("%-8s %8s %8s %8s %8s %8s %8s  %s" % (
        "copy", "gap", "launch", "capture", "data", "margin", "crpr", "endpoint"))
    for gap, copy, name, split in parts[:arguments.count] + parts[-3:]:
        lines.append("%-8s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f  %s" % (
            copy, gap, split["launch"], split["capture"], split["data"], split["margin"], split["other"], name))

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    names = []
    for gap, copy, name in moved[:arguments.paths]:
        if name not in names:
            names.append(name)
    with open(arguments.moved, "w") as handle:
        handle.write("\n".join(names) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parts = parser.add_subparsers(dest="part", required=True)
    comparison = parts.add_parser("compare")
    comparison.add_argument("--alone", required=True)
    comparison.add_argument("--flat", required=True)
    comparison.add_argument("--out", required=True)
    comparison.add_argument("--moved", required=True, help="endpoints whose paths get reported")
    comparison.add_argument("--count", type=int, default=10)
    comparison.add_argument("--paths", type=int, default=2)
    hold = parts.add_parser("check")
    hold.add_argument("--flat", required=True)
    arguments = parser.parse_args()
    if arguments.part == "compare":
        compare(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
