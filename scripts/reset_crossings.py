import json
import os
import re
import subprocess
import sys
import tempfile

# usage: reset_crossings.py DESIGN_JSON ALLOWED [RTL_DIR]
# Lists every register, clock gate and SRAM input that takes data, through logic, from a register or pin that an
# asynchronous reset clears without clearing the endpoint too, and fails on any pair that ALLOWED does not give. RTL_DIR
# replaces the folder of the design's RTL files, so that a planted fault can be read from a copy.

RESET_PINS = ("rst_core_n", "rst_reg_n")
CLOCK_GATE = "sg13g2_slgcp_1"
SRAM_PREFIX = "RM_"


def elaborate(design, rtl_dir, folder):
    files = [os.path.abspath(path) for path in design["files"]]
    if rtl_dir:
        files = [os.path.join(os.path.abspath(rtl_dir), os.path.basename(path)) for path in files]
    cells = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_crossings_cells.sv")
    netlist = os.path.join(folder, "design.json")
    script = "\n".join([
        "read_slang --top %s %s %s" % (design["top"], cells, " ".join(files)),
        "hierarchy -top %s" % design["top"],
        "proc",
        "flatten",
        "memory",
        "opt_clean",
        "write_json %s" % netlist,
    ])
    with open(os.path.join(folder, "elaborate.ys"), "w") as handle:
        handle.write(script + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "elaborate.log"), os.path.join(folder, "elaborate.ys")],
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(netlist):
        sys.exit("reset crossings: elaboration failed, see %s" % os.path.join(folder, "elaborate.log"))
    return json.load(open(netlist))["modules"][design["top"]]


def plain(name):
    return re.sub(r"^\$driver\$", "", name)


def crossings(module):
    inputs = {}
    for port, value in module["ports"].items():
        if value["direction"] == "input":
            for bit in value["bits"]:
                if isinstance(bit, int):
                    inputs[bit] = port
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name
    flops = {name for name, cell in cells.items() if "dff" in cell["type"]}

    def boundary(name):
        kind = cells[name]["type"]
        return name in flops or kind == CLOCK_GATE or kind.startswith(SRAM_PREFIX)

    def fanin(bits):
        seen = set()
        found = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in inputs:
                found.add(inputs[bit])
                continue
            if bit not in driver:
                continue
            name = driver[bit]
            if boundary(name):
                found.add(name)
                continue
            for pin, pin_bits in cells[name]["connections"].items():
                if cells[name]["port_directions"].get(pin) == "input":
                    stack.extend(bit for bit in pin_bits if isinstance(bit, int))
        return found

    def clear_pins(cell):
        kind = cell["type"]
        pins = cell["connections"]
        if kind in ("$aldff", "$aldffe"):
            return pins["ALOAD"] + pins["AD"]
        if kind in ("$adff", "$adffe"):
            return pins["ARST"]
        if kind in ("$dffsr", "$dffsre"):
            return pins["CLR"] + pins["SET"]
        return None

    unknown = sorted(cells[name]["type"] for name in flops if cells[name]["type"] not in
                     ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$adff", "$adffe",
                      "$dffsr", "$dffsre"))
    if unknown:
        sys.exit("reset crossings: unknown register kinds %s" % ", ".join(sorted(set(unknown))))

    resets = {}

    def reset_of(name):
        if name in resets:
            return resets[name]
        resets[name] = frozenset()
        found = set()
        for source in fanin(clear_pins(cells[name])):
            if source in RESET_PINS:
                found.add(source)
            elif source in flops and clear_pins(cells[source]):
                found |= reset_of(source)
        resets[name] = frozenset(found)
        return resets[name]

    for name in flops:
        if clear_pins(cells[name]):
            reset_of(name)
    cleared = {name for name in resets if resets[name]}

    pairs = set()
    for name, cell in cells.items():
        kind = cell["type"]
        if name in flops:
            pins = [pin for pin in cell["connections"] if cell["port_directions"][pin] == "input"
                    and pin not in ("CLK", "ARST", "AD", "ALOAD", "CLR", "SET")]
            own = resets.get(name, frozenset())
        elif kind == CLOCK_GATE:
            pins = ["GATE"]
            own = frozenset()
        elif kind.startswith(SRAM_PREFIX):
            pins = [pin for pin in cell["connections"] if cell["port_directions"][pin] == "input" and pin != "A_CLK"]
            own = frozenset()
        else:
            continue
        for source in fanin(sum((cell["connections"][pin] for pin in pins), [])):
            if source in RESET_PINS and source not in own:
                pairs.add((plain(name), source))
            elif source in cleared and not resets[source] <= own:
                pairs.add((plain(name), plain(source)))
    return pairs, {plain(name): sorted(resets[name]) for name in cleared}


def allowed_pairs(path):
    allowed = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^(\S+)\s+<-\s+(\S+)\s*:\s*(\S.*)$", line)
        if not match:
            sys.exit("reset crossings: %s line %d is not 'ENDPOINT <- SOURCE: reason'" % (path, number))
        allowed[(match.group(1), match.group(2))] = match.group(3)
    return allowed


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: reset_crossings.py DESIGN_JSON ALLOWED [RTL_DIR]")
    design = json.load(open(sys.argv[1]))
    allowed = allowed_pairs(sys.argv[2])
    with tempfile.TemporaryDirectory() as folder:
        pairs, cleared = crossings(elaborate(design, sys.argv[3] if len(sys.argv) == 4 else None, folder))
    print("asynchronously cleared registers:")
    for name, pins in sorted(cleared.items()):
        print("  %s (%s)" % (name, ", ".join(pins)))
    failed = 0
    print("reset crossings:")
    for endpoint, source in sorted(pairs):
        if (endpoint, source) in allowed:
            print("  allowed %s <- %s" % (endpoint, source))
        else:
            print("  FAIL not allowed %s <- %s" % (endpoint, source))
            failed += 1
    for endpoint, source in sorted(set(allowed) - pairs):
        print("  FAIL allowed but not found %s <- %s" % (endpoint, source))
        failed += 1
    print("reset crossings: %d found, %d failed" % (len(pairs), failed))
    sys.exit(1 if failed else 0)


main()
