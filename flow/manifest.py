#!/usr/bin/env python3
#------------------------------------------------------------------------------
# manifest.py -- list of the hand-off views with their origin
#------------------------------------------------------------------------------

import hashlib
import os
import subprocess
import sys

MODES = ["func", "func_fresh", "shift", "shift_fresh"]
CORNERS = {"SS": "0.63 V, 100 C", "TT": "0.70 V, 25 C", "FF": "0.77 V, 0 C"}
AGES = {"aged": "aged (ten-year derate)", "fresh": "fresh"}

# File, contents, generator
VIEWS = [
    ("recovery_engine.gds", "merged layout of the block", "Makefile (GDS merge of the final DEF)"),
    ("recovery_engine.lef", "abstract: outline, pins, blockages", "flow/handoff.tcl"),
]
for corner, condition in CORNERS.items():
    for age, meaning in AGES.items():
        VIEWS.append((f"recovery_engine_{corner}_{age}.lib",
                      f"Liberty timing view at {corner} ({condition}), {meaning}", "flow/handoff.tcl"))
VIEWS += [
    ("recovery_engine.v", "final netlist after routing and the ECO stage", "flow/finish.tcl"),
    ("recovery_engine_synth.v", "synthesized netlist", "synthesis (tools/synth.tcl)"),
    ("recovery_engine.spef", "extracted parasitics of the routed block", "flow/finish.tcl"),
]
for mode in MODES:
    VIEWS.append((f"sdc/{mode}.sdc", f"resolved SDC of mode {mode}", "flow/reports.tcl"))
for mode in MODES:
    VIEWS.append((f"reports/{mode}", f"timing reports of mode {mode} at SS, TT and FF", "flow/reports.tcl"))
VIEWS.append(("clock_wire_length.rpt", "clock wire length by layer, trunk and leaf nets apart",
              "checks/clock_layers.tcl"))
VIEWS.append(("reports/leakage.rpt", "leakage at SS (0.63 V, 100 C) and cells by threshold",
              "flow/leakage.tcl"))


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def digest(path):
    sha = hashlib.sha256()
    if os.path.isdir(path):
        names = sorted(os.listdir(path))
        if not names:
            sys.exit(f"manifest: {path} is empty")
        for name in names:
            with open(os.path.join(path, name), "rb") as view:
                sha.update(name.encode() + b"\0" + view.read())
    else:
        with open(path, "rb") as view:
            sha.update(view.read())
    return sha.hexdigest()[:16]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: manifest.py HANDOFF_FOLDER VIEWS_FOLDER")
    folder, committed = sys.argv[1:]

    # A view built from uncommitted changes cannot name its commit.
    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    if changed:
        commit += " with uncommitted changes"

    missing = [name for name, _, _ in VIEWS if not os.path.exists(os.path.join(folder, name))]
    if missing:
        sys.exit(f"manifest: missing views: {', '.join(missing)}")

    rows = [(name, what, generator, digest(os.path.join(folder, name))) for name, what, generator in VIEWS]
    heads = ("File", "Contents", "Generator", "SHA-256 (first 16)")
    widths = [max(len(row[column]) for row in rows + [heads]) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)

    lines = [
        "Recovery engine hand-off views",
        "==============================",
        "",
        f"Built from commit {commit} by make handoff, written by flow/manifest.py.",
        f"The LEF and the Liberty views are also committed in {committed.rstrip('/')}/.",
        "",
        "The views in this folder are listed below.",
        "",
        rule,
        "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(),
        rule,
    ]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)

    with open(os.path.join(folder, "MANIFEST.rst"), "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} views from {commit}")


if __name__ == "__main__":
    main()
