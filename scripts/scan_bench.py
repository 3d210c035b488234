#!/usr/bin/env python3
# ============================================================================
# scan_bench.py: scan shift bench writer for a placed netlist
# ============================================================================

import argparse
import pathlib
import random
import re
import sys

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------


def read_stitch_report(path):
    """Chains of the layout's stitch report: port bit to (clock, flop names)."""
    chains = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = (fields[2], [])
        elif current is not None:
            chains[current][1].append(fields[0].replace("\\", ""))
    return chains


def read_trace(path):
    """Chains traced in the netlist: port bit to the table's columns."""
    traced = {}
    for row in pathlib.Path(path).read_text().splitlines()[1:]:
        chain, end, flops, inverters, partitions, status = row.split(None, 5)
        traced[int(chain)] = {
            "end": -1 if end == "-" else int(end),
            "flops": int(flops),
            "inverters": int(inverters),
            "partitions": [] if partitions == "-" else partitions.split(","),
            "status": status.strip(),
        }
    return traced


def module_ports(netlist_text, module):
    """Ports of a netlist module: name to (direction, width)."""
    match = re.search(r"^module %s\b.*?;(.*?)^endmodule" % re.escape(module), netlist_text, re.M | re.S)
    if not match:
        sys.exit("scan bench: the netlist holds no module %s" % module)
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", match.group(1), re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    return ports


def used_masters(netlist_text):
    """Masters of a netlist's instances, each with whether it has pins."""
    masters = set()
    for master, pins in re.findall(r"^ (\w+) (?:\\\S+|\S+)\s*\((.*?)\);", netlist_text, re.M | re.S):
        masters.add((master, bool(pins.strip())))
    return masters


def modules_of(text):
    """Module texts by name."""
    bodies = re.findall(r"^module\b.*?^endmodule", text, re.M | re.S)
    return {re.match(r"module\s+(\w+)", body).group(1): body for body in bodies}


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------


def kit_models(cell_dir):
    """Modules and primitives of the kit's cell models."""
    modules = {}
    primitives = {}
    for path in sorted(pathlib.Path(cell_dir).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for body in re.findall(r"^primitive\b.*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", body).group(1), body)
        modules.update(modules_of(text))
    if not modules:
        sys.exit("scan bench: no cell models in %s" % cell_dir)
    return modules, list(primitives.values())


# The kit ships models of its RVT cells only. The LVT and SLVT cells share
# their function, so each takes the RVT model under its own name.
def cell_library(masters, modules, primitives):
    parts = ["`timescale 1ns/10ps"] + primitives
    for master, has_pins in sorted(masters):
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if base in modules:
            parts.append(modules[base].replace("module " + base, "module " + master, 1))
        elif not has_pins:
            parts.append("module %s;\nendmodule" % master)
        else:
            sys.exit("scan bench: no model for cell %s" % master)
    return "\n\n".join(parts) + "\n"


# ----------------------------------------------------------------------------
# Cut copy
# ----------------------------------------------------------------------------


def swap_scan_inputs(netlist_text, first, second):
    """The netlist with the SI connections of two flops exchanged."""
    spans = []
    for name in (first, second):
        written = "\\" + name + " " if re.search(r"\W", name) else name + " "
        match = re.search(r"^ \w+ %s\s*\([^;]*?\.SI\(([^()]*)\)" % re.escape(written), netlist_text, re.M)
        if not match:
            sys.exit("scan bench: no flop %s in the netlist" % name)
        spans.append(match.span(1))
    (a_start, a_end), (b_start, b_end) = sorted(spans)
    return (netlist_text[:a_start] + netlist_text[b_start:b_end] + netlist_text[a_end:b_start]
            + netlist_text[a_start:a_end] + netlist_text[b_end:])


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def write_bench(level, ports, clocks, expected, traced, seed):
    chains = sorted(expected)
    if chains != list(range(len(chains))):
        sys.exit("scan bench: chains %s do not fill scan_in" % chains)
    if ports.get("scan_in", (None, 0))[1] != len(chains):
        sys.exit("scan bench: %d chains against a %d-bit scan_in" % (len(chains), ports.get("scan_in", (None, 0))[1]))
    longest = max(length for length, _ in expected.values())

    generator = random.Random(seed)
    patterns = ["%d'h%x" % (longest + 8, generator.getrandbits(expected[chain][0] + 8)) for chain in chains]

    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in clocks:
            value = "shift_clk"
        elif name in ("scan_en", "test_mode") or name.endswith("_rst_n"):
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "%d'd0" % width
        else:
            value = ""
        connections.append("    .%-16s (%s)" % (name, value))

    return f"""// ============================================================================
// scan_shift_tb.sv: scan shift bench of {level}, written by scan_bench.py
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chains of the stitch report with the polarity of their flops and
  // inverters, and the netlist trace beside them
  localparam int CHAINS  = {len(chains)};
  localparam int LONGEST = {longest};
  localparam int LENGTH       [CHAINS] = {sv_list(expected[chain][0] for chain in chains)};
  localparam bit INVERTED     [CHAINS] = {sv_list("1'b%d" % expected[chain][1] for chain in chains)};
  localparam int TRACED_FLOPS [CHAINS] = {sv_list(traced[chain]["flops"] for chain in chains)};
  localparam int TRACED_END   [CHAINS] = {sv_list(traced[chain]["end"] for chain in chains)};
  localparam logic [LONGEST+7:0] PATTERN [CHAINS] = '{{
    {("," + chr(10) + "    ").join(patterns)}
  }};

  // --------------------------------------------------------------------------
  // Shift clock and design
  // --------------------------------------------------------------------------

  logic shift_clk = 1'b0;
  always #5 shift_clk = !shift_clk;

  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  {level} dut (
{("," + chr(10)).join(connections)}
  );

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Bit b enters at rising edge b and leaves the last flop at rising edge
  // b + LENGTH - 1. Both ends are handled at the falling edge between.
  int cycle = 0;
  int checked [CHAINS];
  int wrong   [CHAINS];
  int first   [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = PATTERN[chain][0];
      checked[chain] = 0;
      wrong[chain]   = 0;
      first[chain]   = -1;
    end
  end

  always @(negedge shift_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;

      index = cycle - LENGTH[chain] + 1;
      if (index >= 0 && index < LENGTH[chain] + 8) begin
        checked[chain]++;
        if (scan_out[chain] !== (PATTERN[chain][index] ^ INVERTED[chain])) begin
          wrong[chain]++;
          if (first[chain] < 0) begin
            first[chain] = index;
          end
        end
      end
      scan_in[chain] = cycle + 1 < LENGTH[chain] + 8 ? PATTERN[chain][cycle + 1] : 1'b0;
    end
    cycle++;
    if (cycle == 2 * LONGEST + 7) begin
      report();
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  task automatic report();
    int failed;

    failed = 0;
    $display("scan shift: {level}, %0d chains, %0d shift cycles of 10 ns", CHAINS, cycle);
    $display("chain  flops  polarity  checked  wrong  traced flops  traced end  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;

      result = "pass";
      if (wrong[chain] > 0 || checked[chain] != LENGTH[chain] + 8) begin
        result = $sformatf("FAIL shift, first wrong bit %0d", first[chain]);
        failed++;
      end else if (TRACED_END[chain] != chain || TRACED_FLOPS[chain] != LENGTH[chain]) begin
        result = "FAIL trace";
        failed++;
      end
      $display("%5d  %5d  %s  %7d  %5d  %12d  %10d  %s", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true    ", checked[chain], wrong[chain],
               TRACED_FLOPS[chain], TRACED_END[chain], result);
    end
    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains pass", CHAINS);
    end
    $finish;
  endtask

endmodule
"""


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift bench of a placed netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain table of scan_shift.tcl")
    parser.add_argument("--report", required=True, help="stitch report of the level")
    parser.add_argument("--shells", required=True, help="port shells of the level's macros")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--partition-report")
    parser.add_argument("--partition-shells")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of macros")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--swap-scan-inputs", metavar="CHAIN:FIRST:SECOND",
                        help="exchange the SI of two flops of one chain in a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist_text = pathlib.Path(options.netlist).read_text()
    report = read_stitch_report(options.report)
    traced = read_trace(options.chains)

    # Expected chains: the level's own, then those through a partition.
    # Partition b owns chains b C to b C + C - 1, C being its chain count.
    expected = {}
    clocks = set()
    for chain, (clock, flops) in report.items():
        clocks.add(clock)
        inverters = traced[chain]["inverters"] if chain in traced else 0
        expected[chain] = (len(flops), (len(flops) + inverters) % 2)
    if options.partition_report:
        partition_report = read_stitch_report(options.partition_report)
        partition_traced = read_trace(options.partition_chains)
        size = len(partition_report)
        for chain in sorted(set(traced) - set(expected)):
            clock, flops = partition_report[chain % size]
            clocks.add(clock)
            inverters = traced[chain]["inverters"] + partition_traced[chain % size]["inverters"]
            expected[chain] = (len(flops), (len(flops) + inverters) % 2)
            traced[chain]["flops"] += sum(partition_traced[int(entry.split(":")[1])]["flops"]
                                          for entry in traced[chain]["partitions"])
    for chain in expected:
        traced.setdefault(chain, {"end": -1, "flops": -1, "inverters": 0, "partitions": [], "status": "not traced"})

    if options.swap_scan_inputs:
        chain, first, second = (int(field) for field in options.swap_scan_inputs.split(":"))
        flops = report[chain][1]
        netlist_text = swap_scan_inputs(netlist_text, flops[first], flops[second])
        netlist_path = out / "netlist_cut.v"
        netlist_path.write_text(netlist_text)
        print("scan bench: chain %d cut, SI of flops %d and %d (%s, %s) exchanged"
              % (chain, first, second, flops[first], flops[second]))
    else:
        netlist_path = pathlib.Path(options.netlist)

    # Macros take the partition's netlist, else the project's model, else a
    # port shell. Cells keep the kit's model even where the project has one.
    shells = {}
    for path in filter(None, [options.shells, options.partition_shells]):
        for name, body in modules_of(pathlib.Path(path).read_text()).items():
            shells.setdefault(name, body)
    macros = set(shells)
    texts = [netlist_text]
    sources = []
    if options.partition_netlist:
        partition_text = pathlib.Path(options.partition_netlist).read_text()
        texts.append(partition_text)
        sources.append(options.partition_netlist)
        for name in modules_of(partition_text):
            shells.pop(name, None)
    for model in options.models:
        names = set(modules_of(pathlib.Path(model).read_text()))
        if names & set(shells):
            sources.append(model)
            for name in names:
                shells.pop(name, None)
    for name in sorted(shells):
        print("scan bench: %s has no model and runs as a port shell" % name)
    (out / "macro_shells.v").write_text("\n\n".join(shells[name] for name in sorted(shells)) + "\n")

    masters = set()
    for text in texts:
        masters |= {(master, pins) for master, pins in used_masters(text) if master not in macros}
    modules, primitives = kit_models(options.cells)
    (out / "cells.v").write_text(cell_library(masters, modules, primitives))

    ports = module_ports(netlist_text, options.level)
    (out / "scan_shift_tb.sv").write_text(write_bench(options.level, ports, clocks, expected, traced, options.seed))

    files = [out / "cells.v", out / "macro_shells.v"] + sources + [netlist_path, out / "scan_shift_tb.sv"]
    (out / "files.f").write_text("".join("%s\n" % path for path in files))

    for chain in sorted(expected):
        row = traced[chain]
        print("chain %2d: %4d flops expected, %4d traced to scan_out[%d], %s"
              % (chain, expected[chain][0], row["flops"], row["end"], row["status"]))


if __name__ == "__main__":
    main()
