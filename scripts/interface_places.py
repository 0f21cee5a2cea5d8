import re
import sys

# usage: interface_places.py FINAL_DEF SCAN_CHAINS ARRIVALS_SLOW ARRIVALS_TYP ARRIVALS_FAST > flow/interface_places.tcl
# FINAL_DEF and SCAN_CHAINS are the final DEF and the chain report of release 3.0's build, and the arrival tables are
# flow/clock_arrivals.tcl's on its final layout.
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
FLOP = re.compile(r"sg13g2_s?df")
# release 3.1 split lookahead_previous into a 20-bit low and a 28-bit high register
PREVIOUS = re.compile(r"^u_lookahead\.lookahead_previous\[(\d+)\](.*)$")


def plain(name):
    return name.replace("\\", "")


def renamed(name):
    match = PREVIOUS.match(name)
    if not match:
        return name
    bit = int(match.group(1))
    if bit < 20:
        return "u_lookahead.previous_low[%d]%s" % (bit, match.group(2))
    return "u_lookahead.previous_high[%d]%s" % (bit - 20, match.group(2))


text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = {}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    components[plain(name)] = (master, int(x) / units, int(y) / units, orient)

# nets: driver and loads, ports as PIN
section = text[text.index("\nNETS "):text.index("END NETS")]
drivers = {}
loads = {}
port_net = {}
OUTPUTS = {"X", "Y", "Q", "GCLK", "Q_N", "A_DOUT"}
for block in section.split("\n    - ")[1:]:
    name = plain(block.split()[0])
    connections = [(plain(component), pin) for component, pin in
                   re.findall(r"\( (\S+) (\S+) \)", block.split("+ USE")[0].split(" ;")[0])]
    net_loads = []
    for component, pin in connections:
        if component == "PIN":
            port_net[pin] = name
            continue
        if pin in OUTPUTS or pin.startswith("A_DOUT"):
            drivers[name] = (component, pin)
        else:
            net_loads.append((component, pin))
    loads[name] = net_loads
output_net = {}
input_net = {}
for net, (component, pin) in drivers.items():
    output_net[component] = net
for net, net_loads in loads.items():
    for component, pin in net_loads:
        if pin == "A" and BUFFER.match(components.get(component, ("",))[0]):
            input_net[component] = net


def master(component):
    return components[component][0]


# pin to register through buffers alone, without branches
def output_chain(port):
    chain = []
    net = port_net[port]
    while net in drivers:
        component, pin = drivers[net]
        if FLOP.match(master(component)):
            return component, pin, list(reversed(chain))
        if not BUFFER.match(master(component)) or len(loads[net]) != (0 if not chain else 1):
            return None
        chain.append(component)
        net = input_net.get(component)
    return None


def input_chain(port):
    chain = []
    net = port_net[port]
    while len(loads.get(net, [])) == 1:
        component, pin = loads[net][0]
        if FLOP.match(master(component)):
            return component, pin, chain
        if not BUFFER.match(master(component)):
            return None
        chain.append(component)
        net = output_net.get(component)
    return None


def place(component):
    _, x, y, orient = components[component]
    return "%s %.3f %.3f %s" % (master(component), x, y, orient)


# scan chain ends by name
chain_ends = []
for line in open(sys.argv[2]):
    match = re.match(r"chain (\d+) (\S+) \d+ flops from (\S+) to (\S+)$", line.strip())
    if match:
        chain_ends.append((int(match.group(1)), plain(match.group(3)), plain(match.group(4))))
if len(chain_ends) != 8:
    sys.exit("%d scan chains in %s, expected 8" % (len(chain_ends), sys.argv[2]))

registers = {}
chains = []
for port in sorted(port_net):
    if port.startswith(("clk_", "rst_")) or port in ("scan_en", "scan_mode"):
        continue
    direction = "output" if port_net[port] in drivers else "input"
    found = output_chain(port) if direction == "output" else input_chain(port)
    if found is None:
        continue
    register, pin, cells = found
    registers[register] = place(register)
    chains.append((port, direction, register, pin, cells))
for index, first, last in chain_ends:
    for flop in (first, last):
        registers[flop] = place(flop)

# scan successors of the output port registers
# A port register's Q net also carries its scan successor's input, whose place sets much of that net's load and so
# the port's clock-to-output. Each successor is taken by name with its place.
successors = []
for port, direction, register, pin, cells in chains:
    if direction != "output":
        continue
    scan_loads = [component for component, load_pin in loads[output_net[register]] if load_pin == "SCD"]
    if len(scan_loads) > 1:
        sys.exit("%s drives %d scan inputs" % (register, len(scan_loads)))
    # The spare cells are placed later, by the flow's own rule, so a spare flop is left to the stitch.
    if scan_loads and not scan_loads[0].startswith("spare_"):
        successors.append((register, scan_loads[0]))

# clock gates ahead of port registers, with every register behind them and their trees as release 3.0 built them
clock_net = {}
for net, (component, pin) in drivers.items():
    if pin in ("X", "Y", "GCLK"):
        clock_net[component] = net


def clock_gate(register):
    net = next((net for net, net_loads in loads.items() if (register, "CLK") in net_loads), None)
    while net in drivers:
        component, pin = drivers[net]
        if master(component) == "sg13g2_slgcp_1":
            return component
        if not CLOCK_CELL.match(master(component)):
            return None
        net = next((net_ for net_, net_loads in loads.items() if (component, "A") in net_loads), None)
    return None


CLOCK_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
clock_load = {}
for net, net_loads in loads.items():
    for component, pin in net_loads:
        if pin in ("CLK", "A"):
            clock_load[(component, pin)] = net
gates = sorted({gate for gate in map(clock_gate, [register for register in registers if FLOP.match(master(register))])
                if gate})
trees = []
for gate in gates:
    cells = []
    sinks = []
    pending = [(clock_net[gate], gate)]
    while pending:
        net, parent = pending.pop(0)
        for component, pin in loads[net]:
            if pin == "A" and CLOCK_CELL.match(master(component)) and component in clock_net:
                cells.append((component, parent))
                pending.append((clock_net[component], component))
            elif pin == "CLK" and FLOP.match(master(component)):
                sinks.append((component, parent))
                registers[component] = place(component)
            else:
                sys.exit("clock gate %s drives %s/%s" % (gate, component, pin))
    registers[gate] = place(gate)
    trees.append((gate, cells, sinks))

lines = ["# generated by scripts/interface_places.py from the final DEF and scan chain report of release 3.0 (commit",
         "# e1a936c): the port registers, chain ends and port clock gates with their cells and places, the buffers",
         "# between each port and its register, pin side first, and each port clock gate's tree, each cell with the",
         "# cell or gate that drives it and each register with the cell that clocks it, and each port clock gate's clock",
         "# arrival and the mean arrival of the registers behind it in ns at the slow, typical and fast corners, and each",
         "# output port register's scan successor",
         "set interface_registers {"]
lines += ["  {%s} %s" % (renamed(register), registers[register]) for register in sorted(registers)]
lines += ["}", "set interface_chains {"]
for port, direction, register, pin, cells in chains:
    lines.append("  {%s} %s {%s} %s {%s}" % (port, direction, renamed(register), pin,
                                            " ".join("{%s}" % place(cell) for cell in cells)))
lines += ["}", "set interface_clock_trees {"]
for gate, cells, sinks in trees:
    lines.append("  {%s} {" % renamed(gate))
    lines += ["    {%s} {%s} %s" % (cell, parent, place(cell)) for cell, parent in cells]
    lines.append("  } {")
    lines += ["    {%s} {%s}" % (renamed(sink), parent) for sink, parent in sinks]
    lines.append("  }")
lines += ["}", "set interface_clock_targets {"]
arrivals = []
for path in sys.argv[3:6]:
    table = {}
    for line in open(path):
        instance, pin, value = line.rstrip("\n").split("\t")
        table[(plain(instance), pin)] = float(value)
    arrivals.append(table)
for gate, cells, sinks in trees:
    lines.append("  {%s} %s" % (renamed(gate), " ".join("%.4f" % table[(gate, "CLK")] for table in arrivals)))
lines += ["}", "set interface_register_targets {"]
for gate, cells, sinks in trees:
    means = ["%.4f" % (sum(table[(sink, "CLK")] for sink, parent in sinks) / len(sinks)) for table in arrivals]
    lines.append("  {%s} %s" % (renamed(gate), " ".join(means)))
lines += ["}", "set interface_scan_successors {"]
lines += ["  {%s} {%s} %s" % (renamed(register), renamed(successor), place(successor)) for register, successor in successors]
lines += ["}", "set scan_chain_ends {"]
lines += ["  %d {%s} {%s}" % (index, renamed(first), renamed(last)) for index, first, last in chain_ends]
lines.append("}")
lines.append("set def_orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MYR90 FE MXR90}")
print("\n".join(lines))
