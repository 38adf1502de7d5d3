#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# connections_damage.py : connections list with one pin misrouted
# ----------------------------------------------------------------------------

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("connections")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.connections) as source:
        lines = source.read().splitlines()
    rows = [number for number, line in enumerate(lines)
            if line and not line.startswith("#") and not line.startswith("instance\t")]

    # The first listed pin with a named net takes the next other named net of
    # the list, so that the database disagrees on that pin alone.
    for position, number in enumerate(rows):
        fields = lines[number].split("\t")
        if len(fields) != 4 or fields[3] == "-":
            continue
        for other in rows[position + 1:]:
            target = lines[other].split("\t")[3]
            if target not in ("-", fields[3], fields[2]):
                fields[3] = target
                lines[number] = "\t".join(fields)
                break
        else:
            continue
        break
    else:
        sys.exit(f"{args.connections}: no pin to move to another listed net")

    with open(args.out, "w") as out:
        out.write(f"# written by tests/cases/connections_damage.py from {args.connections}\n")
        out.write("\n".join(lines) + "\n")
    print(f"{fields[0]}/{fields[1]}")


if __name__ == "__main__":
    main()
