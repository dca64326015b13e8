#!/usr/bin/env python3
# Flat timing summary

import argparse
import pathlib
import sys

NUMBERS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_failing", "hold_failing"]
OPTIONAL = ["recovery_wns", "removal_wns"]
KEYS = ["mode", "corner", "clocks", "parasitics", "recovery_failing", "removal_failing"] + NUMBERS + OPTIONAL


# Read a session's summary, every line a key and a value
def read_summary(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0]:
            raise ValueError(f"{path}:{number}: can't read '{line}'")
        values[fields[0]] = fields[1]
    missing = [key for key in KEYS if key not in values]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    for key in NUMBERS:
        values[key] = float(values[key])
    for key in OPTIONAL:
        values[key] = None if values[key] == "none" else float(values[key])
    return values


# Read one session, which must have ended cleanly
def session(run, mode, corner):
    folder = run / f"{mode}_{corner}"
    status_file = run / f"{mode}_{corner}.status"
    if not status_file.exists():
        raise ValueError(f"{mode} {corner}: the session did not run")
    status = status_file.read_text().strip()
    if status == "124":
        raise ValueError(f"{mode} {corner}: the session timed out")
    if status != "0":
        raise ValueError(f"{mode} {corner}: the session failed (exit {status}), see {run}/{mode}_{corner}.log")
    values = read_summary(folder / "summary.tsv")
    if (values["mode"], values["corner"]) != (mode, corner):
        raise ValueError(f"{folder}: holds {values['mode']} {values['corner']}")
    return values


# List the failing endpoints by check and clock pair, "none" standing for an unclocked end
def failing_pairs(path, mode, corner):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["check", "from", "to", "endpoints", "worst"]:
        raise ValueError(f"{path}: not a table of failing clock pairs")
    found = []
    for line in lines[1:]:
        check, launch, capture, count, worst = line.split("\t")
        found.append(f"{mode} {corner}:   {check} from {launch} to {capture}, {count} endpoints, worst {worst} ns")
    return found


def cell(value):
    return "n/a" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=pathlib.Path)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--parasitics", choices=["extracted", "none"], required=True)
    args = parser.parse_args()

    # Collect each session's row and its faults
    header = ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
              "recovery WNS", "removal WNS", "failing setup/hold"]
    rows = [header]
    faults = []
    details = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            try:
                values = session(args.run, mode, corner)
            except (OSError, ValueError) as error:
                faults.append(str(error))
                rows.append([mode, corner] + ["error"] * (len(header) - 2))
                continue
            if values["parasitics"] != args.parasitics:
                faults.append(f"{mode} {corner}: parasitics {values['parasitics']}, not {args.parasitics}")
            rows.append([mode, corner, cell(values["setup_wns"]), cell(values["setup_tns"]),
                         cell(values["hold_wns"]), cell(values["hold_tns"]),
                         cell(values["recovery_wns"]), cell(values["removal_wns"]),
                         f"{values['setup_failing']:.0f}/{values['hold_failing']:.0f}"])
            for kind in ["setup", "hold"]:
                if values[f"{kind}_wns"] < 0 or values[f"{kind}_failing"] > 0:
                    faults.append(f"{mode} {corner}: {kind} fails at {values[f'{kind}_failing']:.0f} endpoints, "
                                  f"worst {values[f'{kind}_wns']:.3f} ns")
            try:
                details += failing_pairs(args.run / f"{mode}_{corner}" / "failing_pairs.tsv", mode, corner)
            except (OSError, ValueError) as error:
                faults.append(str(error))

    # Write the table and the verdict
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    lines = ["  ".join(text.rjust(width) for text, width in zip(row, widths)) for row in rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    table = "\n".join(lines)
    notes = faults + (["failing endpoints by check and clock pair:"] + details if details else [])
    args.out.write_text(table + "\n\n" + "\n".join(notes) + ("\n" if notes else ""))
    print(table)
    for note in notes:
        print(f"  {note}")
    print(f"flat timing: {'FAIL' if faults else 'PASS'} ({len(faults)} faults, table in {args.out})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
