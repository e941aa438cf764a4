#!/usr/bin/env python3
"""Bad input of make check-crosstalk-fault: a copy of a SPEF file in which every coupling capacitance is written as a
capacitance to ground on the net's own node, as an extraction that does not keep couplings would give it."""

import sys


def main():
    source, target = sys.argv[1:3]
    section = None
    changed = 0
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
            elif section == "*CAP" and len(words) == 4:
                line = f"{words[0]} {words[1]} {words[3]}\n"
                changed += 1
            writing.write(line)
    print(f"{target}: {changed} couplings written as grounded capacitance")
    return 0 if changed else 1


if __name__ == "__main__":
    sys.exit(main())
