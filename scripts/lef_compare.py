#!/usr/bin/env python3
# ==============================================================================
# lef_compare.py    Size and pins of two abstract LEF files
# ==============================================================================
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Statements outside the pins that the compare skips
SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "CLASS", "FOREIGN", "ORIGIN",
           "SYMMETRY", "SITE", "PROPERTY"}


class LefError(Exception):
    pass


class Abstract:
    def __init__(self, path):
        self.path = path
        self.macro = None
        self.size = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------
class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        self.line = 0
        with open(path) as file:
            for number, line in enumerate(file, 1):
                for word in line.split("#")[0].split():
                    if word.endswith(";") and word != ";":
                        self.items += [(word[:-1], number), (";", number)]
                    else:
                        self.items.append((word, number))
        self.position = 0

    def next(self, context):
        if self.position >= len(self.items):
            raise LefError(f"{self.path}: file ends inside {context}")
        word, self.line = self.items[self.position]
        self.position += 1
        return word

    def statement(self, context):
        """Words up to the closing semicolon."""
        words = []
        while (word := self.next(context)) != ";":
            words.append(word)
        return words

    def at_end(self):
        return self.position >= len(self.items)

    def error(self, text):
        return LefError(f"{self.path}, line {self.line}: {text}")


def number(tokens, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise tokens.error(f"{word} is not a number") from None


def read_port(tokens, pin):
    shapes = []
    layer = None
    while True:
        word = tokens.next(f"a PORT of {pin.name}")
        if word == "END":
            if not shapes:
                raise tokens.error(f"PORT of {pin.name} has no RECT")
            pin.ports.append(tuple(sorted(shapes)))
            return
        words = [word] + tokens.statement(f"a PORT of {pin.name}")
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer is not None:
            x1, y1, x2, y2 = (number(tokens, value) for value in words[1:])
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise tokens.error(f"unparsed statement in PIN {pin.name}: {' '.join(words)} ;")


def read_pin(tokens, name):
    pin = Pin(name)
    while True:
        word = tokens.next(f"PIN {name}")
        if word == "END":
            if tokens.next(f"PIN {name}") != name:
                raise tokens.error(f"PIN {name} ends with another name")
            return pin
        if word == "PORT":
            read_port(tokens, pin)
            continue
        words = [word] + tokens.statement(f"PIN {name}")
        if words[0] == "DIRECTION" and len(words) == 2:
            pin.direction = words[1]
        elif words[0] == "USE" and len(words) == 2:
            pin.use = words[1]
        else:
            raise tokens.error(f"unparsed statement in PIN {name}: {' '.join(words)} ;")


def read_macro(tokens, abstract, name):
    abstract.macro = name
    while True:
        word = tokens.next(f"MACRO {name}")
        if word == "END":
            if tokens.next(f"MACRO {name}") != name:
                raise tokens.error(f"MACRO {name} ends with another name")
            return
        if word == "PIN":
            pin_name = tokens.next(f"MACRO {name}")
            if pin_name in abstract.pins:
                raise tokens.error(f"PIN {pin_name} is defined twice")
            abstract.pins[pin_name] = read_pin(tokens, pin_name)
        elif word == "OBS":
            # Skipped: the obstructions of two grades differ with their routing.
            while tokens.next("OBS") != "END":
                tokens.statement("OBS")
        else:
            words = [word] + tokens.statement(f"MACRO {name}")
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                abstract.size = (number(tokens, words[1]), number(tokens, words[3]))
            elif words[0] not in SKIPPED:
                raise tokens.error(f"unparsed statement in MACRO {name}: {' '.join(words)} ;")


def read_lef(path):
    tokens = Tokens(path)
    abstract = Abstract(path)
    while not tokens.at_end():
        word = tokens.next("the library")
        if word == "MACRO":
            if abstract.macro is not None:
                raise tokens.error("a second MACRO; only one abstract is compared")
            read_macro(tokens, abstract, tokens.next("MACRO"))
        elif word == "UNITS":
            while tokens.next("UNITS") != "END":
                tokens.statement("UNITS")
            tokens.next("UNITS")
        elif word == "END":
            if tokens.next("the library") != "LIBRARY":
                raise tokens.error("END of something other than the library")
        elif word in SKIPPED:
            tokens.statement("the library")
        else:
            raise tokens.error(f"unparsed statement {word}")
    if abstract.macro is None:
        raise LefError(f"{path}: no MACRO")
    if abstract.size is None:
        raise LefError(f"{path}: MACRO {abstract.macro} has no SIZE")
    return abstract


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def shape_text(shape):
    layer, *corners = shape
    return f"{layer} RECT {' '.join(str(value) for value in corners)}"


def compare_pin(name, first, second, differences):
    one_pin, other_pin = first.pins[name], second.pins[name]
    for field in ("direction", "use"):
        one, other = getattr(one_pin, field), getattr(other_pin, field)
        if one != other:
            differences.append(f"pin {name}: {field.upper()} {one} in {first.path}, {other} in {second.path}")
    one = Counter(shape for port in one_pin.ports for shape in port)
    other = Counter(shape for port in other_pin.ports for shape in port)
    for shape in sorted((one - other).elements()):
        differences.append(f"pin {name}: {shape_text(shape)} only in {first.path}")
    for shape in sorted((other - one).elements()):
        differences.append(f"pin {name}: {shape_text(shape)} only in {second.path}")
    if one == other and sorted(one_pin.ports) != sorted(other_pin.ports):
        differences.append(f"pin {name}: the same shapes in {len(one_pin.ports)} and {len(other_pin.ports)} ports")


def compare(first, second):
    differences = []
    if first.macro != second.macro:
        differences.append(f"MACRO {first.macro} in {first.path}, {second.macro} in {second.path}")
    if first.size != second.size:
        differences.append(f"SIZE {first.size[0]} BY {first.size[1]} in {first.path},"
                           f" {second.size[0]} BY {second.size[1]} in {second.path}")
    for name in sorted(first.pins.keys() - second.pins.keys()):
        differences.append(f"pin {name} only in {first.path}")
    for name in sorted(second.pins.keys() - first.pins.keys()):
        differences.append(f"pin {name} only in {second.path}")
    for name in sorted(first.pins.keys() & second.pins.keys()):
        compare_pin(name, first, second, differences)
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare the size, pins and pin shapes of two abstract LEF files;"
                                                 " obstructions are not compared.")
    parser.add_argument("reference", help="abstract LEF that the other must match")
    parser.add_argument("other")
    args = parser.parse_args()
    try:
        first, second = read_lef(args.reference), read_lef(args.other)
    except (OSError, LefError) as error:
        print(f"FAIL {error}")
        print("lef_compare: FAIL")
        return 1

    supply = sum(1 for pin in first.pins.values() if pin.use in ("POWER", "GROUND"))
    shapes = sum(len(port) for pin in first.pins.values() for port in pin.ports)
    print(f"{args.reference}: MACRO {first.macro}, SIZE {first.size[0]} BY {first.size[1]},"
          f" {len(first.pins)} pins ({supply} supply), {shapes} pin shapes")
    print(f"{args.other}: MACRO {second.macro}, SIZE {second.size[0]} BY {second.size[1]},"
          f" {len(second.pins)} pins")
    differences = compare(first, second)
    for difference in differences:
        print(f"FAIL {difference}")
    count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
    print(f"lef_compare: FAIL ({count})" if differences else "lef_compare: PASS")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
