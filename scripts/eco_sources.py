#!/usr/bin/env python3
"""Sources of an ECO release: a copy of the RTL, bench and design.json with the ECO's patches.

    python3 scripts/eco_sources.py --out build/eco eco/rtl.patch eco/tb.patch ...

The copy goes to OUT/src, and OUT/design.json is the patched design.json with every RTL and
bench file it names taken from OUT/src. The checkout's own files are not touched. A patch that does not
apply exactly (any fuzz, offset file or reject) stops the script, as does a file that the patched
design.json names and that is missing.

The patched tree is built beside OUT/src and then synced into it file by file, so a file whose
content is unchanged is never removed or rewritten while a running check may read it.
"""

import argparse
import filecmp
import json
import os
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "design.json"]


def fail(message):
    print(f"eco_sources: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def sync(new, old):
    """Make folder old equal to folder new, touching only the files that differ."""
    kept = set()
    for folder, _, files in os.walk(new):
        relative = os.path.relpath(folder, new)
        os.makedirs(os.path.join(old, relative), exist_ok=True)
        for name in files:
            path = os.path.normpath(os.path.join(relative, name))
            kept.add(path)
            target = os.path.join(old, path)
            if not os.path.isfile(target) or not filecmp.cmp(os.path.join(new, path), target, shallow=False):
                shutil.copyfile(os.path.join(new, path), target + ".part")
                os.replace(target + ".part", target)
    for folder, _, files in os.walk(old):
        for name in files:
            path = os.path.normpath(os.path.join(os.path.relpath(folder, old), name))
            if path not in kept:
                os.remove(os.path.join(old, path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder under the project's root, such as build/eco")
    parser.add_argument("patches", nargs="+")
    options = parser.parse_args()

    if os.path.isabs(options.out):
        fail("--out must be relative to the project's root, as the sign-off configuration reads it")
    source = os.path.join(options.out, "src")
    staging = os.path.join(options.out, "src.new")
    if os.path.exists(staging):
        shutil.rmtree(staging)
    os.makedirs(staging)
    for name in COPIED:
        if os.path.isdir(name):
            shutil.copytree(name, os.path.join(staging, name))
        else:
            shutil.copy(name, os.path.join(staging, name))

    for patch in options.patches:
        if not os.path.isfile(patch):
            fail(f"missing patch {patch}")
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "--batch", "-d", staging,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            fail(f"{patch} does not apply exactly:\n{result.stdout}{result.stderr}")

    sync(staging, source)
    shutil.rmtree(staging)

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
    text = json.dumps(design, indent=2) + "\n"
    target = os.path.join(options.out, "design.json")
    if not os.path.isfile(target) or open(target).read() != text:
        with open(target + ".part", "w") as handle:
            handle.write(text)
        os.replace(target + ".part", target)
    print(f"eco_sources: {len(options.patches)} patches applied in {source}, design in {options.out}/design.json")


if __name__ == "__main__":
    main()
