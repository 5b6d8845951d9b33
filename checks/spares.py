#!/usr/bin/env python3
# ============================================================================
# spares.py
# Spare islands, spare buffers and their ties on a layout
# ============================================================================

import argparse
import collections
import re
import sys

ISLAND = re.compile(r"^spare_i(\d+)_")
BUFFER_SITE = re.compile(r"^spare_b(\d+)_")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


class Fault(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
                continue
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                section = "nets" if text.startswith("NETS ") else "special"
                continue
            if text.startswith("END "):
                section = None
                statement = ""
                continue
            if section not in ("components", "nets"):
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                raise Fault(f"unparsed line in {section}: {' '.join(words)[:80]}")
            if section == "components":
                name, master = words[1], words[2]
                place = None
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in words:
                        at = words.index(status)
                        place = (int(words[at + 2]), int(words[at + 3]), words[at + 5], status)
                if place is None:
                    raise Fault(f"component {name} is not placed")
                components[name] = (master, place)
            else:
                connections = " ".join(words).split(" + ")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                nets[words[1]] = pins
    if units is None:
        raise Fault("no DEF units")
    return units, components, nets


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def box(components, sizes, units, name):
    master, (x, y, orient, status) = components[name]
    if master not in sizes:
        raise Fault(f"no LEF size for {master}")
    width, height = sizes[master]
    x0 = x / units
    y0 = y / units
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x0, y0, x0 + width, y0 + height)


def centre(rect):
    return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)


def distance_to_box(point, rect):
    dx = max(rect[0] - point[0], 0.0, point[0] - rect[2])
    dy = max(rect[1] - point[1], 0.0, point[1] - rect[3])
    return dx + dy


def nearest(point, bucket, grid):
    gx = int(point[0] // bucket)
    gy = int(point[1] // bucket)
    best = None
    reach = 1
    while True:
        for bx in range(gx - reach, gx + reach + 1):
            for by in range(gy - reach, gy + reach + 1):
                for name, other in grid.get((bx, by), ()):
                    d = abs(point[0] - other[0]) + abs(point[1] - other[1])
                    if best is None or d < best[0]:
                        best = (d, name)
        if best is not None and best[0] <= (reach - 1) * bucket:
            return best
        if reach > 64:
            return best
        reach += 1


def figures(units, components, nets, sizes, power):
    spares = {name: comp for name, comp in components.items() if name.startswith("spare_")}
    if not spares:
        raise Fault("no spare cell in the layout")
    standard = [name for name, (master, _) in components.items()
                if not name.startswith("spare_") and not PHYSICAL.match(master)
                and not master.startswith("fake")]
    if not standard:
        raise Fault("no standard cell in the layout")

    islands = collections.defaultdict(list)
    for name in spares:
        match = ISLAND.match(name)
        if match:
            islands[int(match.group(1))].append(name)
    if not islands:
        raise Fault("no spare island in the layout")
    island_boxes = {}
    for number, names in islands.items():
        rects = [box(components, sizes, units, name) for name in names]
        island_boxes[number] = (min(r[0] for r in rects), min(r[1] for r in rects),
                                max(r[2] for r in rects), max(r[3] for r in rects))

    buffers = [name for name, (master, _) in spares.items() if master.startswith("BUF")]
    if not buffers:
        raise Fault("no spare buffer in the layout")
    bucket = 4.0
    grid = collections.defaultdict(list)
    for name in buffers:
        point = centre(box(components, sizes, units, name))
        grid[(int(point[0] // bucket), int(point[1] // bucket))].append((name, point))

    worst_island = (0.0, None, None)
    worst_buffer = (0.0, None, None)
    for name in standard:
        point = centre(box(components, sizes, units, name))
        d_island, island = min((distance_to_box(point, rect), number) for number, rect in island_boxes.items())
        if d_island > worst_island[0]:
            worst_island = (d_island, name, island)
        d_buffer, buffer = nearest(point, bucket, grid)
        if d_buffer > worst_buffer[0]:
            worst_buffer = (d_buffer, name, buffer)

    # Ties and the spare inputs that they hold
    pin_net = collections.defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                pin_net[inst][pin] = net
    ties = {}
    for name, (master, _) in spares.items():
        if not master.startswith("TIE"):
            continue
        net = next((n for pin, n in pin_net[name].items() if pin in ("L", "H")), None)
        loads = [] if net is None else [p for p in nets[net] if p[0] != name]
        ties[name] = (net, loads)

    area = sum(sizes[m][0] * sizes[m][1] for m, _ in spares.values())
    standard_area = sum(sizes[components[n][0]][0] * sizes[components[n][0]][1] for n in standard)
    masters = collections.Counter(m for m, _ in spares.values())
    spare_power = None
    if power is not None:
        spare_power = sum(power.get(name, 0.0) for name in spares)
        missing = [name for name in spares if name not in power]
        if missing:
            raise Fault(f"{len(missing)} spares have no power figure, such as {missing[0]}")
    return dict(spares=spares, standard=standard, islands=islands, island_boxes=island_boxes,
                buffers=buffers, worst_island=worst_island, worst_buffer=worst_buffer, ties=ties,
                area=area, standard_area=standard_area, masters=masters, power=spare_power,
                pin_net=pin_net)


def read_power(path):
    power = {}
    with open(path) as tsv:
        header = tsv.readline().rstrip("\n").split("\t")
        lower = [h.lower() for h in header]
        name_column = next((i for i, h in enumerate(lower) if h in ("instance", "name", "inst")), None)
        total_column = next((i for i, h in enumerate(lower) if h.startswith("total")), None)
        if name_column is None or total_column is None:
            raise Fault(f"power table {path} has no instance or total column: {header}")
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            power[fields[name_column]] = float(fields[total_column])
    return power


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def judge(result, limits):
    faults = []
    d, cell, island = result["worst_island"]
    if d > limits.island_radius:
        faults.append(f"{cell} lies {d:.1f} um from the nearest island (island {island}), over {limits.island_radius} um")
    d, cell, buffer = result["worst_buffer"]
    if d > limits.buffer_radius:
        faults.append(f"{cell} lies {d:.1f} um from the nearest spare buffer ({buffer}), over {limits.buffer_radius} um")
    for tie, (net, loads) in result["ties"].items():
        if net is None:
            faults.append(f"tie {tie} drives no net")
        elif len(loads) > limits.tie_loads:
            faults.append(f"tie {tie} drives {len(loads)} loads, over {limits.tie_loads}")
    return faults


def write_report(result, faults, limits, out):
    lines = []
    lines.append("Spare cells")
    lines.append("")
    lines.append(f"{'islands':32s} {len(result['islands']):>10d}")
    lines.append(f"{'spare buffers (all)':32s} {len(result['buffers']):>10d}")
    lines.append(f"{'spare cells':32s} {len(result['spares']):>10d}")
    lines.append(f"{'spare area (um2)':32s} {result['area']:>10.2f}")
    share = 100.0 * result["area"] / (result["standard_area"] + result["area"])
    lines.append(f"{'share of standard-cell area (%)':32s} {share:>10.2f}")
    if result["power"] is not None:
        lines.append(f"{'spare power (mW)':32s} {result['power'] * 1e3:>10.4f}")
    else:
        lines.append(f"{'spare power (mW)':32s} {'not read':>10s}")
    d, cell, island = result["worst_island"]
    lines.append(f"{'farthest cell from an island':32s} {d:>10.1f} um  {cell} (island {island}), limit {limits.island_radius}")
    d, cell, buffer = result["worst_buffer"]
    lines.append(f"{'farthest cell from a buffer':32s} {d:>10.1f} um  {cell} ({buffer}), limit {limits.buffer_radius}")
    loads = [len(l) for _, l in result["ties"].values()]
    lines.append(f"{'ties':32s} {len(loads):>10d}  loads {min(loads)} to {max(loads)}, limit {limits.tie_loads}")
    lines.append("")
    lines.append("Spares by master")
    for master, count in sorted(result["masters"].items()):
        lines.append(f"  {master:28s} {count:>6d}")
    lines.append("")
    lines.append("Islands: number, place (um), cells, tied inputs, spares in use")
    for number in sorted(result["islands"]):
        rect = result["island_boxes"][number]
        names = result["islands"][number]
        tied = 0
        used = []
        for name in names:
            master = result["spares"][name][0]
            if master.startswith("TIE"):
                continue
            pins = list(result["pin_net"][name].items())
            outputs = [n for p, n in pins if p in ("Y", "QN")]
            tied += sum(1 for p, n in pins if "_tie_" in n)
            if outputs and not master.startswith("SDFH"):
                used.append(name)
        lines.append(f"  {number:3d}  ({rect[0]:7.1f}, {rect[1]:7.1f})  {len(names):3d}  {tied:3d}  {' '.join(used) or '-'}")
    lines.append("")
    lines.append("Ties: name, loads")
    for tie, (net, tie_loads) in sorted(result["ties"].items()):
        lines.append(f"  {tie:28s} {len(tie_loads):3d}")
    lines.append("")
    if faults:
        lines.extend(f"FAIL {fault}" for fault in faults)
    else:
        lines.append("PASS spare distances and tie loads within their limits")
    text = "\n".join(lines) + "\n"
    if out:
        with open(out, "w") as report:
            report.write(text)
    return text


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def selftest(units, components, nets, sizes, limits):
    # Bad input 1: every spare buffer within 12 um of the farthest cell is
    # taken out, so a cell must lie over the buffer radius.
    result = figures(units, components, nets, sizes, None)
    d, cell, _ = result["worst_buffer"]
    point = centre(box(components, sizes, units, cell))
    pruned = dict(components)
    for name in result["buffers"]:
        if abs(centre(box(components, sizes, units, name))[0] - point[0]) + \
           abs(centre(box(components, sizes, units, name))[1] - point[1]) < 12.0:
            del pruned[name]
    faults = judge(figures(units, pruned, nets, sizes, None), limits)
    if not any("spare buffer" in f for f in faults):
        raise Fault("self-test: buffers taken out, and no distance fault was found")
    print(f"self-test: buffers taken out near {cell}: {faults[0]}")

    # Bad input 2: one tie takes the loads of its neighbour too.
    tie_nets = sorted(n for n in nets if ISLAND.match(n) and "_tie_" in n)
    if len(tie_nets) < 2:
        raise Fault("self-test: fewer than two island ties")
    first, second = tie_nets[0], tie_nets[1]
    merged = dict(nets)
    extra = [p for p in nets[second] if p[1] not in ("L", "H")]
    merged[first] = list(nets[first]) + extra * 2
    faults = judge(figures(units, components, merged, sizes, None), limits)
    if not any("loads, over" in f for f in faults):
        raise Fault("self-test: a tie overloaded, and no tie fault was found")
    print(f"self-test: tie overloaded: {[f for f in faults if 'loads, over' in f][0]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="spare islands, buffers and ties of a layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power")
    parser.add_argument("--island-radius", type=float, required=True)
    parser.add_argument("--buffer-radius", type=float, required=True)
    parser.add_argument("--tie-loads", type=int, required=True)
    parser.add_argument("--report")
    parser.add_argument("--selftest", action="store_true")
    limits = parser.parse_args()
    try:
        sizes = read_lef_sizes(limits.lef)
        units, components, nets = read_def(limits.def_file)
        if limits.selftest:
            selftest(units, components, nets, sizes, limits)
            print("self-test: both bad inputs fail as they must")
            return 0
        power = read_power(limits.power) if limits.power else None
        result = figures(units, components, nets, sizes, power)
        faults = judge(result, limits)
        print(write_report(result, faults, limits, limits.report), end="")
        return 1 if faults else 0
    except (Fault, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL spares: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
