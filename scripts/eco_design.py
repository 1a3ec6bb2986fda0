#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design JSON of the patched copy")
    parser.add_argument("--source", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.source)
    design = json.loads(Path(args.design).read_text())

    # Every RTL and bench file is taken from the patched copy; test data, documents and
    # the flow stay where they are.
    def moved(path):
        copy = source / path
        if not copy.exists():
            sys.exit(f"eco_design: {copy} is missing")
        return str(copy)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {args.out} names the patched copy in {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
