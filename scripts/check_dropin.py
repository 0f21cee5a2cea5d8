import csv
import hashlib
import json
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CLOCKS = ["clk_core", "clk_reg"]
BOUND = 0.05
PERIODS = {"clk_core": 7.5, "clk_reg": 20.0}
LIMITS = {"minimum_period": 1.0, "min_pulse_width": 0.5}
SHOWN = 10

# An input pin may grow by the load that delays a drive-2 buffer (sg13g2_buf_2) by 0.05 ns at slow. Its cell_rise
# rises 2.39 ns/pF from 1 to 47 fF at 0.0966 ns input slew.
CAPACITANCE_BOUND = 0.021
CAPACITANCES = ["capacitance", "rise_capacitance", "fall_capacitance"]
LOAD_UNITS = {"pf": 1.0, "ff": 0.001}

passed = 0
failed = 0
failing_tables = []


def report(name, ok, detail, lines=()):
    global passed, failed
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    for line in list(lines)[:SHOWN]:
        print("  " + line)
    if len(lines) > SHOWN:
        print("  and %d more" % (len(lines) - SHOWN))
    if ok:
        passed += 1
    else:
        failed += 1


def read(path):
    with open(path) as file:
        return file.read()


# lef
def lef_number(token):
    try:
        return str(round(float(token) * 1000))
    except (ValueError, OverflowError):
        return token


def read_lef(path):
    tokens = re.sub(r"#[^\n]*", "", read(path)).split()
    macros = {}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tuple(lef_number(token) for token in tokens[position:end])
        position = end + 1
        return words

    while position < len(tokens):
        token = tokens[position]
        if token == "MACRO":
            name = tokens[position + 1]
            position += 2
            outline = {"ORIGIN": ("ORIGIN", "0", "0")}
            pins = {}
            while tokens[position] != "END":
                if tokens[position] == "PIN":
                    pin = tokens[position + 1]
                    position += 2
                    properties = set()
                    ports = []
                    while tokens[position] != "END":
                        if tokens[position] == "PORT":
                            position += 1
                            shapes = []
                            layer = ""
                            while tokens[position] != "END":
                                words = statement()
                                if words[0] == "LAYER":
                                    layer = words[1]
                                else:
                                    shapes.append((layer,) + words)
                            position += 1
                            ports.append(tuple(sorted(shapes)))
                        else:
                            words = statement()
                            if not words[0].startswith("ANTENNA"):
                                properties.add(words)
                    if tokens[position + 1] != pin:
                        raise ValueError("pin %s closed as %s" % (pin, tokens[position + 1]))
                    position += 2
                    pins[pin] = (frozenset(properties), tuple(sorted(ports)))
                elif tokens[position] == "OBS":
                    while tokens[position] != "END":
                        statement()
                    position += 1
                else:
                    words = statement()
                    outline[words[0]] = words
            if tokens[position + 1] != name:
                raise ValueError("macro %s closed as %s" % (name, tokens[position + 1]))
            position += 2
            macros[name] = (outline, pins)
        elif token in ("END", "UNITS", "PROPERTYDEFINITIONS"):
            position += 2 if token == "END" else 1
        else:
            statement()
    return macros


def shown(words):
    return " ".join(word if not re.fullmatch(r"-?\d+", word) else "%g" % (int(word) / 1000) for word in words)


def compare_lef(old_path, new_path):
    try:
        old_macros = read_lef(old_path)
        new_macros = read_lef(new_path)
    except (OSError, ValueError, IndexError) as error:
        report("lef_outline", False, "cannot read the LEF: %s" % error)
        report("lef_pins", False, "cannot read the LEF")
        return
    if len(old_macros) != 1 or sorted(old_macros) != sorted(new_macros):
        report("lef_outline", False, "macros %s, release 3.0 %s" % (sorted(new_macros), sorted(old_macros)))
        report("lef_pins", False, "no macro to compare")
        return
    name = next(iter(old_macros))
    old_outline, old_pins = old_macros[name]
    new_outline, new_pins = new_macros[name]

    # outline
    differences = []
    for key in sorted(set(old_outline) | set(new_outline)):
        if old_outline.get(key) != new_outline.get(key):
            missing = (key, "missing")
            differences.append("now %s, was %s" % (shown(new_outline.get(key, missing)),
                                                  shown(old_outline.get(key, missing))))
    if "SIZE" not in old_outline:
        differences.append("release 3.0 gives no SIZE")
    if differences:
        report("lef_outline", False, "%d statements differ" % len(differences), differences)
    else:
        size = shown(new_outline["SIZE"])
        report("lef_outline", True, "%s, %s of macro %s" % (size, shown(new_outline["ORIGIN"]), name))

    # pins
    differences = []
    for pin in sorted(set(old_pins) | set(new_pins)):
        if pin not in new_pins:
            differences.append("pin %s is missing" % pin)
        elif pin not in old_pins:
            differences.append("pin %s is not in release 3.0" % pin)
        elif old_pins[pin][0] != new_pins[pin][0]:
            detail = ["now %s" % shown(words) for words in sorted(new_pins[pin][0] - old_pins[pin][0])]
            detail += ["was %s" % shown(words) for words in sorted(old_pins[pin][0] - new_pins[pin][0])]
            differences.append("pin %s changed: %s" % (pin, ", ".join(detail)))
        elif old_pins[pin][1] != new_pins[pin][1]:
            old_shapes = {shape for port in old_pins[pin][1] for shape in port}
            new_shapes = {shape for port in new_pins[pin][1] for shape in port}
            detail = ["now %s" % shown(shape) for shape in sorted(new_shapes - old_shapes)[:2]]
            detail += ["was %s" % shown(shape) for shape in sorted(old_shapes - new_shapes)[:2]]
            differences.append("pin %s moved: %s" % (pin, ", ".join(detail) or "ports regrouped"))
    if differences or not old_pins:
        count = len(set(old_pins) | set(new_pins))
        report("lef_pins", False, "%d of %d pins differ" % (len(differences), count), differences)
    else:
        report("lef_pins", True, "%d pins as in release 3.0" % len(old_pins))


# clock arrivals
def compare_arrivals(reference_path, report_path, views):
    try:
        rows = [row for row in csv.reader(line for line in open(reference_path) if not line.startswith("#"))]
        reference = {(row[0], row[1]): float(row[2]) for row in rows[1:]}
        if rows[0] != ["clock", "corner", "arrival_ns"] or any(len(row) != 3 for row in rows):
            raise ValueError("unexpected columns")
    except (OSError, ValueError, IndexError) as error:
        reference = {}
        report("arrivals_reference", False, "cannot read %s: %s" % (reference_path, error))
    try:
        signoff = json.loads(read(report_path))
        figures = signoff["figures"]
        digests = set(signoff["inputs"].values())
    except (OSError, ValueError, KeyError) as error:
        figures = {}
        report("arrivals_record", False, "cannot read %s: %s" % (report_path, error))
    else:
        # The arrivals must come from the sign-off of the layout whose views are compared.
        missing = [os.path.basename(path) for path in views
                   if not os.path.isfile(path) or hashlib.sha256(open(path, "rb").read()).hexdigest() not in digests]
        report("arrivals_record", not missing, "%s judged these views" % report_path if not missing
               else "%s judged other views than %s" % (report_path, ", ".join(missing)))

    for clock in CLOCKS:
        for corner in CORNERS:
            name = "clock_arrival %s %s" % (clock, corner)
            figure = "clock_arrival_%s_func_%s_ns" % (clock, corner)
            if (clock, corner) not in reference:
                report(name, False, "no release 3.0 figure")
            elif not isinstance(figures.get(figure), (int, float)):
                report(name, False, "no figure %s in the sign-off report" % figure)
            else:
                change = figures[figure] - reference[(clock, corner)]
                report(name, abs(change) <= BOUND, "%.3f ns, release 3.0 %.3f ns, change %+.3f ns"
                       % (figures[figure], reference[(clock, corner)], round(change, 3) + 0.0))


# liberty
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def parse_group(tokens, position):
    statements = []
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            statements.append((name, None, " ".join(tokens[position + 2:end]).strip('"'), None))
            position = end + 1
            continue
        if tokens[position + 1] != "(":
            raise ValueError("unexpected %s after %s" % (tokens[position + 1], name))
        end = tokens.index(")", position)
        arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
        position = end + 1
        if tokens[position] == "{":
            body, position = parse_group(tokens, position + 1)
            statements.append((name, arguments, None, body))
            position += 1
        else:
            statements.append((name, arguments, None, None))
            if tokens[position] == ";":
                position += 1
    return statements, position


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text) + ["}"]
    statements, position = parse_group(tokens, 0)
    if position != len(tokens) - 1 or len(statements) != 1 or statements[0][0] != "library":
        raise ValueError("not one library group")
    library = statements[0][3]
    units = {name: value for name, _, value, _ in library if value is not None}
    if units.get("time_unit") != "1ns":
        raise ValueError("time unit %s" % units.get("time_unit"))
    load_units = [arguments for name, arguments, _, body in library if name == "capacitive_load_unit" and body is None]
    if len(load_units) != 1 or len(load_units[0]) != 2 or load_units[0][1].lower() not in LOAD_UNITS:
        raise ValueError("capacitive load unit %s" % (load_units[0] if load_units else "missing"))
    load_unit = float(load_units[0][0]) * LOAD_UNITS[load_units[0][1].lower()]
    templates = {}
    for name, arguments, _, body in library:
        if name == "lu_table_template":
            templates[arguments[0]] = {key: value if value is not None else numbers(arguments_[0])
                                       for key, arguments_, value, _ in body}
    cells = [body for name, _, _, body in library if name == "cell"]
    if len(cells) != 1:
        raise ValueError("%d cells" % len(cells))

    pins = []
    for name, arguments, _, body in cells[0]:
        if name == "pin":
            pins.append((arguments[0], body, {}))
        elif name == "bus":
            shared = {key: value for key, _, value, _ in body if value is not None}
            pins += [(arguments_[0], body_, shared) for name_, arguments_, _, body_ in body if name_ == "pin"]
            if any(name_ == "timing" for name_, _, _, _ in body):
                raise ValueError("timing on bus %s" % arguments[0])

    # input capacitance in pF, bus members taking the bus's attributes
    capacitances = {}
    for pin, body, shared in pins:
        attributes = {**shared, **{key: value for key, _, value, _ in body if value is not None}}
        if attributes.get("direction") in ("input", "inout"):
            capacitances[pin] = {key: float(attributes[key]) * load_unit for key in CAPACITANCES if key in attributes}

    arcs = {}
    for pin, body, _ in pins:
        for name, _, _, group in body:
            if name != "timing":
                continue
            attributes = sorted((key, value) for key, _, value, _ in group if value is not None)
            key = pin + " " + " ".join("%s=%s" % pair for pair in attributes if pair[0] != "timing_sense")
            while key in arcs:
                key += " again"
            tables = {}
            for table, arguments, _, content in group:
                if content is None:
                    continue
                template = templates.get(arguments[0], {}) if arguments[0] != "scalar" else {}
                if arguments[0] != "scalar" and not template:
                    raise ValueError("%s: no template %s" % (key, arguments[0]))
                fields = {}
                for field, arguments_, _, _ in content:
                    if arguments_ is None:
                        raise ValueError("%s %s: attribute %s" % (key, table, field))
                    fields[field] = [value for row in arguments_ for value in numbers(row)]
                first = fields.get("index_1", template.get("index_1", [0.0]))
                second = fields.get("index_2", template.get("index_2", [0.0]))
                variables = (template.get("variable_1"), template.get("variable_2"))
                if str(variables[0]).endswith("capacitance"):
                    first = [value * load_unit for value in first]
                if str(variables[1]).endswith("capacitance"):
                    second = [value * load_unit for value in second]
                values = fields.get("values", [])
                if len(values) != len(first) * len(second):
                    raise ValueError("%s %s: %d values for a table of %d by %d"
                                     % (key, table, len(values), len(first), len(second)))
                tables[table] = (variables, first, second, values)
            arcs[key] = tables
    return arcs, capacitances


def interpolate(index, value, table):
    if len(index) == 1:
        return table(0)
    below = max(0, min(len(index) - 2, sum(1 for point in index if point <= value) - 1))
    low, high = index[below], index[below + 1]
    weight = (value - low) / (high - low)
    return table(below) * (1 - weight) + table(below + 1) * weight


def lookup(first, second, values, x, y):
    columns = len(second)
    return interpolate(first, x, lambda row: interpolate(second, y, lambda column: values[row * columns + column]))


def arc_field(key, field):
    match = re.search(r" %s=(\S+)" % field, key)
    return match.group(1) if match else ""


def compare_liberty(corner, old_arcs, new_arcs):
    problems = []
    kinds = {"delay or constraint": 0, "transition": 0, "arc or table": 0}
    entries = 0
    largest = (0.0, "none")

    def problem(kind, key, table, change, text):
        problems.append(text)
        kinds[kind] += 1
        failing_tables.append((corner, key.split()[0], arc_field(key, "related_pin"), arc_field(key, "timing_type"),
                               table, change, key))

    for key in sorted(set(old_arcs) | set(new_arcs)):
        if key not in new_arcs:
            problem("arc or table", key, "", None, "arc %s is missing" % key)
            continue
        if key not in old_arcs:
            problem("arc or table", key, "", None, "arc %s is not in release 3.0" % key)
            continue
        for table in sorted(set(old_arcs[key]) | set(new_arcs[key])):
            if table not in old_arcs[key] or table not in new_arcs[key]:
                problem("arc or table", key, table, None, "arc %s: table %s in one model only" % (key, table))
                continue
            if not (table.endswith("_constraint") or table in ("cell_rise", "cell_fall", "rise_transition",
                                                                 "fall_transition")):
                problem("arc or table", key, table, None, "arc %s: table %s not judged" % (key, table))
                continue
            old_variables, old_first, old_second, old_values = old_arcs[key][table]
            new_variables, new_first, new_second, new_values = new_arcs[key][table]
            if old_variables != new_variables:
                problem("arc or table", key, table, None, "arc %s %s: variables %s, release 3.0 %s"
                        % (key, table, new_variables, old_variables))
                continue

            # Where the index points moved, the new table is read at release 3.0's points.
            latest = 0.0
            earliest = 0.0
            for row, x in enumerate(old_first):
                for column, y in enumerate(old_second):
                    old = old_values[row * len(old_second) + column]
                    new = lookup(new_first, new_second, new_values, x, y)
                    change = new - old
                    entries += 1
                    if abs(change) > abs(largest[0]):
                        largest = (change, "%s %s" % (key, table))
                    latest = max(latest, change)
                    earliest = min(earliest, change)

            # The clock pins' period and pulse width need only fit the chip's clocks. A larger setup or hold
            # constraint costs the chip, and so does a later or slower output at any corner or an earlier one at
            # the fast corner, whose model the chip's hold check reads.
            timing_type = arc_field(key, "timing_type")
            if timing_type in LIMITS:
                pin = key.split()[0]
                limit = LIMITS[timing_type] * PERIODS[pin]
                worst = max(lookup(new_first, new_second, new_values, x, y) for x in old_first for y in old_second)
                if worst > limit:
                    problem("delay or constraint", key, table, latest,
                            "arc %s %s: %.3f ns, over %.3f ns" % (key, table, worst, limit))
            elif table.endswith("_constraint"):
                if latest > BOUND:
                    problem("delay or constraint", key, table, latest,
                            "arc %s %s: larger by %.3f ns" % (key, table, latest))
            elif table.endswith("_transition"):
                if latest > BOUND:
                    problem("transition", key, table, latest, "arc %s %s: slower by %.3f ns" % (key, table, latest))
            else:
                if latest > BOUND:
                    problem("delay or constraint", key, table, latest,
                            "arc %s %s: later by %.3f ns" % (key, table, latest))
                if earliest < -BOUND and corner.startswith("fast"):
                    problem("delay or constraint", key, table, earliest,
                            "arc %s %s: earlier by %.3f ns" % (key, table, -earliest))
    change = round(largest[0], 3) + 0.0
    summary = "%d arcs, %d entries, largest change %+.3f ns (%s)" % (len(old_arcs), entries, change, largest[1])
    counts = ", ".join("%d %s" % (count, kind) for kind, count in kinds.items())
    report("liberty %s" % corner, not problems and bool(old_arcs), summary if not problems
           else "%d problems (%s), %s" % (len(problems), counts, summary), problems)


def compare_capacitance(corner, old_pins, new_pins):
    problems = []
    largest = (0.0, "none")
    for pin in sorted(set(old_pins) | set(new_pins)):
        if pin not in new_pins:
            problems.append((float("inf"), pin, None, "pin %s is no longer an input" % pin))
            continue
        if pin not in old_pins:
            problems.append((float("inf"), pin, None, "pin %s is not an input in release 3.0" % pin))
            continue

        # A rise or fall capacitance that is not given is the pin's capacitance.
        worst = None
        for attribute in CAPACITANCES:
            if attribute not in old_pins[pin] and attribute not in new_pins[pin]:
                continue
            old = old_pins[pin].get(attribute, old_pins[pin].get("capacitance"))
            new = new_pins[pin].get(attribute, new_pins[pin].get("capacitance"))
            if old is None or new is None:
                worst = None
                break
            if worst is None or new - old > worst[0]:
                worst = (new - old, attribute, new, old)
        if worst is None:
            problems.append((float("inf"), pin, None, "pin %s: no capacitance to compare" % pin))
            continue
        if abs(worst[0]) > abs(largest[0]):
            largest = (worst[0], "%s %s" % (pin, worst[1]))
        if worst[0] > CAPACITANCE_BOUND:
            change, attribute, new, old = worst
            problems.append((change, pin, change, "pin %s %s: larger by %.4f pF (%.4f pF, release 3.0 %.4f pF)"
                             % (pin, attribute, change, new, old)))

    # largest first, so the worst pins are shown
    problems.sort(key=lambda item: -item[0])
    for _, pin, change, _ in problems:
        failing_tables.append((corner, pin, "", "", "capacitance", change, ""))
    summary = "largest change %+.4f pF (%s)" % (round(largest[0], 4) + 0.0, largest[1])
    count = len(set(old_pins) | set(new_pins))
    report("capacitance %s" % corner, not problems and bool(old_pins),
           "%d input pins, %s" % (count, summary) if not problems
           else "%d of %d input pins over release 3.0's by more than %.3f pF, %s"
           % (len(problems), count, CAPACITANCE_BOUND, summary), [item[3] for item in problems])


def write_arrivals(report_path):
    figures = json.loads(read(report_path))["figures"]
    print("clock,corner,arrival_ns")
    for clock in CLOCKS:
        for corner in CORNERS:
            print("%s,%s,%.6f" % (clock, corner, figures["clock_arrival_%s_func_%s_ns" % (clock, corner)]))


if len(sys.argv) == 3 and sys.argv[1] == "--arrivals":
    write_arrivals(sys.argv[2])
    sys.exit(0)
usage = "usage: check_dropin.py [--tables failing_tables_csv] reference_views arrivals_csv views signoff_report"
arguments = sys.argv[1:]
tables_file = None
if "--tables" in arguments:
    position = arguments.index("--tables")
    if position + 1 >= len(arguments):
        sys.exit(usage)
    try:
        tables_file = open(arguments[position + 1], "w", newline="")
    except OSError as error:
        sys.exit("cannot write the failing tables: %s" % error)
    del arguments[position:position + 2]
if len(arguments) != 4:
    sys.exit(usage)
reference, arrivals, views, signoff_report = arguments

compare_lef(os.path.join(reference, "pct_top.lef"), os.path.join(views, "pct_top.lef"))
models = [os.path.join(views, "pct_top_%s.lib" % corner) for corner in CORNERS]
compare_arrivals(arrivals, signoff_report, [os.path.join(views, "pct_top.lef")] + models)
for corner, model in zip(CORNERS, models):
    try:
        old_arcs, old_pins = read_liberty(os.path.join(reference, "pct_top_%s.lib" % corner))
        new_arcs, new_pins = read_liberty(model)
    except (OSError, ValueError, IndexError, KeyError) as error:
        report("liberty %s" % corner, False, "cannot read the models: %s" % error)
        report("capacitance %s" % corner, False, "cannot read the models")
        continue
    compare_liberty(corner, old_arcs, new_arcs)
    compare_capacitance(corner, old_pins, new_pins)

if tables_file:
    writer = csv.writer(tables_file)
    writer.writerow(["corner", "pin", "related_pin", "timing_type", "table", "change_ns", "arc"])
    for *fields, change, arc in failing_tables:
        writer.writerow(fields + ["" if change is None else "%.4f" % change, arc])
    tables_file.close()
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
