#!/usr/bin/env python3
"""Probe of the length that the per-layer capacitance fit of tests/check_correlation.tcl uses.

The check measures a wire by its centre line, point to point. The extractor sees the drawn metal:
each segment runs half a width past its end points, and a via's metal on the layer may reach
further (rc_cases.tcl: a 10 um M4 wire alone extracts as 10.024 um of the rules' value). This probe
fits each signal net's extracted capacitance, from a SPEF of the same database, once to its
centre-line length on each layer (the check's fit) and once to its drawn length on each layer: the
area of the union of its wires and its vias' metal on the layer, over the layer's width. Input: the
output of track_use_probe.tcl. Not a check: it measures only.

    python3 tests/probes/drawn_length_probe.py shapes.txt bac.spef [ESTIMATE_RC_TCL]
"""
import re
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layer_c_probe import read_spef  # noqa: E402

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= x0 and r[2] >= x1)
        covered, end = 0, None
        for lo, hi in spans:
            if end is None or lo > end:
                covered += hi - lo
                end = hi
            elif hi > end:
                covered += hi - end
                end = hi
        area += covered * (x1 - x0)
    return area


def main():
    shapes_path, spef_path = sys.argv[1:3]
    estimate = {}
    if len(sys.argv) > 3:
        for line in open(sys.argv[3]):
            m = re.match(r"set_layer_rc -layer (M\d) -resistance \S+ -capacitance (\S+)", line)
            if m:
                estimate[m.group(1)] = float(m.group(2))
    totals = read_spef(spef_path)
    width = {}
    names = {}
    rects = defaultdict(list)
    centre = defaultdict(float)
    for line in open(shapes_path):
        f = line.split()
        if f[0] == "layer":
            width[f[1]] = int(f[4])
        elif f[0] == "n":
            names[int(f[1])] = f[2]
        elif f[0] in "sv":
            net, layer = int(f[1]), f[2]
            xlo, ylo, xhi, yhi = map(int, f[3:7])
            rects[(net, layer)].append((xlo, ylo, xhi, yhi))
            if f[0] == "s":
                centre[(net, layer)] += max(xhi - xlo, yhi - ylo) - width[layer]
    rows_centre, rows_drawn, y = [], [], []
    sums_centre = defaultdict(float)
    sums_drawn = defaultdict(float)
    for net, name in names.items():
        if name not in totals:
            continue
        rc, rd = [], []
        for layer in LAYERS:
            c = centre.get((net, layer), 0.0) / 1000.0
            d = union_area(rects[(net, layer)]) / width[layer] / 1000.0 if (net, layer) in rects else 0.0
            rc.append(c)
            rd.append(d)
            sums_centre[layer] += c
            sums_drawn[layer] += d
        rows_centre.append(rc)
        rows_drawn.append(rd)
        y.append(totals[name])
    y = np.array(y)
    print(f"{len(y)} signal nets; capacitance in fF per um")
    print(f"{'layer':6s} {'centre um':>10s} {'drawn um':>10s} {'ratio':>6s} {'C/um centre':>12s} {'C/um drawn':>11s} {'estimate':>9s} {'diff centre':>12s} {'diff drawn':>11s}")
    fits = []
    for rows in (rows_centre, rows_drawn):
        a = np.array(rows)
        x, *_ = np.linalg.lstsq(a, y, rcond=None)
        e = y - a @ x
        fits.append((x, 100.0 * (1.0 - (e @ e) / ((y - y.mean()) @ (y - y.mean())))))
    for i, layer in enumerate(LAYERS):
        xc, xd = fits[0][0][i], fits[1][0][i]
        est = estimate.get(layer)
        diff_c = f"{100.0 * (est - xc) / xc:+.1f}%" if est else "-"
        diff_d = f"{100.0 * (est - xd) / xd:+.1f}%" if est else "-"
        print(f"{layer:6s} {sums_centre[layer]:10.0f} {sums_drawn[layer]:10.0f} {sums_drawn[layer] / max(sums_centre[layer], 1e-9):6.3f} "
              f"{xc:12.4f} {xd:11.4f} {est if est else 0:9.4f} {diff_c:>12s} {diff_d:>11s}")
    print(f"explained: centre-line fit {fits[0][1]:.2f}%, drawn-length fit {fits[1][1]:.2f}%")


if __name__ == "__main__":
    main()
