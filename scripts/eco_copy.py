#!/usr/bin/env python3
"""Make the patched copy of the frozen design for an ECO.

The frozen design's RTL, testbench, model, test cases and design file are
copied into a folder of build/, and the ECO's patches are applied to the
copy in the order given. The copy's design file and benches then name the
copy's own files, so that the sign-off and the benches read the patched
design from the project root.

A patch that no longer applies stops the script with a message, and the
copy is left as it was. A copy whose content equals the last one is kept,
file dates and all, so that nothing built from it is made again.
"""

import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys

TREES = ["rtl", "tb", "model", "tests/cases", "design.json"]
CASES = "tests/cases/"


def same_tree(left, right):
    compare = filecmp.dircmp(left, right)
    if compare.left_only or compare.right_only or compare.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(left, right, compare.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(os.path.join(left, d), os.path.join(right, d)) for d in compare.common_dirs)


def relocate(copy, out):
    """Points the copy's design file and benches at the copy's files."""
    path = os.path.join(copy, "design.json")
    design = json.load(open(path))
    inside = lambda name: any(name == t or name.startswith(t.rstrip("/") + "/") for t in TREES)
    moved = lambda name: f"{out}/{name}" if inside(name) else name
    design["files"] = [moved(f) for f in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(f) for f in bench["files"]]
    bench["data"] = [moved(f) for f in bench["data"]]
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    for folder, _, files in os.walk(os.path.join(copy, "tb")):
        for name in files:
            source = os.path.join(folder, name)
            text = open(source).read()
            if CASES in text:
                with open(source, "w") as handle:
                    handle.write(text.replace(f'"{CASES}', f'"{out}/{CASES}'))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out", help="folder of the copy, relative to the project root")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    staging = args.out.rstrip("/") + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    for tree in TREES:
        target = os.path.join(staging, tree)
        if os.path.isdir(tree):
            shutil.copytree(tree, target)
        else:
            os.makedirs(os.path.dirname(target) or staging, exist_ok=True)
            shutil.copy2(tree, target)

    for patch in args.patches:
        command = ["patch", "-p1", "--batch", "--forward", "--silent", "-d", staging, "-i", os.path.abspath(patch)]
        check = subprocess.run(command + ["--dry-run"], capture_output=True, text=True)
        if check.returncode != 0:
            shutil.rmtree(staging)
            sys.exit(f"eco copy: {patch} no longer applies to the frozen design:\n{check.stdout}{check.stderr}"
                     f"eco copy: the files that it patches have changed; make the patch again against them")
        subprocess.run(command, check=True)
    relocate(staging, args.out.rstrip("/"))

    if os.path.isdir(args.out) and same_tree(staging, args.out):
        shutil.rmtree(staging)
        print(f"eco copy: {args.out} is unchanged")
        return
    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(staging, args.out)
    print(f"eco copy: {args.out} made from the frozen design and {len(args.patches)} patches")


if __name__ == "__main__":
    main()
