#!/usr/bin/env python3
"""Known-answer cases for the layer capacitance: compares the net totals that the extractor gives the
hand-drawn block of rc_cases.tcl with values worked out by hand from the extraction rules' tables,
and prints each case's capacitance per um of centre line and per um of drawn metal. Cases without a
value from the tables (partial context, vias at wire ends) are printed as observations.
Not a check: it measures only.

    python3 tests/probes/rc_cases.py cases.spef RULES
"""
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layer_c_probe import read_spef  # noqa: E402


def read_tables(path):
    tables, key, rows = {}, None, None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["Metal"] and len(fields) >= 3 and fields[2] in ("OVER", "UNDER") and fields[-1].isdigit():
            key, rows = " ".join(fields[1:]), []
        elif key is not None and fields[:2] == ["END", "DIST"]:
            tables[key] = rows
            key = None
        elif key is not None and len(fields) == 4 and fields[0][0].isdigit():
            rows.append([float(x) for x in fields])
    return tables


def side(tables, key, spacing):
    """coupling plus fringe of one side, pF/um, at a spacing (um); beyond the last row the last row"""
    rows = tables[key]
    if spacing >= rows[-1][0]:
        return rows[-1][1] + rows[-1][2]
    for previous, row in zip(rows, rows[1:]):
        if previous[0] <= spacing <= row[0]:
            share = (spacing - previous[0]) / (row[0] - previous[0]) if row[0] > previous[0] else 0.0
            return sum(previous[c] + share * (row[c] - previous[c]) for c in (1, 2))
    return rows[0][1] + rows[0][2]


FAR = 1.0


def main():
    spef, rules = sys.argv[1:3]
    totals = read_spef(spef)
    t = read_tables(rules)

    def fF(per_side_pf_um, drawn_um):
        return 2.0 * per_side_pf_um * drawn_um * 1000.0

    # name: (description, centre-line um, drawn um, hand value in fF or None)
    cases = {
        "c1_m4": ("M4, 10 um, alone", 10.0, 10.024, fF(side(t, "4 OVER 0", FAR), 10.024)),
        "c2_m4": ("M4, 10 um, other nets on both next tracks", 10.0, 10.024, fF(side(t, "4 OVER 0", 0.024), 10.024)),
        "c8_m4": ("M4, 10 um, other nets two tracks away", 10.0, 10.024, fF(side(t, "4 OVER 0", 0.072), 10.024)),
        "c3_m4": ("M4, 10 um, under M5 on every track", 10.0, 10.024, fF(side(t, "4 UNDER 5", FAR), 10.024)),
        "c4_m4": ("M4, 10 um, over every M3 and under every M5 track", 10.0, 10.024, fF(side(t, "4 OVER 3 UNDER 5", FAR), 10.024)),
        "c9_m4": ("as c4, with other nets on both next M4 tracks", 10.0, 10.024, fF(side(t, "4 OVER 3 UNDER 5", 0.024), 10.024)),
        "c10_m3": ("M3, 1 um, alone", 1.0, 1.018, fF(side(t, "3 OVER 0", FAR), 1.018)),
        "c11_m5": ("M5, 1 um, alone", 1.0, 1.024, fF(side(t, "5 OVER 0", FAR), 1.024)),
        "c7_m4": ("M4, two pieces of 5 um in one net", 10.0, 10.048, fF(side(t, "4 OVER 0", FAR), 10.048)),
        "c12_m4": ("c1 with ten vias down to M3 along it (pads only)", 10.0, 10.024, fF(side(t, "4 OVER 0", FAR), 10.024)),
        "c13_m4": ("c1 with ten vias up to M5 along it (pads only)", 10.0, 10.024, fF(side(t, "4 OVER 0", FAR), 10.024)),
        "c14_m4": ("M4, twenty pieces of 0.2 um in one net", 4.0, 4.48, fF(side(t, "4 OVER 0", FAR), 4.48)),
        "c5_m4": ("M4, 10 um, under every fourth M5 track (observation)", 10.0, 10.024, None),
        "c6_m4": ("M4, 10 um, vias to 1 um M3 and M5 stubs at its ends (observation)", 12.0, None, None),
        "c15_m4": ("M4, twenty pieces of 0.216 um, a via down to M3 at each end (observation)", 4.32, 5.12, None),
    }
    print(f"{'case':7s} {'extracted fF':>12s} {'from tables':>11s} {'diff':>7s} {'fF/um centre':>12s} {'fF/um drawn':>11s}  description")
    worst = 0.0
    for name, (text, centre, drawn, hand) in cases.items():
        if name not in totals:
            sys.exit(f"rc_cases: {name} is not in {spef}")
        value = totals[name]
        diff = f"{100.0 * (value - hand) / hand:+6.2f}%" if hand else "      -"
        if hand:
            worst = max(worst, abs(100.0 * (value - hand) / hand))
        per_drawn = f"{value / drawn:11.4f}" if drawn else "          -"
        print(f"{name:7s} {value:12.4f} {hand if hand else float('nan'):11.4f} {diff} {value / centre:12.4f} {per_drawn}  {text}")
    print(f"largest difference from the tables: {worst:.2f}%")
    print(f"rules' M4 value alone, per um: {fF(side(t, '4 OVER 0', FAR), 1.0):.4f} fF; OVER 3 UNDER 5, no neighbour: "
          f"{fF(side(t, '4 OVER 3 UNDER 5', FAR), 1.0):.4f} fF")


if __name__ == "__main__":
    main()
