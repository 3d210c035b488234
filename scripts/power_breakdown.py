#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py: power, cells and area of a level by group
# ============================================================================

import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys

KIT_LEFS = "lef/asap7sc7p5t_28_{}_1x_220121a.lef"
MACROS = {"fakeram_256x128", "fakeregfile_128x64", "bev_bank"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ASYNC")

GROUPS = ["clock tree buffers", "clock gates", "registers", "hold buffers",
          "setup repair buffers", "slew and load buffers", "repeaters",
          "port buffers", "spare cells", "combinational", "macros"]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    text = read_text(path)
    start = text.find(");")
    instances = {}
    for match in INSTANCE.finditer(text, start):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = clean(net)
        instances[clean(name)] = (cell, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def is_output(cell, pin):
    if cell in MACROS:
        return pin.startswith(("rd_out", "rdata_out")) or re.sub(r"\[\d+\]$", "", pin) in OUTPUT_PINS.get(cell, ())
    if cell.startswith(SEQUENTIAL):
        return pin in ("Q", "QN")
    if cell.startswith("ICG"):
        return pin == "GCLK"
    return pin in ("Y", "YN", "CON", "SN", "H", "L")


OUTPUT_PINS = {}


def read_macro_outputs(path):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    names = set()
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)END\s+\1", text, re.S | re.M):
        if re.search(r"DIRECTION\s+OUTPUT", body):
            names.add(re.sub(r"\[\d+\]$", "", pin))
    OUTPUT_PINS[macro] = names


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def unit_of(name):
    if "." in name:
        head = name.split(".")[0]
        return re.sub(r"\[\d+\]$", "", head)
    if "$_" in name:
        match = re.match(r"([A-Za-z]+\d*)_", name)
        return match.group(1) if match else "(level)"
    return None


def group_of(name, cell):
    if cell in MACROS:
        return "macros"
    if cell.startswith(PHYSICAL):
        return None
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf_", "clkload", "clock_repeater")):
        return "clock tree buffers"
    if cell.startswith(SEQUENTIAL):
        return "registers"
    if name.startswith(("hold", "eco_hold")):
        return "hold buffers"
    if name.startswith(("rebuffer", "split", "remap")):
        return "setup repair buffers"
    if name.startswith(("load_slew", "max_cap", "fanout")):
        return "slew and load buffers"
    if name.startswith(("repeater", "strip_", "max_length", "wire")):
        return "repeaters"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    return "combinational"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else None


def cell_areas(platform):
    areas = {}
    for tag in ("R", "L", "SL"):
        text = read_text(os.path.join(platform, KIT_LEFS.format(tag)))
        for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            areas[macro] = float(width) * float(height)
    return areas


def read_power(path):
    power = {}
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        fail(f"{path} has no instance table")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: unreadable line {line[:80]}")
        power[fields[0]] = [float(value) for value in fields[2:]]
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if not match:
            continue
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# ----------------------------------------------------------------------------
# Units of unnamed gates
# ----------------------------------------------------------------------------

def assign_units(instances, groups):
    """Give each gate without a hierarchical name the unit of the nearest
    named cell downstream, else upstream."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                drivers[net] = name
            else:
                loads[net].append(name)
    units = {name: unit_of(name) for name in instances}
    for direction in ("down", "up"):
        changed = True
        while changed:
            changed = False
            for name, (cell, pins) in instances.items():
                if units[name] is not None or groups.get(name) is None:
                    continue
                found = collections.Counter()
                for pin, net in pins.items():
                    if direction == "down" and is_output(cell, pin):
                        for load in loads[net]:
                            if units.get(load):
                                found[units[load]] += 1
                    if direction == "up" and not is_output(cell, pin) and net in drivers:
                        if units.get(drivers[net]):
                            found[units[drivers[net]]] += 1
                if found:
                    units[name] = found.most_common(1)[0][0]
                    changed = True
    return {name: (unit or "(level)") for name, unit in units.items()}, drivers, loads


# ----------------------------------------------------------------------------
# Hold buffers by cause
# ----------------------------------------------------------------------------

def trace_back(instances, drivers, net):
    """Kind of the first cell before a net that is not a buffer."""
    for _ in range(64):
        source = drivers.get(net)
        if source is None:
            return "port" if net in INPUT_PORTS else "none"
        cell, pins = instances[source]
        if cell.startswith(SEQUENTIAL):
            return "register"
        if cell in MACROS:
            return "macro"
        if not cell.startswith("BUF"):
            return "logic"
        net = pins.get("A")
    return "logic"


def behind_gate(instances, drivers, net):
    """True where a clock gate drives the net through clock buffers."""
    for _ in range(64):
        source = drivers.get(net)
        if source is None:
            return False
        cell, pins = instances[source]
        if cell.startswith("ICG"):
            return True
        if not cell.startswith(("BUF", "INV")):
            return False
        net = pins.get("A")
    return False


def hold_causes(instances, groups, drivers, loads, hold_slack):
    """Follow each chain of hold buffers to its sinks and back to its source."""
    causes = collections.Counter()
    detail = collections.Counter()
    for name, group in groups.items():
        if group != "hold buffers":
            continue
        cell, pins = instances[name]
        source_net = pins.get("A")
        if source_net in drivers and groups.get(drivers[source_net]) == "hold buffers":
            continue
        chain = [name]
        sinks = []
        frontier = [pins.get("Y")]
        while frontier:
            net = frontier.pop()
            for load in loads.get(net, []):
                if groups.get(load) == "hold buffers":
                    chain.append(load)
                    frontier.append(instances[load][1].get("Y"))
                else:
                    load_cell, load_pins = instances[load]
                    for pin, pin_net in load_pins.items():
                        if pin_net == net and not is_output(load_cell, pin):
                            sinks.append((load, load_cell, pin))
            if net in OUTPUT_PORTS:
                sinks.append((net, "port", ""))
        source_kind = trace_back(instances, drivers, source_net)
        if any(pin == "SI" for _, _, pin in sinks):
            cause = "scan hops"
        elif any(cell in ("fakeram_256x128", "fakeregfile_128x64") for _, cell, _ in sinks):
            cause = "RAM inputs"
        elif any(cell == "bev_bank" for _, cell, _ in sinks):
            cause = "bank inputs"
        elif source_kind == "port":
            cause = "input ports (-min)"
        elif any(cell == "port" for _, cell, _ in sinks):
            cause = "output ports"
        elif source_kind == "macro":
            cause = "RAM or bank outputs"
        else:
            cause = "register to register"
        # Slack at the chain's end less its delay is what the path would
        # have without the chain, as the routed wires now stand.
        if hold_slack is not None:
            slack = hold_slack.get(chain[-1])
            delay = sum(hold_slack.get(f"{buffer}:delay", 0.0) for buffer in chain)
            if slack is None:
                cause += ", unconstrained"
            elif slack - delay < 0.0:
                cause += ", needed"
            elif slack - delay < HOLD_MARGIN:
                cause += ", within the repair margin"
            else:
                cause += ", beyond the margin"
        causes[cause] += len(chain)
        detail[(cause, len(chain))] += 1
    return causes


HOLD_MARGIN = 0.0
INPUT_PORTS = set()
OUTPUT_PORTS = set()


def read_ports(path):
    header = read_text(path)
    for kind, name in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\S+);", header, re.M):
        (INPUT_PORTS if kind == "input" else OUTPUT_PORTS).add(name)
    bus = re.findall(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s*(\S+);", header, re.M)
    for kind, high, low, name in bus:
        for index in range(int(low), int(high) + 1):
            (INPUT_PORTS if kind == "input" else OUTPUT_PORTS).add(f"{name}[{index}]")


def read_hold_slack(path):
    if path is None:
        return None
    table = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] == "instance":
            continue
        name, slack, delay = fields
        if slack != "none":
            table[name] = float(slack)
        if delay != "none":
            table[f"{name}:delay"] = float(delay)
    return table


def read_setup_slack(path):
    table = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] == "instance":
            continue
        if fields[1] != "none":
            table[fields[0]] = float(fields[1])
    return table


def drive(cell):
    match = re.match(r"^[A-Za-z0-9]+?x(\d+)(p(\d+))?", cell)
    if not match:
        return None
    return float(match.group(1)) + (float("0." + match.group(3)) if match.group(3) else 0.0)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--run", required=True, help="sign-off run folder, whole workload")
    parser.add_argument("--stream", required=True, help="sign-off power run folder, cell stream")
    parser.add_argument("--hold", help="hold slack table of the hold buffers, fast corner")
    parser.add_argument("--hold-margin", type=float, default=0.0, help="the flow's hold repair margin, ps")
    parser.add_argument("--setup", help="setup slack table of every instance")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--banks", help="the bank's sign-off run folder")
    parser.add_argument("--bank-lef", help="the bank's abstract, for its output pins")
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    areas = cell_areas(arguments.platform)
    if arguments.bank_lef:
        read_macro_outputs(arguments.bank_lef)
    instances = read_netlist(arguments.netlist)
    synth = read_netlist(arguments.synth)
    read_ports(arguments.netlist)
    groups = {name: group_of(name, cell) for name, (cell, _) in instances.items()}
    units, drivers, loads = assign_units(instances, groups)

    windows = {}
    for window, folder in (("whole", arguments.run), ("stream", arguments.stream)):
        report = json.loads(read_text(os.path.join(folder, "report.json")))
        figures = report.get("figures", {})
        if "power_mw" not in figures:
            fail(f"{folder}/report.json has no power figure")
        windows[window] = {
            "figures": {key: value for key, value in figures.items() if key.endswith("_mw") or key == "workload_ns"},
            "instances": read_power(os.path.join(folder, "power", "instances.tsv")),
        }
        activity_path = os.path.join(folder, "activity", "activity.tcl")
        windows[window]["activity"] = read_activity(activity_path) if os.path.isfile(activity_path) else None

    result = {"level": arguments.level, "windows": {}, "groups": {}, "units": {}}

    # Power parts and logic power
    for window, data in windows.items():
        figures = data["figures"]
        macro_cells = [name for name, (cell, _) in instances.items() if cell in MACROS]
        ram_liberty = sum(sum(data["instances"].get(name, [0, 0, 0, 0])[:3]) for name in macro_cells
                          if instances[name][0] != "bev_bank") * 1e3
        if arguments.level == "bev_bank":
            logic = figures["power_mw"] - 4 * 5.0
        else:
            if not arguments.banks:
                fail("the top needs the banks' runs")
            # The top's power check counts each bank with its own run's
            # figure over the whole workload, in either window.
            bank = json.loads(read_text(os.path.join(arguments.banks, "report.json")))["figures"]["power_mw"]
            logic = figures["power_mw"] - 4 * bank - 4 * 3.0
            figures["bank_power_mw"] = bank
        figures["logic_power_mw"] = logic
        figures["ram_clock_pin_mw"] = ram_liberty
        result["windows"][window] = figures

    # Groups: cells, area, power, Vt mix
    for name, group in groups.items():
        if group is None:
            continue
        cell = instances[name][0]
        entry = result["groups"].setdefault(group, {"cells": 0, "area_um2": 0.0, "whole_mw": 0.0,
                                                    "stream_mw": 0.0, "R": 0, "L": 0, "SL": 0})
        entry["cells"] += 1
        if group != "macros":
            entry["area_um2"] += areas.get(cell, 0.0)
            if cell not in areas:
                fail(f"no area for {cell}")
        for window in ("whole", "stream"):
            entry[f"{window}_mw"] += windows[window]["instances"].get(name, [0, 0, 0, 0])[3] * 1e3
        vt = vt_of(cell)
        if vt:
            entry[vt] += 1
        if group in ("registers", "combinational"):
            unit_entry = result["units"].setdefault(f"{group}:{units[name]}", {"cells": 0, "area_um2": 0.0,
                                                                             "whole_mw": 0.0, "stream_mw": 0.0})
            unit_entry["cells"] += 1
            unit_entry["area_um2"] += areas.get(cell, 0.0)
            for window in ("whole", "stream"):
                unit_entry[f"{window}_mw"] += windows[window]["instances"].get(name, [0, 0, 0, 0])[3] * 1e3

    # Hold buffers by cause
    global HOLD_MARGIN
    HOLD_MARGIN = arguments.hold_margin
    result["hold_causes"] = dict(hold_causes(instances, groups, drivers, loads, read_hold_slack(arguments.hold)))

    # Registers clocked in every cycle that change in few
    activity = windows["whole"]["activity"]
    frequency = 1e3 / 0.943 * 1e6
    rare = collections.Counter()
    rare_power = collections.Counter()
    registers = 0
    if activity is None:
        fail("the whole run has no activity table")
    for name, group in groups.items():
        if group != "registers":
            continue
        cell, pins = instances[name]
        gated = behind_gate(instances, drivers, pins.get("CLK"))
        output = f"{name}.QN" if "QN" in pins else f"{name}.Q"
        if output not in activity:
            fail(f"no activity for {output}")
        registers += 1
        changes = activity[output] / frequency
        if not gated and changes < 0.01:
            form = "enable" if "$_DFFE" in name or "$_SDFFE" in name or "$_SDFFCE" in name else "plain"
            rare[f"{units[name]} {form}"] += 1
            rare_power[f"{units[name]} {form}"] += windows["whole"]["instances"].get(name, [0, 0, 0, 0])[0] * 1e3
    result["rare_registers"] = {unit: {"registers": count, "internal_mw": rare_power[unit]} for unit, count in rare.items()}
    result["registers_with_activity"] = registers

    # Cells that repair upsized
    setup = read_setup_slack(arguments.setup) if arguments.setup else {}
    upsized = collections.Counter()
    upsized_area = 0.0
    for name, (cell, _) in instances.items():
        if name not in synth or groups.get(name) in (None, "macros"):
            continue
        before = synth[name][0]
        if before == cell or drive(before) is None or drive(cell) is None:
            continue
        if drive(cell) > drive(before):
            slack = setup.get(name)
            band = "unknown" if slack is None else ("over 100 ps" if slack > 100.0 else "100 ps or less")
            upsized[band] += 1
            if band == "over 100 ps":
                upsized_area += areas.get(cell, 0.0) - areas.get(re.sub(r"_ASAP7_75t_\w+$", "", before) + cell[cell.rfind("_ASAP7"):], areas.get(cell, 0.0))
    result["upsized"] = dict(upsized)
    result["upsized_slack_area_um2"] = upsized_area

    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)

    # Summary
    print(f"{arguments.level}")
    for window, figures in result["windows"].items():
        print(f"  {window:7s} power {figures['power_mw']:.2f} mW, logic {figures['logic_power_mw']:.2f} mW, "
              f"clock {figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
              f"combinational {figures['combinational_power_mw']:.2f}, macro {figures['macro_power_mw']:.2f}, "
              f"RAM Liberty {figures['ram_clock_pin_mw']:.2f}")
    total_cells = sum(entry["cells"] for group, entry in result["groups"].items() if group != "macros")
    total_area = sum(entry["area_um2"] for entry in result["groups"].values())
    print(f"  standard cells {total_cells}, area {total_area:.1f} um2")
    for group in GROUPS:
        entry = result["groups"].get(group)
        if not entry:
            continue
        vt_total = entry["R"] + entry["L"] + entry["SL"] or 1
        print(f"  {group:22s} {entry['cells']:7d} {entry['area_um2']:9.1f} um2 {entry['whole_mw']:8.3f} "
              f"{entry['stream_mw']:8.3f} mW  R {100 * entry['R'] / vt_total:5.1f}% "
              f"L {100 * entry['L'] / vt_total:5.1f}% SL {100 * entry['SL'] / vt_total:5.1f}%")
    print(f"  hold buffers by cause: {result['hold_causes']}")
    print(f"  rarely changing ungated registers: "
          f"{sum(value['registers'] for value in result['rare_registers'].values())} of {registers}")
    print(f"  upsized by repair: {result['upsized']}")


if __name__ == "__main__":
    main()
