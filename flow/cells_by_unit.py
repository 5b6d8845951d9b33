#!/usr/bin/env python3
# =============================================================================
# cells_by_unit.py  Cells of flat netlists counted by unit
# =============================================================================
#
# Synthesis is flat, so a logic cell is given to the unit of the first register,
# clock gate or macro that it drives, found breadth first through its loads.
# Cells that reach none (port buffers, ties, output logic) are counted apart.

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "YN", "Q", "QN", "CON", "SN", "GCLK", "rd_out", "rdata_out", "L", "H"}
STATE_CELLS = ("DFF", "SDF", "ICG", "fakeram", "fakeregfile")
SEARCH_WIDTH = 2000

UNIT_NAMES = {
    "u_exchange_tracker":   "exchange tracker",
    "u_recovery_qualifier": "recovery qualifier",
    "u_action_builder":     "action builder",
    "u_register_port":      "register port",
    "u_verdict_output":     "verdict output",
    "u_timeout_scanner":    "timeout scanner",
    "u_intake":             "intake",
    "u_core_reset":         "reset synchronizers",
    "u_reg_reset":          "reset synchronizers",
}
OTHER = "ports and ties"


def read_instances(path):
    text = open(path).read()
    start = text.find("module recovery_engine")
    if start < 0:
        sys.exit(f"cells_by_unit: no module recovery_engine in {path}")
    body = text[start:text.index("endmodule", start)]
    instances = []
    pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
    for cell, name, connections in pattern.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        instances.append((cell, name.lstrip("\\"), pins))
    if not instances:
        sys.exit(f"cells_by_unit: no instances read from {path}")
    return instances


def count(path):
    instances = read_instances(path)
    loads = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if net and pin not in OUTPUT_PINS:
                loads[net].append(index)

    owner = {}
    for index, (cell, name, pins) in enumerate(instances):
        match = re.match(r"(u_\w+)\.", name)
        if match and any(kind in cell for kind in STATE_CELLS):
            owner[index] = UNIT_NAMES.get(match.group(1), match.group(1))

    counts = collections.Counter()
    for index, (cell, name, pins) in enumerate(instances):
        if index in owner:
            counts[owner[index]] += 1
            continue
        seen = {index}
        front = [index]
        unit = None
        while front and unit is None:
            following = []
            for current in front:
                for pin, net in instances[current][2].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for load in loads.get(net, []):
                        if load in owner:
                            unit = owner[load]
                            break
                        if load not in seen:
                            seen.add(load)
                            following.append(load)
                    if unit:
                        break
                if unit:
                    break
            front = following[:SEARCH_WIDTH]
        counts[unit or OTHER] += 1
    return counts, len(instances)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--reference-name", default="reference")
    parser.add_argument("--design", required=True)
    parser.add_argument("--design-name", default="design")
    args = parser.parse_args()

    reference, reference_total = count(args.reference)
    design, design_total = count(args.design)
    order = [name for name in dict.fromkeys(UNIT_NAMES.values())] + [OTHER]
    order += sorted((set(reference) | set(design)) - set(order))

    print(f"{'Unit':26s} {args.reference_name:>12s} {args.design_name:>12s}")
    for unit in order:
        print(f"{unit:26s} {reference[unit]:12,d} {design[unit]:12,d}")
    print(f"{'total':26s} {reference_total:12,d} {design_total:12,d}")


if __name__ == "__main__":
    main()
