#!/usr/bin/env python3
"""Nets of a placed top that cross the boundaries between partition columns,
by the register group that launches them (buffers and logic are traced back
to their registers or ports). Input: the dump of scripts/net_crossings.tcl."""
import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r'(DFF|SDF|ASYNC|ICG|DHL|DLL|fakeregfile|link_port)')


def group(name):
    name = name.replace('\\', '')
    if name.startswith('PORT:'):
        return 'port ' + re.sub(r'\[\d+\]', '', name[5:])
    base = re.sub(r'\$_.*', '', name)
    base = re.sub(r'\[\d+\]', '[]', base)
    return '.'.join(base.split('.')[:2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('dump')
    parser.add_argument('--pitch', type=float, default=48.384, help='partition column width (um)')
    parser.add_argument('--columns', type=int, default=8)
    parser.add_argument('--rows', type=int, default=30)
    args = parser.parse_args()

    cells, driver, loads, ports = {}, {}, collections.defaultdict(list), {}
    for line in open(args.dump):
        fields = line.rstrip('\n').split(' ')
        if fields[0] == 'I':
            name, master, x, y = fields[1], fields[2], float(fields[3]), float(fields[4])
            inputs = fields[5].split(',') if fields[5] else []
            outputs = fields[6].split(',') if len(fields) > 6 and fields[6] else []
            cells[name] = (master, x, y, inputs)
            for net in outputs:
                driver[net] = name
            for net in inputs:
                loads[net].append(name)
        elif fields[0] == 'P':
            name, direction, x, y, net = fields[1], fields[2], float(fields[3]), float(fields[4]), fields[5]
            ports[name] = (x, y)
            if direction == 'INPUT':
                driver[net] = 'PORT:' + name
            else:
                loads[net].append('PORT:' + name)
    if not cells:
        sys.exit('no cells in the dump')

    def position(name):
        return ports[name[5:]] if name.startswith('PORT:') else cells[name][1:3]

    origins = {}

    def origin(net, depth=0):
        if net in origins:
            return origins[net]
        source = driver.get(net)
        found = collections.Counter()
        if source is None:
            found['undriven'] += 1
        elif source.startswith('PORT:') or SEQUENTIAL.match(cells[source][0]) or depth > 25:
            found[group(source)] += 1
        else:
            for input_net in cells[source][3]:
                found.update(origin(input_net, depth + 1))
        found = collections.Counter(dict(found.most_common(6)))
        origins[net] = found
        return found

    sys.setrecursionlimit(100000)
    cuts = [i * args.pitch for i in range(1, args.columns)]
    table = collections.Counter()
    totals = [0] * len(cuts)
    for net in set(driver) | set(loads):
        points = ([position(driver[net])] if net in driver else []) + [position(l) for l in loads[net]]
        if len(points) < 2:
            continue
        xs = [p[0] for p in points]
        crossed = [i for i, cut in enumerate(cuts) if min(xs) < cut < max(xs)]
        if not crossed:
            continue
        launched = origin(net)
        label = launched.most_common(1)[0][0] if launched else 'none'
        for i in crossed:
            table[(label, i)] += 1
            totals[i] += 1

    by_label = collections.Counter()
    for (label, _), count in table.items():
        by_label[label] += count
    print('%-44s' % 'launching group' + ''.join('%7.0f' % cut for cut in cuts))
    for label, _ in by_label.most_common(args.rows):
        print('%-44s' % label[:44] + ''.join('%7d' % table[(label, i)] for i in range(len(cuts))))
    print('%-44s' % 'all nets' + ''.join('%7d' % total for total in totals))


if __name__ == '__main__':
    main()
