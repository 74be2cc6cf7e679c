"""Constraints for the block's timing models, from the functional SDC files."""

import argparse
import re
import sys

# write_timing_model adds the driving cell of the clock port to every arc,
# and the chip times the ports with its own drivers, so the models are
# written without one.
DROPPED = "set_driving_cell"


def commands(text):
    """Split Tcl source into commands, keeping backslash continuations together."""
    command = []
    for line in text.splitlines(keepends=True):
        command.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield "".join(command)
            command = []
    if command:
        yield "".join(command)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    kept = ["# Timing model constraints of agr, generated from %s without %s\n"
            % (" and ".join(args.sdc), DROPPED)]
    dropped = 0
    for path in args.sdc:
        with open(path) as handle:
            text = handle.read()
        kept.append("\n# From %s\n" % path)
        for command in commands(text):
            if re.match(r"\s*%s\b" % DROPPED, command):
                kept.append("# %s dropped for the timing model\n" % DROPPED)
                dropped += 1
            else:
                kept.append(command)
        if not text.endswith("\n"):
            kept.append("\n")

    # A driving cell set any other way, in a loop or a proc, would survive
    # the filter above, so the result is refused instead.
    body = "".join(line for line in kept if not line.lstrip().startswith("#"))
    if re.search(r"\b%s\b" % DROPPED, body):
        sys.exit("handoff_sdc: %s is still called in the result" % DROPPED)

    with open(args.out, "w") as handle:
        handle.write("".join(kept))
    print("handoff_sdc: %s from %d file(s), %d %s dropped"
          % (args.out, len(args.sdc), dropped, DROPPED))


if __name__ == "__main__":
    main()
