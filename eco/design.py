#!/usr/bin/env python3
"""Writes the design description of the patched copy, with its paths under the copy."""

import argparse
import json
import os


def under(root, path):
    return os.path.join(root, path)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the frozen design")
    parser.add_argument("root", help="the copy, relative to the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [under(args.root, path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [under(args.root, path) for path in bench["files"]]
    bench["data"] = [under(args.root, path) for path in bench["data"]]
    design["model"] = under(args.root, design["model"])
    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(path):
            raise SystemExit(f"{path} is missing from the patched copy")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
