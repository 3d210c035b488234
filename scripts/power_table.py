#!/usr/bin/env python3
# ============================================================================
# power_table.py: tables of power breakdowns side by side
# ============================================================================

import argparse
import json
import sys

GROUPS = ["clock tree buffers", "clock gates", "registers", "hold buffers", "setup repair buffers",
          "slew and load buffers", "repeaters", "port buffers", "spare cells", "combinational", "macros"]
PARTS = [("power_mw", "total"), ("logic_power_mw", "logic"), ("ram_clock_pin_mw", "RAM Liberty part"),
         ("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
         ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro"),
         ("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
         ("leakage_power_mw", "leakage")]


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("runs", nargs="+", help="LABEL=breakdown.json")
    arguments = parser.parse_args()
    runs = []
    for item in arguments.runs:
        label, _, path = item.partition("=")
        with open(path) as handle:
            data = json.load(handle)
        if data.get("level") != arguments.level:
            sys.exit(f"power_table: {path} is not of {arguments.level}")
        runs.append((label, data))
    level = arguments.level

    header = ["Part, mW"] + [f"{label} {window}" for label, _ in runs for window in ("workload", "stream")]
    rows = []
    for key, name in PARTS:
        row = [name]
        for _, data in runs:
            for window in ("whole", "stream"):
                row.append(f"{data['windows'][window].get(key, 0.0):.2f}")
        rows.append(row)
    print(table(f"Power of {level} by part", header, rows))

    header = ["Group"] + [f"{label} {what}" for label, _ in runs for what in ("cells", "um2", "stream mW", "L/SL %")]
    rows = []
    for group in GROUPS:
        row = [group]
        for _, data in runs:
            entry = data["groups"].get(group, {"cells": 0, "area_um2": 0.0, "stream_mw": 0.0, "R": 0, "L": 0, "SL": 0})
            vt_total = entry["R"] + entry["L"] + entry["SL"]
            vt = f"{100 * entry['L'] / vt_total:.0f}/{100 * entry['SL'] / vt_total:.0f}" if vt_total else "-"
            row += [entry["cells"], f"{entry['area_um2']:.1f}", f"{entry['stream_mw']:.3f}", vt]
        rows.append(row)
    row = ["standard cells"]
    for _, data in runs:
        cells = sum(entry["cells"] for group, entry in data["groups"].items() if group != "macros")
        area = sum(entry["area_um2"] for entry in data["groups"].values())
        power = sum(entry["stream_mw"] for group, entry in data["groups"].items() if group != "macros")
        row += [cells, f"{area:.1f}", f"{power:.3f}", ""]
    rows.append(row)
    print(table(f"Cells, area and stream power of {level} by group", header, rows))

    keys = sorted({key for _, data in runs for key in data["units"]})
    header = ["Group and unit"] + [f"{label} {what}" for label, _ in runs for what in ("cells", "um2", "stream mW")]
    rows = []
    for key in keys:
        row = [key.replace(":", ", ")]
        for _, data in runs:
            entry = data["units"].get(key, {"cells": 0, "area_um2": 0.0, "stream_mw": 0.0})
            row += [entry["cells"], f"{entry['area_um2']:.1f}", f"{entry['stream_mw']:.3f}"]
        rows.append(row)
    print(table(f"Registers and combinational logic of {level} by unit", header, rows))

    causes = sorted({cause for _, data in runs for cause in data["hold_causes"]})
    header = ["Hold buffers by cause"] + [label for label, _ in runs]
    rows = [[cause] + [data["hold_causes"].get(cause, 0) for _, data in runs] for cause in causes]
    rows.append(["all"] + [sum(data["hold_causes"].values()) for _, data in runs])
    print(table(f"Hold buffers of {level} by cause", header, rows))

    units = sorted({unit for _, data in runs for unit in data["rare_registers"]})
    header = ["Unit and register form"] + [f"{label} {what}" for label, _ in runs for what in ("registers", "mW")]
    rows = []
    for unit in units:
        row = [unit]
        for _, data in runs:
            entry = data["rare_registers"].get(unit, {"registers": 0, "internal_mw": 0.0})
            row += [entry["registers"], f"{entry['internal_mw']:.3f}"]
        rows.append(row)
    if rows:
        print(table(f"Ungated registers of {level} that change in under 1% of cycles", header, rows))

    header = ["Cells upsized by repair"] + [label for label, _ in runs]
    bands = sorted({band for _, data in runs for band in data["upsized"]})
    rows = [[band] + [data["upsized"].get(band, 0) for _, data in runs] for band in bands]
    print(table(f"Cells of {level} that repair upsized, by setup slack", header, rows))


if __name__ == "__main__":
    main()
