#!/usr/bin/env python3

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

STAGES = [
    ("synth", ["constraints/func.sdc", "scripts/check_synth_copies.py"], ["SYNTHESIS", "MACROS", "CORNERS"],
     "1_synth.odb"),
    ("floorplan", ["flow/outline.tcl", "flow/macros.tcl", "flow/pins.tcl", "flow/tapcell.tcl", "flow/pdn.tcl",
                   "flow/scan_swap.tcl"],
     ["FLOORPLAN", "ROUTING"], "2_floorplan.odb"),
    ("place", ["flow/global_place.tcl", "flow/divider.tcl", "flow/scan_stitch.tcl", "flow/resize_pre.tcl",
               "flow/supplies.tcl", "flow/place_repair.tcl", "constraints/scan_ports.sdc"], ["PLACEMENT"], "3_place.odb"),
    ("cts", ["flow/cts_*.tcl", "flow/post_cts.tcl", "flow/gate_clocks.tcl"], ["CLOCK TREE"], "4_cts.odb"),
    ("route", ["flow/grt_pre.tcl", "flow/grt_repair.tcl", "flow/eco_open.tcl", "flow/eco_hold.tcl",
               "flow/eco_legalize.tcl", "scripts/timing_report.tcl"], ["GLOBAL ROUTE", "DETAILED ROUTE"],
     "5_3_fillcell.odb"),
    ("eco-trial", ["flow/eco_open.tcl", "flow/eco_extract.tcl", "flow/eco_clock_*.tcl", "flow/eco_legalize.tcl",
                   "flow/eco_route.tcl", "flow/eco_clock_figures.sh", "scripts/clock_tree_report.tcl",
                   "scripts/eco_clock_judge.py"], ["ECO"], "5_4_eco_clock_kept.txt"),
    ("eco", ["flow/eco*.tcl", "flow/eco_clock_figures.sh", "scripts/timing_report.tcl", "scripts/clock_tree_report.tcl",
             "scripts/eco_clock_judge.py"], ["ECO"], "5_route.odb"),
    ("final", ["flow/final_pre.tcl", "flow/layer_rc.tcl"], ["FINISH"], "6_final.gds"),
]


def config_sections(path):
    sections = {}
    name = None
    for line in open(path):
        match = re.match(r"# ([A-Z][A-Z ]+)$", line.rstrip("\n"))
        if match:
            name = match.group(1)
        if name:
            sections[name] = sections.get(name, "") + line
    return sections


def input_files(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            sys.exit(f"stages: input {pattern} not found")
        files += found
    return files


def synth_sources():
    design = json.load(open(os.path.join(ROOT, "design.json")))
    return [os.path.join(ROOT, name) for name in design["files"]]


# The Makefile's settings (the lines before its STAGES heading) and the recipes
# of each stage's own target and of its parts (route-hold for route).
def makefile_parts(name):
    text = open(os.path.join(ROOT, "Makefile")).read()
    header = text.split("\n# STAGES\n")[0]
    recipes = [match.group(0) for match in re.finditer(rf"^{name}(?:-[a-z]+)?:.*\n(?:\t.*\n)*", text, re.M)]
    if not recipes or not recipes[0].startswith(f"{name}:"):
        sys.exit(f"stages: the Makefile has no target {name}")
    return header, "".join(recipes)


# A stage's key covers the key of the stage before, its input files, its
# section of flow/config.mk and its recipe in the Makefile (with the Makefile's
# settings for synthesis). File dates play no part, so a fresh checkout of the
# same files reuses a kept build folder. Synthesis reads only the RTL list of
# design.json, so a change to the bench's entries there keeps the layout.
def stage_key(previous, stage, sections):
    name, patterns, section_names, _ = stage
    digest = hashlib.sha256(previous.encode())
    header, recipe = makefile_parts(name)
    if name == "synth":
        digest.update(header.encode())
        digest.update(json.dumps(json.load(open(os.path.join(ROOT, "design.json")))["files"]).encode())
    digest.update(recipe.encode())
    files = input_files(patterns) + (synth_sources() if name == "synth" else [])
    for path in files:
        digest.update(os.path.relpath(path, ROOT).encode())
        digest.update(open(path, "rb").read())
    for section in section_names:
        if section not in sections:
            sys.exit(f"stages: flow/config.mk has no section {section}")
        digest.update(sections[section].encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--through", default="final", choices=[stage[0] for stage in STAGES])
    parser.add_argument("--build", default=os.path.join(ROOT, "build/flow"))
    parser.add_argument("--cores", default="8")
    parser.add_argument("--dry-run", action="store_true")
    args = parser.parse_args()

    results = os.path.join(args.build, "results/asap7/uplink_converter/base")
    stamps = os.path.join(args.build, "stamps")
    os.makedirs(stamps, exist_ok=True)
    sections = config_sections(os.path.join(ROOT, "flow/config.mk"))

    key = ""
    stale = False
    for stage in STAGES:
        name, _, _, output = stage
        key = stage_key(key, stage, sections)
        stamp = os.path.join(stamps, name)
        kept = open(stamp).read().strip() if os.path.exists(stamp) else ""
        stale = stale or kept != key or not os.path.exists(os.path.join(results, output))
        if not stale:
            print(f"stages: {name} is up to date")
        elif args.dry_run:
            print(f"stages: {name} would run")
        else:
            if os.path.exists(stamp):
                os.remove(stamp)
            print(f"stages: {name} runs", flush=True)
            start = time.time()
            status = subprocess.call(["make", "--no-print-directory", name, f"BUILD={args.build}",
                                      f"NUM_CORES={args.cores}"], cwd=ROOT)
            minutes = (time.time() - start) / 60
            if status != 0:
                print(f"stages: {name} failed after {minutes:.1f} min")
                return 1
            with open(stamp, "w") as handle:
                handle.write(key + "\n")
            print(f"stages: {name} done in {minutes:.1f} min", flush=True)
        if name == args.through:
            break
    return 0


if __name__ == "__main__":
    sys.exit(main())
