#!/usr/bin/env python3
"""Covers AND terms of register outputs with nets that the netlist already has.

The dump lists, for each group, the registers that the terms name (seed lines) and the logic in their
fan-out (cell lines). Each net whose inputs are all seeds is evaluated over every input pattern; a net that
equals an AND of seed literals, or its complement, can stand for those literals. A term is covered greedily
by the largest such nets, and each seed stands for its own literal at worst.
"""
import argparse
import re
import sys


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    for chunk in re.split(r'\n\s*cell\s*\(\s*"?', text)[1:]:
        name = re.match(r'(\w+)', chunk).group(1)
        pins = {}
        for match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', chunk, re.S):
            pins[match.group(1)] = match.group(2).replace('!', '~').replace('+', '|').replace('*', '&')
        functions[name] = pins
    return functions


def read_dump(path):
    groups = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        group = groups.setdefault(fields[1], {'seeds': {}, 'cells': [], 'where': {}})
        if fields[0] == 'seed':
            name, net, x, y = fields[2:6]
            group['seeds'][name] = net
            group['where'][net] = (float(x), float(y))
        elif fields[0] == 'cell':
            inst, master, x, y = fields[2:6]
            pins = dict(zip(fields[6::2], fields[7::2]))
            group['cells'].append((inst, master, pins, (float(x), float(y))))
        else:
            sys.exit(f'cube_cover: unreadable dump line: {line.strip()}')
    return groups


def parse_term(text):
    literals = {}
    for item in text.split(','):
        positive = not item.startswith('!')
        literals[item.lstrip('!')] = positive
    return literals


def evaluate(group, functions, names):
    size = 1 << len(names)
    mask = (1 << size) - 1
    values = {}
    patterns = {}
    for index, name in enumerate(names):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        width = 2 * block
        while width < size:
            pattern |= pattern << width
            width *= 2
        patterns[name] = pattern
        values[group['seeds'][name]] = pattern
    pending = list(group['cells'])
    progress = True
    while progress:
        progress = False
        waiting = []
        for cell in pending:
            inst, master, pins, _ = cell
            if master not in functions:
                sys.exit(f'cube_cover: no Liberty function for {master} ({inst})')
            outputs = {pin: net for pin, net in pins.items() if pin in functions[master]}
            inputs = {pin: net for pin, net in pins.items() if pin not in functions[master]}
            if all(net in values for net in inputs.values()):
                env = {pin: values[net] for pin, net in inputs.items()}
                for pin, net in outputs.items():
                    values[net] = eval(functions[master][pin], {}, env) & mask
                progress = True
            else:
                waiting.append(cell)
        pending = waiting
    return values, patterns, mask


def cube_of(value, patterns, mask):
    if value == 0:
        return None
    literals = {}
    cube = mask
    for name, pattern in patterns.items():
        if value & ~pattern & mask == 0:
            literals[name] = True
            cube &= pattern
        elif value & pattern == 0:
            literals[name] = False
            cube &= ~pattern & mask
    return literals if cube == value else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('dump')
    parser.add_argument('liberty')
    parser.add_argument('--term', action='append', required=True, help='NAME=reg,!reg,...')
    parser.add_argument('--site', nargs=3, action='append', default=[], metavar=('GROUP', 'X', 'Y'),
                        help="where the group's patch stands, so that a nearer net wins a tie")
    parser.add_argument('--exclude', help='file of "GROUP NET" lines: nets that may not stand for literals')
    args = parser.parse_args()
    excluded = set()
    if args.exclude:
        excluded = {tuple(line.split()) for line in open(args.exclude) if line.strip()}
    sites = {group: (float(x), float(y)) for group, x, y in args.site}

    functions = liberty_functions(args.liberty)
    terms = {}
    for text in args.term:
        name, literals = text.split('=', 1)
        terms[name] = parse_term(literals)
    names = sorted({name for literals in terms.values() for name in literals})

    for group_name, group in sorted(read_dump(args.dump).items()):
        missing = [name for name in names if name not in group['seeds']]
        if missing:
            sys.exit(f'cube_cover: group {group_name} has no register {missing[0]}')
        values, patterns, mask = evaluate(group, functions, names)
        where = dict(group['where'])
        for _, master, pins, place in group['cells']:
            for pin, net in pins.items():
                if pin in functions[master]:
                    where[net] = place
        site = sites.get(group_name, (0.0, 0.0))

        def reach(net):
            place = where.get(net, site)
            return abs(place[0] - site[0]) + abs(place[1] - site[1])

        # nets by the literals that they stand for, each as the AND (P) or the NAND (N) of them
        cubes = []
        for net, value in values.items():
            if (group_name, net) in excluded:
                continue
            for form, function in (('P', value), ('N', ~value & mask)):
                literals = cube_of(function, patterns, mask)
                if literals:
                    cubes.append((net, form, literals))

        for term_name, term in terms.items():
            uncovered = dict(term)
            pieces = []
            while uncovered:
                best = None
                for net, form, literals in cubes:
                    if any(term.get(name) != positive for name, positive in literals.items()):
                        continue
                    gain = sum(1 for name in literals if name in uncovered)
                    key = (gain, -len(literals), -reach(net), net, form)
                    if gain and (best is None or key > best[0]):
                        best = (key, net, form, literals)
                if best is None:
                    sys.exit(f'cube_cover: group {group_name} term {term_name}: nothing covers {sorted(uncovered)}')
                _, net, form, literals = best
                pieces.append((net, form, literals))
                for name in literals:
                    uncovered.pop(name, None)
            for net, form, literals in pieces:
                text = ','.join(('' if positive else '!') + name for name, positive in sorted(literals.items()))
                value = values[net]
                copies = sorted(other for other, other_value in values.items()
                                if other_value == value and (group_name, other) not in excluded)
                print(f'cover {group_name} {term_name} {form} {text} {" ".join(copies)}')


if __name__ == '__main__':
    main()
