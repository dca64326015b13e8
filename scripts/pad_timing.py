#!/usr/bin/env python3
# Pad timing table

import argparse
import csv
import pathlib
import re
import sys
import tomllib

KNOWN_LINES = [
    r"clock network delay \((ideal|propagated)\)",
    r"clock source latency",
    r"clock uncertainty",
    r"clock reconvergence pessimism",
    r"library (setup|hold|recovery|removal) time",
    r"(max|min)_delay",
    r"output external delay",
    r"data (arrival|required) time",
    r"slack \((MET|VIOLATED)\)",
]


class ReportError(Exception):
    pass


# Expand bus ranges such as adc_i[0:5] into single pads
def expand(names):
    pads = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if match:
            base, low, high = match.group(1), int(match.group(2)), int(match.group(3))
            pads += [f"{base}[{bit}]" for bit in range(low, high + 1)]
        else:
            pads.append(name)
    return pads


# Name a pad's report file as the timing session does
def file_name(pad):
    return pad.replace("[", "_").replace("]", "")


# Split a report into paths and read each line by the columns of its header
def parse_report(path):
    lines = path.read_text().splitlines()
    paths = []
    index = 0
    found_none = False
    while index < len(lines):
        line = lines[index]
        if not line.strip() or line.startswith("[WARNING "):
            index += 1
        elif line == "No paths found.":
            found_none = True
            index += 1
        elif line.startswith("Startpoint: "):
            index = parse_path(path, lines, index, paths)
        else:
            raise ReportError(f"{path}:{index + 1}: can't read '{line}'")
    if found_none and paths:
        raise ReportError(f"{path}: both paths and 'No paths found.'")
    return paths


# Read one path from its heading to its slack
def parse_path(path, lines, index, paths):
    item = {"points": [], "clocks": [], "ext": None, "slack": None, "cap": None}
    heading = {}
    while not lines[index].lstrip().startswith("Delay") and not lines[index].lstrip().startswith("Cap"):
        line = lines[index]
        match = re.match(r"(Startpoint|Endpoint|Path Group|Path Type): (\S+)", line)
        if match:
            heading[match.group(1)] = match.group(2)
        elif line.strip() and not line.startswith(" "):
            raise ReportError(f"{path}:{index + 1}: can't read '{line}'")
        index += 1
        if index == len(lines):
            raise ReportError(f"{path}: a path without its table")
    for key in ["Startpoint", "Endpoint", "Path Group", "Path Type"]:
        if key not in heading:
            raise ReportError(f"{path}: a path without '{key}'")
    item.update(start=heading["Startpoint"], end=heading["Endpoint"], group=heading["Path Group"],
                kind=heading["Path Type"])

    # Column ends from the header
    header = lines[index]
    ends = {name: header.index(name) + len(name) for name in ["Delay", "Time"]}
    if "Cap" in header:
        ends["Cap"] = header.index("Cap") + len("Cap")
    index += 1
    part = "launch"
    previous_cap = None
    while index < len(lines):
        line = lines[index]
        index += 1
        if re.fullmatch(r"-+", line):
            continue
        if not line.strip():
            if item["slack"] is not None:
                break
            part = "capture" if part == "launch" else part
            continue
        time_end = ends["Time"]
        delay_end = ends["Delay"]
        cap_end = ends.get("Cap", 0)
        fields = {"cap": line[:cap_end], "delay": line[cap_end:delay_end], "time": line[delay_end:time_end]}
        values = {}
        for key, text in fields.items():
            text = text.strip()
            if text and not re.fullmatch(r"-?\d+\.\d+", text):
                raise ReportError(f"{path}:{index}: can't read '{line}'")
            values[key] = float(text) if text else None
        rest = line[time_end:]
        match = re.fullmatch(r" ([v^]) (.+)", rest)
        if match:
            description = match.group(2)
            if description.endswith(" (out)"):
                item["cap"] = previous_cap
            if description == "input external delay":
                item["ext"] = values["delay"]
            previous_cap = values["cap"]
            item["points"].append(description)
            continue
        description = rest.strip()
        clock = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", description)
        if clock:
            name, edge = clock.group(1), clock.group(2)
            if name.endswith("'"):
                name, edge = name[:-1], {"rise": "fall", "fall": "rise"}[edge]
            item["clocks"].append((part, name, edge, values["time"]))
            continue
        if not any(re.fullmatch(pattern, description) for pattern in KNOWN_LINES):
            raise ReportError(f"{path}:{index}: can't read '{line}'")
        if description == "output external delay":
            item["ext"] = values["delay"]
        elif description.startswith("slack"):
            item["slack"] = values["time"]
    if item["slack"] is None:
        raise ReportError(f"{path}: a path without its slack")
    paths.append(item)
    return index


# Find the clock edge of the launch or capture part of a path
def clock_of(item, part):
    found = [clock for clock in item["clocks"] if clock[0] == part]
    return found[0] if found else None


# Pick the worst path of a pad against the figure's clock
def pick(paths, pad, side, clock, edge, report):
    chosen = []
    for item in paths:
        if (item["start"] if side == "input" else item["end"]) != pad:
            continue
        launch = clock_of(item, "launch")
        capture = clock_of(item, "capture")
        if side == "input" and launch and launch[1:3] == (clock, edge):
            chosen.append(item)
        if side == "output" and capture and capture[1] == clock:
            chosen.append(item)
    if not chosen:
        raise ReportError(f"{report}: no path of {pad} against {clock}")
    worst = min(chosen, key=lambda item: item["slack"])
    if worst["ext"] is None or clock_of(worst, "launch") is None or clock_of(worst, "capture") is None:
        raise ReportError(f"{report}: the path of {pad} lacks its clocks or external delay")
    return worst


# Time from the launching edge to the capturing edge
def offset(item):
    return clock_of(item, "capture")[3] - clock_of(item, "launch")[3]


# Work out what the chip needs or gives at one pad and corner
def measure(run, mode, corner, pad, figure, side):
    folder = run / f"{mode}_{corner}" / "ports"
    reports = {delay: folder / f"{file_name(pad)}.{delay}.rpt" for delay in ["max", "min"]}
    late = pick(parse_report(reports["max"]), pad, side, figure["clock"], figure["edge"], reports["max"])
    early = pick(parse_report(reports["min"]), pad, side, figure["clock"], figure["edge"], reports["min"])
    if side == "input":
        latest = late["ext"] + late["slack"]
        earliest = early["ext"] - early["slack"]
        low, high = figure["change"]
        return {"setup": offset(late) - latest, "hold": earliest - offset(early),
                "margin": min(latest - high, low - earliest)}
    if late["cap"] is None or late["cap"] < figure["load_pf"] - 0.001:
        raise ReportError(f"{reports['max']}: {pad} drives {late['cap']} pF, not {figure['load_pf']}")
    before = -late["ext"] + late["slack"]
    after = early["ext"] + early["slack"]
    if "valid" in figure:
        launch = clock_of(late, "launch")
        if launch[1:3] != (figure["clock"], figure["edge"]):
            raise ReportError(f"{reports['max']}: {pad} is launched by {launch[2]} {launch[1]}")
        valid = offset(late) - before
        return {"valid": valid, "hold": after + offset(early), "margin": figure["valid"] - valid}
    capture = clock_of(late, "capture")
    if capture[2] != figure["edge"]:
        raise ReportError(f"{reports['max']}: {pad} is captured at {capture[2]} {capture[1]}")
    return {"setup": before, "hold": after, "margin": min(before - figure["setup"], after - figure["hold"])}


# Find a pad's worst late and early slack over all its paths
def worst_slacks(run, mode, corner, pad):
    folder = run / f"{mode}_{corner}" / "ports"
    found = {}
    for delay in ["max", "min"]:
        paths = parse_report(folder / f"{file_name(pad)}.{delay}.rpt")
        found[delay] = min((item["slack"] for item in paths), default=None)
    return found


# Read a session's summary, and refuse a development run for the real table
def read_run(run, mode, corner, extracted):
    values = {}
    summary = run / f"{mode}_{corner}" / "summary.tsv"
    if not summary.exists():
        raise ReportError(f"{summary}: missing, the session did not finish")
    for line in summary.read_text().splitlines():
        key, _, value = line.partition("\t")
        values[key] = value
    if extracted and values.get("parasitics") != "extracted":
        raise ReportError(f"{summary}: a run without parasitics can't give the pad table")
    if extracted and values.get("clocks") != "propagated":
        raise ReportError(f"{summary}: a run with ideal clocks can't give the pad table")
    return values


# Read the latency of a forwarded clock at its pad
def forwarded_arrival(run, mode, corner, pad):
    for line in (run / f"{mode}_{corner}" / "clocks.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[1] == pad and fields[2] == "forwarded":
            return float(fields[4])
    return None


def number(value):
    return f"{value:.2f}"


# Name an input file with the start of the SHA-256 that the run recorded for it
def fingerprint(name, sums):
    if name not in sums:
        return f"``{name}`` (no checksum recorded)"
    return f"``{name}`` (SHA-256 {sums[name][:12]})"


# Format rows as a list table
def list_table(header, rows, widths=None):
    text = [".. list-table::", "   :header-rows: 1"]
    if widths:
        text.append("   :widths: " + " ".join(str(width) for width in widths))
    text.append("")
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=pathlib.Path)
    parser.add_argument("--settings", required=True, type=pathlib.Path)
    parser.add_argument("--pads", required=True, type=pathlib.Path)
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--development", action="store_true")
    args = parser.parse_args()
    corners = args.corners.split()
    settings = tomllib.loads(args.settings.read_text())
    faults = []

    # Read the run and the signal pads of the pad list
    try:
        pads = [row["port"] for row in csv.DictReader(args.pads.open())
                if row["cell"] not in {"sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss", "sg13g2_IOPadVdd", "sg13g2_IOPadVss"}]
        modes = sorted({entry["mode"] for entry in settings.get("input", []) + settings.get("output", [])})
        runs = {(mode, corner): read_run(args.run, mode, corner, not args.development) for mode in modes for corner in corners}
    except (OSError, KeyError, ReportError) as error:
        print(f"  {error}")
        print("pad timing: FAIL (the run can't be read)")
        return 1
    print(f"pad timing: {len(pads)} signal pads, modes {' '.join(modes)}, corners {' '.join(corners)}")

    # Figures by pad and mode
    figures = {}
    for side in ["input", "output"]:
        for entry in settings.get(side, []):
            for pad in expand(entry["pads"]):
                figures[(pad, entry["mode"])] = (side, dict(entry, load_pf=settings["load_pf"]))
    notes = {pad: entry["note"] for entry in settings.get("other", []) for pad in expand(entry["pads"])}
    for pad, _ in figures:
        if pad not in pads:
            faults.append(f"{pad} has a figure but is no signal pad")

    # Measure each pad with a figure
    input_rows, output_rows, other_rows = [], [], []
    for mode in modes:
        for pad in pads:
            if (pad, mode) not in figures:
                if pad not in notes:
                    faults.append(f"{pad} has neither a figure nor a note in {mode} mode")
                    continue
                cells = []
                for corner in corners:
                    try:
                        found = worst_slacks(args.run, mode, corner, pad)
                    except (OSError, ReportError) as error:
                        faults.append(str(error))
                        found = {"max": None, "min": None}
                    late = "none" if found["max"] is None else number(found["max"])
                    early = "none" if found["min"] is None else number(found["min"])
                    cells.append(f"{late} / {early}")
                note = notes[pad]
                arrivals = [forwarded_arrival(args.run, mode, corner, pad) for corner in corners]
                if all(arrival is not None for arrival in arrivals):
                    note += ", at its pad " + " / ".join(number(arrival) for arrival in arrivals) + " ns after core_clk"
                other_rows.append([f"``{pad}``", mode, note] + cells)
                continue
            side, figure = figures[(pad, mode)]
            results = {}
            for corner in corners:
                try:
                    results[corner] = measure(args.run, mode, corner, pad, figure, side)
                except (OSError, ReportError) as error:
                    faults.append(str(error))
            if len(results) != len(corners):
                continue
            margin = min(result["margin"] for result in results.values())
            met = "yes" if margin >= 0 else "no"
            if margin < 0:
                faults.append(f"{pad} in {mode} mode misses its figure by {-margin:.3f} ns")
            edge = f"``{figure['clock']}`` {figure['edge']}"
            if side == "input":
                board = f"changes {figure['change'][0]:.1f} to {figure['change'][1]:.1f} after"
                cells = [f"{number(results[corner]['setup'])} / {number(results[corner]['hold'])}" for corner in corners]
                input_rows.append([f"``{pad}``", mode, edge, board] + cells + [number(margin), met])
            elif "valid" in figure:
                board = f"valid {figure['valid']:.1f} after"
                cells = [f"{number(results[corner]['valid'])} after / {number(results[corner]['hold'])} after"
                         for corner in corners]
                output_rows.append([f"``{pad}``", mode, edge, board] + cells + [number(margin), met])
            else:
                board = f"setup {figure['setup']:.1f}, hold {figure['hold']:.1f}"
                cells = [f"{number(results[corner]['setup'])} before / {number(results[corner]['hold'])} after"
                         for corner in corners]
                output_rows.append([f"``{pad}``", mode, edge, board] + cells + [number(margin), met])
    print(f"pad timing: {len(input_rows)} input and {len(output_rows)} output figures, {len(other_rows)} rows without")

    # Write the table
    sums = {}
    sums_file = args.run / "inputs.sha256"
    if sums_file.exists():
        for line in sums_file.read_text().splitlines():
            digest, _, name = line.partition("  ")
            sums[name] = digest
    commit_file = args.run / "commit"
    commit = commit_file.read_text().strip() if commit_file.exists() else "not recorded"
    first = runs[(modes[0], corners[0])]
    sources = [f"* Commit {commit}", f"* Chip netlist {fingerprint(first['chip_netlist'], sums)}",
               f"* Core netlist {fingerprint(first['core_netlist'], sums)}"]
    for corner in corners:
        run = runs[(modes[0], corner)]
        sources.append(f"* Parasitics at {corner}: {fingerprint(run.get('chip_spef'), sums)} and "
                       f"{fingerprint(run.get('core_spef'), sums)}")
    corner_heads = [f"{corner.capitalize()} (ns)" for corner in corners]
    text = [
        "Pad timing",
        "==========",
        "",
        "This file is generated by ``scripts/pad_timing.py`` (``make pad-timing``) from the flat timing run",
        f"in ``{args.run}``. Do not edit it by hand: run the target again.",
        "",
        "The chip is timed flat, pad to pad, with the parasitics of both levels and propagated clocks. Each",
        "figure below is what the chip needs or gives at its pads, in ns from the named edge of the clock at",
        f"its own pad, with {settings['load_pf']:g} pF on every output. The margin is the worst over the corners, and a negative",
        "margin misses the board's figure. The figures come from the Bardolino-TCR interface, section Board",
        "timing, and for scan shift from Timing constraints, section Scan shift.",
        "",
        *sources,
        "",
        "Inputs",
        "------",
        "",
        "Setup is the time that the chip needs the input stable before the edge that captures it, and hold",
        "the time after the edge that holds it. A negative hold time means the input may change before that",
        "edge.",
        "",
        list_table(["Pad", "Mode", "Clock", "Board (ns)"] + [f"{head} setup / hold" for head in corner_heads]
                   + ["Margin (ns)", "Met"], input_rows),
        "",
        "Outputs",
        "-------",
        "",
        "For the command port and scan shift, the chip's figures are how long each output is valid before",
        "the edge and held after it. For ``spi_miso`` they are when the output is valid and when it first",
        "changes, after the falling edge that launches it.",
        "",
        list_table(["Pad", "Mode", "Clock", "Board (ns)"] + corner_heads + ["Margin (ns)", "Met"], output_rows),
        "",
        "Pads without a figure",
        "---------------------",
        "",
        "These pads have no board or tester figure in the mode named. The slacks are the worst late and early",
        "slacks of their paths (\"none\" where no path is timed), and flat timing judges them.",
        "",
        list_table(["Pad", "Mode", "Why"] + [f"{head} late / early slack" for head in corner_heads], other_rows),
        "",
    ]
    if faults:
        text += ["Faults", "------", ""] + [f"* {fault}" for fault in faults] + [""]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    for fault in faults:
        print(f"  {fault}")
    print(f"pad timing: {'FAIL' if faults else 'PASS'} ({len(faults)} faults, table in {args.out})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
