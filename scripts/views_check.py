#!/usr/bin/env python3
"""Hand-off views: manifest and checks against the layout"""

import argparse
import hashlib
import os
import re
import statistics
import sys

CORNERS = ("ss", "tt", "ff")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Manifest

def write_manifest(folder):
    names = sorted(name for name in os.listdir(folder)
                   if name != "MANIFEST" and os.path.isfile(os.path.join(folder, name)))
    if not names:
        raise SystemExit(f"views_check: {folder} holds no views")
    lines = []
    for name in names:
        path = os.path.join(folder, name)
        lines.append(f"{name} {os.path.getsize(path)} {sha256(path)}")
        print(f"views_check: manifest {lines[-1]}", flush=True)
    with open(os.path.join(folder, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_manifest(folder):
    entries = {}
    with open(os.path.join(folder, "MANIFEST")) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
                raise ValueError(f"MANIFEST line {number} is not 'file size sha256': {line.strip()}")
            entries[fields[0]] = (int(fields[1]), fields[2])
    return entries


# Netlist ports

def netlist_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise ValueError(f"{path} has no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)
    for match in declaration.finditer(body):
        direction, msb, lsb, names = match.groups()
        for name in (name.strip() for name in names.split(",")):
            if msb is None:
                ports[name] = direction
                continue
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError(f"{path}: module {module} declares no ports")
    return ports


# LEF abstract and DEF outline

def lef_macro(path, macro):
    size = None
    pins = {}
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                inside = fields[1] == macro
            elif not inside:
                continue
            elif fields[0] == "SIZE":
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and current is None:
                current = fields[1]
                pins[current] = {"direction": None, "use": "SIGNAL"}
            elif current is not None and fields[0] == "END" and fields[1:2] == [current]:
                current = None
            elif current is not None and fields[0] in ("DIRECTION", "USE"):
                pins[current][fields[0].lower()] = fields[1]
            elif fields[0] == "END" and fields[1:2] == [macro]:
                inside = False
    if size is None:
        raise ValueError(f"{path} has no MACRO {macro} with a SIZE")
    return size, pins


def def_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
        else:
            raise ValueError(f"{path} has no DIEAREA")
    if units is None:
        raise ValueError(f"{path} has no UNITS DISTANCE ahead of DIEAREA")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 2 or len(ys) != 2:
        raise ValueError(f"{path}: DIEAREA is not a rectangle: {points}")
    return (xs[1] - xs[0]) / units, (ys[1] - ys[0]) / units


# Liberty

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f"{path}: expected '{expected}' and read '{token}' at token {position}")
        return token

    def group_body(group):
        while True:
            name = take()
            if name == "}":
                return group
            following = take()
            if following == ":":
                value = []
                while tokens[position] != ";":
                    value.append(take())
                take(";")
                group.attributes[name] = " ".join(value).strip('"')
            elif following == "(":
                args = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        args.append(token.strip('"'))
                take(")")
                if tokens[position] == "{":
                    take("{")
                    group.groups.append(group_body(Group(name, args)))
                else:
                    if tokens[position] == ";":
                        take(";")
                    group.attributes.setdefault(name, args)
            else:
                raise ValueError(f"{path}: cannot read '{name} {following}' at token {position}")

    take("library")
    take("(")
    name = take().strip('"')
    take(")")
    take("{")
    library = group_body(Group("library", [name]))
    if position != len(tokens):
        raise ValueError(f"{path}: text after the library group")
    return library


def liberty_cell(path, cell_name):
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{path} has {len(cells)} cells named {cell_name}")
    pins = {}
    for pin in cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]:
        pins[pin.args[0]] = pin
    return library.args[0], pins


def clock_to_output(pin):
    """Late clock-to-output of a pin at the table's smallest slew and load, in the library's time unit"""
    values = []
    for timing in pin.children("timing"):
        if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        # write_timing_model puts the early arcs in the groups with an sdf_cond
        if "sdf_cond" in timing.attributes:
            continue
        for table in timing.groups:
            if table.kind in ("cell_rise", "cell_fall"):
                first_row = table.attributes["values"][0]
                values.append(float(first_row.split(",")[0]))
    return max(values) if values else None


# Checks

class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def result(self, passed, item, detail):
        self.failures += 0 if passed else 1
        print(f"views_check: {self.level}: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


def differences(expected, found, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    parts = []
    if missing:
        parts.append(f"{len(missing)} ports missing from the {what} ({', '.join(missing[:5])})")
    if extra:
        parts.append(f"{len(extra)} {what} pins not in the netlist ({', '.join(extra[:5])})")
    if turned:
        parts.append(f"{len(turned)} with another direction ({', '.join(turned[:5])})")
    return "; ".join(parts)


def check(args):
    report = Report(args.level)
    folder = args.views
    level = args.level

    # Manifest against the folder
    entries = read_manifest(folder)
    on_disk = sorted(name for name in os.listdir(folder) if name != "MANIFEST")
    hashes = {}
    bad = [name for name in on_disk if name not in entries]
    for name, (size, digest) in entries.items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            bad.append(f"{name} missing")
            continue
        hashes[name] = sha256(path)
        if os.path.getsize(path) != size or hashes[name] != digest:
            bad.append(f"{name} differs")
    report.result(not bad, "manifest", f"{len(entries)} files" if not bad else ", ".join(bad))

    # Copies of the final layout, and of the partition's views below their
    # first line, which the copy's own header replaces
    for pair in args.copy:
        name, source = pair.split("=", 1)
        if name in hashes and hashes[name] == sha256(source):
            report.result(True, f"copy {name}", f"same checksum as {source}")
            continue
        same = False
        if name in hashes:
            with open(os.path.join(folder, name)) as copy, open(source) as original:
                copied = copy.read().partition("\n")
                written = original.read().partition("\n")
            same = copied[0].startswith(("# written by: ", "/* written by: ")) and copied[2] == written[2]
        report.result(same, f"copy {name}", f"{'same below its header' if same else 'not the same'} as {source}")

    # Outline
    ports = netlist_ports(os.path.join(folder, f"{level}.v"), level)
    (width, height), lef_pins = lef_macro(os.path.join(folder, f"{level}.lef"), level)
    die = def_die(args.def_file)
    fits = abs(width - die[0]) < 5e-4 and abs(height - die[1]) < 5e-4
    report.result(fits, "lef size", f"SIZE {width:g} BY {height:g} against DIEAREA {die[0]:g} by {die[1]:g} um")

    # Pins of the abstract
    lef_directions = {name: pin["direction"].lower() for name, pin in lef_pins.items()
                      if pin["use"] not in ("POWER", "GROUND")}
    mismatch = differences(ports, lef_directions, "LEF")
    report.result(not mismatch, "lef pins", mismatch or f"{len(ports)} pins equal the netlist's ports")

    # Liberty of each corner
    delays = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{level}_{corner}.lib")
        library, pins = liberty_cell(path, level)
        named = library == f"{level}_{corner}"
        report.result(named, f"lib {corner} name", f"library ({library})")
        directions = {name: pin.attributes.get("direction") for name, pin in pins.items()}
        mismatch = differences(ports, directions, "Liberty")
        report.result(not mismatch, f"lib {corner} pins", mismatch or f"{len(ports)} pins equal the netlist's ports")
        delays[corner] = {name: clock_to_output(pin) for name, pin in pins.items()
                          if directions[name] == "output"}
        delays[corner] = {name: value for name, value in delays[corner].items() if value is not None}

    # Clock-to-output falls from SS to FF at every output
    outputs = sorted(set(delays["ss"]) | set(delays["tt"]) | set(delays["ff"]))
    common = [name for name in outputs if all(name in delays[corner] for corner in CORNERS)]
    wrong = [name for name in common if not delays["ff"][name] < delays["tt"][name] < delays["ss"][name]]
    partial = sorted(set(outputs) - set(common))
    medians = ", ".join(f"{corner} {statistics.median(delays[corner][name] for name in common):.1f}"
                        for corner in CORNERS) if common else "none"
    detail = f"{len(common)} outputs, median {medians}"
    if wrong:
        name = wrong[0]
        detail += (f"; {len(wrong)} not ordered ff < tt < ss, first {name}: "
                   + ", ".join(f"{corner} {delays[corner][name]:g}" for corner in CORNERS))
    if partial:
        detail += f"; {len(partial)} with an arc at some corners only ({', '.join(partial[:5])})"
    report.result(bool(common) and not wrong and not partial, "clock-to-output", detail)

    print(f"views_check: {level}: {report.failures} failed", flush=True)
    return 1 if report.failures else 0


# First line of a written view

def write_header(line, paths):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        first, _, rest = text.partition("\n")
        found = re.fullmatch(r"(#|/\*) generated-by: .*?( \*/)?", first)
        if not found:
            raise SystemExit(f"views_check: {path} does not begin with a generated-by line: {first[:80]}")
        with open(path, "w") as handle:
            handle.write(f"{found.group(1)} written by: {line}{found.group(2) or ''}\n{rest}")
        print(f"views_check: header of {path}: {line}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    manifest = commands.add_parser("manifest", help="write FOLDER/MANIFEST: file, size, sha256")
    manifest.add_argument("folder")
    header = commands.add_parser("header", help="put the project's line at the head of written views")
    header.add_argument("--line", required=True)
    header.add_argument("paths", nargs="+")
    checking = commands.add_parser("check", help="check a level's views against its layout")
    checking.add_argument("--level", required=True)
    checking.add_argument("--views", required=True, help="folder of the views")
    checking.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    checking.add_argument("--copy", action="append", default=[], metavar="VIEW=SOURCE",
                          help="a view that must equal its source file")
    args = parser.parse_args()
    if args.command == "manifest":
        write_manifest(args.folder)
        return 0
    if args.command == "header":
        write_header(args.line, args.paths)
        return 0
    try:
        return check(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"views_check: {args.level}: FAIL could not check: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
