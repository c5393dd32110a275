#!/usr/bin/env python3
"""Functional patch from the resynthesized netlist onto the routed netlist.

usage: eco_cones.py RELEASED_SYNTH PATCHED_SYNTH ROUTED_NETLIST OUT_TCL OUT_REPORT
                    [RECTIFY_CONNECTIONS RECTIFY_NETLIST_DIR]
"""
import os
import re
import sys
from eco_netlist import Netlist, Shared, endpoints, family, is_seq, TRANSPARENT, OUTPUT_PINS

released_path, patched_path, routed_path, tcl_path, report_path = sys.argv[1:6]
rectify_path, rectify_dir = (sys.argv[6:8] + [None, None])[:2]
released = Netlist(released_path)
patched = Netlist(patched_path)
routed = Netlist(routed_path)
shared = Shared()
report = []

# New registers and clock gates
new_seq = sorted(name for name, (cell, pins) in patched.insts.items()
                 if is_seq(cell) and name not in released.insts and not family(cell).startswith('ICG'))
gate_count = {netlist: sum(1 for cell, pins in netlist.insts.values() if family(cell).startswith('ICG'))
              for netlist in (released, patched)}
missing = [name for name in released.insts if is_seq(released.insts[name][0])
           and not family(released.insts[name][0]).startswith('ICG') and name not in patched.insts]
if missing:
    sys.exit('eco: registers of the released netlist are gone from the patched one: %s' % missing[:10])
for name in new_seq:
    if name in routed.insts:
        sys.exit('eco: new register %s already exists in the routed netlist' % name)

# Endpoints whose fan-in reaches a new register
new_leaves = set()
for name in new_seq:
    for pin, net in patched.insts[name][1].items():
        if pin in OUTPUT_PINS and net is not None:
            new_leaves.add(net)
reaches = {}


def reaches_new(net):
    if net in reaches:
        return reaches[net]
    reaches[net] = False
    result = net in new_leaves
    if not result and net in patched.driver:
        inst, pin = patched.driver[net]
        cell, pins = patched.insts[inst]
        if not is_seq(cell):
            result = any(reaches_new(n) for p, n in pins.items() if p not in OUTPUT_PINS and n is not None)
    reaches[net] = result
    return result


patched_ends = endpoints(patched)
changed = []
for (name, pin), net in sorted(patched_ends.items()):
    if name in new_seq:
        changed.append((name, pin, net))
    elif net is not None and reaches_new(net):
        if name == 'PORT' or family(patched.insts[name][0]).startswith('ICG'):
            sys.exit('eco: %s %s reaches a new register; only register data pins are patched' % (name, pin))
        changed.append((name, pin, net))
report.append('new registers %d' % len(new_seq))
# Synthesis numbers its clock gates anew, so they are counted, not paired.
# The routed database keeps its own gates, and an enable that reaches a new
# register stops the script above.
report.append('clock gates: %d released, %d patched' % (gate_count[released], gate_count[patched]))
report.append('patched endpoints %d' % len(changed))
for name, pin, net in changed:
    report.append('  endpoint %s/%s' % (name, pin))

# Routed nets by structure
routed_net = {}
for net in set(routed.driver) | set(routed.loads):
    if net is None:
        continue
    signature = routed.sig(net, shared)
    driver = routed.driver.get(net)
    if driver is None:
        rank = 1 if net in routed.ports else 3
    else:
        cell = routed.insts[driver[0]][0]
        rank = 2 if family(cell) in TRANSPARENT else 0
        if family(cell) in TRANSPARENT and shared.table_key(signature)[0] == 'PORT':
            rank = 0
    best = routed_net.get(signature)
    if best is None or (rank, net) < best:
        routed_net[signature] = (rank, net)
for name in new_seq:
    for pin, net in patched.insts[name][1].items():
        if pin in OUTPUT_PINS and net is not None:
            routed_net[patched.sig(net, shared)] = (0, 'eco_' + net.strip('_'))

# Cone import
input_buffer = 'BUFx2_ASAP7_75t_R'
new_insts = []
new_nets = []
connections = []
made = {}
counter = [0]


def bring(net):
    signature = patched.sig(net, shared)
    if signature in routed_net:
        return routed_net[signature][1]
    if net in made:
        return made[net]
    if net not in patched.driver:
        if patched.ports.get(net) != 'input':
            sys.exit('eco: %s has no driver in the patched netlist' % net)
        # An input that the released netlist left unread gets its own buffer.
        counter[0] += 1
        new_name = 'eco_cell_%d' % counter[0]
        new_net = 'eco_net_%d' % counter[0]
        made[net] = new_net
        new_insts.append((new_name, input_buffer))
        new_nets.append(new_net)
        connections.append((new_name, 'A', 'port:' + net))
        connections.append((new_name, 'Y', new_net))
        report.append('  input %s was unread and gets buffer %s' % (net, new_name))
        return new_net
    inst, out_pin = patched.driver[net]
    cell, pins = patched.insts[inst]
    if is_seq(cell):
        sys.exit('eco: register %s is not in the routed netlist' % inst)
    counter[0] += 1
    new_name = 'eco_cell_%d' % counter[0]
    new_net = 'eco_net_%d' % counter[0]
    made[net] = new_net
    new_insts.append((new_name, cell))
    new_nets.append(new_net)
    for pin, input_net in sorted(pins.items()):
        if pin in OUTPUT_PINS:
            if input_net == net:
                connections.append((new_name, pin, new_net))
            continue
        connections.append((new_name, pin, bring(input_net)))
    return new_net


# Rectification modules
# A changed register listed here keeps its released cone, and a small module
# synthesized on its own combines that with the new registers.
rectified = set()
rectify_rows = {}
if rectify_path:
    for line in open(rectify_path):
        line = line.split('#', 1)[0].split()
        if not line:
            continue
        module, port, kind, target = line
        rectify_rows.setdefault(module, []).append((port, kind, target))
rectify_edits = []
for module, rows in sorted(rectify_rows.items()):
    netlist = Netlist(os.path.join(rectify_dir, module + '.v'))
    port_net = {}
    drives = {}
    for port, kind, target in rows:
        if port not in netlist.ports:
            sys.exit('eco: %s has no port %s' % (module, port))
        if kind == 'pin':
            inst, pin = target.rsplit('/', 1)
            port_net[port] = routed.insts[inst][1][pin]
        elif kind == 'register':
            if target in new_seq:
                port_net[port] = 'eco_' + patched.insts[target][1]['QN'].strip('_')
            else:
                port_net[port] = routed.insts[target][1]['QN']
        elif kind == 'drives':
            inst, pin = target.rsplit('/', 1)
            drives[port] = (inst, pin)
            rectified.add((inst, pin))
        else:
            sys.exit('eco: unknown kind %s' % kind)
    unmapped = [port for port in netlist.ports if port not in port_net and port not in drives]
    if unmapped:
        sys.exit('eco: %s ports without a connection: %s' % (module, unmapped))
    local = {}

    def module_net(net):
        if net in port_net:
            return port_net[net]
        if re.match(r"^\d+'b[01]$", net or ''):
            sys.exit('eco: constant in rectification module %s' % module)
        if net not in local:
            counter[0] += 1
            local[net] = 'eco_net_%d' % counter[0]
            new_nets.append(local[net])
        return local[net]
    for inst, (cell, pins) in sorted(netlist.insts.items()):
        counter[0] += 1
        new_name = 'eco_cell_%d' % counter[0]
        new_insts.append((new_name, cell))
        for pin, net in sorted(pins.items()):
            connections.append((new_name, pin, module_net(net)))
    for port, (inst, pin) in sorted(drives.items()):
        net = netlist.assigns.get(port, port)
        rectify_edits.append((inst, pin, module_net(net)))
    report.append('  rectification %s: %d cells' % (module, len(netlist.insts)))

flops = []
endpoint_edits = list(rectify_edits)
changed_pins = {(name, pin) for name, pin, net in changed}
for inst, pin in sorted(rectified):
    if (inst, pin) not in changed_pins:
        sys.exit('eco: %s/%s is rectified but has not changed' % (inst, pin))
for name, pin, net in changed:
    if (name, pin) in rectified:
        continue
    source = bring(net)
    if name in new_seq:
        endpoint_edits.append((name, pin, source))
    else:
        routed_pin_net = routed.insts[name][1].get(pin)
        if routed_pin_net == source:
            continue
        endpoint_edits.append((name, pin, source))

# Cells of the routed netlist that the patched endpoints leave without a load
load_count = {net: len(loads) for net, loads in routed.loads.items()}
for inst, pin, net in connections:
    if not net.startswith('port:') and net in load_count:
        load_count[net] += 1
dead = []
dead_set = set()
pending = []
for name, pin, source in endpoint_edits:
    if name in new_seq:
        continue
    old = routed.insts[name][1].get(pin)
    if old is not None:
        load_count[old] -= 1
        pending.append(old)
while pending:
    net = pending.pop()
    if load_count.get(net, 0) > 0 or net in routed.ports or net in routed.assigns.values():
        continue
    driver = routed.driver.get(net)
    if driver is None or driver[0] in dead_set:
        continue
    cell, pins = routed.insts[driver[0]]
    if is_seq(cell):
        continue
    if any(load_count.get(n, 0) > 0 for p, n in pins.items() if p in OUTPUT_PINS and n is not None):
        continue
    dead.append((driver[0], cell))
    dead_set.add(driver[0])
    for p, n in pins.items():
        if p not in OUTPUT_PINS and n is not None and n in load_count:
            load_count[n] -= 1
            pending.append(n)
report.append('cells left without a load and removed %d' % len(dead))
for inst, cell in dead:
    report.append('  removed %s %s' % (inst, cell))

# New registers: master, output net, and the clock of a neighbour
for name in new_seq:
    cell, pins = patched.insts[name]
    clock = pins['CLK']
    clocks = {clock}
    gate = patched.driver.get(clock)
    if gate is not None and family(patched.insts[gate[0]][0]).startswith('ICG'):
        # Synthesis may split one enable over several gates; any gate with the
        # same enable and clock will do.
        gate_pins = patched.insts[gate[0]][1]
        enable = patched.sig(gate_pins['ENA'], shared)
        for other, (other_cell, other_pins) in patched.insts.items():
            if family(other_cell).startswith('ICG') and other_pins['CLK'] == gate_pins['CLK'] \
                    and patched.sig(other_pins['ENA'], shared) == enable:
                clocks.add(other_pins['GCLK'])
    siblings = [other for other, (other_cell, other_pins) in patched.insts.items()
                if other != name and other not in new_seq and is_seq(other_cell)
                and not family(other_cell).startswith('ICG') and other_pins.get('CLK') in clocks
                and other in routed.insts]
    if not siblings:
        sys.exit('eco: no register shares the clock of %s' % name)

    def common(other):
        length = 0
        for a, b in zip(name, other):
            if a != b:
                break
            length += 1
        return (-length, other)
    sibling = sorted(siblings, key=common)[0]
    output = 'eco_' + pins['QN'].strip('_')
    flops.append((name, cell, sibling, output))
    new_nets.append(output)
    report.append('  register %s %s joins the clock of %s' % (name, cell, sibling))

report.append('cells brought over %d' % len(new_insts))
for inst, cell in new_insts:
    report.append('  cell %s %s' % (inst, cell))

def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


with open(tcl_path, 'w') as out:
    out.write('# Generated by flow/eco_cones.py from the released, patched and routed netlists\n')
    out.write('set eco_registers {\n')
    for name, cell, sibling, output in flops:
        out.write('  {{%s} %s {%s} %s}\n' % (escaped(name), cell, escaped(sibling), output))
    out.write('}\nset eco_cells {\n')
    for inst, cell in new_insts:
        out.write('  {%s %s}\n' % (inst, cell))
    out.write('}\nset eco_nets {\n')
    for net in new_nets:
        out.write('  {%s}\n' % net)
    out.write('}\nset eco_connections {\n')
    for inst, pin, net in connections:
        out.write('  {{%s} %s {%s}}\n' % (escaped(inst), pin, net))
    out.write('}\nset eco_endpoints {\n')
    for inst, pin, net in endpoint_edits:
        out.write('  {{%s} %s {%s}}\n' % (escaped(inst), pin, net))
    out.write('}\nset eco_removed {\n')
    for inst, cell in dead:
        out.write('  {%s}\n' % escaped(inst))
    out.write('}\n')
with open(report_path, 'w') as out:
    out.write('\n'.join(report) + '\n')
print('eco: %d new registers, %d endpoints, %d cells brought over, %d removed' % (len(new_seq), len(changed), len(new_insts), len(dead)))
