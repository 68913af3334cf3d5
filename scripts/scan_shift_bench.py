#!/usr/bin/env python3
"""Scan chains of a routed netlist against the chain map, and the scan shift bench's inputs."""

import argparse
import glob
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:#=])
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^SDF([HL])x")
LATCH = re.compile(r"^D([HL])Lx")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


def tokens(text, source):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.tokens = tokens(handle.read(), path)
        self.index = 0
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.parse()

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("netlist ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"netlist: expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def parse(self):
        self.take("module")
        self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif self.tokens[self.index - 1][0] in ("name", "escaped"):
                self.instance(word)
            else:
                raise NetlistError(f"netlist: unexpected {word!r} (token {self.index})")
        if self.index != len(self.tokens):
            raise NetlistError("netlist: more than one module")

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()
            self.widths[name] = width
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                return

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        word = self.peek()
        if word == ")":
            return []
        if word == "{":
            self.take("{")
            nets = []
            while True:
                nets.extend(self.expression())
                if self.take() == "}":
                    return nets
        kind = self.tokens[self.index][0]
        self.take()
        if kind == "number":
            return [None]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return self.bits(word)

    def instance(self, master):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"netlist: instance {name} twice")
        self.instances[name] = (master, pins)


def read_models(kit_dir, macro_files):
    """Module and primitive texts of the kit's RVT models, and the output pins of every model."""
    modules = {}
    primitives = {}
    outputs = {}
    license_text = ""
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise NetlistError(f"no RVT cell models in {kit_dir}")
    for path in files:
        with open(path) as handle:
            text = handle.read()
        if not license_text:
            license_text = re.match(r"(//[^\n]*\n)*", text).group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
            pins = set()
            for declaration in re.findall(r"^\s*output\s+([^;]*);", match.group(0), re.M):
                pins.update(pin.strip() for pin in declaration.split(","))
            outputs[match.group(1)] = pins
    for path in macro_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
            outputs[match.group(1)] = set(re.findall(r"output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)))
    return modules, primitives, outputs, license_text


def kit_module(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


def write_cells(path, netlist, modules, primitives, macro_models, kit_dir, license_text):
    """The kit has RVT models only, so the LVT and SLVT cells get renamed copies of them."""
    masters = sorted({master for master, _ in netlist.instances.values()})
    missing = [master for master in masters if master not in macro_models and kit_module(master) not in modules]
    if missing:
        raise NetlistError(f"no simulation model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write(f"// Written by scripts/scan_shift_bench.py from the models in {kit_dir}\n")
        handle.write(license_text + "\n`timescale 1ns/10ps\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for master in masters:
            if master in macro_models:
                continue
            source = kit_module(master)
            text = re.sub(rf"^module\s+{source}\b", f"module {master}", modules[source], count=1, flags=re.M)
            handle.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    return len(masters)


def read_map(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "domain"]:
            raise NetlistError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise NetlistError(f"{path}:{number}: cannot read {line.strip()!r}")
            chain, position = int(fields[0]), int(fields[1])
            instance = re.sub(r"\\(.)", r"\1", fields[2])
            chains.setdefault(chain, []).append((position, instance, fields[3]))
    return chains


def trace_chain(netlist, drivers, chain):
    """Elements from scan_in to scan_out and the inverters between them, walked back from scan_out."""
    net = f"scan_out[{chain}]"
    start = f"scan_in[{chain}]"
    elements = []
    wire_inversions = 0
    seen = set()
    while net != start:
        if net in seen:
            raise NetlistError(f"loop at net {net}")
        seen.add(net)
        if net not in drivers:
            port = netlist.ports.get(net.split("[")[0])
            where = f"the input port {net}" if port == "input" else f"undriven net {net}"
            raise NetlistError(f"path back from scan_out[{chain}] ends at {where}")
        instance, pin = drivers[net]
        master, pins = netlist.instances[instance]
        if BUFFER.match(master):
            net = pins["A"][0]
        elif INVERTER.match(master):
            wire_inversions += 1
            net = pins["A"][0]
        elif FLOP.match(master) and pin == "QN":
            elements.append(instance)
            net = pins["SI"][0]
        elif LATCH.match(master) and pin == "Q":
            elements.append(instance)
            net = pins["D"][0]
        else:
            raise NetlistError(f"path back from scan_out[{chain}] meets {master} {instance} pin {pin}")
        if net is None:
            raise NetlistError(f"path back from scan_out[{chain}] meets a constant at {instance}")
    elements.reverse()
    return elements, wire_inversions


def shift_delay(masters):
    """Shift cycles from scan_in to scan_out. Time counts half periods from the rising edge after
    which scan_in changes; scan_out is sampled just before a rising edge."""
    time = 0
    for master in masters:
        flop = FLOP.match(master)
        latch = LATCH.match(master)
        rising = time % 2 == 0
        if flop and flop.group(1) == "H":
            time += 2 if rising else 1
        elif flop:
            time += 1 if rising else 2
        elif latch and latch.group(1) == "H":
            time += 0 if rising else 1
        elif latch:
            time += 1 if rising else 0
        else:
            raise NetlistError(f"{master} is not a scan element")
    return time // 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chain_map")
    parser.add_argument("kit_dir", help="the platform's stdcell Verilog models")
    parser.add_argument("out_dir")
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--extra-bits", type=int, default=512,
                        help="bits compared after the longest chain has filled")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    modules, primitives, outputs, license_text = read_models(arguments.kit_dir, arguments.macro_models)
    macro_models = {master for master in outputs if master not in modules}
    os.makedirs(arguments.out_dir, exist_ok=True)
    cell_count = write_cells(os.path.join(arguments.out_dir, "cells.v"), netlist, modules, primitives, macro_models,
                             arguments.kit_dir, license_text)
    print(f"models: {cell_count} cell types, {len(netlist.instances)} instances")

    drivers = {}
    for instance, (master, pins) in netlist.instances.items():
        model = master if master in outputs else kit_module(master)
        for pin, nets in pins.items():
            if pin not in outputs[model]:
                continue
            for net in nets:
                if net is None:
                    continue
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers")
                drivers[net] = (instance, pin)

    if netlist.ports.get("scan_in") != "input" or netlist.ports.get("scan_out") != "output":
        raise NetlistError("netlist has no scan_in input or scan_out output bus")
    chain_ports = sorted(int(bit.split("[")[1][:-1]) for bit in netlist.bits("scan_in"))
    chain_map = read_map(arguments.chain_map)
    if sorted(chain_map) != chain_ports:
        print(f"map: chains {sorted(chain_map)} against scan ports {chain_ports}")

    lengths, delays, inverted, matches, notes = [], [], [], [], []
    for chain in chain_ports:
        entries = sorted(chain_map.get(chain, []))
        mapped = [instance for _, instance, _ in entries]
        problems = []
        if [position for position, _, _ in entries] != list(range(len(entries))):
            problems.append("map positions are not 0 to N-1")
        if not entries:
            problems.append("chain is not in the map")
        try:
            traced, wire_inversions = trace_chain(netlist, drivers, chain)
        except NetlistError as error:
            traced, wire_inversions = None, 0
            problems.append(str(error))
        if traced is not None and traced != mapped:
            difference = next((position for position, (a, b) in enumerate(zip(traced, mapped)) if a != b),
                              min(len(traced), len(mapped)))
            problems.append(f"netlist has {len(traced)} elements, map {len(mapped)}, first difference at "
                            f"position {difference} (netlist "
                            f"{traced[difference] if difference < len(traced) else 'none'}, map "
                            f"{mapped[difference] if difference < len(mapped) else 'none'})")

        # Expectations follow the map; inverters between elements are only known from the netlist.
        unknown = [instance for instance in mapped if instance not in netlist.instances]
        if unknown:
            problems.append(f"{len(unknown)} map instances not in the netlist, first {unknown[0]}")
        masters = [netlist.instances[instance][0] for instance in mapped if instance in netlist.instances]
        try:
            delay = shift_delay(masters)
        except NetlistError as error:
            problems.append(str(error))
            delay = len(masters)
        element_inversions = sum(1 for master in masters if FLOP.match(master))
        lengths.append(len(mapped))
        delays.append(delay)
        inverted.append((element_inversions + wire_inversions) % 2)
        matches.append(0 if problems else 1)
        notes.append("; ".join(problems))
        falling = sum(1 for master in masters if FLOP.match(master) and FLOP.match(master).group(1) == "L")
        state = "matches the map" if not problems else "FAIL " + notes[-1]
        print(f"netlist: chain {chain:2d}  {len(mapped):4d} in map  {falling:3d} falling-edge  "
              f"{wire_inversions:3d} wire inverters  delay {delay:4d}  {state}")

    cycles = max(delays) + arguments.extra_bits
    with open(os.path.join(arguments.out_dir, "scan_chains.svh"), "w") as handle:
        def array(values):
            return "'{" + ", ".join(str(value) for value in values) + "}"
        handle.write("// Written by scripts/scan_shift_bench.py from "
                     f"{arguments.netlist} and {arguments.chain_map}\n")
        handle.write(f"localparam int CHAINS = {len(chain_ports)};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = {array(lengths)};\n")
        handle.write(f"localparam int CHAIN_DELAY [CHAINS] = {array(delays)};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAINS] = {array(inverted)};\n")
        handle.write(f"localparam bit CHAIN_MATCHES_MAP [CHAINS] = {array(matches)};\n")
        escaped = ['"' + note.replace("\\", "\\\\").replace('"', "'") + '"' for note in notes]
        handle.write(f"localparam string CHAIN_NOTE [CHAINS] = '{{{', '.join(escaped)}}};\n")
    if sorted(chain_map) != chain_ports:
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan shift: FAIL, cannot prepare the bench: {error}")
        sys.exit(2)
