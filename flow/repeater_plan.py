"""Repeaters for the connections of a metal-only patch that their drivers cannot take (patch_place.py).

Each connection leaves a net for a cluster of sink pins. Its chain runs through free spare repeaters,
each stage within the load at which its driver reaches the transition limit, with the inversions in
pairs. The chains of all connections are found together by negotiated congestion: a repeater that
several chains want costs more in each round, until every repeater serves one chain.
"""
import heapq

ROUNDS = 60
MAX_HOPS = 5
LONG_HOPS = 7


def way(a, b, macros):
    x0, x1 = sorted((a[0], b[0]))
    y0, y1 = sorted((a[1], b[1]))
    length = x1 - x0 + y1 - y0
    # around a macro that lies across every rectilinear path, by its nearer side
    for mx0, my0, mx1, my1 in macros:
        if mx0 <= x0 and mx1 >= x1 and my0 > y0 and my1 < y1:
            length += 2 * min(x0 - mx0, mx1 - x1)
        elif my0 <= y0 and my1 >= y1 and mx0 > x0 and mx1 < x1:
            length += 2 * min(y0 - my0, my1 - y1)
    return length


def reach(point, points, macros):
    return min(way(point, other, macros) for other in points)


def cluster_load(point, sinks, per_um, macros):
    # wire from the point to the nearest sink, then on to each sink from the nearest one reached
    reached = [point]
    wire = 0.0
    left = [tuple(sink['at']) for sink in sinks]
    while left:
        best = min(left, key=lambda sink: reach(sink, reached, macros))
        wire += reach(best, reached, macros)
        reached.append(best)
        left.remove(best)
    return per_um * wire + sum(sink['pin_ff'] for sink in sinks)


def route(connection, nodes, context, room_left, congestion):
    per_um = context['wire_ff_per_um']
    macros = context['macros']
    fill = context['fill']
    source = connection['net']
    sources = [tuple(point) for point in connection['pins']]
    if 'goal_cost' not in connection:
        connection['goal_cost'] = {}
        for index, node in enumerate(nodes):
            load = cluster_load(tuple(node['at']), connection['sinks'], per_um, macros)
            if load <= node['limit']:
                connection['goal_cost'][index] = load
    goal_cost = connection['goal_cost']
    start = []
    for index, node in enumerate(nodes):
        wire = reach(tuple(node['at']), sources, macros)
        if per_um * wire + node['pin_ff'] <= room_left[source]:
            start.append((wire + node['hop'] + congestion(index), index))
    best = {}
    queue = []
    for cost, index in start:
        state = (index, node_parity(nodes[index]))
        if cost < best.get(state, (float('inf'),))[0]:
            best[state] = (cost, None)
            heapq.heappush(queue, (cost, state))
    while queue:
        cost, state = heapq.heappop(queue)
        if cost > best[state][0]:
            continue
        index, parity = state
        if parity == 0 and index in goal_cost:
            chain = []
            while state is not None:
                chain.append(state[0])
                state = best[state][1]
            chain.reverse()
            # a way that passes a repeater twice (once in each polarity) is no chain
            return chain if len(set(chain)) == len(chain) else None
        node = nodes[index]
        for other in context['edges'][index]:
            wire, load = other[1], other[2]
            if load > fill * node['limit']:
                continue
            successor = (other[0], parity ^ node_parity(nodes[other[0]]))
            value = cost + wire + nodes[other[0]]['hop'] + congestion(other[0])
            if value < best.get(successor, (float('inf'),))[0]:
                best[successor] = (value, state)
                heapq.heappush(queue, (value, successor))
    return None


def node_parity(node):
    return 1 if node['inverts'] else 0


def plan(problem):
    """chains (repeater names by connection) and the connections without one"""
    nodes = problem['repeaters']
    connections = problem['connections']
    per_um = problem['wire_ff_per_um']
    macros = [tuple(box) for box in problem['macros']]
    edges = []
    for node in nodes:
        out = []
        for index, other in enumerate(nodes):
            if other is node:
                continue
            wire = way(tuple(node['at']), tuple(other['at']), macros)
            load = per_um * wire + other['pin_ff']
            if load <= node['limit']:
                out.append((index, wire, load))
        edges.append(out)
    context = {'wire_ff_per_um': per_um, 'macros': macros, 'fill': problem['fill'], 'edges': edges}

    history = [0.0] * len(nodes)
    chains = {}
    present = 0.5
    # the longest ways first, as they have the fewest choices
    order = sorted(connections, key=lambda item: -min(
        way(tuple(item['sinks'][0]['at']), tuple(point), macros) for point in item['pins']))
    for round_number in range(ROUNDS):
        use = [0] * len(nodes)
        room_left = dict(problem['rooms'])
        failed = []
        for connection in order:
            name = connection['name']

            def congestion(index):
                return problem['congestion_um'] * (history[index] + present * use[index])

            chain = route(connection, nodes, context, room_left, congestion)
            # a long chain costs more time than the paths allow
            if chain is not None and len(chain) > MAX_HOPS:
                chain = None
            if chain is None:
                failed.append(name)
                chains.pop(name, None)
                continue
            chains[name] = chain
            for index in chain:
                use[index] += 1
            first = nodes[chain[0]]
            room_left[connection['net']] -= per_um * reach(
                tuple(first['at']), [tuple(point) for point in connection['pins']], macros) + first['pin_ff']
        shared = [index for index, count in enumerate(use) if count > 1]
        if not shared:
            break
        for index in shared:
            history[index] += 1.0
        present *= 1.5
    else:
        # the later chains through a repeater that is still shared go without one
        taken = set()
        for connection in order:
            name = connection['name']
            if name in chains and taken.intersection(chains[name]):
                failed.append(name)
                del chains[name]
            elif name in chains:
                taken.update(chains[name])
    # A connection still without a chain takes a longer one through the repeaters left, each stage up to
    # its full limit, since a slow path is better than a transition past the limit.
    used = {index for chain in chains.values() for index in chain}
    room_left = dict(problem['rooms'])
    for connection in order:
        if connection['name'] in chains:
            first = nodes[chains[connection['name']][0]]
            room_left[connection['net']] -= per_um * reach(
                tuple(first['at']), [tuple(point) for point in connection['pins']], macros) + first['pin_ff']
    relaxed = dict(context, fill=1.0)
    for connection in order:
        name = connection['name']
        if name not in failed:
            continue

        def congestion(index):
            return float('inf') if index in used else 0.0

        chain = route(connection, nodes, relaxed, room_left, congestion)
        if chain is None or len(chain) > LONG_HOPS or used.intersection(chain):
            continue
        chains[name] = chain
        failed.remove(name)
        used.update(chain)
        first = nodes[chain[0]]
        room_left[connection['net']] -= per_um * reach(
            tuple(first['at']), [tuple(point) for point in connection['pins']], macros) + first['pin_ff']
    return {name: [nodes[index]['name'] for index in chain] for name, chain in chains.items()}, failed
