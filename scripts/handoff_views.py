#!/usr/bin/env python3
"""Hand-off set of kvc_slice: the layout's views copied into one folder and listed in views.txt."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

TOP = "kvc_slice"
CORNERS = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]
MODES = ["func", "shift", "capture", "bist"]
# Speed grades: the name's suffix, the grade and the core clock's period in ps, the SDC's unit
GRADES = [("1000", "1.0 GHz", 1000.0), ("1150", "1.15 GHz", 869.0)]
# Mode: the clock whose period the SDC must hold at the grade's, where the mode runs at it
GRADE_CLOCK = {"func": "clk", "capture": "clk", "bist": "clk"}


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def views(results, chains):
    """(name in the hand-off set, source, what it is)"""
    listed = [(f"{TOP}.gds", os.path.join(results, "6_final.gds"), "layout, SRAMs as empty boxes of their LEF size"),
              (f"{TOP}.lef", os.path.join(results, f"{TOP}.lef"), "abstract"),
              (f"{TOP}.v", os.path.join(results, "6_final.v"), "final netlist, scan stitched")]
    for corner, tag in CORNERS:
        listed.append((f"{TOP}_{corner}.lib", os.path.join(results, f"{TOP}_{corner}.lib"), f"timing model at {tag}"))
    for corner, tag in CORNERS:
        listed.append((f"{TOP}_{corner}.spef", os.path.join(results, "6_final.spef"),
                       f"parasitics for {tag}, the single extraction"))
    for suffix, grade, _ in GRADES:
        for mode in MODES:
            listed.append((f"{TOP}_{mode}_{suffix}.sdc", os.path.join(results, f"6_final_{mode}_{suffix}.sdc"),
                           f"constraints, {mode} mode, {grade} grade"))
    listed.append((f"{TOP}_chains.csv", chains, "scan chain description"))
    return listed


def place(source, target, copies):
    """Copy a view into the set, or link it to a copy already made of the same source.

    Each view is written under a new name and then moved over the old one, so a link left by an
    earlier run is never written through.
    """
    temporary = target + ".part"
    if os.path.lexists(temporary):
        os.remove(temporary)
    key = os.path.realpath(source)
    if key in copies:
        os.link(copies[key], temporary)
    elif os.path.realpath(target) == key:
        return
    else:
        shutil.copyfile(source, temporary)
    os.replace(temporary, target)
    copies.setdefault(key, target)


def git(root, *words):
    result = subprocess.run(["git", "--no-optional-locks", "-C", root, *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def check_grades(results):
    """Each grade's SDC must clock the core at the grade's period in the modes that run at it."""
    lines = []
    for suffix, grade, period in GRADES:
        for mode in MODES:
            path = os.path.join(results, f"6_final_{mode}_{suffix}.sdc")
            with open(path) as handle:
                text = handle.read()
            clock = GRADE_CLOCK.get(mode)
            if clock is None:
                continue
            found = re.findall(r"^create_clock\s+-name\s+" + clock + r"\s+-period\s+([0-9.]+)", text, flags=re.M)
            if len(found) != 1:
                raise Failure(f"{path} has {len(found)} create_clock lines for {clock}, not 1")
            if abs(float(found[0]) - period) > 0.01:
                raise Failure(f"{path} clocks {clock} at {found[0]} ps, not the {grade} grade's {period:.0f} ps")
            lines.append(f"{TOP}_{mode}_{suffix}.sdc: {clock} at {float(found[0]):.0f} ps, the {grade} grade")
    return lines


def signoff_lines(path, gds_path, gds_sha, def_path):
    if not path or not os.path.isfile(path):
        return [f"No sign-off report was found{f' at {path}' if path else ''}."]
    with open(path) as handle:
        report = json.load(handle)
    lines = [f"Sign-off report {path}: verdict {report.get('verdict', 'missing')}, "
             f"release {str(report.get('release', 'missing')).lower()}."]
    failed = [name for name, check in report.get("checks", {}).items() if check.get("status") in ("fail", "open")]
    if failed:
        lines.append(f"Checks failed or open: {', '.join(failed)}.")
    # By path, since a run may also read another layout (the start of a frozen comparison)
    read = {os.path.normpath(name): digest for name, digest in report.get("inputs", {}).items()}
    for label, name, digest in (("GDS", os.path.normpath(gds_path), gds_sha),
                                ("DEF", os.path.normpath(def_path), sha256(def_path))):
        if name not in read:
            lines.append(f"The report holds no sha256 of the {label} it read.")
        elif read[name] == digest:
            lines.append(f"The {label} it read ({read[name]}) is this set's.")
        else:
            lines.append(f"The {label} it read ({read[name]}) is NOT this set's ({digest}).")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="the layout's results folder")
    parser.add_argument("--chains", required=True, help="chain description written by chain_description.py")
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("--signoff-report", action="append", default=[],
                        help="report.json of a sign-off run, once for each speed grade")
    options = parser.parse_args()

    listed = views(options.results, options.chains)
    missing = [source for _, source, _ in listed if not os.path.isfile(source)]
    final_def = os.path.join(options.results, "6_final.def")
    if not os.path.isfile(final_def):
        missing.append(final_def)
    if missing:
        raise Failure("missing views: " + ", ".join(sorted(set(missing))))

    grade_lines = check_grades(options.results)

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    commit = git(root, "rev-parse", "HEAD").strip()
    changed = [line for line in git(root, "status", "--porcelain", "--untracked-files=no").splitlines() if line]

    # Copy, then hash what was written
    os.makedirs(options.out, exist_ok=True)
    copies = {}
    rows = []
    for name, source, text in listed:
        target = os.path.join(options.out, name)
        place(source, target, copies)
        rows.append((name, os.path.getsize(target), sha256(target), source, text))
    gds_sha = rows[0][2]

    lines = [f"Hand-off set of {TOP}, written by scripts/handoff_views.py. Generated, do not edit.",
             "",
             f"Results folder: {options.results}",
             f"Checkout: commit {commit}, " +
             (f"dirty ({len(changed)} tracked files changed)." if changed else "clean."),
             ""]
    if not options.signoff_report:
        lines += signoff_lines(None, None, None, None)
    for report in options.signoff_report:
        lines += signoff_lines(report, os.path.join(options.results, "6_final.gds"), gds_sha, final_def)
    lines += ["",
              "One layout is signed off at two speed grades, and each grade has its own constraints in each mode:",
              "kvc_slice_MODE_1000.sdc for 1.0 GHz and kvc_slice_MODE_1150.sdc for 1.15 GHz.",
              *grade_lines,
              "",
              "The three SPEF files are one extraction, because the kit has a single set of extraction rules.",
              "Every corner reads the same parasitics, and only the Liberty differs.",
              ""]
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'view':<{width}}  {'bytes':>11}  {'sha256':<64}  from")
    for name, size, digest, source, text in rows:
        lines.append(f"{name:<{width}}  {size:>11}  {digest}  {source} ({text})")

    with open(os.path.join(options.out, "views.txt.part"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(os.path.join(options.out, "views.txt.part"), os.path.join(options.out, "views.txt"))
    print("\n".join(lines[:8]))
    print(f"PASS hand-off set: {len(rows)} views in {options.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
