#!/usr/bin/env python3
import json
import re
import sys

report_path, grt_path, difference_ps, output_path = sys.argv[1:]

grt_ps = None
with open(grt_path) as grt_report:
    for line in grt_report:
        match = re.fullmatch(r"worst slack max (\S+)", line.strip())
        if match:
            grt_ps = float(match.group(1))
            break
if grt_ps is None:
    sys.exit(f"{grt_path} has no line 'worst slack max VALUE'")

with open(report_path) as report_file:
    report = json.load(report_file)
figures = report["figures"]
if "setup_slack_ns" not in figures:
    sys.exit(f"{report_path} gives no figure setup_slack_ns")

# sign-off's worst setup slack set below global route's by the given difference
moved_ns = round((grt_ps - float(difference_ps)) / 1000.0, 6)
print(f"setup_slack_ns {figures['setup_slack_ns']} -> {moved_ns}, global route {grt_ps} ps")
figures["setup_slack_ns"] = moved_ns

with open(output_path, "w") as output:
    json.dump(report, output, indent=1)
    output.write("\n")
