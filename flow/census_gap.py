#!/usr/bin/env python3
#------------------------------------------------------------------------------
# census_gap.py -- flow timing against sign-off, endpoint by endpoint
#------------------------------------------------------------------------------

import argparse
import math
import os
import statistics
import sys

MODELS = ("placement", "global", "extracted")
MODES = ("func", "func_fresh", "shift", "shift_fresh")
NEAR_SETUP_PS = 100.0
NEAR_HOLD_PS = 30.0


def fail(message):
    sys.exit(f"census_gap: {message}")


def read_lines(path):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def table_lines(path, head):
    lines = read_lines(path)
    if not lines or lines[0] != "\t".join(head):
        fail(f"{path}: first line is not '{' '.join(head)}'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(head):
            fail(f"{path}:{number}: expected {len(head)} fields, read {len(fields)}")
        yield number, fields


def to_float(value, path, number):
    try:
        result = float(value)
    except ValueError:
        result = math.nan
    if not math.isfinite(result):
        fail(f"{path}:{number}: '{value}' is not a finite number")
    return result


#------------------------------------------------------------------------------
# Readers
#------------------------------------------------------------------------------

def read_flow(folder):
    path = os.path.join(folder, "endpoints.tsv")
    slacks = {}
    for number, (model, scene, check, end, slack, start) in \
            table_lines(path, ("model", "scene", "check", "endpoint", "slack_ps", "startpoint")):
        if model not in MODELS:
            fail(f"{path}:{number}: unknown model '{model}'")
        slacks.setdefault((model, scene), {})[end] = (to_float(slack, path, number), start)
    path = os.path.join(folder, "clock_slews.tsv")
    slews = {}
    for number, (model, pin, slew) in table_lines(path, ("model", "pin", "slew_ps")):
        slews.setdefault(model, {})[pin] = to_float(slew, path, number)
    for model in MODELS:
        if model not in slews:
            fail(f"{path}: no clock pin slews of model {model}")
    return slacks, slews


# Worst slack of each endpoint (ps), with its startpoint; macro instances;
# clock pin slews, the worst of rise and fall (ps).
def read_signoff(path, side):
    ends = {}
    macros = set()
    slews = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack" and fields[1] == side:
                slack, end, start = to_float(fields[4], path, number) * 1000.0, fields[5], fields[6]
                if end not in ends or slack < ends[end][0]:
                    ends[end] = (slack, start)
            elif fields[0] == "macro_pin":
                macros.add(fields[1].rsplit("/", 1)[0])
            elif fields[0] == "register":
                slews[fields[1]] = 1000.0 * max(to_float(fields[6], path, number), to_float(fields[7], path, number))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot parse '{line}'")
    if not ends:
        fail(f"{path}: no {side} slack records")
    return ends, macros, slews


#------------------------------------------------------------------------------
# Statistics
#------------------------------------------------------------------------------

def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def tenths(value):
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def figures(values):
    if not values:
        return [0, "", "", "", "", ""]
    return [len(values), tenths(statistics.fmean(values)), tenths(statistics.median(values)),
            tenths(percentile(values, 0.95)), tenths(percentile(values, 0.99)), tenths(max(values))]


def rst_table(heads, rows):
    text = [[str(cell) for cell in row] for row in [heads] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    for row in text[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write(path, text):
    try:
        with open(path, "w") as output:
            output.write(text)
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")


#------------------------------------------------------------------------------
# Gap
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Flow timing against sign-off, endpoint by endpoint.")
    parser.add_argument("--flow", required=True, help="folder of the flow's endpoint slacks and clock pin slews")
    parser.add_argument("--signoff", required=True, help="sign-off timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--rst", required=True, help="reStructuredText output")
    parser.add_argument("--tsv", required=True, help="TSV output of the slack gaps")
    parser.add_argument("--slew-tsv", required=True, help="TSV output of the clock pin slew gaps")
    args = parser.parse_args()

    flow, flow_slews = read_flow(args.flow)
    signoff = {}
    macros = set()
    signoff_slews = {}
    for mode in MODES:
        for corner, side in (("SS", "max"), ("FF", "min")):
            ends, found, slews = read_signoff(os.path.join(args.signoff, mode, corner, "sta.tsv"), side)
            signoff[(mode, corner)] = ends
            macros |= found
            if corner == "SS":
                for pin, slew in slews.items():
                    signoff_slews[pin] = max(slew, signoff_slews.get(pin, 0.0))
    if not macros:
        fail(f"{args.signoff}: no macro pins listed")

    def on_macro(pin):
        return "/" in pin and pin.rsplit("/", 1)[0] in macros

    # Endpoint slacks
    heads = ["Scene", "Check", "Paths", "Joined", "Unmatched", "Mean", "Median", "95th", "99th", "Max"]
    tsv = ["model\tscene\tcheck\tendpoints\tpaths\tunmatched\tjoined\tmean_ps\tmedian_ps\tp95_ps\tp99_ps\tmax_ps"]
    sections = {}
    for model in MODELS:
        rows = []
        for mode in MODES:
            for corner, check, near in (("SS", "setup", NEAR_SETUP_PS), ("FF", "hold", NEAR_HOLD_PS)):
                scene = f"{mode}_{corner.lower()}"
                ours = flow.get((model, scene))
                if not ours:
                    fail(f"{args.flow}: no {check} slacks of {model} in {scene}")
                theirs = signoff[(mode, corner)]
                joined = [end for end in ours if end in theirs]
                if not joined:
                    fail(f"{model} {scene}: no endpoint joins sign-off")
                unmatched = len(ours) + len(theirs) - 2 * len(joined)
                groups = {}
                for end in joined:
                    slack, start = theirs[end]
                    paths = "macro pin" if on_macro(end) or on_macro(start) else "standard cells"
                    gap = ours[end][0] - slack
                    groups.setdefault(("all", paths), []).append(gap)
                    if slack < near:
                        groups.setdefault(("near failing", paths), []).append(gap)
                for endpoints in ("all", "near failing"):
                    for paths in ("standard cells", "macro pin"):
                        values = groups.get((endpoints, paths), [])
                        row = figures(values)
                        rows.append([scene, f"{check}, {endpoints}", paths, row[0], unmatched, *row[1:]])
                        tsv.append("\t".join(str(cell) for cell in
                                             [model, scene, check, endpoints, paths, unmatched, *row]))
        sections[model] = rows

    # Clock pin slews
    slew_heads = ["Model", "Pins", "Ratio max", "Ratio 99th", "Difference max (ps)", "Difference 99th (ps)",
                  "Worst flow (ps)", "Worst sign-off (ps)"]
    slew_rows = []
    slew_tsv = ["model\tpins\tratio_max\tratio_p99\tdifference_max_ps\tdifference_p99_ps\t"
                "worst_flow_ps\tworst_flow_pin\tworst_signoff_ps\tworst_signoff_pin"]
    for model in MODELS:
        ours = flow_slews[model]
        pins = [pin for pin in ours if pin in signoff_slews]
        if len(pins) != len(ours) or len(pins) != len(signoff_slews):
            fail(f"{model}: {len(ours)} flow clock pins and {len(signoff_slews)} sign-off ones, {len(pins)} shared")
        if min(ours[pin] for pin in pins) <= 0.0:
            fail(f"{model}: a clock pin has no slew in the flow")
        ratios = [signoff_slews[pin] / ours[pin] for pin in pins]
        differences = [signoff_slews[pin] - ours[pin] for pin in pins]
        worst_ours = max(pins, key=lambda pin: ours[pin])
        worst_theirs = max(pins, key=lambda pin: signoff_slews[pin])
        slew_rows.append([model, len(pins), f"{max(ratios):.3f}", f"{percentile(ratios, 0.99):.3f}",
                          f"{max(differences):.1f}", f"{percentile(differences, 0.99):.1f}",
                          f"{ours[worst_ours]:.1f}", f"{signoff_slews[worst_theirs]:.1f}"])
        slew_tsv.append(f"{model}\t{len(pins)}\t{max(ratios):.4f}\t{percentile(ratios, 0.99):.4f}\t"
                        f"{max(differences):.2f}\t{percentile(differences, 0.99):.2f}\t"
                        f"{ours[worst_ours]:.2f}\t{worst_ours}\t{signoff_slews[worst_theirs]:.2f}\t{worst_theirs}")

    #--------------------------------------------------------------------------
    # Report
    #--------------------------------------------------------------------------

    titles = {"placement": "Placement estimate", "global": "Global route estimate", "extracted": "Extraction"}
    title = "Timing gap between the flow and sign-off"
    lines = [title, "=" * len(title), "",
             "The gap is the flow's slack less sign-off's at the same endpoint, in the same mode and age, "
             "in ps, so a positive gap means the flow is optimistic. Setup is compared at SS and hold at FF. "
             f"Endpoints near failing have a sign-off slack under {NEAR_SETUP_PS:.0f} ps (setup) or "
             f"{NEAR_HOLD_PS:.0f} ps (hold). A path counts as a macro path when its endpoint or its "
             "startpoint in sign-off is a macro pin. Unmatched counts the endpoints of the scene that "
             "only one side times.", ""]
    for index, model in enumerate(MODELS, 1):
        heading = f"{index}. {titles[model]}"
        lines += [heading, "=" * len(heading), "",
                  f"The gaps with the parasitics of the {titles[model].lower()} are listed below.", ""]
        lines += rst_table(heads, sections[model])
        lines.append("")
    heading = f"{len(MODELS) + 1}. Clock pin slew"
    lines += [heading, "=" * len(heading), "",
              "The slew at every register and macro clock pin at SS is the worst over rise and fall, and in "
              "sign-off also over the four modes. The ratio is sign-off over the flow, and the difference is "
              "sign-off less the flow. They are listed below.", ""]
    lines += rst_table(slew_heads, slew_rows)

    write(args.rst, "\n".join(lines) + "\n")
    write(args.tsv, "\n".join(tsv) + "\n")
    write(args.slew_tsv, "\n".join(slew_tsv) + "\n")

    for model in MODELS:
        for row in sections[model]:
            if row[1].startswith("setup, near") and row[0] == "func_ss" or \
                    row[1].startswith("hold, near") and row[0] == "func_ff":
                print(f"census_gap: {model:<10} {row[0]:<8} {row[1]:<20} {row[2]:<15} "
                      f"{row[3]:>5} ends, mean {row[5]:>6} ps, 99th {row[8]:>6} ps, max {row[9]:>6} ps")
    for row in slew_rows:
        print(f"census_gap: {row[0]:<10} clock pin slew sign-off/flow max {row[2]}, 99th {row[3]}")
    print(f"census_gap: wrote {args.rst}, {args.tsv} and {args.slew_tsv}")


if __name__ == "__main__":
    main()
