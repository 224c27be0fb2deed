#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan shift testbench for a layout netlist
# ==============================================================================

import argparse
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/"
    r"|\\\S+"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d+"
    r"|\S",
    re.S,
)

# The pattern starts with a fixed head, so that a shift by a few places or an
# inversion is plain to see in the log.
PATTERN_HEAD = [0, 0, 1, 1, 0, 1, 0, 1]
PATTERN_EXTRA = 64


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.masters = {}
        self.loads = {}

    def connect(self, net, instance, pin):
        self.loads.setdefault(net, []).append((instance, pin))


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith("//") and not token.startswith("/*"):
            yield token


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlists(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(Path(path).read_text()))
        position = 0
        while position < len(stream):
            if stream[position] == "module":
                module, position = read_module(stream, position + 1)
                modules[module.name] = module
            else:
                position += 1
    return modules


def read_module(stream, position):
    module = Module(name_of(stream[position]))
    position += 1
    statement = []
    while True:
        token = stream[position]
        position += 1
        if token == "endmodule":
            return module, position
        if token == ";":
            read_statement(module, statement)
            statement = []
        else:
            statement.append(token)


def read_range(statement, position):
    if statement[position] != "[":
        return None, position
    msb = int(statement[position + 1])
    lsb = int(statement[position + 3])
    return (msb, lsb), position + 5


def read_statement(module, statement):
    if not statement:
        return
    keyword = statement[0]
    if keyword == "(":
        module.port_order = [name_of(token) for token in statement if token not in "(),"]
        return
    if keyword in ("input", "output", "inout", "wire"):
        bus, position = read_range(statement, 1)
        for token in statement[position:]:
            if token == ",":
                continue
            name = name_of(token)
            module.widths[name] = bus
            if keyword != "wire":
                module.ports[name] = keyword
        return
    if keyword == "assign":
        equals = statement.index("=")
        left = expand(module, statement[1:equals])
        right = expand(module, statement[equals + 1:])
        # An assignment is followed like a buffer.
        for index, (target, source) in enumerate(zip(left, right)):
            instance = f"assign {target} {index}"
            module.masters[instance] = "assign"
            module.instances[instance] = {"A": source, "Y": target}
            module.connect(source, instance, "A")
            module.connect(target, instance, "Y")
        return
    read_instance(module, statement)


def read_instance(module, statement):
    master = name_of(statement[0])
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            token = statement[position]
            position += 1
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
    instance = name_of(statement[position])
    pins = {}
    position += 2
    while position < len(statement):
        if statement[position] != ".":
            position += 1
            continue
        pin = statement[position + 1]
        depth = 0
        start = position + 3
        end = start
        while True:
            token = statement[end]
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        bits = expand(module, statement[start:end])
        if len(bits) == 1:
            pins[pin] = bits[0]
        else:
            for index, net in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = net
        position = end + 1
    module.masters[instance] = master
    module.instances[instance] = pins
    for pin, net in pins.items():
        module.connect(net, instance, pin)


def expand(module, expression):
    """Bits of an expression, most significant first."""
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        part = []
        for token in expression[1:-1]:
            if token == ",":
                bits += expand(module, part)
                part = []
            else:
                part.append(token)
        return bits + expand(module, part)
    if "'" in expression[0]:
        return [f"const {expression[0]}"]
    name = name_of(expression[0])
    if len(expression) > 1 and expression[1] == "[":
        if expression[3] == ":":
            msb, lsb = int(expression[2]), int(expression[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [f"{name}[{expression[2]}]"]
    bus = module.widths.get(name)
    if bus is None:
        return [name]
    msb, lsb = bus
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ------------------------------------------------------------------------------
# Chain structure
# ------------------------------------------------------------------------------
def is_buffer(master):
    return master == "assign" or master.startswith(("BUF", "HB"))


def is_inverter(master):
    # Repair also puts the kit's clock inverters (CKINVDC) on scan nets.
    return master.startswith(("INV", "CKINV"))


def is_mode_net(module, net):
    """Whether test_mode drives a net through buffers alone."""
    for _ in range(32):
        if net == "test_mode":
            return True
        driver = next((instance for instance, pin in module.loads.get(net, [])
                       if pin == "Y" and is_buffer(module.masters[instance])), None)
        if driver is None:
            return False
        net = module.instances[driver].get("A")
    return False


def port_bits(module, name):
    bus = module.widths.get(name)
    if bus is None:
        return [name]
    msb, lsb = bus
    low, high = min(msb, lsb), max(msb, lsb)
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def stages_from(module, net, blocks):
    """Scan stages reached from a net through buffers, inverters and a test_mode gate.

    Each stage is (kind, name, inversions), where kind is 'flop', 'block'
    (a block's scan input bit) or 'port' (a scan output bit)."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and module.ports.get(net.split("[")[0]) == "output":
            found.append(("port", net, inversions))
        for instance, pin in module.loads.get(net, []):
            master = module.masters[instance]
            pins = module.instances[instance]
            if pin == "A" and "Y" in pins and (is_buffer(master) or is_inverter(master)):
                queue.append((pins["Y"], inversions + is_inverter(master)))
            elif pin in ("A", "B") and master.startswith("AND2") and "Y" in pins \
                    and is_mode_net(module, pins.get("B" if pin == "A" else "A", "")):
                # The gate at a chain's end passes the chain while test_mode
                # is 1, as it is in shift.
                queue.append((pins["Y"], inversions))
            elif pin == "SI":
                found.append(("flop", instance, inversions))
            elif master in blocks and pin.startswith("scan_in["):
                found.append(("block", f"{instance} {pin}", inversions))
    return found


def stage_output(module, stage):
    kind, name, _ = stage
    if kind == "flop":
        pins = module.instances[name]
        output = "QN" if "QN" in pins else "Q"
        return pins.get(output), output == "QN"
    instance, pin = name.split(" ")
    return module.instances[instance].get(pin.replace("scan_in", "scan_out")), False


def trace_chain(module, chain, blocks, block_chains, members):
    """Length and inversion count of one chain, found by following the netlist."""
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    visited = set()
    while True:
        if net in visited:
            raise ValueError(f"chain {chain}: comes back to {net}")
        visited.add(net)
        stages = stages_from(module, net, blocks)
        if len(stages) != 1:
            names = ", ".join(name for _, name, _ in stages) or "nothing"
            raise ValueError(f"chain {chain}: {net} leads to {names}")
        stage = stages[0]
        kind, name, link_inversions = stage
        inversions += link_inversions
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain}: leaves at {name}")
            return length, inversions
        if kind == "block":
            instance, pin = name.split(" ")
            block_length, block_inversions = block_chains[module.masters[instance]][int(pin[8:-1])]
            length += block_length
            inversions += block_inversions
        else:
            members.append(name)
            length += 1
        net, inverting = stage_output(module, stage)
        inversions += inverting
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no scan output")


def read_chain_file(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3:
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", "")))
    return {chain: [name for _, name in sorted(rows)] for chain, rows in chains.items()}


def listed_chain(module, chain, flops, blocks, notes, members):
    """Length and inversion count of a chain listed in the flow's chain file.

    The length is the file's. The inversions are the listed flops' own, plus
    those of any inverter on the links between them. Links are followed in
    the netlist only to count these, and a link that is not found is noted
    and left to the simulation."""
    inversions = 0
    net = f"scan_in[{chain}]"
    targets = [("flop", name) for name in flops] + [("port", f"scan_out[{chain}]")]
    for kind, name in targets:
        if kind == "flop":
            if name not in module.instances:
                raise ValueError(f"chain {chain}: {name} is not in the netlist")
            if "SI" not in module.instances[name]:
                raise ValueError(f"chain {chain}: {name} is not a scan flop")
        link = None
        if net is not None:
            link = next((stage for stage in stages_from(module, net, blocks)
                         if stage[0] == kind and stage[1] == name), None)
        if link is None:
            notes.append(f"chain {chain}: no link found to {name}")
        else:
            inversions += link[2]
        if kind == "flop":
            net, inverting = stage_output(module, (kind, name, 0))
            inversions += inverting
    members += flops
    return len(flops), inversions


def chains_of(modules, module_name, chain_file, blocks, block_chains, notes):
    module = modules[module_name]
    listed = read_chain_file(chain_file) if chain_file else {}
    chains = {}
    members = []
    traced = []
    for bit in port_bits(module, "scan_in"):
        chain = int(bit[8:-1])
        if chain in listed:
            chains[chain] = listed_chain(module, chain, listed[chain], blocks, notes, members)
        else:
            chains[chain] = trace_chain(module, chain, blocks, block_chains, members)
            traced.append(str(chain))
    if traced:
        notes.append(f"{module_name}: no chain file entry for chains {' '.join(traced)}, "
                     "so their lengths are those found in the netlist")

    # Every functional scan flop sits on exactly one chain. The spare flops
    # are on none, with SI and SE tied low.
    scan_flops = {name for name, pins in module.instances.items() if "SI" in pins}
    spares = {name for name in scan_flops if name.startswith("spare_")}
    missing = sorted(scan_flops - spares - set(members))
    if missing:
        raise ValueError(f"{module_name}: {len(missing)} of {len(scan_flops - spares)} scan flops on no chain, "
                         f"first {missing[0]}")
    chained_spares = sorted(spares & set(members))
    if chained_spares:
        raise ValueError(f"{module_name}: spare flop {chained_spares[0]} is on a chain")
    if spares:
        notes.append(f"{module_name}: {len(spares)} spare flops on no chain")
    if len(members) != len(set(members)):
        raise ValueError(f"{module_name}: a scan flop is listed on two chains")
    return chains


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------
def hex_of(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{len(bits)}'h{value:x}"


def write_testbench(path, module, chains, clocks, seed, period, loads=1, held=None):
    generator = random.Random(seed)
    held = held or {}
    count = len(chains)
    lengths = [chains[chain][0] for chain in range(count)]
    inverted = [chains[chain][1] % 2 for chain in range(count)]

    # Each load beyond the first adds the longest chain's length of random
    # bits to every chain, so that all chains keep shifting to the end.
    # With more than one load the bits run on, random, through the last
    # unload, so that the toggle density holds over the whole run.
    longest = max(lengths)
    checked = [lengths[chain] + (loads - 1) * longest + PATTERN_EXTRA for chain in range(count)]
    cycles = longest + max(checked) + 1
    pattern_bits = cycles if loads > 1 else max(checked)
    patterns = []
    for chain in range(count):
        bits = PATTERN_HEAD + [generator.randint(0, 1) for _ in range(checked[chain] - len(PATTERN_HEAD))]
        if loads > 1:
            bits += [generator.randint(0, 1) for _ in range(pattern_bits - len(bits))]
        patterns.append(bits + [0] * (pattern_bits - len(bits)))

    inputs = [name for name in module.port_order if module.ports.get(name) == "input"]
    outputs = [name for name in module.port_order if module.ports.get(name) == "output"]

    def declaration(name):
        bus = module.widths.get(name)
        return f"[{bus[0]}:{bus[1]}] " if bus else ""

    lines = [
        "// ============================================================================",
        f"// scan_shift_tb.sv : scan shift through every chain of {module.name}",
        "// ============================================================================",
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int  CHAINS  = {count};",
        f"  localparam int  BITS    = {pattern_bits};",
        f"  localparam int  CYCLES  = {cycles};",
        f"  localparam real PERIOD  = {period};",
        "",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "  localparam int CHECKED [CHAINS] = '{" + ", ".join(map(str, checked)) + "};",
        "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(map(str, inverted)) + "};",
        "  localparam bit [BITS-1:0] PATTERN [CHAINS] = '{",
        ",\n".join(f"    {hex_of(bits)}" for bits in patterns),
        "  };",
        "",
        "  logic clock = 1'b0;",
    ]
    for name in inputs + outputs:
        if name in clocks:
            continue
        lines.append(f"  logic {declaration(name)}{name};")

    lines += ["", "  // Design under test", f"  {module.name} dut ("]
    connections = []
    for name in module.port_order:
        signal = "clock" if name in clocks else name
        connections.append(f"    .{name} ({signal})")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    lines += ["  always #(PERIOD / 2) clock = !clock;", ""]
    lines += ["  // Shift mode, other inputs held low unless named", "  initial begin"]
    for name in inputs:
        if name in clocks:
            continue
        value = "'1" if name in ("scan_en", "test_mode") else "'0"
        value = held.get(name, value)
        lines.append(f"    {name} = {value};")
    lines += ["  end", ""]

    lines += [
        "  logic samples [CHAINS][CYCLES];",
        "",
        "  function automatic logic expected(int chain, int cycle);",
        "    return PATTERN[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];",
        "  endfunction",
        "",
        "  // Where the pattern shows, for the log of a failing chain",
        "  function automatic int seen_after(int chain);",
        "    for (int delay = 0; delay + 32 <= CYCLES; delay++) begin",
        "      int hits = 0;",
        "      for (int bit_index = 0; bit_index < 32; bit_index++) begin",
        "        hits += (samples[chain][delay + bit_index] === (PATTERN[chain][bit_index] ^ INVERTED[chain]));",
        "      end",
        "      if (hits == 32) return delay;",
        "    end",
        "    return -1;",
        "  endfunction",
        "",
        "  // Sample before each input change, a half period from the rising edge",
        "  initial begin",
        "    automatic int failed_chains = 0;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        samples[chain][cycle] = scan_out[chain];",
        "        scan_in[chain] = cycle < BITS ? PATTERN[chain][cycle] : 1'b0;",
        "      end",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      automatic int bits = CHECKED[chain];",
        "      automatic int wrong = 0;",
        "      automatic int first_wrong = -1;",
        "      for (int cycle = LENGTH[chain]; cycle < LENGTH[chain] + bits; cycle++) begin",
        "        if (samples[chain][cycle] !== expected(chain, cycle)) begin",
        "          wrong++;",
        "          if (first_wrong < 0) first_wrong = cycle;",
        "        end",
        "      end",
        "      if (wrong == 0) begin",
        "        $display(\"chain %0d: %0d flops, %s, %0d bits out after %0d cycles: pass\",",
        "                 chain, LENGTH[chain], INVERTED[chain] ? \"inverted\" : \"same polarity\", bits, LENGTH[chain]);",
        "      end else begin",
        "        automatic int seen = seen_after(chain);",
        "        automatic int not_low = 0;",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) not_low += (samples[chain][cycle] !== 1'b0);",
        "        failed_chains++;",
        "        $error(\"chain %0d: %0d flops, %0d of %0d bits wrong from cycle %0d, %s, %0d of %0d samples not 0\",",
        "               chain, LENGTH[chain], wrong, bits, first_wrong,",
        "               seen < 0 ? \"pattern not seen\" : $sformatf(\"pattern out after %0d cycles\", seen),",
        "               not_low, CYCLES);",
        "      end",
        "    end",
        "",
        "    $display(\"scan shift: %0d of %0d chains failed, %0d cycles at %0.1f ns\", failed_chains, CHAINS, CYCLES, PERIOD);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Simulation copy of the netlist
# ------------------------------------------------------------------------------
# The kit's behavioural models exist for RVT only, and L and SL cells have
# the same function, so the copy names every cell by its RVT twin.
def write_simulation_netlist(source, target):
    text = Path(source).read_text()
    Path(target).write_text(re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text))


def main():
    parser = argparse.ArgumentParser(description="Scan shift testbench for a layout netlist")
    parser.add_argument("--netlist", required=True, help="layout netlist of the design")
    parser.add_argument("--top", required=True, help="module of the design")
    parser.add_argument("--chains", help="chain file of the design's layout flow")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST[:CHAINS]",
                        help="layout netlist of a hard block and its chain file")
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven at the shift period")
    parser.add_argument("--period", type=float, default=5.0, help="shift period (ns)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--loads", type=int, default=1,
                        help="full loads of the longest chain, each with random bits on every chain")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value other than 0 (scan_en and test_mode are 1)")
    parser.add_argument("--models", nargs="*", default=[], help="cell models for the file list")
    parser.add_argument("--out", required=True, help="folder of the testbench and file list")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    notes = []

    # Hard blocks first, so that the top's chains can pass through them
    block_chains = {}
    block_netlists = []
    try:
        for entry in arguments.block:
            netlist, _, chain_file = entry.partition(":")
            modules = read_netlists([netlist])
            for name in modules:
                block_chains[name] = chains_of(modules, name, chain_file or None, set(), {}, notes)
                for chain, (length, inversions) in sorted(block_chains[name].items()):
                    print(f"{name} chain {chain}: {length} flops, {inversions} inversions")
            block_netlists.append(netlist)

        modules = read_netlists([arguments.netlist])
        module = modules[arguments.top]
        chains = chains_of(modules, arguments.top, arguments.chains, set(block_chains), block_chains, notes)
    except ValueError as error:
        print(f"scan_shift.py: {error}", file=sys.stderr)
        return 1
    for note in notes:
        print(f"note: {note}")
    for chain, (length, inversions) in sorted(chains.items()):
        print(f"{arguments.top} chain {chain}: {length} flops, {inversions} inversions")

    netlists = []
    for index, netlist in enumerate([arguments.netlist] + block_netlists):
        copy = out / f"netlist_{index}.v"
        write_simulation_netlist(netlist, copy)
        netlists.append(copy)
    clocks = set(arguments.clock) or {"core_clk"}
    held = {}
    for entry in arguments.hold:
        name, _, value = entry.partition("=")
        if module.ports.get(name) != "input" or value not in ("0", "1"):
            print(f"scan_shift.py: --hold {entry}: not an input of {arguments.top} held at 0 or 1", file=sys.stderr)
            return 1
        held[name] = f"'{value}"
    write_testbench(out / "scan_shift_tb.sv", module, chains, clocks, arguments.seed, arguments.period,
                    arguments.loads, held)
    files = [str(Path(model).resolve()) for model in arguments.models]
    files += [str(path.resolve()) for path in netlists] + [str((out / "scan_shift_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
