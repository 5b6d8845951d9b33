#!/usr/bin/env python3
#------------------------------------------------------------------------------
# census.py -- cells added after synthesis, by cause
#------------------------------------------------------------------------------

import argparse
import math
import os
import re
import statistics
import sys

MACROS = ("fakeregfile_128x64", "fakeram7_64x256")
REGISTER_CLOCK = "reg_clk"
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB)")
MASTER = re.compile(r"^(.+?)x(p?\d+[a-z]*)_ASAP7_75t_(R|L|SL)$")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SLACK_LIMIT_PS = 20.0

STAGES = ("floorplan", "scan_swap", "pdn", "place", "cts", "route", "eco", "eco1", "final")
LAYOUT_STAGES = ("place", "cts", "route", "eco", "eco1")

# Name rules: pattern, stages where the name may first appear, cause.
# The first rule that matches both name and stage wins, and a new cell that
# none matches stops the census.
NAME_RULES = [
    (r"^(input|output)\d+$", ("place",), "port buffers"),
    (r"^load_slew\d+$", LAYOUT_STAGES, "repeaters for slew, capacitance and fanout"),
    (r"^rebuffer\d+$", ("place",), "timing-driven placement buffering"),
    (r"^rebuffer\d+$", ("cts", "route", "eco"), "setup repair, inserted buffers"),
    (r"^remap\d+$", ("cts", "route", "eco"), "setup repair, rebuilt logic"),
    (r"^hold\d+$", ("cts", "route", "eco"), "hold"),
    (r"^eco1_hold_\d+$", ("eco1",), "hold"),
    (r"^clkbuf_", ("cts",), "clock tree buffers"),
    (r"^eco1_", ("eco1",), "ECO 1 logic"),
]
PHYSICAL_RULES = [
    (r"^PHY_EDGE_", "end caps"),
    (r"^TAP_", "taps"),
    (r"^FILLER_", "fillers"),
]
HOLD_CLASSES = ("scan shift", "register port", "macro pins", "functional")
CAUSE_ORDER = [
    "port buffers",
    "tie cells",
    "repeaters for slew, capacitance and fanout",
    "timing-driven placement buffering",
    "setup repair, inserted buffers",
    "setup repair, rebuilt logic",
] + [f"hold, {kind}" for kind in HOLD_CLASSES] + [
    "clock tree buffers",
    "ECO 1 logic",
]


def fail(message):
    sys.exit(f"census: {message}")


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


#------------------------------------------------------------------------------
# Readers
#------------------------------------------------------------------------------

def read_lef(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        for line in read_lines(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"area": None, "class": "", "outputs": set()}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                cells[macro]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                cells[macro]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    for name, cell in cells.items():
        if cell["area"] is None:
            fail(f"LEF cell {name} has no SIZE")
    if not cells:
        fail(f"no cells in {', '.join(paths)}")
    return cells


def read_netlist(path):
    text = "\n".join(read_lines(path))
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = master
    if not instances:
        fail(f"no cell instances in {path}")
    return instances


def unescape(name):
    return name.replace("\\", "")


def read_def(path, connections=False):
    instances = {}
    nets = {}
    section = None
    expected = 0
    net = None
    wiring = False
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
            section = words[0]
            if section == "COMPONENTS":
                expected = int(words[1])
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            if len(words) < 3:
                fail(f"{path}:{number}: cannot parse component '{line.strip()}'")
            instances[unescape(words[1])] = words[2]
        elif section == "NETS" and connections:
            if words[0] == "-":
                net = nets.setdefault(unescape(words[1]), [])
                wiring = False
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if net is not None and not wiring:
                head, plus, _ = line.partition("+")
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    net.append((unescape(inst), unescape(pin)))
                wiring = bool(plus)
            if line.rstrip().endswith(";"):
                net = None
    if len(instances) != expected or not instances:
        fail(f"{path}: COMPONENTS says {expected}, {len(instances)} read")
    return instances, nets


def read_power(path, final):
    lines = read_lines(path)
    head = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != head:
        fail(f"{path}: first line is not '{head}'")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell, total = fields[0], fields[1], float(fields[5])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot parse '{line}'")
        if len(fields) != 6 or not math.isfinite(total):
            fail(f"{path}:{number}: cannot parse '{line}'")
        if final.get(name) != cell:
            fail(f"{path}:{number}: {name} is {cell}, the final DEF has {final.get(name, 'no such instance')}")
        power[name] = total
    missing = [name for name in final if name not in power]
    if missing:
        fail(f"{path}: {len(missing)} instance(s) of the final DEF without power, first {missing[0]}")
    return power


# Worst hold slack (ps) and its startpoint for each endpoint of one mode.
def read_hold(path):
    ends = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "min":
            continue
        try:
            slack, end, start = float(fields[4]) * 1000.0, fields[5], fields[6]
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot parse '{line}'")
        if not math.isfinite(slack):
            fail(f"{path}:{number}: cannot parse '{line}'")
        if end not in ends or slack < ends[end][0]:
            ends[end] = (slack, start)
    if not ends:
        fail(f"{path}: no hold slack records")
    return ends


#------------------------------------------------------------------------------
# Causes
#------------------------------------------------------------------------------

def cause_of(name, master, stage, known, patched):
    if master.startswith(("TIEHI", "TIELO")):
        match = re.match(r"^(.+)_\d+$", name)
        if match and match.group(1) in known:
            return "tie cells"
    if stage == "eco1" and name in patched and not name.startswith("eco1_"):
        return "ECO 1 logic"
    matched = [rule for rule in NAME_RULES if re.match(rule[0], name)]
    for pattern, stages, cause in matched:
        if stage in stages:
            return cause
    if matched:
        fail(f"{name} ({master}) first appears at stage {stage}, where '{matched[0][0]}' has no cause")
    fail(f"{name} ({master}) at stage {stage} has a name that no rule knows")


def physical_kind(name):
    for pattern, kind in PHYSICAL_RULES:
        if re.match(pattern, name):
            return kind
    fail(f"physical cell {name} has a name that no rule knows")


def change_kind(before, after):
    old = MASTER.match(before)
    new = MASTER.match(after)
    if not old or not new:
        fail(f"cannot parse master {before if not old else after}")
    if old.group(1) != new.group(1):
        return "function"
    if old.group(2) != new.group(2):
        return "size and threshold" if old.group(3) != new.group(3) else "size"
    return "threshold"


#------------------------------------------------------------------------------
# Hold cells
#------------------------------------------------------------------------------

class Connectivity:
    def __init__(self, instances, nets, cells):
        self.instances = instances
        self.cells = cells
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst != "PIN" and pin in self.outputs(inst):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def outputs(self, inst):
        master = self.instances[inst]
        return self.cells[master]["outputs"] if master in self.cells else set()

    # Timing endpoints behind a cell, through every combinational cell
    def endpoints(self, start):
        found = set()
        queue = [start]
        seen = {start}
        while queue:
            inst = queue.pop()
            for pin in self.outputs(inst):
                for load, load_pin in self.loads.get(self.net_of.get((inst, pin)), []):
                    master = self.instances.get(load, "")
                    if load == "PIN":
                        found.add(load_pin)
                    elif master in MACROS or SEQUENTIAL.match(master):
                        found.add(f"{load}/{load_pin}")
                    elif load not in seen:
                        seen.add(load)
                        queue.append(load)
        return found

    # Clock port behind a pin, through buffers, inverters and clock gates
    def clock_root(self, inst, pin):
        net = self.net_of.get((inst, pin))
        for _ in range(64):
            if net is None:
                return ""
            if net not in self.driver:
                ports = [name for owner, name in self.loads.get(net, []) if owner == "PIN"]
                return ports[0] if ports else ""
            source, _ = self.driver[net]
            inputs = [name for name in ("A", "CLK") if (source, name) in self.net_of]
            if not inputs:
                return ""
            net = self.net_of[(source, inputs[0])]
        return ""


def endpoint_class(end, instances, links, hold):
    if "/" not in end:
        return "functional"
    inst, pin = end.rsplit("/", 1)
    if pin == "SI":
        return "scan shift"
    if instances[inst] in MACROS:
        return "macro pins"
    start = hold.get(end, (None, ""))[1]
    if "/" in start and instances.get(start.rsplit("/", 1)[0]) in MACROS:
        return "macro pins"
    if FLOP.match(instances[inst]) and links.clock_root(inst, "CLK") == REGISTER_CLOCK:
        return "register port"
    return "functional"


def hold_cells(names, instances, links, timing):
    modes = {}
    for mode in ("func", "shift", "func_fresh", "shift_fresh"):
        modes[mode] = read_hold(os.path.join(timing, mode, "FF", "sta.tsv"))
    cells = {}
    untimed = 0
    mixed = 0
    for name in names:
        ends = links.endpoints(name)
        if not ends:
            fail(f"hold cell {name} serves no endpoint")
        rows = []
        for end in ends:
            shift = end.endswith("/SI")
            aged = modes["shift" if shift else "func"].get(end)
            fresh = modes["shift_fresh" if shift else "func_fresh"].get(end)
            kind = endpoint_class(end, instances, links, modes["shift" if shift else "func"])
            if aged is None or fresh is None:
                untimed += 1
                continue
            rows.append((aged[0], fresh[0], kind))
        if not rows:
            fail(f"no endpoint of hold cell {name} has a sign-off hold slack")
        if len({row[2] for row in rows}) > 1:
            mixed += 1
        worst = min(rows)
        cells[name] = (worst[2], worst[0], min(row[1] for row in rows))
    return cells, untimed, mixed


#------------------------------------------------------------------------------
# Tables
#------------------------------------------------------------------------------

def rst_table(heads, rows):
    text = [[str(cell) for cell in row] for row in [heads] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    for row in text[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def share(value, total):
    return f"{100.0 * value / total:.1f}" if total else "0.0"


def picoseconds(values):
    if not values:
        return "", "", ""
    return f"{min(values):.1f}", f"{statistics.median(values):.1f}", f"{max(values):.1f}"


#------------------------------------------------------------------------------
# Census
#------------------------------------------------------------------------------

def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit_lef = os.path.join(flow_home, "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description="Cells added after synthesis, by cause.")
    parser.add_argument("--synth", required=True, help="synthesized netlist that the layout started from")
    parser.add_argument("--patched-synth", help="synthesized netlist of an ECO's patched RTL")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="stage checkpoint, in flow order; the last is the final DEF")
    parser.add_argument("--power", required=True, help="sign-off power of each instance (TSV)")
    parser.add_argument("--timing", required=True, help="sign-off timing folder (MODE/FF/sta.tsv)")
    parser.add_argument("--lef", action="append",
                        help="cell LEF (default: the kit's L and R libraries)")
    parser.add_argument("--rst", required=True, help="reStructuredText output")
    parser.add_argument("--tsv", required=True, help="TSV output, one row per cause")
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(kit_lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R")]
    cells = read_lef(lefs)

    def is_physical(master):
        return cells[master]["class"].split()[-1:] in (["SPACER"], ["WELLTAP"], ["ENDCAP"])

    def check_masters(instances, source):
        for name, master in instances.items():
            if master not in cells and master not in MACROS:
                fail(f"{source}: {name} is a {master}, which no LEF holds")

    def cell_area(master):
        return cells[master]["area"]

    # Synthesis and checkpoints
    synth = read_netlist(args.synth)
    check_masters(synth, args.synth)
    patched = read_netlist(args.patched_synth) if args.patched_synth else {}
    stages = []
    for item in args.stage:
        name, _, path = item.partition("=")
        if name not in STAGES or not path:
            fail(f"--stage {item}: expected NAME=DEF with NAME one of {', '.join(STAGES)}")
        stages.append((name, path))
    final_path = stages[-1][1]

    checkpoints = []
    final_nets = None
    for name, path in stages:
        instances, nets = read_def(path, connections=(path == final_path))
        check_masters(instances, path)
        checkpoints.append((name, instances))
        if path == final_path:
            final_nets = nets
    final = checkpoints[-1][1]

    # First appearance, cause and changes of master, stage by stage
    synth_std = {name: master for name, master in synth.items() if master not in MACROS}
    first_stage = {}
    cause = {}
    physical = {}
    seen = set(synth)
    previous = synth
    stage_rows = []
    for stage, instances in checkpoints:
        known = seen | set(instances)
        added = {}
        for name, master in instances.items():
            if name in seen:
                continue
            first_stage[name] = stage
            if master in MACROS:
                fail(f"macro {name} first appears at stage {stage}")
            if is_physical(master):
                physical[name] = physical_kind(name)
                continue
            cause[name] = cause_of(name, master, stage, known, patched)
            added[cause[name]] = added.get(cause[name], 0) + 1
        removed_buffers = removed_other = 0
        for name, master in previous.items():
            if name not in instances:
                if REPEATER.match(master):
                    removed_buffers += 1
                else:
                    removed_other += 1
        kinds = {}
        delta = 0.0
        for name, master in instances.items():
            if name in previous and previous[name] != master:
                kind = change_kind(previous[name], master)
                kinds[kind] = kinds.get(kind, 0) + 1
                delta += cell_area(master) - cell_area(previous[name])
        stage_rows.append((stage, added, removed_buffers, removed_other, kinds, delta))
        seen |= set(instances)
        previous = instances

    # Final standard cells
    final_std = {name: master for name, master in final.items() if master not in MACROS and not is_physical(master)}
    macros = [name for name, master in final.items() if master in MACROS]
    if sorted(macros) != sorted(name for name, master in synth.items() if master in MACROS):
        fail("the macros of the final DEF differ from those of synthesis")
    power = read_power(args.power, final)
    total_power = sum(power[name] for name in final_std)

    kept = [name for name in final_std if name in synth_std]
    added = [name for name in final_std if name not in synth_std]
    removed = [name for name in synth_std if name not in final_std]
    if len(synth_std) - len(removed) + len(added) != len(final_std):
        fail(f"cells do not reconcile: {len(synth_std)} - {len(removed)} + {len(added)} != {len(final_std)}")

    # Hold cells by class of path
    links = Connectivity(final, final_nets, cells)
    hold_names = [name for name in added if cause[name] == "hold"]
    hold, untimed, mixed = hold_cells(hold_names, final, links, args.timing)
    for name in hold_names:
        cause[name] = f"hold, {hold[name][0]}"

    # Area
    synth_area = sum(cell_area(master) for master in synth_std.values())
    removed_area = sum(cell_area(synth_std[name]) for name in removed)
    kept_delta = sum(cell_area(final_std[name]) - cell_area(synth_std[name]) for name in kept)
    added_area = sum(cell_area(final_std[name]) for name in added)
    final_area = sum(cell_area(master) for master in final_std.values())
    if abs(synth_area - removed_area + kept_delta + added_area - final_area) > 1e-6 * final_area:
        fail("areas do not reconcile")

    #--------------------------------------------------------------------------
    # Rows
    #--------------------------------------------------------------------------

    def summary(names):
        return (len(names), sum(cell_area(final_std[name]) for name in names), sum(power[name] for name in names))

    def by_stage(names):
        counts = {}
        for name in names:
            counts[first_stage[name]] = counts.get(first_stage[name], 0) + 1
        return " ".join(f"{stage}:{counts[stage]}" for stage, _ in stages if stage in counts)

    unknown = set(cause[name] for name in added) - set(CAUSE_ORDER)
    if unknown:
        fail(f"causes without a row: {', '.join(sorted(unknown))}")
    cause_rows = []
    tsv = ["kind\tcause\tstages\tcells\tarea_um2\tpower_mw\tpower_share_pct"]
    for label, names, kind in [("synthesized cells kept", kept, "kept")] + \
            [(name, [cell for cell in added if cause[cell] == name], "added") for name in CAUSE_ORDER] + \
            [("all added cells", added, "added_total"), ("final standard cells", list(final_std), "final")]:
        count, cell_area_sum, cell_power = summary(names)
        stages_text = by_stage(names) if kind.startswith("added") else ""
        cause_rows.append([label, stages_text, number(count), area(cell_area_sum),
                           milliwatts(cell_power), share(cell_power, total_power)])
        tsv.append(f"{kind}\t{label}\t{stages_text}\t{count}\t{cell_area_sum:.3f}\t{cell_power * 1e3:.4f}\t"
                   f"{100.0 * cell_power / total_power:.2f}")
    physical_rows = []
    for kind in ("fillers", "taps", "end caps"):
        names = [name for name in physical if physical[name] == kind]
        physical_area = sum(cell_area(final[name]) for name in names)
        physical_rows.append([kind, number(len(names)), area(physical_area)])
        tsv.append(f"physical\t{kind}\t\t{len(names)}\t{physical_area:.3f}\t0.0000\t0.00")
    physical_names = [name for name in final if name in physical]
    if len(physical_names) + len(final_std) + len(macros) != len(final):
        fail("physical cells, standard cells and macros do not add up to the final DEF")

    removed_rows = []
    for stage, _ in stages:
        gone = [name for name in removed if first_gone(name, checkpoints) == stage]
        if gone:
            repeaters = sum(1 for name in gone if REPEATER.match(synth_std[name]))
            ties = sum(1 for name in gone if synth_std[name].startswith("TIE"))
            removed_rows.append([stage, number(len(gone)), number(repeaters), number(ties),
                                 number(len(gone) - repeaters - ties),
                                 area(sum(cell_area(synth_std[name]) for name in gone))])

    change_rows = []
    for stage, added_counts, removed_buffers, removed_other, kinds, delta in stage_rows:
        change_rows.append([stage, number(sum(added_counts.values())),
                            number(added_counts.get("setup repair, inserted buffers", 0)
                                   + added_counts.get("timing-driven placement buffering", 0)),
                            number(removed_buffers), number(removed_other),
                            number(kinds.get("size", 0)), number(kinds.get("threshold", 0)),
                            number(kinds.get("size and threshold", 0)), number(kinds.get("function", 0)),
                            f"{delta:+,.1f}"])

    unparsed = [master for master in final_std.values() if not MASTER.match(master)]
    if unparsed:
        fail(f"cannot tell the threshold of {unparsed[0]}")
    threshold_rows = []
    for suffix, label in THRESHOLDS.items():
        names = [name for name, master in final_std.items() if MASTER.match(master).group(3) == suffix]
        threshold_rows.append([label, number(len(names)), share(len(names), len(final_std)),
                               area(sum(cell_area(final_std[name]) for name in names))])

    groups = {"clock network (tree buffers, clock gates)": [], "sequential (flops)": [], "combinational": []}
    for name, master in final_std.items():
        if cause.get(name) == "clock tree buffers" or CLOCK_GATE.match(master):
            groups["clock network (tree buffers, clock gates)"].append(name)
        elif FLOP.match(master):
            groups["sequential (flops)"].append(name)
        else:
            groups["combinational"].append(name)
    group_rows = []
    for label, names in groups.items():
        count, group_area, group_power = summary(names)
        group_rows.append([label, number(count), area(group_area), milliwatts(group_power),
                           share(group_power, total_power)])

    hold_rows = []
    for kind in HOLD_CLASSES:
        names = [name for name in hold_names if hold[name][0] == kind]
        count, hold_area, hold_power = summary(names)
        aged = [hold[name][1] for name in names]
        fresh = [hold[name][2] for name in names]
        loose = sum(1 for name in names if min(hold[name][1], hold[name][2]) > SLACK_LIMIT_PS)
        hold_rows.append([kind, number(count), area(hold_area), share(hold_power, total_power),
                          *picoseconds(aged), *picoseconds(fresh), number(loose)])

    #--------------------------------------------------------------------------
    # Report
    #--------------------------------------------------------------------------

    title = "Cell census"
    lines = [title, "=" * len(title), "",
             f"The census compares the synthesized netlist ``{args.synth}`` with the final layout "
             f"``{final_path}``. Power is the sign-off total of each instance in ``{args.power}``.", "",
             "1. Added cells by cause", "========================", "",
             f"Synthesis gave {number(len(synth_std))} standard cells ({area(synth_area)} um2 in its own masters). "
             f"The layout removed {number(len(removed))} of them and added {number(len(added))}, and the counts "
             f"reconcile: {number(len(synth_std))} - {number(len(removed))} + {number(len(added))} = "
             f"{number(len(final_std))} standard cells in the final layout ({area(final_area)} um2, "
             f"{milliwatts(total_power)} mW). An added cell is counted at the stage where it first appears "
             f"and in its final master. The shares are of the power of all standard cells.", ""]
    lines += rst_table(["Cause", "First stage", "Cells", "Area (um2)", "Power (mW)", "Share (%)"], cause_rows)
    lines += ["", f"The kept synthesized cells changed their area by {kept_delta:+,.1f} um2 through changes of "
              f"master, the scan flop swap included, and the removed ones took {area(removed_area)} um2.", "",
              "2. Physical cells", "=================", "",
              "Fillers, taps and end caps are left out of the counts above. They are listed below.", ""]
    lines += rst_table(["Kind", "Cells", "Area (um2)"], physical_rows)
    lines += ["", "3. Stages", "=========", "",
              "The changes between each checkpoint and the one before it (synthesis before the first) are "
              "listed below. Inserted buffers are those of timing-driven placement and setup repair. "
              "Each change of master is one of size, threshold, both, or function (the scan flop swap), "
              "and the last column gives the area that the changes of master added.", ""]
    lines += rst_table(["Stage", "Added", "Inserted buffers", "Removed buffers", "Removed other",
                        "Size", "Threshold", "Both", "Function", "Area (um2)"], change_rows)
    lines += ["", "4. Removed synthesized cells", "============================", "",
              "The synthesized cells that are missing from the final layout are listed below by the stage "
              "that removed them, in their synthesized masters.", ""]
    lines += rst_table(["Stage", "Cells", "Buffers and inverters", "Tie cells", "Other", "Area (um2)"],
                       removed_rows)
    lines += ["", "5. Hold cells", "=============", "",
              f"Each of the {number(len(hold_names))} hold cells is followed forward to the timing endpoints "
              f"behind it, and takes the class of the endpoint with the worst aged hold slack in sign-off "
              f"at FF (shift mode for scan inputs, functional mode for the rest). "
              f"{number(mixed)} cells serve endpoints of more than one class, and {number(untimed)} served "
              f"endpoints have no hold check in sign-off. The slacks are those of the worst served endpoint, in ps, "
              f"and the last column counts the cells whose worst served endpoint keeps more than "
              f"{SLACK_LIMIT_PS:.0f} ps at both ages.", ""]
    lines += rst_table(["Class", "Cells", "Area (um2)", "Share (%)", "Aged min", "Aged median", "Aged max",
                        "Fresh min", "Fresh median", "Fresh max", f"Over {SLACK_LIMIT_PS:.0f} ps"], hold_rows)
    lines += ["", "6. Thresholds", "=============", "",
              "The final standard cells are listed below by threshold voltage.", ""]
    lines += rst_table(["Threshold", "Cells", "Cells (%)", "Area (um2)"], threshold_rows)
    lines += ["", "7. Power by group", "=================", "",
              "Register clock pins cannot be taken apart from the flops, so the clock network holds "
              "the tree buffers and the clock gates alone. The groups are listed below.", ""]
    lines += rst_table(["Group", "Cells", "Area (um2)", "Power (mW)", "Share (%)"], group_rows)

    write(args.rst, "\n".join(lines) + "\n")
    write(args.tsv, "\n".join(tsv) + "\n")

    print(f"census: synthesized {len(synth_std)} - removed {len(removed)} + added {len(added)} "
          f"= final {len(final_std)} standard cells, reconciled")
    print(f"census: area {synth_area:.1f} -> {final_area:.1f} um2, standard-cell power {total_power * 1e3:.3f} mW")
    for row in cause_rows[1:-2]:
        if row[2] != "0":
            print(f"census: {row[0]:<44} {row[2]:>7} cells {row[3]:>8} um2 {row[5]:>5} % power")
    print(f"census: wrote {args.rst} and {args.tsv}")


def first_gone(name, checkpoints):
    for stage, instances in checkpoints:
        if name not in instances:
            return stage
    return None


def write(path, text):
    try:
        with open(path, "w") as output:
            output.write(text)
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")


if __name__ == "__main__":
    main()
