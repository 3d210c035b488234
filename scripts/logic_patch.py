#!/usr/bin/env python3
# ============================================================================
# logic_patch.py: functional patch of a routed netlist
# ============================================================================

"""Writes the edits that take a routed netlist onto a new synthesis.

Registers of the new netlist that the routed one lacks are new. A register,
clock gate or block input whose fan-in in the new netlist reaches a new
register has changed. The fan-in cones of both, from the new netlist, are
copied into the routed netlist, whose own registers, clock tree, scan chains
and buffers stay. Old gates left without a load are removed. New flops take
the scan flop of the routed netlist, join a clock leaf and a scan chain next
to a related register of their own clock, and report which.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PATCH_PREFIX = "eco_patch"


def fail(message):
    print(f"logic patch: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def read_directions(lef_files):
    directions = {}
    classes = {}
    for path in lef_files:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif macro and words[0] == "CLASS" and pin is None:
                    classes.setdefault(macro, words[1])
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1].rstrip(";")
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions, classes


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.declarations = []
        self.ports = {}
        self.instances = {}
        self.order = []
        self.wires = set()
        self.read(path)

    def read(self, path):
        if not os.path.exists(path):
            fail(f"{path} is missing")
        with open(path) as stream:
            text = stream.read()
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, not one flat module")
        body_start = text.index(";", text.index("module")) + 1
        self.header = text[:body_start]
        self.module = modules[0]
        body = text[body_start:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                self.read_port(keyword, words[1])
                self.declarations.append(statement)
            elif keyword == "wire":
                for name in self.names(words[1]):
                    self.wires.add(name)
                self.declarations.append(statement)
            elif keyword == "assign":
                fail(f"{path} has an assign statement, which this patch does not read: {statement[:80]}")
            else:
                self.read_instance(statement)

    @staticmethod
    def statements(body):
        statement = []
        for token in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", body):
            piece = token.group(0)
            if piece == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(piece)
        if "".join(statement).strip():
            fail("the netlist ends inside a statement")

    @staticmethod
    def names(text):
        text = text.strip()
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text, re.S)
        if width:
            high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
            result = []
            for name in rest.split(","):
                name = name.strip()
                for bit in range(min(high, low), max(high, low) + 1):
                    result.append(f"{name}[{bit}]")
            return result
        return [name.strip() for name in text.split(",") if name.strip()]

    def read_port(self, direction, text):
        for name in self.names(text):
            self.ports[name] = direction

    def read_instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unparsed statement in {self.path}: {statement[:100]}")
        master = match.group(1)
        name = match.group(2).strip()
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        connections = match.group(3)
        # A block's bus pin takes a concatenation, most significant bit first.
        for pin, members in re.findall(r"\.(\w+)\s*\(\s*\{([^{}]*)\}\s*\)", connections):
            nets = [net.strip() for net in re.findall(r"\\\S+\s|[^,\s]+", members + " ")]
            nets = [net for net in nets if net]
            for index, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        connections = re.sub(r"\.(\w+)\s*\(\s*\{[^{}]*\}\s*\)", "", connections)
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            net = net.strip()
            if net:
                pins[pin] = net
        self.instances[name] = [master, pins]
        self.order.append(name)


def instance_token(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def net_token(net):
    return net + " " if net.startswith("\\") else net


def plain(net):
    return net[1:] if net.startswith("\\") else net


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, base, new, directions, classes, kept_instances):
        self.kept_instances = kept_instances
        self.base = base
        self.new = new
        self.directions = directions
        self.classes = classes
        self.new_drivers = self.drivers(new)
        self.base_drivers = self.drivers(base)
        self.copied = {}
        self.net_map = {}
        self.created_insts = []
        self.created_nets = []
        self.connects = []
        self.disconnects = []
        self.removed = []
        self.notes = []
        self.scan_inputs = {}
        self.count = 0

    def pin_direction(self, master, pin):
        table = self.directions.get(master)
        if table is None:
            fail(f"no LEF view of {master}")
        if pin not in table:
            fail(f"{master} has no pin {pin} in its LEF view")
        return table[pin]

    def drivers(self, netlist):
        drivers = {}
        for name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if self.pin_direction(master, pin) == "OUTPUT":
                    drivers[net] = (name, pin)
        return drivers

    def is_sequential(self, master):
        if self.classes.get(master, "CORE").startswith("BLOCK"):
            return True
        return bool(re.match(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)", master))

    @staticmethod
    def is_clock_pin(master, pin):
        return pin == "CLK" or (pin in ("clk", "wclk", "rclk"))

    def data_inputs(self, netlist, name):
        master, pins = netlist.instances[name]
        return [pin for pin in pins if self.pin_direction(master, pin) == "INPUT"
                and not self.is_clock_pin(master, pin) and pin not in ("SI", "SE") or
                (master.startswith("ICG") and pin == "SE")]

    def support(self, name, memo):
        """New-netlist registers and ports that a sequential input reads."""
        found = set()
        stack = [self.new.instances[name][1][pin] for pin in self.data_inputs(self.new, name)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in memo:
                found |= memo[net]
                continue
            driver = self.new_drivers.get(net)
            if driver is None:
                found.add(("port", net))
                continue
            inst, _ = driver
            master, pins = self.new.instances[inst]
            if self.is_sequential(master):
                found.add(("register", inst))
                continue
            for pin, other in pins.items():
                if self.pin_direction(master, pin) == "INPUT":
                    stack.append(other)
        return found

    def plan(self):
        new_seq = [name for name, (master, _) in self.new.instances.items() if self.is_sequential(master)]
        base_names = set(self.base.instances)
        self.added = sorted(name for name in new_seq if name not in base_names)
        gone = sorted(name for name, (master, _) in self.base.instances.items()
                      if self.is_sequential(master) and not master.startswith(("SDF", "DFF", "ICG"))
                      and name not in self.new.instances)
        # Repair copies registers with far loads, under the name with a number
        # appended. A copy takes the same patch as its register.
        self.clones = defaultdict(list)
        missing = []
        for name in self.base.instances:
            if not re.search(r"\$_(S?DFF|DFFE)", name) or name in self.new.instances:
                continue
            original = re.match(r"(.*)_\d+$", name)
            if original and original.group(1) in self.new.instances:
                self.clones[original.group(1)].append(name)
            else:
                missing.append(name)
        missing.sort()
        if missing:
            fail(f"{len(missing)} registers of the routed netlist are gone from the new one "
                 f"({missing[0]} first); a patch that removes registers is not supported")
        if gone:
            fail(f"{len(gone)} blocks of the routed netlist are gone from the new one ({gone[0]} first)")
        if not self.added:
            fail("the new netlist has no register that the routed one lacks")

        added = set(self.added)
        self.changed = []
        memo = {}
        for name in new_seq:
            if name in added:
                continue
            reads = {item for kind, item in self.support(name, memo) if kind == "register"}
            if reads & added:
                self.changed.append(name)
        self.changed.sort()

    # A new net name for a net of the new netlist.
    def map_net(self, net):
        if net in self.net_map:
            return self.net_map[net]
        driver = self.new_drivers.get(net)
        if driver is None:
            if net not in self.new.ports:
                fail(f"net {net} of the new netlist has no driver and is no port")
            if net not in self.base.ports:
                fail(f"port {net} is not in the routed netlist")
            buffered = self.port_buffer(net)
            self.net_map[net] = buffered
            return buffered
        if self.kept(net):
            self.net_map[net] = net
            return net
        inst, pin = driver
        master, pins = self.new.instances[inst]
        if self.is_sequential(master) and inst not in self.added:
            base_pins = self.base.instances[inst][1]
            if pin not in base_pins:
                fail(f"{inst}/{pin} has no net in the routed netlist")
            self.net_map[net] = base_pins[pin]
            return base_pins[pin]
        self.count += 1
        mapped = f"{PATCH_PREFIX}_net_{self.count}"
        self.net_map[net] = mapped
        self.created_nets.append(mapped)
        return mapped

    # The routed netlist keeps its input ports' nets to their buffers, so
    # new cells read the output of a buffer of the port.
    def port_buffer(self, net):
        if self.base.ports[net] != "input":
            fail(f"the patch reads the output port {net}")
        if not hasattr(self, "port_loads"):
            self.port_loads = defaultdict(list)
            for name, (master, pins) in self.base.instances.items():
                for pin, other in pins.items():
                    if other in self.base.ports and self.pin_direction(master, pin) == "INPUT":
                        self.port_loads[other].append((name, master))
        buffers = sorted(load for load in self.port_loads[net] if load[1].startswith("BUF"))
        if not buffers:
            fail(f"input port {net} drives no buffer in the routed netlist")
        name, master = buffers[0]
        outputs = [other for pin, other in self.base.instances[name][1].items()
                   if self.pin_direction(master, pin) == "OUTPUT"]
        return outputs[0]

    # Copy one combinational cell of the new netlist, and its fan-in.
    def copy_gate(self, inst):
        if inst in self.copied:
            return
        master, pins = self.new.instances[inst]
        self.count += 1
        name = f"{PATCH_PREFIX}_{self.count}"
        self.copied[inst] = name
        self.created_insts.append((name, master))
        for pin, net in pins.items():
            self.connects.append((name, pin, self.map_net(net)))
            if self.pin_direction(master, pin) == "INPUT":
                self.follow(net)

    # A net of an instance that synthesis keeps whole (the reset
    # synchronizers with their test bypass) stands in both netlists and is
    # read, not copied.
    def kept(self, net):
        name = net[1:] if net.startswith("\\") else net
        return any(name.startswith(prefix + ".") for prefix in self.kept_instances) \
            and net in self.base_drivers

    def follow(self, net):
        driver = self.new_drivers.get(net)
        if driver is None or self.kept(net):
            return
        inst, _ = driver
        master, _ = self.new.instances[inst]
        if self.is_sequential(master):
            return
        self.copy_gate(inst)

    # The clock and scan neighbour of a new sequential cell: a register of
    # the routed netlist on the same clock source, with the longest common
    # name.
    def clock_root(self, net):
        driver = self.new_drivers.get(net)
        if driver is None:
            return ("port", net)
        inst, _ = driver
        return ("gate", inst)

    def neighbour(self, name):
        master, pins = self.new.instances[name]
        root = self.clock_root(pins.get("CLK", ""))
        best = None
        best_length = -1
        for other, (other_master, other_pins) in self.new.instances.items():
            if other == name or other in self.added or not re.match(r"(DFF|SDF)", other_master):
                continue
            if self.clock_root(other_pins.get("CLK", "")) != root:
                continue
            if other not in self.base.instances:
                continue
            length = len(os.path.commonprefix([name, other]))
            if length > best_length or (length == best_length and other < best):
                best = other
                best_length = length
        return root, best

    def build(self):
        added = set(self.added)

        # New sequential cells first, so that cones can read their outputs.
        self.flops = []
        for name in self.added:
            master, pins = self.new.instances[name]
            target = SCAN_FLOP if re.match(r"DFF", master) else master
            if re.match(r"DFF", master) and set(pins) - {"D", "CLK", "QN"}:
                fail(f"new flop {name} is {master} with pins {sorted(pins)}; only D, CLK and QN are joined")
            self.created_insts.append((name, target))
            for pin, net in pins.items():
                if self.is_clock_pin(master, pin):
                    continue
                self.connects.append((name, pin, self.map_net(net)))
            if target == SCAN_FLOP:
                self.flops.append(name)

        # Clocks of new cells
        for name in self.added:
            master, pins = self.new.instances[name]
            clock = pins.get("CLK")
            if clock is None:
                fail(f"new cell {name} has no clock pin")
            kind, source = self.clock_root(clock)
            if kind == "gate" and source in added:
                self.connects.append((name, "CLK", self.map_net(clock)))
                self.notes.append(f"clock {name} behind the new gate {source}")
                continue
            if kind == "gate":
                gate_net = self.base.instances[source][1].get("GCLK")
                if gate_net is None:
                    fail(f"gate {source} has no output in the routed netlist")
                root, neighbour = self.neighbour(name)
            else:
                root, neighbour = self.neighbour(name)
            if neighbour is None:
                fail(f"no register of the routed netlist shares the clock of {name}")
            leaf = self.base.instances[neighbour][1].get("CLK")
            if leaf is None:
                fail(f"{neighbour} has no clock net in the routed netlist")
            self.connects.append((name, "CLK", leaf))
            self.notes.append(f"clock {name} on {leaf}, the leaf of {neighbour}")
            if name in self.flops:
                self.stitch(name, neighbour)

        self.close_chains()

        # Cones of new and changed cells
        for name in self.added + self.changed:
            for pin in self.data_inputs(self.new, name):
                net = self.new.instances[name][1][pin]
                self.follow(net)
                if name not in added:
                    for copy in [name] + self.clones.get(name, []):
                        base_pins = self.base.instances[copy][1]
                        if pin not in base_pins:
                            fail(f"{copy} has no pin {pin} in the routed netlist")
                        self.disconnects.append((copy, pin))
                        self.connects.append((copy, pin, self.map_net(net)))

    # New flops go into the chain right ahead of their neighbour, in order.
    def stitch(self, name, neighbour):
        base_pins = self.base.instances[neighbour][1]
        if "SI" not in base_pins or "SE" not in base_pins:
            fail(f"{neighbour} is no scan flop in the routed netlist")
        if neighbour not in self.scan_inputs:
            self.scan_inputs[neighbour] = base_pins["SI"]
            self.disconnects.append((neighbour, "SI"))
        self.connects.append((name, "SI", self.scan_inputs[neighbour]))
        self.connects.append((name, "SE", base_pins["SE"]))
        own = [net for inst, pin, net in self.connects if inst == name and pin == "QN"]
        if not own:
            fail(f"new flop {name} drives no net")
        self.scan_inputs[neighbour] = own[0]
        self.notes.append(f"scan {name} ahead of {neighbour}")

    def close_chains(self):
        for neighbour, net in self.scan_inputs.items():
            self.connects.append((neighbour, "SI", net))

    # Gates of the routed netlist that drive nothing before any edit.
    def dead_before(self):
        loads = defaultdict(int)
        for name, (master, pins) in self.base.instances.items():
            for pin, net in pins.items():
                if self.pin_direction(master, pin) == "INPUT":
                    loads[net] += 1
        for port, direction in self.base.ports.items():
            if direction == "output":
                loads[port] += 1
        dead = set()
        for name, (master, pins) in self.base.instances.items():
            outs = [net for pin, net in pins.items() if self.pin_direction(master, pin) == "OUTPUT"]
            if outs and not any(loads[net] > 0 for net in outs):
                dead.add(name)
        return dead

    # Gates of the routed netlist whose every output lost its last load.
    def sweep(self):
        loads = defaultdict(int)
        outputs = {}
        pins_of = {name: dict(pins) for name, (master, pins) in self.base.instances.items()}
        for name, pin in self.disconnects:
            pins_of[name].pop(pin, None)
        for name, master in self.created_insts:
            pins_of.setdefault(name, {})
        masters = {name: master for name, (master, _) in self.base.instances.items()}
        masters.update(dict(self.created_insts))
        for name, pin, net in self.connects:
            pins_of[name][pin] = net
        for name, pins in pins_of.items():
            master = masters[name]
            for pin, net in pins.items():
                if self.pin_direction(master, pin) == "INPUT":
                    loads[net] += 1
        for port, direction in self.base.ports.items():
            if direction == "output":
                loads[port] += 1
        removed = set()
        baseline = self.dead_before() if not hasattr(self, "baseline") else self.baseline
        changed = True
        while changed:
            changed = False
            for name, pins in pins_of.items():
                master = masters[name]
                if name in removed or name in baseline or self.is_sequential(master) \
                        or name.startswith(PATCH_PREFIX):
                    continue
                outs = [net for pin, net in pins.items() if self.pin_direction(master, pin) == "OUTPUT"]
                if not outs or any(loads[net] > 0 for net in outs):
                    continue
                if re.match(r"(clkbuf|clkload|clock_repeater|repeater_|strip_)", name):
                    continue
                removed.add(name)
                changed = True
                for pin, net in pins.items():
                    if self.pin_direction(master, pin) == "INPUT":
                        loads[net] -= 1
        self.removed = sorted(removed)
        self.pins_of = pins_of
        self.masters = masters

    # ------------------------------------------------------------------------

    def write_tcl(self, path):
        with open(path, "w") as out:
            out.write("# " + "=" * 76 + "\n")
            name = os.path.basename(path)
            name = name[:-4] if name.endswith(".new") else name
            out.write(f"# {name}: logic patch of {self.base.module}\n")
            out.write("# " + "=" * 76 + "\n\n")
            out.write("# Generated by scripts/logic_patch.py from the routed netlist and the new\n")
            out.write("# synthesis. Each line is one edit, applied in order by the ECO stage.\n")
            for net in self.created_nets:
                out.write(f"patch_net {{{plain(net)}}}\n")
            for name, master in self.created_insts:
                out.write(f"patch_cell {{{name}}} {master}\n")
            for name, pin in self.disconnects:
                out.write(f"patch_disconnect {{{name}}} {pin}\n")
            for name, pin, net in self.connects:
                out.write(f"patch_connect {{{name}}} {pin} {{{plain(net)}}}\n")
            for name in self.removed:
                out.write(f"patch_remove {{{name}}}\n")

    # Pin connections, a bus pin as one concatenation.
    @staticmethod
    def connections(pins):
        buses = defaultdict(dict)
        single = []
        for pin, net in pins.items():
            bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bit:
                buses[bit.group(1)][int(bit.group(2))] = net
            else:
                single.append(f".{pin}({net_token(net)})")
        for bus, bits in buses.items():
            if sorted(bits) != list(range(len(bits))):
                fail(f"bus pin {bus} has bits {sorted(bits)}")
            members = ", ".join(net_token(bits[index]) for index in range(len(bits) - 1, -1, -1))
            single.append(f".{bus}({{{members}}})")
        return sorted(single)

    def write_verilog(self, path):
        removed = set(self.removed)
        with open(path, "w") as out:
            out.write(f"/* Generated by scripts/logic_patch.py: {self.base.module} with its logic patch */\n")
            out.write(self.header.strip() + "\n")
            # An escaped name ends at white space, so every statement ends
            # with a space ahead of its semicolon.
            for statement in self.base.declarations:
                out.write(f"  {statement} ;\n")
            for net in self.created_nets:
                out.write(f"  wire {net_token(net)};\n")
            order = [name for name in self.base.order if name not in removed]
            order += [name for name, _ in self.created_insts if name not in self.base.instances]
            for name in order:
                master = self.masters[name]
                pins = self.pins_of[name]
                connections = ",\n    ".join(self.connections(pins))
                out.write(f"  {master} {instance_token(name)}(\n    {connections}\n  );\n")
            out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="new synthesis of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and block")
    parser.add_argument("--tcl", required=True, help="edit list for the ECO stage")
    parser.add_argument("--verilog", required=True, help="patched netlist")
    parser.add_argument("--summary", required=True, help="summary of the patch")
    parser.add_argument("--kept", nargs="*", default=[], help="instances that synthesis keeps whole")
    args = parser.parse_args()

    directions, classes = read_directions(args.lef)
    base = Netlist(args.base)
    new = Netlist(args.new)
    if base.module != new.module:
        fail(f"the netlists are of {base.module} and {new.module}")
    patch = Patch(base, new, directions, classes, args.kept)
    patch.plan()
    patch.build()
    patch.sweep()

    # The patched header is the routed netlist's module line.
    patch.header = re.sub(r"/\*.*?\*/\s*", "", base.header, flags=re.S)
    patch.write_tcl(args.tcl)
    patch.write_verilog(args.verilog)

    masters = defaultdict(int)
    for name, master in patch.created_insts:
        masters[master] += 1
    with open(args.summary, "w") as out:
        out.write(f"new registers and gates    {len(patch.added)}\n")
        for name in patch.added:
            out.write(f"  new       {name}\n")
        out.write(f"changed registers          {len(patch.changed)}\n")
        for name in patch.changed:
            copies = patch.clones.get(name, [])
            out.write(f"  changed   {name}" + (f" and {len(copies)} copies" if copies else "") + "\n")
        out.write(f"cells added                {len(patch.created_insts)}\n")
        out.write(f"cells removed              {len(patch.removed)}\n")
        out.write(f"nets added                 {len(patch.created_nets)}\n")
        for note in patch.notes:
            out.write(f"  {note}\n")
    with open(args.summary) as stream:
        sys.stdout.write(stream.read())


if __name__ == "__main__":
    main()
