"""Removed layer check."""

import argparse
import collections
import os
import re
import sys

import klayout.db as db

REMOVED_LAYERS = ["M8", "M9", "V7", "V8"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PATH_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
HEADER_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
                     "HISTORY", "DIEAREA", "ROW", "GCELLGRID"}
SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES",
            "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
# What a layer named in each section draws
SECTION_KINDS = {"VIAS": "via definition", "NONDEFAULTRULES": "routing rule", "COMPONENTS": "route halo",
                 "PINS": "pin", "PINPROPERTIES": "pin property", "BLOCKAGES": "blockage", "SLOTS": "slot",
                 "FILLS": "fill", "SPECIALNETS": "special wire", "NETS": "wire"}


class CannotRun(Exception):
    pass


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def removed_gds_layers(lyt, names):
    """GDS layer numbers of the named layers, from the LEF/DEF layer map of the KLayout technology."""
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    layer_map = options.lefdef_config.layer_map.dup()
    numbers = {}
    for name in names:
        found = set()
        for suffix in ("", ".PIN", ".LABEL"):
            index = layer_map.logical(db.LayerInfo(name + suffix))
            if index >= 0:
                found.add(layer_map.mapping(index).layer)
        if len(found) != 1:
            raise CannotRun(f"the layer map of {lyt} gives {name} the GDS layers {sorted(found) or 'none'}")
        numbers[name] = found.pop()
    return numbers


def count_gds(path, numbers):
    """Shapes on the removed layers, every datatype and every placement: ({name: count}, {name: example})."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path} is not a readable layout: {str(error)[:200]}")
    tops = list(layout.top_cells())
    if not tops:
        raise CannotRun(f"{path} holds no cell")
    print(f"check_layers: {path} has the top cells {' '.join(cell.name for cell in tops)} "
          f"and {layout.cells()} cells", flush=True)
    names = {number: name for name, number in numbers.items()}
    counts, examples = collections.Counter(), {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in names:
            continue
        name = names[info.layer]
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                counts[name] += 1
                examples.setdefault(name, f"{info.layer}/{info.datatype} in {layout.cell(shapes.cell_index()).name} "
                                          f"at {shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)}")
                shapes.next()
    return counts, examples


def read_lef(paths):
    """Layer types in stack order and the layers of each via: ({layer: type}, {via: [layers]})."""
    layer_types, vias = {}, {}
    for path in paths:
        block = via = None
        with open(path) as file:
            for line in file:
                words = line.split("#")[0].replace(";", " ; ").split()
                if not words:
                    continue
                if block is None and words[0] == "LAYER" and len(words) == 2:
                    block = words[1]
                elif block is None and words[0] == "VIA" and len(words) >= 2:
                    block = via = words[1]
                    vias[via] = []
                elif block is not None and words[:2] == ["END", block]:
                    block = via = None
                elif block is not None and via is None and words[0] == "TYPE":
                    layer_types[block] = words[1]
                elif via is not None and words[0] == "LAYER":
                    vias[via].append(words[1])
    return layer_types, vias


def def_statements(path):
    """The DEF's statements as token lists; each END NAME comes as a statement of its own."""
    statement = []
    ending = False
    try:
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
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"{path} is not readable: {error}")
    if statement or ending:
        raise CannotRun(f"{path} ends inside a statement: {' '.join(statement[:8])}")


class DefCount:
    """References to the removed layers in a DEF, by layer and kind."""

    def __init__(self, removed, layer_types, lef_vias):
        self.removed = set(removed)
        self.layer_types = layer_types
        self.vias = dict(lef_vias)
        self.counts = collections.Counter()
        self.seen = collections.Counter()
        self.examples = {}
        self.item = None

    def layer(self, name, kind, count=1):
        self.seen[name] += count
        if name in self.removed:
            self.counts[name, kind] += count
            self.examples.setdefault((name, kind), self.item)
        elif name not in self.layer_types:
            raise CannotRun(f"the DEF names a layer {name} ({kind} in {self.item}) that the LEF does not define")

    def via(self, name, count=1):
        if name not in self.vias:
            raise CannotRun(f"the DEF uses a via {name} ({self.item}) that neither the DEF nor the LEF defines")
        for layer in self.vias[name]:
            self.layer(layer, "via", count)

    def define_via(self, words):
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers += words[index + 1:index + 4]
            elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
                layers.append(words[index + 1])
        if not layers:
            raise CannotRun(f"via {words[1]} of the DEF has no layers")
        self.vias[words[1]] = layers
        for layer in dict.fromkeys(layers):
            self.layer(layer, "via definition")

    def path(self, words, index, special, kind):
        """Count one wiring path, which starts at its layer name; return the index after it."""
        layer = words[index]
        index += 1
        if special:
            index += 1
            while index + 2 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
        points = shapes = 0
        via_seen = False
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word in ("(", "RECT", "VIRTUAL"):
                if word == "(":
                    shapes += points > 0
                    points += 1
                elif word == "RECT":
                    shapes += 1
                else:
                    points = 1
                start = index + (word != "(")
                index = words.index(")", start) + 1
                values = words[start + 1:index - 1]
                if len(values) not in ((4,) if word == "RECT" else (2, 3)) \
                        or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
                    raise CannotRun(f"unparsed point in {self.item}: {' '.join(words[start:index])}")
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif word == "TAPER" or word in ORIENTATIONS:
                index += 1
            elif word == "DO":
                index += 7
            else:
                arrayed = words[index + 1:index + 2] == ["DO"]
                self.via(word, int(words[index + 2]) * int(words[index + 4]) if arrayed else 1)
                if shapes:
                    self.layer(layer, kind, shapes)

                # Continue on the via's other routing layer, as the DEF grammar has it
                ends = [name for name in self.vias[word] if self.layer_types.get(name) == "ROUTING"
                        or name in self.removed and name.startswith("M")]
                if not special and layer in ends and len(ends) == 2:
                    layer = ends[1 - ends.index(layer)]
                points, shapes, via_seen = 1, 0, True
                index += 1
        if shapes or not via_seen:
            self.layer(layer, kind, max(shapes, 1))
        return index

    def points_after(self, words, index):
        count = 0
        while index < len(words) and words[index] != "+":
            count += words[index] == "("
            index += 1
        return max(count, 1)

    def statement(self, section, words):
        """Count one item of a section: every layer that it names and every via that it uses."""
        self.item = f"{section} {' '.join(words[1:3]) if words[1] in ('LAYER', 'VIA') else words[1]}"
        if section == "VIAS":
            self.define_via(words)
            return
        kind = SECTION_KINDS.get(section)
        if kind is None:
            return
        wiring = section in ("NETS", "SPECIALNETS")
        index = 2
        if section in ("BLOCKAGES", "SLOTS", "FILLS"):
            index = 1
            if words[1] == "LAYER":
                self.layer(words[2], kind, max(1, words.count("RECT") + words.count("POLYGON")))
                index = 3
        while index < len(words):
            word, previous = words[index], words[index - 1]
            if word == "(":
                index = words.index(")", index) + 1
            elif wiring and (word in PATH_STARTS or word == "NEW"):
                index = self.path(words, index + 1, section == "SPECIALNETS", kind)
            elif wiring and word == "SHIELD" and previous == "+":
                index = self.path(words, index + 2, section == "SPECIALNETS", kind)
            elif word == "LAYER":
                self.layer(words[index + 1], kind)
                index += 2
            elif word in ("RECT", "POLYGON") and words[index + 1] != "(":
                self.layer(words[index + 1], kind)
                index += 2
            elif word in ("WIDTH", "SPACING") and previous == "+" and wiring:
                self.layer(words[index + 1], kind)
                index += 2
            elif word == "VIA" and previous in ("+", "-"):
                self.via(words[index + 1], self.points_after(words, index + 2))
                index += 2
            elif word == "MINCUTS":
                self.layer(words[index + 1], kind)
                index += 3
            elif word == "ROUTEHALO":
                self.layer(words[index + 2], kind)
                self.layer(words[index + 3], kind)
                index += 4
            elif word in ("VIARULE", "PROPERTY", "SOURCE", "USE", "NONDEFAULTRULE", "VPIN", "SUBNET", "SHIELDNET",
                          "EEQMASTER", "REGION"):
                index += 2
            else:
                index += 1

    def read(self, path):
        section = None
        definitions = False
        design = ended = False
        for words in def_statements(path):
            if not words:
                continue
            if words[0] == "END":
                if definitions and words[1] == "PROPERTYDEFINITIONS":
                    definitions = False
                elif section is not None and words[1] == section:
                    section = None
                elif words[1] == "DESIGN" and section is None:
                    ended = True
                else:
                    raise CannotRun(f"END {words[1]} closes no open section")
            elif definitions:
                continue
            elif section is not None:
                if words[0] != "-" or len(words) < 2:
                    raise CannotRun(f"unparsed statement in DEF section {section}: {' '.join(words[:8])}")
                self.statement(section, words)
            elif words[0] in SECTIONS and len(words) == 2 and words[1].isdigit():
                section = words[0]
            elif words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif words[0] == "TRACKS":
                self.item = "TRACKS"
                for index, word in enumerate(words):
                    if word == "LAYER":
                        for layer in words[index + 1:]:
                            self.layer(layer, "track")
            elif words[0] == "COMPONENTMASKSHIFT":
                self.item = "COMPONENTMASKSHIFT"
                for layer in words[1:]:
                    self.layer(layer, "mask shift")
            elif words[0] not in HEADER_STATEMENTS:
                raise CannotRun(f"unparsed DEF statement: {' '.join(words[:8])}")
            design = design or words[0] == "DESIGN"
        if not design or not ended:
            raise CannotRun(f"{path} has no DESIGN statement or no END DESIGN")


def main():
    parser = argparse.ArgumentParser(description="Count shapes on the removed layers in a GDS and a DEF")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the layers and vias")
    parser.add_argument("--layers", nargs="+", default=REMOVED_LAYERS)
    arguments = parser.parse_args()

    # Check the inputs
    for path in [arguments.gds, arguments.def_file, arguments.lyt, *arguments.lef]:
        if not os.path.isfile(path):
            raise CannotRun(f"missing file {path}")

    # Find the GDS layers in the layer map
    numbers = removed_gds_layers(arguments.lyt, arguments.layers)
    print("check_layers: GDS layers from the layer map: "
          + ", ".join(f"{name} {number}" for name, number in numbers.items()), flush=True)

    # Count the GDS's shapes
    print(f"check_layers: reading {arguments.gds}", flush=True)
    gds_counts, gds_examples = count_gds(arguments.gds, numbers)

    # Count the DEF's references
    print(f"check_layers: reading {arguments.def_file}", flush=True)
    layer_types, lef_vias = read_lef(arguments.lef)
    if not layer_types:
        raise CannotRun(f"no layer in {' '.join(arguments.lef)}")
    count = DefCount(arguments.layers, layer_types, lef_vias)
    count.read(arguments.def_file)
    print("check_layers: DEF shapes and references per layer: "
          + ", ".join(f"{name} {value}" for name, value in count.seen.items()), flush=True)

    # Report per layer
    print(f"{'layer':<8}{'GDS':>8}{'DEF':>8}")
    failures = []
    for name in arguments.layers:
        in_def = sum(value for (layer, _), value in count.counts.items() if layer == name)
        print(f"{name:<8}{gds_counts[name]:>8}{in_def:>8}")
        if gds_counts[name]:
            failures.append(f"{name}: {plural(gds_counts[name], 'shape')} in the GDS, first on {gds_examples[name]}")
        for (layer, kind), value in sorted(count.counts.items()):
            if layer == name:
                failures.append(f"{name}: {plural(value, kind)} in the DEF, first in {count.examples[name, kind]}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {plural(len(failures), 'finding')} on {', '.join(arguments.layers)}")
        return 1
    print(f"PASS no shape on {', '.join(arguments.layers)} in {arguments.gds} or {arguments.def_file}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL check_layers cannot run: {error}")
        sys.exit(2)
    except (ValueError, IndexError) as error:
        print(f"FAIL check_layers cannot parse the DEF: {error!r}")
        sys.exit(2)
