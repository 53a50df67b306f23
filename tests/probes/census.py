#!/usr/bin/env python3
"""Setup endpoints under a slack limit, by class, before the ECO and at sign-off. Reads the endpoint
list and clock gates that census.tcl writes of the routed database (timed on its SPEF), the clock
gates that census.tcl writes of the final database, and the slack rows of the sign-off run's own
func SS report (sta.tsv, which lists the worst path to every endpoint of every path group). Writes
the counts by class as reStructuredText list-tables and the endpoints under the limit with their
class. Not a check: it measures, and stops on any input that it cannot read or place.

    python3 tests/probes/census.py RELEASE ROUTE_LIST FINAL_GATES SIGNOFF_TSV OUT_DIR [LIMIT_PS]

Class rules, applied in this order to the worst path of each endpoint:
  1 startpoint rst_n, endpoint a flop of the pool sizes, headroom pool size or port limits, or a
    clock gate that clocks any of them
  2 startpoint rst_n, any other endpoint
  3 endpoint r_iport_limit or r_eport_limit, the XOFF read (r_xoff) or its stage-R merge
    (x_xoff_merged, x_xoff_forward); or startpoint a select flop of the register unit (index, field,
    target decode) or an XOFF flop read into the register unit
  4 startpoint and endpoint both in the decision pipeline: slot, decision, counter engines, pool,
    limits and profiles, clock gates of those units included
  5 every other endpoint
  6 (checked first) startpoint a copy of rst_n in the register unit (u_registers.reset_copy, from
    release 1.1), endpoint a flop of the pool sizes, headroom pool size or port limits or their gate
"""
import re
import sys

LIMIT_PS = 30.0
CLASSES = {
    1: "reset, moves to a copy",
    2: "reset, keeps rst_n",
    3: "port-limit and XOFF reads behind the selects",
    4: "decision loop",
    5: "others",
    6: "configuration reset from a copy of rst_n",
}

# Synthesis flattens the hierarchy and names a unit's output flops after the top-level net, so
# u_registers.pool_sizes is pool_size[...] and u_pfc.r_xoff is r_xoff.
COPY_FLOPS = re.compile(r"^(u_registers\.pool_sizes|pool_size|u_registers\.headroom_size|headroom_size"
                        r"|u_registers\.iport_limits|u_registers\.eport_limits)[\[$]")
RESET_COPIES = re.compile(r"^u_registers\.reset_copy[\[$]")
LIMIT_READS = re.compile(r"^(u_registers\.)?r_[ie]port_limit[\[$]")
XOFF_READS = re.compile(r"^((u_pfc\.)?r_xoff|u_decision\.x_xoff_merged|u_decision\.x_xoff_forward)[\[$]")
SELECT_FLOPS = re.compile(r"^(u_registers\.(index|field|queue_profile|pg_profile|iport_limit|eport_limit"
                          r"|pool_size_target|headroom_size_target|ingress_use_target|egress_use_target"
                          r"|headroom_use_target|pfc_target|status_target|queue_counter|pg_counter"
                          r"|headroom_counter|iport_counter|eport_counter)|profile_write_index|pfc_word)[\[$]")
XOFF_FLOPS = re.compile(r"^(u_pfc\.)?pfc_xoff[\[$]")
REGISTER_UNIT = re.compile(r"^(u_registers\.|reg_rdata[\[$]|reg_done[\[$]|reg_error[\[$])")
PIPELINE = re.compile(r"^(u_slot|u_decision|u_queue|u_pg|u_headroom|u_iport|u_eport|u_pool|u_limits|u_profiles)\."
                      r"|^(r_admission|r_cells|r_color|r_ingress_charge|r_release|r_pg_match_[123]|r_pg_write"
                      r"|ingress_use|egress_use|headroom_use|adm_dec_data|adm_dec_valid)[\[$]")
SIGNOFF_KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
                 "reference", "register", "sdc", "sink", "slack", "width", "worst"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_probe(path):
    source, endpoints, gates = None, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "source" and len(fields) == 3:
                source = fields[1:]
            elif fields and fields[0] == "gate" and len(fields) >= 3:
                if fields[1] in gates:
                    fail(f"{path} line {number}: clock gate {fields[1]} listed twice")
                gates[fields[1]] = fields[2:]
            elif fields and fields[0] == "endpoint" and len(fields) == 4:
                if fields[2] in endpoints:
                    fail(f"{path} line {number}: endpoint {fields[2]} listed twice")
                try:
                    endpoints[fields[2]] = (float(fields[1]), fields[3])
                except ValueError:
                    fail(f"{path} line {number}: slack is not a number: {line.strip()}")
            else:
                fail(f"{path} line {number}: unparsed line: {line.strip()}")
    if source is None or not gates:
        fail(f"{path} names no source or holds no clock gate")
    return source, endpoints, gates


def read_signoff(path):
    worst, reported, ended = {}, None, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in SIGNOFF_KINDS:
                fail(f"{path} line {number}: unknown row {fields[0]!r}")
            if fields[0] == "end":
                ended = True
            if fields[0] == "worst" and fields[1] == "max":
                reported = float(fields[2]) * 1000.0
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7 or fields[2] not in ("setup", "output setup"):
                fail(f"{path} line {number}: unparsed slack row: {line.strip()}")
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path} line {number}: slack is not a number: {line.strip()}")
            # an endpoint in several path groups keeps its worst path
            end, start = fields[5], fields[6] or "-"
            if end not in worst or slack < worst[end][0]:
                worst[end] = (slack, start)
    if not ended or reported is None or not worst:
        fail(f"{path} is incomplete: no end row, no worst setup row or no setup slack")
    listed = min(slack for slack, _ in worst.values())
    if abs(listed - reported) > 0.001:
        fail(f"{path}: worst listed setup slack {listed:.3f} ps differs from the reported {reported:.3f} ps")
    return worst


def classify(end, start, gates):
    unit = instance(end)
    if unit in gates:
        registers = gates[unit]
    elif "/" in end and re.match(r"^_\d+_$", unit) and end.endswith("/ENA"):
        fail(f"endpoint {end} is a clock-gate enable of no known gate")
    else:
        registers = [unit]
    launch = instance(start)
    if RESET_COPIES.match(launch) and any(COPY_FLOPS.match(register) for register in registers):
        return 6
    if start == "rst_n":
        return 1 if any(COPY_FLOPS.match(register) for register in registers) else 2
    if any(LIMIT_READS.match(register) or XOFF_READS.match(register) for register in registers):
        return 3
    if SELECT_FLOPS.match(launch):
        return 3
    if XOFF_FLOPS.match(launch) and any(REGISTER_UNIT.match(register) for register in registers):
        return 3
    if PIPELINE.match(launch) and all(PIPELINE.match(register) for register in registers):
        return 4
    return 5


def census(endpoints, gates, limit):
    rows = []
    for end, (slack, start) in endpoints.items():
        if slack < limit:
            rows.append((slack, end, start, classify(end, start, gates)))
    rows.sort()
    counted = {number: [row for row in rows if row[3] == number] for number in CLASSES}
    if sum(len(group) for group in counted.values()) != len(rows) or len({row[1] for row in rows}) != len(rows):
        fail(f"{len(rows)} endpoints under {limit} ps, but the classes count "
             f"{sum(len(group) for group in counted.values())}")
    return rows, counted


def list_table(title, header, body, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def class_table(title, rows, counted, limit):
    body = []
    for number, name in CLASSES.items():
        group = counted[number]
        worst = f"{group[0][0]:.2f}" if group else "-"
        where = f"``{group[0][1]}``" if group else "-"
        body.append([f"{number} {name}", len(group), worst, where,
                     sum(1 for row in group if row[0] < 0), sum(1 for row in group if row[0] < 10)])
    body.append(["all", len(rows), f"{rows[0][0]:.2f}" if rows else "-", f"``{rows[0][1]}``" if rows else "-",
                 sum(1 for row in rows if row[0] < 0), sum(1 for row in rows if row[0] < 10)])
    header = ["Class", f"Under {limit:g} ps", "Worst (ps)", "Worst endpoint", "Under 0 ps", "Under 10 ps"]
    return list_table(title, header, body, [22, 8, 8, 46, 8, 8])


def worst_table(title, rows):
    body = [[index, f"{row[0]:.2f}", f"``{row[1]}``", f"``{row[2]}``", row[3]] for index, row in enumerate(rows[:20], 1)]
    return list_table(title, ["No.", "Slack (ps)", "Endpoint", "Startpoint", "Class"], body, [4, 8, 40, 40, 6])


def write_list(path, rows, origin):
    with open(path, "w") as handle:
        handle.write(f"# {origin}\n# slack_ps class endpoint startpoint\n")
        for slack, end, start, number in rows:
            handle.write(f"{slack:.3f} {number} {end} {start}\n")


def main():
    if len(sys.argv) not in (6, 7):
        fail("usage: census.py RELEASE ROUTE_LIST FINAL_GATES SIGNOFF_TSV OUT_DIR [LIMIT_PS]")
    release, route_list, final_gates, signoff_tsv, out_dir = sys.argv[1:6]
    limit = float(sys.argv[6]) if len(sys.argv) == 7 else LIMIT_PS
    (route_odb, route_spef), route_endpoints, route_gates = read_probe(route_list)
    (final_odb, _), final_endpoints, final_gates_map = read_probe(final_gates)
    if route_spef == "-" or not route_endpoints:
        fail(f"{route_list} holds no extracted timing")
    if final_endpoints:
        fail(f"{final_gates} holds timing, but the sign-off slacks come from the sign-off report")
    signoff = read_signoff(signoff_tsv)

    views = [
        ("before ECO", f"{route_odb} timed on {route_spef} (flow SDC, func, SS)", route_endpoints, route_gates, "route"),
        ("at sign-off", f"sign-off report {signoff_tsv} (slack rows), clock gates of {final_odb}", signoff,
         final_gates_map, "signoff"),
    ]
    text = [f"{release}\n{'=' * len(release)}\n"]
    for name, origin, endpoints, gates, tag in views:
        rows, counted = census(endpoints, gates, limit)
        write_list(f"{out_dir}/{release}_{tag}_under{limit:g}.txt", rows, origin)
        text.append(f"{release}, {name}: {len(endpoints)} setup endpoints, from {origin}.\n")
        text.append(class_table(f"{release}, {name}: setup endpoints under {limit:g} ps by class", rows, counted, limit))
        text.append(worst_table(f"{release}, {name}: the 20 worst setup endpoints", rows))
        print(f"{release} {name}: {len(rows)} endpoints under {limit:g} ps of {len(endpoints)}: "
              + ", ".join(f"class {number} {len(counted[number])}" for number in CLASSES)
              + (f", worst {rows[0][0]:.2f} ps at {rows[0][1]} (class {rows[0][3]})" if rows else ""))
    with open(f"{out_dir}/{release}_census.rst", "w") as handle:
        handle.write("\n".join(text))


if __name__ == "__main__":
    main()
