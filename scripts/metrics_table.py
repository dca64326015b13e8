#!/usr/bin/env python3
# Layout metrics table

import argparse
import pathlib
import sys

COLUMNS = ["clock", "port", "kind", "count", "min", "mean", "max", "spread", "first_load", "core_pin"]


# Read a utilization file, every line a key and a value
def read_pairs(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: can't read '{line}'")
        values[fields[0]] = float(fields[1])
    for key in ["core_um2", "cell_um2", "macro_um2", "utilization_pct"]:
        if key not in values:
            raise ValueError(f"{path}: no {key}")
    return values


# Read a clock latency table as written by the timing session
def read_clocks(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{path}: not a clock latency table")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{path}:{number}: can't read '{line}'")
        row = dict(zip(COLUMNS, fields))
        row["count"] = int(row["count"])
        for key in ["min", "mean", "max", "spread", "first_load", "core_pin"]:
            row[key] = None if row[key] == "-" else float(row[key])
        rows.append(row)
    return rows


def ns(value):
    return "n/a" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core", required=True, type=pathlib.Path)
    parser.add_argument("--chip", required=True, type=pathlib.Path)
    parser.add_argument("--flat", required=True, type=pathlib.Path)
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--allowance", required=True, type=float)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--development", action="store_true")
    args = parser.parse_args()
    faults = []
    rows = [["level", "corner", "clock", "sinks", "registers", "insertion mean", "insertion max", "skew",
             "from core pin"]]
    utilization = []

    # Utilization of both levels
    for level, folder in [("core", args.core / f"core_{args.corners.split()[0]}"), ("chip", args.chip)]:
        try:
            values = read_pairs(folder / "utilization.tsv")
            utilization.append(f"{level}: {values['utilization_pct']:.1f}% of {values['core_um2']:,.0f} um2 "
                               f"(cells {values['cell_um2']:,.0f}, macros {values['macro_um2']:,.0f})")
        except (OSError, ValueError) as error:
            if level == "chip" and args.development:
                utilization.append("chip: n/a, no chip layout in a development run")
            else:
                faults.append(str(error))

    # Clock trees of the partition alone and of the flat chip
    for corner in args.corners.split():
        for level, path in [("core", args.core / f"core_{corner}" / "clocks.tsv"),
                            ("chip", args.flat / f"func_{corner}" / "clocks.tsv")]:
            try:
                clocks = read_clocks(path)
                if level == "chip" and not args.development:
                    summary = (path.parent / "summary.tsv").read_text()
                    if "parasitics\textracted" not in summary.splitlines():
                        raise ValueError(f"{path.parent}: a flat run without parasitics")
            except (OSError, ValueError) as error:
                faults.append(str(error))
                continue
            for row in clocks:
                if row["kind"] == "forwarded":
                    rows.append([level, corner, row["clock"], "port", "-", ns(row["mean"]), ns(row["max"]), "-", "-"])
                    continue
                if row["count"] == 0:
                    continue
                # Count from the core's clock pin, whose arrival at the chip is known for the rising edge alone
                from_pin = row["mean"]
                if level == "chip":
                    from_pin = None if row["core_pin"] is None else row["mean"] - row["core_pin"]
                if level == "chip" and row["kind"] == "register_fall":
                    from_pin = None
                rows.append([level, corner, row["clock"], row["kind"], str(row["count"]), ns(row["mean"]),
                             ns(row["max"]), ns(row["spread"]), ns(from_pin)])
                if row["kind"] != "register":
                    continue
                if from_pin is None:
                    faults.append(f"{level} {corner} {row['clock']}: no arrival at the core's clock pin")
                elif from_pin > args.allowance:
                    faults.append(f"{level} {corner} {row['clock']}: mean latency {from_pin:.3f} ns from the core's "
                                  f"clock pin, over the tree allowance of {args.allowance:.1f} ns")

    # Write the table and the verdict
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(text.rjust(width) for text, width in zip(row, widths)) for row in rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    text = "\n".join(utilization + [""] + lines)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text + "\n\n" + "\n".join(faults) + ("\n" if faults else ""))
    print(text)
    for fault in faults:
        print(f"  {fault}")
    print(f"layout metrics: {'FAIL' if faults else 'PASS'} ({len(faults)} faults, table in {args.out})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
