#!/usr/bin/env python3
"""Fails when the hand-off views disagree with the final layout.

timing: the Liberty model's port budgets against the block's own timing of the
same corner. layout: the abstract LEF's outline and pins against the GDS.
"""

import argparse
import os
import re
import sys

# Derived in the integration notes: twice the largest error of the model's
# linear interpolation between its load points, and well below the faults
# that the check is there to find.
TOLERANCE_PS = 2.0
LISTED = 20


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


def read_liberty(path):
    if not os.path.isfile(path):
        fail(f"Liberty {path} not found")
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def statement():
        nonlocal position
        name = stream[position]
        position += 1
        if stream[position] == ":":
            value = stream[position + 1]
            position += 2
            if stream[position] == ";":
                position += 1
            return name, value.strip('"'), None
        if stream[position] != "(":
            raise ValueError(f"'{name}' is followed by '{stream[position]}'")
        position += 1
        arguments = []
        while stream[position] != ")":
            if stream[position] != ",":
                arguments.append(stream[position].strip('"'))
            position += 1
        position += 1
        if stream[position] == "{":
            position += 1
            group = Group(name, arguments)
            while stream[position] != "}":
                kind, value, child = statement()
                if child is not None:
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(kind, []).append(value)
            position += 1
            return name, None, group
        if stream[position] == ";":
            position += 1
        return name, arguments, None

    try:
        _, _, library = statement()
    except (IndexError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if library is None or library.kind != "library":
        fail(f"{path} holds no library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear, and beyond the ends along the last two points, as static timers do."""
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    x0, x1 = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - x0) / (x1 - x0)


def table_value(table, templates, point):
    """The table at point, a dict from the template's variable names to values."""
    values = [numbers(row) for row in table.attributes.get("values", [[]])[0]]
    template = templates.get(table.arguments[0] if table.arguments else "scalar")
    if template is None and table.arguments and table.arguments[0] != "scalar":
        fail(f"table template {table.arguments[0]} is not defined")
    if table.arguments and table.arguments[0] == "scalar" or template is None:
        return values[0][0]
    variables = [template.attributes.get(f"variable_{index}", [None])[0] for index in (1, 2)]
    axes = []
    for index in (1, 2):
        own = table.attributes.get(f"index_{index}") or template.attributes.get(f"index_{index}")
        axes.append(numbers(own[0][0]) if own else None)
    for variable in variables:
        if variable is not None and variable not in point:
            fail(f"no value for the table variable {variable}")
    if variables[1] is None:
        flat = [value for row in values for value in row]
        return interpolate(axes[0], flat, point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in values]
    return interpolate(axes[0], column, point[variables[0]])


def model_budgets(path):
    """{port: {clock, setup, hold, late, early}} in ps, at zero slews and the given load."""
    library = read_liberty(path)
    units = library.attributes.get("time_unit", ["1ns"])[0]
    if units != "1ps":
        fail(f"{path} has the time unit {units}, and the port budgets are in ps")
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    model = {}
    for pin in pins:
        name = pin.arguments[0]
        entry = model.setdefault(name, {"direction": pin.attributes.get("direction", [""])[0],
                                        "clock": pin.attributes.get("clock", ["false"])[0] == "true",
                                        "capacitance": float(pin.attributes.get("capacitance", ["0"])[0]), "arcs": []})
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", ["combinational"])[0]
            related = timing.attributes.get("related_pin", [""])[0]
            early = "sdf_cond" in timing.attributes
            tables = {table.kind: table for table in timing.groups}
            entry["arcs"].append((kind, related, early, tables))
    return model, templates


def evaluate(model, templates, name, load):
    """Setup and hold of an input, late and early clock to output of an output.

    An output's tables take the whole net's load, of which the model's pin
    capacitance (the block's own wire to the pin) is a part.
    """
    figures = {}
    faults = []
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load + model[name]["capacitance"]}
    for kind, related, early, tables in model[name]["arcs"]:
        if kind in ("setup_rising", "hold_rising"):
            values = [table_value(tables[edge], templates, point)
                      for edge in ("rise_constraint", "fall_constraint") if edge in tables]
            figures.setdefault("clock", set()).add(related)
            key = "setup" if kind == "setup_rising" else "hold"
            figures[key] = max([figures.get(key, -1e30)] + values)
        elif kind == "rising_edge":
            values = [table_value(tables[edge], templates, point)
                      for edge in ("cell_rise", "cell_fall") if edge in tables]
            figures.setdefault("clock", set()).add(related)
            if early:
                figures["early"] = min([figures.get("early", 1e30)] + values)
            else:
                figures["late"] = max([figures.get("late", -1e30)] + values)
        elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
            continue
        else:
            faults.append(f"{name}: the model's {kind} arc from {related} is not compared")
    return figures, faults


def read_ports(path):
    if not os.path.isfile(path):
        fail(f"own timing report {path} not found")
    ports = {}
    derate = None
    header = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if derate is None:
                if len(words) != 5 or words[0] != "cell_derate" or words[1] != "early" or words[3] != "late":
                    fail(f"{path} does not begin with the cell derates")
                derate = {"early": float(words[2]), "late": float(words[4])}
                continue
            if header is None:
                header = words
                if header != ["port", "direction", "clock", "max_ps", "min_ps", "load_ff", "exception"]:
                    fail(f"{path} does not begin with the expected columns")
                continue
            if len(words) != len(header):
                fail(f"{path}: cannot read the line '{line.strip()}'")
            ports[words[0]] = dict(zip(header, words))
    if not ports:
        fail(f"{path} lists no ports")
    return derate, ports


def check_timing(arguments):
    model, templates = model_budgets(arguments.lib)
    derate, own = read_ports(arguments.ports)
    faults = []
    compared = 0
    skipped = []
    worst = {"input": (0.0, ""), "output": (0.0, "")}
    clocks = {name for name, pin in model.items() if pin["clock"]}
    for name in sorted(own.keys() - model.keys()):
        faults.append(f"{name} is in the own timing and not a pin of the model")
    for name in sorted(model.keys() - own.keys() - clocks):
        faults.append(f"{name} is a pin of the model and not in the own timing")
    for name in sorted(clocks):
        figures, arc_faults = evaluate(model, templates, name, 0.0)
        faults.extend(arc_faults)
        if len(figures) > 0:
            faults.append(f"clock pin {name} of the model has port budgets")
    for name in sorted(own.keys() & model.keys()):
        port = own[name]
        load = float(port["load_ff"]) if port["load_ff"] != "-" else 0.0
        figures, arc_faults = evaluate(model, templates, name, load)
        faults.extend(arc_faults)
        if port["direction"] == "input":
            pairs = (("setup", "max_ps"), ("hold", "min_ps"))
        else:
            pairs = (("late", "max_ps"), ("early", "min_ps"))
        if port["exception"] != "-":
            skipped.append(f"{name} ({port['exception']})")
            if port["clock"] != "-" and "setup" not in figures and "late" not in figures:
                faults.append(f"{name}: the model has no arc for a port that the block times")
            continue
        if port["clock"] != "-" and figures.get("clock") and port["clock"] not in figures["clock"]:
            faults.append(f"{name}: the model times it on {', '.join(sorted(figures['clock']))}, the block on {port['clock']}")
        for key, column in pairs:
            has_model = key in figures
            has_own = port[column] != "none"
            if not has_model and not has_own:
                continue
            if has_model != has_own:
                where = "the model" if has_model else "the block's own timing"
                faults.append(f"{name} {key}: only {where} has a figure")
                continue
            model_ps, own_ps = figures[key], float(port[column])
            if key in ("late", "early"):
                model_ps *= derate[key]
            difference = abs(model_ps - own_ps)
            compared += 1
            side = "input" if key in ("setup", "hold") else "output"
            if difference > worst[side][0]:
                worst[side] = (difference, f"{name} {key}")
            if difference > arguments.tolerance_ps:
                faults.append(f"{name} {key}: model {model_ps:.2f} ps, own {own_ps:.2f} ps, "
                              f"{difference:.2f} ps apart, over {arguments.tolerance_ps:.2f} ps")
    if compared == 0:
        faults.append("no port budget was compared")
    print(f"{arguments.lib}: {compared} port budgets compared with {arguments.ports}, "
          f"within {arguments.tolerance_ps:.2f} ps")
    for side, (difference, where) in worst.items():
        print(f"largest {side} difference {difference:.2f} ps ({where or 'none'})")
    if skipped:
        print(f"not compared, under a timing exception: {', '.join(skipped)}")
    return faults


# LEF AND GDS
def read_lef(path):
    if not os.path.isfile(path):
        fail(f"LEF {path} not found")
    units = 1000
    size = origin = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins.setdefault(pin, set())
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and in_obs and len(words) <= 2:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                try:
                    box = tuple(round(float(value) * units) for value in values[:4])
                except ValueError:
                    box = ()
                if len(box) != 4:
                    fail(f"{path}: cannot read the line '{line.strip()}'")
                box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
                if pin is not None:
                    pins[pin].add((layer, box))
                elif in_obs:
                    obstructions.setdefault(layer, []).append(box)
            elif words[0] == "POLYGON":
                fail(f"{path}: polygons are not read ('{line.strip()}')")
    if size is None:
        fail(f"{path} has no SIZE")
    if origin not in (None, (0.0, 0.0)):
        fail(f"{path} has the origin {origin}, and the check takes (0, 0)")
    outline = (0, 0, round(size[0] * units), round(size[1] * units))
    return units, outline, pins, obstructions


def layer_map(lyt):
    if not os.path.isfile(lyt):
        fail(f"KLayout technology {lyt} not found")
    with open(lyt) as handle:
        text = handle.read()
    mapping = {}
    for match in re.finditer(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", match.group(1)):
            mapping[name] = (int(layer), int(datatype))
    if not mapping:
        fail(f"{lyt} has no layer map")
    return mapping


def check_layout(arguments):
    import klayout.db as db

    units, outline, lef_pins, obstructions = read_lef(arguments.lef)
    mapping = layer_map(arguments.lyt)
    metals = sorted({name for name in mapping if re.fullmatch(r"M\d+", name)}, key=lambda name: int(name[1:]))
    faults = []

    # GDS PINS AND OUTLINE
    if not os.path.isfile(arguments.gds):
        fail(f"GDS {arguments.gds} not found")
    options = db.LoadLayoutOptions()
    wanted = db.LayerMap()
    indexes = {}
    names = ["DIEAREA", "BOUNDARY"] + metals + [f"{metal}.PIN" for metal in metals] + [f"{metal}.LABEL" for metal in metals]
    for index, name in enumerate(name for name in names if name in mapping):
        wanted.map(db.LayerInfo(*mapping[name]), index)
    options.layer_map = wanted
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(arguments.gds, options)
    for name in names:
        if name in mapping:
            index = layout.find_layer(db.LayerInfo(*mapping[name]))
            if index is not None:
                indexes[name] = index
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells")
    top = tops[0]
    scale = layout.dbu * units

    def nm(box):
        return (round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale))

    boxes = []
    for name in ("DIEAREA", "BOUNDARY"):
        if name in indexes:
            boxes += [nm(shape.bbox()) for shape in top.shapes(indexes[name]).each()]
    if len(boxes) != 1:
        faults.append(f"the GDS has {len(boxes)} outline shapes on DIEAREA and BOUNDARY, not one")
    elif boxes[0] != outline:
        faults.append(f"outline: LEF {outline} nm, GDS {boxes[0]} nm")

    gds_pins = {}
    unnamed = 0
    for metal in metals:
        if f"{metal}.PIN" not in indexes:
            continue
        labels = [(text.text.string, text.text.x, text.text.y)
                  for text in top.shapes(indexes[f"{metal}.LABEL"]).each() if text.is_text()] \
            if f"{metal}.LABEL" in indexes else []
        for shape in top.shapes(indexes[f"{metal}.PIN"]).each():
            box = shape.bbox()
            name = shape.property(1)
            if name is None:
                inside = {label for label, x, y in labels if box.left <= x <= box.right and box.bottom <= y <= box.top}
                name = inside.pop() if len(inside) == 1 else None
            if name is None:
                unnamed += 1
                continue
            gds_pins.setdefault(str(name), set()).add((metal, nm(box)))
    if unnamed:
        faults.append(f"{unnamed} pin shapes of the GDS carry no single name")

    # PIN BY PIN
    for name in sorted(lef_pins.keys() - gds_pins.keys()):
        faults.append(f"{name} is a pin of the LEF and not of the GDS")
    for name in sorted(gds_pins.keys() - lef_pins.keys()):
        faults.append(f"{name} is a pin of the GDS and not of the LEF")
    for name in sorted(lef_pins.keys() & gds_pins.keys()):
        if lef_pins[name] != gds_pins[name]:
            only_lef = sorted(lef_pins[name] - gds_pins[name])[:2]
            only_gds = sorted(gds_pins[name] - lef_pins[name])[:2]
            faults.append(f"{name}: LEF {only_lef} nm, GDS {only_gds} nm")

    # OBSTRUCTIONS
    # Layers that the top must not use over the block are obstructed whole. On
    # every other metal, each drawn shape lies within the LEF's pins or
    # obstructions there, so that the top sees all that it must avoid.
    blocked = set()
    for metal in metals:
        if any(box[0] <= outline[0] and box[1] <= outline[1] and box[2] >= outline[2] and box[3] >= outline[3]
               for box in obstructions.get(metal, [])):
            blocked.add(metal)
    for metal in arguments.blocked:
        if metal not in blocked:
            faults.append(f"{metal} has no obstruction over the whole outline")
    for metal in metals:
        if metal in blocked or metal not in indexes:
            continue
        drawn = db.Region(top.begin_shapes_rec(indexes[metal]))
        if drawn.is_empty():
            continue
        covered = db.Region()
        for box in obstructions.get(metal, []) + [box for shapes in lef_pins.values() for layer, box in shapes if layer == metal]:
            covered.insert(db.Box(*(round(value / scale) for value in box)))
        outside = drawn - covered
        if not outside.is_empty():
            where = outside.bbox()
            faults.append(f"{metal}: {outside.count()} drawn shapes lie outside the LEF's pins and obstructions, "
                          f"within ({where.left * layout.dbu:.3f}, {where.bottom * layout.dbu:.3f}) to "
                          f"({where.right * layout.dbu:.3f}, {where.top * layout.dbu:.3f}) um")

    supplies = [name for name in lef_pins if name in ("VDD", "VSS")]
    print(f"{arguments.lef}: outline {outline[2] / units:.3f} x {outline[3] / units:.3f} um, "
          f"{len(lef_pins)} pins ({len(supplies)} supplies), obstructed whole: {', '.join(sorted(blocked, key=lambda m: int(m[1:]))) or 'none'}")
    print(f"{arguments.gds}: {len(gds_pins)} named pins")
    return faults


def layers(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError("give a range such as M1-M7")
    return [f"M{index}" for index in range(int(match.group(1)), int(match.group(2)) + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--lib", required=True)
    timing.add_argument("--ports", required=True, help="the block's own port timing, from flow/views.tcl")
    timing.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    layout = commands.add_parser("layout")
    layout.add_argument("--lef", required=True)
    layout.add_argument("--gds", required=True)
    layout.add_argument("--lyt", help="KLayout technology with the layer map (default: the kit's)")
    layout.add_argument("--blocked", type=layers, default=layers("M1-M7"))
    arguments = parser.parse_args()

    if arguments.command == "timing":
        faults = check_timing(arguments)
    else:
        if not arguments.lyt:
            platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
            arguments.lyt = os.path.join(platform, "KLayout", "asap7.lyt")
        faults = check_layout(arguments)
    if faults:
        for fault in faults[:LISTED]:
            print(f"FAIL: {fault}")
        if len(faults) > LISTED:
            print(f"FAIL: and {len(faults) - LISTED} more")
        sys.exit(1)


if __name__ == "__main__":
    main()
