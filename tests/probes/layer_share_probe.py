#!/usr/bin/env python3
"""Each layer's capacitance per um as the extractor gives it, without a fit: from the SPEFs that
layer_share_probe.tcl writes (one with the unscaled rules, one for each layer with that layer's
capacitance columns scaled by 1 + DELTA) and the shapes that track_use_probe.tcl writes of the
same database. For the signal nets that tests/check_correlation.tcl fits, the change of a net's
total over DELTA is the capacitance that the extractor gives its wires on the scaled layer; the sum
over the nets, over their drawn length on the layer (as drawn_length_probe.py measures it), is the
layer's capacitance per um. It also prints the change on nets that have no wire on the scaled layer,
which a net gets only through another net's wire on it, and the per-layer fit of the check (net
totals against drawn length per layer) on the same nets. Not a check: it measures only.

    python3 tests/probes/layer_share_probe.py shapes.txt SPEF_DIR DELTA [ESTIMATE_RC_TCL]
"""
import re
import sys
from collections import defaultdict

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from drawn_length_probe import union_area  # noqa: E402
from layer_c_probe import read_spef  # noqa: E402

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def main():
    shapes_path, spef_dir, delta = sys.argv[1], sys.argv[2], float(sys.argv[3])
    estimate = {}
    if len(sys.argv) > 4:
        for line in open(sys.argv[4]):
            m = re.match(r"set_layer_rc -layer (M\d) -resistance \S+ -capacitance (\S+)", line)
            if m:
                estimate[m.group(1)] = float(m.group(2))
    width, names, rects = {}, {}, defaultdict(list)
    for line in open(shapes_path):
        f = line.split()
        if f[0] == "layer":
            width[f[1]] = int(f[4])
        elif f[0] == "n":
            names[int(f[1])] = f[2]
        elif f[0] in "sv":
            rects[(int(f[1]), f[2])].append(tuple(map(int, f[3:7])))
    base = read_spef(f"{spef_dir}/none.spef")
    drawn = {}
    for net, name in names.items():
        if name in base:
            drawn[name] = [union_area(rects[(net, layer)]) / width[layer] / 1000.0 if (net, layer) in rects else 0.0
                           for layer in LAYERS]
    nets = sorted(drawn)
    a = np.array([drawn[n] for n in nets])
    y = np.array([base[n] for n in nets])
    fit, *_ = np.linalg.lstsq(a, y, rcond=None)
    share = {}
    print(f"{len(nets)} signal nets; fF per um of drawn metal")
    print(f"{'layer':6s} {'drawn um':>9s} {'extracted':>9s} {'fit':>7s} {'estimate':>8s} {'diff':>7s} {'fit diff':>8s} {'no-wire nets':>12s}")
    total_share = np.zeros(len(nets))
    for i, layer in enumerate(LAYERS):
        scaled = read_spef(f"{spef_dir}/{layer}.spef")
        change = np.array([(scaled[n] - base[n]) / delta for n in nets])
        total_share += change
        on_layer = a[:, i] > 0
        length = a[:, i].sum()
        per_um = change[on_layer].sum() / length
        stray = change[~on_layer].sum() / max(change.sum(), 1e-12)
        share[layer] = per_um
        est = estimate.get(layer)
        diff = f"{100.0 * (est - per_um) / per_um:+6.1f}%" if est else "-"
        fit_diff = f"{100.0 * (est - fit[i]) / fit[i]:+6.1f}%" if est else "-"
        print(f"{layer:6s} {length:9.0f} {per_um:9.4f} {fit[i]:7.4f} {est if est else 0:8.4f} {diff:>7s} {fit_diff:>8s} {100.0 * stray:11.2f}%")
    print(f"the layers' shares add up to {100.0 * total_share.sum() / y.sum():.2f}% of the nets' total capacitance")


if __name__ == "__main__":
    main()
