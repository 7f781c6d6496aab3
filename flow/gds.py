"""GDS stream-out."""

import argparse
import collections
import os
import re
import sys
import tempfile
import time

import klayout.db as db

# DEF orientation to KLayout rotation code (codes 4 to 7 are mirrored)
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}
PATH_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    print(f"gds: FAIL {message}", flush=True)
    sys.exit(1)


def def_statements(path):
    """The DEF's statements as token lists; each END NAME comes as a statement of its own."""
    statement = []
    ending = False
    with open(path) as file:
        for line in file:
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', re.sub(r"(^|\s)#.*", r"\1", line)):
                if ending:
                    yield ["END", word]
                    ending = False
                elif word == ";":
                    yield statement
                    statement = []
                elif word == "END" and not statement:
                    ending = True
                else:
                    statement.append(word)
    if statement or ending:
        fail(f"{path} ends inside a statement: {' '.join(statement[:8])}")


def read_tech_lef(path):
    """Layer types in stack order and the shapes of each via: ({layer: type}, {via: {layer: count}})."""
    layer_types, vias = {}, {}
    block = via = layer = None
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None and words[0] == "LAYER" and len(words) == 2:
                block = words[1]
            elif block is None and words[0] == "VIA" and len(words) >= 2:
                block = via = words[1]
                vias[via] = collections.Counter()
            elif block is not None and words[:2] == ["END", block]:
                block = via = None
            elif block is not None and via is None and words[0] == "TYPE":
                layer_types[block] = words[1]
            elif via is not None and words[0] == "LAYER":
                layer = words[1]
            elif via is not None and words[0] in ("RECT", "POLYGON"):
                vias[via][layer] += 1
    return layer_types, vias


def read_macro_lef(path):
    """Macro sizes in microns: {name: (width, height)}."""
    sizes = {}
    name = None
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name is not None and words[:2] == ["END", name]:
                name = None
            elif name is not None and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name is not None and words[0] in ("ORIGIN", "FOREIGN"):
                offset = words[1:3] if words[0] == "ORIGIN" else words[2:4]
                if offset not in ([], [";"]) and [float(value) for value in offset] != [0, 0]:
                    fail(f"{path}: macro {name} has {' '.join(words[:-1])}, which this check does not place")
    return sizes


class Design:
    """What the DEF draws, counted as KLayout streams it."""

    def __init__(self, layer_types, lef_vias):
        self.layer_types = layer_types
        self.via_shapes = dict(lef_vias)
        self.units = None
        self.top = None
        self.components = {}
        self.pins = []
        self.wires = collections.Counter()
        self.pin_shapes = collections.Counter()
        self.via_uses = collections.Counter()

    def use_via(self, via, count=1):
        if via not in self.via_shapes:
            fail(f"the DEF uses via {via}, which neither the DEF nor the technology LEF defines")
        self.via_uses[via] += count

    def read_via(self, words):
        name, shapes = words[1], collections.Counter()
        rows = columns = 1
        layers = None
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers = words[index + 1:index + 4]
            elif word == "ROWCOL":
                rows, columns = int(words[index + 1]), int(words[index + 2])
            elif word == "PATTERN":
                fail(f"via {name} uses a cut PATTERN, which this check does not count")
            elif word in ("RECT", "POLYGON"):
                shapes[words[index + 1]] += 1
        if layers:
            bottom, cut, top = layers
            shapes.update({bottom: 1, top: 1, cut: rows * columns})
        self.via_shapes[name] = shapes

    def read_component(self, words):
        name, master = re.sub(r"\\(.)", r"\1", words[1]), words[2]
        for index, word in enumerate(words):
            if words[index - 1] != "+":
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                self.components[name] = (master, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                return
            if word == "UNPLACED":
                break
        fail(f"component {name} is not placed")

    def read_pin(self, words):
        net = words[words.index("NET") + 1] if "NET" in words else words[1]
        self.pins.append((re.sub(r"\\(.)", r"\1", words[1]), re.sub(r"\\(.)", r"\1", net)))
        for index, word in enumerate(words[:-2]):
            if word == "+" and words[index + 1] in ("LAYER", "POLYGON"):
                self.pin_shapes[words[index + 2]] += 1
            elif word == "+" and words[index + 1] == "VIA":
                self.use_via(words[index + 2])

    def routing_layers(self, via):
        order = list(self.layer_types)
        return sorted((layer for layer in self.via_shapes[via] if self.layer_types.get(layer) == "ROUTING"),
                      key=order.index)

    def read_path(self, words, index, special):
        """Count one path, which starts at its layer name; return the index after it."""
        layer = words[index]
        index += 1
        if special:
            index += 1
            while index + 2 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
        started = False
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                self.wires[layer] += started
                started = True
                index = words.index(")", index) + 1
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "RECT":
                self.wires[layer] += 1
                index = words.index(")", index) + 1
            elif word == "VIRTUAL":
                index = words.index(")", index) + 1
            else:
                count = 1
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS:
                    index += 1
                if index < len(words) and words[index] == "DO":
                    count = int(words[index + 1]) * int(words[index + 3])
                    index += 7
                self.use_via(word, count)
                # Continue on the via's other routing layer, as the DEF grammar has it
                ends = self.routing_layers(word)
                if not special and layer in ends and len(ends) == 2:
                    layer = ends[1 - ends.index(layer)]
        return index

    def read_net(self, words, special):
        index = 2
        wiring = False
        while index < len(words):
            word, previous = words[index], words[index - 1]
            if previous == "+" and word in PATH_STARTS or wiring and word == "NEW":
                wiring = True
                index = self.read_path(words, index + 1, special)
            elif previous == "+" and word == "SHIELD":
                wiring = True
                index = self.read_path(words, index + 2, special)
            elif special and previous == "+" and word in ("RECT", "POLYGON"):
                self.wires[words[index + 1]] += 1
                index += 2
            elif special and previous == "+" and word == "VIA":
                via, points = words[index + 1], 0
                index += 2
                while index < len(words) and words[index] != "+":
                    points += words[index] == "("
                    index += 1
                self.use_via(via, points)
            else:
                index += 1

    def read_fill(self, words):
        if words[1] == "LAYER":
            self.wires[words[2]] += sum(word in ("RECT", "POLYGON") for word in words)
        elif words[1] == "VIA":
            self.use_via(words[2], words.count("("))

    def read(self, path):
        readers = {
            "VIAS": self.read_via,
            "COMPONENTS": self.read_component,
            "PINS": self.read_pin,
            "NETS": lambda words: self.read_net(words, False),
            "SPECIALNETS": lambda words: self.read_net(words, True),
            "FILLS": self.read_fill,
        }
        section = None
        for words in def_statements(path):
            if not words:
                continue
            if words[0] == "END":
                section = None
            elif section is not None:
                if words[0] != "-":
                    fail(f"unexpected statement in DEF section {section}: {' '.join(words[:6])}")
                if section in readers:
                    readers[section](words)
            elif words[0] == "DESIGN":
                self.top = words[1]
            elif words[0] == "UNITS":
                self.units = int(words[3])
            elif len(words) == 2 and words[1].isdigit():
                section = words[0]
        if self.top is None or self.units is None:
            fail(f"{path} names no DESIGN or UNITS")


# Check the inputs
parser = argparse.ArgumentParser(description="Write the GDS of a placed and routed DEF with the kit's cells")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--cell-lefs", nargs="+", required=True)
parser.add_argument("--macro-lefs", nargs="*", default=[], help="macros with no layout, kept as empty cells")
parser.add_argument("--cell-gds", nargs="+", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()
started = time.time()
for path in [arguments.def_file, arguments.tech_lef, arguments.lyt, *arguments.cell_lefs, *arguments.macro_lefs,
             *arguments.cell_gds]:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# Read the technology and the kit's cells
technology = db.Technology()
technology.load(os.path.abspath(arguments.lyt))
options = technology.load_layout_options
libraries = []
for path in arguments.cell_gds:
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - technology.dbu) > 1e-9:
        fail(f"{path} has a unit of {library.dbu} um against the technology's {technology.dbu} um")
    libraries.append(library)
    print(f"gds: read {path} ({library.cells()} cells)", flush=True)
library_cells = {cell.name: cell for library in libraries for cell in library.each_cell()}

# Configure the LEF/DEF reader
# The technology names its LEF relative to the DEF's folder, and a via that the reader cannot
# resolve gives only a warning, so every LEF is passed here with its absolute path. Placement
# blockages and regions are left out because the map gives them no layer and the reader would
# number them itself, onto layers that the kit uses.
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in [arguments.tech_lef, *arguments.cell_lefs, *arguments.macro_lefs]]
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 2
config.macro_layouts = libraries
config.produce_placement_blockages = False
config.produce_regions = False
config.fills_suffix = ""
config.fills_datatype = 0
layer_map = config.layer_map.dup()
via_prefix = config.via_cellname_prefix
outline_layer = config.cell_outline_layer
options.lefdef_config = config

# Read the DEF and keep the reader's messages
# KLayout prints the reader's warnings on stdout and returns no list of them, so both streams
# go to a file while the DEF is read.
print(f"gds: reading {arguments.def_file}", flush=True)
layout = db.Layout()
error = None
with tempfile.TemporaryFile(mode="w+") as log:
    sys.stdout.flush()
    saved = [os.dup(1), os.dup(2)]
    os.dup2(log.fileno(), 1)
    os.dup2(log.fileno(), 2)
    try:
        layout.read(arguments.def_file, options)
    except RuntimeError as exception:
        error = exception
    finally:
        os.dup2(saved[0], 1)
        os.dup2(saved[1], 2)
        for descriptor in saved:
            os.close(descriptor)
    log.seek(0)
    messages = log.read().splitlines()
for line in messages:
    print(f"gds: reader: {line}")
if error is not None:
    fail(f"the DEF reader stopped: {error}")

# Fail on every reader warning but two
# The DEF has 1000 units to the micron and the kit's GDS 4000, so the reader scales by four.
# Blockages are no mask shapes and are left out on purpose.
expected_warnings = ("DEF UNITS does not match reader DBU", "No mapping for purpose 'BLOCKAGE'")
warnings = [line for line in messages if re.search(r"warning|error", line, re.I)
            and not any(text in line for text in expected_warnings)]
if warnings:
    fail(f"{len(warnings)} reader warnings, the first: {warnings[0]}")
print(f"gds: read the DEF in {time.time() - started:.1f} s", flush=True)

# Count what the DEF draws
layer_types, lef_vias = read_tech_lef(arguments.tech_lef)
design = Design(layer_types, lef_vias)
design.read(arguments.def_file)
print(f"gds: the DEF holds {len(design.components)} components, {len(design.pins)} pins, "
      f"{sum(design.wires.values())} wires and {sum(design.via_uses.values())} vias", flush=True)

# Check the top cell
tops = [cell.name for cell in layout.top_cells()]
if tops != [design.top]:
    fail(f"top cells {tops}, not {design.top} alone")
top = layout.cell(design.top)

# Keep the macros as empty cells and every other cell as the kit's
sizes = {}
for path in arguments.cell_lefs:
    sizes.update(read_macro_lef(path))
macros = {}
for path in arguments.macro_lefs:
    macros.update(read_macro_lef(path))
sizes.update(macros)
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith(via_prefix):
        continue
    if cell.name in macros:
        cell.clear()
        cell.ghost_cell = False
    elif cell.is_ghost_cell() or cell.name not in library_cells:
        fail(f"cell {cell.name} has no layout in {' '.join(arguments.cell_gds)}")
empty_vias = [cell.name for cell in layout.each_cell() if cell.name.startswith(via_prefix) and cell.is_empty()]
if empty_vias:
    fail(f"via cells without shapes: {' '.join(empty_vias[:5])}")

# Write the GDS under a draft name until it is checked
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.gds2_write_timestamps = False
draft = arguments.output + ".draft"
os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
layout.write(draft, save)
print(f"gds: wrote {draft} ({os.path.getsize(draft) / 1e6:.1f} MB) at {time.time() - started:.1f} s", flush=True)

# Read the GDS back
stream = db.Layout()
stream.read(draft)
top_names = [cell.name for cell in stream.top_cells()]
if top_names != [design.top]:
    fail(f"the GDS has the top cells {' '.join(top_names)}")
top = stream.cell(design.top)
layers = {(info.layer, info.datatype): index for index, info in ((index, stream.get_info(index))
                                                                   for index in stream.layer_indexes())}
failures = []


def gds_layer(name):
    index = layer_map.logical(db.LayerInfo(name))
    if index < 0:
        return None
    info = layer_map.mapping(index)
    return info.layer, info.datatype


def top_shapes(name):
    index = layers.get(gds_layer(name))
    if index is None:
        return 0
    return sum(1 for shape in top.shapes(index).each() if not shape.is_text())


# Check that every layer comes from the map or from the kit's cells
known = {(info.layer, info.datatype) for library in libraries for info in library.layer_infos()}
for name in [outline_layer, *layer_types]:
    known.update(gds_layer(name + suffix) for suffix in ("", ".PIN", ".LABEL"))
strays = sorted(pair for pair in layers if pair not in known)
if strays:
    failures.append(f"layers outside the map: {' '.join(f'{layer}/{datatype}' for layer, datatype in strays)}")

# Count vias by name and their shapes per layer
via_counts = collections.Counter()
via_cells = {}
for instance in top.each_inst():
    if instance.cell.name.startswith(via_prefix):
        via = instance.cell.name[len(via_prefix):]
        via_counts[via] += instance.cell_inst.size()
        via_cells[via] = instance.cell
for via, cell in via_cells.items():
    if not cell.is_leaf():
        failures.append(f"via cell {cell.name} holds other cells")


def via_shapes(name):
    index = layers.get(gds_layer(name))
    if index is None:
        return 0
    return sum(count * via_cells[via].shapes(index).size() for via, count in via_counts.items())


# Compare wires, pins and vias per layer
print(f"gds: {'layer':<6}{'gds':>7}{'wires':>9}{'in DEF':>9}{'pins':>7}{'in DEF':>8}{'via shapes':>12}{'in DEF':>9}")
for name in layer_types:
    if gds_layer(name) is None:
        continue
    wires, pins, cuts = top_shapes(name), top_shapes(name + ".PIN"), via_shapes(name)
    expected_cuts = sum(count * design.via_shapes[via][name] for via, count in design.via_uses.items())
    row = (wires, design.wires[name], pins, design.pin_shapes[name], cuts, expected_cuts)
    if not any(row):
        continue
    number = "%d/%d" % gds_layer(name)
    print(f"gds: {name:<6}{number:>7}{row[0]:>9}{row[1]:>9}{row[2]:>7}{row[3]:>8}{row[4]:>12}{row[5]:>9}")
    if row[0] != row[1]:
        failures.append(f"{name}: {row[0]} wires in the GDS against {row[1]} in the DEF")
    if row[2] != row[3]:
        failures.append(f"{name}: {row[2]} pin shapes in the GDS against {row[3]} in the DEF")
    if row[4] != row[5]:
        failures.append(f"{name}: {row[4]} via shapes in the GDS against {row[5]} in the DEF")
for via in sorted(set(design.via_uses) | set(via_counts)):
    if via_counts[via] != design.via_uses[via]:
        failures.append(f"via {via}: {via_counts[via]} in the GDS against {design.via_uses[via]} in the DEF")

# Check every pin's label
labels = set()
for index in layers.values():
    labels.update(shape.text_string for shape in top.shapes(index).each() if shape.is_text())
unlabelled = [pin for pin, net in design.pins if pin not in labels and net not in labels]
if unlabelled:
    failures.append(f"{len(unlabelled)} pins have no label, the first {unlabelled[0]}")

# Check each component's cell and place
scale = 1 / (design.units * stream.dbu)
if abs(scale - round(scale)) > 1e-6:
    fail(f"the DEF unit does not divide into the GDS unit of {stream.dbu} um")
scale = round(scale)
masters = collections.Counter()
placed = set()
for instance in top.each_inst():
    cell = instance.cell.name
    if cell.startswith(via_prefix):
        continue
    masters[cell] += 1
    name = instance.property(1)
    if name not in design.components or name in placed:
        failures.append(f"instance {name} ({cell}) is not a component of the DEF, or comes twice")
        continue
    placed.add(name)
    master, x, y, orientation = design.components[name]
    width, height = (round(value / stream.dbu) for value in sizes[master])
    code = ORIENTATIONS[orientation]
    turn = db.Trans(code % 4, code >= 4, 0, 0)
    box = turn * db.Box(0, 0, width, height)
    expected = db.Trans(x * scale - box.left, y * scale - box.bottom) * turn
    if cell != master or instance.trans != expected:
        failures.append(f"{name}: {cell} at {instance.trans} against {master} at {expected}")
if len(placed) != len(design.components):
    failures.append(f"{len(placed)} instances in the GDS against {len(design.components)} components in the DEF")

# Compare each standard cell with the kit's, layer by layer
for cell in stream.each_cell():
    source = library_cells.get(cell.name)
    if source is None:
        continue
    for info in source.layout().layer_infos():
        mine = stream.find_layer(info)
        theirs = source.layout().find_layer(info)
        if (cell.shapes(mine).size() if mine is not None else 0) != source.shapes(theirs).size():
            failures.append(f"cell {cell.name} differs from the kit's on layer {info}")
            break

# Report
macro_count = sum(masters[name] for name in macros)
print(f"gds: top cell {design.top}, {sum(masters.values())} cell instances of {len(masters)} masters "
      f"({macro_count} macros kept empty), {sum(via_counts.values())} vias", flush=True)
for failure in failures[:20]:
    print(f"gds: {failure}")
if failures:
    fail(f"{len(failures)} differences between the GDS and the DEF")
os.replace(draft, arguments.output)
print(f"gds: PASS {arguments.output} holds every cell, wire, via and pin of {arguments.def_file} "
      f"({time.time() - started:.1f} s)")
