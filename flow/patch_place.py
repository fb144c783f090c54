"""Placement of a metal-only patch on its spare cells, and repeaters for the connections left too long.

The patch's gates and flops are first given spares by the change script, one at a time. Here each may
move to another free spare of its kind, or swap with one, and each input may take another copy of its
signal, and chains of free repeaters may take some of a net's sinks, by simulated annealing over the load
model: every net's load (its extracted load, a pin for each new sink and the wire of a tree grown from the
nearest pins) and every chain stage's against the load at which its driver reaches the transition limit.
A net still past its driver's load then moves its farthest sinks behind chains of free repeaters
(repeater_plan.py), found for all such connections at once.
"""
import hashlib
import json
import math
import multiprocessing
import os
import random
import sys

import repeater_plan

SEEDS = tuple(range(1, 17))
WEIGHTS = ((2.0, 0.5),)
WORKERS = 8
STEPS = 400000
FEEDBACK = 6
HOT = 200.0
FAR_UM = 900
WEAK = 50.0
STRONG = 2.0
REPEATER = 40.0
WIRE = 1.0
# a flop's clock pin more than this way from a leaf's pins loads the leaf
CLOCK = 10.0
CLOCK_UM = 40.0
# A net on a path of this many patch gates between registers (the CONTROL write's decode to the clear
# registers) has the least time for repeaters: of two placements, the one with the shorter chains on
# such nets is taken.
CRITICAL_DEPTH = 9
# A gate on a spare that could repeat a signal (a strong buffer, inverter, NAND or multiplexer) costs this
# much, so that gates with short nets take the weaker spares and leave the repeaters to the chains.
OCCUPY = 30.0
# Chains of free repeaters are part of the annealing: this share of its steps makes, moves, lengthens,
# shortens or removes one, or moves a sink between a net's driver and its chains. Each repeater costs
# REPEAT_COST, and on a net of the clear's decode CRITICAL_HOP more.
REPEAT = 0.3
REPEAT_COST = 15.0
CRITICAL_HOP = 60.0
CRITICAL_WIRE = 4.0
# Routed wire reads above the model on some nets (detours, a tree that is not the shortest): every
# driver is held to this share of its load, and a design net to this share of its own.
MARGIN = 0.97
DESIGN_MARGIN = 0.9


class Patch:
    def __init__(self, problem):
        self.per_um = problem['wire_ff_per_um']
        self.tap_per_um = problem['tap_ff_per_um']
        self.pin_ff = problem['pin_ff']
        self.tap_ff = problem['tap_ff']
        self.strong_ff = problem['strong_ff']
        self.macros = [tuple(box) for box in problem['macros']]
        self.spares = {spare['name']: spare for spare in problem['spares']}
        self.cells = problem['cells']
        self.nets = problem['nets']
        self.where = {cell['name']: cell['name'] for cell in self.cells}
        self.taken = {cell['name'] for cell in self.cells}
        self.options = {function: {option['kind']: option for option in options}
                        for function, options in problem['functions'].items()}
        self.by_function = {}
        for function, options in self.options.items():
            self.by_function[function] = [spare['name'] for spare in problem['spares'] if spare['kind'] in options]
        self.driver = {}
        self.sinks = {name: [] for name in self.nets}
        for cell in self.cells:
            if cell['out']:
                self.driver[cell['out']] = cell
            for entry in cell['inputs']:
                entry['net'] = entry['copies'][0]
                self.sinks[entry['net']].append((cell, entry))
        self.kind = {spare['name']: spare['kind'] for spare in problem['spares']}
        # each spare flop's way to the nearest pin of a clock leaf that it may join
        leaves = [tuple(point) for point in problem['leaf_points']]
        self.clock_um = {}
        for spare in problem['spares']:
            if spare['kind'] == 'sdfxtp':
                x, y = spare['at']
                self.clock_um[spare['name']] = min(abs(x - a) + abs(y - b) for a, b in leaves)
        self.ways = {}
        self.boost = {}
        self.fill = problem['fill']
        self.branches = {name: [] for name in self.nets}
        self.names = sorted(self.nets)
        self.repeaters = [spare['name'] for spare in problem['spares'] if spare.get('repeater')]
        self.critical = {name for name in self.nets if self.depth(name) >= CRITICAL_DEPTH}

    def depth(self, name):
        """the most patch gates on a path between registers through the net, over every copy of each input"""
        return self.level(name, {}) + self.to_go(name, {})

    def level(self, name, memo):
        if name not in memo:
            driver = self.driver.get(name)
            memo[name] = 0
            if driver is not None and not driver['function'].startswith('flop'):
                memo[name] = 1 + max(self.level(copy, memo) for entry in driver['inputs'] for copy in entry['copies'])
        return memo[name]

    def to_go(self, name, memo):
        if name not in memo:
            memo[name] = 0
            for cell in self.cells:
                if not cell['function'].startswith('flop') and any(name in entry['copies'] for entry in cell['inputs']):
                    memo[name] = max(memo[name], 1 + self.to_go(cell['out'], memo))
        return memo[name]

    def way(self, a, b):
        key = (a, b)
        if key not in self.ways:
            self.ways[key] = repeater_plan.way(a, b, self.macros)
        return self.ways[key]

    def at(self, cell):
        return tuple(self.spares[self.where[cell['name']]]['at'])

    def limit(self, name):
        net = self.nets[name]
        if name in self.driver:
            return MARGIN * self.spares[self.where[self.driver[name]['name']]]['limit']
        if net['new']:
            return MARGIN * net['limit']
        return max(DESIGN_MARGIN * net['limit'], net['cap'] + self.tap_ff)

    def tree(self, name):
        """wire (um) of the net's new sinks, each from the nearest point reached, and their count"""
        net = self.nets[name]
        reached = [] if net['new'] else [tuple(point) for point in net['pins']]
        if name in self.driver:
            reached.append(self.at(self.driver[name]))
        elif net['driver_at'] is not None:
            reached.append(tuple(net['driver_at']))
        points = [self.at(cell) for cell, entry in self.sinks[name]]
        if net['new']:
            points += [tuple(point) for point in net['pins']]
        points += [tuple(self.spares[branch['chain'][0]]['at']) for branch in self.branches[name]]
        wire = 0.0
        nearest = [min((self.way(point, other) for other in reached), default=0.0) for point in points]
        while points:
            index = min(range(len(points)), key=nearest.__getitem__)
            wire += nearest[index]
            point = points.pop(index)
            nearest.pop(index)
            nearest = [min(value, self.way(other, point)) for value, other in zip(nearest, points)]
        count = sum(len(self.pins(cell, entry)) for cell, entry in self.sinks[name]) + (len(net['pins']) if net['new'] else 0)
        count += sum(self.spares[branch['chain'][0]]['pin_ff'] / self.pin_ff for branch in self.branches[name])
        return wire, count

    def branch_cost(self, name, branch):
        """a chain's hops, each within its share of the repeater's load, and its last stage's sinks: the
        cost and the load past the limits"""
        cost = 0.0
        excess = 0.0
        chain = branch['chain']
        for first, second in zip(chain, chain[1:]):
            driver, sink = self.spares[first], self.spares[second]
            wire = self.way(tuple(driver['at']), tuple(sink['at']))
            over = max(0.0, self.per_um * wire + sink['pin_ff'] - self.fill * driver['limit'])
            cost += WEAK * over + 0.1 * over * over + WIRE * self.per_um * wire
            excess += over
        last = self.spares[chain[-1]]
        reached = [tuple(last['at'])]
        points = [self.at(cell) for cell, entry in branch['sinks']]
        wire = 0.0
        while points:
            distances = [min(self.way(point, other) for other in reached) for point in points]
            index = min(range(len(points)), key=distances.__getitem__)
            wire += distances[index]
            reached.append(points.pop(index))
        load = self.per_um * wire + self.pin_ff * sum(len(self.pins(cell, entry)) for cell, entry in branch['sinks'])
        over = max(0.0, load - MARGIN * last['limit'])
        excess += over
        # a slow repeater (the multiplexer) costs as its hop in the planner does
        stages = sum(self.spares[spare]['hop'] for spare in chain) / 150.0
        cost += WEAK * over + 0.1 * over * over + WIRE * self.per_um * wire + REPEAT_COST * stages
        if name in self.critical:
            cost += CRITICAL_HOP * stages
        return cost, excess

    def load(self, name):
        wire, count = self.tree(name)
        per_um = self.per_um if self.nets[name]['new'] else self.tap_per_um
        return self.nets[name]['cap'] + count * self.pin_ff + per_um * wire, wire

    def cost(self, name):
        load, wire = self.load(name)
        limit = self.limit(name)
        over = max(0.0, load - limit)
        extra = 0.0
        if name in self.driver and self.driver[name]['function'].startswith('flop'):
            extra = CLOCK * max(0.0, self.clock_um[self.where[self.driver[name]['name']]] - CLOCK_UM)
        if name in self.driver and self.spares[self.where[self.driver[name]['name']]].get('repeater'):
            extra += OCCUPY
        # repeaters mend a strong new driver's net, but nothing mends a weak one or the design's own
        boost = self.boost.get(name, 1.0)
        extra += sum(self.branch_cost(name, branch)[0] for branch in self.branches[name])
        if name in self.critical:
            # the wire of a net on the clear's decode costs time as well
            extra += (CRITICAL_WIRE - 1.0) * WIRE * self.per_um * wire
        if not self.nets[name]['new'] or limit < self.strong_ff or REPEAT > 0:
            return boost * (WEAK * over + 0.1 * over * over) + WIRE * self.per_um * wire + extra
        return boost * (STRONG * over + (REPEATER if over > 0 else 0.0)) + WIRE * self.per_um * wire + extra

    def neighbours(self, cell):
        """cells joined to this one by a net that a weak output drives"""
        found = []
        for name in self.cell_nets(cell):
            driver = self.driver.get(name)
            if driver is None or self.limit(name) >= self.strong_ff:
                continue
            for item in [driver] + [sink for sink, entry in self.sinks[name]]:
                if item is not cell and item not in found:
                    found.append(item)
        return found

    def pins(self, cell, entry):
        kind = self.kind[self.where[cell['name']]]
        return self.options[cell['function']][kind]['roles'][str(entry['role'])]

    def cell_nets(self, cell):
        names = {entry['net'] for entry in cell['inputs']}
        if cell['out']:
            names.add(cell['out'])
        return sorted(names)


def driver_point(patch, name):
    if name in patch.driver:
        return patch.at(patch.driver[name])
    point = patch.nets[name]['driver_at']
    return None if point is None else tuple(point)


def free_repeaters(patch, point, radius, inverts=None):
    return [name for name in patch.repeaters if name not in patch.taken
            and (inverts is None or patch.spares[name]['inverts'] == inverts)
            and patch.way(point, tuple(patch.spares[name]['at'])) <= radius]


def middle(a, b):
    return ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)


def drop_branch(patch, name, branch):
    patch.branches[name].remove(branch)
    patch.sinks[name].extend(branch['sinks'])
    patch.taken.difference_update(branch['chain'])


def dissolve(patch):
    """chains that the annealing left past a load go back to their nets, for the planner to take again"""
    for name in patch.names:
        for branch in list(patch.branches[name]):
            if patch.branch_cost(name, branch)[1] > 0:
                drop_branch(patch, name, branch)
        source = driver_point(patch, name)
        while source is not None and patch.branches[name] and patch.load(name)[0] > patch.limit(name):
            far = max(patch.branches[name], key=lambda branch: patch.way(source, tuple(patch.spares[branch['chain'][0]]['at'])))
            drop_branch(patch, name, far)


def repeat_move(patch, rng, temperature, costs):
    """one change to the repeater chains of one net; returns the net and an undo, or None"""
    radius = 100 + FAR_UM * temperature / HOT
    with_branches = [name for name, branches in patch.branches.items() if branches]
    choice = rng.random()
    if choice < 0.35 or not with_branches:
        names = [name for name in rng.sample(patch.names, 8) if patch.sinks[name]]
        if not names:
            return None
        name = max(names, key=costs.__getitem__)
    else:
        name = rng.choice(with_branches)
    source = driver_point(patch, name)
    if source is None:
        return None
    saved = ([{'chain': list(branch['chain']), 'sinks': list(branch['sinks'])} for branch in patch.branches[name]],
             list(patch.sinks[name]))

    def undo():
        patch.taken.difference_update(spare for branch in patch.branches[name] for spare in branch['chain'])
        patch.branches[name] = saved[0]
        patch.sinks[name] = saved[1]
        patch.taken.update(spare for branch in saved[0] for spare in branch['chain'])

    branches = patch.branches[name]
    if choice < 0.35 or not branches:
        # a new chain for a sink and, at times, the sinks near it
        if not patch.sinks[name]:
            return None
        sinks = patch.sinks[name]
        if rng.random() < 0.5:
            sink = max(sinks, key=lambda item: patch.way(source, patch.at(item[0])))
        else:
            sink = rng.choice(sinks)
        point = patch.at(sink[0])
        if rng.random() < 0.7:
            options = free_repeaters(patch, middle(source, point), radius, 0)
            if not options:
                return None
            chain = [rng.choice(options)]
        else:
            first = free_repeaters(patch, middle(source, middle(source, point)), radius, 1)
            second = free_repeaters(patch, middle(point, middle(source, point)), radius, 1)
            if not first or not second:
                return None
            chain = [rng.choice(first)]
            second = [spare for spare in second if spare != chain[0]]
            if not second:
                return None
            chain.append(rng.choice(second))
        members = [sink]
        if rng.random() < 0.5:
            members += [item for item in sinks if item is not sink and patch.way(point, patch.at(item[0])) <= 150]
        for item in members:
            sinks.remove(item)
        branches.append({'chain': chain, 'sinks': members})
        patch.taken.update(chain)
        return name, undo
    branch = rng.choice(branches)
    if choice < 0.55:
        # a sink moves between the driver and the chains
        pool = [(None, item) for item in patch.sinks[name]] + [(other, item) for other in branches for item in other['sinks']]
        home, item = rng.choice(pool)
        targets = [None] + branches
        target = rng.choice([other for other in targets if other is not home])
        (patch.sinks[name] if home is None else home['sinks']).remove(item)
        (patch.sinks[name] if target is None else target['sinks']).append(item)
        if home is not None and not home['sinks']:
            drop_branch(patch, name, home)
        return name, undo
    if choice < 0.75:
        # a repeater moves to another free one that inverts as it does
        index = rng.randrange(len(branch['chain']))
        old = branch['chain'][index]
        options = free_repeaters(patch, tuple(patch.spares[old]['at']), radius, patch.spares[old]['inverts'])
        if not options:
            return None
        new = rng.choice(options)
        branch['chain'][index] = new
        patch.taken.discard(old)
        patch.taken.add(new)
        return name, undo
    if choice < 0.87:
        # one more buffer in the chain
        index = rng.randrange(len(branch['chain']) + 1)
        before = source if index == 0 else tuple(patch.spares[branch['chain'][index - 1]]['at'])
        if index < len(branch['chain']):
            after = tuple(patch.spares[branch['chain'][index]]['at'])
        else:
            after = patch.at(branch['sinks'][0][0])
        options = free_repeaters(patch, middle(before, after), radius, 0)
        if not options:
            return None
        new = rng.choice(options)
        branch['chain'].insert(index, new)
        patch.taken.add(new)
        return name, undo
    # a buffer or two inverters fewer, or no chain
    plain = [spare for spare in branch['chain'] if not patch.spares[spare]['inverts']]
    turning = [spare for spare in branch['chain'] if patch.spares[spare]['inverts']]
    if len(branch['chain']) > 1 and plain and (len(turning) < 2 or rng.random() < 0.5):
        removed = [rng.choice(plain)]
    elif len(branch['chain']) > 2 and len(turning) >= 2:
        removed = rng.sample(turning, 2)
    else:
        drop_branch(patch, name, branch)
        return name, undo
    for spare in removed:
        branch['chain'].remove(spare)
    patch.taken.difference_update(removed)
    return name, undo


def anneal(patch, rng, hot, steps):
    movable = [cell for cell in patch.cells if not cell['fixed']]
    costs = {name: patch.cost(name) for name in patch.nets}
    total = sum(costs.values())
    for step in range(steps):
        temperature = hot * (0.002 ** (step / steps))
        if REPEAT > 0 and rng.random() < REPEAT:
            result = repeat_move(patch, rng, temperature, costs)
            if result is None:
                continue
            name, undo = result
            after = {name: patch.cost(name)}
            delta = after[name] - costs[name]
            if delta <= 0 or rng.random() < math.exp(-delta / temperature):
                costs.update(after)
                total += delta
            else:
                undo()
            continue
        cell = rng.choice(movable)
        choice = rng.random()
        undo = None
        touched = dict.fromkeys(patch.cell_nets(cell))
        if choice < 0.2 and any(len(entry['copies']) > 1 for entry in cell['inputs']):
            entry = rng.choice([entry for entry in cell['inputs'] if len(entry['copies']) > 1])
            old = entry['net']
            new = rng.choice(entry['copies'])
            if new == old or not any(item[1] is entry for item in patch.sinks[old]):
                continue
            patch.sinks[old].remove((cell, entry))
            entry['net'] = new
            patch.sinks[new].append((cell, entry))
            touched[new] = None

            def undo(entry=entry, old=old, new=new):
                patch.sinks[new].remove((cell, entry))
                entry['net'] = old
                patch.sinks[old].append((cell, entry))
        elif choice < 0.45:
            # the cell and the cells that it drives or that drive it through a weak output go together
            here = patch.at(cell)
            radius = 100 + FAR_UM * temperature / hot
            options = [name for name in patch.by_function[cell['function']]
                       if name not in patch.taken and patch.way(here, tuple(patch.spares[name]['at'])) <= radius]
            if not options:
                continue
            target = rng.choice(options)
            point = tuple(patch.spares[target]['at'])
            group = [(cell, target)]
            claimed = {target}
            for other in patch.neighbours(cell):
                if other['fixed']:
                    continue
                free = [name for name in patch.by_function[other['function']]
                        if name not in patch.taken and name not in claimed]
                if not free:
                    continue
                best = min(free, key=lambda name: patch.way(point, tuple(patch.spares[name]['at'])))
                group.append((other, best))
                claimed.add(best)
            moved = [(item, patch.where[item['name']], place) for item, place in group]
            for item, old_place, place in moved:
                touched.update(dict.fromkeys(patch.cell_nets(item)))
                patch.taken.discard(old_place)
            for item, old_place, place in moved:
                patch.taken.add(place)
                patch.where[item['name']] = place

            def undo(moved=moved):
                for item, old_place, place in moved:
                    patch.taken.discard(place)
                for item, old_place, place in moved:
                    patch.taken.add(old_place)
                    patch.where[item['name']] = old_place
        else:
            here = patch.at(cell)
            radius = 100 + FAR_UM * temperature / hot
            options = [name for name in patch.by_function[cell['function']]
                       if name != patch.where[cell['name']] and patch.way(here, tuple(patch.spares[name]['at'])) <= radius]
            if not options:
                continue
            target = rng.choice(options)
            old_place = patch.where[cell['name']]
            other = next((item for item in movable if patch.where[item['name']] == target), None)
            if target in patch.taken and other is None:
                continue
            if other is not None and patch.kind[old_place] not in patch.options[other['function']]:
                continue
            if other is not None:
                touched.update(dict.fromkeys(patch.cell_nets(other)))
                patch.where[other['name']] = old_place
            else:
                patch.taken.discard(old_place)
                patch.taken.add(target)
            patch.where[cell['name']] = target

            def undo(cell=cell, other=other, old_place=old_place, target=target):
                patch.where[cell['name']] = old_place
                if other is not None:
                    patch.where[other['name']] = target
                else:
                    patch.taken.discard(target)
                    patch.taken.add(old_place)
        before = sum(costs[name] for name in touched)
        after = {name: patch.cost(name) for name in touched}
        delta = sum(after.values()) - before
        if delta <= 0 or rng.random() < math.exp(-delta / temperature):
            costs.update(after)
            total += delta
        else:
            undo()
    return total


def attempt(problem, seed, strong, wire):
    """the patch placed from one seed and weighting, its connections and their chains"""
    global STRONG, WIRE
    STRONG, WIRE = strong, wire
    problem = json.loads(json.dumps(problem))
    patch = Patch(problem)
    rng = random.Random(seed)
    anneal(patch, rng, HOT, STEPS)
    # the nets whose connections found no chain weigh more in each further round
    for round_number in range(FEEDBACK):
        dissolve(patch)
        result = connect(patch, problem)
        if not result[1]:
            break
        for name in sorted(set(result[1])):
            patch.boost[name] = patch.boost.get(name, 1.0) * 3.0
        anneal(patch, rng, HOT / 10, STEPS // 4)
    polish(patch)
    dissolve(patch)
    connections, failed_nets, chains, failed = connect(patch, problem)
    annealed = [(name, branch['chain']) for name, branches in patch.branches.items() for branch in branches]
    hops = sum(len(chain) for chain in chains.values()) + sum(len(chain) for name, chain in annealed)
    longest = max([len(chain) for chain in chains.values()] + [len(chain) for name, chain in annealed], default=0)
    critical = max([len(chains[connection['name']]) for connection in connections
                    if connection['name'] in chains and connection['net'] in patch.critical]
                   + [len(chain) for name, chain in annealed if name in patch.critical], default=0)
    over_after = sorted({connection['net'] for connection in connections})
    # a net past its load that the planner could not take sinks from (its load is its chains' first
    # repeaters), and an annealed chain with a stage past its load, count as connections left
    stuck = [name for name in patch.nets if patch.load(name)[0] > patch.limit(name) and name not in over_after]
    stuck += [name for name, branches in patch.branches.items() for branch in branches
              if patch.branch_cost(name, branch)[1] > 0]
    failed = list(failed) + stuck
    lines = []
    for cell in patch.cells:
        if patch.where[cell['name']] != cell['name']:
            lines.append(f'move {cell["name"]} {patch.where[cell["name"]]}')
    for cell in patch.cells:
        for entry in cell['inputs']:
            if entry['net'] != entry['copies'][0]:
                lines.append(f'copy {patch.where[cell["name"]]} {entry["role"]} {entry["net"]}')
    for name in sorted(patch.branches):
        for branch in patch.branches[name]:
            members = ','.join(f'{patch.where[cell["name"]]}:{pin}' for cell, entry in branch['sinks']
                               for pin in patch.pins(cell, entry))
            lines.append(' '.join(['chain', name, members] + branch['chain']))
    for connection in connections:
        members = ','.join(f'{inst}:{pin}' for inst, pin in connection['members'])
        if connection['name'] in chains:
            lines.append(' '.join(['chain', connection['net'], members] + chains[connection['name']]))
        else:
            lines.append(f'failed {connection["net"]} {members}')
    for name in sorted(set(stuck)):
        members = ','.join(f'{patch.where[cell["name"]]}:{pin}' for branch in patch.branches[name]
                           for cell, entry in branch['sinks'] for pin in patch.pins(cell, entry))
        lines.append(f'failed {name} {members or "-"}')
    return (len(failed), critical, longest, hops), (seed, strong, wire, len(over_after)), lines


def polish(patch):
    """each cell on a weak net past its load tries every free spare of its function, best first"""
    improved = True
    while improved:
        improved = False
        weak = [name for name in patch.nets if patch.load(name)[0] > patch.limit(name)
                and (not patch.nets[name]['new'] or patch.limit(name) < patch.strong_ff)]
        for name in weak:
            cells = ([patch.driver[name]] if name in patch.driver else []) + [cell for cell, entry in patch.sinks[name]]
            for cell in cells:
                if cell['fixed']:
                    continue
                touched = patch.cell_nets(cell)
                before = sum(patch.cost(net) for net in touched)
                old_place = patch.where[cell['name']]
                best = (before, old_place)
                for place in patch.by_function[cell['function']]:
                    if place in patch.taken:
                        continue
                    patch.where[cell['name']] = place
                    after = sum(patch.cost(net) for net in touched)
                    if after < best[0] - 1e-6:
                        best = (after, place)
                patch.where[cell['name']] = old_place
                if best[1] != old_place:
                    patch.taken.discard(old_place)
                    patch.taken.add(best[1])
                    patch.where[cell['name']] = best[1]
                    improved = True


def connect(patch, problem):
    """the connections of the nets past their load, and their chains, on a copy of the sinks"""
    saved = {name: list(sinks) for name, sinks in patch.sinks.items()}
    over_after = [name for name in patch.nets if patch.load(name)[0] > patch.limit(name)]

    # the farthest sinks of each net still past its load move behind repeaters
    reserve = problem['reserve_ff']
    cluster_um = problem['cluster_um']
    connections = []
    rooms = {}
    for name in over_after:
        driver_at = patch.at(patch.driver[name]) if name in patch.driver else tuple(patch.nets[name]['driver_at'])
        entries = sorted(patch.sinks[name], key=lambda item: -patch.way(driver_at, patch.at(item[0])))
        moved = []
        while entries and patch.load(name)[0] > patch.limit(name) - reserve:
            cell, entry = entries.pop(0)
            patch.sinks[name].remove((cell, entry))
            moved.append((cell, entry))
        rooms[name] = patch.limit(name) - patch.load(name)[0]
        pins = [tuple(point) for point in patch.nets[name]['pins']] + [driver_at]
        pins += [patch.at(cell) for cell, entry in patch.sinks[name]]
        clusters = []
        for cell, entry in moved:
            for cluster in clusters:
                if patch.way(patch.at(cluster[0][0]), patch.at(cell)) <= cluster_um:
                    cluster.append((cell, entry))
                    break
            else:
                clusters.append([(cell, entry)])
        for cluster in clusters:
            connections.append({'name': f'conn{len(connections) + 1}', 'net': name, 'pins': pins,
                                'sinks': [{'at': patch.at(cell), 'pin_ff': patch.pin_ff * len(patch.pins(cell, entry))}
                                          for cell, entry in cluster],
                                'members': [(patch.where[cell['name']], pin) for cell, entry in cluster
                                            for pin in patch.pins(cell, entry)]})

    used = set(patch.where.values()) | {spare for branches in patch.branches.values() for branch in branches
                                        for spare in branch['chain']}
    repeaters = [spare for spare in problem['spares'] if spare.get('repeater') and spare['name'] not in used]
    plan = {'wire_ff_per_um': patch.per_um, 'fill': problem['fill'], 'congestion_um': problem['congestion_um'],
            'macros': problem['macros'], 'rooms': rooms, 'repeaters': repeaters, 'connections': connections}
    chains, failed = repeater_plan.plan(plan) if connections else ({}, [])
    patch.sinks = saved
    failed_nets = [connection['net'] for connection in connections if connection['name'] in failed]
    return connections, failed_nets, chains, failed


def run(job):
    problem, seed, strong, wire = job
    return attempt(problem, seed, strong, wire)


def main(arguments):
    if len(arguments) != 2:
        print('usage: patch_place.py PROBLEM.json PLAN.txt', file=sys.stderr)
        return 2
    with open(arguments[0]) as handle:
        problem = json.load(handle)
    # PATCH_SEEDS, a list of seeds, replaces the default ones (make flag-plans FLAG_PATCH_SEEDS=...)
    seeds = [int(seed) for seed in os.environ.get('PATCH_SEEDS', '').split()] or list(SEEDS)
    jobs = [(problem, seed, strong, wire) for seed in seeds for strong, wire in WEIGHTS]
    with multiprocessing.Pool(min(WORKERS, len(jobs), os.cpu_count() or 1)) as pool:
        results = pool.map(run, jobs)
    for score, setting, lines in results:
        print(f'patch place: seed {setting[0]}, weights {setting[1]} and {setting[2]}: {setting[3]} nets past their '
              f'load, {score[0]} connections without repeaters, longest chain {score[2]} ({score[1]} on the '
              f'clear\'s decode), {score[3]} repeaters')
    score, setting, lines = min(results, key=lambda item: item[0])
    print(f'patch place: seed {setting[0]}, weights {setting[1]} and {setting[2]} taken')
    with open(arguments[0], 'rb') as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    with open(arguments[1], 'w') as handle:
        handle.write(f'# generated by flow/patch_place.py for the problem with sha256 {digest}: seed {setting[0]}, '
                     f'{score[0]} connections without repeaters, longest chain {score[2]} ({score[1]} on the clear\'s '
                     f'decode), {score[3]} repeaters\n')
        handle.write('\n'.join(lines) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
