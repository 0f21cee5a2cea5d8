import csv
import json
import math
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def read_split(path):
    text = open(path).read()
    parts = re.split(r"^## (.*)$", text, flags=re.M)
    records = {}
    for title, body in zip(parts[1::2], parts[2::2]):
        words = title.split()
        if words[0] == "clocks":
            continue
        port, direction, delay = words
        checks = json.loads(body)["checks"] if body.strip() else []
        if not checks:
            records[(port, delay)] = None
            continue
        records[(port, delay)] = split_path(direction, checks[0])
    return records


def place(point):
    return (point.get("x", 0.0) * 1e6, point.get("y", 0.0) * 1e6)


def wire(path):
    length = 0.0
    for before, after in zip(path, path[1:]):
        (x1, y1), (x2, y2) = place(before), place(after)
        length += abs(x2 - x1) + abs(y2 - y1)
    return length


def cells(path, skip):
    names = []
    for point in path:
        if point["instance"] and point["instance"] not in names and point["instance"] != skip:
            names.append(point["instance"])
    return [(name, next(point["cell"] for point in path if point["instance"] == name)) for name in names]


# clock arrival at the port's register, the register's own delay or constraint, and the cells and wires between
# the register and the pin, in ns, signed so that a larger value is a later output or a larger constraint
def split_path(direction, check):
    ns = 1e9
    source = check["source_path"]
    if direction == "output":
        clock_path = check["source_clock_path"]
        clock = clock_path[-1]["arrival"] * ns if clock_path else 0.0
        register = source[0]["instance"]
        own = source[0]["arrival"] * ns - clock
        between = check["data_arrival_time"] * ns - source[0]["arrival"] * ns
        total = check["data_arrival_time"] * ns
        margin = 0.0
    else:
        clock_path = check.get("target_clock_path", [])
        clock = clock_path[-1]["arrival"] * ns if clock_path else 0.0
        register = source[-1]["instance"]
        between = check["data_arrival_time"] * ns - source[0]["arrival"] * ns
        margin = check["margin"] * ns
        if check["path_type"] == "max":
            own, total, clock = margin, between + margin - clock, -clock
        else:
            own, total, between = margin, clock + margin - between, -between
    return {
        "register": register,
        "endpoint": check["endpoint"] if direction != "output" else check["startpoint"],
        "register_place": place(source[0] if direction == "output" else source[-1]),
        "pin_place": place(source[-1] if direction == "output" else source[0]),
        "clock": clock,
        "own": own,
        "between": between,
        "total": total,
        "wire": wire(source),
        "cells": cells(source, register),
        "slack": check.get("slack", 0.0) * ns,
    }


def group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# the part of a change that decides a failing table
CAUSES = {
    "clock": "clock arrival at the port register",
    "own": "register clock-to-output or constraint",
    "between": "cells and wires between register and pin",
}


def cause(pin, old, new, earlier):
    sign = -1 if earlier else 1
    changes = {part: new[part] - old[part] for part in CAUSES}
    part = max(changes, key=lambda name: sign * changes[name])
    name = CAUSES[part]
    if old["register"] != new["register"]:
        name = "other register (%s)" % ("chain end" if pin.startswith("scan_") else "worst path")
    elif pin.startswith("rst_"):
        name = "reset tree: " + name
    return name, changes


def main():
    old_folder, new_folder, tables_path = sys.argv[1:4]
    splits = {}
    for corner in CORNERS:
        splits[corner] = (read_split("%s/port_split_%s.txt" % (old_folder, corner)),
                          read_split("%s/port_split_%s.txt" % (new_folder, corner)))
    writer = csv.writer(sys.stdout)
    writer.writerow(["corner", "pin", "related_pin", "timing_type", "table", "change_ns", "path", "cause",
                     "clock_ns", "register_ns", "between_ns", "total_ns", "wire_um_old", "wire_um_new",
                     "cells_old", "cells_new", "register_old", "register_new"])
    summary = {}
    for row in csv.DictReader(open(tables_path)):
        corner, pin = row["corner"], row["pin"]
        if row["table"] == "capacitance":
            name = "pin load: port net without a buffer at the pin"
            summary[(corner, group(pin), name)] = summary.get((corner, group(pin), name), 0) + 1
            writer.writerow([corner, pin, "", "", "capacitance", row["change_ns"], "", name] + [""] * 10)
            continue
        old_split, new_split = splits[corner]
        timing_type = row["timing_type"]
        earlier = float(row["change_ns"]) < 0
        delay = "min" if "hold" in timing_type or "removal" in timing_type or earlier else "max"
        old, new = old_split.get((pin, delay)), new_split.get((pin, delay))
        if old is None or new is None:
            name = "clock tree" if pin.startswith("clk_") else "no path"
            summary[(corner, group(pin), name)] = summary.get((corner, group(pin), name), 0) + 1
            writer.writerow([corner, pin, row["related_pin"], timing_type, row["table"], row["change_ns"], delay,
                             name] + [""] * 10)
            continue
        name, changes = cause(pin, old, new, earlier)
        summary[(corner, group(pin), name)] = summary.get((corner, group(pin), name), 0) + 1
        writer.writerow([corner, pin, row["related_pin"], timing_type, row["table"], row["change_ns"], delay, name,
                         "%.3f" % changes["clock"], "%.3f" % changes["own"], "%.3f" % changes["between"],
                         "%.3f" % (new["total"] - old["total"]), "%.0f" % old["wire"], "%.0f" % new["wire"],
                         " ".join(cell for _, cell in old["cells"]), " ".join(cell for _, cell in new["cells"]),
                         "%s@%.0f,%.0f" % ((old["register"],) + old["register_place"]),
                         "%s@%.0f,%.0f" % ((new["register"],) + new["register_place"])])


    if len(sys.argv) > 4:
        with open(sys.argv[4], "w") as file:
            summary_writer = csv.writer(file)
            summary_writer.writerow(["corner", "pin_group", "cause", "tables"])
            for key in sorted(summary):
                summary_writer.writerow(list(key) + [summary[key]])


if __name__ == "__main__":
    main()
