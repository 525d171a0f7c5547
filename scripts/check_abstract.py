#!/usr/bin/env python3
"""Pins of a LEF abstract clear of its obstructions"""

import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"#]+')
HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
          "USEMINSPACING")
SIMPLE_MACRO = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY", "FIXEDMASK")
SIMPLE_PIN = ("DIRECTION", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
              "PROPERTY", "ANTENNAMODEL", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAPARTIALMETALAREA",
              "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
              "ANTENNAMAXCUTCAR")


class LefError(Exception):
    pass


def say(text):
    print(f"check abstract: {text}", flush=True)


class Tokens:
    def __init__(self, text):
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            for match in TOKEN.finditer(line):
                if not match.group(0).startswith("#"):
                    self.items.append((match.group(0), number))
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return None
        return self.items[self.position][0]

    def line(self):
        if self.position >= len(self.items):
            return "end of file"
        return f"line {self.items[self.position][1]}"

    def take(self):
        if self.position >= len(self.items):
            raise LefError("unexpected end of file")
        word = self.items[self.position][0]
        self.position += 1
        return word

    def expect(self, word):
        where = self.line()
        found = self.take()
        if found != word:
            raise LefError(f"{where}: expected '{word}', found '{found}'")

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"{where}: '{word}' is not a number") from None


# Read the shapes of a PORT or OBS section up to its END, as (layer, box)
def geometry(tokens, owner):
    shapes = []
    layer = None
    while True:
        where = tokens.line()
        word = tokens.take()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            if not words:
                raise LefError(f"{where}: LAYER without a name in {owner}")
            layer = words[0]
        elif word == "RECT":
            if words[:1] == ["MASK"]:
                words = words[2:]
            if len(words) != 4 or layer is None:
                raise LefError(f"{where}: RECT in {owner} not understood")
            x1, y1, x2, y2 = (number(value, where) for value in words)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word in ("WIDTH", "CLASS"):
            continue
        else:
            raise LefError(f"{where}: {word} in {owner} is not read by this check")


def read_pin(tokens, name):
    pin = {"name": name, "use": "SIGNAL", "shapes": []}
    while True:
        where = tokens.line()
        word = tokens.take()
        if word == "END":
            tokens.expect(name)
            return pin
        if word == "PORT":
            pin["shapes"].extend(geometry(tokens, f"pin {name}"))
        elif word == "USE":
            words = tokens.statement()
            if len(words) != 1:
                raise LefError(f"{where}: USE of pin {name} not understood")
            pin["use"] = words[0]
        elif word in SIMPLE_PIN:
            tokens.statement()
        else:
            raise LefError(f"{where}: {word} in pin {name} is not read by this check")


def read_macro(tokens, name):
    macro = {"name": name, "pins": [], "obstructions": []}
    while True:
        where = tokens.line()
        word = tokens.take()
        if word == "END":
            tokens.expect(name)
            return macro
        if word == "PIN":
            macro["pins"].append(read_pin(tokens, tokens.take()))
        elif word == "OBS":
            macro["obstructions"].extend(geometry(tokens, f"the obstructions of {name}"))
        elif word in SIMPLE_MACRO:
            tokens.statement()
        else:
            raise LefError(f"{where}: {word} in macro {name} is not read by this check")


def read_lef(path):
    with open(path) as handle:
        tokens = Tokens(handle.read())
    macros = []
    ended = False
    while tokens.peek() is not None:
        where = tokens.line()
        word = tokens.take()
        if word in HEADER:
            tokens.statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while tokens.take() != "END":
                tokens.statement()
            tokens.expect(word)
        elif word == "SITE":
            name = tokens.take()
            while tokens.take() != "END":
                tokens.statement()
            tokens.expect(name)
        elif word == "MACRO":
            macros.append(read_macro(tokens, tokens.take()))
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.take()
            ended = True
        else:
            raise LefError(f"{where}: {word} is not read by this check")
    if not ended:
        raise LefError("no END LIBRARY, so the file may be cut short")
    if not macros:
        raise LefError("no MACRO")
    return macros


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def box_text(box):
    return "(" + " ".join(f"{value:g}" for value in box) + ")"


# Count the faults of one macro, with a line for each
def check_macro(macro):
    faults = 0
    name = macro["name"]
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"])
    say(f"macro {name}: {len(macro['pins'])} pins with {shapes} shapes, {len(macro['obstructions'])} obstruction boxes")

    # Supply pins of both kinds, each with a shape
    for use in ("POWER", "GROUND"):
        supplies = [pin for pin in macro["pins"] if pin["use"] == use]
        drawn = sum(len(pin["shapes"]) for pin in supplies)
        if not supplies or drawn == 0:
            say(f"FAIL macro {name} has no {use.lower()} pin with a shape")
            faults += 1
        else:
            layers = sorted({layer for pin in supplies for layer, _ in pin["shapes"]})
            say(f"macro {name}: {use.lower()} pins {', '.join(pin['name'] for pin in supplies)}, "
                f"{drawn} shapes on {', '.join(layers)}")
    for pin in macro["pins"]:
        if not pin["shapes"]:
            say(f"FAIL pin {pin['name']} of {name} has no shape")
            faults += 1

    # Every pin shape against the obstructions on its layer
    by_layer = {}
    for layer, box in macro["obstructions"]:
        by_layer.setdefault(layer, []).append(box)
    for layer in sorted({layer for pin in macro["pins"] for layer, _ in pin["shapes"]}):
        pins = [(pin, box) for pin in macro["pins"] for shape_layer, box in pin["shapes"] if shape_layer == layer]
        blocked = 0
        for pin, box in pins:
            for obstruction in by_layer.get(layer, []):
                if overlap(box, obstruction):
                    say(f"FAIL pin {pin['name']} shape {box_text(box)} on {layer} overlaps obstruction "
                        f"{box_text(obstruction)}")
                    blocked += 1
        say(f"layer {layer}: {len(pins)} pin shapes, {len(by_layer.get(layer, []))} obstruction boxes, "
            f"{blocked} overlaps")
        faults += blocked
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="LEF abstract")
    arguments = parser.parse_args()

    say(f"reading {arguments.lef}")
    try:
        macros = read_lef(arguments.lef)
    except (OSError, LefError) as error:
        say(f"FAIL {arguments.lef} not read: {error}")
        return 1

    faults = sum(check_macro(macro) for macro in macros)
    if faults:
        say(f"FAIL {arguments.lef}: {faults} {'fault' if faults == 1 else 'faults'}")
        return 1
    say(f"PASS {len(macros)} macros, every pin clear of the obstructions on its layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
