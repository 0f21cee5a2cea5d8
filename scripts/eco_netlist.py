import re
import sys

# usage: eco_netlist.py SYNTH_NETLIST BASE_NETLIST OUTPUT [AFTER_FLOP]
# The synthesized netlist of the new RTL takes the base layout's scan cells, chain order, chain ends, spare cells and
# the clock stage's cells ahead of clock gates. A register that the base lacks joins the chain of its clock after
# AFTER_FLOP, or after the first register of its module there.

INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
FLOP = re.compile(r'^sg13g2_s?dfrbpq?_\d$')
PASS_CELLS = re.compile(r'^sg13g2_(buf_\d+|dlygate\w+)$')
INVERTER = re.compile(r'^sg13g2_inv_\d+$')
OUTPUTS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO', 'A_DOUT'}


def plain(name):
    return name.lstrip('\\').strip()


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[plain(name)] = (master, pins, match.span())
    return text, instances


def drivers(instances):
    driven = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith('A_DOUT'):
                driven[net] = (name, master, pin)
    return driven


# the register or port behind a scan net, through buffers, delay cells and inverter pairs
def source_flop(net, instances, driven):
    inverted = False
    start = net
    while True:
        if net.startswith('scan_in[') and not inverted:
            return net
        if net not in driven:
            raise SystemExit(f'scan net {net} has no driver in the base netlist')
        name, master, pin = driven[net]
        if FLOP.match(master) and pin == 'Q' and not inverted:
            return name
        if PASS_CELLS.match(master) or INVERTER.match(master):
            inverted ^= bool(INVERTER.match(master))
            net = instances[name][1]['A']
            continue
        raise SystemExit(f'scan net {start} comes from {name} ({master}), not from a register through buffers')


def base_chains(instances):
    driven = drivers(instances)
    predecessor = {}
    for name, (master, pins, _) in instances.items():
        if FLOP.match(master) and 'SCD' in pins:
            predecessor[name] = source_flop(pins['SCD'], instances, driven)
    successor = {}
    starts = {}
    for flop, before in predecessor.items():
        if before.startswith('scan_in['):
            starts[int(before[8:-1])] = flop
        else:
            if before in successor:
                raise SystemExit(f'{before} feeds two scan inputs')
            successor[before] = flop
    chains = {}
    for index, flop in sorted(starts.items()):
        chain = [flop]
        while chain[-1] in successor:
            chain.append(successor[chain[-1]])
        end = source_flop(f'scan_out[{index}]', instances, driven) if f'scan_out[{index}]' in driven else None
        if end != chain[-1]:
            raise SystemExit(f'chain {index} ends on {chain[-1]}, but scan_out[{index}] comes from {end}')
        chains[index] = chain
    if sum(len(chain) for chain in chains.values()) != len(predecessor):
        raise SystemExit('some scan registers are on no chain from a scan input')
    return chains


# the clock port behind a clock net of the base layout
def clock_root(net, instances, driven):
    while net not in ('clk_core', 'clk_reg'):
        if net not in driven:
            raise SystemExit(f'clock net {net} has no driver')
        name, master, _ = driven[net]
        pins = instances[name][1]
        net = pins.get('A', pins.get('CLK'))
    return net


def instance_text(master, name, pins):
    escaped = '\\' + name + ' ' if re.search(r'[^\w]', name) else name
    connections = ',\n'.join(f'    .{pin}({net} )' if net.startswith('\\') else f'    .{pin}({net})'
                            for pin, net in pins.items())
    return f'  {master} {escaped} (\n{connections}\n  );'


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit('usage: eco_netlist.py SYNTH_NETLIST BASE_NETLIST OUTPUT [AFTER_FLOP]')
    synth_path, base_path, output_path = sys.argv[1:4]
    after_flop = sys.argv[4] if len(sys.argv) == 5 else None
    synth_text, synth = read_netlist(synth_path)
    _, base = read_netlist(base_path)
    base_driven = drivers(base)
    chains = base_chains(base)

    # registers of both netlists
    synth_flops = {name for name, (master, _, _) in synth.items() if FLOP.match(master)}
    base_flops = {name for chain in chains.values() for name in chain}
    spares = {name for name in base if name.startswith('spare_')}
    missing = sorted(base_flops - synth_flops - spares)
    if missing:
        raise SystemExit(f'{len(missing)} registers of the base layout are not in the new netlist, first {missing[0]}')
    added = sorted(synth_flops - base_flops)

    # new registers into the chain of their clock
    clock_chain = {}
    for index, chain in chains.items():
        clock = clock_root(base[chain[0]][1]['CLK'], base, base_driven)
        clock_chain.setdefault(clock, index)
    for name in added:
        clock = synth[name][1]['CLK']
        if clock not in clock_chain:
            raise SystemExit(f'new register {name} has clock {clock}, which no chain of the base layout has')
        chain = chains[clock_chain[clock]]
        if after_flop and after_flop in chain:
            position = chain.index(after_flop) + 1
        else:
            module = name.rsplit('.', 1)[0]
            inside = [i for i, flop in enumerate(chain[:-1]) if flop.startswith(module + '.')]
            position = (inside[0] if inside else 0) + 1
        chain.insert(position, name)
        after_flop = name

    # scan input and master of each register
    q_net = {name: synth[name][1]['Q'] for name in synth_flops}
    for name in spares:
        master, pins, _ = base[name]
        if FLOP.match(master):
            q_net[name] = pins['Q']
    scan_input = {}
    for index, chain in chains.items():
        scan_input[chain[0]] = f'scan_in[{index}]'
        for before, flop in zip(chain, chain[1:]):
            scan_input[flop] = q_net[before]

    # cells that the routed clock stage put ahead of clock gates
    # They join the new netlist from the clock port, so that the gates behind them pair with the base layout's.
    latency_cells = {name for name in base if name.startswith('clock_latency_')}
    latency_nets = {base[name][1][pin] for name in latency_cells for pin in ('X', 'Y') if pin in base[name][1]}
    latency_loads = {}
    for name, (master, pins, _) in base.items():
        if name not in latency_cells:
            for pin, net in pins.items():
                if net in latency_nets:
                    latency_loads[name] = (pin, net)

    # rewrite the synthesized netlist
    pieces = []
    cursor = 0
    edits = []
    for name, (master, pins, span) in synth.items():
        if name in latency_loads:
            pin, net = latency_loads[name]
            new_pins = dict(pins)
            new_pins[pin] = net
            edits.append((span, instance_text(master, name, new_pins)))
        elif name in synth_flops:
            base_master = base[name][0] if name in base else master.replace('dfrbpq', 'sdfrbpq')
            new_pins = dict(pins)
            new_pins['SCD'] = scan_input[name]
            new_pins['SCE'] = 'scan_en'
            edits.append((span, instance_text(base_master, name, new_pins)))
        elif master == 'sg13g2_buf_1' and pins.get('X', '').startswith('scan_out['):
            index = int(pins['X'][9:-1])
            new_pins = dict(pins)
            new_pins['A'] = q_net[chains[index][-1]]
            edits.append((span, instance_text(master, name, new_pins)))
    for (start, end), text in sorted(edits):
        pieces.append(synth_text[cursor:start])
        pieces.append(text)
        cursor = end
    pieces.append(synth_text[cursor:])
    text = ''.join(pieces)

    # spare cells, with their clocks at the ports and their scan inputs in chain order
    spare_nets = set(latency_nets)
    spare_text = []
    for name in sorted(latency_cells):
        master, pins, _ = base[name]
        new_pins = dict(pins)
        if pins['A'] not in latency_nets:
            new_pins['A'] = clock_root(pins['A'], base, base_driven)
        spare_text.append(instance_text(master, name, new_pins))
    for name in sorted(spares):
        master, pins, _ = base[name]
        new_pins = dict(pins)
        if FLOP.match(master):
            new_pins['CLK'] = clock_root(pins['CLK'], base, base_driven)
            new_pins['SCD'] = scan_input[name]
            new_pins['SCE'] = 'scan_en'
        for pin, net in new_pins.items():
            if net.startswith('spare_'):
                spare_nets.add(net)
        spare_text.append(instance_text(master, name, new_pins))
    declarations = ''.join(f'  wire {net};\n' for net in sorted(spare_nets))
    first_wire = text.index('\n  wire ') + 1
    text = text[:first_wire] + declarations + text[first_wire:]
    end = text.rindex('endmodule')
    text = text[:end] + '\n'.join(spare_text) + '\n' + text[end:]
    open(output_path, 'w').write(text)

    for index, chain in sorted(chains.items()):
        print(f'chain {index}: {len(chain)} registers')
    for name in added:
        print(f'added {name}')
    for name, (pin, net) in sorted(latency_loads.items()):
        print(f'clock stage cell ahead of {name}/{pin}')


if __name__ == '__main__':
    main()
