import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
FILES = ["pct_top.lef"] + ["pct_top_%s.lib" % corner for corner in CORNERS]
SLOW_MODEL = "pct_top_slow_1p08V_125C.lib"
PIN = "trig_pulse[0]"
INPUT = "reg_addr[0]"
TRACK = 0.48
LATE = 0.1
LARGER = 0.03

reference, arrivals, release_3_1, work = sys.argv[1:]
check = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts", "check_dropin.py")


def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position
    raise ValueError("open group at %d" % start)


def moved_pin(folder, figures):
    path = os.path.join(folder, "pct_top.lef")
    text = open(path).read()
    start = text.index("  PIN %s\n" % PIN)
    match = re.compile(r"RECT +(\S+) (\S+) (\S+) (\S+) ;").search(text, start)
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    moved = "RECT  %g %g %g %g ;" % (x1, y1 + TRACK, x2, y2 + TRACK)
    open(path, "w").write(text[:match.start()] + moved + text[match.end():])
    return "%s moved %.2f um north" % (PIN, TRACK)


# the late arc from clk_core to PIN in the slow model
def output_arc(text):
    pin = text.index('pin("%s")' % PIN)
    end = block_end(text, pin)
    position = pin
    while True:
        start = text.index("timing()", position, end)
        position = block_end(text, start)
        group = text[start:position]
        if "rising_edge" in group and "sdf_cond" not in group:
            return start, position


def raise_tables(folder, tables):
    path = os.path.join(folder, SLOW_MODEL)
    text = open(path).read()
    start, end = output_arc(text)

    def raised(table):
        values = re.sub(r"-?\d+\.\d*", lambda value: "%.6g" % (float(value.group(0)) + LATE), table.group(2))
        return table.group(1) + values

    group = re.sub(r"(%s\(\w+\) \{\s*values\()([^;]*)" % tables, raised, text[start:end])
    open(path, "w").write(text[:start] + group + text[end:])


def late_output(folder, figures):
    raise_tables(folder, "cell_(?:rise|fall)")
    return "slow model, late arc from clk_core to %s %.1f ns later" % (PIN, LATE)


def slower_transition(folder, figures):
    raise_tables(folder, "rise_transition")
    return "slow model, late arc from clk_core to %s with a rise transition %.1f ns slower" % (PIN, LATE)


def larger_capacitance(folder, figures):
    path = os.path.join(folder, SLOW_MODEL)
    text = open(path).read()
    start = text.index('pin("%s")' % INPUT)
    end = text.index("timing()", start)
    pin = re.sub(r"(capacitance : )([\d.]+)", lambda value: value.group(1) + "%.6f" % (float(value.group(2)) + LARGER),
                 text[start:end])
    open(path, "w").write(text[:start] + pin + text[end:])
    return "slow model, %s %.3f pF larger" % (INPUT, LARGER)


def no_load_unit(folder, figures):
    path = os.path.join(folder, SLOW_MODEL)
    text = open(path).read()
    open(path, "w").write(re.sub(r"\n *capacitive_load_unit *\([^)]*\) *;", "", text, count=1))
    return "slow model without its capacitive load unit"


def late_clock(folder, figures):
    figures["clock_arrival_clk_core_func_slow_1p08V_125C_ns"] += LATE
    return "clk_core at slow %.1f ns later" % LATE


def release_3_1_views(folder, figures):
    for file in FILES:
        shutil.copy(os.path.join(release_3_1, file), folder)
    return "release 3.1's views with release 3.0's clock arrivals"


def run_check(folder, signoff_report, tables):
    options = ["--tables", tables] if tables else []
    return subprocess.run([sys.executable, check] + options + [reference, arrivals, folder, signoff_report],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def table_counts(tables):
    counts = {corner: {"delay or constraint": 0, "transition": 0, "capacitance": 0} for corner in CORNERS}
    rows = list(csv.reader(open(tables)))
    if rows[0] != ["corner", "pin", "related_pin", "timing_type", "table", "change_ns", "arc"]:
        raise ValueError("header %s" % rows[0])
    for corner, _, _, _, table, _, _ in rows[1:]:
        if table == "capacitance":
            counts[corner]["capacitance"] += 1
        elif table.endswith("_transition"):
            counts[corner]["transition"] += 1
        else:
            counts[corner]["delay or constraint"] += 1
    return counts


# Each case is a copy of release 3.0's views with a sign-off report that judged that copy. A case that fails lists
# every FAIL line it expects by its start, each with a text that the line or its details must contain.
def run(name, fault, expected):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for file in FILES:
        shutil.copy(os.path.join(reference, file), folder)
    rows = list(csv.reader(line for line in open(arrivals) if not line.startswith("#")))[1:]
    figures = {"clock_arrival_%s_func_%s_ns" % (clock, corner): float(value) for clock, corner, value in rows}
    detail = fault(folder, figures) if fault else "unchanged"
    inputs = {file: hashlib.sha256(open(os.path.join(folder, file), "rb").read()).hexdigest() for file in FILES}
    signoff_report = os.path.join(folder, "report.json")
    json.dump({"figures": figures, "inputs": inputs}, open(signoff_report, "w"))

    print("case %s: %s" % (name, detail))
    tables = os.path.join(folder, "failing_tables.csv")
    result = run_check(folder, signoff_report, tables)
    print(result.stdout, end="")
    blocks = []
    for line in result.stdout.splitlines():
        if line.startswith(("PASS ", "FAIL ")):
            blocks.append([line])
        elif line.startswith("  ") and blocks:
            blocks[-1].append(line)
    failures = [block for block in blocks if block[0].startswith("FAIL ")]
    if expected is None:
        ok = result.returncode == 0 and not failures and result.stdout.endswith(" 0 failed\n")
    else:
        matches = [[block for block in failures if block[0].startswith("FAIL " + prefix)] for prefix, _ in expected]
        ok = result.returncode == 1 and len(failures) == len(expected) \
            and all(len(found) == 1 for found in matches) \
            and len({id(found[0]) for found in matches}) == len(expected) \
            and all(not text or any(text in line for line in found[0]) for found, (_, text) in zip(matches, expected))

    # the list must hold exactly the problems that the FAIL lines count, and must not change the verdict
    try:
        counts = table_counts(tables)
        for corner in CORNERS:
            reported = 0
            for block in failures:
                match = re.match(r"FAIL (?:liberty|capacitance) %s: (\d+) (?:problems|of)" % corner, block[0])
                reported += int(match.group(1)) if match else 0
            if sum(counts[corner].values()) != reported:
                ok = False
                print("case %s: %d failing tables at %s listed, %d reported"
                      % (name, sum(counts[corner].values()), corner, reported))
    except (OSError, ValueError, IndexError) as error:
        ok = False
        print("case %s: cannot read the failing tables: %s" % (name, error))
        counts = {}
    if name == "release_3_1":
        plain = run_check(folder, signoff_report, None)
        if (plain.returncode, plain.stdout) != (result.returncode, result.stdout):
            ok = False
            print("case %s: the verdict changed with --tables" % name)
        for corner, kinds in counts.items():
            split = ", ".join("%d %s" % (count, kind) for kind, count in kinds.items())
            print("case %s: %s %d failing tables (%s)" % (name, corner, sum(kinds.values()), split))

    wanted = "PASS" if expected is None else ", ".join("FAIL " + prefix for prefix, _ in expected)
    print("case %s: %s" % (name, "ok" if ok else "failed, expected %s" % wanted))
    return ok


cases = [
    ("unchanged", None, None),
    ("moved_pin", moved_pin, [("lef_pins", "pin %s moved" % PIN)]),
    ("late_output", late_output,
     [("liberty slow_1p08V_125C", "arc %s related_pin=clk_core timing_type=rising_edge cell_rise: later" % PIN)]),
    ("late_clock", late_clock, [("clock_arrival clk_core slow_1p08V_125C", None)]),
    ("larger_capacitance", larger_capacitance,
     [("capacitance slow_1p08V_125C", "pin %s capacitance: larger" % INPUT)]),
    ("slower_transition", slower_transition,
     [("liberty slow_1p08V_125C",
       "arc %s related_pin=clk_core timing_type=rising_edge rise_transition: slower" % PIN)]),
    ("no_load_unit", no_load_unit,
     [("liberty slow_1p08V_125C", "capacitive load unit missing"), ("capacitance slow_1p08V_125C", "cannot read")]),
    ("release_3_1", release_3_1_views,
     [("liberty slow_1p08V_125C", "clk_core timing_type=max_clock_tree_path cell_fall: later"),
      ("liberty typ_1p20V_25C", None),
      ("liberty fast_1p32V_m40C", None),
      ("capacitance slow_1p08V_125C", "pin reg_wdata[11] capacitance: larger"),
      ("capacitance typ_1p20V_25C", "pin reg_wdata[11]"),
      ("capacitance fast_1p32V_m40C", "pin reg_wdata[11]")]),
]
passed = sum(run(*case) for case in cases)
print("%d passed, %d failed" % (passed, len(cases) - passed))
sys.exit(0 if passed == len(cases) else 1)
