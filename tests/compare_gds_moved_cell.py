import os
import shutil
import subprocess
import sys

import pya

SITE = 0.48

source = globals().get("gds")
work = globals().get("work", "build/compare_gds")
case = globals().get("case", "all")
repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
compare = os.path.join(repository, "scripts", "compare_gds_layers.py")
klayout = shutil.which("klayout")


def read():
    layout = pya.Layout()
    layout.read(source)
    return layout, layout.top_cell()


def unchanged_copy(path):
    layout, top = read()
    layout.write(path)
    return "copy of %s" % top.name


def signal_pins(layout, cell):
    names = set()
    for layer in (layout.find_layer(8, 2), layout.find_layer(8, 25)):
        if layer is not None:
            names.update(shape.text_string for shape in cell.shapes(layer).each(pya.Shapes.STexts))
    return names - {"VDD", "VSS"}


def moved_copy(path):
    layout, top = read()
    activ = layout.find_layer(1, 0)
    poly = layout.find_layer(5, 0)

    # fill cells also hold Activ and GatPoly, so ask for a signal pin too
    logic = set()
    for cell in layout.each_cell():
        if not cell.name.startswith("sg13g2_") or cell.bbox_per_layer(activ).empty():
            continue
        if not cell.bbox_per_layer(poly).empty() and signal_pins(layout, cell):
            logic.add(cell.cell_index())

    chosen = None
    for instance in top.each_inst():
        if instance.cell_index in logic and not instance.is_regular_array():
            chosen = instance
            break
    if chosen is None:
        raise RuntimeError("no logic cell instance in %s" % top.name)
    before = chosen.dcplx_trans.disp
    chosen.transform(pya.Trans(pya.Vector(round(SITE / layout.dbu), 0)))
    layout.write(path)
    return "%s at (%.3f, %.3f) moved by %.2f um in x" % (chosen.cell.name, before.x, before.y, SITE)


def metal3_copy(path):
    layout, top = read()
    metal3 = layout.layer(30, 0)
    box = pya.DBox(1.0, 1.0, 1.4, 1.4).to_itype(layout.dbu)

    # the box must add area, since a shape inside existing Metal3 leaves the merged layer unchanged
    existing = pya.Region(top.begin_shapes_rec_touching(metal3, box))
    if (pya.Region(box) - existing).is_empty():
        raise RuntimeError("test box is covered by existing Metal3")
    top.shapes(metal3).insert(box)
    layout.write(path)
    return "Metal3 box %s added to %s" % (box.to_dtype(layout.dbu), top.name)


def run(name, build, check):
    copy = os.path.join(work, name + ".gds")
    report = os.path.join(work, name + ".txt")
    print("case %s: %s" % (name, build(copy)))
    result = subprocess.run([klayout, "-b", "-r", compare, "-rd", "old=" + source,
                             "-rd", "new=" + copy, "-rd", "report=" + report],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout, end="")
    lines = open(report).read().splitlines() if os.path.isfile(report) else []
    changed = [line.split() for line in lines if line.startswith("changed ")]
    labels = [line.split() for line in lines if line.startswith("label ")]
    problem = check(result.returncode, lines, changed, labels)
    print("case %s: %s" % (name, "ok" if problem is None else "failed, " + problem))
    return problem is None


def expect_unchanged(status, lines, changed, labels):
    if status != 0 or not lines or lines[-1] != "PASS no base layer changed":
        return "expected PASS and exit 0, got exit %d" % status
    if changed or labels:
        return "expected no changed layer"
    return None


def expect_moved(status, lines, changed, labels):
    if status == 0 or not lines or not lines[-1].startswith("FAIL base layers changed:"):
        return "expected FAIL on base layers, got exit %d" % status
    if not any(fields[1] == "Activ.drawing" and fields[3] == "base" for fields in changed):
        return "expected Activ.drawing reported as a changed base layer"
    return None


def expect_metal3(status, lines, changed, labels):
    if status != 0 or not lines or lines[-1] != "PASS no base layer changed":
        return "expected PASS and exit 0, got exit %d" % status
    if [fields[1:4] for fields in changed] != [["Metal3.drawing", "30/0", "back-end"]] or labels:
        return "expected exactly Metal3.drawing 30/0 back-end changed"
    return None


cases = {
    "unchanged": (unchanged_copy, expect_unchanged),
    "moved": (moved_copy, expect_moved),
    "metal3": (metal3_copy, expect_metal3),
}

status = 1
try:
    if not source or not os.path.isfile(source):
        raise RuntimeError("cannot read gds: -rd gds=%s" % source)
    if klayout is None:
        raise RuntimeError("klayout not found on PATH")
    if case != "all" and case not in cases:
        raise RuntimeError("unknown case %s" % case)
    os.makedirs(work, exist_ok=True)
    selected = list(cases) if case == "all" else [case]
    passed = sum(run(name, *cases[name]) for name in selected)
    print("%d passed, %d failed" % (passed, len(selected) - passed))
    status = 0 if passed == len(selected) else 1
except Exception as error:
    print("error: %s" % error)
sys.exit(status)
