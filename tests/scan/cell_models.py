#!/usr/bin/env python3
"""Verilog models of the standard cells that a netlist uses, from Liberty."""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
QUOTED = re.compile(r'"[^"]*"')


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def logical_lines(path):
    pending = ''
    with open_text(path) as handle:
        for line in handle:
            line = re.sub(r'/\*.*?\*/', '', line.rstrip('\n'))
            if line.endswith('\\'):
                pending += line[:-1]
                continue
            yield pending + line
            pending = ''


def read_cells(path, wanted, cells):
    depth = 0
    cell = pin = seq = None
    for line in logical_lines(path):
        bare = QUOTED.sub('""', line)
        group = GROUP.match(line)
        if group:
            kind, args = group.group(1), group.group(2).strip().strip('"')
            if depth == 1 and kind == 'cell':
                cell = None
                if args in wanted and args not in cells:
                    cell = {'name': args, 'pins': {}, 'ff': None, 'icg': False}
                    cells[args] = cell
            elif cell and depth == 2 and kind in ('pin', 'bus'):
                pin = cell['pins'].setdefault(args, {})
                if kind == 'bus':
                    raise SystemExit(f'{path}: bus {args} of {cell["name"]} is not modelled')
            elif cell and depth == 2 and kind == 'ff':
                seq = {'state': [name.strip() for name in args.split(',')]}
                cell['ff'] = seq
            elif cell and depth == 2 and kind == 'latch':
                raise SystemExit(f'{path}: latch of {cell["name"]} is not modelled')
        elif cell:
            simple = SIMPLE.match(line)
            if simple:
                name, value = simple.group(1), simple.group(2).strip().strip('"')
                if depth == 2 and name == 'clock_gating_integrated_cell':
                    if value != 'latch_posedge_precontrol':
                        raise SystemExit(f'{cell["name"]}: clock gate {value} is not modelled')
                    cell['icg'] = True
                elif depth == 3 and pin is not None and name in (
                        'direction', 'function', 'state_function', 'clock_gate_enable_pin',
                        'clock_gate_test_pin', 'clock_gate_clock_pin', 'clock_gate_out_pin'):
                    pin[name] = value
                elif depth == 3 and seq is not None and name in ('clocked_on', 'next_state'):
                    seq[name] = value
        depth += bare.count('{') - bare.count('}')
        if depth <= 2:
            pin = seq = None
        if depth <= 1:
            cell = None


# EXPRESSIONS
# Liberty: ! and ' invert, * & and adjacency are and, + | or, ^ xor.
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def to_verilog(text):
    tokens = TOKEN.findall(text)
    if ''.join(tokens) != re.sub(r'\s+', '', text):
        raise SystemExit(f'cannot read function "{text}"')
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'~{primary()}'
        if token == '(':
            inner = either()
            if take() != ')':
                raise SystemExit(f'unbalanced function "{text}"')
            result = f'({inner})'
        elif token in ('0', '1'):
            result = f"1'b{token}"
        else:
            result = token
        while peek() == "'":
            take()
            result = f'~{result}'
        return result

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            terms.append(primary())
        return ' & '.join(terms)

    def exclusive():
        terms = [product()]
        while peek() == '^':
            take()
            terms.append(product())
        return ' ^ '.join(f'({term})' for term in terms) if len(terms) > 1 else terms[0]

    def either():
        terms = [exclusive()]
        while peek() in ('+', '|'):
            take()
            terms.append(exclusive())
        return ' | '.join(f'({term})' for term in terms) if len(terms) > 1 else terms[0]

    result = either()
    if position != len(tokens):
        raise SystemExit(f'cannot read function "{text}"')
    return result


# MODULES
# Combinational pins take their Liberty function and flip-flops their ff group.
# A latch-based clock gate (latch_posedge_precontrol) gets a latch that is open
# while the clock is low.
def model(cell):
    pins = cell['pins']
    signals = sorted(name for name, pin in pins.items() if pin.get('direction') in ('input', 'output'))
    lines = [f'module {cell["name"]} ({", ".join(signals)});']
    for name in signals:
        lines.append(f'  {pins[name]["direction"]} {name};')

    if cell['icg']:
        clock = next(name for name, pin in pins.items() if pin.get('clock_gate_clock_pin') == 'true')
        enables = [name for name, pin in pins.items()
                   if pin.get('clock_gate_enable_pin') == 'true' or pin.get('clock_gate_test_pin') == 'true']
        output = next(name for name, pin in pins.items() if pin.get('clock_gate_out_pin') == 'true')
        lines += ['  reg enable_latched;',
                  f'  always @(*) if (!{clock}) enable_latched = {" | ".join(enables)};',
                  f'  assign {output} = {clock} & enable_latched;']
    elif cell['ff']:
        state, state_inverted = cell['ff']['state']
        lines += [f'  reg {state};',
                  f'  wire {state_inverted} = ~{state};',
                  f'  always @(posedge {cell["ff"]["clocked_on"]}) {state} <= {to_verilog(cell["ff"]["next_state"])};']

    for name in signals:
        pin = pins[name]
        if pin['direction'] != 'output' or cell['icg']:
            continue
        function = pin.get('function') or pin.get('state_function')
        if function is None:
            raise SystemExit(f'{cell["name"]}: output {name} has no function')
        lines.append(f'  assign {name} = {to_verilog(function)};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--defined', nargs='*', default=[], help='model files whose modules are left out')
    parser.add_argument('--out', required=True)
    parser.add_argument('liberty', nargs='+')
    options = parser.parse_args()

    with open(options.netlist) as handle:
        netlist = handle.read()
    used = set(re.findall(r'^\s*(\w+)\s+\\?\S+\s*\(', netlist, re.MULTILINE)) - {'module'}
    for path in options.defined:
        with open(path) as handle:
            used -= set(re.findall(r'^\s*module\s+(\w+)', handle.read(), re.MULTILINE))

    cells = {}
    for path in options.liberty:
        read_cells(path, used, cells)
    missing = sorted(used - set(cells))
    if missing:
        print(f'cell_models: no Liberty model for {", ".join(missing)}', file=sys.stderr)
        return 1

    with open(options.out, 'w') as handle:
        handle.write('// Generated by tests/scan/cell_models.py from the kit\'s Liberty files.\n')
        for name in sorted(cells):
            handle.write(model(cells[name]))
    print(f'cell_models: {len(cells)} cells written to {options.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
