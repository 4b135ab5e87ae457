#!/usr/bin/env python3
"""Trace the scan chains of both netlists, hold them to the flow's chain files and the scan targets, and describe them."""

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(CK)?INV")

# Longest against shortest chain, as a share of the longest
CHAIN_BALANCE = 2.0


class Failure(Exception):
    pass


def plain(name):
    """Escaped identifier without its backslash."""
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    """Identifier as a Verilog source names it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Module:
    """Ports, instances and net loads of one module of a flat netlist."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}


def bits(tokens, position):
    """Nets of one connection, most significant first; returns them and the next position."""
    if tokens[position] == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            net, position = one_bit(tokens, position)
            nets.append(net)
        return nets, position + 1
    if tokens[position] == ")":
        return [], position
    net, position = one_bit(tokens, position)
    return [net], position


def one_bit(tokens, position):
    name = plain(tokens[position])
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def parse(path):
    if not path.is_file():
        raise Failure(f"netlist {path} is missing")
    tokens = TOKEN.findall(path.read_text())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            start = position
            while tokens[position] != ";":
                position += 1
            statement = tokens[start:position]
            position += 1
            read_statement(module, statement)
    return modules


def read_statement(module, statement):
    keyword = statement[0]
    if keyword in ("input", "output"):
        width = 1
        names = statement[1:]
        if names[0] == "[":
            width = int(names[1]) - int(names[3]) + 1
            names = names[5:]
        for name in names:
            if name != ",":
                module.ports[plain(name)] = (keyword, width)
        return
    if keyword in ("wire", "supply0", "supply1"):
        return
    if keyword == "assign":
        # A plain assign joins two nets, so it is traced as a buffer
        if "{" in statement or "=" not in statement:
            raise Failure(f"{module.name}: cannot trace 'assign {' '.join(statement[1:])}'")
        equals = statement.index("=")
        target, _ = one_bit(statement[1:equals], 0)
        source, _ = one_bit(statement[equals + 1:], 0)
        module.instances[f"assign {target}"] = ("BUF_assign", {"A": [source], "Y": [target]})
        return
    cell, name = statement[0], plain(statement[1])
    pins = {}
    position = 3
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise Failure(f"{module.name}: cannot read the connections of {name}")
        pin = statement[position + 1]
        nets, position = bits(statement, position + 3)
        pins[pin] = nets
        position += 1
    module.instances[name] = (cell, pins)


def index_nets(module, partition):
    """Loads and drivers of every net, with a partition's port directions."""
    for name, (cell, pins) in module.instances.items():
        for pin, nets in pins.items():
            if partition is not None and cell == partition.name:
                direction = partition.ports[pin][0]
            else:
                direction = "output" if pin in OUTPUT_PINS else "input"
            width = len(nets)
            for offset, net in enumerate(nets):
                bit = width - 1 - offset
                if direction == "output":
                    module.drivers[net] = (name, pin, bit)
                else:
                    module.loads.setdefault(net, []).append((name, pin, bit))


def next_element(module, net, partition_cell):
    """Scan elements fed by a net through buffers and inverters, each with its inversion."""
    found = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        current, inverted = pending.pop()
        if current.startswith("scan_out["):
            found.append(("port", current, None, inverted))
        for name, pin, bit in module.loads.get(current, []):
            cell = module.instances[name][0]
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, None, inverted))
            elif cell.startswith("DLL") and pin == "D":
                found.append(("latch", name, None, inverted))
            elif cell == partition_cell and pin == "scan_in":
                found.append(("partition", name, bit, inverted))
            elif THROUGH.match(cell) and pin == "A":
                output = module.instances[name][1]["Y"][0]
                if output not in seen:
                    seen.add(output)
                    pending.append((output, inverted ^ bool(INVERTING.match(cell))))
    return found


def output_net(module, kind, name, bit):
    if kind == "flop":
        return module.instances[name][1]["QN"][0]
    if kind == "latch":
        return module.instances[name][1]["Q"][0]
    return module.instances[name][1]["scan_out"][-1 - bit]


def trace(module, label, start, inner_inversion=None, partition_cell=None, limit=100000):
    """Elements from a net to a scan_out port: (kind, name, bit, inversion at the element).

    The inversion of a flip-flop is that of its QN against scan_in, of a latch
    that of its Q, and of a partition that at its scan_in pin.
    """
    chain = []
    net = start
    inverted = 0
    while True:
        found = next_element(module, net, partition_cell)
        if len(found) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            raise Failure(f"{label}: net {net} leads to {where}")
        kind, name, bit, through = found[0]
        inverted ^= through
        if kind == "port":
            return chain, name, inverted
        if kind == "flop":
            inverted ^= 1
        chain.append((kind, name, bit, inverted))
        if kind == "partition":
            inverted ^= inner_inversion(bit)
        net = output_net(module, kind, name, bit)
        if len(chain) > limit:
            raise Failure(f"{label}: the chain from {start} does not end")


def read_chain_file(path):
    if not path.is_file():
        raise Failure(f"chain file {path} is missing")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"chain (\d+) length (\d+) first (\S+) last (\S+)", line.strip())
        if not match:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        index, length, first, last = match.groups()
        if int(index) != len(chains):
            raise Failure(f"{path}:{number}: chain {index} out of order")
        chains.append((int(length), first.replace("\\", ""), last.replace("\\", "")))
    if not chains:
        raise Failure(f"{path} lists no chains")
    return chains


def part_end(name, pin, part_described, field):
    """A chain file's partition pin (u_part0/scan_in[3]) as the register behind it."""
    match = re.fullmatch(r"(\w+)/" + pin + r"\[(\d+)\]", name)
    if not match:
        return name
    partition, index = match.groups()
    if int(index) >= len(part_described):
        raise Failure(f"{name}: the partition has no chain {index}")
    return f"{partition}/{part_described[int(index)][field]}"


def compare(level, index, described, flops):
    length, first, last = described
    names = [name for name in flops]
    if len(names) != length:
        raise Failure(f"{level} chain {index}: {len(names)} registers in the netlist, {length} in the chain file")
    if names[0] != first or names[-1] != last:
        raise Failure(f"{level} chain {index}: runs from {names[0]} to {names[-1]}, "
                      f"the chain file says {first} to {last}")


def clock_root(module, net):
    """Clock port behind a clock pin's net, back through buffers and clock gates."""
    for _ in range(200):
        if net in module.ports:
            return net
        if net not in module.drivers:
            return None
        name, _, _ = module.drivers[net]
        cell, pins = module.instances[name]
        if cell.startswith("ICG"):
            net = pins["CLK"][0]
        elif THROUGH.match(cell):
            net = pins["A"][0]
        else:
            return None
    return None


def element_clock(top, partition, name):
    """Clock port of the top that clocks a chain element."""
    if "/" in name:
        part_name, inner = name.split("/", 1)
        if clock_root(partition, partition.instances[inner][1]["CLK"][0]) != "tex_clk":
            return None
        return clock_root(top, top.instances[part_name][1]["tex_clk"][0])
    return clock_root(top, top.instances[name][1]["CLK"][0])


def annotate(top, partition, index, expanded):
    """Chain elements with the top clock port and the block (partition instance or pcf_top) of each."""
    elements = []
    for kind, name, inverted in expanded:
        clock = element_clock(top, partition, name)
        if clock is None:
            raise Failure(f"chain {index}: {name} hangs on no clock port")
        block = name.split("/", 1)[0] if "/" in name else top.name
        elements.append((kind, name, inverted, clock, block))
    return elements


def lockup_faults(index, elements):
    """A lockup latch, clocked like the register ahead, wherever the chain changes clock root or block."""
    faults = []
    position = 0
    ahead = None
    latch = None
    for kind, name, _, clock, block in elements:
        if kind == "latch":
            if ahead is None:
                faults.append(f"chain {index}: lockup latch {name} stands ahead of the first register")
            elif clock != ahead[1]:
                faults.append(f"chain {index}: lockup latch {name} is clocked by {clock}, "
                              f"register {position} ahead of it by {ahead[1]}")
            latch = name
            continue
        position += 1
        if ahead is not None and (block, clock) != ahead and latch is None:
            faults.append(f"chain {index}: no lockup latch between register {position - 1} ({ahead[0]}, {ahead[1]}) "
                          f"and register {position} ({block}, {clock})")
        ahead = (block, clock)
        latch = None
    return faults


def segments(elements):
    """Runs of registers in one block on one clock root, as [block, clock, first, last], and the latches."""
    runs = []
    latches = []
    position = 0
    for kind, name, _, clock, block in elements:
        if kind == "latch":
            latches.append((name, clock, position))
            continue
        position += 1
        if runs and runs[-1][:2] == [block, clock]:
            runs[-1][3] = position
        else:
            runs.append([block, clock, position, position])
    return runs, latches


def driving_port(module, net):
    """Port behind a net, back through buffers and inverters, and whether it arrives inverted."""
    inverted = False
    for _ in range(200):
        if net in module.ports:
            return net, inverted
        if net not in module.drivers:
            return None, inverted
        cell, pins = module.instances[module.drivers[net][0]]
        if not THROUGH.match(cell):
            return None, inverted
        inverted ^= bool(INVERTING.match(cell))
        net = pins["A"][0]
    return None, inverted


def test_enable_faults(module, partition_cell=None):
    """Every clock gate's test enable, and every partition's scan_en pin, comes from scan_en."""
    faults = []
    for name, (cell, pins) in sorted(module.instances.items()):
        if cell.startswith("ICG"):
            pin = "SE"
        elif cell == partition_cell:
            pin = "scan_en"
        else:
            continue
        source, inverted = driving_port(module, pins[pin][0])
        if source != "scan_en" or inverted:
            where = f"{'inverted ' if inverted else ''}{source or 'no port'}"
            faults.append(f"{module.name}: {pin} of {name} comes from {where}, not scan_en")
    return faults


def unchained_faults(module, chained):
    """Scan flip-flops of a module that no chain passes."""
    missing = sorted(name for name, (cell, _) in module.instances.items()
                     if cell.startswith("SDF") and name not in chained)
    if not missing:
        return []
    return [f"{module.name}: {len(missing)} scan flip-flops are on no chain, the first {missing[0]}"]


def balance_fault(chains):
    lengths = [sum(1 for element in elements if element[0] == "flop") for _, elements, _ in chains]
    if not lengths:
        return []
    if min(lengths) == 0:
        return ["a chain holds no register"]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    if spread > CHAIN_BALANCE:
        return [f"chain lengths {min(lengths)} to {max(lengths)} are {spread:.2f}% apart, "
                f"more than the {CHAIN_BALANCE:g}% allowed"]
    return []


def write_description(path, chains, sources):
    lines = [f"# Generated by scripts/scan_chains.py from {', '.join(str(source) for source in sources)}",
             "# chain INDEX in PORT out PORT length REGISTERS output true|inverted lockups COUNT",
             "# cell INDEX POSITION flip-flop|lockup CLOCK QN|Q against scan_in: true|inverted INSTANCE"]
    for index, elements, inverted in chains:
        length = sum(1 for element in elements if element[0] == "flop")
        latches = sum(1 for element in elements if element[0] == "latch")
        lines.append(f"chain {index} in scan_in[{index}] out scan_out[{index}] length {length} "
                     f"output {'inverted' if inverted else 'true'} lockups {latches}")
        position = 0
        for kind, name, element_inverted, clock, _ in elements:
            if kind == "flop":
                position += 1
            label = "flip-flop" if kind == "flop" else "lockup"
            lines.append(f"cell {index} {position} {label} {clock} "
                         f"{'inverted' if element_inverted else 'true'} {name}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def write_chain_file(path, chains):
    """One row per chain, for the test team."""
    lines = ["# NANTES-PCF scan chains of the final netlists, generated by scripts/scan_chains.py (make scan-chains)",
             "# A position counts registers from scan_in, 1 for the first. A lockup latch sits after the register "
             "at its position.",
             "chain,scan_in,scan_out,length,scan_out_polarity,segments,lockup_latches"]
    for index, elements, inverted in chains:
        runs, latches = segments(elements)
        length = runs[-1][3]
        run_text = "; ".join(f"{block} {clock} {first}-{last}" for block, clock, first, last in runs)
        latch_text = "; ".join(f"{name} {clock} after {position}" for name, clock, position in latches)
        lines.append(f"{index},scan_in[{index}],scan_out[{index}],{length},"
                     f"{'inverted' if inverted else 'true'},{run_text},{latch_text}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def instance_path(name):
    """Hierarchical reference to a chain element below the bench's dut."""
    return ".".join(escaped(part) for part in ["dut"] + name.split("/"))


def write_bench_data(path, chains, sources):
    lengths = [sum(1 for element in elements if element[0] == "flop") for _, elements, _ in chains]
    peeks = []
    for index, elements, _ in chains:
        position = 0
        flops = [element for element in elements if element[0] == "flop"]
        for kind, name, element_inverted, _, _ in elements:
            if kind == "flop":
                position += 1
            if kind == "latch" or (kind, name) in (("flop", flops[0][1]), ("flop", flops[-1][1])):
                pin = "QN" if kind == "flop" else "Q"
                peeks.append((index, position, int(element_inverted), f"{instance_path(name)}.{pin}", name))
    lines = [f"// Generated by scripts/scan_chains.py from {', '.join(str(source) for source in sources)}",
             "package pcf_scan_chains;",
             f"  localparam int CHAINS = {len(chains)};",
             f"  localparam int LONGEST = {max(lengths)};",
             f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
             f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(inverted)) for _, _, inverted in chains)}}};",
             f"  localparam int PEEKS = {len(peeks)};",
             f"  localparam int PEEK_CHAIN [PEEKS] = '{{{', '.join(str(peek[0]) for peek in peeks)}}};",
             f"  localparam int PEEK_POSITION [PEEKS] = '{{{', '.join(str(peek[1]) for peek in peeks)}}};",
             f"  localparam bit PEEK_INVERTED [PEEKS] = '{{{', '.join(str(peek[2]) for peek in peeks)}}};",
             "  localparam string PEEK_NAME [PEEKS] = '{",
             ",\n".join(f'    "{peek[4]}"' for peek in peeks),
             "  };",
             "endpackage",
             "",
             "module pcf_scan_peek (",
             "  output logic [pcf_scan_chains::PEEKS-1:0] value",
             ");",
             ""]
    for number, peek in enumerate(peeks):
        lines.append(f"  assign value[{number}] = pcf_scan_tb.{peek[3]};")
    lines += ["", "endmodule", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def trace_partition(partition, part_described, failures):
    part_chains = {}
    for index, described in enumerate(part_described):
        try:
            elements, port, inverted = trace(partition, f"pcf_part chain {index}", f"scan_in[{index}]")
            if port != f"scan_out[{index}]":
                raise Failure(f"pcf_part chain {index} ends at {port}")
            compare("pcf_part", index, described, [name for kind, name, _, _ in elements if kind == "flop"])
            part_chains[index] = (elements, inverted)
        except Failure as failure:
            failures.append(str(failure))
    return part_chains


def trace_top(top, partition, part_described, top_described, part_chains, failures):
    chains = []
    for index, described in enumerate(top_described):
        def inner_inversion(bit):
            if bit not in part_chains:
                raise Failure(f"pcf_top chain {index} passes partition chain {bit}, which does not trace")
            return part_chains[bit][1]

        try:
            elements, port, inverted = trace(top, f"pcf_top chain {index}", f"scan_in[{index}]", inner_inversion,
                                             partition.name)
            if port != f"scan_out[{index}]":
                raise Failure(f"pcf_top chain {index} ends at {port}")
            expanded = []
            for kind, name, bit, at_element in elements:
                if kind != "partition":
                    expanded.append((kind, name, at_element))
                    continue
                inner, _ = part_chains[bit]
                for inner_kind, inner_name, _, inner_inverted in inner:
                    expanded.append((inner_kind, f"{name}/{inner_name}", at_element ^ inner_inverted))
            length, first, last = described
            first = part_end(first, "scan_in", part_described, 1)
            last = part_end(last, "scan_out", part_described, 2)
            compare("pcf_top", index, (length, first, last),
                    [name for kind, name, _ in expanded if kind == "flop"])
            chains.append((index, annotate(top, partition, index, expanded), inverted))
        except Failure as failure:
            failures.append(str(failure))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--part-chains", required=True, type=pathlib.Path)
    parser.add_argument("--top-chains", required=True, type=pathlib.Path)
    parser.add_argument("--description", required=True, type=pathlib.Path)
    parser.add_argument("--bench-data", required=True, type=pathlib.Path)
    parser.add_argument("--chain-file", type=pathlib.Path)
    args = parser.parse_args()

    try:
        part_described = read_chain_file(args.part_chains)
        top_described = read_chain_file(args.top_chains)
        partition = parse(args.part_netlist).get("pcf_part")
        top = parse(args.top_netlist).get("pcf_top")
        if partition is None or top is None:
            raise Failure("the netlists hold no pcf_part or no pcf_top module")
        index_nets(partition, None)
        index_nets(top, partition)
    except Failure as failure:
        print(f"FAIL scan chains: {failure}")
        return 1

    # Every chain is traced and checked, so that one report names every fault
    failures = []
    ports = top.ports.get("scan_in", (None, 0))[1]
    if len(top_described) != ports:
        failures.append(f"the top's chain file lists {len(top_described)} chains, the top has {ports} scan inputs")
    part_chains = trace_partition(partition, part_described, failures)
    chains = trace_top(top, partition, part_described, top_described, part_chains, failures)

    for index, elements, _ in chains:
        failures += lockup_faults(index, elements)
    failures += balance_fault(chains)
    failures += test_enable_faults(partition)
    failures += test_enable_faults(top, partition.name)
    if len(part_chains) == len(part_described):
        failures += unchained_faults(partition, {name for elements, _ in part_chains.values()
                                                 for kind, name, _, _ in elements if kind == "flop"})
    failures += unchained_faults(top, {element[1] for _, elements, _ in chains for element in elements})

    if failures:
        for failure in failures:
            print(f"FAIL scan chains: {failure}")
        return 1

    sources = [args.part_chains, args.top_chains, args.part_netlist, args.top_netlist]
    write_description(args.description, chains, sources)
    write_bench_data(args.bench_data, chains, sources)
    if args.chain_file:
        write_chain_file(args.chain_file, chains)
    lengths = [sum(1 for element in elements if element[0] == "flop") for _, elements, _ in chains]
    latches = sum(1 for _, elements, _ in chains for element in elements if element[0] == "latch")
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    print(f"{len(chains)} chains traced, {min(lengths)} to {max(lengths)} registers ({spread:.2f}% apart), "
          f"{latches} lockup latches, {sum(inverted for _, _, inverted in chains)} chains inverting")
    return 0


if __name__ == "__main__":
    sys.exit(main())
