#!/usr/bin/env python3
"""Sources of release 1.1: a copy of the 1.0 RTL, bench and design.json with the ECO's patches.

    python3 scripts/eco_sources.py --out build/eco eco/rtl.patch eco/tb.patch ...

The copy goes to OUT/src, and OUT/design.json is the patched design.json with every RTL and
bench file it names taken from OUT/src. The 1.0 files are not touched. A patch that does not
apply exactly (any fuzz, offset file or reject) stops the script, as does a file that the patched
design.json names and that is missing.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "design.json"]


def fail(message):
    print(f"eco_sources: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder under the project's root, such as build/eco")
    parser.add_argument("patches", nargs="+")
    options = parser.parse_args()

    if os.path.isabs(options.out):
        fail("--out must be relative to the project's root, as the sign-off configuration reads it")
    source = os.path.join(options.out, "src")
    if os.path.exists(source):
        shutil.rmtree(source)
    os.makedirs(source)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(source, name))
        else:
            shutil.copy(name, os.path.join(source, name))

    for patch in options.patches:
        if not os.path.isfile(patch):
            fail(f"missing patch {patch}")
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--batch", "-d", source,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            fail(f"{patch} does not apply exactly:\n{result.stdout}{result.stderr}")

    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        if path.split("/", 1)[0] in ("rtl", "tb"):
            path = os.path.join(source, path)
        if not os.path.isfile(path):
            fail(f"design.json names a missing file {path}")
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    for path in design["bench"].get("data", []):
        moved(path)
    with open(os.path.join(options.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_sources: {len(options.patches)} patches applied in {source}, design in {options.out}/design.json")


if __name__ == "__main__":
    main()
