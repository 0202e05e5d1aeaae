#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

# UNITS
# Top-level instance to unit, in the order of the table.
UNITS = {
    "u_writer": "writer and class mapper",
    "u_buffer": "buffer",
    "u_qmgr": "queue manager",
    "u_sched": "scheduler",
    "u_shaper": "shapers",
    "u_reader": "reader",
    "u_apb": "configuration",
    "u_regs": "configuration",
    "u_thru_lo": "pass-through",
    "u_thru_hi": "pass-through",
    "u_rst_sync": "reset synchronizers",
    "u_prst_sync": "reset synchronizers",
}
HUB = ("queue manager", "scheduler", "shapers")
HUB_SHARED = "hub, shared"
RESETS = "reset synchronizers"
TOP = "top level"

REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC_DFF")
CLOCK_GATE_PREFIXES = ("ICG",)
INVERTER_PREFIXES = ("INV",)

NET = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bhd][0-9a-fA-FxXzZ_]+"
NET_RE = re.compile(rf"^(?:{NET})$")
PIN_RE = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
INSTANCE_RE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
DECLARATION_RE = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
ASSIGN_RE = re.compile(rf"^assign\s+({NET})\s*=\s*({NET})$", re.S)


class CheckError(Exception):
    pass


def is_constant(net):
    return "'" in net


# LIBERTY
def default_liberty():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not platform:
        raise CheckError("no Liberty files: set PLATFORM_DIR or FLOW_HOME, or give --liberty")
    library = os.path.join(platform, "lib", "NLDM")
    paths = []
    for vt in ("LVT", "SLVT"):
        paths += glob.glob(os.path.join(library, f"asap7sc7p5t_*_{vt}_SS_*.lib*"))
    paths += glob.glob(os.path.join(library, "fakeram*.lib"))
    if not paths:
        raise CheckError(f"no Liberty files in {library}")
    return sorted(paths)


def read_liberty(paths):
    token = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)|\bmemory\s*\(")
    directions = {}
    macros = set()
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in token.finditer(text):
            kind = match.group(1)
            if kind == "cell":
                cell = match.group(2)
                directions.setdefault(cell, {})
            elif kind in ("pin", "bus"):
                pin = match.group(2)
            elif match.group(3) and cell and pin:
                directions[cell].setdefault(pin, match.group(3))
                pin = None
            elif match.group(0).startswith("memory") and cell:
                macros.add(cell)
    if not directions:
        raise CheckError("the Liberty files hold no cells")
    return directions, macros


# NETLIST
class Location:
    def __init__(self, path, text, position):
        self.path = path
        self.text = text
        self.position = position

    def __str__(self):
        return f"{self.path}:{self.text.count(chr(10), 0, self.position) + 1}"


def expand(name, low, high):
    return [f"{name}[{index}]" for index in range(min(low, high), max(low, high) + 1)]


def read_netlist(path, directions):
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    modules = list(re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;", text, re.M | re.S))
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, expected one flat module")
    start = modules[0].end()
    end = text.find("endmodule", start)
    if end < 0:
        raise CheckError(f"{path} has no endmodule")

    ports = {}
    vectors = {}
    aliases = {}
    instances = []
    for match in re.finditer(r"[^;]*;", text[start:end]):
        statement = match.group(0)[:-1].strip()
        if not statement:
            continue
        # The line number is counted only for a message, because counting it for every
        # statement takes minutes on a full netlist.
        lead = len(match.group(0)) - len(match.group(0).lstrip())
        where = Location(path, text, start + match.start() + lead)

        declaration = DECLARATION_RE.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in (part.strip() for part in names.split(",")):
                if not NET_RE.match(name):
                    raise CheckError(f"{where}: cannot read declaration '{statement[:60]}'")
                if high is not None:
                    vectors[name] = (int(high), int(low))
                if kind in ("input", "output", "inout"):
                    bits = expand(name, int(high), int(low)) if high is not None else [name]
                    for bit in bits:
                        ports[bit] = kind
            continue

        assign = ASSIGN_RE.match(statement)
        if assign:
            aliases[assign.group(1).lstrip("\\")] = assign.group(2).lstrip("\\")
            continue

        instance = INSTANCE_RE.match(statement)
        if not instance:
            raise CheckError(f"{where}: cannot read '{statement[:60]}'")
        cell, name, body = instance.groups()
        if cell not in directions:
            raise CheckError(f"{where}: cell {cell} is in no Liberty file")
        if PIN_RE.sub("", body).replace(",", "").strip():
            raise CheckError(f"{where}: cannot read the connections of {name}")
        pins = []
        for pin, connection in PIN_RE.findall(body):
            direction = directions[cell].get(pin)
            if direction is None:
                raise CheckError(f"{where}: {cell} has no pin {pin}")
            if connection.startswith("{"):
                nets = [part.strip() for part in connection[1:-1].split(",")]
            else:
                nets = [connection] if connection else []
            for net in nets:
                if not NET_RE.match(net):
                    raise CheckError(f"{where}: cannot read net '{net}' on {name}")
                net = net.lstrip("\\")
                bits = expand(net, *vectors[net]) if net in vectors else [net]
                pins.extend((direction == "output", bit) for bit in bits)
        instances.append((cell, name.lstrip("\\"), pins))
    if not instances:
        raise CheckError(f"{path} holds no instances")
    return instances, ports, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# CONNECTIVITY
def build_graph(instances, ports, aliases):
    driver = {}
    loads = defaultdict(list)
    for index, (_, name, pins) in enumerate(instances):
        for is_output, net in pins:
            net = resolve(net, aliases)
            if is_constant(net):
                continue
            if is_output:
                if net in driver:
                    raise CheckError(f"net {net} has two drivers, {instances[driver[net]][1]} and {name}")
                driver[net] = index
            else:
                loads[net].append(index)
    fanin = [[] for _ in instances]
    fanout = [[] for _ in instances]
    to_port = [False] * len(instances)
    outputs = {resolve(net, aliases) for net, kind in ports.items() if kind != "input"}
    for index, (_, _, pins) in enumerate(instances):
        for is_output, net in pins:
            net = resolve(net, aliases)
            if is_output:
                fanout[index].extend(loads.get(net, ()))
                to_port[index] = to_port[index] or net in outputs
            elif net in driver:
                fanin[index].append(driver[net])
    return driver, fanin, fanout, to_port


def topological(anonymous, fanin, fanout):
    pending = {index: sum(1 for source in fanin[index] if source in anonymous) for index in anonymous}
    order = [index for index, count in pending.items() if count == 0]
    position = 0
    while position < len(order):
        for load in fanout[order[position]]:
            if load in pending:
                pending[load] -= 1
                if pending[load] == 0:
                    order.append(load)
        position += 1
    if len(order) != len(anonymous):
        raise CheckError(f"{len(anonymous) - len(order)} cells lie on combinational loops")
    return order


def propagate(order, key, fanin, fanout):
    # Bit masks of the named keys reached backwards (sources) and forwards (sinks).
    source = {}
    sink = {}
    for index in order:
        mask = 0
        for driver in fanin[index]:
            mask |= key[driver] if driver in key else source[driver]
        source[index] = mask
    for index in reversed(order):
        mask = 0
        for load in fanout[index]:
            mask |= key[load] if load in key else sink[load]
        sink[index] = mask
    return source, sink


# ATTRIBUTION
def shared_row(units):
    if set(units) <= set(HUB):
        return HUB_SHARED
    return "shared: " + " and ".join(sorted(units, key=row_rank))


def row_rank(row):
    rows = list(dict.fromkeys(UNITS.values()))
    rows.insert(rows.index("shapers") + 1, HUB_SHARED)
    return (rows.index(row), row) if row in rows else (len(rows), row)


def attribute(sinks, sources, to_port):
    # A gate belongs to the unit whose registers, clock gates or macros it
    # feeds. Where it feeds several units, it belongs to the one among them
    # that also drives it, and a gate that feeds only ports belongs to its
    # driver. The reset synchronizers drive nearly every cone, so they count
    # as a driver only where nothing else drives the gate.
    if RESETS in sources and len(sources) > 1:
        sources = sources - {RESETS}
    if len(sinks) == 1:
        return next(iter(sinks))
    if sinks:
        both = sinks & sources
        if len(both) == 1:
            return next(iter(both))
        if both:
            return shared_row(both)
        if len(sources) == 1:
            return next(iter(sources))
        return shared_row(sinks) if sources else TOP
    if to_port:
        if len(sources) == 1:
            return next(iter(sources))
        return shared_row(sources) if sources else TOP
    return None


def group_of(name):
    return re.sub(r"\[\d+\]", "[]", name.split("$", 1)[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/synth/eqs_top.v")
    parser.add_argument("--liberty", nargs="+", help="Liberty files, by default the kit's SS libraries and SRAM models")
    parser.add_argument("--groups", action="store_true", help="also list registers and the gates feeding them by register name")
    options = parser.parse_args()

    try:
        directions, macro_cells = read_liberty(options.liberty or default_liberty())
        instances, ports, aliases = read_netlist(options.netlist, directions)
        _, fanin, fanout, to_port = build_graph(instances, ports, aliases)

        # NAMED INSTANCES
        # Registers, clock gates and macros keep their hierarchical names through
        # synthesis. They end every cone below, even where they cannot be attributed.
        unit_names = list(dict.fromkeys(UNITS.values()))
        unit_bit = {unit: 1 << position for position, unit in enumerate(unit_names)}
        unit_key = {}
        failures = []
        for index, (cell, name, _) in enumerate(instances):
            prefix = name.split(".", 1)[0]
            if "." in name and prefix in UNITS:
                unit_key[index] = unit_bit[UNITS[prefix]]
            elif "." in name:
                unit_key[index] = 0
                failures.append(f"{name} ({cell}): {prefix} is no unit")
            elif cell.startswith(REGISTER_PREFIXES + CLOCK_GATE_PREFIXES) or cell in macro_cells:
                unit_key[index] = 0
                failures.append(f"{name} ({cell}): a register, clock gate or macro without a hierarchical name")
        anonymous = {index for index in range(len(instances)) if index not in unit_key}

        # GATES
        row = {index: UNITS.get(instances[index][1].split(".", 1)[0]) for index in unit_key}
        try:
            order = topological(anonymous, fanin, fanout)
        except CheckError as error:
            failures.append(str(error))
            order = []
        source, sink = propagate(order, unit_key, fanin, fanout)
        for index in order:
            sinks = {unit for unit in unit_names if sink[index] & unit_bit[unit]}
            sources = {unit for unit in unit_names if source[index] & unit_bit[unit]}
            unit = attribute(sinks, sources, to_port[index])
            if unit is None:
                failures.append(f"{instances[index][1]} ({instances[index][0]}): reaches no register, clock gate, macro or output port")
            row[index] = unit
        if failures:
            for line in failures[:20]:
                print(f"FAIL: {line}")
            raise CheckError(f"{len(failures)} faults, so not every instance has a unit")
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)

    # COUNTS
    counts = defaultdict(Counter)
    for index, (cell, _, _) in enumerate(instances):
        counts_of_row = counts[row[index]]
        counts_of_row["instances"] += 1
        if cell.startswith(REGISTER_PREFIXES):
            counts_of_row["registers"] += 1
        elif cell.startswith(CLOCK_GATE_PREFIXES):
            counts_of_row["clock gates"] += 1
        elif cell in macro_cells:
            counts_of_row["macros"] += 1
        elif cell.startswith(INVERTER_PREFIXES):
            if any(instances[driver][0].startswith(REGISTER_PREFIXES) for driver in fanin[index]):
                counts_of_row["QN inverters"] += 1

    # TABLE
    columns = ("instances", "registers", "clock gates", "macros", "QN inverters")
    total = Counter()
    for counts_of_row in counts.values():
        total.update(counts_of_row)
    width = max(len(name) for name in list(counts) + ["hub (queue manager, scheduler, shapers)"])
    print(f"{options.netlist}: {total['instances']} instances")
    print(f"{'unit':<{width}}  " + "  ".join(f"{column:>{max(len(column), 9)}}" for column in columns) + "   share")

    def print_row(name, values):
        cells = "  ".join(f"{values[column]:>{max(len(column), 9)}}" for column in columns)
        print(f"{name:<{width}}  {cells}  {100.0 * values['instances'] / total['instances']:5.1f}%")

    for name in sorted(counts, key=row_rank):
        print_row(name, counts[name])
    hub = Counter()
    for name in HUB + (HUB_SHARED,):
        hub.update(counts.get(name, Counter()))
    print_row("hub (queue manager, scheduler, shapers)", hub)
    print_row("total", total)

    # REGISTER GROUPS
    if options.groups:
        group_names = sorted({group_of(instances[index][1]) for index in unit_key})
        group_bit = {group: 1 << position for position, group in enumerate(group_names)}
        group_key = {index: group_bit[group_of(instances[index][1])] for index in unit_key}
        _, group_sink = propagate(order, group_key, fanin, fanout)
        gates = Counter()
        port_only = 0
        for index in order:
            fed = [group for group in group_names if group_sink[index] & group_bit[group]]
            for group in fed:
                gates[group] += 1.0 / len(fed)
            port_only += not fed
        members = Counter(group_of(instances[index][1]) for index in unit_key)
        print()
        print(f"Gates are split evenly between the register groups that they feed. {port_only} gates feed only ports.")
        print(f"{'group':<48}  {'members':>7}  {'gates':>7}")
        for group in sorted(group_names, key=lambda group: (row_rank(UNITS[group.split('.', 1)[0]]), -gates[group])):
            print(f"{group:<48}  {members[group]:>7}  {gates[group]:>7.0f}")


if __name__ == "__main__":
    main()
