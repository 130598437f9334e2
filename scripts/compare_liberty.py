#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def fail(message):
    print(f"compare_liberty: FAIL, {message}")
    sys.exit(1)


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path} does not read: {error.strerror}")
    found = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path} line {line}: unparsed text {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            found.append((token, line))
        line += token.count("\n")
        position = match.end()
    return found


def parse(path):
    stream = tokens(path)
    index = 0

    def peek():
        if index >= len(stream):
            fail(f"{path}: unexpected end of file")
        return stream[index][0]

    def take(expected=None):
        nonlocal index
        token = peek()
        if expected is not None and token != expected:
            fail(f"{path} line {stream[index][1]}: {expected!r} expected, {token!r} found")
        index += 1
        return token

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                group.attributes[name] = value(take())
                if peek() == ";":
                    take(";")
                continue
            take("(")
            arguments = []
            while peek() != ")":
                token = take()
                if token != ",":
                    arguments.append(value(token))
            take(")")
            if peek() == "{":
                take("{")
                child = Group(name, arguments)
                group_body(child)
                take("}")
                group.groups.append(child)
            else:
                group.attributes.setdefault(name, arguments)
                if peek() == ";":
                    take(";")

    take("library")
    take("(")
    names = [value(take())]
    take(")")
    take("{")
    library = Group("library", names)
    group_body(library)
    take("}")
    if index != len(stream):
        fail(f"{path} line {stream[index][1]}: text after the library")
    return library


def numbers(path, label, text):
    try:
        return [float(item) for item in re.split(r"[,\s]+", text.strip()) if item]
    except ValueError:
        fail(f"{path}: {label} holds a value that is not a number")


def arcs(path):
    library = parse(path)
    unit = library.attributes.get("time_unit")
    if unit not in TIME_UNITS:
        fail(f"{path}: time_unit {unit!r} is not one of {', '.join(TIME_UNITS)}")
    scale = TIME_UNITS[unit]
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, one expected")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(child for child in group.groups if child.kind == "pin")
    found = {}
    pin_names = set()
    for pin in pins:
        name = pin.names[0]
        pin_names.add(name)
        for timing in (group for group in pin.groups if group.kind == "timing"):
            key = (name, timing.attributes.get("related_pin", "-"), timing.attributes.get("timing_type", "combinational"),
                   timing.attributes.get("timing_sense", "-"), timing.attributes.get("when", ""))
            tables = {}
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                if "values" not in table.attributes:
                    fail(f"{path}: {' '.join(key[:3])} {table.kind} has no values")
                label = f"{' '.join(key[:3])} {table.kind}"
                values = [value for row in table.attributes["values"] for value in numbers(path, label, row)]
                if not values:
                    fail(f"{path}: {label} has no values")
                indexes = tuple(tuple(numbers(path, label, table.attributes[axis][0]))
                                for axis in ("index_1", "index_2", "index_3") if axis in table.attributes)
                tables[table.kind] = (indexes, [value * scale for value in values])
            if not tables:
                fail(f"{path}: {' '.join(key[:3])} has no table")
            if key in found:
                fail(f"{path}: {' '.join(key[:3])} appears twice")
            found[key] = tables
    if not found:
        fail(f"{path}: no timing arc")
    return pin_names, found


def natural(key):
    return [[int(part) if part.isdigit() else part for part in re.split(r"(\d+)", field)] for field in key]


def main():
    parser = argparse.ArgumentParser(description="difference of each timing table of a Liberty view against a reference")
    parser.add_argument("reference")
    parser.add_argument("view")
    options = parser.parse_args()

    reference_pins, reference = arcs(options.reference)
    view_pins, view = arcs(options.view)

    # both views must hold the same pins, arcs and tables
    faults = [f"pin {name} only in {path}" for names, other, path in
              ((reference_pins, view_pins, options.reference), (view_pins, reference_pins, options.view))
              for name in sorted(names - other)]
    faults += [f"arc {' '.join(key[:4])} only in {path}" for arcs_in, other, path in
               ((reference, view, options.reference), (view, reference, options.view))
               for key in sorted(arcs_in) if key not in other]
    for key in sorted(set(reference) & set(view)):
        for kind in sorted(set(reference[key]) ^ set(view[key])):
            faults.append(f"arc {' '.join(key[:4])} has {kind} in one view only")
        for kind in sorted(set(reference[key]) & set(view[key])):
            (reference_index, reference_values), (view_index, view_values) = reference[key][kind], view[key][kind]
            if reference_index != view_index or len(reference_values) != len(view_values):
                faults.append(f"arc {' '.join(key[:4])} {kind} has other indexes")
    if faults:
        for fault in faults:
            print(f"compare_liberty: {fault}")
        fail(f"the arcs of {options.view} do not match those of {options.reference}")

    # view minus reference, in ps, over the entries of each table
    print(f"{'pin':<16} {'related':<9} {'type':<20} {'sense':<14} {'table':<16} {'entries':>7} {'smallest':>9} {'largest':>9}")
    for key in sorted(reference, key=natural):
        pin, related, timing_type, sense, when = key
        for kind in TABLES:
            if kind not in reference[key]:
                continue
            differences = [new - old for old, new in zip(reference[key][kind][1], view[key][kind][1])]
            print(f"{pin:<16} {related:<9} {timing_type + (' ' + when if when else ''):<20} {sense:<14} {kind:<16} "
                  f"{len(differences):>7} {min(differences):>9.2f} {max(differences):>9.2f}")
    print(f"compare_liberty: {len(reference)} arcs on {len(reference_pins)} pins compared")


if __name__ == "__main__":
    main()
