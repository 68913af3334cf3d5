#!/usr/bin/env python3
"""Check that the hand-off views of pme_top are all there and agree with each other."""

import os
import re
import subprocess
import sys

DESIGN = "pme_top"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# nominal voltage and temperature of the kit's libraries at each corner
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
MODES = {"func": {"core_clk", "ft_clk", "st_clk"}, "shift": {"scan_clk"}}

PG_TYPES = {"primary_power": "POWER", "primary_ground": "GROUND"}

DIRECTIONS = {
    "input": "input", "output": "output", "inout": "inout",
    "INPUT": "input", "OUTPUT": "output", "INOUT": "inout",
    "I": "input", "O": "output", "B": "inout",
}

READ_TIMEOUT_S = 1800


class Unreadable(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, problems, detail):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {'; '.join(problems[:5])}"
                  + (f" (and {len(problems) - 5} more)" if len(problems) > 5 else ""))
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")


# differences between two {port: direction} maps
def compare_ports(expected, found, label):
    problems = []
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing:
        problems.append(f"{label} lacks {len(missing)} port(s): {' '.join(missing[:8])}")
    if extra:
        problems.append(f"{label} has {len(extra)} port(s) that the netlist lacks: {' '.join(extra[:8])}")
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    if turned:
        problems.append(f"{label} gives {len(turned)} port(s) another direction: "
                        + " ".join(f"{name} ({found[name]}, netlist {expected[name]})" for name in turned[:5]))
    return problems


# netlist

def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if modules != [DESIGN]:
        raise Unreadable(f"modules {modules}, expected {DESIGN} alone")
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    listed = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    declared = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        direction, msb, lsb, names = match.groups()
        for name in (item.strip() for item in names.split(",")):
            declared.add(name)
            if msb is None:
                ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
    if set(listed) != declared:
        raise Unreadable(f"port list and declarations differ: {sorted(set(listed) ^ declared)[:5]}")
    return ports


# LEF

def read_lef(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    macro = None
    pins = {}
    stack = []
    position = 0
    while position < len(tokens):
        word = tokens[position]
        inside = [kind for kind, _ in stack]
        if word == "END":
            position += 1
            if not stack:
                if tokens[position:] != ["LIBRARY"]:
                    raise Unreadable(f"END {' '.join(tokens[position:position + 1])} outside any block")
                break
            kind, name = stack.pop()
            if name is not None:
                if position >= len(tokens) or tokens[position] != name:
                    raise Unreadable(f"{kind} {name} is closed by END {' '.join(tokens[position:position + 1])}")
                position += 1
            continue
        if (word in ("MACRO", "SITE", "LAYER") and not stack) or (word == "PIN" and inside == ["MACRO"]):
            name = tokens[position + 1]
            position += 2
            stack.append((word, name))
            if word == "MACRO":
                if macro is not None:
                    raise Unreadable(f"a second macro {name}")
                macro = {"name": name, "size": None}
            elif word == "PIN":
                pins[name] = {"direction": None, "use": "SIGNAL", "rects": 0}
            continue
        if word in ("UNITS", "PROPERTYDEFINITIONS") and not stack:
            stack.append((word, word))
            position += 1
            continue
        if (word == "PORT" and inside == ["MACRO", "PIN"]) or (word == "OBS" and inside == ["MACRO"]):
            stack.append((word, None))
            position += 1
            continue
        try:
            end = tokens.index(";", position)
        except ValueError:
            raise Unreadable(f"statement {word} has no ';'")
        words = tokens[position:end]
        position = end + 1
        if words[0] == "SIZE" and inside == ["MACRO"]:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "DIRECTION" and inside == ["MACRO", "PIN"]:
            pins[stack[-1][1]]["direction"] = DIRECTIONS.get(words[1], words[1])
        elif words[0] == "USE" and inside == ["MACRO", "PIN"]:
            pins[stack[-1][1]]["use"] = words[1]
        elif words[0] == "RECT" and inside == ["MACRO", "PIN", "PORT"]:
            pins[stack[-2][1]]["rects"] += 1
    if stack:
        raise Unreadable(f"the file ends inside {stack[-1][0]} {stack[-1][1] or ''}")
    if macro is None or macro["size"] is None:
        raise Unreadable("no MACRO with a SIZE")
    return macro, pins


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"unreadable text at line {text.count(chr(10), 0, position) + 1}")
        position = match.end()
        value = match.group(1) or match.group(2) or match.group(3)
        if value:
            tokens.append(value)

    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Unreadable("file ends early")
        token = tokens[index]
        if expected is not None and token != expected:
            raise Unreadable(f"'{expected}' expected, '{token}' found (token {index})")
        index += 1
        return token

    def body(group):
        while tokens[index] != "}":
            name = take()
            if tokens[index] == ":":
                take(":")
                words = []
                while tokens[index] != ";":
                    words.append(take())
                take(";")
                group.attributes[name] = " ".join(words).strip('"')
                continue
            take("(")
            args = []
            while tokens[index] != ")":
                token = take()
                if token != ",":
                    args.append(token.strip('"'))
            take(")")
            if tokens[index] == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                group.attributes[name] = ",".join(args)
                if tokens[index] == ";":
                    take(";")
        return group

    take("library")
    take("(")
    library = Group("library", [take().strip('"')])
    take(")")
    take("{")
    body(library)
    take("}")
    if index != len(tokens):
        raise Unreadable(f"text after the library at token {index}")
    return library


def liberty_view(library):
    cells = library.children("cell")
    if [cell.args for cell in cells] != [[DESIGN]]:
        raise Unreadable(f"cells {[cell.args for cell in cells]}, expected {DESIGN} alone")
    cell = cells[0]
    pins = {}
    members = [(pin, None) for pin in cell.children("pin")]
    for bus in cell.children("bus"):
        members += [(pin, bus) for pin in bus.children("pin")]
    for pin, bus in members:
        direction = pin.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
        pins[pin.args[0]] = {
            "direction": DIRECTIONS.get(direction, direction),
            "clock": pin.attributes.get("clock") == "true",
            "timings": pin.children("timing"),
        }
    supplies = {pin.args[0]: pin.attributes.get("pg_type") for pin in cell.children("pg_pin")}
    return cell, pins, supplies


# Late clock-to-output of a pin at the tables' first point (least slew and load), the largest first
# entry of its cell_rise tables.
def clock_to_output(pin):
    starts = []
    for timing in pin["timings"]:
        if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        for table in timing.groups:
            if table.kind != "cell_rise":
                continue
            values = table.attributes.get("values")
            if values is None:
                continue
            starts.append(float(values.split(",")[0].strip('" \\')))
    return max(starts) if starts else None


# SPEF

def read_spef(path):
    design = None
    names = {}
    ports = {}
    nets = 0
    ends = 0
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
                section = "nets"
                continue
            if line.startswith("*END"):
                ends += 1
                continue
            if section == "nets":
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif section == "*NAME_MAP" and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = DIRECTIONS.get(words[1], words[1])
    return design, ports, nets, ends


# SDC

def read_sdc(path):
    text = open(path).read().replace("\\\n", " ")
    lines = [line.strip() for line in text.split("\n") if line.strip() and not line.strip().startswith("#")]
    sourced = [line for line in lines if line.split()[0] in ("source", "read_sdc", "include")]
    clocks = {}
    for line in lines:
        if line.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", line)
            source = re.search(r"\[get_ports \{?([^}\]]+)\}?\]", line)
            clocks[name.group(1) if name else None] = source.group(1).strip() if source else None
    held = set()
    for line in lines:
        match = re.match(r"set_case_analysis\s+\S+\s+\[get_ports \{?([^}\]]+)\}?\]", line)
        if match:
            held.update(match.group(1).split())
    named = set()
    for match in re.finditer(r"\[get_ports \{([^}]*)\}\]|\[get_ports (\S+?)\]", text):
        named.update((match.group(1) or match.group(2)).split())
    # ports whose paths have a bound from the pin alone, which no Liberty arc can carry
    bounded = set()
    for line in lines:
        words = line.split()
        if words[0] == "set_max_delay" and "-ignore_clock_latency" in words and "-from" in words \
                and "-to" not in words and "-through" not in words:
            for match in re.finditer(r"\[get_ports \{?([^}\]]+)\}?\]", line):
                bounded.update(match.group(1).split())
    return sourced, clocks, held, named, bounded


# GDS

def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if [cell.name for cell in tops] != [DESIGN]:
        raise Unreadable(f"top cells {[cell.name for cell in tops]}, expected {DESIGN} alone")
    top = tops[0]
    box = top.dbbox()
    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            if shape.is_text():
                labels.add(shape.text_string)
    empty = sorted(layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty())
    return (box.left, box.bottom, box.right, box.top), labels, empty


# the views as a timer reads them

def timer_read(views, mode, spef_corners, log_path):
    environment = dict(os.environ, VIEWS_OUT=views, MODE=mode, CORNER="SS", SPEF_CORNERS=" ".join(spef_corners))
    command = ["sta", "-no_init", "-no_splash", "-threads", os.environ.get("VIEWS_THREADS", "4"), "-exit",
               "flow/views_read.tcl"]
    problems = []
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=READ_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return [f"the timer did not finish in {READ_TIMEOUT_S} s (log {log_path})"]
    except OSError as error:
        return [f"the timer could not start: {error}"]
    lines = open(log_path).read().split("\n")
    if status != 0:
        problems.append(f"the timer stopped with exit {status} (log {log_path})")
    steps = ["kit libraries", "netlist"] + [f"spef {name}" for name in spef_corners] + [f"sdc {mode}"] \
        + [f"lib {mode}_{name}" for name in CORNERS]
    seen = [line[len("views-read: "):] for line in lines if line.startswith("views-read: ")]
    if seen != steps:
        problems.append(f"reached {seen[-1] if seen else 'nothing'}, not {steps[-1]} (log {log_path})")
    start = lines.index("views-read: kit libraries") if "views-read: kit libraries" in lines else 0
    complaints = [line for line in lines[start:] if re.match(r"(Warning|Error)\b|\[(WARNING|ERROR)", line)]
    problems += complaints
    return problems


def main():
    views = sys.argv[1] if len(sys.argv) > 1 else None
    if not views or not os.path.isdir(views):
        print(f"FAIL views: no folder {views}")
        print("0 passed, 1 failed")
        return 1
    logs = os.path.join(views, "logs")
    os.makedirs(logs, exist_ok=True)
    results = Results()

    def view(name):
        return os.path.join(views, name)

    files = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v"] \
        + [f"{DESIGN}_{corner}.spef" for corner in CORNERS] \
        + [f"{DESIGN}_{mode}.sdc" for mode in MODES] \
        + [f"{DESIGN}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    absent = [name for name in files if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
    results.judge("files", [f"{name} is missing or empty" for name in absent], f"{len(files)} views present")
    if absent:
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    # netlist
    try:
        netlist = read_netlist(view(f"{DESIGN}.v"))
        results.judge("netlist", [], f"module {DESIGN}, {len(netlist)} port bits")
    except (Unreadable, AttributeError) as error:
        results.judge("netlist", [str(error)], "")
        print(f"{results.passed} passed, {results.failed} failed")
        return 1

    # abstract
    lef_size = None
    lef_pins = {}
    try:
        macro, lef_pins = read_lef(view(f"{DESIGN}.lef"))
        lef_size = macro["size"]
        signals = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        supplies = {name: pin["use"] for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
        problems = [] if macro["name"] == DESIGN else [f"macro {macro['name']}, expected {DESIGN}"]
        problems += compare_ports(netlist, signals, "LEF")
        if supplies != SUPPLIES:
            problems.append(f"supply pins {supplies}, expected {SUPPLIES}")
        bare = sorted(name for name, pin in lef_pins.items() if pin["rects"] == 0)
        if bare:
            problems.append(f"{len(bare)} pin(s) without a shape: {' '.join(bare[:8])}")
        results.judge("lef", problems, f"{lef_size[0]} x {lef_size[1]} um, {len(signals)} signal pins "
                      f"with the netlist's directions, {' '.join(sorted(supplies))}")
    except (Unreadable, IndexError, ValueError) as error:
        results.judge("lef", [f"unreadable: {error}"], "")

    # layout
    try:
        box, labels, empty = read_gds(view(f"{DESIGN}.gds"))
        problems = []
        if lef_size is None:
            problems.append("no LEF size to compare with")
        elif any(abs(a - b) > 0.001 for a, b in zip(box, (0.0, 0.0) + lef_size)):
            problems.append(f"outline {box} differs from the LEF's {lef_size}")
        missing = sorted(set(lef_pins) - labels)
        if missing:
            problems.append(f"{len(missing)} LEF pin(s) without a label: {' '.join(missing[:8])}")
        stray = sorted(labels - set(lef_pins))
        if stray:
            problems.append(f"{len(stray)} label(s) that the LEF lacks: {' '.join(stray[:8])}")
        results.judge("gds", problems, f"top cell {DESIGN}, outline as the LEF, a label for each of the "
                      f"{len(labels)} pins")
        if empty:
            print(f"note: gds: {len(empty)} cell(s) have no shapes, because the platform ships no layout for "
                  f"them: {' '.join(empty)}")
    except Exception as error:
        results.judge("gds", [f"unreadable: {error}"], "")

    # parasitics
    counts = {}
    for corner in CORNERS:
        name = f"{DESIGN}_{corner}.spef"
        try:
            design, ports, nets, ends = read_spef(view(name))
        except (OSError, UnicodeDecodeError, IndexError) as error:
            results.judge(f"spef {corner}", [f"unreadable: {error}"], "")
            continue
        problems = [] if design == DESIGN else [f"design {design}, expected {DESIGN}"]
        problems += compare_ports(netlist, ports, "SPEF")
        if nets == 0 or ends != nets:
            problems.append(f"{nets} nets and {ends} *END lines")
        counts[corner] = nets
        results.judge(f"spef {corner}", problems, f"design {design}, {len(ports)} ports, {nets} nets")
    if len(set(counts.values())) > 1:
        results.judge("spef corners", [f"net counts differ: {counts}"], "")

    # constraints and models, mode by mode
    for mode, clocks in MODES.items():
        try:
            sourced, defined, held, named, bounded = read_sdc(view(f"{DESIGN}_{mode}.sdc"))
        except (OSError, UnicodeDecodeError, IndexError) as error:
            results.judge(f"sdc {mode}", [f"unreadable: {error}"], "")
            sourced, defined, held, named, bounded = [], {}, set(), set(), set()
        problems = [f"not flat: {line}" for line in sourced]
        if set(defined) != clocks:
            problems.append(f"clocks {sorted(defined)}, expected {sorted(clocks)}")
        wrong = sorted(name for name, port in defined.items() if port != name)
        if wrong:
            problems.append(f"clock(s) not on their own port: {' '.join(wrong)}")
        unknown = sorted(named - set(netlist))
        if unknown:
            problems.append(f"{len(unknown)} port name(s) that the netlist lacks: {' '.join(unknown[:8])}")
        results.judge(f"sdc {mode}", problems, f"flat, clocks {' '.join(sorted(defined))}, {len(named)} ports "
                      f"named, {len(held)} held by case analysis, {len(bounded)} bounded from the pin alone")

        starts = {}
        for corner, (voltage, temperature) in CORNERS.items():
            name = f"{DESIGN}_{mode}_{corner}.lib"
            try:
                library = read_liberty(view(name))
                cell, pins, pg_pins = liberty_view(library)
            except (Unreadable, IndexError) as error:
                results.judge(f"lib {mode} {corner}", [f"unreadable: {error}"], "")
                continue
            problems = []
            if library.args != [f"{DESIGN}_{mode}_{corner}"]:
                problems.append(f"library {library.args}, expected {DESIGN}_{mode}_{corner}")
            problems += compare_ports(netlist, {pin: data["direction"] for pin, data in pins.items()}, "Liberty")
            if {pin: PG_TYPES.get(kind) for pin, kind in pg_pins.items()} != SUPPLIES:
                problems.append(f"pg_pins {pg_pins}, expected {SUPPLIES}")
            try:
                found = (float(library.attributes["nom_voltage"]), float(library.attributes["nom_temperature"]))
            except (KeyError, ValueError):
                found = None
            if found is None or abs(found[0] - voltage) > 1e-6 or abs(found[1] - temperature) > 1e-6:
                problems.append(f"nominal voltage and temperature {found}, expected {(voltage, temperature)}")
            marked = {pin for pin, data in pins.items() if data["clock"]}
            if marked != clocks:
                problems.append(f"clock pins {sorted(marked)}, expected {sorted(clocks)}")
            silent = sorted(pin for pin, data in pins.items()
                            if not data["timings"] and pin not in held and pin not in bounded)
            if silent:
                problems.append(f"{len(silent)} port(s) without arcs: {' '.join(silent[:8])}")
            timed_bounded = sorted(pin for pin, data in pins.items() if data["timings"] and pin in bounded)
            if timed_bounded:
                problems.append(f"{len(timed_bounded)} port(s) bounded from the pin alone have arcs: "
                                f"{' '.join(timed_bounded[:8])}")
            timed_held = sorted(pin for pin, data in pins.items() if data["timings"] and pin in held)
            if timed_held:
                problems.append(f"{len(timed_held)} port(s) held by case analysis have arcs: {' '.join(timed_held[:8])}")
            arcs = sum(len(data["timings"]) for data in pins.values())
            starts[corner] = {pin: clock_to_output(data) for pin, data in pins.items()
                              if data["direction"] == "output" and data["timings"]}
            results.judge(f"lib {mode} {corner}", problems,
                          f"{len(pins)} pins with the netlist's directions, {arcs} timing groups, "
                          f"{voltage} V {temperature:g} C, clocks {' '.join(sorted(marked))}")

        # A model written with several corners loaded takes the slow clock-to-output at every corner.
        if len(starts) == len(CORNERS):
            problems = []
            for pin in sorted(starts["SS"]):
                values = [starts[corner].get(pin) for corner in ("SS", "TT", "FF")]
                if None in values:
                    problems.append(f"{pin} has no clock-to-output at every corner")
                elif not values[0] > values[1] > values[2]:
                    problems.append(f"{pin} clock-to-output SS {values[0]}, TT {values[1]}, FF {values[2]} ps")
            if not starts["SS"]:
                problems.append("no output has a clock-to-output arc")
            detail = ""
            if not problems:
                slowest = max(starts["SS"], key=starts["SS"].get)
                detail = (f"clock-to-output falls from SS to TT to FF at all {len(starts['SS'])} outputs "
                          f"(slowest {slowest}: {' '.join(f'{starts[corner][slowest]:g}' for corner in CORNERS)} ps)")
            results.judge(f"lib {mode} corners", problems, detail)

        # The parasitics are read once, under the functional constraints.
        spef_corners = list(CORNERS) if mode == "func" else []
        log_path = os.path.join(logs, f"check_read_{mode}.log")
        read = ["netlist"] + [f"SPEF {name}" for name in spef_corners] + [f"SDC {mode}", f"the {mode} models"]
        results.judge(f"timer {mode}", timer_read(views, mode, spef_corners, log_path),
                      f"{', '.join(read)} read without a warning")

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed or not results.passed else 0


if __name__ == "__main__":
    sys.exit(main())
