#!/usr/bin/env python3
import argparse
import re
import sys

NET = re.compile(r'^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$')
UNITS = {'fs': 1e-6, 'ps': 1e-3, 'ns': 1.0, 'us': 1e3}


def fail(text):
    print(f'FAIL: {text}')
    sys.exit(1)


# A net of the scope maps to (high time in ns, toggle count).
def read_saif(path, scope):
    nets = {}
    scale = None
    stack = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error}')
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith('(TIMESCALE'):
                match = re.fullmatch(r'\(TIMESCALE\s*(\d+)\s*(\w+)\s*\)', text)
                if not match or match.group(2) not in UNITS:
                    fail(f'{path}: timescale "{text}" not understood')
                scale = int(match.group(1)) * UNITS[match.group(2)]
            elif text.startswith('(INSTANCE '):
                stack.append(text.split(None, 1)[1])
            elif text == '(NET':
                stack.append(None)
            elif text == ')':
                if stack:
                    stack.pop()
            elif text.startswith('(') and stack and stack[-1] is None:
                match = NET.match(text)
                if not match:
                    fail(f'{path}: line "{text}" not understood')
                if '/'.join(name for name in stack if name is not None) != scope:
                    continue
                name = match.group(1).replace('\\', '')
                if name in nets:
                    fail(f'{path}: net {name} appears twice')
                nets[name] = (int(match.group(2)), int(match.group(3)))
    if scale is None:
        fail(f'{path}: no timescale')
    if not nets:
        fail(f'{path}: no nets under {scope}')
    return {name: (high * scale, toggles) for name, (high, toggles) in nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', required=True)
    parser.add_argument('--scope', required=True)
    parser.add_argument('--windows', required=True, help='NAME:START_NS:END_NS,...')
    args = parser.parse_args()

    for window in args.windows.split(','):
        name, start, end = window.split(':')
        duration = float(end) - float(start)
        if duration <= 0:
            fail(f'window {name} is empty')
        begin = read_saif(f'{args.folder}/{name}_start.saif', args.scope)
        nets = read_saif(f'{args.folder}/{name}.saif', args.scope)
        if set(begin) != set(nets):
            fail(f'window {name}: the start and window files name different nets')

        # The window file counts a rise for every bit that was high when it opened.
        total = 0
        with open(f'{args.folder}/{name}.activity', 'w') as out:
            out.write(f'# window {name} {start} {end} ns\n')
            for net, (high, toggles) in sorted(nets.items()):
                high_at_start = begin[net][1]
                toggles -= high_at_start
                if toggles < 0 or high > duration * 1.000001:
                    fail(f'window {name}: net {net} has {toggles} toggles and {high} ns high')
                total += toggles
                out.write(f'{net}\t{toggles / duration:.9g}\t{min(high / duration, 1.0):.6f}\n')
        print(f'window {name}: {len(nets)} nets, {total} toggles in {duration:.0f} ns')


if __name__ == '__main__':
    main()
