#!/usr/bin/env python3
# ============================================================================
# worst_paths.py: worst timing paths of a run, as tables
# ============================================================================

import argparse
import json
import pathlib
import re
import sys

LEVELS = ("bev_bank", "bev_gather")
CHECKS = {"setup": ("SS", "max", "setup.rpt"), "hold": ("FF", "min", "hold.rpt")}
COUNT = 5

TOP_UNITS = {
    "u_front": "cell_front",
    "u_residue": "residue_check",
    "u_tile_dir": "tile_dir",
    "u_fill": "fill_ctrl",
    "u_park": "park_store",
    "u_xbar": "xbar",
    "u_accum": "accum",
    "u_ring": "cfg_ring",
    "u_core_reset": "reset_sync (core_clk)",
    "u_ring_reset": "reset_sync (ring_clk)",
}
BANK_PORT_GROUPS = ("req_", "fill_", "ret_")

PIN_LINE = re.compile(r"^\s*(?:-?[\d.]+\s+)+([\^v])\s+(\S+)\s+\(([^()]+)\)\s*$")
STEP_LINE = re.compile(
    r"^\s*(?:-?[\d.]+\s+)+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency"
    r"|clock network delay \((?:ideal|propagated)\)|input external delay|output external delay"
    r"|clock uncertainty|clock reconvergence pessimism|library (?:setup|hold) time|max_delay|min_delay"
    r"|data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
SKIPPED_LINE = re.compile(r"^(Warning \d+:|\[WARNING |# )")
RULE_LINE = re.compile(r"^\s*-{10,}\s*$")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------


class Path:
    def __init__(self, number, start):
        self.number = number
        self.start = start
        self.end = None
        self.group = None
        self.kind = None
        self.pins = []
        self.arrival = None
        self.required = None
        self.slack = None
        self.cells = None


def read_lines(path):
    file = pathlib.Path(path)
    if not file.is_file():
        raise Failure(f"{path} is missing")
    return file.read_text().splitlines()


def instance_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else name


def count_cells(path, source):
    """Cells from the start point's output to the end point, both excluded."""
    begin = None
    for index, (name, cell) in enumerate(path.pins):
        at_port = cell == "in" and name == path.start
        if at_port or (cell not in ("in", "out") and instance_of(name) == path.start):
            begin = index
            break
    if begin is None:
        raise Failure(f"path {path.number} of {source} never passes its start point {path.start}")
    data = path.pins[begin + 1:]
    if not data:
        raise Failure(f"path {path.number} of {source} has no data path after {path.start}")
    last_name = data[-1][0]
    if last_name != path.end and instance_of(last_name) != path.end:
        raise Failure(f"path {path.number} of {source} ends at {last_name}, not at its end point {path.end}")
    return sum(1 for name, cell in data[:-1] if cell not in ("in", "out") and instance_of(name) != path.start)


def parse_report(source, scale):
    """Every path of an OpenSTA full_clock_expanded report, times in ps."""
    paths = []
    path = None
    section = None
    for number, line in enumerate(read_lines(source), 1):
        where = f"{source} line {number}"
        if line.startswith("Startpoint:"):
            if path is not None:
                raise Failure(f"path {path.number} of {source} (start {path.start}) "
                              f"is cut short at line {number}")
            fields = line.split()
            if len(fields) < 2:
                raise Failure(f"unparsed start point at {where}")
            path = Path(len(paths) + 1, fields[1])
            section = "head"
            continue

        if path is None:
            if line.strip() and not SKIPPED_LINE.match(line):
                raise Failure(f"unparsed line outside a path at {where}: {line.strip()}")
            continue

        if section == "head":
            if line.startswith("Endpoint:") and len(line.split()) > 1:
                path.end = line.split()[1]
            elif line.startswith("Path Group:"):
                path.group = line.split(":", 1)[1].strip()
            elif line.startswith("Path Type:"):
                path.kind = line.split(":", 1)[1].strip()
            elif RULE_LINE.match(line):
                if None in (path.end, path.group, path.kind):
                    raise Failure(f"path {path.number} of {source} lacks its end point, group or type")
                section = "arrival"
            elif line.strip() and not line.lstrip().startswith("(") and not line.rstrip().endswith("Description"):
                raise Failure(f"unparsed line in the head of path {path.number} at {where}: {line.strip()}")
            continue

        pin = PIN_LINE.match(line)
        step = STEP_LINE.match(line)
        if pin:
            if section == "arrival":
                path.pins.append((pin.group(2), pin.group(3)))
            continue
        if not step:
            if line.strip() and not RULE_LINE.match(line):
                raise Failure(f"unparsed line in path {path.number} at {where}: {line.strip()}")
            continue

        value = float(line.split()[0]) * scale
        if step.group(1) == "data arrival time" and section == "arrival":
            path.arrival = value
            section = "required"
        elif step.group(1) == "data required time":
            path.required = value
        elif step.group(1).startswith("slack"):
            if path.arrival is None or path.required is None:
                raise Failure(f"path {path.number} of {source} has a slack but no arrival or required time")
            margin = path.required - path.arrival if path.kind == "max" else path.arrival - path.required
            if abs(margin - value) > 0.2:
                raise Failure(f"the slack of path {path.number} of {source} "
                              f"does not match its arrival and required times")
            path.slack = round(value, 1)
            path.cells = count_cells(path, source)
            paths.append(path)
            path = None

    if path is not None:
        raise Failure(f"path {path.number} of {source} (start {path.start}) "
                      f"is cut short at the end of the file")
    if not paths:
        raise Failure(f"{source} holds no path")
    return paths


def check_kind(paths, check, source):
    kind = CHECKS[check][1]
    for path in paths:
        if path.kind != kind:
            raise Failure(f"path {path.number} of {source} is of type {path.kind}, not {kind}")


def worst(paths, check, source, count=COUNT):
    check_kind(paths, check, source)
    if len(paths) < count:
        raise Failure(f"{source} holds {len(paths)} paths, fewer than {count}")
    return sorted(paths, key=lambda path: path.slack)[:count]


# ----------------------------------------------------------------------------
# Units and groups
# ----------------------------------------------------------------------------


def base_name(name):
    return re.split(r"[\[$.]", name, maxsplit=1)[0]


def bank_group(name, is_port):
    if is_port:
        if name == "core_rst_n":
            return name
        for prefix in BANK_PORT_GROUPS:
            if name.startswith(prefix):
                return prefix + "*"
    return base_name(name)


def top_unit(name, is_port):
    if is_port:
        return base_name(name)
    bank = re.match(r"u_bank(\d+)/", name)
    if bank:
        return f"bank {bank.group(1)}"
    lane = re.match(r"u_lane\[(\d+)\]\.u_proj\.", name)
    if lane:
        return f"proj_lane {lane.group(1)}"
    prefix = base_name(name)
    if prefix in TOP_UNITS and name[len(prefix):len(prefix) + 1] == ".":
        return TOP_UNITS[prefix]
    if not prefix.startswith("u_") and "." not in name and "/" not in name:
        return "bev_gather"
    raise Failure(f"no unit of the top is known for {name}")


def start_is_port(path):
    return (path.start, "in") in path.pins


def end_is_port(path):
    return bool(path.pins) and path.pins[-1] == (path.end, "out")


def place(path, level):
    """Unit or group of a path, or the port group where it meets a port."""
    name_of = bank_group if level == "bev_bank" else top_unit
    if start_is_port(path):
        return name_of(path.start, True)
    if end_is_port(path):
        return name_of(path.end, True)
    start = name_of(path.start, False)
    end = name_of(path.end, False)
    return start if start == end else f"{start} to {end}"


# ----------------------------------------------------------------------------
# Cross-checks
# ----------------------------------------------------------------------------


def check_run_figure(folder, level, check, slack):
    """The worst path must match the run's own worst slack, to half a digit."""
    report = pathlib.Path(folder) / level / "report.json"
    if not report.is_file():
        raise Failure(f"{report} is missing")
    corner = CHECKS[check][0]
    key = f"{check}_slack_func_{corner}_ns"
    figures = json.loads(report.read_text()).get("figures", {})
    if key not in figures:
        raise Failure(f"{report} has no figure {key}")
    if abs(figures[key] * 1000 - slack) > 0.051:
        raise Failure(f"the worst {check} path of {level} has {slack:.1f} ps, "
                      f"but {report} gives {figures[key] * 1000:.1f} ps")


def read_budget_table(source):
    """Group rows and bank columns of the flat run's budget table."""
    lines = read_lines(source)
    for index, line in enumerate(lines):
        if line.startswith("Bank port budgets"):
            break
    else:
        raise Failure(f"{source} has no table of bank port budgets")
    head = lines[index + 1].split() if index + 1 < len(lines) else []
    if head[:5] != ["group", "dir", "ports", "-max", "-min"] or len(head) < 6:
        raise Failure(f"unparsed head of the budget table in {source}")
    banks = head[5:]
    row = re.compile(r"^(\S+(?: \S+/\S+)?)\s+(input|output)\s+\d+\s+\S+\s+\S+((?:\s+-?[\d.]+){%d})\s*$"
                     % len(banks))
    rows = []
    for line in lines[index + 2:]:
        if not line.strip():
            break
        match = row.match(line)
        if not match:
            raise Failure(f"unparsed row of the budget table in {source}: {line.strip()}")
        rows.append((match.group(1), match.group(2), [float(value) for value in match.group(3).split()]))
    if not rows:
        raise Failure(f"the budget table in {source} has no rows")
    return banks, rows


def boundary_paths(folder, check):
    """The flat run's worst path through each port group of each bank."""
    corner = {"setup": "slow", "hold": "fast"}[check]
    report = pathlib.Path(folder) / f"paths_{corner}.rpt"
    table = pathlib.Path(folder) / f"hierarchy_{corner}.txt"
    banks, rows = read_budget_table(table)
    paths = parse_report(report, 1.0)
    check_kind(paths, check, report)
    if len(paths) != len(rows) * len(banks):
        raise Failure(f"{report} holds {len(paths)} paths, "
                      f"not one for each of {len(rows)} groups in {len(banks)} banks")

    # The report names no port, so each path takes its group and bank from
    # its place in the report, which follows the budget table row by row.
    # The bank side of the path and the table's slack confirm the match.
    found = []
    for row, (group, direction, slacks) in enumerate(rows):
        for column, (bank, slack) in enumerate(zip(banks, slacks)):
            path = paths[row * len(banks) + column]
            inside = path.end if direction == "input" else path.start
            if not inside.startswith(bank + "/"):
                raise Failure(f"path {path.number} of {report} should pass {bank} {group}, "
                              f"but its {direction} side is {inside}")
            if abs(path.slack - slack) > 0.051:
                raise Failure(f"path {path.number} of {report} has {path.slack:.1f} ps, "
                              f"but {table} gives {bank} {group} {slack:.1f} ps")
            found.append((bank, "into" if direction == "input" else "out of", group.split()[0], path))
    return found


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


def literal(name):
    return f"``{name}``"


def simple_table(head, rows, right):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = [str(cell).rjust(width) if index in right else str(cell).ljust(width)
                for index, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(text).rstrip()

    return [rule, line(head), rule, *[line(row) for row in rows], rule]


LEVEL_NAMES = {"bev_bank": "the bank (bev_bank)", "bev_gather": "the top (bev_gather)"}
PLACE_HEADS = {"bev_bank": "Register or port group", "bev_gather": "Unit or port group"}


def level_table(level, check, paths, origin):
    corner = CHECKS[check][0]
    text = (f"The five worst {check} paths of {LEVEL_NAMES[level]} at {corner} over all path groups "
            f"are listed below, {origin}. Cells counts the cells on the data path between the "
            f"start and end points, which are not counted themselves.")
    rows = [(index, literal(path.start), literal(path.end), f"{path.slack:.1f}", path.cells, place(path, level))
            for index, path in enumerate(paths, 1)]
    head = ("No.", "Start point", "End point", "Slack (ps)", "Cells", PLACE_HEADS[level])
    return [text, ""] + simple_table(head, rows, right={3, 4})


def boundary_table(found):
    text = ("The worst flat path through each bank's boundary is listed below for each direction, "
            "setup at SS and hold at FF, from the timing of the top with its four banks on the "
            "extracted parasitics of both levels. Into the bank covers the groups req_*, fill_* "
            "and core_rst_n, out of the bank covers ret_*.")
    rows = []
    for check in CHECKS:
        chosen = {}
        for bank, direction, group, path in found[check]:
            key = (bank, direction)
            if key not in chosen or path.slack < chosen[key][1].slack:
                chosen[key] = (group, path)
        order = sorted(chosen, key=lambda key: (key[0], key[1] != "into"))
        for bank, direction in order:
            group, path = chosen[(bank, direction)]
            rows.append((bank, f"{check} {CHECKS[check][0]}", direction, group, literal(path.start),
                         literal(path.end), f"{path.slack:.1f}", path.cells, place(path, "bev_gather")))
    head = ("Bank", "Check", "Direction", "Port group", "Start point", "End point", "Slack (ps)", "Cells", "Unit")
    return [text, ""] + simple_table(head, rows, right={6, 7})


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Tables of the worst timing paths of a run.")
    parser.add_argument("--signoff", help="sign-off run folder, holding LEVEL/timing/func/{SS,FF}")
    parser.add_argument("--hierarchy", help="folder of the flat run, holding paths_{slow,fast}.rpt")
    parser.add_argument("--report", nargs=3, action="append", default=[], metavar=("LEVEL", "CHECK", "FILE"),
                        help="one sign-off path report (times in ns), outside a run folder")
    options = parser.parse_args()
    if not (options.signoff or options.hierarchy or options.report):
        raise Failure("no report was given, so there is no table to write")

    # The sign-off command reports in ns, the flat run in the kit's ps.
    blocks = []
    for level in LEVELS if options.signoff else ():
        for check, (corner, _, name) in CHECKS.items():
            source = pathlib.Path(options.signoff) / level / "timing" / "func" / corner / name
            paths = worst(parse_report(source, 1000.0), check, source)
            check_run_figure(options.signoff, level, check, paths[0].slack)
            blocks.append(level_table(level, check, paths, "as the sign-off run reports them"))

    for level, check, source in options.report:
        if level not in LEVELS or check not in CHECKS:
            raise Failure(f"--report takes a level of {', '.join(LEVELS)} and a check of {', '.join(CHECKS)}")
        paths = worst(parse_report(source, 1000.0), check, source)
        blocks.append(level_table(level, check, paths, f"as {pathlib.Path(source).name} reports them"))

    if options.hierarchy:
        found = {check: boundary_paths(options.hierarchy, check) for check in CHECKS}
        blocks.append(boundary_table(found))

    print("\n\n".join("\n".join(block) for block in blocks))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"worst paths: {failure}", file=sys.stderr)
        sys.exit(1)
