#!/usr/bin/env python3
# LEF abstract of the block against its final DEF
import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
TOP_LAYER = "TopMetal2"
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientations as klayout's fixed transformations
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


class ParseError(Exception):
    pass


def microns_to_dbu(text, units):
    value = float(text) * units
    dbu = round(value)
    if abs(value - dbu) > 1e-6:
        raise ParseError(f"coordinate {text} is off the {1 / units} um grid")
    return dbu


def tokens_of(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r"\"[^\"]*\"|;|[^\s;]+", text)


class Lef:
    """The one macro of an abstract: size, pins with their shapes by layer, and obstructions."""

    def __init__(self, path, units):
        self.units = units
        self.name = None
        self.size = None
        self.origin = (0, 0)
        self.pins = {}
        self.obstructions = {}
        words = tokens_of(path)
        self.words = words
        self.at = 0
        while self.at < len(words):
            word = self.next()
            if word == "MACRO":
                if self.name is not None:
                    raise ParseError(f"second macro {self.peek()} in {path}")
                self.name = self.next()
                self.read_macro()
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                self.skip_block(word)
            elif word == "END" and self.peek() == "LIBRARY":
                break
            else:
                self.skip_statement()
        if self.name is None or self.size is None:
            raise ParseError(f"no macro with a SIZE in {path}")

    def next(self):
        if self.at >= len(self.words):
            raise ParseError("unexpected end of the LEF")
        word = self.words[self.at]
        self.at += 1
        return word

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else ""

    def skip_statement(self):
        while self.next() != ";":
            pass

    def skip_block(self, name):
        while not (self.next() == "END" and self.peek() == name):
            pass
        self.next()

    def read_macro(self):
        while True:
            word = self.next()
            if word == "END":
                if self.next() != self.name:
                    raise ParseError(f"macro {self.name} ends with another name")
                return
            if word == "SIZE":
                width, by, height, end = (self.next() for _ in range(4))
                if by != "BY" or end != ";":
                    raise ParseError("SIZE is not 'SIZE w BY h ;'")
                self.size = (microns_to_dbu(width, self.units), microns_to_dbu(height, self.units))
            elif word == "ORIGIN":
                x, y, end = (self.next() for _ in range(3))
                self.origin = (microns_to_dbu(x, self.units), microns_to_dbu(y, self.units))
            elif word == "PIN":
                self.read_pin(self.next())
            elif word == "OBS":
                self.read_geometry(self.obstructions, "OBS")
            else:
                self.skip_statement()

    def read_pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": {}}
        self.pins[name] = pin
        while True:
            word = self.next()
            if word == "END":
                if self.next() != name:
                    raise ParseError(f"pin {name} ends with another name")
                return
            if word == "DIRECTION":
                pin["direction"] = self.next()
                self.skip_statement()
            elif word == "USE":
                pin["use"] = self.next()
                self.skip_statement()
            elif word == "PORT":
                self.read_geometry(pin["shapes"], "PORT")
            else:
                self.skip_statement()

    # LAYER, RECT and POLYGON only; anything else in a port or OBS stops the check.
    def read_geometry(self, shapes, block):
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return
            if word == "LAYER":
                layer = self.next()
                self.skip_statement()
            elif word == "CLASS":
                self.skip_statement()
            elif word in ("RECT", "POLYGON"):
                values = []
                while self.peek() != ";":
                    values.append(self.next())
                self.next()
                if values and values[0] == "MASK":
                    values = values[2:]
                if layer is None:
                    raise ParseError(f"{word} before any LAYER in {block}")
                points = [microns_to_dbu(value, self.units) for value in values]
                if word == "RECT":
                    if len(points) != 4:
                        raise ParseError(f"RECT with {len(points)} values in {block}")
                    shape = db.Polygon(db.Box(*points))
                else:
                    if len(points) < 6 or len(points) % 2:
                        raise ParseError(f"POLYGON with {len(points)} values in {block}")
                    shape = db.Polygon([db.Point(points[i], points[i + 1]) for i in range(0, len(points), 2)])
                ox, oy = self.origin
                shapes.setdefault(layer, db.Region()).insert(shape.moved(ox, oy))
            else:
                raise ParseError(f"unexpected {word} in {block} of {self.name}")


def read_def_header_and_pins(path):
    """Units, die box and PINS section of a DEF, with each pin's shapes in DEF coordinates."""
    units = None
    die = None
    pins = {}
    section = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if not in_pins:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ParseError("DIEAREA is not one rectangle")
                    die = db.Box(*numbers)
                elif words[:1] == ["PINS"]:
                    in_pins = True
                elif words[:1] in (["NETS"], ["SPECIALNETS"]):
                    break
                continue
            if line.startswith("END PINS"):
                break
            section.append(line)
    if units is None or die is None or not in_pins:
        raise ParseError(f"{path} lacks UNITS, DIEAREA or PINS")
    for statement in " ".join(section).split(";"):
        words = re.findall(r"[()]|[^\s()]+", statement)
        if not words:
            continue
        if words[0] != "-":
            raise ParseError(f"PINS entry does not start with '-': {statement.strip()[:80]}")
        name = words[1].replace("\\", "")
        pin = {"direction": None, "use": "SIGNAL", "special": False, "shapes": {}}
        ports = [[]]
        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise ParseError(f"pin {name}: unexpected {word}")
            keyword = words[index + 1]
            index += 2
            arguments = []
            while index < len(words) and words[index] != "+":
                arguments.append(words[index])
                index += 1
            if keyword == "NET":
                pass
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "DIRECTION":
                pin["direction"] = arguments[0]
            elif keyword == "USE":
                pin["use"] = arguments[0]
            elif keyword == "PORT":
                ports.append([])
            elif keyword in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
                ports[-1].append((keyword, arguments))
            else:
                raise ParseError(f"pin {name}: unexpected + {keyword}")
        for port in ports:
            if not port:
                continue
            place = [arguments for keyword, arguments in port if keyword in ("PLACED", "FIXED", "COVER")]
            if len(place) != 1:
                raise ParseError(f"pin {name} has a port without one placement")
            numbers = [value for value in place[0] if value not in "()"]
            x, y, orientation = int(numbers[0]), int(numbers[1]), numbers[2]
            transform = db.Trans(ORIENTATIONS[orientation], db.Vector(x, y))
            for keyword, arguments in port:
                if keyword not in ("LAYER", "POLYGON"):
                    continue
                layer = arguments[0]
                rest = arguments[1:]
                while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rest = rest[2:]
                numbers = [int(value) for value in rest if value not in "()"]
                if keyword == "LAYER":
                    if len(numbers) != 4:
                        raise ParseError(f"pin {name}: LAYER {layer} without one rectangle")
                    shape = db.Polygon(db.Box(*numbers))
                else:
                    shape = db.Polygon([db.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)])
                pin["shapes"].setdefault(layer, db.Region()).insert(shape.transformed(transform))
        pins[name] = pin
    return units, die, pins


def drawn_layers(def_path, lef_files, units):
    """Everything the DEF draws, cells' LEF geometry included, merged by layer name, and the
    TopMetal1 straps of each special net."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.dbu = 1.0 / units
    config.net_property_name = 1
    for name in ("produce_cell_outlines", "produce_placement_blockages", "produce_regions", "produce_labels",
                 "produce_lef_labels", "produce_blockages"):
        setattr(config, name, False)
    for name in ("produce_routing", "produce_special_routing", "produce_via_geometry", "produce_pins",
                 "produce_lef_pins", "produce_obstructions", "produce_fills"):
        setattr(config, name, True)
    options.lefdef_config = config
    layout = db.Layout()

    # The reader warns on stdout and goes on, with an empty stand-in for a cell that no LEF holds. Its
    # messages are caught, and any but the unmapped purposes that are left out on purpose stop the check.
    sys.stdout.flush()
    saved = os.dup(1)
    with tempfile.TemporaryFile(mode="w+") as messages:
        os.dup2(messages.fileno(), 1)
        try:
            layout.read(def_path, options)
        finally:
            sys.stdout.flush()
            os.dup2(saved, 1)
            os.close(saved)
        messages.seek(0)
        warnings = [line.strip() for line in messages if line.strip()]
    unexpected = [line for line in warnings if not re.match(r"Warning: No mapping for .* layer is ignored", line)]
    if unexpected:
        raise ParseError(f"reading the DEF: {unexpected[0]} ({len(unexpected)} such messages)")
    top = layout.top_cell()
    layers = {}
    straps = {}
    indexes = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        indexes.setdefault(name.split(".")[0], []).append(index)
        layers.setdefault(name.split(".")[0], db.Region()).insert(db.Region(top.begin_shapes_rec(index)))
        if name == "TopMetal1":
            for shape in top.shapes(index).each():
                straps.setdefault(shape.property(1), db.Region()).insert(shape.polygon)
    for region in straps.values():
        region.merge()

    # Each placed cell also counts with its whole outline on every layer that it draws on.
    macros = set()
    for path in lef_files:
        with open(path) as stream:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.M))
    outlines = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name not in macros:
            continue
        for layer, layer_indexes in indexes.items():
            if any(not cell.bbox(index).empty() for index in layer_indexes):
                outlines.setdefault(layer, db.Region()).insert(instance.bbox())
    return layers, straps, outlines


def box_text(box, units):
    return f"({box.left / units:.3f} {box.bottom / units:.3f}) ({box.right / units:.3f} {box.top / units:.3f})"


def main():
    parser = argparse.ArgumentParser(description="compare a LEF abstract with the block's final DEF")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--lef-files", nargs="+", required=True,
                        help="technology LEF first, then the LEF of every cell that the DEF places")
    parser.add_argument("--show", type=int, default=5, help="faulty shapes to print for each fault")
    args = parser.parse_args()

    faults = []
    try:
        units, die, def_pins = read_def_header_and_pins(args.def_file)
        lef = Lef(args.lef, units)
    except (OSError, ParseError, ValueError, IndexError, KeyError) as error:
        print(f"LEF CHECK FAIL cannot read the inputs: {error}")
        return 1

    # outline
    if lef.size != (die.width(), die.height()):
        faults.append(f"macro size {lef.size} differs from the die {die.width()} x {die.height()}")
    offset = db.Vector(die.left, die.bottom)

    def lef_region(shapes, layer):
        return shapes.get(layer, db.Region()).moved(offset)

    # signal pins: names, directions, layers and shapes
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in SUPPLY_USES}
    lef_signals = {name for name, pin in lef.pins.items() if pin["use"] not in SUPPLY_USES}
    for name in sorted(def_signals - lef_signals):
        faults.append(f"signal pin {name} of the DEF is missing from the LEF")
    for name in sorted(lef_signals - def_signals):
        faults.append(f"signal pin {name} of the LEF is not in the DEF")
    compared = 0
    for name in sorted(def_signals & lef_signals):
        def_pin = def_pins[name]
        lef_pin = lef.pins[name]
        if def_pin["direction"] != lef_pin["direction"]:
            faults.append(f"pin {name} is {lef_pin['direction']} in the LEF and {def_pin['direction']} in the DEF")
        layers = set(def_pin["shapes"]) | set(lef_pin["shapes"])
        for layer in sorted(layers):
            difference = def_pin["shapes"].get(layer, db.Region()) ^ lef_region(lef_pin["shapes"], layer)
            if not difference.is_empty():
                faults.append(f"pin {name} differs on {layer} at {box_text(difference.bbox(), units)}")
        compared += 1

    # supply pins on TopMetal1, where the straps are
    try:
        drawn, straps, outlines = drawn_layers(args.def_file, args.lef_files, units)
    except (OSError, RuntimeError, ParseError) as error:
        print(f"LEF CHECK FAIL {error}")
        return 1
    for net in ("VDD", "VSS"):
        lef_pin = lef.pins.get(net)
        if lef_pin is None or lef_pin["use"] not in SUPPLY_USES:
            faults.append(f"no supply pin {net} in the LEF")
            continue
        other_layers = sorted(set(lef_pin["shapes"]) - {"TopMetal1"})
        if other_layers:
            faults.append(f"supply pin {net} has shapes on {', '.join(other_layers)}")
        pin_region = lef_region(lef_pin["shapes"], "TopMetal1")
        strap_region = straps.get(net, db.Region())
        if strap_region.is_empty():
            faults.append(f"the DEF has no TopMetal1 strap of {net}")
        difference = pin_region ^ strap_region
        if not difference.is_empty():
            faults.append(f"supply pin {net} differs from its TopMetal1 straps at {box_text(difference.bbox(), units)}"
                          f" ({pin_region.count()} pin shapes, {strap_region.count()} strap shapes)")
        def_pin = def_pins.get(net)
        if def_pin is not None:
            difference = def_pin["shapes"].get("TopMetal1", db.Region()) ^ pin_region
            if not difference.is_empty():
                faults.append(f"supply pin {net} differs from the DEF pin at {box_text(difference.bbox(), units)}")

    # TopMetal2 belongs to the top
    for name, pin in lef.pins.items():
        if TOP_LAYER in pin["shapes"]:
            faults.append(f"pin {name} has a shape on {TOP_LAYER}")
    if TOP_LAYER in lef.obstructions:
        faults.append(f"the LEF obstructs {TOP_LAYER}")
    if not drawn.get(TOP_LAYER, db.Region()).is_empty():
        faults.append(f"the DEF draws on {TOP_LAYER} at {box_text(drawn[TOP_LAYER].bbox(), units)}")

    # obstructions: every drawn shape lies in an obstruction or a pin of its layer
    summary = []
    for layer in ROUTING_LAYERS:
        cover = lef_region(lef.obstructions, layer)
        for pin in lef.pins.values():
            cover.insert(lef_region(pin["shapes"], layer))
        shapes = drawn.get(layer, db.Region())
        uncovered = shapes - cover
        summary.append(f"{layer} {shapes.count()} shapes and {outlines.get(layer, db.Region()).count()} cells")
        if not uncovered.is_empty():
            uncovered.merge()
            examples = ", ".join(box_text(polygon.bbox(), units) for polygon in list(uncovered.each())[:args.show])
            faults.append(f"{layer}: {uncovered.count()} drawn areas ({uncovered.area() / units ** 2:.3f} um2) lie "
                          f"outside every obstruction and pin, e.g. {examples}")
        if shapes.is_empty():
            faults.append(f"the DEF draws nothing on {layer}, so the check would prove nothing there")
        uncovered = outlines.get(layer, db.Region()) - cover
        if not uncovered.is_empty():
            uncovered.merge()
            examples = ", ".join(box_text(polygon.bbox(), units) for polygon in list(uncovered.each())[:args.show])
            faults.append(f"{layer}: {uncovered.count()} areas of cell outlines lie outside every obstruction and "
                          f"pin, e.g. {examples}")

    for fault in faults:
        print(f"fault: {fault}")
    print(f"drawn: {', '.join(summary)}")
    counts = f"{compared} signal pins, {len(lef.pins) - len(lef_signals)} supply pins, {len(ROUTING_LAYERS)} layers"
    if faults:
        print(f"LEF CHECK FAIL {counts}, {len(faults)} faults")
        return 1
    print(f"LEF CHECK PASS {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
