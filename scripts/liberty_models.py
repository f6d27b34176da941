#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)')
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg'}
SEQUENTIAL = ('clocked_on', 'next_state', 'clear', 'preset', 'clear_preset_var1', 'clear_preset_var2',
              'enable', 'data_in')


class ModelError(Exception):
    pass


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


# LIBERTY
# Only the groups that carry logic are kept: pins with their direction and function, ff and latch
# groups, and statetables. Tables of delay and power are skipped line by line.
def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        statetable = None
        with open_text(path) as handle:
            for line in handle:
                opened = GROUP_OPEN.match(line)
                if opened:
                    kind, argument = opened.group(1), opened.group(2).strip()
                    stack.append(kind)
                    if kind == 'cell' and len(stack) == 2:
                        name = argument.strip('"')
                        cell = {'name': name, 'pins': {}, 'state': []} if name in wanted else None
                    elif cell is not None and len(stack) == 3:
                        if kind == 'pin':
                            cell['pins'][argument.strip('"')] = {}
                        elif kind in ('ff', 'latch'):
                            variables = [part.strip().strip('"') for part in argument.split(',')]
                            cell['state'].append({'kind': kind, 'variables': variables})
                        elif kind == 'statetable':
                            statetable = {'kind': 'statetable', 'header': argument, 'text': ''}
                            cell['state'].append(statetable)
                        elif kind in ('bus', 'bundle'):
                            raise ModelError(f'{path}: {cell["name"]} has a {kind}, which is not modeled')
                    line = line[opened.end():]
                if cell is not None and statetable is not None and len(stack) == 3 and stack[-1] == 'statetable':
                    statetable['text'] += line
                elif cell is not None and len(stack) >= 3:
                    attribute = SIMPLE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if len(stack) == 3 and stack[2] == 'pin':
                            pin = list(cell['pins'].values())[-1]
                            if key in ('direction', 'function', 'state_function', 'three_state'):
                                pin[key] = value
                        elif len(stack) == 3 and stack[2] in ('ff', 'latch') and key in SEQUENTIAL:
                            cell['state'][-1][key] = value
                elif cell is not None and len(stack) == 2:
                    attribute = SIMPLE.match(line)
                    if attribute and attribute.group(1) == 'clock_gating_integrated_cell':
                        cell['clock_gate'] = attribute.group(2)
                for _ in range(line.count('}')):
                    if not stack:
                        raise ModelError(f'{path}: unbalanced braces')
                    closed = stack.pop()
                    if closed == 'statetable':
                        statetable = None
                    if closed == 'cell' and len(stack) == 1:
                        if cell is not None:
                            cells[cell['name']] = cell
                        cell = None
    return cells


# EXPRESSIONS
def expression(text, names):
    text = text.strip()
    if text in ('0', '1'):
        return "1'b" + text
    tokens = re.findall(r"[A-Za-z_]\w*|\s+|.", text)
    out = []
    for token in tokens:
        if token.isspace():
            out.append(' ')
        elif re.fullmatch(r'[A-Za-z_]\w*', token):
            if token not in names:
                raise ModelError(f'unknown name {token} in "{text}"')
            out.append(token)
        elif token in ('!', '*', '+', '^', '&', '|', '(', ')'):
            out.append({'!': '~', '*': '&', '+': '|'}.get(token, token))
        else:
            raise ModelError(f'unsupported operator {token!r} in "{text}"')
    result = ''.join(out)
    if re.search(r'[\w)]\s+[\w(~]', result):
        raise ModelError(f'implicit AND in "{text}" is not modeled')
    return result


def edge(text, names):
    match = re.fullmatch(r'\s*(!?)\s*([A-Za-z_]\w*)\s*', text)
    if not match or match.group(2) not in names:
        raise ModelError(f'edge "{text}" is not a single pin')
    return ('negedge ' if match.group(1) else 'posedge ') + match.group(2)


# MODELS
def storage(group, names):
    kind = group['kind']
    lines = []
    if kind == 'statetable':
        header = [part.strip().strip('"').split() for part in group['header'].split(',')]
        inputs, nodes = header
        if len(nodes) != 1:
            raise ModelError('statetable with more than one node')
        node = nodes[0]
        rows = group['text'].replace('\\', ' ')
        rows = rows[rows.index('"') + 1:rows.rindex('"')]
        lines.append(f'  reg {node};')
        lines.append('  always_latch begin')
        first = True
        for row in rows.split(','):
            fields = [field.split() for field in row.split(':')]
            if len(fields) != 3 or len(fields[0]) != len(inputs):
                raise ModelError(f'statetable row "{row.strip()}" is not understood')
            terms = []
            for name, level in zip(inputs + [node], fields[0] + fields[1]):
                if level == 'L':
                    terms.append(f'~{name}')
                elif level == 'H':
                    terms.append(name)
                elif level != '-':
                    raise ModelError(f'statetable level {level} is not modeled')
            result = fields[2][0]
            if result in ('N', '-'):
                continue
            if result not in ('L', 'H'):
                raise ModelError(f'statetable output {result} is not modeled')
            condition = ' & '.join(terms) if terms else "1'b1"
            keyword = 'if' if first else 'else if'
            lines.append(f"    {keyword} ({condition}) {node} = 1'b{1 if result == 'H' else 0};")
            first = False
        lines.append('  end')
        return lines
    variable, complement = group['variables']
    lines.append(f'  reg {variable};')
    lines.append(f'  wire {complement} = ~{variable};')
    both = {'L': "1'b0", 'H': "1'b1", 'N': variable, 'T': f'~{variable}'}
    if 'clear' in group and 'preset' in group and group.get('clear_preset_var1') not in both:
        raise ModelError(f'clear_preset_var1 {group.get("clear_preset_var1")} is not modeled')
    branches = []
    if 'clear' in group and 'preset' in group:
        branches.append((f'({expression(group["clear"], names)}) & ({expression(group["preset"], names)})',
                         both[group['clear_preset_var1']]))
    if 'clear' in group:
        branches.append((expression(group['clear'], names), "1'b0"))
    if 'preset' in group:
        branches.append((expression(group['preset'], names), "1'b1"))
    if kind == 'ff':
        events = [edge(group['clocked_on'], names)]
        events += [edge(group[key], names) for key in ('clear', 'preset') if key in group]
        assign = '<='
        lines.append(f'  always @({" or ".join(events)}) begin')
        final = f'{variable} {assign} {expression(group["next_state"], names)};'
    else:
        assign = '='
        lines.append('  always_latch begin')
        branches.append((expression(group['enable'], names), expression(group['data_in'], names)))
        final = None
    for index, (condition, value) in enumerate(branches):
        keyword = 'if' if index == 0 else 'else if'
        lines.append(f'    {keyword} ({condition}) {variable} {assign} {value};')
    if final:
        lines.append(f'    {"else " if branches else ""}{final}')
    lines.append('  end')
    return lines


def model(cell):
    pins = cell['pins']
    names = set(pins)
    for group in cell['state']:
        if group['kind'] == 'statetable':
            names.update(group['header'].split(',')[1].strip().strip('"').split())
        else:
            names.update(group['variables'])
    ports = []
    body = []
    for name, pin in pins.items():
        direction = pin.get('direction')
        if direction == 'internal':
            continue
        if direction not in ('input', 'output'):
            raise ModelError(f'pin {name} is {direction}')
        ports.append(f'  {direction} {name}')
        if 'three_state' in pin:
            raise ModelError(f'three-state pin {name} is not modeled')
    for group in cell['state']:
        body += storage(group, names)
    for name, pin in pins.items():
        if pin['direction'] == 'output':
            function = pin.get('function', pin.get('state_function'))
            if function is None:
                raise ModelError(f'output {name} has no function')
            body.append(f'  assign {name} = {expression(function, names)};')
    return [f'module {cell["name"]} ('] + [',\n'.join(ports)] + [');'] + body + ['endmodule', '']


# NETLIST
def netlist_cells(path):
    used = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                empty = re.match(r'\s*\)\s*;', match.group(3)) is not None
                used[match.group(1)] = used.get(match.group(1), True) and empty
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro', nargs='*', default=[])
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    used = netlist_cells(args.netlist)
    if not used:
        sys.exit(f'FAIL: no cell instances found in {args.netlist}')
    wanted = set(used) - set(args.macro)
    try:
        cells = read_cells(args.liberty, wanted)
        text = ['// Generated by scripts/liberty_models.py from the Liberty functions, without delays.', '']
        physical = 0
        for name in sorted(wanted):
            if name in cells:
                text += model(cells[name])
            elif used[name]:
                text += [f'module {name} ();', 'endmodule', '']
                physical += 1
            else:
                raise ModelError(f'{name} is connected in the netlist but has no Liberty cell')
    except ModelError as error:
        sys.exit(f'FAIL: {error}')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(text))
    print(f'{len(wanted) - physical} cell models, {physical} physical-only cells, '
          f'{len(set(used) & set(args.macro))} macros from their own models')


if __name__ == '__main__':
    main()
