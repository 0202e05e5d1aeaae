#!/usr/bin/env python3
import collections
import os
import re
import sys
import time

import klayout.db as db

TOP = "eqs_top"
TECH_LEF = "asap7_tech_1x_201209.lef"
# The kit has no GDS for the fakeram macros, so they stay LEF abstracts and sign-off takes them as black boxes.
MACROS = ("fakeram_256x128", "fakeram7_256x32")
CELL_FILES = {  # threshold: (LEF, GDS)
    "L": ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_L_220121a.gds"),
    "SL": ("asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_SL_220121a.gds"),
    "R": ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_R_220121a.gds"),
}

VIA_USE = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([^\s;()*+][^\s;()]*)(?:\s+(?:N|S|E|W|FN|FS|FE|FW)\b)?(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
WIRE = re.compile(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\S+)[^()]*\([^)]*\)\s*(?:MASK\s+\d+\s+)?\(")
NOT_VIAS = {"NEW", "RECT", "VIRTUAL", "MASK"}


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    if not start:
        return ""
    end = text.find(f"\nEND {name}", start.end())
    return text[start.end():end if end >= 0 else len(text)]


def read_tech_vias(path):
    cut_layers, vias = set(), {}
    layer = via = via_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if via is not None:
                if words[0] == "END":
                    via = None
                elif words[0] == "LAYER":
                    via_layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    vias[via][via_layer] += 1
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and words[1] == "CUT" and layer:
                cut_layers.add(layer)
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = collections.Counter()
    return cut_layers, vias


def read_def_vias(text):
    vias = {}
    for statement in section(text, "VIAS").split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        cuts = collections.Counter()
        if "VIARULE" in words:
            cut = words[words.index("LAYERS") + 2]
            rows = columns = 1
            if "ROWCOL" in words:
                at = words.index("ROWCOL")
                rows, columns = int(words[at + 1]), int(words[at + 2])
            cuts[cut] = rows * columns
        for index, word in enumerate(words[:-1]):
            if word in ("RECT", "POLYGON"):
                cuts[words[index + 1]] += 1
        vias[words[1]] = cuts
    return vias


def routing(text):
    uses, wires = collections.Counter(), collections.Counter()
    for name in ("SPECIALNETS", "NETS"):
        nets = section(text, name)
        for match in VIA_USE.finditer(nets):
            if match.group(1) not in NOT_VIAS:
                uses[match.group(1)] += int(match.group(2) or 1) * int(match.group(3) or 1)
        for match in WIRE.finditer(nets):
            wires[match.group(1)] += 1
    return uses, wires


def main():
    started = time.time()
    if len(sys.argv) != 3:
        print("usage: gds.py FINAL.def OUT.gds")
        sys.exit(2)
    def_path, gds_path = sys.argv[1:]
    if not os.path.isfile(def_path):
        print(f"FAIL: {def_path} not found")
        sys.exit(1)
    if "PLATFORM_DIR" in os.environ:
        platform = os.environ["PLATFORM_DIR"]
    elif "FLOW_HOME" in os.environ:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    else:
        print("FAIL: no kit: set PLATFORM_DIR or FLOW_HOME")
        sys.exit(1)

    # DEF CONTENT
    with open(def_path) as handle:
        text = handle.read()
    masters = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section(text, "COMPONENTS"), re.M))
    thresholds = {"L", "SL"} | {master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master}
    libraries = [CELL_FILES[threshold] for threshold in sorted(thresholds) if threshold in CELL_FILES]
    cut_layers, vias = read_tech_vias(os.path.join(platform, "lef", TECH_LEF))
    vias.update(read_def_vias(text))
    uses, wires = routing(text)

    # STREAM THE DEF
    # Every LEF is named with its full path: the layer map's own LEF path counts
    # from the DEF's folder, and a DEF read without the technology LEF loses its
    # vias with a warning only.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [TECH_LEF] + [lef for lef, _ in libraries]
    lef_paths = [os.path.join(platform, "lef", lef) for lef in lefs]
    # The macros are drawn from the layout flow's own copies of their views,
    # whose supply bars stand back from the pins.
    # KLayout takes a relative LEF path from the DEF's folder: the paths are made absolute.
    macro_folder = os.path.abspath(os.environ.get("MACRO_LEF_DIR", os.path.join(platform, "lef")))
    for macro in MACROS:
        path = os.path.join(macro_folder, f"{macro}.lef")
        if not os.path.isfile(path):
            print(f"FAIL: no view of {macro} in {macro_folder}")
            sys.exit(1)
        lef_paths.append(path)
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    # Mode 1 draws every macro from its LEF. The default leaves each cell that
    # names a FOREIGN layout empty, and the fakeram macros would lose their pins.
    config.macro_resolution_mode = 1
    # Regions and placement blockages have no layer in the kit's map.
    config.produce_regions = False
    config.produce_placement_blockages = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    if not layout.has_cell(TOP):
        print(f"FAIL: the DEF's design is {', '.join(cell.name for cell in layout.top_cells())}, not {TOP}")
        sys.exit(1)
    layers = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}

    # MERGE THE CELL LAYOUTS
    # Each standard cell's LEF abstract is replaced by its layout in the kit.
    drawn = set()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for _, gds in libraries:
        path = os.path.join(platform, "gds", gds)
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}
        layout.read(path, merge)

    # WRITE
    # Only the design's own tree is written, without the kit's unused cells.
    save = technology.save_layout_options
    save.format = "GDS2"
    save.select_cell(layout.cell(TOP).cell_index())
    save.write_context_info = False
    save.gds2_write_timestamps = False
    layout.write(gds_path, save)

    # CHECK THE WRITTEN FILE
    faults = []
    stream = db.Layout()
    stream.read(gds_path)
    tops = [cell.name for cell in stream.top_cells()]
    if tops != [TOP]:
        faults.append(f"the top cells are {', '.join(tops[:5])}, not {TOP} alone")
    top = stream.cell(TOP) if stream.has_cell(TOP) else stream.top_cells()[0]

    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell_index] += instance.size()
    names = {index: stream.cell(index).name for index in placed}
    cells = collections.Counter({names[index]: count for index, count in placed.items() if names[index] in masters})

    if not masters:
        faults.append("the DEF places no cells")
    # KLayout draws a macro that its LEF files lack as an empty cell, with a
    # warning only, so each placed macro must name itself in its view and come
    # out with shapes.
    for macro in MACROS:
        if not masters[macro]:
            continue
        with open(os.path.join(macro_folder, f"{macro}.lef")) as handle:
            if not re.search(rf"^\s*MACRO\s+{macro}\s*$", handle.read(), re.M):
                faults.append(f"the view {macro}.lef in {macro_folder} defines no macro {macro}")
        if not stream.has_cell(macro) or stream.cell(macro).bbox().empty():
            faults.append(f"{macro} is drawn empty in the GDS")
    bare = sorted(master for master in masters if master not in MACROS and master not in drawn)
    if bare:
        faults.append(f"the kit has no layout for {len(bare)} of the DEF's masters: {', '.join(bare[:5])}")
    for master in sorted(masters):
        if cells[master] != masters[master]:
            faults.append(f"{master}: the DEF places {masters[master]}, the GDS {cells[master]}")

    # VIAS AND WIRES
    undefined = sorted(via for via in uses if via not in vias)
    for via in undefined[:5]:
        faults.append(f"via {via} is defined in neither the technology LEF nor the DEF (count {uses[via]})")
    expected = collections.Counter()
    for via, count in uses.items():
        for layer, cuts in vias.get(via, {}).items():
            if layer in cut_layers:
                expected[layer] += count * cuts
    found = collections.Counter()
    for index, count in placed.items():
        if names[index] in masters:
            continue
        for layer in cut_layers & layers.keys():
            info = layers[layer]
            found[layer] += count * stream.cell(index).shapes(stream.layer(info.layer, info.datatype)).size()
    for layer in cut_layers & layers.keys():
        info = layers[layer]
        found[layer] += top.shapes(stream.layer(info.layer, info.datatype)).size()
    for layer in sorted(expected.keys() | found.keys()):
        if expected[layer] != found[layer]:
            faults.append(f"{layer} has {found[layer]} cuts in the GDS, and the DEF's vias have {expected[layer]}")

    metal = {}
    for layer in sorted(wires):
        info = layers.get(layer)
        metal[layer] = top.shapes(stream.layer(info.layer, info.datatype)).size() if info else 0
        if metal[layer] == 0:
            faults.append(f"{layer} has {wires[layer]} wires in the DEF and no shapes in the GDS")

    # REPORT
    total = sum(masters.values())
    macros = sum(masters[macro] for macro in MACROS)
    print(f"{top.name}: {total} instances of {len(masters)} masters, {macros} of them macros kept as LEF abstracts")
    print(f"{'layer':6} {'vias':>9} {'DEF cuts':>10} {'GDS cuts':>10}")
    layer_vias = collections.Counter()
    for via, count in uses.items():
        for layer in vias.get(via, {}).keys() & cut_layers:
            layer_vias[layer] += count
    for layer in sorted(expected.keys() | found.keys()):
        print(f"{layer:6} {layer_vias[layer]:9} {expected[layer]:10} {found[layer]:10}")
    print(f"{'layer':6} {'DEF wires':>10} {'GDS shapes':>11}")
    for layer in sorted(wires):
        print(f"{layer:6} {wires[layer]:10} {metal[layer]:11}")
    print(f"streamed in {time.time() - started:.1f} s")

    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        # A rejected stream is deleted so that no later step reads it.
        os.remove(gds_path)
        sys.exit(1)


if __name__ == "__main__":
    main()
