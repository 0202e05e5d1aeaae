#!/usr/bin/env python3
"""Holds the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

from layout_files import core_box, fail, kit_lefs, platform_dir, read_def, read_lefs

TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.0
TARGET_ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
KEEPOUT = 1.0
MIN_ROW = 14.0
CHAIN_COUNT = 16
SIGNAL_LAYERS = ("M1", "M7")
WEST = re.compile(r"^(in_|apb_|scan_|clk$|rst_n$|pclk$|presetn$|test_mode$)")
EAST = re.compile(r"^(eg_|fc_)")
DATA_MACRO = re.compile(r"g_bank\[(\d)\]\.g_slice\[(\d)\]\.u_data\.u_macro$")
LINK_MACRO = re.compile(r"g_bank\[(\d)\]\.u_link\.u_macro$")
TOLERANCE = 0.002

errors = []


def check(condition, message):
    if not condition:
        errors.append(message)
    return condition


def cell_box(design, masters, name):
    master, location, orient, _ = design.components[name]
    size = masters[master]
    width, height = size.width, size.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return location[0], location[1], location[0] + width, location[1] + height


def utilization(design, masters):
    x0, y0, x1, y1 = core_box(design)
    area = 0.0
    for name, (master, location, _, _) in design.components.items():
        if master not in masters:
            fail(f"no LEF for {master}")
        area += masters[master].width * masters[master].height
    return 100.0 * area / ((x1 - x0) * (y1 - y0))


def check_outline(design):
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    check(abs(aspect / TARGET_ASPECT - 1) <= ASPECT_TOLERANCE,
          f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um is {aspect:.3f}:1, not {TARGET_ASPECT}:1 within 5%")
    return aspect


def check_pins(design):
    x0, y0, x1, y1 = design.die
    sides = {}
    for name, (location, layer, use, _) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if not check(location is not None, f"pin {name} is not placed"):
            continue
        x, y = location
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distance, key=distance.get)
        sides[name] = (side, x, layer)
        if WEST.match(name):
            expected = "west"
        elif EAST.match(name):
            expected = "east"
        elif name.startswith("thru_in["):
            expected = "south"
        elif name.startswith("thru_out["):
            expected = "north"
        else:
            check(False, f"pin {name} belongs to no side")
            continue
        check(side == expected, f"pin {name} is on the {side} edge, not the {expected}")
    for name, (side, x, layer) in sides.items():
        if name.startswith("thru_in["):
            partner = "thru_out[" + name[len("thru_in["):]
            if check(partner in sides, f"{partner} is missing"):
                check(abs(sides[partner][1] - x) <= TOLERANCE,
                      f"{name} at x {x:.3f} and {partner} at x {sides[partner][1]:.3f} differ")
    return len(sides)


def check_macros(design, masters):
    x0, y0, x1, y1 = core_box(design)
    data = {}
    link = {}
    for name, (master, location, orient, status) in design.components.items():
        if not masters[master].is_block:
            continue
        check(location is not None and status in ("FIXED", "FIRM"), f"macro {name} is not fixed")
        match = DATA_MACRO.search(name)
        if match:
            data[(int(match.group(1)), int(match.group(2)))] = name
            continue
        match = LINK_MACRO.search(name)
        if match:
            link[int(match.group(1))] = name
            continue
        check(False, f"macro {name} ({master}) is neither a data nor a link macro")
    check(len(data) == 16 and len(link) == 4, f"{len(data)} data and {len(link)} link macros, not 16 and 4")
    if len(data) != 16 or len(link) != 4:
        return

    # Banks 0 and 2 form the mirrored left column of a slice group, so their
    # pins face the channel. Banks 0 and 1 sit on the core's bottom edge.
    for (bank, slice_index), name in data.items():
        orient = design.components[name][2]
        expected = "FN" if bank % 2 == 0 else "N"
        check(orient == expected, f"{name} has orientation {orient}, not {expected}")
        bx0, by0, bx1, by1 = cell_box(design, masters, name)
        if bank < 2:
            check(abs(by0 - y0) <= TOLERANCE, f"{name} is not flush with the core's bottom edge")
        else:
            check(abs(by1 - y1) <= TOLERANCE, f"{name} is not flush with the core's top edge")
    for slice_index in range(4):
        left = cell_box(design, masters, data[(0, slice_index)])
        right = cell_box(design, masters, data[(1, slice_index)])
        check(right[0] - left[2] >= MIN_ROW + 2 * KEEPOUT - TOLERANCE,
              f"slice {slice_index} channel is {right[0] - left[2]:.2f} um wide")
        check(abs(cell_box(design, masters, data[(2, slice_index)])[0] - left[0]) <= TOLERANCE
              and abs(cell_box(design, masters, data[(3, slice_index)])[0] - right[0]) <= TOLERANCE,
              f"slice {slice_index} columns are not aligned")
        if slice_index > 0:
            previous = cell_box(design, masters, data[(1, slice_index - 1)])
            check(left[0] >= previous[2] - TOLERANCE, f"slice {slice_index} is not east of slice {slice_index - 1}")

    corridor_x0 = cell_box(design, masters, data[(1, 1)])[2]
    corridor_x1 = cell_box(design, masters, data[(0, 2)])[0]
    width = corridor_x1 - corridor_x0
    check(width >= 55.0, f"pass-through corridor is {width:.2f} um wide, under 55")
    centre_y = (y0 + y1) / 2
    for bank, name in link.items():
        bx0, by0, bx1, by1 = cell_box(design, masters, name)
        check(bx0 >= corridor_x0 - TOLERANCE and bx1 <= corridor_x1 + TOLERANCE, f"{name} lies outside the corridor")
        check(abs((by0 + by1) / 2 - centre_y) <= 0.05 * (y1 - y0), f"{name} is not at the centre of the core height")
        orient = design.components[name][2]
        expected = "FN" if bank % 2 == 0 else "N"
        check(orient == expected, f"{name} has orientation {orient}, not {expected}")
    if check("hub" in design.regions, "no hub region"):
        for bx0, by0, bx1, by1 in design.regions["hub"][0]:
            check(bx0 >= corridor_x0 - TOLERANCE and bx1 <= corridor_x1 + TOLERANCE,
                  f"hub region box at x {bx0:.2f} to {bx1:.2f} leaves the corridor")
    return corridor_x0, corridor_x1


def check_keepouts(design, masters):
    blocks = [cell_box(design, masters, name) for name, item in design.components.items()
              if masters[item[0]].is_block]
    inside = 0
    for name, (master, location, _, _) in design.components.items():
        if masters[master].is_block or location is None:
            continue
        cx0, cy0, cx1, cy1 = cell_box(design, masters, name)
        for bx0, by0, bx1, by1 in blocks:
            if (cx0 < bx1 + KEEPOUT - TOLERANCE and cx1 > bx0 - KEEPOUT + TOLERANCE
                    and cy0 < by1 + KEEPOUT - TOLERANCE and cy1 > by0 - KEEPOUT + TOLERANCE):
                inside += 1
                if inside <= 5:
                    check(False, f"cell {name} lies within {KEEPOUT} um of a macro")
    check(inside == 0, f"{inside} cells in all lie within the macros' keep-out")
    short = [row for row in design.rows if row[2] < MIN_ROW - TOLERANCE]
    check(not short, f"{len(short)} rows are shorter than {MIN_ROW} um, such as one at "
          f"({short[0][0]:.2f}, {short[0][1]:.2f})" if short else "")
    for row in design.rows:
        for bx0, by0, bx1, by1 in blocks:
            if (row[0] < bx1 + KEEPOUT - TOLERANCE and row[0] + row[2] > bx0 - KEEPOUT + TOLERANCE
                    and row[1] < by1 + KEEPOUT - TOLERANCE and row[1] + 0.27 > by0 - KEEPOUT + TOLERANCE):
                check(False, f"row at ({row[0]:.2f}, {row[1]:.2f}) enters a macro's keep-out")
                return


def check_fences(design, masters):
    x0, y0, x1, y1 = core_box(design)
    for name, share in (("u_thru_lo", 1.0 / 3.0), ("u_thru_hi", 2.0 / 3.0)):
        if not check(name in design.regions, f"no region {name}"):
            continue
        boxes, kind = design.regions[name]
        check(kind == "FENCE", f"region {name} is {kind}, not a fence")
        centre = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        height = centre - y0
        check(abs(height / (y1 - y0) - share) <= 0.03,
              f"{name} sits at {100 * height / (y1 - y0):.1f}% of the core height, not {100 * share:.0f}%")
        members = [component for component in design.components if component.startswith(name + ".")]
        check(len(members) > 0, f"{name} has no cells")
        outside = 0
        for member in members:
            cx0, cy0, cx1, cy1 = cell_box(design, masters, member)
            if not any(cx0 >= bx0 - TOLERANCE and cx1 <= bx1 + TOLERANCE and cy0 >= by0 - TOLERANCE
                       and cy1 <= by1 + TOLERANCE for bx0, by0, bx1, by1 in boxes):
                outside += 1
        check(outside == 0, f"{outside} cells of {name} lie outside its fence")


def check_layers(flow_dir):
    text = ""
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            text += handle.read()
    ranges = re.findall(r"set_routing_layers\s+.*?-signal\s+(\S+)", text)
    variables = dict(re.findall(r"^\s*set\s+(\w+)\s+(M\d+-M\d+)\s*$", text, re.M))
    if not check(ranges, "the flow sets no signal routing layers"):
        return
    for value in ranges:
        if value.startswith("$"):
            value = variables.get(value[1:], value)
        match = re.match(r"M(\d+)-M(\d+)$", value)
        if not check(match, f"signal routing layers {value} cannot be read"):
            continue
        low, high = int(match.group(1)), int(match.group(2))
        check(low >= int(SIGNAL_LAYERS[0][1:]) and high == int(SIGNAL_LAYERS[1][1:]),
              f"signal routing layers {value}, not within M1 to M7 up to M7")


def driver_of(design, masters, net):
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            if pin in design.pins and design.pins[pin][3] == "INPUT":
                return ("PIN", pin)
            continue
        master = masters[design.components[inst][0]]
        if pin in master.outputs:
            return (inst, pin)
    return None


def pins_of(design):
    table = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                table[(inst, pin)] = net
    return table


def clock_port(design, masters, pin_nets, inst):
    net = pin_nets.get((inst, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        driver = driver_of(design, masters, net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        for input_pin in ("CLK", "A"):
            if (driver[0], input_pin) in pin_nets:
                net = pin_nets[(driver[0], input_pin)]
                break
        else:
            return None
    return None


def is_sync_first(design, masters, pin_nets, clocks, inst):
    net = pin_nets.get((inst, "D"))
    for _ in range(8):
        if net is None:
            return False
        driver = driver_of(design, masters, net)
        if driver is None:
            return False
        if driver[0] == "PIN":
            return driver[1] in ("rst_n", "presetn")
        if driver[0] in clocks:
            return clocks[driver[0]] != clocks[inst]
        net = pin_nets.get((driver[0], "A"))
    return False


def check_chains(design, masters):
    flops = [name for name, item in design.components.items() if item[0].startswith("SDFH")]
    if not check(flops, "no scan flip-flops"):
        return None
    plain = [name for name, item in design.components.items() if re.match(r"(DFF|SDFL)", item[0])]
    check(not plain, f"{len(plain)} registers are not scan flip-flops, such as {plain[:1]}")
    pin_nets = pins_of(design)
    clocks = {flop: clock_port(design, masters, pin_nets, flop) for flop in flops}
    loads_of = {}
    for net, connections in design.nets.items():
        loads_of[net] = connections

    # Repair puts buffers and inverters into chains, so the walk goes through them.
    def next_on_chain(net):
        flops_found, ports_found = [], []
        pending, visited = [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads_of.get(current, []):
                if inst == "PIN":
                    ports_found.append(pin)
                elif pin == "SI" and inst in clocks:
                    flops_found.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", design.components[inst][0]):
                    pending.append(pin_nets.get((inst, "Y")))
        return flops_found, ports_found

    seen = set()
    lengths = {}
    for chain in range(CHAIN_COUNT):
        net = None
        for name, connections in design.nets.items():
            if ("PIN", f"scan_in[{chain}]") in connections:
                net = name
        if not check(net is not None, f"scan_in[{chain}] drives nothing"):
            continue
        chain_flops = []
        while True:
            loads, ports = next_on_chain(net)
            if len(loads) != 1:
                check(len(loads) == 0, f"chain {chain} forks at net {net}")
                break
            flop = loads[0]
            if not check(flop not in seen, f"chain {chain} loops at {flop}"):
                break
            seen.add(flop)
            chain_flops.append(flop)
            net = pin_nets.get((flop, "QN"))
        if not check(chain_flops, f"chain {chain} is empty"):
            continue
        check(f"scan_out[{chain}]" in ports, f"chain {chain} does not end at scan_out[{chain}]")
        domains = {clocks[flop] for flop in chain_flops}
        check(len(domains) == 1, f"chain {chain} mixes clocks {sorted(map(str, domains))}")
        check(not is_sync_first(design, masters, pin_nets, clocks, chain_flops[-1]),
              f"chain {chain} ends on synchronizer first stage {chain_flops[-1]}")
        lengths[chain] = (len(chain_flops), next(iter(domains)))
    missing = len(flops) - len(seen)
    check(missing == 0, f"{missing} scan flip-flops are on no chain")
    by_clock = {}
    for length, clock in lengths.values():
        by_clock.setdefault(clock, []).append(length)
    for clock, values in by_clock.items():
        check(max(values) - min(values) <= 1, f"chains of {clock} range from {min(values)} to {max(values)} flip-flops")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", required=True, help="DEF of the first global placement")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--flow", required=True, help="folder of the flow's scripts")
    parser.add_argument("--platform", help="kit folder")
    args = parser.parse_args()

    masters = read_lefs(kit_lefs(platform_dir(args.platform)))
    first = read_def(args.first)
    util = utilization(first, masters)
    check(abs(util - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at the first placement is {util:.2f}%, not {TARGET_UTILIZATION}% within {UTILIZATION_TOLERANCE}")

    design = read_def(args.placed)
    for name, (master, _, _, _) in design.components.items():
        if master not in masters:
            fail(f"no LEF for {master} ({name})")
    aspect = check_outline(design)
    pin_count = check_pins(design)
    check_macros(design, masters)
    check_keepouts(design, masters)
    check_fences(design, masters)
    check_layers(args.flow)
    lengths = check_chains(design, masters)

    print(f"utilization at first placement {util:.2f}%")
    print(f"outline {aspect:.3f}:1, {pin_count} signal pins")
    if lengths:
        longest = max(length for length, _ in lengths.values())
        print(f"{len(lengths)} scan chains, longest {longest}")
    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        sys.exit(1)
    print("floorplan checks passed")


if __name__ == "__main__":
    main()
