#!/usr/bin/env python3
"""Global-route demand against free tracks by layer, from route_demand.tcl's files.

Demand is counted from the route's segments, one per gcell edge crossed. Free
tracks are the router's capacity less what its usage holds beyond the wires.

    route_demand.py OUT [--cut X Y0 Y1 ...] [--box X0 Y0 X1 Y1 ...]

--cut lists the M6 wires across x = X by 5.13 um band between Y0 and Y1,
--box the demand of each layer inside a box; all in microns.
"""
import argparse
import collections

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
HORIZONTAL = {'M2', 'M4', 'M6'}
PITCH = {'M2': 39, 'M3': 36, 'M4': 48, 'M5': 48, 'M6': 64, 'M7': 64}
WINDOW = 9


def read(base):
    wire = collections.Counter()
    segments = []
    with open(base + '.grid') as stream:
        pitch = int(stream.readline().split()[1])
        rows = [line.split() for line in stream]
    net = None
    with open(base + '.segs') as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 1:
                if fields[0] not in '()':
                    net = fields[0]
                continue
            if len(fields) != 6:
                raise SystemExit(f'route_demand: unread segment line: {line.strip()}')
            if fields[2] != fields[5]:
                continue
            x1, y1, x2, y2, layer = int(fields[0]), int(fields[1]), int(fields[3]), int(fields[4]), fields[2]
            i1, j1, i2, j2 = x1 // pitch, y1 // pitch, x2 // pitch, y2 // pitch
            if layer in HORIZONTAL:
                for i in range(min(i1, i2), max(i1, i2)):
                    wire[(layer, i, j1)] += 1
            else:
                for j in range(min(j1, j2), max(j1, j2)):
                    wire[(layer, i1, j)] += 1
            segments.append((net, layer, x1, y1, x2, y2))
    free = {}
    for name, i, capacity, usage in rows:
        i = int(i)
        for j, (c, u) in enumerate(zip(map(int, capacity.split(',')), map(int, usage.split(',')))):
            free[(name, i, j)] = c - max(0, u - wire[(name, i, j)])
    if not free or not segments:
        raise SystemExit('route_demand: no gcells or no segments')
    return pitch, wire, free


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('--cut', nargs=3, type=float, action='append', default=[])
    parser.add_argument('--box', nargs=4, type=float, action='append', default=[])
    args = parser.parse_args()
    pitch, wire, free = read(args.base)
    columns = 1 + max(key[1] for key in free)
    rows = 1 + max(key[2] for key in free)

    def total(layer, i0, j0, i1, j1):
        demand = sum(wire[(layer, i, j)] for i in range(i0, i1) for j in range(j0, j1))
        room = sum(free[(layer, i, j)] for i in range(i0, i1) for j in range(j0, j1))
        return demand, room

    um = lambda index: index * pitch / 1000
    print(f'{"layer":6}{"free":>9}{"demand":>9}{"use":>7}   busiest window of {WINDOW} x {WINDOW} gcells (um)   demand/free')
    for layer in LAYERS:
        demand, room = total(layer, 0, 0, columns, rows)
        sums = [[0] * (rows + 1) for _ in range(columns + 1)]
        rooms = [[0] * (rows + 1) for _ in range(columns + 1)]
        for i in range(columns):
            for j in range(rows):
                sums[i + 1][j + 1] = wire[(layer, i, j)] + sums[i][j + 1] + sums[i + 1][j] - sums[i][j]
                rooms[i + 1][j + 1] = free[(layer, i, j)] + rooms[i][j + 1] + rooms[i + 1][j] - rooms[i][j]
        # Windows with less than half their tracks free (macro edges) are left out
        least = 0.5 * WINDOW * WINDOW * pitch / PITCH[layer]
        best = (0.0, 0, 0, 0, 1)
        for i in range(columns - WINDOW + 1):
            for j in range(rows - WINDOW + 1):
                d = sums[i + WINDOW][j + WINDOW] - sums[i][j + WINDOW] - sums[i + WINDOW][j] + sums[i][j]
                r = rooms[i + WINDOW][j + WINDOW] - rooms[i][j + WINDOW] - rooms[i + WINDOW][j] + rooms[i][j]
                if r >= least and d / r > best[0]:
                    best = (d / r, i, j, d, r)
        share, i, j, d, r = best
        print(f'{layer:6}{room:>9}{demand:>9}{100 * demand / room:>6.1f}%   '
              f'({um(i):6.1f}, {um(j):6.1f})-({um(i + WINDOW):6.1f}, {um(j + WINDOW):6.1f})   {d}/{r} = {100 * share:.1f}%')

    for x, y0, y1 in args.cut:
        i = int(x * 1000) // pitch
        print(f'\nM6 across x = {x} um, y {y0} to {y1} um, by band of {WINDOW} gcell rows')
        for j in range(int(y0 * 1000) // pitch, int(y1 * 1000) // pitch, WINDOW):
            d, r = total('M6', i, j, i + 1, j + WINDOW)
            print(f'  y {um(j):6.1f}-{um(j + WINDOW):6.1f}  {d:3}/{r:3} = {100 * d / max(r, 1):5.1f}%')
        j0, j1 = int(y0 * 1000) // pitch, int(y1 * 1000) // pitch
        d, r = total('M6', i, j0, i + 1, j1)
        print(f'  all: {d}/{r} = {100 * d / max(r, 1):.1f}%, {d / (y1 - y0):.1f} wires a micron')

    for x0, y0, x1, y1 in args.box:
        i0, i1 = int(x0 * 1000) // pitch, int(x1 * 1000) // pitch + 1
        j0, j1 = int(y0 * 1000) // pitch, int(y1 * 1000) // pitch + 1
        print(f'\nBox x {x0}-{x1} um, y {y0}-{y1} um')
        for layer in LAYERS:
            d, r = total(layer, i0, j0, i1, j1)
            print(f'  {layer}: {d}/{r} = {100 * d / max(r, 1):.1f}%')


if __name__ == '__main__':
    main()
