#!/usr/bin/env python3
"""The ECO configuration's [frozen] except list against the build.

usage: except_check.py --config TOML --list FILE [--list FILE ...]

Each FILE holds names, one per line, of start cells that the ECO had to
remove: the cells that the patch swept and the fill cells where new cells
now stand. The except list must hold exactly those names, so that it hides
no other change and leaves none of them to fail the frozen check. The
script fails on a name that is in one and not the other, on a missing
list file and on a configuration without [frozen] except.
"""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--list", action="append", required=True)
    args = parser.parse_args()
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    excepted = config.get("frozen", {}).get("except")
    if not excepted:
        sys.exit(f"except_check: {args.config} has no [frozen] except")
    built = set()
    for path in args.list:
        with open(path) as handle:
            names = {line.strip().replace("\\", "") for line in handle if line.strip()}
        built |= names
    excepted = {name.replace("\\", "") for name in excepted}
    extra = sorted(excepted - built)
    missing = sorted(built - excepted)
    if extra or missing:
        sys.exit(f"except_check: {len(extra)} excepted names the build did not remove {extra[:5]}, "
                 f"{len(missing)} removed names not excepted {missing[:5]}")
    print(f"except_check: the {len(excepted)} excepted names are the {len(built)} cells the ECO removed")


if __name__ == "__main__":
    main()
