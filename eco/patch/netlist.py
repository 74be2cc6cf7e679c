"""Flat gate-level netlists of the kit's cells, with their Liberty functions"""
import glob
import gzip
import os
import re
from collections import defaultdict

LIBRARY = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lib/NLDM')
SEQUENTIAL = ('SDF', 'DFF', 'ICG', 'DHL', 'DLL', 'ASYNC')
_functions = None
_compiled = {}


def base_master(master):
    return re.sub(r'_ASAP7_75t_\w+$', '', master)


def regkey(name):
    return re.sub(r'\$.*$', '', name)


def is_seq(master):
    return base_master(master).startswith(SEQUENTIAL)


def functions():
    """Output functions of every cell, from the RVT typical views"""
    global _functions
    if _functions is None:
        _functions = {}
        paths = glob.glob(LIBRARY + '/asap7sc7p5t_*_RVT_TT_*.lib*')
        if not paths:
            raise RuntimeError('no Liberty views under %s' % LIBRARY)
        for path in paths:
            opener = gzip.open if path.endswith('.gz') else open
            with opener(path, 'rt') as handle:
                text = handle.read()
            starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
            for index, match in enumerate(starts):
                end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                body = text[match.end():end]
                outputs = {}
                for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                    if re.search(r'direction\s*:\s*"?output', pin.group(2)):
                        function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                        if function:
                            outputs[pin.group(1)] = function.group(1)
                _functions[base_master(match.group(1))] = outputs
    return _functions


def output_pins(master):
    if is_seq(master):
        return {'QN', 'Q', 'GCLK'}
    return set(functions().get(base_master(master), {}))


def is_output(master, pin):
    if master.startswith('fakeram'):
        return pin.startswith('rd_out')
    return pin in output_pins(master)


def cell_function(master, pin):
    key = (base_master(master), pin)
    if key not in _compiled:
        text = functions()[key[0]][pin].strip()
        if text in ('0', '1'):
            constant = text == '1'
            _compiled[key] = lambda values, full, constant=constant: full if constant else 0
        else:
            text = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
            text = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: 'values["%s"]' % m.group(1), text)
            _compiled[key] = eval('lambda values, full: (' + text + ') & full')
    return _compiled[key]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.inputs = []
        self.outputs = []
        for match in re.finditer(r'\n\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', text):
            name = match.group(5).lstrip('\\')
            ports = self.inputs if match.group(1) == 'input' else self.outputs
            if match.group(2):
                low, high = sorted((int(match.group(3)), int(match.group(4))))
                ports.extend('%s[%d]' % (name, bit) for bit in range(low, high + 1))
            else:
                ports.append(name)
        self.assigns = {}
        for match in re.finditer(r'\n\s*assign\s+(\\\S+\s|[\w\.\[\]$]+)\s*=\s*(\\\S+\s|[^;]+?)\s*;', text):
            self.assigns[match.group(1).strip().lstrip('\\')] = match.group(2).strip().lstrip('\\')
        self.cells = {}
        for match in re.finditer(r'\n\s*([A-Za-z_]\w*)\s+(\\\S+|[\w\.\[\]$]+)\s*\((.*?)\);', text, re.S):
            master, name, connections = match.group(1), match.group(2).lstrip('\\'), match.group(3)
            if master in ('input', 'output', 'wire', 'module', 'assign'):
                continue
            if base_master(master).startswith(('DECAP', 'FILLER', 'TAPCELL')):
                continue
            pins = {}
            for pin in re.finditer(r'\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^\)\s]+)\s*\)', connections, re.S):
                value = pin.group(2).strip()
                if value.startswith('{'):
                    items = [item.strip().lstrip('\\') for item in value[1:-1].split(',')]
                    for index, item in enumerate(items):
                        pins['%s[%d]' % (pin.group(1), len(items) - 1 - index)] = item
                else:
                    pins[pin.group(1)] = value.lstrip('\\')
            self.cells[name] = (master, pins)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.regs = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if is_seq(master) and not base_master(master).startswith('ICG'):
                self.regs[regkey(name)] = name

    def leaf(self, net):
        net = self.assigns.get(net, net)
        if net in ("1'b0", "1'h0"):
            return ('C', 0)
        if net in ("1'b1", "1'h1"):
            return ('C', 1)
        if net in self.driver:
            cell, pin = self.driver[net]
            master = self.cells[cell][0]
            if master.startswith('fakeram'):
                return ('M', cell + '/' + pin)
            if is_seq(master):
                if base_master(master).startswith('ICG'):
                    return ('G', cell)
                return ('R', regkey(cell), pin)
            return None
        return ('P', net)

    def evaluator(self, leaf_value, width):
        """Returns a function of a net: its value on width patterns at once"""
        full = (1 << width) - 1
        values = {}

        def evaluate(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                target = self.assigns.get(current, current)
                leaf = self.leaf(target)
                if leaf is not None:
                    if leaf[0] == 'C':
                        values[current] = full if leaf[1] else 0
                    elif leaf[0] == 'R':
                        state = leaf_value(('R', leaf[1]))
                        values[current] = (~state & full) if leaf[2] == 'QN' else state
                    else:
                        values[current] = leaf_value(leaf)
                    stack.pop()
                    continue
                cell, pin = self.driver[target]
                master, pins = self.cells[cell]
                inputs = {p: n for p, n in pins.items() if not is_output(master, p)}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                values[current] = cell_function(master, pin)({p: values[n] for p, n in inputs.items()}, full)
                stack.pop()
            return values[net]
        return evaluate
