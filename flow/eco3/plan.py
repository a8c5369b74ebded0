#!/usr/bin/env python3
"""Spare module sites on the 1.2 layout: modules shared out over the units by their cell
area, centred by weighted k-means on each unit's cells, and each group of a module put in
the free window nearest its centre."""
import argparse
import bisect
import collections
import sys

import numpy as np


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_table(path, columns):
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                fail(f"{path}:{number}: {len(fields)} fields, expected {columns}")
            rows.append(fields)
    if not rows:
        fail(f"{path} is empty")
    return rows


def share_out(areas, total, least):
    """One module for every unit of at least the given area, and the rest shared out by area
    (largest remainder)."""
    counts = {unit: int(area >= least) for unit, area in areas.items()}
    left = total - sum(counts.values())
    whole = sum(areas.values())
    exact = {unit: left * area / whole for unit, area in areas.items()}
    for unit in exact:
        counts[unit] += int(exact[unit])
    left = total - sum(counts.values())
    for unit in sorted(exact, key=lambda u: (int(exact[u]) - exact[u], u))[:left]:
        counts[unit] += 1
    return counts


def split_by_area(points, weights, count):
    """Initial centres: split the cells into count parts of equal area, along the longer side."""
    if count == 1:
        return [np.average(points, axis=0, weights=weights)]
    span = points.max(axis=0) - points.min(axis=0)
    axis = int(span[1] > span[0])
    order = np.argsort(points[:, axis], kind="stable")
    cumulative = np.cumsum(weights[order])
    low = count // 2
    cut = int(np.searchsorted(cumulative, cumulative[-1] * low / count))
    cut = min(max(cut, 1), len(order) - 1)
    first, second = order[:cut], order[cut:]
    return split_by_area(points[first], weights[first], low) + split_by_area(points[second], weights[second], count - low)


def kmeans(points, weights, count, rounds=20):
    centres = np.array(split_by_area(points, weights, count))
    for _ in range(rounds):
        distance = np.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2)
        nearest = distance.argmin(axis=1)
        for index in range(count):
            mine = nearest == index
            if mine.any():
                centres[index] = np.average(points[mine], axis=0, weights=weights[mine])
    return centres


def cover(points, centres, rounds=30):
    """Each centre moves to the middle of its nearest cells in the Manhattan metric, the centre
    of their bounding box in u = x + y and v = x - y, so that the farthest cell of every
    module comes closer."""
    rotated = np.stack([points[:, 0] + points[:, 1], points[:, 0] - points[:, 1]], axis=1)
    for _ in range(rounds):
        distance = np.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2)
        nearest = distance.argmin(axis=1)
        for index in range(len(centres)):
            mine = rotated[nearest == index]
            if len(mine):
                u, v = (mine.min(axis=0) + mine.max(axis=0)) / 2
                centres[index] = ((u + v) / 2, (u - v) / 2)
    distance = np.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2)
    nearest = distance.argmin(axis=1)
    spans = []
    for index in range(len(centres)):
        mine = rotated[nearest == index]
        spans.append((mine.min(axis=0), mine.max(axis=0)) if len(mine) else (rotated.min(axis=0), rotated.max(axis=0)))
    return centres, spans, distance.min(axis=1).max()


# A tie net runs along M2 over its group, and every 1.2 wire is held when the tie nets are
# routed. In two trials with the windows nearest the centres, 34 of 245 groups with no or one
# free M2 track over their span could not be routed, 5 of 99 with two and none of 368 with three
# or more. A group takes a window with two free tracks only if it is this much nearer (um).
MIN_TRACKS = 2
TRACK_PENALTY = {2: 1.5}
SEARCH = 30.0
ROW = 270


class M2Tracks:
    """Free M2 tracks over a span of a row, from the M2 shapes of the routed nets."""

    def __init__(self, track_file, shape_file):
        self.tracks = [int(row[0]) for row in read_table(track_file, 1)]
        self.shapes = collections.defaultdict(list)
        for x0, y0, x1, y1 in read_table(shape_file, 4):
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            index = bisect.bisect_left(self.tracks, y0 - 27)
            while index < len(self.tracks) and self.tracks[index] <= y1 + 27:
                track = self.tracks[index]
                if y0 < track + 27 and y1 > track - 27:
                    self.shapes[track].append((x0, x1))
                index += 1

    def free(self, y0, y1, left, right):
        count = 0
        for track in self.tracks[bisect.bisect_left(self.tracks, y0 + 18):bisect.bisect_right(self.tracks, y1 - 18)]:
            if not any(a < right + 40 and b > left - 40 for a, b in self.shapes.get(track, ())):
                count += 1
        return count


class RowShapes:
    """Shapes of the routed nets on one layer, by row."""

    def __init__(self, shape_file, row_bottoms):
        self.bottoms = sorted(set(row_bottoms))
        self.shapes = collections.defaultdict(list)
        for x0, y0, x1, y1 in read_table(shape_file, 4):
            box = (int(x0), int(y0), int(x1), int(y1))
            index = max(0, bisect.bisect_right(self.bottoms, box[1]) - 1)
            while index < len(self.bottoms) and self.bottoms[index] < box[3]:
                self.shapes[self.bottoms[index]].append(box)
                index += 1

    def clear(self, bottom, box, space=18):
        x0, y0, x1, y1 = box
        return not any(a < x1 + space and c > x0 - space and b < y1 + space and d > y0 - space
                       for a, b, c, d in self.shapes.get(bottom, ()))


class M1Blocks:
    """M1 wires and V1 vias of the routed nets by row: a spare under one would short it."""

    def __init__(self, shape_file, row_bottoms):
        self.bottoms = sorted(set(row_bottoms))
        self.shapes = collections.defaultdict(list)
        for x0, y0, x1, y1 in read_table(shape_file, 4):
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            index = max(0, bisect.bisect_right(self.bottoms, y0) - 1)
            while index < len(self.bottoms) and self.bottoms[index] < y1:
                bottom = self.bottoms[index]
                if y0 < bottom + ROW - 9 and y1 > bottom + 9:
                    self.shapes[bottom].append((x0, x1))
                index += 1

    def clear(self, bottom, left, right):
        return not any(a < right + 18 and b > left - 18 for a, b in self.shapes.get(bottom, ()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modules", type=int, required=True)
    parser.add_argument("--module-file", required=True)
    parser.add_argument("--tie", required=True)
    parser.add_argument("--avoid")
    args = parser.parse_args()
    folder = args.dir

    cells = read_table(f"{folder}/cells.tsv", 5)
    rows = read_table(f"{folder}/rows.tsv", 7)
    occupied = read_table(f"{folder}/occupied.tsv", 5)
    masters = {name: (int(width), int(height)) for name, width, height in read_table(f"{folder}/masters.tsv", 3)}
    kinds = read_table(args.module_file, 3)

    # modules by unit
    areas = collections.defaultdict(float)
    by_unit = collections.defaultdict(list)
    for name, unit, x, y, area in cells:
        areas[unit] += float(area)
        by_unit[unit].append((float(x), float(y), float(area)))
    # the reset synchronizers (about 1 um2 each) share their neighbours' modules
    counts = share_out(areas, args.modules, least=10.0)
    seeds = []
    for unit in sorted(counts):
        if counts[unit] == 0:
            continue
        data = np.array(by_unit[unit])
        for centre in kmeans(data[:, :2], data[:, 2], counts[unit]):
            seeds.append((unit, centre))

    # every centre then serves its nearest cells of any unit
    points = np.array([(float(x), float(y)) for _, _, x, y, _ in cells])
    centres, spans, reach = cover(points, np.array([centre for _, centre in seeds]))
    print(f"eco3 plan: centres reach every function cell within {reach:.2f} um")
    named = collections.defaultdict(list)
    for (unit, _), centre, span in zip(seeds, centres, spans):
        named[unit].append((centre.tolist(), span))
    modules = []
    for unit in sorted(named):
        ordered = sorted(named[unit], key=lambda c: (round(c[0][1], 3), round(c[0][0], 3)))
        for index, ((x, y), span) in enumerate(ordered):
            modules.append((f"spare_{unit}_{index:02d}", unit, x, y, span))

    # free windows: each row's span less every cell but fill
    dbu = 1000
    row_list = []
    for name, x0, x1, y0, y1, orient, site in rows:
        row_list.append([int(x0), int(x1), int(y0), int(y1), orient, int(site)])
    by_y = collections.defaultdict(list)
    for row in row_list:
        by_y[row[2]].append(row)
    taken = collections.defaultdict(list)
    for name, x0, y0, x1, y1 in occupied:
        x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
        for y in by_y:
            if y < y1 and y + 270 > y0:
                taken[y].append((x0, x1))
    free = []
    for y, row_group in by_y.items():
        for x0, x1, y0, y1, orient, site in row_group:
            edges = sorted((max(a, x0), min(b, x1)) for a, b in taken[y] if a < x1 and b > x0)
            start = x0
            for a, b in edges:
                if a > start:
                    free.append([start, a, y0, y1, orient, site])
                start = max(start, b)
            if start < x1:
                free.append([start, x1, y0, y1, orient, site])

    # groups in the order of the module file, with the tie cell in the middle of each
    groups = collections.OrderedDict()
    for kind, master, group in kinds:
        if master not in masters:
            fail(f"no size for {master}")
        groups.setdefault(group, []).append((kind, master))
    tie_master, tie_pin = args.tie.split()
    m2 = M2Tracks(f"{folder}/m2_tracks.tsv", f"{folder}/m2.tsv")
    m1 = M1Blocks(f"{folder}/m1.tsv", [row[2] for row in row_list])
    m2_shapes = RowShapes(f"{folder}/m2.tsv", [row[2] for row in row_list])
    inside_m2 = collections.defaultdict(list)
    with open(f"{folder}/masters_m2.tsv") as file:
        for line in file:
            if not line.startswith("#") and line.strip():
                name, *box = line.split()
                inside_m2[name].append(tuple(int(value) for value in box))

    def pins_clear(order, left, bottom, orient):
        """No 1.2 M2 shape over the M2 inside the group's cells (the scan flop's pins)."""
        x = left
        for _, master in order:
            for x0, y0, x1, y1 in inside_m2.get(master, ()):
                if orient == "MX":
                    y0, y1 = ROW - y1, ROW - y0
                if not m2_shapes.clear(bottom, (x + x0, bottom + y0, x + x1, bottom + y1)):
                    return False
            x += masters[master][0]
        return True
    placements = []
    worst_offset = 0.0
    track_counts = collections.Counter()
    # windows where an earlier round could not route a group's tie net; such a group then
    # takes only windows with three free tracks or more
    avoid = collections.defaultdict(set)
    if args.avoid:
        with open(args.avoid) as file:
            for line in file:
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{args.avoid}: line not understood: {line.strip()!r}")
                avoid[fields[0]].add((int(fields[1]), int(fields[2])))
    def radius(span, x, y):
        """Farthest cell of a module's own from a spot, in um."""
        (u_low, v_low), (u_high, v_high) = span
        u, v = x + y, x - y
        return max(u_high - u, u - u_low, v_high - v, v - v_low)

    # The groups with M2 inside their cells (the flops) find the fewest windows, so every
    # module's flops are placed before any other group.
    tasks = [(module, group, members) for module in modules for group, members in groups.items()]
    tasks.sort(key=lambda task: not any(inside_m2.get(master) for _, master in task[2]))
    for (module, unit, cx, cy, span), group, members in tasks:
        half = (len(members) + 1) // 2
        order = [(kind, master) for kind, master in members[:half]]
        order.append((f"tie{group}", tie_master))
        order += [(kind, master) for kind, master in members[half:]]
        width = sum(masters[master][0] for _, master in order)
        candidates = []
        for window in free:
            x0, x1, y0, y1, orient, site = window
            if x1 - x0 < width or abs((y0 + y1) / 2 - cy * dbu) > SEARCH * dbu:
                continue
            if x1 < (cx - SEARCH) * dbu or x0 > (cx + SEARCH) * dbu:
                continue
            want = cx * dbu - width / 2
            lefts = {min(max(want, x0), x1 - width)}
            lefts.update(range(x0, x1 - width + 1, 10 * site))
            lefts.add(x1 - width)
            for left in lefts:
                left = x0 + int(round((left - x0) / site)) * site
                if left + width > x1:
                    left -= site
                distance = abs(left + width / 2 - cx * dbu) + abs((y0 + y1) / 2 - cy * dbu)
                far = radius(span, (left + width / 2) / dbu, (y0 + y1) / 2 / dbu)
                candidates.append((round(far, 3), distance, left, window))
        candidates.sort(key=lambda c: (c[0], c[1], c[2], c[3][2]))
        best = None
        for far, distance, left, window in candidates:
            if best is not None and far >= best[0]:
                break
            if (window[2], left) in avoid.get(f"{module}_tie{group}", ()):
                continue
            if not m1.clear(window[2], left, left + width):
                continue
            if not pins_clear(order, left, window[2], window[4]):
                continue
            tracks = m2.free(window[2], window[3], left, left + width)
            if tracks < MIN_TRACKS or (f"{module}_tie{group}" in avoid and tracks < 3):
                continue
            cost = far + TRACK_PENALTY.get(tracks, 0.0)
            if best is None or cost < best[0]:
                best = (cost, distance, window, left, tracks)
        if best is None:
            fail(f"{module}: no free window of {width} dbu within {SEARCH} um")
        cost, distance, window, left, tracks = best
        track_counts[min(tracks, 3)] += 1
        worst_offset = max(worst_offset, distance / dbu)
        x = left
        for kind, master in order:
            placements.append((f"{module}_{kind}", master, x, window[2], window[4], module, group, kind))
            x += masters[master][0]
        free.remove(window)
        if left > window[0]:
            free.append([window[0], left] + window[2:])
        if left + width < window[1]:
            free.append([left + width, window[1]] + window[2:])

    # reach of the placed spares, kind by kind, between cell centres
    worst = {}
    for kind, master, group in kinds:
        spots = np.array([(x / dbu + masters[m][0] / dbu / 2, y / dbu + 0.135)
                          for _, m, x, y, _, _, _, k in placements if k == kind])
        distance = np.full(len(points), np.inf)
        for spot in spots:
            distance = np.minimum(distance, np.abs(points - spot).sum(axis=1))
        worst[kind] = distance.max()
    print("eco3 plan: reach by kind " + ", ".join(f"{kind} {value:.2f}" for kind, value in worst.items()) + " um")

    with open(f"{folder}/modules.tsv", "w") as out:
        out.write("# module\tunit\tcentre x um\tcentre y um (flow/eco3/plan.py)\n")
        for module, unit, x, y, span in modules:
            out.write(f"{module}\t{unit}\t{x:.3f}\t{y:.3f}\n")
    with open(f"{folder}/placements.tsv", "w") as out:
        out.write("# instance\tmaster\tx\ty (dbu)\torient\tmodule\tgroup\tkind (flow/eco3/plan.py)\n")
        for entry in placements:
            out.write("\t".join(str(field) for field in entry) + "\n")
    print(f"eco3 plan: {len(modules)} modules over {len([u for u in counts if counts[u]])} units, "
          f"{len(placements)} cells, farthest group {worst_offset:.2f} um from its module centre")
    print("eco3 plan: groups by free M2 tracks over them: " +
          ", ".join(f"{'3 or more' if k == 3 else k} {track_counts[k]}" for k in sorted(track_counts)))
    for unit in sorted(counts):
        print(f"eco3 plan: {unit:10s} {areas[unit]:9.2f} um2 {counts[unit]:3d} modules")


if __name__ == "__main__":
    main()
