"""Readers for the parts of LEF and DEF that the project's own checks use."""

import os
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def platform_dir(given=None):
    if given:
        return given
    if "PLATFORM_DIR" in os.environ:
        return os.environ["PLATFORM_DIR"]
    if "FLOW_HOME" in os.environ:
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    fail("no kit: set PLATFORM_DIR or FLOW_HOME")


def kit_lefs(platform):
    names = [
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram7_256x32.lef",
    ]
    return [os.path.join(platform, "lef", name) for name in names]


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.is_block = False
        self.outputs = set()
        self.inputs = set()


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} not found")
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.is_block = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "OUTPUT":
                        master.outputs.add(pin)
                    elif words[1] == "INPUT":
                        master.inputs.add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.regions = {}
        self.groups = {}
        self.nets = {}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Reads DIEAREA, ROW, COMPONENTS, PINS, REGIONS, GROUPS and NETS."""
    if not os.path.isfile(path):
        fail(f"DEF {path} not found")
    design = Design()
    with open(path) as handle:
        text = handle.read()

    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design.units = float(match.group(1))
    scale = design.units

    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        fail(f"{path} has no DIEAREA")
    design.die = tuple(int(value) / scale for value in match.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design.rows.append((x / scale, y / scale, count_x * step_x / scale))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [item.strip() for item in match.group(1).split(";") if item.strip()]

    for item in section("COMPONENTS"):
        words = item.split()
        name, master = unescape(words[1]), words[2]
        location = None
        orient = None
        status = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                location = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                orient = words[index + 5]
        design.components[name] = (master, location, orient, status)

    for item in section("PINS"):
        words = item.split()
        name = unescape(words[1])
        location = None
        layer = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
            if word == "LAYER" and layer is None:
                layer = words[index + 1]
        use = "SIGNAL"
        match = re.search(r"\+ USE (\w+)", item)
        if match:
            use = match.group(1)
        match = re.search(r"\+ DIRECTION (\w+)", item)
        direction = match.group(1) if match else None
        design.pins[name] = (location, layer, use, direction)

    for item in section("REGIONS"):
        words = item.split()
        name = words[1]
        numbers = [int(value) for value in re.findall(r"-?\d+", item.split("+")[0].split(None, 2)[2])]
        boxes = []
        for index in range(0, len(numbers) - 3, 4):
            boxes.append(tuple(value / scale for value in numbers[index:index + 4]))
        match = re.search(r"\+ TYPE (\w+)", item)
        design.regions[name] = (boxes, match.group(1) if match else None)

    for item in section("GROUPS"):
        head = item.split("+")[0].split()
        name = head[1]
        match = re.search(r"\+ REGION (\S+)", item)
        design.groups[name] = ([unescape(member) for member in head[2:]], match.group(1) if match else None)

    for item in section("NETS"):
        head = item.split("+")[0]
        words = head.split()
        name = unescape(words[1])
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design.nets[name] = connections
    return design


def core_box(design):
    """The core is the bounding box of the rows."""
    if not design.rows:
        fail("the DEF has no rows")
    row_height = 0.27
    x0 = min(row[0] for row in design.rows)
    y0 = min(row[1] for row in design.rows)
    x1 = max(row[0] + row[2] for row in design.rows)
    y1 = max(row[1] for row in design.rows) + row_height
    return x0, y0, x1, y1
