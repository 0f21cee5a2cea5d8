import os
import sys
import time

import pya

# Cont is left out on purpose: it is patterned with the devices, before the first
# metal, and belongs to the base mask set, so a metal-only change must never touch it.
BACK_END = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}

GEOMETRY = pya.Shapes.SAll & ~pya.Shapes.STexts
TEXTS = pya.Shapes.STexts


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        raise RuntimeError("missing setting: -rd %s=..." % name)
    return value


def kit_layers(path):
    view = pya.LayoutView()
    view.load_layer_props(path)
    table = {}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        if not node.has_children() and node.source_layer >= 0:
            table[(node.source_layer, node.source_datatype)] = node.name
        iterator.next()
    if not table:
        raise RuntimeError("no layers read from %s" % path)
    return table


def classify(name):
    if name is None:
        return "unknown"
    return "back-end" if name.split(".")[0] in BACK_END else "base"


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError("cannot read %s" % path)
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def used_layers(layout, top):
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        kinds = set()
        for cell in cells:
            for flags in (GEOMETRY, TEXTS):
                if flags not in kinds and next(iter(cell.shapes(index).each(flags)), None) is not None:
                    kinds.add(flags)
        if kinds:
            found[(info.layer, info.datatype)] = (index, kinds)
    return found


def collect(top, entry, flags, store):
    if entry is None or flags not in entry[1]:
        return None
    iterator = top.begin_shapes_rec(entry[0])
    iterator.shape_flags = flags
    if flags == TEXTS:
        return pya.Texts(iterator, store).polygons(1, "text")
    return pya.Region(iterator, store)


def difference(old_region, new_region, flags):
    if old_region is None and new_region is None:
        return pya.Region()
    if old_region is None or new_region is None:
        return new_region if old_region is None else old_region
    if flags == TEXTS:
        same = pya.Region.SamePropertiesConstraint
        return old_region.not_(new_region, same) + new_region.not_(old_region, same)
    return old_region ^ new_region


def box_text(box, dbu):
    if box.empty():
        return ""
    return "(%.3f,%.3f;%.3f,%.3f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def main(lines):
    start = time.time()
    old_path = setting("old")
    new_path = setting("new")
    table_path = setting("layers", os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    threads = int(setting("threads", "4"))

    table = kit_layers(table_path)
    old_layout, old_top = load(old_path)
    new_layout, new_top = load(new_path)
    if old_top.name != new_top.name:
        raise RuntimeError("top cells differ: %s and %s" % (old_top.name, new_top.name))
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise RuntimeError("database units differ: %g and %g" % (old_layout.dbu, new_layout.dbu))
    dbu = old_layout.dbu

    lines.append("old %s" % old_path)
    lines.append("new %s" % new_path)
    lines.append("top %s" % old_top.name)
    lines.append("layer table %s" % table_path)

    store = pya.DeepShapeStore()
    store.threads = threads
    old_layers = used_layers(old_layout, old_top)
    new_layers = used_layers(new_layout, new_top)
    mask_changes = []
    label_changes = []

    for key in sorted(set(old_layers) | set(new_layers)):
        name = table.get(key)
        kind = classify(name)
        number = "%d/%d" % key
        old_entry = old_layers.get(key)
        new_entry = new_layers.get(key)

        # merged xor, so split or overlapping shapes that draw the same area match
        shapes = difference(collect(old_top, old_entry, GEOMETRY, store), collect(new_top, new_entry, GEOMETRY, store), GEOMETRY)

        # an unknown layer cannot be placed in either mask set, so it counts as a base change
        if name is None:
            note = "not in layer table, " + ("geometry same" if shapes.is_empty() else "geometry differs")
            mask_changes.append(("unknown", number, kind))
            lines.append("changed  %-20s %-7s %-9s %s" % ("unknown", number, kind, note))
        elif not shapes.is_empty():
            mask_changes.append((name, number, kind))
            lines.append("changed  %-20s %-7s %-9s %s" % (name, number, kind, box_text(shapes.bbox(), dbu)))

        # texts become 2 dbu squares that carry the string, so moved and renamed labels both show
        texts = difference(collect(old_top, old_entry, TEXTS, store), collect(new_top, new_entry, TEXTS, store), TEXTS)
        if not texts.is_empty():
            label_changes.append((name or "unknown", number, kind))
            lines.append("label    %-20s %-7s %-9s %s" % (name or "unknown", number, kind, box_text(texts.bbox(), dbu)))

    base = [entry for entry in mask_changes if entry[2] != "back-end"]
    back_end = [entry for entry in mask_changes if entry[2] == "back-end"]
    unknown = [entry for entry in mask_changes if entry[2] == "unknown"]

    lines.append("compared %d layers in %.0f s on %d threads" % (
        len(set(old_layers) | set(new_layers)), time.time() - start, threads))
    lines.append("summary %d mask layers changed (%d base, %d back-end), %d label layers changed, %d unknown layers" % (
        len(mask_changes), len(base), len(back_end), len(label_changes), len(unknown)))
    if base:
        lines.append("FAIL base layers changed: " + ", ".join("%s %s" % (name, number) for name, number, kind in base))
        return 1
    lines.append("PASS no base layer changed")
    return 0


lines = []
try:
    status = main(lines)
except Exception as error:
    lines.append("FAIL error: %s" % str(error).strip().splitlines()[0])
    status = 2

text = "\n".join(lines) + "\n"
sys.stdout.write(text)
report_path = globals().get("report")
if report_path:
    with open(report_path, "w") as handle:
        handle.write(text)
sys.exit(status)
