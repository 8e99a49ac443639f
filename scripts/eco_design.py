#!/usr/bin/env python3
"""Design description of a patched copy: every source and include folder that the copy holds is
taken from the copy, the rest (models, cases) from the checkout, and an RTL source that the copy
lacks is left out."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        candidate = os.path.join(args.copy, path)
        return candidate if os.path.exists(candidate) else path

    # a source that a patch deleted from the copy's RTL leaves the design
    def kept(path):
        return not (path.startswith("rtl/") and os.path.isdir(os.path.join(args.copy, "rtl"))
                    and not os.path.exists(os.path.join(args.copy, path)))

    design["files"] = [moved(path) for path in design["files"] if kept(path)]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    if design.get("model"):
        design["model"] = moved(design["model"])
    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(path) for path in bench["files"] if kept(path)]
        bench["inc"] = [moved(path) for path in bench.get("inc") or []]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
