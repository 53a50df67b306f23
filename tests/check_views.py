#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PNR_DIR = Path(os.environ.get("PNR_DIR", "build/pnr"))
HANDOFF_DIR = Path(os.environ.get("HANDOFF_DIR", "build/handoff"))
SIGNOFF_REPORTS = Path(os.environ.get("SIGNOFF_REPORTS", "build/signoff/bac"))
KIT_DIR = Path(os.environ.get("KIT_DIR", "build/kit"))
OPENROAD = os.environ.get("OPENROAD", "openroad")
STA = os.environ.get("STA", "sta")
SESSION = Path(__file__).with_name("check_views.tcl")

CORNERS = {"ss": "SS", "ff": "FF"}
MODES = ("func", "shift")

# The plain SDC on the view netlist and SPEF must repeat sign-off, which read the same
# database, parasitics and constraints, to the digits that its report holds.
FLAT_TOLERANCE_PS = 0.1

# The model's arcs are fitted to the netlist's figures at sign-off's drivers and loads, so
# only rounding in the written library and the sessions' reports remains.
MODEL_TOLERANCE_PS = 0.5

NAMED_PORTS = ("rst_n", "hresetn", "adm_req_valid", "adm_req_data[0]", "rel_valid", "rel_data[0]",
               "ahb_hsel", "ahb_haddr[0]", "ahb_hwdata[0]", "scan_in[0]", "scan_in[8]",
               "adm_dec_valid", "adm_dec_data[0]", "rel_credit", "pfc_xoff[0]", "pfc_xoff[511]",
               "ahb_hrdata[0]", "ahb_hreadyout", "scan_out[0]", "scan_out[8]")

SDC_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_max_delay", "set_false_path", "set_case_analysis", "set_timing_derate",
                "set_input_delay", "set_output_delay", "set_driving_cell", "set_load"}

failures = []
compared = 0


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def agree(what, ok, detail):
    global compared
    compared += 1
    if ok:
        print(f"ok    {what}: {detail}")
    else:
        fail(f"{what}: {detail}")


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
        return False
    return True


def session(tool, role, **settings):
    """Records of one tool session, or None when it did not end."""
    env = dict(os.environ, VIEW_CHECK=role, PNR_DIR=str(PNR_DIR), HANDOFF_DIR=str(HANDOFF_DIR),
               KIT_DIR=str(KIT_DIR), **settings)
    command = [tool, "-no_init", "-no_splash", "-exit", str(SESSION)]
    if tool == OPENROAD:
        command[1:1] = ["-threads", "4"]
    result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    records = []
    for line in result.stdout.splitlines():
        if line.startswith("Error") or "[ERROR" in line:
            fail(f"{role} session: {line}")
        fields = line.split("\t")
        if len(fields) > 1 or fields == ["end"]:
            records.append(fields)
    if result.returncode != 0 or ["end"] not in records:
        fail(f"{role} session {settings} stopped (exit {result.returncode}): {result.stdout[-2000:]}")
        return None
    return records


def rect(values):
    return tuple(round(float(value), 3) for value in values)


# abstract

def read_lef(path):
    lef = {"pins": {}, "obs": {}, "size": None}
    pin = None
    layer = None
    section = None
    patterns = [
        (r"VERSION \S+ ;|BUSBITCHARS \S+ ;|DIVIDERCHAR \S+ ;|UNITS|DATABASE MICRONS \d+ ;|END UNITS|"
         r"MACRO bac|FOREIGN bac 0 0 ;|CLASS BLOCK ;|PORT|END LIBRARY|END bac", None),
        (r"SIZE (\S+) BY (\S+) ;", "size"),
        (r"PIN (\S+)", "pin"),
        (r"DIRECTION (\S+) ;", "direction"),
        (r"USE (\S+) ;", "use"),
        (r"LAYER (\S+) ;", "layer"),
        (r"RECT +(\S+) +(\S+) +(\S+) +(\S+) ;", "rect"),
        (r"OBS", "obs"),
        (r"END( (\S+))?", "end"),
    ]
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        for pattern, kind in patterns:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            fail(f"{path}:{number}: unread line: {line}")
            continue
        if kind == "size":
            lef["size"] = rect(match.groups())
        elif kind == "pin":
            pin = match.group(1)
            section = "pin"
            lef["pins"][pin] = {"direction": None, "use": None, "rects": set()}
        elif kind in ("direction", "use"):
            lef["pins"][pin][kind] = match.group(1)
        elif kind == "layer":
            layer = match.group(1)
        elif kind == "rect":
            shape = (layer,) + rect(match.groups())
            if section == "pin":
                lef["pins"][pin]["rects"].add(shape)
            elif section == "obs":
                lef["obs"].setdefault(layer, set()).add(shape[1:])
            else:
                fail(f"{path}:{number}: RECT outside a pin or obstruction")
        elif kind == "obs":
            section = "obs"
        elif kind == "end":
            if match.group(2) is None or match.group(2) == pin:
                section = None
    return lef


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_abstract():
    print("\n== abstract against the database")
    path = HANDOFF_DIR / "bac.lef"
    if not need(path) or not need(PNR_DIR / "6_final.odb"):
        return
    records = session(OPENROAD, "database")
    if records is None:
        return
    lef = read_lef(path)
    die = None
    pins = {}
    special = []
    vias = []
    used = set()
    for record in records:
        if record[0] == "die":
            die = rect(record[1:])
        elif record[0] == "pin":
            name, direction, signal, layer = record[1:5]
            entry = pins.setdefault(name, {"direction": direction, "signal": signal, "rects": set()})
            entry["rects"].add((layer,) + rect(record[5:]))
        elif record[0] == "special":
            special.append((record[1], record[2]) + rect(record[3:]))
        elif record[0] == "used":
            used.add(record[1])
        elif record[0] == "via":
            vias.append((record[1], record[2], record[3]) + rect(record[4:]))
    if die is None or die[:2] != (0.0, 0.0):
        fail(f"database die {die} does not start at the origin, which the abstract assumes")
        return
    agree("size", lef["size"] == die[2:], f"LEF {lef['size']}, database die {die[2:]}")

    # signal pins
    counts = {}
    matched = 0
    for name, entry in sorted(pins.items()):
        if entry["signal"] in ("POWER", "GROUND"):
            continue
        view = lef["pins"].get(name)
        if view is None:
            fail(f"pin {name} is missing from the LEF")
            continue
        if view["rects"] != entry["rects"] or view["direction"] != entry["direction"]:
            fail(f"pin {name}: LEF {view['direction']} {sorted(view['rects'])}, "
                 f"database {entry['direction']} {sorted(entry['rects'])}")
            continue
        matched += 1
        for layer, x0, y0, x1, y1 in entry["rects"]:
            edge = ("west" if x0 == die[0] else "east" if x1 == die[2] else
                    "south" if y0 == die[1] else "north" if y1 == die[3] else None)
            if edge is None:
                fail(f"pin {name} on {layer} at {x0} {y0} does not touch an edge")
            counts[(edge, layer)] = counts.get((edge, layer), 0) + 1
    signal_names = [name for name, entry in pins.items() if entry["signal"] not in ("POWER", "GROUND")]
    extra = set(lef["pins"]) - set(pins)
    if extra:
        fail(f"LEF pins that the database lacks: {sorted(extra)}")
    detail = ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items()))
    agree("signal pins", matched == len(signal_names) and not extra,
          f"{matched} of {len(signal_names)} in the database with the same direction, layer and rectangle "
          f"in the LEF ({detail})")

    # supply pins and the layers that only they occupy
    supply_layers = set()
    for net in ("VDD", "VSS"):
        entry = pins.get(net)
        view = lef["pins"].get(net)
        if entry is None or view is None:
            fail(f"supply pin {net} missing (database {entry is not None}, LEF {view is not None})")
            continue
        layers = {shape[0] for shape in entry["rects"]}
        supply_layers |= layers
        agree(f"supply pin {net}", view["rects"] == entry["rects"] and layers == {"M9"},
              f"{len(entry['rects'])} straps on {sorted(layers)} in the database, {len(view['rects'])} in the LEF")
    pin_shapes = {shape for entry in pins.values() for shape in entry["rects"]}
    def inside(box, net, layer):
        return any(shape[0] == layer and shape[1] <= box[0] and shape[2] <= box[1] and shape[3] >= box[2]
                   and shape[4] >= box[3] for shape in pins[net]["rects"]) if net in pins else False

    for layer in sorted(supply_layers):
        stray = [shape for shape in special if shape[1] == layer and (shape[1],) + shape[2:] not in pin_shapes]
        landed = [via for via in vias if layer in via[1:3]]
        loose = [via for via in landed if not inside(via[3:], via[0], layer)]
        agree(f"{layer} shapes", not stray and not loose and layer not in used,
              f"{len(stray)} grid shapes besides the pins, {len(loose)} of {len(landed)} vias outside their strap, "
              f"{'some' if layer in used else 'no'} routed wires or cell shapes")

    # obstructions
    full = die
    via_layers = {layer for via in vias for layer in via[1:3]} - supply_layers
    for layer in sorted(used | via_layers | {shape[1] for shape in special}):
        obstructions = lef["obs"].get(layer, set())
        if layer in supply_layers:
            covered = [shape for shape in pin_shapes if shape[0] == layer
                       and any(overlaps(box, shape[1:]) for box in obstructions)]
            agree(f"obstruction on {layer}", not covered,
                  f"{len(obstructions)} rectangles, {len(covered)} of them over a supply pin")
        else:
            whole = any(box[0] <= full[0] and box[1] <= full[1] and box[2] >= full[2] and box[3] >= full[3]
                        for box in obstructions)
            agree(f"obstruction on {layer}", whole, "covers the die" if whole else f"{sorted(obstructions)[:4]}")


# constraints and models

def read_signoff(mode, corner):
    path = SIGNOFF_REPORTS / "timing" / mode / CORNERS[corner] / "sta.tsv"
    if not need(path):
        return None
    figures = {"worst": {}, "nearest": {}, "start": {}, "end": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            figures["worst"][fields[1]] = float(fields[2]) * 1000
        elif fields[0] == "nearest" and len(fields) == 2:
            clock, pin = fields[1].split(",", 1)
            figures["nearest"][clock] = pin
        elif fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}:{number}: unread slack line")
                continue
            side, role, is_port, value, end, start = fields[1:]
            slack = float(value) * 1000
            key = "end" if is_port == "1" else "start"
            port = end if is_port == "1" else start
            figures[key].setdefault((port, side), []).append((slack, end))
    for part in ("worst", "nearest"):
        if not figures[part]:
            fail(f"{path}: no {part} lines")
            return None
    return figures


def read_sdc_text(path):
    """The clock arrivals that the header names; fails on any line that is not plain SDC."""
    references = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.match(r"#\s+(\S+)\s+(\S+)\s+late\s+(\S+)\s+early\s+(\S+)$", line)
        if match:
            references[match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
            continue
        if not line.strip() or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS or re.search(r"reference_pin|source|/opt/|arrival", line):
            fail(f"{path}:{number}: not plain SDC: {line[:120]}")
    return references


def slack_table(records):
    """{(port, side, edge): ps}, None where the port has no path."""
    table = {}
    for record in records:
        if record[0] == "port":
            value = record[4]
            number = re.fullmatch(r"-?[\d.]+(e[-+]?\d+)?", value) and abs(float(value)) < 1e20
            table[(record[1], record[2], record[3])] = float(value) if number else None
    return table


def port_worst(table, port, side):
    values = [table.get((port, side, edge)) for edge in ("rise", "fall")]
    values = [value for value in values if value is not None]
    return min(values) if values else None


def check_constraints(mode, corner, signoff):
    sdc = HANDOFF_DIR / f"bac_{mode}_{corner}.sdc"
    if not all(need(path) for path in (sdc, HANDOFF_DIR / "bac.v", HANDOFF_DIR / f"bac_{corner}.spef")):
        return None
    references = read_sdc_text(sdc)
    for clock in ("clk", "hclk"):
        pin = references.get(clock, ("none",))[0]
        agree(f"{mode} {corner} reference of {clock}", pin == signoff["nearest"].get(clock),
              f"SDC {pin} at {references.get(clock, ('', 0, 0))[1:]} ps, sign-off {signoff['nearest'].get(clock)}")
    records = session(STA, "flat", CORNER=corner, MODE=mode)
    if records is None:
        return None
    said = [record[1] for record in records if record[0] == "sdc_said"]
    errors = [record[1] for record in records if record[0] == "sdc_error"]
    agree(f"{mode} {corner} SDC in a bare sta", not said and not errors and ["sdc_read", str(sdc)] in records,
          f"{sdc.name} read with {len(said)} messages and {len(errors)} errors {said[:3]}{errors[:3]}")
    worst = {record[1]: float(record[2]) for record in records if record[0] == "worst"}
    for side in ("max", "min"):
        ours = worst.get(side)
        theirs = signoff["worst"].get(side)
        agree(f"{mode} {corner} worst {'setup' if side == 'max' else 'hold'}",
              ours is not None and theirs is not None and abs(ours - theirs) <= FLAT_TOLERANCE_PS,
              f"view netlist, SPEF and SDC {ours:+.2f} ps, sign-off {theirs:+.2f} ps")
    return records


def write_wrapper(directory):
    header = []
    for line in (HANDOFF_DIR / "bac.v").read_text().splitlines():
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);$", line)
        if match:
            header.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif header and re.match(r"\s*[A-Za-z]\w* +\S+ +\(", line):
            break
    if not header:
        fail("no port declarations in bac.v")
    path = Path(directory) / "bac_top.v"
    names = [name for _, _, name in header]
    lines = [f"module bac_top ({', '.join(names)});"]
    lines += [f"  {direction} {width} {name};".replace("  ;", ";") for direction, width, name in header]
    lines.append("  bac u_bac (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return path


def check_model(corner, flat, signoff, directory):
    libraries = [HANDOFF_DIR / f"bac_{corner}.lib", HANDOFF_DIR / f"bac_{corner}_min.lib"]
    if not all([need(library) for library in libraries]) or flat is None:
        return
    records = session(STA, "model", CORNER=corner, MODE="func", WRAPPER=str(write_wrapper(directory)))
    if records is None:
        return
    errors = [record[1] for record in records if record[0] in ("sdc_said", "sdc_error")]
    if errors:
        fail(f"model {corner}: the SDC gave {errors[:3]}")
    model = slack_table(records)
    netlist = slack_table(flat)
    unread = sorted(record[1] for record in flat if record[0] == "unread")
    print(f"      not compared: {len(unread)} inputs that reach no register in the netlist ({', '.join(unread)})")
    worst = {}
    for (port, side, edge), value in sorted(netlist.items()):
        ours = model.get((port, side, edge))
        check = "setup" if side == "max" else "hold"
        if value is None:
            if ours is not None:
                fail(f"model {corner} {port} {check} {edge}: {ours:+.2f} ps where the netlist has no path")
            continue
        if ours is None:
            fail(f"model {corner} {port} {check} {edge}: no figure, netlist {value:+.2f} ps")
            continue
        difference = ours - value
        if side not in worst or abs(difference) > abs(worst[side][0]):
            worst[side] = (difference, f"{port} {edge}", ours, value)
        if abs(difference) > MODEL_TOLERANCE_PS:
            fail(f"model {corner} {port} {check} {edge}: {ours:+.2f} ps, netlist {value:+.2f} ps")
    for side, (difference, port, ours, value) in sorted(worst.items()):
        agree(f"model {corner} every port and edge {'setup' if side == 'max' else 'hold'}",
              abs(difference) <= MODEL_TOLERANCE_PS,
              f"largest difference {difference:+.2f} ps at {port} (model {ours:+.2f}, netlist {value:+.2f})")

    # named paths against sign-off: its report holds the worst path of each endpoint, so a port's
    # own worst can be missing there, and then the netlist's figure stands in
    for port in NAMED_PORTS:
        for side in ("max", "min"):
            kind = "end" if port.startswith(("adm_dec", "rel_credit", "pfc", "ahb_hr", "scan_out")) else "start"
            listed = signoff[kind].get((port, side))
            ours = port_worst(model, port, side)
            value = port_worst(netlist, port, side)
            label = f"model {corner} {port} {'setup' if side == 'max' else 'hold'}"
            if ours is None or value is None:
                fail(f"{label}: no figure (model {ours}, netlist {value})")
                continue
            if not listed:
                agree(label, abs(ours - value) <= MODEL_TOLERANCE_PS,
                      f"{ours:+.2f} ps, netlist {value:+.2f} ps; sign-off lists no path of this port")
                continue
            theirs, end = min(listed)
            if abs(value - theirs) <= FLAT_TOLERANCE_PS:
                agree(label, abs(ours - theirs) <= MODEL_TOLERANCE_PS,
                      f"{ours:+.2f} ps, sign-off {theirs:+.2f} ps to {end}")
            else:
                agree(label, value < theirs and abs(ours - value) <= MODEL_TOLERANCE_PS,
                      f"{ours:+.2f} ps, netlist {value:+.2f} ps; sign-off's worst path of the port ends at "
                      f"another endpoint's worse path, its own best {theirs:+.2f} ps to {end}")


def write_port_slacks(corner, flat):
    """The view netlist's worst slack of each port, for flow/scripts/port_table.py."""
    path = HANDOFF_DIR / f"port_slack_func_{corner}.tsv"
    lines = [f"# written by tests/check_views.py: func at {corner} on the view netlist, SPEF and plain SDC, ps"]
    lines += ["\t".join(record) for record in flat if record[0] in ("port", "unread")]
    path.write_text("\n".join(lines) + "\n")


def main():
    print(f"views {HANDOFF_DIR}, database {PNR_DIR / '6_final.odb'}, sign-off reports {SIGNOFF_REPORTS}")
    print(f"tolerances: netlist against sign-off {FLAT_TOLERANCE_PS} ps, model against netlist and sign-off "
          f"{MODEL_TOLERANCE_PS} ps")
    check_abstract()
    with tempfile.TemporaryDirectory() as directory:
        for corner in CORNERS:
            for mode in MODES:
                print(f"\n== {mode} at {corner}: plain SDC, view netlist and SPEF against sign-off")
                signoff = read_signoff(mode, corner)
                if signoff is None:
                    continue
                flat = check_constraints(mode, corner, signoff)
                if mode == "func" and flat is not None:
                    write_port_slacks(corner, flat)
                if mode == "func":
                    print(f"\n== model at {corner} against the view netlist and sign-off")
                    check_model(corner, flat, signoff, directory)
    print(f"\ncheck_views: {compared} comparisons, {len(failures)} failures")
    return 1 if failures or compared == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
