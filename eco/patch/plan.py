#!/usr/bin/env python3
"""Patch points of the failed-peer mask in the routed base netlist.

Reads the base netlist and the synthesized register-block patch, finds the
base nets that the patch taps or replaces, and writes the plan as JSON for
eco/patch/apply.tcl. Every structure that the plan relies on is checked,
and the script stops where the base differs from it.
"""
import argparse
import json
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from netlist import Netlist, regkey, is_seq, base_master  # noqa: E402

BANKS = 6
BANK = 'u_scoreboard.g_bank[%d].u_bank.'


class PlanError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise PlanError(message)


def reg_cell(base, key):
    need(key in base.regs, 'no register %s in the base' % key)
    return base.regs[key]


def qn(base, key):
    master, pins = base.cells[reg_cell(base, key)]
    need('QN' in pins, '%s has no QN' % key)
    return pins['QN']


def d_net(base, key):
    return base.cells[reg_cell(base, key)][1]['D']


def driver(base, net):
    need(net in base.driver, 'net %s has no cell driver' % net)
    cell, pin = base.driver[net]
    return cell, base.cells[cell][0], base.cells[cell][1]


def is_buffer(master):
    return base_master(master).startswith(('BUF', 'HB'))


def signal_loads(base, net):
    return [(cell, pin) for cell, pin in base.loads.get(net, []) if pin not in ('SI', 'SE')]


# Bank: reach of a load, to tell the full detect and the missing set from
# the merge that is written back and the duplicate check
def reach_classes(base, start, memo):
    if start in memo:
        return memo[start]
    memo[start] = frozenset()
    found = set()
    for cell, pin in base.loads.get(start, []):
        master, pins = base.cells[cell]
        if is_seq(master) or master.startswith('fakeram'):
            name = regkey(cell)
            if 'expired_missing_q' in name:
                found.add('missing')
            elif 'wb_bitmap_q' in name:
                found.add('bitmap')
            elif 'write_row_q' in name or 'ev_dup_q' in name:
                found.add('duplicate')
            elif pin not in ('SI', 'SE'):
                found.add('full')
        else:
            for out, net in pins.items():
                if net in base.driver and base.driver[net][0] == cell:
                    found |= reach_classes(base, net, memo)
    memo[start] = frozenset(found)
    return memo[start]


def buffer_leaves(base, root, skip=()):
    leaves = []
    stack = [root]
    while stack:
        net = stack.pop()
        for load, pin in base.loads.get(net, []):
            master, pins = base.cells[load]
            if load in skip:
                continue
            if is_buffer(master):
                stack.append(pins['Y'])
            else:
                leaves.append((load, pin))
    return leaves


def leaf_classes(base, load, pin, memo):
    master, pins = base.cells[load]
    if is_seq(master):
        if 'expired_missing_q' in load:
            return {'missing'}
        return {'other'}
    out = [n for p, n in pins.items() if n in base.driver and base.driver[n][0] == load]
    need(len(out) == 1, 'load %s has no single output' % load)
    return reach_classes(base, out[0], memo)


def up_buffers(base, net):
    while True:
        cell, master, pins = driver(base, net)
        if not is_buffer(master):
            return net
        net = pins['A']


def bank_plan(base, bank, memo):
    prefix = BANK % bank
    bits = []
    for bit in range(64):
        missing = d_net(base, prefix + 'expired_missing_q[%d]' % bit)
        cell, master, pins = driver(base, missing)
        inverse = None
        if base_master(master).startswith('INV'):
            root = up_buffers(base, pins['A'])
        else:
            # The select of the row bit is built inverted, and an inverter
            # gives the bit itself
            inverse = missing
            inverters = [load for load, pin in base.loads[missing]
                         if base_master(base.cells[load][0]).startswith('INV')]
            need(len(inverters) == 1, 'bank %d bit %d: no inverter on the inverted row bit' % (bank, bit))
            root = base.cells[inverters[0]][1]['Y']
        moved = []
        for polarity, net, skip in (('row', root, ()), ('row_n', inverse, tuple(inverters) if inverse else ())):
            if net is None:
                continue
            for load, pin in buffer_leaves(base, net, skip):
                classes = leaf_classes(base, load, pin, memo)
                counted = classes & {'full', 'missing'}
                kept = classes & {'bitmap', 'duplicate', 'other'}
                need(not (counted and kept),
                     'bank %d bit %d: load %s feeds both the full detect and the write-back' % (bank, bit, load))
                if counted:
                    moved.append([load, pin, polarity])
        need(moved, 'bank %d bit %d: no load in the full detect' % (bank, bit))
        bits.append({'bit': bit, 'row': root, 'loads': moved})
    return bits


def queue_room(base, bank):
    """Net of the row-full queue's room: (count + merge valid) < 4"""
    prefix = BANK % bank
    leaves = {
        qn(base, prefix + 'u_full_queue.count_q[0]'): 0,
        qn(base, prefix + 'u_full_queue.count_q[1]'): 1,
        qn(base, prefix + 'u_full_queue.count_q[2]'): 2,
        qn(base, prefix + 'merge_valid_q'): 3,
    }
    # Exhaustive truth table over the four flops, through the cone
    def value(net, state, depth=0):
        if net in leaves:
            return 1 - state[leaves[net]]
        need(depth < 8 and net in base.driver, 'cone too deep')
        cell, master, pins = driver(base, net)
        need(not is_seq(master), 'sequential')
        inputs = {p: value(n, state, depth + 1) for p, n in pins.items() if n != net}
        from netlist import cell_function
        return cell_function(master, [p for p, n in pins.items() if n == net][0])(inputs, 1)
    expected = []
    for code in range(16):
        state = [(code >> k) & 1 for k in range(4)]
        count = state[0] + 2 * state[1] + 4 * state[2]
        expected.append(1 if count + state[3] < 4 else 0)
    found = []
    nets = set()
    for net in leaves:
        for load, pin in base.loads.get(net, []):
            master, pins = base.cells[load]
            if is_seq(master):
                continue
            for n in pins.values():
                if n in base.driver and base.driver[n][0] == load:
                    nets.add(n)
                    for load2, _ in base.loads.get(n, []):
                        m2, p2 = base.cells[load2]
                        if not is_seq(m2):
                            nets.update(x for x in p2.values() if x in base.driver and base.driver[x][0] == load2)
    for net in sorted(nets):
        try:
            table = [value(net, [(code >> k) & 1 for k in range(4)]) for code in range(16)]
        except PlanError:
            continue
        if table == expected:
            found.append(net)
    need(len(found) == 1, 'bank %d: %d nets compute the queue room: %s' % (bank, len(found), found))
    return found[0]


def regs_plan(base):
    ports = {}
    for bit in range(10):
        ports['word_n[%d]' % bit] = qn(base, 'u_regs.command_word_q[%d]' % bit)
    ports['write_n'] = qn(base, 'u_regs.command_write_q')
    ports['valid_n'] = qn(base, 'u_regs.command_valid_q')
    for bit in range(32):
        ports['data_n[%d]' % bit] = qn(base, 'u_regs.command_data_q[%d]' % bit)

    # The base pops the command crossing on its valid: command_pop is an
    # inverter of the crossing's empty-or-reset net, which also feeds the
    # read pointers and the command valid flop
    cell, master, pins = driver(base, 'command_pop')
    need(base_master(master).startswith('INV'), 'command_pop is driven by %s' % master)
    empty = pins['A']
    ports['command_valid_n'] = empty
    valid_d = d_net(base, 'u_regs.command_valid_q')
    valid_inverter, master, pins = driver(base, valid_d)
    need(base_master(master).startswith('INV') and pins['A'] == empty,
         'the command valid flop is not fed by an inverter of the crossing valid')
    rewire = []
    for load, pin in signal_loads(base, empty):
        if load == valid_inverter:
            rewire.append([load, pin, 'valid_next_n'])
        else:
            rewire.append([load, pin, 'pop_n'])

    # The read pointer's low bit takes the crossing's valid as the AND of
    # the two terms ahead of that inverter, in one AO21: both move to
    # command_pop, which the patch gates
    nand, master, pins = driver(base, empty)
    need(base_master(master).startswith('NAND2'), 'the crossing empty net is driven by %s' % master)
    terms = {pins['A'], pins['B']}
    for load, pin in signal_loads(base, pins['A']):
        if load == nand:
            continue
        master, load_pins = base.cells[load]
        if base_master(master).startswith('AO21') and {load_pins['A1'], load_pins['A2']} == terms:
            rewire.append([load, 'A1', '=command_pop'])
            rewire.append([load, 'A2', '=command_pop'])

    for bit in range(33):
        net = d_net(base, 'u_response_fifo.g_entry[0].entry_q[%d]' % bit)
        ports['entry[%d]' % bit] = net
        loads = signal_loads(base, net)
        need(loads and all('u_response_fifo.g_entry' in load for load, _ in loads),
             '%s has loads outside the response crossing' % net)
        for load, pin in loads:
            rewire.append([load, pin, 'entry_next[%d]' % bit])

    # Release done
    done = qn(base, 'u_regs.done_valid_q')
    ports['done_valid_n'] = done
    irq_d = d_net(base, 'u_regs.irq_status_q[0]')
    irq_cell, _, irq_pins = driver(base, irq_d)
    irq_pin = [p for p, n in irq_pins.items() if n == done]
    need(len(irq_pin) == 1, 'the DONE cause is not one pin of the interrupt flop driver')
    for load, pin in signal_loads(base, done):
        if load == irq_cell:
            rewire.append([load, pin, 'irq_done_n'])
        else:
            rewire.append([load, pin, 'done_now_n'])
    for bit in range(6):
        ports['done_slot_n[%d]' % bit] = qn(base, 'u_regs.done_slot_q[%d]' % bit)
        ports['post_slot_n[%d]' % bit] = qn(base, 'u_post.slot_q[%d]' % bit)
    for slot in range(64):
        key = 'u_regs.busy_q[%d]' % slot
        ports['busy_n[%d]' % slot] = qn(base, key)
        ports['busy_next[%d]' % slot] = d_net(base, key)
        rewire.append([reg_cell(base, key), 'D', 'busy_next_masked[%d]' % slot])

    # Post unit: the base's state encoding is one-hot with IDLE in state_q[0],
    # and IDLE enters the descriptor request through one gate
    active = qn(base, 'u_post.state_q[0]')
    ports['post_active'] = active
    idle = [n for cell, pin in base.loads[active] if base_master(base.cells[cell][0]).startswith('INV')
            for n in [base.cells[cell][1]['Y']]]
    need(len(idle) == 1, 'u_post.state_q[0] has %d inverters' % len(idle))
    state_d = d_net(base, 'u_post.state_q[0]')
    request = [(cell, pin) for cell, pin in base.loads[idle[0]] if base.cells[cell][1].get('Y') != state_d]
    need(len(request) == 1, 'IDLE enters %d gates besides the state' % len(request))
    rewire.append([request[0][0], request[0][1], 'post_idle_free'])
    ports['req_valid_n'] = qn(base, 'u_egress.req_valid_q')
    cell, master, pins = driver(base, 'req_data[1]')
    type_net = 'req_data[1]'
    while is_buffer(master):
        type_net = pins['A']
        cell, master, pins = driver(base, type_net)
    ports['req_type'] = type_net
    return ports, rewire


def reset_nets(base):
    """Buffer copies of the engine reset, in the polarity of rst"""
    stage = qn(base, 'u_eng_reset.stage2_q')
    best = None
    frontier = [stage]
    for depth in range(3):
        following = []
        for net in frontier:
            for load, pin in signal_loads(base, net):
                master, pins = base.cells[load]
                if is_seq(master):
                    continue
                for out in pins.values():
                    if out in base.driver and base.driver[out][0] == load:
                        following.append(out)
                        tree = [n for n in buffer_tree(base, out)]
                        if best is None or len(tree) > len(best[1]):
                            best = (out, tree)
        frontier = following
    need(best is not None and len(best[1]) > 50, 'no reset buffer tree found below the engine reset synchronizer')
    root, tree = best

    # Polarity: out of reset, with the synchronizer released and scan off
    def leaf_value(leaf):
        if leaf == ('R', 'u_eng_reset.stage2_q'):
            return 1
        if leaf[0] == 'P' and leaf[1] in ('test_mode', 'scan_en'):
            return 0
        if leaf[0] == 'P' and leaf[1] == 'eng_rst_n':
            return 1
        return 0
    value = base.evaluator(leaf_value, 1)(root)
    need(value == 0, 'the reset tree at %s is high out of reset' % root)
    return root, sorted(tree)


def buffer_tree(base, root):
    tree = []
    stack = [root]
    while stack:
        net = stack.pop()
        tree.append(net)
        for load, pin in base.loads.get(net, []):
            master, pins = base.cells[load]
            if is_buffer(master):
                stack.append(pins['Y'])
    return tree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    base = Netlist(args.base)
    try:
        memo = {}
        plan = {'banks': [], 'regs': {}}
        for bank in range(BANKS):
            plan['banks'].append({'bank': bank, 'queue_room': queue_room(base, bank),
                                  'bits': bank_plan(base, bank, memo)})
        ports, rewire = regs_plan(base)
        plan['regs'] = {'ports': ports, 'rewire': rewire}
        root, nets = reset_nets(base)
        plan['reset_root'] = root
        plan['reset_nets'] = nets
    except PlanError as error:
        print('plan: %s' % error)
        sys.exit(1)
    with open(args.out, 'w') as handle:
        json.dump(plan, handle, indent=1)
    loads = sum(len(b['loads']) for bank in plan['banks'] for b in bank['bits'])
    print('plan: %d banks, %d row-bit loads moved, %d register-block ports, %d pins rewired, %d reset nets'
          % (len(plan['banks']), loads, len(ports), len(rewire), len(nets)))


if __name__ == '__main__':
    main()
