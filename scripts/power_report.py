#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

signoff_dir, out_dir, config = sys.argv[1:4]
paths = {
    "instances": "power/instances.tsv",
    "activity": "activity/activity.tcl",
    "report": "report.json",
    "layout": "layout/final.odb",
}
paths = {key: os.path.join(signoff_dir, path) for key, path in paths.items()}
paths["config"] = config
for path in paths.values():
    if not os.path.isfile(path):
        sys.exit("FAIL missing input %s" % path)
os.makedirs(out_dir, exist_ok=True)

GROUPS = ["clock", "sequential", "combinational", "macro"]
REPAIR = re.compile(r"(rebuffer|fanout|hold|input|output|load_slew|split)\d+$")
FLOP = re.compile(r"sg13g2_(s?df|dl[hl])")
NUMBER = re.compile(r"-?[0-9.]+$")


def plain(name):
    return name.replace("\\", "")


def mw(value):
    return "%.3f" % (1e3 * value)


def code(name):
    return "``%s``" % name


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.rjust(width) if NUMBER.match(cell) else cell.ljust(width)
                         for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in cells[1:]] + [rule]) + "\n"


def write(name, text):
    with open(os.path.join(out_dir, name), "w") as handle:
        handle.write(text)


# sign-off figures
instances = {}
with open(paths["instances"]) as handle:
    if handle.readline().split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit("FAIL unexpected header in %s" % paths["instances"])
    for line in handle:
        name, cell, *power = line.rstrip("\n").split("\t")
        instances[name] = (cell, [float(value) for value in power])

activity = {}
pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
with open(paths["activity"]) as handle:
    for line in handle:
        match = pattern.match(line.strip())
        if line.startswith("set ") and not match:
            sys.exit("FAIL unparsed activity line: %s" % line.strip())
        if match:
            activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
if "clk_core" not in activity:
    sys.exit("FAIL no clk_core activity in %s" % paths["activity"])
core_rate = activity["clk_core"][0] / 2

with open(paths["report"]) as handle:
    figures = json.load(handle)["figures"]

# The sign-off adds a fixed power to each SRAM, because the SRAM's Liberty gives it almost none.
with open(paths["config"], "rb") as handle:
    bounds = tomllib.load(handle)["power"].get("macro_mw", {})
sram_bound = {name: bounds[cell] / 1e3 for name, (cell, power) in instances.items() if cell in bounds}

# clock networks and drivers from the layout
gates_file = os.path.join(out_dir, "power_gates.tsv")
wires_file = os.path.join(out_dir, "clock_wires.csv")
environment = dict(os.environ, POWER_ODB=paths["layout"], POWER_GATES=gates_file, POWER_WIRES=wires_file)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_gates.tcl")
with open(os.path.join(out_dir, "power_gates.log"), "w") as log:
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", script],
                            env=environment, stdout=log, stderr=subprocess.STDOUT)
if result.returncode:
    sys.exit("FAIL connectivity script exited with %d" % result.returncode)

drivers = defaultdict(list)
clock_nets = {}
tree = {}
gates = {}
sinks = {}
with open(gates_file) as handle:
    for line in handle:
        kind, name, *fields = line.rstrip("\n").split("\t")
        name = plain(name)
        if kind == "driver":
            drivers[name].append((fields[0], plain(fields[1]), int(fields[2])))
        elif kind == "net":
            clock_nets[name] = (fields[0], plain(fields[1]))
        elif kind in ("tree", "gate"):
            tree[name] = (fields[0], fields[1], plain(fields[2]))
            if kind == "gate":
                gates[name] = (fields[1], plain(fields[2]))
        elif kind == "sink":
            sinks[name] = (fields[0], fields[1], plain(fields[2]), fields[3])
idle_nets = {net for outputs in drivers.values() for _, net, loads in outputs if loads == 0}
wires = {}
with open(wires_file) as handle:
    for line in handle:
        if line.startswith("drt:"):
            _, net, length, _ = line.split()
            wires[plain(net)] = float(length)
for part, found in [("drivers", drivers), ("clock nets", clock_nets), ("clock gates", gates),
                    ("clock sinks", sinks), ("clock wires", wires)]:
    if not found:
        sys.exit("FAIL no %s in the layout" % part)


def group(name):
    cell = instances[name][0]
    if not cell.startswith("sg13g2_"):
        return "macro"
    if name in tree:
        return "clock"
    if FLOP.match(cell):
        return "sequential"
    return "combinational"


# power by group
totals = {key: [0.0] * 5 for key in GROUPS}
for name, (cell, power) in instances.items():
    power = power[:3] + [sram_bound.get(name, 0.0), power[3] + sram_bound.get(name, 0.0)]
    totals[group(name)] = [sum(pair) for pair in zip(totals[group(name)], power)]
rows = []
failed = []
for key in GROUPS + ["total"]:
    power = [sum(totals[each][index] for each in GROUPS) for index in range(5)] if key == "total" else totals[key]
    reported = figures["power_mw" if key == "total" else key + "_power_mw"] / 1e3
    difference = 100 * (power[4] - reported) / reported
    rows.append([key] + [mw(value) for value in power] + [mw(reported), "%.2f" % difference])
    if abs(difference) > 1:
        failed.append(key)
text = table(["group", "internal mW", "switching mW", "leakage mW", "SRAM bound mW", "total mW", "sign-off mW",
              "difference %"], rows)
text += "\nThe macro group holds the SRAMs, and the clock group every cell that drives a clock net (tree buffers, "
text += "inverters and clock gates). The other flip-flops are sequential, and the rest is combinational.\n"
write("groups.rst", text)
if failed:
    sys.exit("FAIL power by group differs from the sign-off's by more than 1%: " + " ".join(failed))


# power by unit
def unit(name):
    match = re.match(r"(u_(?:trigger|lane)\[\d+\]\.u_unit|u_\w+)\.", name)
    if match:
        return match.group(1)
    if name in tree:
        return "clock tree"
    if REPAIR.match(name):
        return "repair buffers"
    return "top level"


units = defaultdict(lambda: {"flops": 0, "sequential": 0.0, "combinational": 0.0, "gates": 0.0, "srams": 0.0})
for name, (cell, power) in instances.items():
    row = units[unit(name)]
    if group(name) == "macro":
        row["srams"] += power[3] + sram_bound.get(name, 0.0)
    elif name in gates:
        row["gates"] += power[3]
    elif FLOP.match(cell):
        row["flops"] += 1
        row["sequential"] += power[3]
    else:
        row["combinational"] += power[3]
total_power = sum(power[3] for cell, power in instances.values()) + sum(sram_bound.values())
rows = []
for name, row in sorted(units.items(), key=lambda item: -sum(list(item[1].values())[1:])):
    power = sum(list(row.values())[1:])
    rows.append([name, row["flops"], mw(row["sequential"]), mw(row["combinational"]), mw(row["gates"]),
                 mw(row["srams"]), mw(power), "%.1f" % (100 * power / total_power)])
write("units.rst", table(["unit", "flops", "sequential mW", "combinational mW", "clock gates mW", "SRAM mW",
                          "total mW", "share %"], rows))

# nets with the most switching power
# The clock nets fill the first list, so a second one leaves them out.
text = ""
for selection in [instances, {name: value for name, value in instances.items() if name not in tree}]:
    rows = []
    for name, (cell, power) in sorted(selection.items(), key=lambda item: -item[1][1][1])[:30]:
        outputs = drivers[name]
        net = code(outputs[0][1]) if len(outputs) == 1 else "%d outputs" % len(outputs)
        fanout = sum(each[2] for each in outputs)
        toggles = sum(activity["%s.%s" % (name, each[0])][0] for each in outputs)
        rows.append([net, code(name), cell, fanout, mw(power[1]), "%.1f" % (toggles / 1e6),
                     "%.3f" % (toggles / core_rate)])
    text += "\n" * bool(text) + table(["net", "driver", "cell", "fanout", "switching mW", "toggles/us",
                                        "per clk_core cycle"], rows)
write("nets.rst", text)

# clock gates and their flops
flops = {name: sink for name, sink in sinks.items() if FLOP.match(sink[0]) and sink[3] == "CLK"}
gated = defaultdict(list)
for name, (cell, clock, gate, pin) in flops.items():
    gated[gate].append(name)
others = defaultdict(int)
for name, (cell, clock, gate, pin) in sinks.items():
    others[gate] += name not in flops
below = defaultdict(float)
for name, (cell, clock, gate) in tree.items():
    while gate != "-":
        below[gate] += instances[name][1][3]
        gate = gates[gate][1]
rows = []
summary = defaultdict(lambda: [0, 0.0])
for name in sorted(gates):
    clock = gates[name][0]
    duty = activity[name + ".GATE"][1]
    ratio = activity[name + ".GCLK"][0] / activity[name + ".CLK"][0]
    power = sum(instances[flop][1][3] for flop in gated[name])
    rows.append([code(name.removesuffix(".u_cell")), clock, len(gated[name]), others[name], "%.4f" % duty,
                 "%.4f" % ratio, mw(power), mw(instances[name][1][3] + below[name])])
    key = "gated, enable duty above 0.95" if duty > 0.95 else "gated"
    summary[key][0] += len(gated[name])
    summary[key][1] += power
text = table(["clock gate", "clock", "flops", "other sinks", "enable duty", "GCLK/CLK", "flops mW",
              "gate and tree mW"], rows)

registers = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for name in gated["-"]:
    owner = unit(name)
    register = name[len(owner) + 1:] if name.startswith(owner + ".") else name
    register = re.sub(r"\[\d+\]|(?<=^spare_)\d+_", "", register.split("$")[0])
    clock_rate = activity[name + ".CLK"][0] / 2
    entry = registers[(owner, register)]
    entry[0] += 1
    entry[1] += clock_rate
    entry[2] += activity[name + ".Q"][0] / clock_rate
    entry[3] += instances[name][1][3]
    summary["ungated"][0] += 1
    summary["ungated"][1] += instances[name][1][3]
rows = [[owner, code(register), count, "%.1f" % (clock_rate / count / 1e6), "%.4f" % (toggles / count), mw(power)]
        for (owner, register), (count, clock_rate, toggles, power)
        in sorted(registers.items(), key=lambda item: -item[1][3])]
text += "\n" + table(["unit", "register", "flops", "clock MHz", "Q toggles per cycle", "mW"], rows)
text += "\n" + table(["flops", "count", "mW"],
                     [[key, count, mw(power)] for key, (count, power) in sorted(summary.items())])
effective = summary["ungated"][0] + summary["gated, enable duty above 0.95"][0]
text += "\nEffectively ungated: %d of %d flops.\n" % (effective, len(flops))
write("gating.rst", text)


# clock tree
def branch(clock, gate):
    return clock if gate == "-" else clock + " gated"


levels = defaultdict(lambda: defaultdict(int))
sizes = defaultdict(lambda: defaultdict(int))
power = defaultdict(lambda: [0.0] * 4)
length = defaultdict(float)
for name, (cell, clock, gate) in tree.items():
    key = branch(clock, name if name in gates else gate)
    match = re.match(r"clkbuf_(leaf|\d+)_", name)
    level = match.group(1) if match else "gate" if name in gates else "root" if name.endswith("_root") else "other"
    levels[level][key] += 1
    sizes[cell][key] += 1
    power[key] = [sum(pair) for pair in zip(power[key], instances[name][1])]
# a clock net that drives nothing has no wire
for net, (clock, gate) in clock_nets.items():
    if net not in wires and net in idle_nets:
        continue
    length[branch(clock, gate)] += wires[net]
keys = sorted(power)
rows = [[key, sum(sizes[cell][key] for cell in sizes), "%.0f" % length[key]] + [mw(value) for value in power[key]]
        for key in keys]
text = table(["clock", "cells", "wire um", "internal mW", "switching mW", "leakage mW", "total mW"], rows)
text += "\n" + table(["cell"] + keys, [[cell] + [sizes[cell][key] for key in keys] for cell in sorted(sizes)])
order = sorted(levels, key=lambda level: (not level.isdigit(), int(level) if level.isdigit() else level))
text += "\n" + table(["level"] + keys, [[level] + [levels[level][key] for key in keys] for level in order])
write("clock_tree.rst", text)

for name in ["groups.rst", "units.rst", "nets.rst", "gating.rst", "clock_tree.rst"]:
    if os.path.getsize(os.path.join(out_dir, name)) == 0:
        sys.exit("FAIL empty section %s" % name)
print("power report written to %s" % out_dir)
