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

passed = 0
failed = 0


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
            pins.append((arguments[0], body))
        elif name == "bus":
            pins += [(arguments_[0], body_) for name_, arguments_, _, body_ in body if name_ == "pin"]
            if any(name_ == "timing" for name_, _, _, _ in body):
                raise ValueError("timing on bus %s" % arguments[0])

    arcs = {}
    for pin, body in pins:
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
                values = fields.get("values", [])
                if len(values) != len(first) * len(second):
                    raise ValueError("%s %s: %d values for a table of %d by %d"
                                     % (key, table, len(values), len(first), len(second)))
                tables[table] = (variables, first, second, values)
            arcs[key] = tables
    return arcs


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


def compare_liberty(corner, old_path, new_path):
    name = "liberty %s" % corner
    try:
        old_arcs = read_liberty(old_path)
        new_arcs = read_liberty(new_path)
    except (OSError, ValueError, IndexError, KeyError) as error:
        report(name, False, "cannot read the models: %s" % error)
        return
    problems = []
    entries = 0
    largest = (0.0, "none")
    for key in sorted(set(old_arcs) | set(new_arcs)):
        if key not in new_arcs:
            problems.append("arc %s is missing" % key)
            continue
        if key not in old_arcs:
            problems.append("arc %s is not in release 3.0" % key)
            continue
        for table in sorted(set(old_arcs[key]) | set(new_arcs[key])):
            if table not in old_arcs[key] or table not in new_arcs[key]:
                problems.append("arc %s: table %s in one model only" % (key, table))
                continue
            if table.endswith("_transition"):
                continue
            if not (table.endswith("_constraint") or table in ("cell_rise", "cell_fall")):
                problems.append("arc %s: table %s not judged" % (key, table))
                continue
            old_variables, old_first, old_second, old_values = old_arcs[key][table]
            new_variables, new_first, new_second, new_values = new_arcs[key][table]
            if old_variables != new_variables:
                problems.append("arc %s %s: variables %s, release 3.0 %s" % (key, table, new_variables, old_variables))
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
            # constraint costs the chip, and so does a later output at any corner or an earlier one at the fast
            # corner, whose model the chip's hold check reads.
            timing_type = key.split("timing_type=")[-1].split()[0]
            if timing_type in LIMITS:
                pin = key.split()[0]
                limit = LIMITS[timing_type] * PERIODS[pin]
                worst = max(lookup(new_first, new_second, new_values, x, y) for x in old_first for y in old_second)
                if worst > limit:
                    problems.append("arc %s %s: %.3f ns, over %.3f ns" % (key, table, worst, limit))
            elif table.endswith("_constraint"):
                if latest > BOUND:
                    problems.append("arc %s %s: larger by %.3f ns" % (key, table, latest))
            else:
                if latest > BOUND:
                    problems.append("arc %s %s: later by %.3f ns" % (key, table, latest))
                if earliest < -BOUND and corner.startswith("fast"):
                    problems.append("arc %s %s: earlier by %.3f ns" % (key, table, -earliest))
    summary = "%d arcs, %d entries, largest change %+.3f ns (%s)" % (len(old_arcs), entries, *largest)
    report(name, not problems and bool(old_arcs), summary if not problems
           else "%d problems, %s" % (len(problems), summary), problems)


def write_arrivals(report_path):
    figures = json.loads(read(report_path))["figures"]
    print("clock,corner,arrival_ns")
    for clock in CLOCKS:
        for corner in CORNERS:
            print("%s,%s,%.6f" % (clock, corner, figures["clock_arrival_%s_func_%s_ns" % (clock, corner)]))


if len(sys.argv) == 3 and sys.argv[1] == "--arrivals":
    write_arrivals(sys.argv[2])
    sys.exit(0)
if len(sys.argv) != 5:
    sys.exit("usage: check_dropin.py reference_views arrivals_csv views signoff_report")
reference, arrivals, views, signoff_report = sys.argv[1:]

compare_lef(os.path.join(reference, "pct_top.lef"), os.path.join(views, "pct_top.lef"))
models = [os.path.join(views, "pct_top_%s.lib" % corner) for corner in CORNERS]
compare_arrivals(arrivals, signoff_report, [os.path.join(views, "pct_top.lef")] + models)
for corner, model in zip(CORNERS, models):
    compare_liberty(corner, os.path.join(reference, "pct_top_%s.lib" % corner), model)
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
