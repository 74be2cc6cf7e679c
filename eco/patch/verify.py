#!/usr/bin/env python3
"""Random simulation of the patched base netlist against the patched synthesis.

Every flop, clock-gate enable, macro input and output port is compared on the
same random register, port and macro values. The row bitmaps are biased
towards 1 so that full rows occur, and each register word that a decode
compares is drawn from the words it decodes as well as at random. A miss
prints the endpoint and stops with status 1.
"""
import argparse
import json
import random
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from netlist import Netlist, is_seq, base_master, regkey  # noqa: E402
import edit  # noqa: E402

WIDTH = 4096


def endpoints(netlist):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if is_seq(master):
            if base_master(master).startswith('ICG'):
                found[('G', regkey(name))] = pins['ENA']
            else:
                found[('R', regkey(name))] = pins['D']
        elif master.startswith('fakeram'):
            for pin, net in pins.items():
                if not pin.startswith('rd_out') and pin != 'clk':
                    found[('M', name, pin)] = net
    for port in netlist.outputs:
        if not port.startswith('scan_out'):
            found[('O', port)] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--synth', required=True)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    base = Netlist(args.base)
    patch = Netlist(args.patch)
    synth = Netlist(args.synth)
    with open(args.plan) as handle:
        plan = json.load(handle)
    edit.apply(base, patch, plan, synth.regs)

    rng = random.Random(args.seed)
    full = (1 << WIDTH) - 1
    values = {}

    def biased(probability):
        value = 0
        for bit in range(WIDTH):
            if rng.random() < probability:
                value |= 1 << bit
        return value

    # Register words that decodes compare, drawn from their decoded values
    word = [rng.choice([0x011, 0x012, 0x010, 0x013, rng.getrandbits(10)]) for _ in range(WIDTH)]
    slots = [[rng.getrandbits(6) for _ in range(WIDTH)] for _ in range(3)]
    for index in range(WIDTH):
        if rng.random() < 0.5:
            slots[1][index] = slots[0][index]
        if rng.random() < 0.5:
            slots[2][index] = slots[0][index]
    state = [rng.choice([0, 1, 2]) for _ in range(WIDTH)]

    def packed(sequence, bit):
        value = 0
        for index, item in enumerate(sequence):
            if (item >> bit) & 1:
                value |= 1 << index
        return value

    fixed = {}
    for bit in range(10):
        fixed[('R', 'u_regs.command_word_q[%d]' % bit)] = packed(word, bit)
    for bit in range(6):
        fixed[('R', 'u_post.slot_q[%d]' % bit)] = packed(slots[0], bit)
        fixed[('R', 'u_regs.done_slot_q[%d]' % bit)] = packed(slots[1], bit)
        fixed[('R', 'u_regs.early_slot_q[%d]' % bit)] = packed(slots[2], bit)
    # The base's post state is one-hot (IDLE, RUN, LOAD), the synthesis's binary
    fixed[('R', 'u_post.state_q[0]')] = packed([1 if s == 0 else 0 for s in state], 0)
    synth_state = {('R', 'u_post.state_q[0]'): packed(state, 0), ('R', 'u_post.state_q[1]'): packed(state, 1)}
    base_state = {('R', 'u_post.state_q[1]'): packed([1 if s == 2 else 0 for s in state], 0),
                  ('R', 'u_post.state_q[2]'): packed([1 if s == 1 else 0 for s in state], 0)}
    hold = regkey(edit.HOLD % 0)

    # Synthesis names the doorbell queue's read pointer flops by number
    unnamed = {'_93376_': '_91890_', '_93377_': '_91891_', '_93378_': '_91892_'}

    def leaf_value(leaf, side):
        if side == 'synth' and leaf[0] == 'R' and leaf[1] in unnamed:
            leaf = ('R', unnamed[leaf[1]])
        if leaf[0] == 'R' and (leaf[1].endswith('.hold_q') or leaf[1] == 'u_regs.mask_load_q'):
            leaf = ('R', hold)
        if side == 'synth' and leaf in synth_state:
            return synth_state[leaf]
        if side == 'base' and leaf in base_state:
            return base_state[leaf]
        if leaf in fixed:
            return fixed[leaf]
        if leaf not in values:
            name = str(leaf)
            if ('row_ram' in name and 'rd_out' in name) or 'wb_bitmap_q' in name or 'bypass_q' in name:
                values[leaf] = biased(0.985)
            elif 'u_regs.g_mask' in name:
                values[leaf] = biased(0.9)
            else:
                values[leaf] = rng.getrandbits(WIDTH)
        return values[leaf]

    base_value = base.evaluator(lambda leaf: leaf_value(leaf, 'base'), WIDTH)
    synth_value = synth.evaluator(lambda leaf: leaf_value(leaf, 'synth'), WIDTH)
    base_points = endpoints(base)
    synth_points = endpoints(synth)
    for synth_name, base_name in unnamed.items():
        if ('R', base_name) in base_points:
            synth_points[('R', base_name)] = synth_points.pop(('R', synth_name))
    skipped = {('R', 'u_post.state_q[0]'), ('R', 'u_post.state_q[1]'), ('R', 'u_post.state_q[2]')}
    misses = []
    compared = 0
    for key, net in sorted(synth_points.items()):
        if key in skipped or key not in base_points:
            continue
        compared += 1
        if base_value(base_points[key]) != synth_value(net):
            misses.append(key)
    # The post state: LOAD and RUN and IDLE of the base from the synthesis's next state
    s0 = synth_value(synth_points[('R', 'u_post.state_q[0]')])
    s1 = synth_value(synth_points[('R', 'u_post.state_q[1]')])
    for bit, expected in ((0, ~s0 & ~s1 & full), (1, s1 & ~s0 & full), (2, s0 & ~s1 & full)):
        compared += 1
        if base_value(base_points[('R', 'u_post.state_q[%d]' % bit)]) != expected:
            misses.append(('R', 'u_post.state_q[%d]' % bit))
    # Flops that synthesis merged into the first bank's hold flop: each
    # copy's next state against the merged one's
    merged = synth_points[('R', hold)]
    for key, net in sorted(base_points.items()):
        if key[0] == 'R' and (key[1].endswith('.hold_q') or key[1] == 'u_regs.mask_load_q') and key[1] != hold:
            compared += 1
            if base_value(net) != synth_value(merged):
                misses.append(key)
    missing = sorted(k for k in synth_points if k not in base_points and k not in skipped
                     and not k[1].endswith('.hold_q'))
    for key in missing:
        misses.append(('absent',) + key)
    print('verify: %d endpoints compared on %d patterns, %d differ' % (compared, WIDTH, len(misses)))
    for key in misses[:40]:
        print('verify: differs %s' % (key,))
    sys.exit(1 if misses else 0)


if __name__ == '__main__':
    main()
