#!/usr/bin/env python3
# Figures of the integration notes, read from one revision's built files

import argparse
import fnmatch
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib

REVISIONS = {
    "a0": {"layout": "build/gpc_top/6_final.def", "signoff": "build/signoff", "func_sdc": "flow/sdc/gpc_top_func.sdc"},
    "b0": {"layout": "build/gpc_top/b0/6_final.odb", "signoff": "build/signoff/b0", "func_sdc": "flow/sdc/gpc_top_func_b0.sdc"},
}
SHIFT_SDC = "flow/sdc/gpc_top_shift.sdc"
BUMP_PLAN = "signoff/gpc_top.bumps.toml"
LEVELS = ["gpc_top", "gpc_slice", "gpc_walker"]
CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk", "ring_clk"]
RESETS = ["rst_n", "ring_rst_n"]
SECTIONS = ["pins", "budgets", "clocks", "supply"]


class Unread(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unread(f"no file {path}")
    return path


def utc(path):
    return time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path)))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, log, limit):
    with open(log, "w") as channel:
        try:
            result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            raise Unread(f"{command[0]} ran past {limit} s, see {log}")
    if result.returncode:
        raise Unread(f"{command[0]} exited with {result.returncode}, see {log}")


# Layout

def layout_def(layout, work):
    need(layout)
    if layout.endswith(".def"):
        return layout
    if not layout.endswith(".odb"):
        raise Unread(f"{layout} is neither a DEF nor an OpenROAD database")
    name = os.path.basename(os.path.dirname(os.path.abspath(layout)))
    written = os.path.join(work, f"{name}_{os.path.basename(layout)[:-4]}.def")
    if os.path.isfile(written) and os.path.getmtime(written) >= os.path.getmtime(layout):
        return written
    script = os.path.join(work, "write_def.tcl")
    with open(script, "w") as channel:
        channel.write(f"read_db {os.path.abspath(layout)}\nwrite_def {os.path.abspath(written)}.new\n")
    run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-exit", script],
        written + ".log", 600)
    os.replace(written + ".new", written)
    return written


def read_def(path):
    with open(path) as channel:
        text = channel.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unread(f"{path}: no units, die area or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    entries = [entry for entry in re.split(r"^\s*- ", section.group(2), flags=re.M) if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise Unread(f"{path}: PINS says {section.group(1)}, {len(entries)} pins follow")
    pins = {}
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shapes or not place:
            raise Unread(f"{path}: pin {name} has no shape or no placement")
        if place.group(3) != "N":
            raise Unread(f"{path}: pin {name} is placed {place.group(3)}, only N is read")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        rectangles = []
        for layer, left, bottom, right, top in shapes:
            rectangles.append((layer, (origin_x + int(left)) / scale, (origin_y + int(bottom)) / scale,
                               (origin_x + int(right)) / scale, (origin_y + int(top)) / scale))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": rectangles}
    return die, pins


def pin_edges(die, pins):
    left, bottom, right, top = die
    edges = {"south": [], "west": [], "north": [], "east": []}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        reach = max(x1 - x0, y1 - y0)
        if abs(y - bottom) <= reach:
            edges["south"].append((x, name, layer))
        elif abs(x - left) <= reach:
            edges["west"].append((y, name, layer))
        elif abs(y - top) <= reach:
            edges["north"].append((x, name, layer))
        elif abs(x - right) <= reach:
            edges["east"].append((y, name, layer))
        else:
            raise Unread(f"pin {name} at ({x:.3f}, {y:.3f}) is on no edge of the die")
    for side in edges.values():
        side.sort()
    return edges


def bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(ordered, key):
    grouped = []
    for item in ordered:
        label = key(item)
        if grouped and grouped[-1][0] == label:
            grouped[-1][1].append(item)
        else:
            grouped.append((label, [item]))
    return grouped


def print_edge(side, ordered, span, direction):
    print(f"{side} edge, {direction}, {len(ordered)} signal pins")
    if not ordered:
        return
    groups = runs(ordered, lambda item: bus(item[1])[0].split("_")[0])
    print(f"  {'group':<16}{'pins':>5}  {'layer':<6}{'first':<20}{'at um':>10}  {'last':<20}{'at um':>10}")
    for prefix, members in groups:
        layers = ",".join(sorted({member[2] for member in members}))
        label = members[0][1] if len(members) == 1 else prefix + "_*"
        print(f"  {label:<16}{len(members):>5}  {layers:<6}{members[0][1]:<20}{members[0][0]:>10.3f}  "
              f"{members[-1][1]:<20}{members[-1][0]:>10.3f}")
        if len(members) == 1:
            continue
        for name, parts in runs(members, lambda item: bus(item[1])[0]):
            bits = [bus(part[1])[1] for part in parts]
            order = f"[{bits[0]}:{bits[-1]}]" if bits[0] is not None else ""
            print(f"      {name + order:<24}{len(parts):>4}  {parts[0][0]:>10.3f} to {parts[-1][0]:.3f}")
    print(f"  free at the start {ordered[0][0] - span[0]:.3f} um, at the end {span[1] - ordered[-1][0]:.3f} um")


def pin_figures(layout, signoff_dir, work):
    path = layout_def(layout, work)
    judged = os.path.join(signoff_dir, "gpc_top", "layout", "final.def")
    if os.path.isfile(judged):
        same = os.path.getsize(judged) == os.path.getsize(path) and sha256(judged) == sha256(path)
        relation = "the layout that sign-off judged" if same else f"not the layout that sign-off judged ({judged})"
    else:
        relation = f"no sign-off export at {judged}"
    print(f"layout {path}, written {utc(path)}, {relation}")
    die, pins = read_def(path)
    left, bottom, right, top = die
    print(f"die {right - left:.3f} x {top - bottom:.3f} um")
    edges = pin_edges(die, pins)
    print_edge("south", edges["south"], (left, right), "west to east")
    print_edge("west", edges["west"], (bottom, top), "south to north")
    for side in ("north", "east"):
        print(f"{side} edge, {len(edges[side])} signal pins")

    print("clock and reset entry")
    found = {name: (side, at, layer) for side, members in edges.items() for at, name, layer in members}
    missing = [name for name in CLOCKS + RESETS if name not in found]
    if missing:
        raise Unread(f"{path}: no pin {', '.join(missing)}")
    for name in CLOCKS + RESETS:
        side, at, layer = found[name]
        axis = "x" if side in ("south", "north") else "y"
        print(f"  {name:<12}{side:<7}{layer:<5}{axis} = {at:.3f} um")
    return pins


# Port budgets

def sdc_lines(path):
    lines = []
    with open(need(path)) as channel:
        for line in channel:
            line = line.split("#")[0].strip()
            sourced = re.fullmatch(r"source \[file join \[file dirname \[info script\]\] (\S+)\]", line)
            if sourced:
                lines += sdc_lines(os.path.join(os.path.dirname(path), sourced.group(1)))
            elif line:
                lines.append(line)
    return lines


def words(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return text.split()


def budget_figures(sdc_files, pins):
    ports = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    for path in sdc_files:
        periods = {}
        driver, load = "BUFx4_ASAP7_75t_L", None
        budgets, bounds = [], []
        for line in sdc_lines(path):
            if match := re.fullmatch(r"clock_at_port (\S+) (\S+)", line):
                periods[match.group(1)] = float(match.group(2))
            elif match := re.fullmatch(r"port_budget (\S+) (\S+) (.+)", line):
                budgets.append((match.group(1), float(match.group(2)), words(match.group(3))))
            elif match := re.fullmatch(r"set ::port_driver (\S+)", line):
                driver = match.group(1)
            elif match := re.fullmatch(r"set_load (\S+) \[all_outputs\]", line):
                load = float(match.group(1))
            elif match := re.fullmatch(r"set_max_delay (?:-ignore_clock_latency )?(\S+) -from \[get_ports (.+)\]", line):
                bounds.append((float(match.group(1)), words(match.group(2))))
        if not periods or not budgets or load is None:
            raise Unread(f"{path}: no clock, port budget or output load read")
        mode = os.path.basename(path)[len("gpc_top_"):-len(".sdc")]
        print(f"mode {mode} ({path}), inputs driven by {driver}, outputs load {load:g} fF")
        for clock, period in periods.items():
            print(f"  clock {clock:<10}period {period:g} ps")
        print(f"  {'ports':<40}{'pins':>5}  {'clock':<10}{'share':>7}{'outside ps':>12}")
        for clock, percent, patterns in budgets:
            if clock not in periods:
                raise Unread(f"{path}: budget on {clock}, which has no clock_at_port")
            # Brackets in a port pattern are bus indices, not a character set
            literal = [re.sub(r"([\[\]])", r"[\1]", pattern) for pattern in patterns]
            count = len({port for port in ports for pattern in literal if fnmatch.fnmatchcase(port, pattern)})
            if not count:
                raise Unread(f"{path}: {' '.join(patterns)} matches no pin of the layout")
            outside = math.ceil(percent * periods[clock] / 10.0) / 10.0
            label = " ".join(patterns) if len(patterns) <= 3 else f"{patterns[0]} .. {patterns[-1]}"
            print(f"  {label:<40}{count:>5}  {clock:<10}{percent:>6g}%{outside:>12.1f}")
        for limit, patterns in bounds:
            print(f"  {' '.join(patterns):<40}{len(patterns):>5}  max delay {limit:g} ps, no hold check")


# Clock insertion

ARRIVAL_TCL = r"""
set corner $::env(CORNER)
source scripts/final_views.tcl
set copies [load_level gpc_top $corner]
puts "copies [llength $copies]"
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_cmd_units -time ps

# Midway between the early and late arrival of the rising edge, as the port
# budgets count it
foreach clock [split $::env(CLOCKS) ,] {
    set times {}
    foreach pin [all_registers -edge_triggered -rise_clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            puts "unread [get_full_name $pin] $early $late"
            exit 1
        }
        lappend times [expr {($early + $late) / 2.0}]
    }
    set count [llength $times]
    if {!$count} {
        puts "arrival $clock 0"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    puts [format "arrival %s %d %.3f %.3f %.3f" $clock $count $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
"""


def clock_figures(revision, signoff_dir, func_sdc, work):
    views = {}
    for corner in CORNERS:
        for level in LEVELS:
            views[corner, level] = (need(os.path.join(signoff_dir, level, "layout", "final.v")),
                                    need(os.path.join(signoff_dir, level, "parasitics", f"{corner}.spef")))
    for level in LEVELS:
        print(f"  {level}: {views['SS', level][0]}, parasitics {os.path.dirname(views['SS', level][1])}, "
              f"written {utc(views['SS', level][1])}")
    script = os.path.join(work, "clock_arrival.tcl")
    with open(script, "w") as channel:
        channel.write(ARRIVAL_TCL)

    # One sta session a corner, side by side
    sessions = {}
    started = time.time()
    for corner in CORNERS:
        env = dict(os.environ, CORNER=corner, SDC=func_sdc, CLOCKS=",".join(CLOCKS),
                   WORK_DIR=os.path.join(work, "sta"))
        for level in LEVELS:
            env[f"NETLIST_{level}"], env[f"SPEF_{level}"] = views[corner, level]
        log = os.path.join(work, f"clock_arrival_{revision}_{corner}.log")
        command = ["timeout", "900", os.environ.get("STA", "sta"), "-no_init", "-no_splash", "-exit", script]
        sessions[corner] = (subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT, env=env), log)
    results = {}
    for corner, (process, log) in sessions.items():
        status = process.wait()
        with open(log) as channel:
            text = channel.read()
        if status:
            raise Unread(f"sta at {corner} exited with {status}{' (time-out)' if status == 124 else ''}, see {log}")
        copies = re.search(r"^copies (\d+)$", text, re.M)
        if not copies or int(copies.group(1)) != 5:
            raise Unread(f"sta at {corner} did not read the five partition copies flat, see {log}")
        for clock in CLOCKS:
            match = re.search(rf"^arrival {clock} (\d+) (\S+) (\S+) (\S+)$", text, re.M)
            if not match:
                raise Unread(f"sta at {corner}: no register on {clock}, see {log}")
            count, mean, early, late = int(match.group(1)), *map(float, match.groups()[1:])
            if early <= 0:
                raise Unread(f"sta at {corner}: {clock} arrives at {early} ps, the clock was not propagated")
            results[clock, corner] = (count, mean, early, late)
    print(f"  sta, flat, {time.time() - started:.0f} s for {len(CORNERS)} corners side by side, logs in {work}")
    print(f"  {'clock':<10}{'corner':<8}{'registers':>10}{'mean ps':>10}{'min ps':>10}{'max ps':>10}")
    for clock in CLOCKS:
        for corner in CORNERS:
            count, mean, early, late = results[clock, corner]
            print(f"  {clock:<10}{corner:<8}{count:>10}{mean:>10.1f}{early:>10.1f}{late:>10.1f}")


# Supplies

def supply_figures(signoff_dir, pins):
    for net in ("VDD", "VSS"):
        if net not in pins:
            raise Unread(f"the layout has no {net} pin")
        shapes = pins[net]["shapes"]
        layers = sorted({shape[0] for shape in shapes})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        width = shapes[0][3] - shapes[0][1]
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
        print(f"  {net} pin: {len(shapes)} straps on {','.join(layers)}, {width:.3f} um wide, "
              f"{pitch:.3f} um pitch, x {centres[0]:.3f} to {centres[-1]:.3f} um")

    with open(need(BUMP_PLAN), "rb") as channel:
        plan = tomllib.load(channel)
    with open(BUMP_PLAN) as channel:
        header = channel.readline().strip("# \n")
    print(f"  feed points from {BUMP_PLAN} ({header})")
    for net in ("VDD", "VSS"):
        points = plan.get("power", {}).get("sources", {}).get(net)
        if not points:
            raise Unread(f"{BUMP_PLAN}: no sources.{net}")
        points = sorted((x, y) for layer, x, y in points)
        bumps = []
        for x, y in points:
            if bumps and bumps[-1][-1][0] == x and y - bumps[-1][-1][1] <= 2.0 + 1e-6:
                bumps[-1].append((x, y))
            else:
                bumps.append([(x, y)])
        columns = sorted({bump[0][0] for bump in bumps})
        rows = sorted({round(sum(point[1] for point in bump) / len(bump), 3) for bump in bumps})
        layers = sorted({point[0] for point in plan["power"]["sources"][net]})
        print(f"  {net}: {len(points)} points on {','.join(layers)} in {len(bumps)} bumps, "
              f"{len(columns)} strap columns x {columns[0]:.3f} to {columns[-1]:.3f} um, "
              f"rows at y {', '.join(f'{row:.1f}' for row in rows)} um")

    print(f"  {'level':<12}{'limit':>7}{'VDD %':>8}{'VDD mV':>8}{'VSS %':>8}{'VSS mV':>8}  supply  verdict")
    limits, shares = {}, {}
    for level in LEVELS:
        with open(need(f"signoff/{level}.limits.toml"), "rb") as channel:
            limits[level] = tomllib.load(channel).get("limits", {}).get("ir_drop_pct")
        if limits[level] is None:
            raise Unread(f"signoff/{level}.limits.toml: no ir_drop_pct")
        drops, supplies = {}, set()
        for net in ("VDD", "VSS"):
            log = need(os.path.join(signoff_dir, level, "ir", f"{net}.log"))
            with open(log) as channel:
                text = channel.read()
            supply = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
            worst = re.search(r"Worstcase IR drop\s*:\s*(\S+) V", text)
            share = re.search(r"Percentage drop\s*:\s*(\S+) %", text)
            if not supply or not worst or not share:
                raise Unread(f"{log}: no IR report")
            drops[net] = (float(share.group(1)), float(worst.group(1)) * 1000)
            supplies.add(float(supply.group(1)))
        shares[level] = {net: drops[net][0] for net in drops}
        report = need(os.path.join(signoff_dir, level, "report.json"))
        with open(report) as channel:
            verdict = json.load(channel)
        check = verdict.get("checks", {}).get("ir", {})
        if check.get("status") is None:
            raise Unread(f"{report}: no ir check")
        power = verdict.get("figures", {}).get("power_mw")
        macros = verdict.get("figures", {}).get("macro_power_mw")
        if not power or macros is None:
            raise Unread(f"{report}: no power figures")
        print(f"  {level:<12}{limits[level]:>6g}%{drops['VDD'][0]:>8.2f}{drops['VDD'][1]:>8.1f}"
              f"{drops['VSS'][0]:>8.2f}{drops['VSS'][1]:>8.1f}  {max(supplies):.2f} V  ir {check['status']}, "
              f"run {verdict.get('verdict')} {utc(report)}, power {power:.1f} mW, of it macros {macros:.1f} mW")
        for item in check.get("items", []):
            print(f"      {item.get('name')}: {item.get('text')}")

    # The drops of the top and of the partition below it add
    partitions = [level for level in LEVELS if level != "gpc_top"]
    for net in ("VDD", "VSS"):
        worst = max(partitions, key=lambda level: shares[level][net])
        print(f"  {net}: top {shares['gpc_top'][net]:.2f} % plus {worst} {shares[worst][net]:.2f} % = "
              f"{shares['gpc_top'][net] + shares[worst][net]:.2f} %, "
              f"limits {limits['gpc_top']:g} % plus {limits[worst]:g} %")


def main():
    parser = argparse.ArgumentParser(description="Figures of the integration notes for one revision")
    parser.add_argument("revision", choices=sorted(REVISIONS))
    parser.add_argument("--layout", help="the top's final DEF or OpenROAD database")
    parser.add_argument("--signoff", help="the sign-off run's folder, with one folder a level")
    parser.add_argument("--work", default="build/integration")
    parser.add_argument("--only", default=",".join(SECTIONS))
    arguments = parser.parse_args()
    chosen = REVISIONS[arguments.revision]
    layout = arguments.layout or chosen["layout"]
    signoff_dir = arguments.signoff or chosen["signoff"]
    sections = arguments.only.split(",")
    if set(sections) - set(SECTIONS):
        parser.error(f"--only takes {','.join(SECTIONS)}")
    os.makedirs(arguments.work, exist_ok=True)

    print(f"== revision {arguments.revision}")
    failed = 0
    pins = None
    for section in SECTIONS:
        if section not in sections:
            continue
        print(f"-- {section}")
        try:
            if section != "clocks" and pins is None:
                pins = pin_figures(layout, signoff_dir, arguments.work) if section == "pins" \
                    else read_def(layout_def(layout, arguments.work))[1]
            if section == "budgets":
                budget_figures([chosen["func_sdc"], SHIFT_SDC], pins)
            elif section == "clocks":
                clock_figures(arguments.revision, signoff_dir, chosen["func_sdc"], arguments.work)
            elif section == "supply":
                supply_figures(signoff_dir, pins)
        except (Unread, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
            print(f"FAIL  {arguments.revision} {section}: {error}")
            failed += 1
    if failed:
        print(f"== revision {arguments.revision}: {failed} sections unread")
        sys.exit(1)
    print(f"== revision {arguments.revision}: every figure read")


if __name__ == "__main__":
    main()
