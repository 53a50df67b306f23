#!/usr/bin/env python3
"""Probe of the track use that the layer RC estimate assumes, on the output of track_use_probe.tcl.

For the signal wires that tests/check_correlation.tcl fits (preferred-direction segments of signal
nets without a non-default rule), on each layer from M2 to M7, it measures over their length:
  - taken k: the share of length beside which the k-th track on a side is taken by metal of
    another net (wires, vias' metal, supply shapes), for k = 1 to 6;
  - first k: the share of length whose nearest taken track on that side is the k-th;
  - the same with supply shapes left out, and the share of length beside which metal of the
    wire's own net lies on the first track.
With the rules file it also works out each layer's capacitance per um from the measured
distribution of the nearest neighbour, in the way that flow/kit/kit.tcl does from its
probability (the table 'Metal n OVER n-1 UNDER n+1', columns 1 and 2, both sides), and from
the generator's probability for comparison. Not a check: it measures only.

    python3 tests/probes/track_use_probe.py shapes.txt RULES [--json out.json]
"""
import bisect
import json
import sys
from collections import defaultdict

SIDES_K = 6
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def merge(intervals):
    intervals.sort()
    merged = []
    for lo, hi in intervals:
        if merged and lo <= merged[-1][1]:
            if hi > merged[-1][1]:
                merged[-1][1] = hi
        else:
            merged.append([lo, hi])
    return merged


def clip(merged, starts, a, b):
    """Parts of sorted disjoint intervals that lie inside (a, b)."""
    out = []
    i = bisect.bisect_right(starts, a) - 1
    if i < 0:
        i = 0
    while i < len(merged) and merged[i][0] < b:
        lo, hi = merged[i]
        if hi > a:
            out.append((max(lo, a), min(hi, b)))
        i += 1
    return out


def subtract(parts, holes):
    """parts minus holes, both sorted and disjoint."""
    if not holes:
        return parts
    out = []
    for lo, hi in parts:
        current = lo
        for hlo, hhi in holes:
            if hhi <= current or hlo >= hi:
                continue
            if hlo > current:
                out.append((current, hlo))
            current = max(current, hhi)
        if current < hi:
            out.append((current, hi))
    return out


def length(parts):
    return sum(hi - lo for lo, hi in parts)


class Track:
    def __init__(self, intervals):
        self.merged = merge([list(x) for x in intervals])
        self.starts = [lo for lo, _ in self.merged]

    def inside(self, a, b):
        return clip(self.merged, self.starts, a, b)


def read_rules(path):
    tables, key, width = {}, None, None
    for line in open(path):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "Metal" and "OVER" in fields and "UNDER" in fields:
            key = " ".join(fields[1:])
            tables[key] = []
        elif key and fields[:1] == ["DIST"]:
            width = float(fields[-1])
        elif key and fields[:2] == ["END", "DIST"]:
            tables[key] = (width, tables[key])
            key = None
        elif key and len(fields) == 4:
            tables[key].append([float(x) for x in fields])
    return tables


def at_distance(rows, column, distance):
    for previous, row in zip(rows, rows[1:]):
        if previous[0] <= distance <= row[0]:
            span = row[0] - previous[0]
            share = (distance - previous[0]) / span if span > 0 else 0.0
            return previous[column] + share * (row[column] - previous[column])
    raise ValueError(f"table does not reach {distance}")


def side_capacitance(rows, pitch, width, first_share):
    """kit.tcl's side mean with the nearest neighbour's distribution given: first_share[k-1] is
    the share whose nearest taken track is k; the rest has no neighbour within the table."""
    first, far = rows[0][0], rows[-1][0]
    mean, used = 0.0, 0.0
    k = 1
    while True:
        spacing = round((k * pitch - width) * 1e6) / 1e6
        if spacing > far:
            break
        share = first_share[k - 1] if k - 1 < len(first_share) else 0.0
        mean += share * sum(at_distance(rows, c, max(spacing, first)) for c in (1, 2))
        used += share
        k += 1
    mean += (1.0 - used) * (rows[-1][1] + rows[-1][2])
    return mean


def main():
    args = sys.argv[1:]
    json_out = None
    if "--json" in args:
        i = args.index("--json")
        json_out = args[i + 1]
        del args[i:i + 2]
    shapes_path, rules_path = args
    rules = read_rules(rules_path)
    info = {}
    shapes = defaultdict(list)
    for line in open(shapes_path):
        f = line.split()
        if f[0] == "layer":
            info[f[1]] = (f[2], int(f[3]), int(f[4]))
        else:
            kind, net, layer = f[0], f[1], f[2]
            shapes[layer].append((kind, -1 if net == "-" else int(net), *map(int, f[3:7])))
    results = {}
    for layer in LAYERS:
        direction, pitch, width = info[layer]
        half = width / 2.0
        horizontal = direction == "HORIZONTAL"
        measured = []
        # a shape as (across_lo, across_hi, along_lo, along_hi)
        def axes(s):
            _, _, xlo, ylo, xhi, yhi = s
            return (ylo, yhi, xlo, xhi) if horizontal else (xlo, xhi, ylo, yhi)
        # the tracks are the centre lines of the layer's preferred-direction segments: every track
        # carries a wire somewhere on a block this size, and M2's tracks are not evenly spaced
        centres = set()
        for s in shapes[layer]:
            if s[0] in "sw":
                c0, c1, a0, a1 = axes(s)
                if (a1 - a0) > (c1 - c0):
                    centres.add(c0 + c1)
        centres = sorted(centres)
        all_by_track = defaultdict(list)
        all_no_supply = defaultdict(list)
        own_by_track = defaultdict(list)
        off_grid = 0.0
        gaps = defaultdict(int)
        for x, y in zip(centres, centres[1:]):
            gaps[(y - x) / 2.0] += 1
        for s in shapes[layer]:
            kind, net = s[0], s[1]
            c0, c1, a0, a1 = axes(s)
            # track n (centre centres[n] / 2) is taken where the shape overlaps its wire's width
            n_lo = bisect.bisect_right(centres, 2 * (c0 - half))
            n_hi = bisect.bisect_left(centres, 2 * (c1 + half)) - 1
            for n in range(n_lo, n_hi + 1):
                all_by_track[n].append((a0, a1))
                if kind != "p":
                    all_no_supply[n].append((a0, a1))
                    own_by_track[(n, net)].append((a0, a1))
            if kind == "s" and (a1 - a0) > (c1 - c0):
                n = bisect.bisect_left(centres, c0 + c1)
                measured.append((n, net, a0 + half, a1 - half))
        tracks = {n: Track(v) for n, v in all_by_track.items()}
        tracks_ns = {n: Track(v) for n, v in all_no_supply.items()}
        own = {key: Track(v) for key, v in own_by_track.items()}
        empty = Track([])
        total = 0.0
        taken = [0.0] * SIDES_K
        first = [0.0] * SIDES_K
        taken_ns = [0.0] * SIDES_K
        first_ns = [0.0] * SIDES_K
        own_first = 0.0
        for n, net, a, b in measured:
            if b <= a:
                continue
            total += b - a
            for side in (-1, 1):
                for store_taken, store_first, table in ((taken, first, tracks), (taken_ns, first_ns, tracks_ns)):
                    free = [(a, b)]
                    for k in range(1, SIDES_K + 1):
                        t = n + side * k
                        occupied = table.get(t, empty).inside(a, b)
                        mine = own.get((t, net), empty).inside(a, b)
                        others = subtract(occupied, mine)
                        store_taken[k - 1] += length(others)
                        if free:
                            hit = []
                            for lo, hi in free:
                                for olo, ohi in others:
                                    if ohi > lo and olo < hi:
                                        hit.append((max(lo, olo), min(hi, ohi)))
                            hit = [tuple(x) for x in merge([list(h) for h in hit])]
                            store_first[k - 1] += length(hit)
                            free = subtract(free, hit)
                mine1 = own.get((n + side, net), empty).inside(a, b)
                own_first += length(mine1)
        sides = 2.0 * total
        key = f"{LAYERS.index(layer) + 2} OVER {LAYERS.index(layer) + 1} UNDER {LAYERS.index(layer) + 3}"
        table_width, rows = rules[key]
        pitch_um, width_um = pitch / 1000.0, width / 1000.0
        shares = [x / sides for x in first]
        shares_ns = [x / sides for x in first_ns]
        model = [0.4 * 0.6 ** (k - 1) for k in range(1, 20)]
        c_measured = 2000.0 * side_capacitance(rows, pitch_um, width_um, shares)
        c_measured_ns = 2000.0 * side_capacitance(rows, pitch_um, width_um, shares_ns)
        c_model = 2000.0 * side_capacitance(rows, pitch_um, width_um, model)
        results[layer] = {
            "wire_um": total / 1000.0,
            "off_grid_um": off_grid / 1000.0,
            "taken": [x / sides for x in taken],
            "first": shares,
            "taken_without_supply": [x / sides for x in taken_ns],
            "first_without_supply": shares_ns,
            "own_net_first_track": own_first / sides,
            "c_from_measured_first": c_measured,
            "c_from_measured_first_without_supply": c_measured_ns,
            "c_from_probability_0.4": c_model,
        }
        r = results[layer]
        common = sorted(gaps.items(), key=lambda x: -x[1])[:3]
        r["track_gaps_nm"] = {f"{g:g}": c for g, c in common}
        print(f"{layer}: {r['wire_um']:.0f} um measured; {len(centres)} tracks, commonest gaps (dbu: count) "
              + ", ".join(f"{g:g}: {c}" for g, c in common))
        print("  taken k=1..6          " + " ".join(f"{x:.3f}" for x in r["taken"]))
        print("  first k=1..6          " + " ".join(f"{x:.3f}" for x in r["first"]) + f"  none {1 - sum(r['first']):.3f}")
        print("  taken, no supply      " + " ".join(f"{x:.3f}" for x in r["taken_without_supply"]))
        print("  first, no supply      " + " ".join(f"{x:.3f}" for x in r["first_without_supply"]))
        print(f"  own net on track 1    {r['own_net_first_track']:.3f}")
        print(f"  C fF/um: from measured nearest neighbour {c_measured:.4f} (no supply {c_measured_ns:.4f}); "
              f"from probability 0.4 {c_model:.4f}")
    # crossing cover: the share of each layer's measured signal length that has metal of another
    # net directly below (layer n-1) or above (layer n+1); M1 and M8 are not in the shapes
    for layer in LAYERS:
        direction, pitch, width = info[layer]
        horizontal = direction == "HORIZONTAL"
        cover = {}
        for other in (LAYERS[LAYERS.index(layer) - 1] if layer != "M2" else None,
                      LAYERS[LAYERS.index(layer) + 1] if layer != "M7" else None):
            if other is None:
                continue
            # the other layer runs across: index its shapes by their position along this layer
            columns = defaultdict(list)
            for kind, net, xlo, ylo, xhi, yhi in shapes[other]:
                a0, a1, c0, c1 = (xlo, xhi, ylo, yhi) if horizontal else (ylo, yhi, xlo, xhi)
                columns[(a0, a1)].append((c0, c1, net))
            keys = sorted(columns)
            spans = {k: merge([[c0, c1] for c0, c1, _ in v]) for k, v in columns.items()}
            own_spans = defaultdict(list)
            for k, v in columns.items():
                for c0, c1, net in v:
                    own_spans[(k, net)].append((c0, c1))
            covered = 0.0
            total = 0.0
            starts = [k[0] for k in keys]
            for kind, net, xlo, ylo, xhi, yhi in shapes[layer]:
                if kind != "s":
                    continue
                a0, a1, c0, c1 = (xlo, xhi, ylo, yhi) if horizontal else (ylo, yhi, xlo, xhi)
                if a1 - a0 <= c1 - c0:
                    continue
                centre = (c0 + c1) / 2.0
                total += a1 - a0
                pieces = []
                i = bisect.bisect_left(starts, a0 - 1000)
                while i < len(keys) and keys[i][0] < a1:
                    k = keys[i]
                    i += 1
                    if k[1] <= a0:
                        continue
                    hit = any(lo < centre < hi for lo, hi in spans[k])
                    if hit and not any(lo < centre < hi for lo, hi in own_spans.get((k, net), [])):
                        pieces.append([max(k[0], a0), min(k[1], a1)])
                covered += length(merge(pieces))
            cover[other] = covered / total if total else 0.0
        results[layer]["crossing_cover"] = cover
        print(f"{layer}: share of signal length with another net's metal " +
              ", ".join(f"on {o} {v:.3f}" for o, v in cover.items()))
    if json_out:
        json.dump(results, open(json_out, "w"), indent=1)


if __name__ == "__main__":
    main()
