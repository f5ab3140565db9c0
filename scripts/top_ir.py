#!/usr/bin/env python3
# ============================================================================
# top_ir.py
# Top's static drop with partition power spread
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ["ring_stop", "node_port"]
SEGMENT_UM = 10.8


def fail(message):
    print(f"TOP IR FAIL: {message}")
    sys.exit(1)


# Each supply rectangle of a partition's abstract becomes pieces of at most
# SEGMENT_UM. The drop analysis loads a block's whole power onto the node of
# each supply shape nearest the block's centre, so an abstract with ten long
# M6 straps takes 80 mW at ten points in one column. Split, the same power
# spreads along the straps as the partition's cells draw it.
def split_lef(source, target, dbu):
    with open(source) as lef:
        text = lef.read()
    pieces = 0

    def split_pin(match):
        nonlocal pieces
        lines = []
        for line in match.group(0).splitlines():
            rect = re.match(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
            if rect is None:
                lines.append(line)
                continue
            indent = rect.group(1)
            x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
            horizontal = (x1 - x0) >= (y1 - y0)
            length = (x1 - x0) if horizontal else (y1 - y0)
            count = max(1, int(-(-length // SEGMENT_UM)))
            for index in range(count):
                start = round((x0 if horizontal else y0) + length * index / count, 3)
                end = round((x0 if horizontal else y0) + length * (index + 1) / count, 3)
                if horizontal:
                    lines.append(f"{indent}RECT {start} {y0} {end} {y1} ;")
                else:
                    lines.append(f"{indent}RECT {x0} {start} {x1} {end} ;")
                pieces += 1
        return "\n".join(lines)

    text, count = re.subn(r"^\s*PIN (VDD|VSS)\n.*?^\s*END \1\s*$", split_pin, text, flags=re.S | re.M)
    if count != 2:
        fail(f"{source} has {count} of the supply pins VDD and VSS")
    with open(target, "w") as lef:
        lef.write(text)
    return pieces


def report_figures(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as source:
        figures = json.load(source).get("figures", {})
    values = {}
    for name in ["power_mw", "ir_drop_pct"]:
        if name not in figures:
            fail(f"{path} has no figure {name}")
        value = figures[name]
        values[name] = value["value"] if isinstance(value, dict) else value
    return values


def main():
    parser = argparse.ArgumentParser(description="Static drop of the top with each partition's power spread over its supply pins.")
    parser.add_argument("--def", dest="layout", default=os.path.join(ROOT, "build/flow_top/results/asap7/torus_interface/base/6_final.def"))
    parser.add_argument("--views", default=os.path.join(ROOT, "build/flow/results/asap7"))
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build/signoff"))
    parser.add_argument("--limit", type=float, default=2.0, help="drop limit in percent")
    parser.add_argument("--no-split", action="store_true", help="keep the abstracts' supply shapes whole")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/top_ir"))
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    if not os.path.isfile(options.layout):
        fail(f"{options.layout} is missing")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")

    lefs = []
    power = {}
    internal = {}
    for partition in PARTITIONS:
        source = os.path.join(options.views, partition, "base", f"{partition}.lef")
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        target = os.path.join(options.work, f"{partition}.lef")
        if options.no_split:
            with open(source) as lef, open(target, "w") as copy:
                copy.write(lef.read())
            pieces = 0
        else:
            pieces = split_lef(source, target, 1000)
        lefs.append(target)
        figures = report_figures(os.path.join(options.signoff, partition, "report.json"))
        power[partition] = figures["power_mw"]
        internal[partition] = figures["ir_drop_pct"]
        print(f"{partition}: {figures['power_mw']:.3f} mW, own drop {figures['ir_drop_pct']:.3f}%, "
              f"{pieces} supply pieces")

    environment = dict(os.environ,
                       TOP_IR_DEF=options.layout,
                       TOP_IR_LEFS=" ".join(lefs),
                       TOP_IR_POWER=" ".join(f"{name} {power[name] / 1000.0}" for name in PARTITIONS),
                       TOP_IR_WORK=options.work)
    log_path = os.path.join(options.work, "top_ir.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit",
                                     os.path.join(ROOT, "scripts", "top_ir.tcl")],
                                    stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad: {error}")
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0 or "TOP IR RESULT" not in text:
        fail(f"openroad exited with status {result.returncode}, see {log_path}")

    failures = 0
    for line in text.splitlines():
        match = re.match(r"^TOP IR RESULT (\S+) (\S+) drop ([\d.eE+-]+) mV of ([\d.eE+-]+) V$", line)
        if match is None:
            continue
        name, master, drop_mv, volts = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
        top_pct = 100 * drop_mv / 1000 / volts
        own_pct = internal.get(master, 0.0)
        total = top_pct + own_pct
        verdict = "PASS" if total <= options.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{name:12} {master:16} top {top_pct:6.3f}% + own {own_pct:6.3f}% = {total:6.3f}%  {verdict}")
    if "TOP IR RESULT" not in text:
        fail("no result lines")
    if failures:
        fail(f"{failures} places over {options.limit}%")
    print(f"TOP IR PASS: every place within {options.limit}%")


if __name__ == "__main__":
    main()
