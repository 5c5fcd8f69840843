#!/usr/bin/env python3
# =============================================================================
# source.py : patched copy of a base release's sources
# =============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys

FOLDERS = ("rtl", "tb")


def named_paths(design):
    """Every file and include folder that a design description names."""
    bench = design.get("bench", {})
    paths = list(design.get("files", [])) + list(bench.get("files", []))
    paths += list(design.get("inc", [])) + list(bench.get("inc", []))
    if design.get("model"):
        paths.append(design["model"])
    return paths


def base_inputs(base, description):
    """The description, every file under rtl/ and tb/, and each other file it names."""
    design = json.load(open(os.path.join(base, description)))
    inputs = [os.path.join(base, description)]
    for folder in FOLDERS:
        for root, _, names in os.walk(os.path.join(base, folder)):
            inputs.extend(os.path.join(root, name) for name in names)
    for path in named_paths(design):
        if path.split("/")[0] not in FOLDERS and os.path.isfile(os.path.join(base, path)):
            inputs.append(os.path.join(base, path))
    return sorted(set(inputs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inputs", action="store_true",
                        help="list the base's files that the copy reads, and copy nothing")
    parser.add_argument("base", help="the base release's source tree")
    parser.add_argument("description", help="the level's design description in that tree")
    parser.add_argument("out", nargs="?")
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    if not os.path.isfile(os.path.join(args.base, args.description)):
        sys.exit(f"source: FAIL {args.base} has no design description {args.description}")
    if args.inputs:
        print("\n".join(base_inputs(args.base, args.description)))
        return
    if not args.out:
        sys.exit("source: FAIL no folder for the copy")

    # Fresh copy, the stamp of its inputs aside
    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name != "inputs.sha":
            path = os.path.join(args.out, name)
            shutil.rmtree(path) if os.path.isdir(path) else os.remove(path)
    for path in base_inputs(args.base, args.description):
        target = os.path.join(args.out, os.path.relpath(path, args.base))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)

    for patch in args.patches:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-d", args.out, "-p1", "-s", "--batch", "--no-backup-if-mismatch"],
                                    stdin=handle)
        if result.returncode:
            sys.exit(f"source: FAIL {patch} does not apply to the sources of {args.base}")

    # The copy's description names the copy's files, from the project's root;
    # a path that the base does not hold, such as the specification, stays
    design = json.load(open(os.path.join(args.out, args.description)))
    moved = lambda path: os.path.join(args.out, path) if os.path.exists(os.path.join(args.out, path)) else path
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"].get("inc", [])]
    design["model"] = moved(design["model"])
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
    print(f"source: {args.description} of {args.base} and {len(args.patches)} patches in {args.out}/design.json")


if __name__ == "__main__":
    main()
