#!/usr/bin/env python3

import argparse
import collections
import sys


# A figure file or change list that cannot be read ends the judgement with
# status 2, apart from a verdict of worse figures (status 1).
def fail(message):
    print(f"eco_clock_judge: {message}", file=sys.stderr)
    sys.exit(2)


# FIGURES
def read_figures(path):
    figures = {"insertion": {}, "skew": {}, "crossing": {}, "slew": {}, "pins": {},
               "clocks": collections.defaultdict(set)}
    mode = corner = None
    complete = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if complete:
            fail(f"{path}:{number}: text after the end line")
        if not fields:
            fail(f"{path}:{number}: empty line")
        kind = fields[0]
        try:
            if kind == "mode" and len(fields) == 4 and fields[2] == "corner":
                mode, corner = fields[1], fields[3]
            elif kind == "insertion" and len(fields) == 4:
                figures["insertion"][fields[1]] = (float(fields[2]), [fields[3]])
            elif kind == "skew" and len(fields) == 5:
                figures["skew"][fields[1]] = (float(fields[2]), fields[3:5])
            elif kind == "crossing" and len(fields) == 6:
                figures["crossing"][f"{fields[1]}>{fields[2]}"] = (float(fields[3]), fields[4:6])
            elif kind == "slew" and len(fields) == 4:
                slew = float(fields[2])
                figures["slew"][fields[3]] = max(slew, figures["slew"].get(fields[3], slew))
                figures["clocks"][fields[3]].add(fields[1])
            elif kind == "pin" and len(fields) == 5 and fields[2] in ("input", "output"):
                figures["pins"][fields[1]] = (fields[2], fields[3], fields[4])
            elif kind == "end" and len(fields) == 1:
                complete = True
            else:
                fail(f"{path}:{number}: unparsed line: {line}")
        except ValueError:
            fail(f"{path}:{number}: unparsed number: {line}")
    if not complete:
        fail(f"{path} has no end line, so its report did not finish")
    if mode is None or not figures["insertion"] or not figures["pins"]:
        fail(f"{path} gives no mode, insertion or pin")
    return (mode, corner), figures


def read_changes(path):
    changes = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if (len(fields) < 7 or fields[0] not in ("repeater", "delay") or fields[3] != "cells"
                or "loads" not in fields[4:]):
            fail(f"{path}:{number}: unparsed change: {line}")
        split = fields.index("loads", 4)
        cells, loads = fields[4:split], fields[split + 1:]
        if not cells or not loads:
            fail(f"{path}:{number}: a change without cells or loads: {line}")
        changes.append({"kind": fields[0], "id": f"{fields[1]} {fields[2]}", "cells": cells, "loads": loads,
                        "line": " ".join(fields)})
    return changes


# TREE BEHIND A CHANGE
# Every register and macro clock pin that a change's cells drive, through the
# buffers, inverters and gates of the clock network.
def sinks_behind(pins, cells):
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for pin, (direction, net, _) in pins.items():
        instance = pin.rsplit("/", 1)[0]
        if direction == "input":
            loads[net].append(pin)
        else:
            outputs[instance].append(net)
    found = set()
    seen = set()
    queue = [net for cell in cells for net in outputs.get(cell, [])]
    if not queue:
        fail(f"no clock network output of {' '.join(cells)} in the figures")
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for pin in loads.get(net, []):
            instance = pin.rsplit("/", 1)[0]
            if instance in outputs:
                queue.extend(outputs[instance])
            elif pins[pin][2] in ("register", "macro"):
                found.add(pin)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="figures of the database before, as STEM_MODE_CORNER.fig")
    parser.add_argument("--after", required=True, help="figures with the changes, as STEM_MODE_CORNER.fig")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--keep", help="trial: where the kept changes are listed")
    parser.add_argument("--take-back", help="after the ECO: where the failed changes are listed, and the others in"
                        " the same name with .kept added")
    args = parser.parse_args()

    sessions = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")]
    before, after = {}, {}
    for mode, corner in sessions:
        for figures, stem in ((before, args.before), (after, args.after)):
            key, values = read_figures(f"{stem}_{mode}_{corner}.fig")
            if key != (mode, corner):
                fail(f"{stem}_{mode}_{corner}.fig holds mode {key[0]} corner {key[1]}")
            figures[key] = values
    changes = read_changes(args.changes)
    lines = [f"ECO clock changes: {len(changes)}, tolerance {args.tolerance} ps"]

    # SLEW AT EACH CHANGE
    # The slew that a repeater repairs is the worst at the loads it was put in
    # for; after it, the worst over those loads and the inputs of its cells.
    blame = collections.defaultdict(list)
    behind = {}
    for index, change in enumerate(changes):
        behind[index] = set()
        for key, figures in after.items():
            behind[index] |= sinks_behind(figures["pins"], change["cells"])
        for key in sorted(before):
            # A load that another change of the same session made (a repeater's input) has no slew before.
            slew_before = [before[key]["slew"][pin] for pin in change["loads"] if pin in before[key]["slew"]]
            if not slew_before:
                lines.append(f"{change['kind']} {change['id']} {' '.join(key)}: no load of it is in the database before,"
                             " so it is judged on the figures alone")
                continue
            cell_inputs = [pin for pin, (direction, _, _) in after[key]["pins"].items()
                           if direction == "input" and pin.rsplit("/", 1)[0] in change["cells"]]
            slew_after = [after[key]["slew"].get(pin) for pin in change["loads"] + cell_inputs]
            if None in slew_after or not cell_inputs:
                fail(f"change {change['id']}: a load or cell input has no slew after the ECO in {key}")
            worst_before, worst_after = max(slew_before), max(slew_after)
            reduced = worst_after < worst_before
            if change["kind"] == "repeater" and not reduced:
                blame[index].append(f"slew {worst_before:.1f} -> {worst_after:.1f} ps in {' '.join(key)}")
            lines.append(f"{change['kind']} {change['id']} {' '.join(key)}: slew {worst_before:.1f} -> "
                         f"{worst_after:.1f} ps, {len(change['cells'])} cells, {len(behind[index])} sinks behind")

    # INSERTION, SKEW AND CROSSINGS
    # After the whole ECO, a worse figure behind no clock change comes from
    # the data-path repair (a resized or moved flop whose clock net is routed
    # again) and is listed without failing.
    worse = []
    unattributed = []
    for key in sorted(before):
        for kind in ("insertion", "skew", "crossing"):
            for name in sorted(set(before[key][kind]) | set(after[key][kind])):
                if name not in before[key][kind] or name not in after[key][kind]:
                    fail(f"{kind} {name} is in one of the figure files of {key} only")
                value_before = before[key][kind][name][0]
                value_after, pins = after[key][kind][name]
                verdict = "worse" if value_after > value_before + args.tolerance else "ok"
                blamed = [index for index in behind if behind[index] & set(pins)]
                lines.append(f"{verdict:5} {' '.join(key)} {kind} {name}: {value_before:.1f} -> {value_after:.1f} ps"
                             f" at {' '.join(pins)}"
                             + (f", behind {', '.join(changes[index]['id'] for index in blamed)}" if blamed else ""))
                if verdict == "worse":
                    worse.append((key, kind, name))
                    if not blamed and args.keep:
                        # In the trial, a worse figure behind no change is laid on every change on its clocks,
                        # since the trial changes nothing else than the repeaters and the cells that they move.
                        clocks = set(name.split(">"))
                        blamed = [index for index, change in enumerate(changes)
                                  if clocks & set().union(*(before[key]["clocks"][pin] for pin in change["loads"]))]
                        lines.append(f"      behind no change; laid on the {len(blamed)} changes on its clocks")
                    elif not blamed:
                        unattributed.append((key, kind, name))
                        lines.append("      behind no clock change")
                    for index in blamed:
                        blame[index].append(f"{kind} {name} {value_before:.1f} -> {value_after:.1f} ps in {' '.join(key)}")

    # VERDICT
    kept = [change for index, change in enumerate(changes) if not blame[index]]
    for index, change in enumerate(changes):
        state = "kept" if not blame[index] else "taken back: " + "; ".join(blame[index])
        lines.append(f"{change['kind']} {change['id']}: {state}")
    if args.keep:
        with open(args.keep, "w") as handle:
            for change in kept:
                handle.write(change["id"] + "\n")
        lines.append(f"ECO clock trial: {len(kept)} of {len(changes)} changes kept")
        status = 0
    else:
        failed = [change for change in changes if change not in kept]
        if args.take_back:
            with open(args.take_back, "w") as handle:
                handle.writelines(change["line"] + "\n" for change in failed)
            with open(args.take_back + ".kept", "w") as handle:
                handle.writelines(change["line"] + "\n" for change in kept)
        status = 1 if failed else 0
        lines.append(f"ECO clock check: {'FAIL' if status else 'PASS'}, {len(failed)} of {len(changes)} changes failed, "
                     f"{len(worse)} figures worse, {len(unattributed)} of them behind no clock change")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
