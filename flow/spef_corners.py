#!/usr/bin/env python3
"""Corner SPEFs from one nominal extraction, by scaling every capacitance."""

import argparse
import re
import sys

# The kit's extraction rules are nominal only. The slow corner takes 12% more capacitance and
# the fast corner 12% less, as sign-off does.
FACTORS = {"slow": 1.12, "fast": 0.88}


def scale(lines, factor):
    section = None
    for line in lines:
        fields = line.split()
        if not fields:
            yield line
            continue
        if fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET" and len(fields) == 3:
                yield f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
                continue
            if keyword in ("*CAP", "*RES", "*CONN", "*END"):
                section = keyword
            elif not re.match(r"\*\d+$", keyword):
                section = None
            yield line
            continue
        if section == "*CAP":
            if len(fields) not in (3, 4):
                raise ValueError(f"unexpected capacitance line: {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            yield " ".join(fields) + "\n"
            continue
        yield line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nominal")
    parser.add_argument("corner", choices=sorted(FACTORS))
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.nominal) as source, open(args.output, "w") as target:
        if "*SPEF" not in source.readline():
            sys.exit(f"{args.nominal} is not a SPEF file")
        source.seek(0)
        target.writelines(scale(source, FACTORS[args.corner]))


if __name__ == "__main__":
    main()
