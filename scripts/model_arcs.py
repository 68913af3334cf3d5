#!/usr/bin/env python3
"""Compare every port arc of the Liberty models with the block's own timing of the routed layout."""

import argparse
import bisect
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from views_check import Unreadable, read_liberty, liberty_view  # noqa: E402

DESIGN = "pme_top"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
TIMEOUT_S = 3600

SLEWS_TCL = """
source flow/views_slews.tcl
puts "arcs: done"
"""

FIGURES_TCL = """
# the register libraries as sign-off reads them, from ARCS_LIBS
rename read_liberty ::arcs_read_liberty
proc read_liberty {path} {
  set copy [file join $::env(ARCS_LIBS) [file tail $path]]
  ::arcs_read_liberty [expr {[file exists $copy] ? $copy : $path}]
}
source flow/views_load.tcl
read_sdc $::env(ARCS_SDC)

# ideal ramps of the slews that the driving cells give, so that no driver delay is counted
set slews [open $::env(ARCS_SLEWS)]
while {[gets $slews line] >= 0} {
  lassign [split $line \\t] name max_rise max_fall min_rise min_fall
  set port [get_ports $name]
  if {[get_property $port direction] ne "input"} continue
  set_input_transition -rise -max $max_rise $port
  set_input_transition -fall -max $max_fall $port
  set_input_transition -rise -min $min_rise $port
  set_input_transition -fall -min $min_fall $port
}
close $slews

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] { lappend clock_ports [get_full_name $pin] }
}

# In shift a search from one port, as the session's first search, had not ended after ten minutes;
# after a full search it takes under a second.
report_worst_slack -max
report_worst_slack -min

set out [open $::env(ARCS_OUT) w]
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
proc span {path_end} {
  set points [get_property $path_end points]
  list [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]
}

# inputs: the worst path from each port transition to each endpoint; ports held by case analysis have
# no paths and are left out
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $::env(ARCS_HELD)} continue
  foreach rf {rise fall} {
    foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100000 \\
                        -endpoint_path_count 1] {
      if {[$path_end is_unconstrained]} continue
      set kind [expr {[$path_end is_path_delay] ? "bound" : [$path_end check_role]}]
      set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      puts $out [join [list in $name $rf [$path_end min_max] $kind [get_name [$path_end target_clk]] $edge \\
        [get_full_name [$path_end pin]] {*}[span $path_end] [ps [$path_end margin]] [ps [$path_end target_clk_delay]] \\
        0 0] \\t]
    }
  }
}

# outputs without the path exceptions
set sdc_file $::env(ARCS_SDC)
source flow/views_unset.tcl

# outputs: the worst path from each clock edge to each port transition
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      set edge_time [ps [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
      foreach rf {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from $clock -${rf}_to $port -path_delay min_max \\
                            -group_path_count 1 -endpoint_path_count 1] {
          set kind [expr {[$path_end is_path_delay] ? "bound" : "output"}]
          puts $out [join [list out $name $rf [$path_end min_max] $kind [get_name $clock] $edge \\
            [get_full_name [[[$path_end path] start_path] pin]] {*}[span $path_end] 0 0 $edge_time \\
            [ps [$clock period]]] \\t]
        }
      }
    }
  }
}
close $out
puts "arcs: done"
"""


CLOCKS_TCL = """
rename read_liberty ::arcs_read_liberty
proc read_liberty {path} {
  set copy [file join $::env(ARCS_LIBS) [file tail $path]]
  ::arcs_read_liberty [expr {[file exists $copy] ? $copy : $path}]
}
source flow/views_load.tcl
read_sdc $::env(ARCS_SDC)

# ideal ramps at the clock ports, of the slews that their driving cells give
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] { lappend clock_ports [get_full_name $pin] }
}
set slews [open $::env(ARCS_SLEWS)]
while {[gets $slews line] >= 0} {
  lassign [split $line \\t] name max_rise max_fall min_rise min_fall
  if {$name ni $clock_ports} continue
  set port [get_ports $name]
  set_input_transition -rise -max $max_rise $port
  set_input_transition -fall -max $max_fall $port
  set_input_transition -rise -min $min_rise $port
  set_input_transition -fall -min $min_fall $port
}
close $slews
report_worst_slack -max
report_worst_slack -min

set out [open $::env(ARCS_OUT) w]
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
foreach clock [all_clocks] {
  lassign [$clock waveform] rise fall
  puts $out [join [list clock [get_name $clock] [get_full_name [lindex [$clock sources] 0]] [ps [$clock period]] \\
    [ps [expr {$fall - $rise}]] [ps [sta::find_clk_min_period $clock 0]]] \\t]
}

# clock pins of the registers and memories, and of every cell that has a pulse width check
set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] register }
foreach cell [get_cells -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin clocks] ne ""} { dict set sinks [get_full_name $pin] memory }
  }
}
set widths [dict create {*}$::env(ARCS_WIDTHS)]
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {![dict exists $widths $reference]} continue
  set name [get_full_name $cell]/[dict get $widths $reference]
  if {![dict exists $sinks $name]} { dict set sinks $name gate }
}
dict for {name kind} $sinks {
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} continue
  set row [list sink $kind $name [get_property [get_cells -of_objects $pin] ref_name] [lmap clock $clocks {get_name $clock}]]
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slew_max_rise slew_max_fall} {
    lappend row [get_property $pin $property]
  }
  puts $out [join $row \\t]
}
close $out
puts "arcs: done"
"""

class Failed(Exception):
    pass


def run_timer(name, tcl, environment, work, threads):
    script = os.path.join(work, f"{name}.tcl")
    log = os.path.join(work, f"{name}.log")
    with open(script, "w") as handle:
        handle.write(tcl)
    command = ["openroad", "-no_init", "-threads", str(threads), "-exit", script]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=dict(os.environ, **environment), stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        raise Failed(f"{name}: the timer did not finish in {TIMEOUT_S} s (log {log})")
    lines = open(log).read().splitlines()
    done = [line for line in lines if line.startswith("arcs: done")]
    if status != 0 or not done:
        raise Failed(f"{name}: the timer stopped with exit {status} before it was done (log {log})")


# flat SDC of a mode without its driving cells; its held ports, loads and global derates
def model_sdc(views, mode, work):
    loads = {}
    held = []
    derates = {"early": 1.0, "late": 1.0}
    kept = []
    for line in open(os.path.join(views, f"{DESIGN}_{mode}.sdc")):
        if line.startswith("set_driving_cell"):
            continue
        kept.append(line)
        match = re.match(r"set_load -pin_load ([0-9.]+) \[get_ports \{(.+)\}\]$", line.strip())
        if match:
            loads[match.group(2)] = float(match.group(1))
        match = re.match(r"set_case_analysis \S+ \[get_ports \{(.+)\}\]$", line.strip())
        if match:
            held.append(match.group(1))
        match = re.match(r"set_timing_derate -(early|late) ([0-9.]+)$", line.strip())
        if match:
            derates[match.group(1)] = float(match.group(2))
    path = os.path.join(work, f"{mode}.sdc")
    with open(path, "w") as handle:
        handle.writelines(kept)
    return path, held, loads, derates


# Sign-off reads the register libraries without the condition on the clock gates' GCLK arc, because
# OpenSTA passes no edge through a gate whose SE is held at 1, which leaves every gated register
# unclocked in shift; these copies do the same.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def register_libraries(corner, work):
    folder = os.path.join(work, "liberty")
    os.makedirs(folder, exist_ok=True)
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    for threshold in ("RVT", "LVT", "SLVT"):
        name = f"asap7sc7p5t_SEQ_{threshold}_{corner}_nldm_220123.lib"
        kept = []
        taken = 0
        previous = ""
        for line in open(os.path.join(kit, name)):
            if line.strip() == GATE_CONDITION and previous.startswith("timing_type : combinational"):
                taken += 1
                continue
            kept.append(line)
            previous = line.strip()
        if not taken:
            raise Failed(f"{name}: no clock gate condition found to take out")
        with open(os.path.join(folder, name), "w") as handle:
            handle.writelines(kept)


def read_slews(path):
    slews = {}
    for line in open(path):
        name, *values = line.rstrip("\n").split("\t")
        slews[name] = dict(zip([("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall")],
                               map(float, values)))
    return slews


# the block's figure for each arc: input checks as the model states them (data after the port, check
# margin, less the capturing clock's latency from its port), outputs as delay from the clock edge
def read_figures(path):
    figures = {}
    for line in open(path):
        side, port, rf, min_max, kind, clock, edge, pin, first, last, margin, latency, edge_time, period = \
            line.rstrip("\n").split("\t")
        first, last, margin, latency, edge_time, period = map(float, (first, last, margin, latency, edge_time, period))
        if side == "in":
            data = last - first
            value = data + margin - latency if min_max == "max" else latency + margin - data
            worse = max
        else:
            value = (last - edge_time) % period
            worse = max if min_max == "max" else min
        key = (side, port, rf, min_max, clock, edge)
        kind = "bound" if kind == "bound" else "check"
        if key in figures:
            old_value, old_kinds, old_pin = figures[key]
            best = worse(old_value, value)
            figures[key] = (best, old_kinds | {kind}, old_pin if best == old_value else pin)
        else:
            figures[key] = (value, {kind}, pin)
    return figures


def numbers(text):
    return [float(word) for word in text.replace("\\", "").replace('"', "").split(",") if word.strip()]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    at = max(1, min(len(axis) - 1, bisect.bisect_left(axis, x)))
    x0, x1 = axis[at - 1], axis[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (x - x0) / (x1 - x0)


def table_value(table, templates, inputs):
    template = templates.get(table.args[0] if table.args else "", {})
    axes = []
    for number in ("1", "2"):
        variable = template.get(f"variable_{number}")
        index = table.attributes.get(f"index_{number}") or template.get(f"index_{number}")
        if variable and index:
            axes.append((variable, numbers(index)))
    values = numbers(table.attributes["values"])
    if not axes:
        return values[0]
    if len(axes) == 1:
        return interpolate(axes[0][1], values, inputs[axes[0][0]])
    (first_variable, first_axis), (second_variable, second_axis) = axes
    rows = [values[row * len(second_axis):(row + 1) * len(second_axis)] for row in range(len(first_axis))]
    column = [interpolate(second_axis, row, inputs[second_variable]) for row in rows]
    return interpolate(first_axis, column, inputs[first_variable])


CHECK_TYPES = {"setup_rising": ("max", "rise"), "setup_falling": ("max", "fall"),
               "hold_rising": ("min", "rise"), "hold_falling": ("min", "fall")}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
TREE_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}


# the model's figure for each port arc, at the port's slews and load as the block has them; the
# clock-to-output tables are nominal, so they take the SDC's derates as a top applies them
def read_model(path, slews, loads, derates):
    library = read_liberty(path)
    templates = {group.args[0]: group.attributes for group in library.children("lu_table_template")}
    cell, pins, _ = liberty_view(library)
    groups = {pin.args[0]: pin for pin in cell.children("pin")}
    for bus in cell.children("bus"):
        groups.update({pin.args[0]: pin for pin in bus.children("pin")})
    arcs = {}
    for name, pin in pins.items():
        capacitance = float(groups[name].attributes.get("capacitance", 0))
        for timing in pin["timings"]:
            related = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type", "combinational")
            tables = {table.kind: table for table in timing.groups}
            if kind in CHECK_TYPES:
                min_max, edge = CHECK_TYPES[kind]
                for table_kind, rf in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table_kind not in tables:
                        continue
                    inputs = {"related_pin_transition": slews[related][("min" if min_max == "max" else "max", edge)],
                              "constrained_pin_transition": slews[name][(min_max, rf)]}
                    arcs[("in", name, rf, min_max, related, edge)] = \
                        (table_value(tables[table_kind], templates, inputs), kind)
            elif kind in EDGE_TYPES:
                edge = EDGE_TYPES[kind]
                sides = ["min"] if "sdf_cond" in timing.attributes else ["max"]
                for table_kind, rf in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table_kind not in tables:
                        continue
                    for min_max in sides:
                        inputs = {"input_net_transition": slews[related][(min_max, edge)],
                                  "total_output_net_capacitance": capacitance + loads.get(name, 0.0)}
                        derate = derates["late" if min_max == "max" else "early"]
                        arcs[("out", name, rf, min_max, related, edge)] = \
                            (table_value(tables[table_kind], templates, inputs) * derate, kind)
            elif kind == "min_pulse_width" and pins[name]["clock"]:
                for table_kind, rf, level in (("rise_constraint", "rise", "high"), ("fall_constraint", "fall", "low")):
                    if table_kind in tables:
                        inputs = {"related_pin_transition": slews[name][("max", rf)]}
                        arcs[("clock", name, "pulse", level, name, "-")] = \
                            (table_value(tables[table_kind], templates, inputs), kind)
            elif kind == "minimum_period" and pins[name]["clock"]:
                values = [table_value(table, templates, {}) for table in timing.groups]
                arcs[("clock", name, "period", "min", name, "-")] = (max(values), kind)
            elif kind in TREE_TYPES and pins[name]["clock"]:
                min_max = TREE_TYPES[kind]
                derate = derates["late" if min_max == "max" else "early"]
                for table_kind, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table_kind in tables:
                        inputs = {"input_net_transition": slews[name][(min_max, edge)]}
                        arcs[("clock", name, "insertion", min_max, name, edge)] = \
                            (table_value(tables[table_kind], templates, inputs) * derate, kind)
            else:
                arcs[("other", name, kind, related)] = (None, kind)
    return arcs


# Kit cells with a pulse width check on their clock pin: {cell: (pin, {"high": [tables], "low": [tables]}, templates)}
def width_checks(corner, work):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    checks = {}
    for threshold in ("RVT", "LVT", "SLVT"):
        name = f"asap7sc7p5t_SEQ_{threshold}_{corner}_nldm_220123.lib"
        copy = os.path.join(work, "liberty", name)
        library = read_liberty(copy if os.path.exists(copy) else os.path.join(kit, name))
        templates = {group.args[0]: group.attributes for group in library.children("lu_table_template")}
        for cell in library.children("cell"):
            for pin in cell.children("pin"):
                if pin.attributes.get("clock") != "true":
                    continue
                tables = {"high": [], "low": []}
                for timing in pin.children("timing"):
                    if timing.attributes.get("timing_type") != "min_pulse_width":
                        continue
                    for table in timing.groups:
                        level = {"rise_constraint": "high", "fall_constraint": "low"}.get(table.kind)
                        if level:
                            tables[level].append(table)
                if tables["high"] or tables["low"]:
                    checks[cell.args[0]] = (pin.args[0], tables, templates)
    if not checks:
        raise Failed(f"no pulse width checks found in the register libraries at {corner}")
    return checks


def arrival(text):
    value = float(text)
    if abs(value) > 1e9:
        raise ValueError(f"no arrival ({text})")
    return value


# The block's clock pin figures: the earliest and latest arrival of each port edge at the registers'
# and memories' clock pins, the pulse that each port level must have so that every register, latch
# and clock gate gets its own width check, and OpenSTA's minimum period of the paths between
# registers. Arrivals are taken with the derates.
def read_clocks(path, widths):
    clocks = {}
    sinks = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock":
            _, name, port, period, high, minimum = fields
            clocks[name] = {"port": port, "period": float(period), "high": float(high), "minimum": float(minimum)}
        elif fields[0] == "sink":
            _, kind, pin, cell, names, *values = fields
            sinks.append((kind, pin, cell, names.split(), [float(value) for value in values[:4]],
                          [float(value) for value in values[4:]]))
    figures = {}
    specified = {}

    def keep(key, value, pin, worse):
        if key not in figures or worse(value, figures[key][0]) != figures[key][0]:
            figures[key] = (value, {"check"}, pin)

    for name, clock in clocks.items():
        port, period, high = clock["port"], clock["period"], clock["high"]
        low = period - high
        specified[port] = period
        keep(("clock", port, "period", "min", port, "-"), clock["minimum"], "paths between registers", max)
        for kind, pin, cell, names, times, pin_slews in sinks:
            if name not in names:
                continue
            rise_max, fall_max, rise_min, fall_min = (arrival(text) for text in times)
            inverted = rise_max % period > fall_max % period
            first_max, first_min = (fall_max, fall_min) if inverted else (rise_max, rise_min)
            second_max, second_min = (rise_max, rise_min) if inverted else (fall_max, fall_min)
            if kind in ("register", "memory"):
                keep(("clock", port, "insertion", "min", port, "rise"), first_min, pin, min)
                keep(("clock", port, "insertion", "max", port, "rise"), first_max, pin, max)
                keep(("clock", port, "insertion", "min", port, "fall"), second_min - high, pin, min)
                keep(("clock", port, "insertion", "max", port, "fall"), second_max - high, pin, max)
            if cell not in widths:
                continue
            _, tables, templates = widths[cell]
            slew = {"constrained_pin_transition": max(pin_slews)}
            need = {level: max(table_value(table, templates, slew) for table in tables[level])
                    for level in ("high", "low") if tables[level]}
            # Both edges of a pulse pass the same tree, so pessimism removal leaves no early and late
            # mix in its width: each width is taken from two early or two late arrivals, the narrower.
            pin_high = min((fall_min - rise_min) % period, (fall_max - rise_max) % period)
            pin_low = period - max((fall_min - rise_min) % period, (fall_max - rise_max) % period)
            port_high, port_low = (low, high) if inverted else (high, low)
            if "high" in need:
                level = "low" if inverted else "high"
                keep(("clock", port, "pulse", level, port, "-"), need["high"] - (pin_high - port_high), pin, max)
            if "low" in need:
                level = "high" if inverted else "low"
                keep(("clock", port, "pulse", level, port, "-"), need["low"] - (pin_low - port_low), pin, max)
    return figures, specified


# Which way a difference asks more of the top: a later setup, hold or late output, an earlier early
# output, a wider insertion range, a longer pulse or period.
def safer_sign(key):
    side, min_max = key[0], key[3]
    if side == "out" or (side == "clock" and key[2] == "insertion"):
        return -1 if min_max == "min" else 1
    return 1


def describe(label, key):
    side, port = key[0], key[1]
    if side == "clock":
        kind, detail, _, edge = key[2:]
        return f"{label} {port} clock {kind} {detail}" + ("" if edge == "-" else f" {edge}-edge")
    rf, min_max, clock, edge = key[2:]
    return f"{label} {port} {side} {clock} {edge}-edge {rf} {min_max}"


def compare(label, arcs, figures, specified, tolerance_ps, tolerance_share, report):
    counts = {"agree": 0, "more": 0, "failed": 0}
    worst = {"more": None, "less": None}
    lines = []
    for key in sorted(set(arcs) | set(figures), key=str):
        model = arcs.get(key)
        block = figures.get(key)
        if key[0] == "other":
            lines.append(f"FAIL {label} {key[1]}: a {model[1]} arc, which the block has no figure for")
            counts["failed"] += 1
            continue
        name = describe(label, key)
        checked = block is not None and "check" in block[1]
        if model and not checked:
            reason = "a bound only" if block else "no path"
            lines.append(f"FAIL {name}: model {model[0]:.2f} ({model[1]}), the block has {reason} there")
            counts["failed"] += 1
            continue
        if checked and not model:
            lines.append(f"FAIL {name}: no arc, the block {block[0]:.2f} to {block[2]}")
            counts["failed"] += 1
            continue
        if not checked:
            continue
        if key[2] == "period" and model[0] > specified.get(key[1], float("inf")) + tolerance_ps:
            lines.append(f"FAIL {name}: model {model[0]:.2f} ({model[1]}) is longer than the specified period "
                         f"{specified[key[1]]:.2f}")
            counts["failed"] += 1
            continue
        difference = model[0] - block[0]
        text = f"model {model[0]:.2f} ({model[1]}), block {block[0]:.2f} to {block[2]}, {difference:+.2f} ps"
        if abs(difference) <= max(tolerance_ps, tolerance_share * abs(block[0])):
            counts["agree"] += 1
            if report:
                lines.append(f"PASS {name}: model {model[0]:.2f}, block {block[0]:.2f}")
            continue
        way = "more" if difference * safer_sign(key) > 0 else "less"
        if worst[way] is None or abs(difference) > abs(worst[way][0]):
            worst[way] = (difference, name)
        if way == "more":
            lines.append(f"MORE {name}: {text}")
            counts["more"] += 1
        else:
            lines.append(f"FAIL {name}: {text}, less than the block needs")
            counts["failed"] += 1
    summary = f"{label}: {counts['agree']} arcs agree, {counts['more']} ask more, {counts['failed']} fail"
    for way, words in (("more", "most more"), ("less", "most less")):
        if worst[way]:
            summary += f"; {words} {worst[way][0]:+.2f} ps at {worst[way][1][len(label) + 1:]}"
    return counts, lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--work", help="folder for the timer's files (default VIEWS/logs/arcs)")
    parser.add_argument("--libs", help="folder to take the models from instead of VIEWS")
    parser.add_argument("--reuse", action="store_true", help="take the block's figures from an earlier run")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--tolerance-share", type=float, default=0.01)
    parser.add_argument("--all", action="store_true", help="print the arcs that agree too")
    parser.add_argument("--case", action="store_true",
                        help="bad inputs: arcs altered in copies of the first mode's and corner's model "
                             "(needs --reuse)")
    options = parser.parse_args()

    views = os.path.abspath(options.views)
    work = os.path.abspath(options.work or os.path.join(views, "logs", "arcs"))
    os.makedirs(work, exist_ok=True)
    libs = os.path.abspath(options.libs or views)

    if not options.reuse:
        try:
            for corner in options.corners:
                register_libraries(corner, work)
        except (OSError, Failed) as error:
            print(f"FAIL {error}")
            print("0 passed, 1 failed")
            return 1
    try:
        widths = {corner: width_checks(corner, work) for corner in options.corners}
    except (OSError, Unreadable, Failed) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1

    sdcs = {mode: model_sdc(views, mode, work) for mode in options.modes}
    jobs = []
    for corner in options.corners:
        base = {"CORNER": corner, "DEF_FILE": os.path.abspath(options.def_file),
                "SPEF_FILE": os.path.join(views, f"{DESIGN}_{corner}.spef")}
        # both modes take their drives and loads from the same boundary constraints
        jobs.append((f"slews_{corner}", SLEWS_TCL,
                     dict(base, SLEWS_SDC=os.path.join(views, f"{DESIGN}_{options.modes[0]}.sdc"),
                          SLEWS_FILE=os.path.join(work, f"slews_{corner}.tsv"))))
        for mode in options.modes:
            timed = dict(base, ARCS_SDC=sdcs[mode][0], ARCS_LIBS=os.path.join(work, "liberty"),
                         ARCS_SLEWS=os.path.join(work, f"slews_{corner}.tsv"))
            jobs.append((f"figures_{mode}_{corner}", FIGURES_TCL,
                         dict(timed, ARCS_HELD=" ".join(sdcs[mode][1]),
                              ARCS_OUT=os.path.join(work, f"figures_{mode}_{corner}.tsv"))))
            pulse_pins = " ".join(f"{cell} {pin}" for cell, (pin, _, _) in sorted(widths[corner].items()))
            jobs.append((f"clocks_{mode}_{corner}", CLOCKS_TCL,
                         dict(timed, ARCS_WIDTHS=pulse_pins, ARCS_OUT=os.path.join(work, f"clocks_{mode}_{corner}.tsv"))))

    problems = []
    if not options.reuse:
        slew_jobs = [job for job in jobs if job[0].startswith("slews_")]
        timed_jobs = [job for job in jobs if not job[0].startswith("slews_")]
        with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
            for batch in (slew_jobs, timed_jobs):
                futures = [pool.submit(run_timer, name, tcl, environment, work, 1) for name, tcl, environment in batch]
                for future in futures:
                    try:
                        future.result()
                    except Failed as error:
                        problems.append(str(error))
                if problems:
                    break

    if problems:
        for line in problems:
            print(f"FAIL {line}")
        print(f"0 passed, {len(problems)} failed")
        return 1

    def judge(mode, corner, path):
        label = f"{mode}_{corner}"
        try:
            slews = read_slews(os.path.join(work, f"slews_{corner}.tsv"))
            figures = read_figures(os.path.join(work, f"figures_{label}.tsv"))
            clock_figures, specified = read_clocks(os.path.join(work, f"clocks_{label}.tsv"), widths[corner])
            figures.update(clock_figures)
            arcs = read_model(path, slews, *sdcs[mode][2:])
        except (OSError, Unreadable, KeyError, ValueError) as error:
            return {"agree": 0, "more": 0, "failed": 1}, [f"FAIL {label}: {type(error).__name__} {error}"], \
                f"{label}: unreadable"
        return compare(label, arcs, figures, specified, options.tolerance_ps, options.tolerance_share, options.all)

    if options.case:
        return altered_arc_cases(judge, options.modes[0], options.corners[0], libs, work)

    totals = {"agree": 0, "more": 0, "failed": 0}
    summaries = []
    for mode in options.modes:
        for corner in options.corners:
            counts, lines, summary = judge(mode, corner, os.path.join(libs, f"{DESIGN}_{mode}_{corner}.lib"))
            for line in lines:
                print(line)
            summaries.append(summary)
            for name in totals:
                totals[name] += counts[name]
    for summary in summaries:
        print(summary)
    print(f"{totals['agree'] + totals['more']} passed ({totals['more']} of them ask more of the top), "
          f"{totals['failed']} failed")
    return 1 if totals["failed"] else 0


# Bad inputs, each in a copy of a model, each to be reported as asking less and nothing else: a setup
# arc lowered by 20 ps, the earliest clock insertion of core_clk raised by 20 ps, the earliest falling
# output of ft_wr_valid made 20 ps later (the writer gives the earliest arc first) and the latest
# falling insertion of st_clk made 20 ps earlier.
CASES = (("setup_arc", "ft_rd_data[0]", "setup_rising", "rise_constraint", -20.0, " in ", " max:"),
         ("clock_insertion", "core_clk", "min_clock_tree_path", "cell_rise", 20.0, " clock insertion min", ":"),
         ("early_output", "ft_wr_valid", "rising_edge", "cell_fall", 20.0, " out ", " fall min:"),
         ("late_insertion", "st_clk", "max_clock_tree_path", "cell_fall", -20.0, " clock insertion max",
          " fall-edge:"))


def altered_copy(source, copy, pin, timing_type, table, shift):
    text = open(source).read()
    start = text.index(f'pin("{pin}")')
    end = text.find("pin(", start + 4)
    group = text.index(f"timing_type : {timing_type};", start, end if end > 0 else len(text))
    values = text.index("values(", text.index(f"{table}(", group))
    close = text.index(");", values)
    shifted = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group()) + shift:g}", text[values:close])
    open(copy, "w").write(text[:values] + shifted + text[close:])


def altered_arc_cases(judge, mode, corner, libs, work):
    source = os.path.join(libs, f"{DESIGN}_{mode}_{corner}.lib")
    _, before, _ = judge(mode, corner, source)
    failed = 0
    for name, pin, timing_type, table, shift, part, ending in CASES:
        copy = os.path.join(work, "case", name, os.path.basename(source))
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        altered_copy(source, copy, pin, timing_type, table, shift)
        _, after, _ = judge(mode, corner, copy)
        new = [line for line in after if line.startswith("FAIL") and line not in before]
        ours = [line for line in new if line.startswith(f"FAIL {mode}_{corner} {pin}{part}") and ending in line
                and "less than the block needs" in line]
        if ours and len(ours) == len(new):
            print(f"case {name}: caught: {ours[0]}")
        else:
            print(f"case {name}: FAIL, {len(new)} new failures, {len(ours)} of them on {pin} ({copy})")
            for line in new[:5]:
                print(line)
            failed += 1
    print(f"{len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
