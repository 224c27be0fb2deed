#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py : fan-in cones of the ECO's registers and ports
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d*'[bBdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S", re.S)

# Output pins of the kit's cells
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.masters = {}
        self.pins = {}
        self.driver = {}


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    stream = [t for t in TOKEN.findall(Path(path).read_text()) if not t.startswith(("//", "/*"))]
    netlist = Netlist()
    position = stream.index("module")
    while name_of(stream[position + 1]) != top:
        position = stream.index("module", position + 1)
    position += 2
    statement = []
    while stream[position] != "endmodule":
        token = stream[position]
        position += 1
        if token == ";":
            read_statement(netlist, statement)
            statement = []
        else:
            statement.append(token)
    return netlist


def read_statement(netlist, statement):
    if not statement or statement[0] == "(":
        return
    keyword = statement[0]
    if keyword in ("input", "output", "inout", "wire"):
        position = 1
        bus = None
        if statement[1] == "[":
            bus = (int(statement[2]), int(statement[4]))
            position = 6
        for token in statement[position:]:
            if token != ",":
                netlist.widths[name_of(token)] = bus
                if keyword != "wire":
                    netlist.ports[name_of(token)] = keyword
        return
    if keyword == "assign":
        raise ValueError(f"assign statements are not expected: {' '.join(statement)}")
    master = statement[0]
    instance = name_of(statement[1])
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            net = []
            position += 2
            while True:
                token = statement[position]
                position += 1
                if token == "(":
                    depth += 1
                    if depth == 1:
                        continue
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
                net.append(token)
            pins[pin] = "".join(name_of(token) for token in net)
        else:
            position += 1
    netlist.masters[instance] = master
    netlist.pins[instance] = pins
    for pin, net in pins.items():
        if pin in OUTPUT_PINS and net:
            netlist.driver[net] = (instance, pin)


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------
def is_register(netlist, instance):
    return "CLK" in netlist.pins[instance]


def kept(netlist, instance):
    """Registers and instantiated cells keep their names in every synthesis."""
    return is_register(netlist, instance) or not instance.startswith("_")


def cone(netlist, net, cells, leaves):
    stack = [net]
    while stack:
        net = stack.pop()
        if net in leaves or net in cells.get("nets", set()):
            continue
        if re.fullmatch(r"\d*'[bB][01]", net):
            raise ValueError(f"constant {net} in a cone")
        if net not in netlist.driver:
            if netlist.ports.get(net.split("[")[0]) == "input":
                leaves[net] = ("port", net, "")
                continue
            raise ValueError(f"net {net} has no driver")
        instance, pin = netlist.driver[net]
        if kept(netlist, instance):
            leaves[net] = ("cell", instance, pin)
            continue
        cells.setdefault("nets", set()).add(net)
        cells.setdefault("cells", {})[instance] = netlist.masters[instance]
        for input_pin, input_net in netlist.pins[instance].items():
            if input_pin not in OUTPUT_PINS:
                stack.append(input_net)


def matches(name, pattern):
    """A name pattern whose only wildcard is *, as in sign-off's names."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="synthesized netlist of the release")
    parser.add_argument("--top", default="lamphun_gemm")
    parser.add_argument("--register", action="append", default=[], help="register name pattern")
    parser.add_argument("--port", action="append", default=[], help="output port")
    parser.add_argument("--out", required=True, help="Tcl file of the cones")
    arguments = parser.parse_args()

    netlist = read_netlist(arguments.netlist, arguments.top)
    start = read_netlist(arguments.start, arguments.top)

    # Targets
    registers = sorted(name for name in netlist.masters
                       if is_register(netlist, name)
                       and any(matches(name, pattern) for pattern in arguments.register))
    for pattern in arguments.register:
        if not any(matches(name, pattern) for name in registers):
            raise ValueError(f"register pattern {pattern} matches nothing")
    new_registers = [name for name in registers if name not in start.masters]
    for name in registers:
        if name in start.masters and start.masters[name] != netlist.masters[name]:
            raise ValueError(f"{name} changed type: {start.masters[name]} to {netlist.masters[name]}")
    for port in arguments.port:
        if netlist.ports.get(port) != "output":
            raise ValueError(f"{port} is not an output of the patched netlist")

    cells = {}
    leaves = {}
    for name in registers:
        cone(netlist, netlist.pins[name]["D"], cells, leaves)
    for port in arguments.port:
        cone(netlist, port, cells, leaves)

    # Leaves on new registers are the new registers' outputs
    for net, (kind, instance, pin) in leaves.items():
        if kind == "cell" and instance not in start.masters and instance not in new_registers:
            raise ValueError(f"leaf {instance} is in neither the release nor the new registers")
        if kind == "cell" and instance in start.masters and start.masters[instance] != netlist.masters[instance]:
            raise ValueError(f"leaf {instance} changed type")

    lines = [
        "# generated by flow/lamphun_gemm_eco/eco_cones.py from the patched synthesis",
        f"set eco_registers {{{' '.join(tcl_quote(name) for name in registers)}}}",
        f"set eco_new_registers {{{' '.join(tcl_quote(name) for name in new_registers)}}}",
        "set eco_register_pins {",
    ]
    for name in registers:
        pins = " ".join(f"{pin} {tcl_quote(net)}" for pin, net in sorted(netlist.pins[name].items()))
        lines.append(f"    {{{tcl_quote(name)} {netlist.masters[name]} {{{pins}}}}}")
    lines.append("}")
    lines.append(f"set eco_ports {{{' '.join(arguments.port)}}}")
    lines.append("set eco_cells {")
    for name, master in sorted(cells.get("cells", {}).items()):
        pins = " ".join(f"{pin} {tcl_quote(net)}" for pin, net in sorted(netlist.pins[name].items()))
        lines.append(f"    {{{tcl_quote(name)} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_leaves {")
    for net, (kind, instance, pin) in sorted(leaves.items()):
        lines.append(f"    {{{tcl_quote(net)} {kind} {tcl_quote(instance)} {pin or '{}'}}}")
    lines.append("}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    print(f"{len(registers)} registers ({len(new_registers)} new), {len(arguments.port)} ports, "
          f"{len(cells.get('cells', {}))} cells, {len(leaves)} leaves")
    return 0


if __name__ == "__main__":
    sys.exit(main())
