#!/usr/bin/env python3
"""Probe of the per-layer capacitance fit: the fit of tests/check_correlation.tcl (net total
capacitance against routed length per layer) and variants of it, on the output of
layer_c_probe.tcl and a SPEF of the same database. Not a check: it measures only.

    python3 tests/probes/layer_c_probe.py nets.txt build/correlation/bac.spef
"""
import sys
import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7", "M8"]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]


def read_spef(path):
    names, totals, scale, section = {}, {}, None, None
    for line in open(path):
        if line.startswith("*C_UNIT"):
            scale = {"PF": 1000.0, "FF": 1.0}[line.split()[2]]
        elif line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*D_NET"):
            _, key, capacitance = line.split()[:3]
            totals[names.get(key, key).replace("\\", "")] = float(capacitance) * scale
            section = None
        elif section == "names":
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
    if scale is None or not totals:
        sys.exit(f"layer_c_probe: {path} gives no capacitance unit or no nets")
    return totals


def main():
    nets_path, spef_path = sys.argv[1:3]
    totals = read_spef(spef_path)
    rows = []
    for line in open(nets_path):
        fields = line.split()
        amounts = dict(zip(fields[3::2], map(float, fields[4::2])))
        amounts["M4all"] = amounts.get("M4", 0.0) + amounts.get("M4n", 0.0)
        if fields[0] in totals:
            rows.append((int(fields[1]), amounts, totals[fields[0]]))
    if not rows:
        sys.exit("layer_c_probe: no net of the list is in the SPEF")
    y = np.array([row[2] for row in rows])

    def column(name, row):
        macro, amounts, _ = row
        if name == "M4":
            return amounts["M4all"]
        if name == "M4 macro nets":
            return amounts["M4all"] if macro else 0.0
        if name == "M4 other nets":
            return 0.0 if macro else amounts["M4all"]
        if name == "M4 within 3 um":
            return amounts.get("M4n", 0.0)
        if name == "M4 elsewhere":
            return amounts.get("M4", 0.0)
        return amounts.get(name, 0.0)

    def fit(label, columns):
        a = np.array([[column(name, row) for name in columns] for row in rows])
        x, *_ = np.linalg.lstsq(a, y, rcond=None)
        e = y - a @ x
        explained = 100.0 * (1.0 - (e @ e) / ((y - y.mean()) @ (y - y.mean())))
        print(f"{label} (explains {explained:.2f}%)")
        print("   " + ", ".join(f"{name} {value:.4f}" for name, value in zip(columns, x) if name != "M8"))

    print(f"{len(rows)} signal nets; capacitance in fF per um of wire, fF per cut or per segment")
    fit("lengths per layer, as the correlation check", LAYERS)
    fit("with the count of cuts per via layer", LAYERS + VIAS)
    fit("with the count of M4 segments", LAYERS + ["M4segs"])
    fit("M4 split by nets on a macro pin", ["M2", "M3", "M4 macro nets", "M4 other nets", "M5", "M6", "M7", "M8"])
    fit("M4 split by distance to a macro", ["M2", "M3", "M4 within 3 um", "M4 elsewhere", "M5", "M6", "M7", "M8"])
    wire = sum(row[1]["M4all"] for row in rows)
    print(f"M4 wire {wire:.0f} um; cuts V3 {sum(row[1].get('V3', 0) for row in rows):.0f}, "
          f"V4 {sum(row[1].get('V4', 0) for row in rows):.0f}, V5 {sum(row[1].get('V5', 0) for row in rows):.0f}")


if __name__ == "__main__":
    main()
