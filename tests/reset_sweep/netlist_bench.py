#!/usr/bin/env python3
"""Cell models and read-pointer taps for the tier reset testbench on a routed netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift_bench import Netlist, NetlistError, kit_module, read_models  # noqa: E402

POINTERS = {
    "FT_READ_BINARY": "u_ft_fifo.read_binary",
    "FT_READ_GRAY": "u_ft_fifo.read_gray",
    "ST_READ_BINARY": "u_st_fifo.read_binary",
    "ST_READ_GRAY": "u_st_fifo.read_gray",
}
POINTER_BITS = 5


def write_cells(path, netlist, modules, primitives, macro_models, kit_dir, license_text):
    """RVT models for every cell, renamed for the LVT and SLVT ones, at 1 ps precision for the SDF."""
    masters = sorted({master for master, _ in netlist.instances.values()})
    missing = [master for master in masters if master not in macro_models and kit_module(master) not in modules]
    if missing:
        raise NetlistError(f"no simulation model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write(f"// Written by tests/reset_sweep/netlist_bench.py from the models in {kit_dir}\n")
        handle.write(license_text + "\n`timescale 1ns/1ps\n")
        for text in primitives.values():
            handle.write(re.sub(r"`timescale[^\n]*", "", text) + "\n\n")
        for master in masters:
            if master in macro_models:
                continue
            source = kit_module(master)
            text = re.sub(rf"^module\s+{source}\b", f"module {master}", modules[source], count=1, flags=re.M)
            handle.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
    return len(masters)


def pointer_taps(netlist):
    """Each pointer bit as the flop's output, inverted where the flop drives QN."""
    lines = []
    for macro, register in POINTERS.items():
        bits = []
        for bit in reversed(range(POINTER_BITS)):
            prefix = f"{register}[{bit}]"
            names = [name for name in netlist.instances if name == prefix or name.startswith(prefix + "$")
                     or name.startswith(prefix + "_reg")]
            if len(names) != 1:
                raise NetlistError(f"{len(names)} flops hold {prefix}: {', '.join(names) or 'none'}")
            name = names[0]
            master, pins = netlist.instances[name]
            if "QN" in pins:
                bits.append(f"~bench.dut.\\{name} .QN")
            elif "Q" in pins:
                bits.append(f"bench.dut.\\{name} .Q")
            else:
                raise NetlistError(f"flop {name} ({master}) has neither Q nor QN")
            print(f"tap: {prefix} from {master} {name}")
        lines.append(f"`define {macro} {{{', '.join(bits)}}}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("kit_dir", help="the platform's stdcell Verilog models")
    parser.add_argument("out_dir")
    parser.add_argument("--macro-models", nargs="*", default=[])
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        modules, primitives, outputs, license_text = read_models(arguments.kit_dir, arguments.macro_models)
        macro_models = {master for master in outputs if master not in modules}
        os.makedirs(arguments.out_dir, exist_ok=True)
        count = write_cells(os.path.join(arguments.out_dir, "cells.v"), netlist, modules, primitives, macro_models,
                            arguments.kit_dir, license_text)
        taps = pointer_taps(netlist)
    except (NetlistError, OSError) as error:
        print(f"netlist bench: {error}")
        return 1
    with open(os.path.join(arguments.out_dir, "netlist_taps.svh"), "w") as handle:
        handle.write("// Read pointers of the command FIFOs in the routed netlist\n")
        handle.write("\n".join(taps) + "\n")
    print(f"models: {count} cell types, {len(netlist.instances)} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
