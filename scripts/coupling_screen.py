#!/usr/bin/env python3
# ============================================================================
# coupling_screen.py: nets ranked by coupled share of their capacitance
# ============================================================================

import argparse
import collections
import os
import re
import sys
import time

# A net with less wire capacitance than this is counted but not ranked. The
# SPEF leaves out pin capacitance (PIN_CAP NONE), and below 1 fF the pins
# that the net drives (0.48 fF for a NAND2xp5 input, 0.60 fF for an INVx1
# at SS) are at least half of its wire, so a short wire between one or two
# neighbours ranks near 0.8 and says nothing about the net.
MIN_CAP_FF = 1.0

ROWS = 20
CLOCK_ROWS = 10
BANDS = (0.3, 0.5, 0.7)

# Ground and coupling summed against the *D_NET total, as a share of the
# total. Each value is rounded to six significant digits in the SPEF.
TOTAL_TOLERANCE = 1e-4

C_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}


def fail(message):
    print(f"coupling screen: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_number(text):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"number {text} not read") from None


def open_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return open(path, "r", errors="replace")


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

class Parasitics:
    def __init__(self):
        self.scale = None
        self.delimiter = ":"
        self.total = {}
        self.ground = collections.Counter()
        self.coupling = collections.defaultdict(collections.Counter)
        self.pin_net = {}
        self.port_net = {}


def read_spef(path):
    spef = Parasitics()
    names = {}
    section = "header"
    net = None
    own_pins = set()

    def name_of(token):
        if token.startswith("*") and token[1:].isdigit():
            if token not in names:
                raise ValueError(f"{token} is not in the name map")
            return names[token]
        return plain(token)

    def node_of(token):
        net_part, mark, rest = token.rpartition(spef.delimiter)
        if not mark:
            return name_of(token), None
        return name_of(net_part), rest

    def own(token):
        head, tail = node_of(token)
        if tail is None:
            return spef.port_net.get(head, head) == net
        return (head == net and tail.isdigit()) or (head, tail) in own_pins

    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if not fields:
                continue
            key = fields[0]
            try:

                # Header and name map
                if section in ("header", "map", "ports"):
                    if key == "*C_UNIT":
                        if len(fields) != 3 or fields[2].upper() not in C_UNITS:
                            raise ValueError("capacitance unit not read")
                        spef.scale = parse_number(fields[1]) * C_UNITS[fields[2].upper()]
                    elif key == "*DELIMITER":
                        spef.delimiter = fields[1]
                    elif key == "*NAME_MAP":
                        section = "map"
                    elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                        section = "ports"
                    elif key == "*D_NET":
                        section = "net"
                    elif key == "*R_NET":
                        raise ValueError("reduced nets (*R_NET) are not read")
                    elif section == "map":
                        if len(fields) != 2 or not key.startswith("*") or not key[1:].isdigit():
                            raise ValueError("name map line not read")
                        names[key] = plain(fields[1])
                    elif section == "ports":
                        if key.startswith("*") and not key[1:].isdigit():
                            raise ValueError(f"{key} not read among the ports")
                    elif not key.startswith("*"):
                        raise ValueError("header line not read")
                    if section != "net":
                        continue

                # Net header and connections
                if key == "*D_NET":
                    if net is not None:
                        raise ValueError(f"*D_NET inside {net}, whose *END is missing")
                    if len(fields) < 3:
                        raise ValueError("*D_NET without its total")
                    if spef.scale is None:
                        raise ValueError("*D_NET before *C_UNIT")
                    net = name_of(fields[1])
                    if net in spef.total:
                        raise ValueError(f"net {net} is given twice")
                    spef.total[net] = parse_number(fields[2]) * spef.scale
                    own_pins = set()
                    part = "header"
                elif net is None:
                    raise ValueError(f"{key} outside a *D_NET")
                elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    part = key
                elif key == "*END":
                    net = None
                elif part == "*CONN":
                    if key not in ("*I", "*P", "*N") or len(fields) < 2:
                        raise ValueError("connection not read")
                    if key == "*N":
                        continue
                    head, tail = node_of(fields[1])
                    if tail is None:
                        spef.port_net[head] = net
                    else:
                        spef.pin_net[(head, tail)] = net
                        own_pins.add((head, tail))
                elif part == "*CAP":
                    if not key.isdigit() or len(fields) not in (3, 4):
                        raise ValueError("capacitance not read")
                    value = parse_number(fields[-1]) * spef.scale
                    if len(fields) == 3:
                        if not own(fields[1]):
                            raise ValueError(f"ground node {fields[1]} is not of {net}")
                        spef.ground[net] += value
                    else:
                        first, second = own(fields[1]), own(fields[2])
                        if first == second:
                            raise ValueError(f"coupling of {fields[1]} and {fields[2]} has not one node in {net}")
                        other = fields[2] if first else fields[1]
                        spef.coupling[net][node_of(other)] += value
                elif part in ("*RES", "*INDUC"):
                    if not key.isdigit() or len(fields) != 4:
                        raise ValueError(f"{part[1:].lower()} line not read")
                else:
                    raise ValueError(f"{key} not read in {net}")
            except ValueError as error:
                fail(f"{where}: {error}: {line.strip()[:120]}")

    if net is not None:
        fail(f"{path} ends inside *D_NET {net}, before its *END")
    if not spef.total:
        fail(f"{path} holds no *D_NET")
    return spef


def resolve(spef):
    aggressors = {}
    for net, nodes in spef.coupling.items():
        by_net = collections.Counter()
        for (head, tail), value in nodes.items():
            if tail is None:
                other = spef.port_net.get(head, head if head in spef.total else None)
            elif (head, tail) in spef.pin_net:
                other = spef.pin_net[(head, tail)]
            elif tail.isdigit() and head in spef.total:
                other = head
            else:
                other = None
            if other is None:
                fail(f"coupling node {head}{spef.delimiter}{tail or ''} of {net} belongs to no net of the SPEF")
            by_net[other] += value
        aggressors[net] = by_net
    return aggressors


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Wiring:
    def __init__(self):
        self.units = None
        self.use = {}
        self.length = collections.defaultdict(collections.Counter)


NET_OPTIONS_WITH_VALUE = {"SOURCE", "NONDEFAULTRULE", "WEIGHT", "ORIGINAL", "PATTERN",
                          "ESTCAP", "SHIELDNET", "FREQUENCY", "XTALK", "FIXEDBUMP"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_def(path):
    wiring = Wiring()
    section = None
    tokens = []

    def statement(special):
        if len(tokens) < 2 or tokens[0] != "-":
            raise ValueError("net statement not read")
        net = plain(tokens[1])
        if net in wiring.use:
            raise ValueError(f"net {net} is given twice")
        use = "SIGNAL"

        # Supply nets are read for their name and use alone.
        if special:
            for index in range(2, len(tokens) - 1):
                if tokens[index - 1] == "+" and tokens[index] == "USE":
                    use = tokens[index + 1]
            wiring.use[net] = use
            return

        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if ")" not in tokens[index:index + 8]:
                raise ValueError(f"connection of {net} not read")
            index = tokens.index(")", index) + 1
        layer = None
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                option = tokens[index + 1]
                index += 2
                layer = previous = None
                if option == "USE":
                    use = tokens[index]
                    index += 1
                elif option in ROUTE_STARTS:
                    layer = tokens[index]
                    index += 1
                elif option in NET_OPTIONS_WITH_VALUE:
                    index += 1
                elif option in ("PROPERTY", "SHIELD", "VPIN", "SUBNET", "SHAPE", "MASK", "POLYGON", "RECT", "VIA"):
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                else:
                    raise ValueError(f"net option {option} of {net} not read")
            elif token == "NEW" and layer is not None:
                layer = tokens[index + 1]
                previous = None
                index += 2
            elif layer is None:
                raise ValueError(f"{token} outside the routing of {net}")
            elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if token == "TAPER" else 2
            elif token == "(":
                close = index + 3 if tokens[index + 3] == ")" else index + 4
                if tokens[close] != ")":
                    raise ValueError(f"point of {net} not read")
                x, y = tokens[index + 1], tokens[index + 2]
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    if x != previous[0] and y != previous[1]:
                        raise ValueError(f"diagonal wire of {net} on {layer}")
                    wiring.length[net][layer] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
                index = close + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ValueError(f"patch of {net} not read")
                index += 7
            elif token == "VIRTUAL":
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ValueError(f"virtual point of {net} not read")
                previous = None
                index += 5
            else:
                # A via ends its wire here. One with wire after it would
                # change the layer, which the flow's DEF never does.
                following = tokens[index + 1] if index + 1 < len(tokens) else "+"
                if following not in ("+", "NEW"):
                    raise ValueError(f"via {token} of {net} in the middle of a wire")
                index += 1
        wiring.use[net] = use

    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if not tokens:
                start = number
            try:
                if section is None:
                    if fields[0] == "UNITS" and fields[1:3] == ["DISTANCE", "MICRONS"]:
                        wiring.units = int(fields[3])
                    elif fields[0] in ("NETS", "SPECIALNETS"):
                        section = fields[0]
                    continue
                if fields[0] == "END":
                    if fields[1:2] != [section] or tokens:
                        raise ValueError(f"{section} ends inside a net")
                    section = None
                    continue
                if fields[0] == "-" and tokens:
                    raise ValueError("net statement without its closing ;")
                tokens.extend(fields)
                if tokens[-1] == ";":
                    tokens.pop()
                    statement(section == "SPECIALNETS")
                    tokens = []
            except ValueError as error:
                fail(f"{path}:{start}: {error}")
            except IndexError:
                fail(f"{path}:{start}: net statement ends early")

    if section is not None:
        fail(f"{path} ends inside its {section} section")
    if wiring.units is None:
        fail(f"{path} gives no UNITS DISTANCE MICRONS")
    if not wiring.use:
        fail(f"{path} holds no net")
    return wiring


# ----------------------------------------------------------------------------
# Ranking
# ----------------------------------------------------------------------------

def layer_order(layer):
    digits = re.findall(r"\d+", layer)
    return (int(digits[0]) if digits else 99, layer)


def rank(spef, wiring, aggressors):
    missing = sorted(net for net in spef.total if net not in wiring.use)
    if missing:
        fail(f"{len(missing)} of the SPEF's nets are not in the DEF, the first {missing[0]}")

    rows = collections.defaultdict(list)
    counted = collections.Counter()
    worst_total = 0.0
    for net, total in spef.total.items():
        coupled = sum(aggressors.get(net, {}).values())
        if total > 0:
            worst_total = max(worst_total, abs(spef.ground[net] + coupled - total) / total)
        use = wiring.use[net]
        group = "clock" if use == "CLOCK" else "power" if use in ("POWER", "GROUND") else "signal"
        layers = wiring.length[net]
        length = sum(layers.values()) / wiring.units
        counted[group] += 1
        if total <= 0 or total < MIN_CAP_FF:
            counted[group + " below floor"] += 1
            continue
        aggressor, largest = "", 0.0
        if coupled > 0:
            aggressor, largest = max(aggressors[net].items(), key=lambda item: (item[1], item[0]))
        rows[group].append({
            "net": net,
            "total_ff": total,
            "coupled_share": coupled / total,
            "aggressor": aggressor,
            "aggressor_use": wiring.use.get(aggressor, "").lower(),
            "aggressor_share": largest / total,
            "length_um": length,
            "layers": ", ".join(f"{layer} {layers[layer] / wiring.units:.1f}"
                                for layer in sorted(layers, key=layer_order)
                                if layers[layer] >= 0.05 * wiring.units),
        })

    if worst_total > TOTAL_TOLERANCE:
        fail(f"ground and coupling differ from the *D_NET total by up to {worst_total:.2e} of the total")
    if not rows["signal"]:
        fail("no signal net is above the floor, so none is ranked")
    for group in rows:
        rows[group].sort(key=lambda row: (-row["coupled_share"], row["net"]))
    return rows, counted, worst_total


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

COLUMNS = ["rank", "net", "total_ff", "coupled_share", "aggressor", "aggressor_use",
           "aggressor_share", "length_um", "layers"]


def cells(row, index):
    aggressor = row["aggressor"]
    if row["aggressor_use"] not in ("", "signal"):
        aggressor += f" ({row['aggressor_use']})"
    return [str(index), row["net"], f"{row['total_ff']:.2f}", f"{row['coupled_share']:.3f}",
            aggressor, f"{row['aggressor_share']:.3f}", f"{row['length_um']:.1f}", row["layers"]]


def grid(header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    return lines + [rule]


def rst_table(title, rows):
    header = ["Rank", "Net", "Total fF", "Coupled", "Largest aggressor", "Its share", "Length um", "Layers, um"]
    body = [cells(row, index) for index, row in enumerate(rows, 1)]
    return [f".. table:: {title}", ""] + ["   " + line for line in grid(header, body)] + [""]


def distribution(rows):
    shares = [row["coupled_share"] for row in rows]
    return [sum(share > band for share in shares) for band in BANDS]


def write_outputs(level, run, out, rows, counted, worst_total, wiring, inputs):
    os.makedirs(out, exist_ok=True)
    signal = rows["signal"]

    with open(os.path.join(out, f"{level}.tsv"), "w") as handle:
        handle.write("\t".join(["group"] + COLUMNS) + "\n")
        for group, count in (("signal", ROWS), ("clock", CLOCK_ROWS)):
            for index, row in enumerate(rows.get(group, [])[:count], 1):
                values = [group, str(index)] + [str(row[column]) if not isinstance(row[column], float)
                                                else f"{row[column]:.6g}" for column in COLUMNS[1:]]
                handle.write("\t".join(values) + "\n")

    summary = [f"coupling screen {level}: {counted['signal']} signal nets, "
               f"{counted['signal below floor']} below {MIN_CAP_FF:g} fF, "
               f"{len(signal)} ranked",
               f"coupling screen {level}: ranked signal nets over "
               + ", ".join(f"{band}: {count}" for band, count in zip(BANDS, distribution(signal))),
               f"coupling screen {level}: {counted['clock']} clock nets, {len(rows.get('clock', []))} ranked, "
               f"{counted['power']} supply nets in the SPEF",
               f"coupling screen {level}: ground plus coupling within {worst_total:.1e} of each *D_NET total"]

    # Routed length by layer, to set beside the router's own totals
    routed = collections.Counter()
    for layers in wiring.length.values():
        routed.update(layers)
    summary.append(f"coupling screen {level}: routed {sum(routed.values()) / wiring.units:.0f} um, "
                   + ", ".join(f"{layer} {routed[layer] / wiring.units:.0f}"
                               for layer in sorted(routed, key=layer_order) if routed[layer]))
    with open(os.path.join(out, f"{level}_summary.txt"), "w") as handle:
        handle.write("\n".join(summary + [f"input {path}" for path in inputs]) + "\n")

    lines = rst_table(f"First {ROWS} signal nets of {level} by coupled share ({run})", signal[:ROWS])
    if rows.get("clock"):
        lines += rst_table(f"First {CLOCK_ROWS} clock nets of {level} by coupled share ({run})",
                           rows["clock"][:CLOCK_ROWS])
    with open(os.path.join(out, f"{level}.rst"), "w") as handle:
        handle.write("\n".join(lines))
    return summary, lines


def main():
    global MIN_CAP_FF
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="this build")
    parser.add_argument("--min-cap", type=float, default=MIN_CAP_FF)
    args = parser.parse_args()
    MIN_CAP_FF = args.min_cap

    start = time.time()
    for path in (args.spef, args.def_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    spef = read_spef(args.spef)
    aggressors = resolve(spef)
    wiring = read_def(args.def_path)
    rows, counted, worst_total = rank(spef, wiring, aggressors)

    summary, lines = write_outputs(args.level, args.run, args.out, rows, counted, worst_total, wiring,
                                   [args.spef, args.def_path])
    print("\n".join(lines))
    print("\n".join(summary))
    print(f"coupling screen {args.level}: done in {time.time() - start:.0f} s, tables in {args.out}")


if __name__ == "__main__":
    main()
