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
