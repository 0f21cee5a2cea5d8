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
PIN = "trig_pulse[0]"
TRACK = 0.48
LATE = 0.1

reference, arrivals, work = sys.argv[1:]
check = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts", "check_dropin.py")


def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return position
    raise ValueError("open group at %d" % start)


def moved_pin(folder):
    path = os.path.join(folder, "pct_top.lef")
    text = open(path).read()
    start = text.index("  PIN %s\n" % PIN)
    match = re.compile(r"RECT +(\S+) (\S+) (\S+) (\S+) ;").search(text, start)
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    moved = "RECT  %g %g %g %g ;" % (x1, y1 + TRACK, x2, y2 + TRACK)
    open(path, "w").write(text[:match.start()] + moved + text[match.end():])
    return "%s moved %.2f um north" % (PIN, TRACK)


def late_output(folder):
    path = os.path.join(folder, "pct_top_slow_1p08V_125C.lib")
    text = open(path).read()
    pin = text.index('pin("%s")' % PIN)
    end = block_end(text, pin)
    position = pin
    while True:
        start = text.index("timing()", position, end)
        position = block_end(text, start)
        group = text[start:position]
        if "rising_edge" in group and "sdf_cond" not in group:
            break

    def delayed(table):
        values = re.sub(r"-?\d+\.\d*", lambda value: "%.6g" % (float(value.group(0)) + LATE), table.group(2))
        return table.group(1) + values

    later = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", delayed, group)
    open(path, "w").write(text[:start] + later + text[position:])
    return "slow model, late arc from clk_core to %s %.1f ns later" % (PIN, LATE)


def late_clock(figures):
    figures["clock_arrival_clk_core_func_slow_1p08V_125C_ns"] += LATE
    return "clk_core at slow %.1f ns later" % LATE


# Each case is a copy of release 3.0's views with a sign-off report that judged that copy.
def run(name, fault, expected):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for file in FILES:
        shutil.copy(os.path.join(reference, file), folder)
    rows = list(csv.reader(line for line in open(arrivals) if not line.startswith("#")))[1:]
    figures = {"clock_arrival_%s_func_%s_ns" % (clock, corner): float(value) for clock, corner, value in rows}
    detail = "unchanged"
    if fault in (moved_pin, late_output):
        detail = fault(folder)
    elif fault is late_clock:
        detail = fault(figures)
    inputs = {file: hashlib.sha256(open(os.path.join(folder, file), "rb").read()).hexdigest() for file in FILES}
    signoff_report = os.path.join(folder, "report.json")
    json.dump({"figures": figures, "inputs": inputs}, open(signoff_report, "w"))

    print("case %s: %s" % (name, detail))
    result = subprocess.run([sys.executable, check, reference, arrivals, folder, signoff_report],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    if expected is None:
        ok = result.returncode == 0 and not failures and result.stdout.endswith(" 0 failed\n")
    else:
        details = [line for line in result.stdout.splitlines() if line.startswith("  ")]
        ok = result.returncode == 1 and len(failures) == 1 and failures[0].startswith("FAIL " + expected[0]) \
            and (not expected[1] or any(expected[1] in line for line in details))
    print("case %s: %s" % (name, "ok" if ok else "failed, expected %s" % ("PASS" if expected is None else
                                                                         "FAIL " + expected[0])))
    return ok


cases = [
    ("unchanged", None, None),
    ("moved_pin", moved_pin, ("lef_pins", "pin %s moved" % PIN)),
    ("late_output", late_output,
     ("liberty slow_1p08V_125C", "arc %s related_pin=clk_core timing_type=rising_edge cell_rise: later" % PIN)),
    ("late_clock", late_clock, ("clock_arrival clk_core slow_1p08V_125C", None)),
]
passed = sum(run(*case) for case in cases)
print("%d passed, %d failed" % (passed, len(cases) - passed))
sys.exit(0 if passed == len(cases) else 1)
