#!/usr/bin/env python3
"""Nets that the netlist already has for AND terms of register outputs.

The dump lists, for each group, the registers that the terms name (seed lines) and the logic in their
fan-out (cell lines). Each net whose inputs are all seeds is evaluated over every input pattern, and one
that equals an AND of some of a term's literals, or its complement, is listed with every net of the same
function.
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
    args = parser.parse_args()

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
        # every net that stands for an AND of some of a term's literals, or for its NAND, by function
        cubes = {}
        for net, value in values.items():
            for form, function in (('P', value), ('N', ~value & mask)):
                literals = cube_of(function, patterns, mask)
                if literals:
                    cubes.setdefault((function, form), (literals, []))[1].append(net)
        for term_name, term in terms.items():
            for (_, form), (literals, copies) in sorted(cubes.items(), key=lambda item: sorted(item[1][1])):
                if any(term.get(name) != positive for name, positive in literals.items()):
                    continue
                text = ','.join(('' if positive else '!') + name for name, positive in sorted(literals.items()))
                print(f'cube {group_name} {term_name} {form} {text} {" ".join(sorted(copies))}')


if __name__ == '__main__':
    main()
