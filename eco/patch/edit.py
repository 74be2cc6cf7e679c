"""The failed-peer mask patch applied to a netlist model, as apply.tcl applies it
to the database: register-block patch cells with their ports on base nets,
the bank hold flops and gates, and the moved pins"""
import re

from netlist import Netlist, regkey

BANK = 'u_scoreboard.g_bank[%d].u_bank.'
HOLD = BANK + 'hold_q$_SDFF_PP0_'


def patch_names(patch, synth_regs):
    """Final names of the patch's flops and clock gates"""
    names = {}
    for cell, (master, pins) in patch.cells.items():
        key = regkey(cell)
        match = re.match(r'mask_q(\d)\[(\d+)\]$', key)
        if match:
            final = 'u_regs.g_mask[%s].mask_q[%s]' % match.groups()
        elif key in ('mask_hold_q', 'mask_load_q', 'early_valid_q') or key.startswith('early_slot_q'):
            final = 'u_regs.' + key
        elif re.match(r'u_gate_\d$', cell):
            names[cell] = 'u_regs.g_mask[%s].u_mask_gate.u_icg' % cell[-1]
            continue
        else:
            names[cell] = 'eco_regs_' + re.sub(r'\W', '_', cell)
            continue
        if final == 'u_regs.mask_load_q' and final not in synth_regs:
            # Synthesis merges it with the bank hold flops, which load the same value
            names[cell] = final + '$_SDFF_PP0_'
            continue
        if final not in synth_regs:
            raise RuntimeError('patch flop %s has no register %s in the patched synthesis' % (cell, final))
        names[cell] = synth_regs[final]
    return names


def apply(base, patch, plan, synth_regs, clock_net='eng_clk'):
    """Edits the base netlist model in place"""
    ports = dict(plan['regs']['ports'])
    ports.update({'clk': clock_net, 'scan_en': 'scan_en', 'rst': plan['reset_root']})
    names = patch_names(patch, synth_regs)
    outputs = set(patch.outputs)

    def net_of(net):
        if net in ports:
            return ports[net]
        if net in outputs:
            return 'eco_' + net
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return net
        return 'eco_regs_net_' + net
    for cell, (master, pins) in patch.cells.items():
        base.cells[names[cell]] = (master, {pin: net_of(net) for pin, net in pins.items()})
    for target, source in patch.assigns.items():
        base.assigns[net_of(target)] = net_of(source)

    for cell, pin, port in plan['regs']['rewire']:
        base.cells[cell][1][pin] = port[1:] if port.startswith('=') else 'eco_' + port

    for entry in plan['banks']:
        bank = entry['bank']
        hold = 'eco_hold_n_%d' % bank
        base.cells[HOLD % bank] = ('SDFHx1_ASAP7_75t_R', {
            'CLK': clock_net, 'D': 'eco_hold_d_%d' % bank, 'QN': hold, 'SE': 'scan_en', 'SI': hold})
        base.cells['eco_hold_gate_%d' % bank] = ('NOR2x1_ASAP7_75t_R', {
            'A': plan['reset_root'], 'B': 'eco_mask_hold_n', 'Y': 'eco_hold_d_%d' % bank})
        room = 'eco_room_%d' % bank
        base.cells['eco_room_gate_%d' % bank] = ('AND2x2_ASAP7_75t_R', {
            'A': entry['queue_room'], 'B': hold, 'Y': room})
        for cell, (master, pins) in list(base.cells.items()):
            for pin, net in pins.items():
                if net == entry['queue_room'] and cell != 'eco_room_gate_%d' % bank and pin != 'Y' \
                        and base.driver.get(net, (None,))[0] != cell:
                    pins[pin] = room
        for bit in entry['bits']:
            counted = 'eco_counted_%d_%d' % (bank, bit['bit'])
            mask = 'eco_mask[%d]' % bit['bit']
            base.cells['eco_or_%d_%d' % (bank, bit['bit'])] = ('OR2x2_ASAP7_75t_R', {
                'A': bit['row'], 'B': mask, 'Y': counted})
            if any(polarity == 'row_n' for _, _, polarity in bit['loads']):
                base.cells['eco_nor_%d_%d' % (bank, bit['bit'])] = ('NOR2x1_ASAP7_75t_R', {
                    'A': bit['row'], 'B': mask, 'Y': counted + '_n'})
            for cell, pin, polarity in bit['loads']:
                base.cells[cell][1][pin] = counted if polarity == 'row' else counted + '_n'
    base.index()


def flop_master(master):
    """Scan twin of a mapped flop, in the base's flavour"""
    if master.startswith('DFFHQNx1'):
        return 'SDFHx1_ASAP7_75t_L'
    return master


def emit_tcl(patch, plan, synth_regs, handle):
    """The edit as Tcl lists for eco/patch/implement.tcl: cells with their
    home and pins, pins moved, and the placeholders that the physical steps
    fill (clock, scan enable and reset)"""
    names = patch_names(patch, synth_regs)
    ports = dict(plan['regs']['ports'])
    outputs = set(patch.outputs)
    placeholders = {'clk': '@clock', 'scan_en': '@scan_enable', 'rst': '@reset'}

    def net_of(net):
        net = patch.assigns.get(net, net)
        if net in placeholders:
            return placeholders[net]
        if net in ports:
            return ports[net]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            raise RuntimeError('constant %s in the patch netlist' % net)
        if net in outputs:
            return 'eco_' + net
        return 'eco_regs_net_' + re.sub(r'\W', '_', net)

    cells = []
    # Output ports that the netlist drives under another name
    aliases = {}
    for port in outputs:
        source = patch.assigns.get(port)
        if source is not None:
            aliases['eco_' + port] = net_of(source)
    for cell, (master, pins) in sorted(patch.cells.items()):
        connections = []
        for pin, net in sorted(pins.items()):
            target = net_of(net)
            if pin in ('CLK', 'SE') or target.startswith('@'):
                target = '@clock' if pin == 'CLK' else ('@scan_enable' if pin == 'SE' else target)
                if pin == 'CLK' and net not in placeholders:
                    target = '@gated ' + net_of(net)
            connections.append([pin, target])
        cells.append([names[cell], flop_master(master), 'register', connections])
    for entry in plan['banks']:
        bank = entry['bank']
        home = 'bank%d' % bank
        hold = 'eco_hold_n_%d' % bank
        cells.append([HOLD % bank, 'SDFHx1_ASAP7_75t_L', home,
                      [['D', 'eco_hold_d_%d' % bank], ['QN', hold], ['CLK', '@clock'], ['SE', '@scan_enable']]])
        cells.append(['eco_hold_gate_%d' % bank, 'NOR2x1_ASAP7_75t_R', home,
                      [['A', '@reset'], ['B', aliases.get('eco_mask_hold_n', 'eco_mask_hold_n')], ['Y', 'eco_hold_d_%d' % bank]]])
        cells.append(['eco_room_gate_%d' % bank, 'AND2x2_ASAP7_75t_R', home,
                      [['A', entry['queue_room']], ['B', hold], ['Y', 'eco_room_%d' % bank]]])
        for bit in entry['bits']:
            mask = aliases.get('eco_mask[%d]' % bit['bit'], 'eco_mask[%d]' % bit['bit'])
            counted = 'eco_counted_%d_%d' % (bank, bit['bit'])
            cells.append(['eco_or_%d_%d' % (bank, bit['bit']), 'OR2x2_ASAP7_75t_R', home,
                          [['A', bit['row']], ['B', mask], ['Y', counted]]])
            if any(polarity == 'row_n' for _, _, polarity in bit['loads']):
                cells.append(['eco_nor_%d_%d' % (bank, bit['bit']), 'NOR2x1_ASAP7_75t_R', home,
                              [['A', bit['row']], ['B', mask], ['Y', counted + '_n']]])

    moves = []
    for cell, pin, port in plan['regs']['rewire']:
        target = port[1:] if port.startswith('=') else aliases.get('eco_' + port, 'eco_' + port)
        moves.append([cell, pin, target])
    for entry in plan['banks']:
        moves.append(['@loads', entry['queue_room'], 'eco_room_%d' % entry['bank'], 'eco_room_gate_%d' % entry['bank']])
        for bit in entry['bits']:
            counted = 'eco_counted_%d_%d' % (entry['bank'], bit['bit'])
            for cell, pin, polarity in bit['loads']:
                moves.append([cell, pin, counted if polarity == 'row' else counted + '_n'])

    def tcl(value):
        if isinstance(value, list):
            return '{' + ' '.join(tcl(item) for item in value) + '}'
        text = str(value)
        return '{' + text + '}'
    handle.write('# Generated by eco/patch/edit.py from the patch netlist and the plan; do not edit\n')
    handle.write('set patch_cells {\n')
    for cell in cells:
        handle.write('  %s\n' % tcl(cell))
    handle.write('}\nset patch_moves {\n')
    for move in moves:
        handle.write('  %s\n' % tcl(move))
    handle.write('}\nset patch_reset_nets %s\n' % tcl(plan['reset_nets']))
    return len(cells), len(moves)


if __name__ == '__main__':
    import argparse
    import json
    import sys
    parser = argparse.ArgumentParser()
    parser.add_argument('--patch', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--synth', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    synth = Netlist(args.synth)
    with open(args.plan) as handle:
        plan = json.load(handle)
    with open(args.out, 'w') as handle:
        count, moves = emit_tcl(Netlist(args.patch), plan, synth.regs, handle)
    print('edit: %d cells, %d pins moved' % (count, moves))
