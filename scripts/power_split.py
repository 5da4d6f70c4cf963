#!/usr/bin/env python3
"""Standard-cell power by group, from sign-off's own power report.

Reads the instance table that sign-off's power check writes (power/instances.tsv under the run's
report folder: instance, cell, internal, switching, leakage and total power in watts, at the
power corner on the workload) and the sign-off configuration's [power] macro_mw, and prints the
power of each group of instances:

  sram_liberty   the SRAM instances at their Liberty's own power (clock pins)
  sram_assumed   the figures that [power] macro_mw adds to each SRAM instance
  clock_branch   pixel-clock tree drivers above the taps (pix_clk_branch_*, their delay buffers)
  clock_tap      pixel-clock taps (pix_clk_tap_*)
  clock_gate     clock gates (sdlclkp), copies included
  clock_other    the rest of both trees: root, stand-ins, leaf and SRAM leaf buffers, delay
                 buffers ahead of gates and stand-ins, the fabric clock's tree
  register       flip-flops and latches
  buffer         other buffers, inverters and delay cells (data path, hold and repair)
  logic          every other cell with a function
  physical       fill, decap, tap and antenna-diode cells

The standard cells are every group but the two SRAM lines. The total of all lines must equal
sign-off's power_mw in the run's report.json within 0.01 mW, or the script fails. With --max-std
it also fails when the standard cells exceed that figure. With --json it writes the figures.

  python3 scripts/power_split.py signoff/lfm.toml build/signoff/lfm [--max-std 21.4] [--json F]
"""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ["sram_liberty", "sram_assumed", "clock_branch", "clock_tap", "clock_gate", "clock_other",
          "register", "buffer", "logic", "physical"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER = re.compile(r"__(s?e?df[a-z]*|dl[a-z]*|dfbbn|dfbbp|dfrbp|dfrtn|dfrtp|dfsbp|dfstp|dfxbp|dfxtp|"
                      r"sdf[a-z]*|sedf[a-z]*|edf[a-z]*)_\d+$")
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode|fakediode)_\d+$")
BUFFER = re.compile(r"__(buf|inv|clkbuf|clkinv|clkinvlp|bufinv|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|"
                    r"dlymetal6s\dk?s?|lpflow_[a-z]*buf[a-z]*)_\d+$")


def group_of(name, cell):
    if cell.startswith("sky130_sram_"):
        return "sram_liberty"
    if PHYSICAL.search(cell):
        return "physical"
    if re.match(r"pix_clk_branch_\d+(_delay_\d+)?$", name):
        return "clock_branch"
    if re.match(r"pix_clk_tap_\d+(_delay_\d+)?$", name):
        return "clock_tap"
    if "__sdlclkp_" in cell or "__dlclkp_" in cell:
        return "clock_gate"
    if re.match(r"(pix_clk|hclk)_(root|leaf|macro_leaf|stem|branch|tap)(_\d+)?(_delay_\d+)?$", name):
        return "clock_other"
    if re.search(r"(^|/)clkbuf_(\d+_)+(pix_clk|hclk)", name):
        return "clock_other"
    if re.search(r"_delay_\d+$", name) and re.search(r"__clk(buf|dlybuf4s\d+)_\d+$", cell):
        return "clock_other"
    if BUFFER.search(cell):
        return "buffer"
    if REGISTER.search(cell):
        return "register"
    return "logic"


def find_figure(node, key):
    if isinstance(node, dict):
        if key in node and isinstance(node[key], (int, float)):
            return float(node[key])
        for value in node.values():
            found = find_figure(value, key)
            if found is not None:
                return found
    elif isinstance(node, list):
        for value in node:
            found = find_figure(value, key)
            if found is not None:
                return found
    return None


def macro_mw(config):
    """[power] macro_mw of a configuration and the files it includes; later entries must agree."""
    figures = {}
    paths = [Path(config)]
    seen = set()
    while paths:
        path = paths.pop(0)
        if path in seen:
            continue
        seen.add(path)
        data = tomllib.loads(path.read_text())
        include = data.get("include", [])
        paths += [Path(item) for item in ([include] if isinstance(include, str) else include)]
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            if master in figures and figures[master] != value:
                sys.exit(f"power split: FAIL, {master} has two macro_mw figures")
            figures[master] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("report_dir")
    parser.add_argument("--max-std", type=float)
    parser.add_argument("--json")
    args = parser.parse_args()
    report_dir = Path(args.report_dir)
    table = report_dir / "power" / "instances.tsv"
    report = report_dir / "report.json"
    for path in (table, report):
        if not path.is_file():
            sys.exit(f"power split: FAIL, {path} does not exist")
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"power split: FAIL, {table} does not start with the header {' '.join(HEADER)}")
    watts = dict.fromkeys(GROUPS, 0.0)
    cells = dict.fromkeys(GROUPS, 0)
    srams = {}
    for number, line in enumerate(lines[1:], 2):
        row = line.split("\t")
        try:
            if len(row) != 6:
                raise ValueError
            total = float(row[5])
            parts = [float(value) for value in row[2:5]]
        except ValueError:
            sys.exit(f"power split: FAIL, {table} line {number} is not an instance row: {line!r}")
        if abs(sum(parts) - total) > 1e-9 + 1e-6 * abs(total):
            sys.exit(f"power split: FAIL, {table} line {number}: the parts do not add up to the total")
        group = group_of(row[0], row[1])
        watts[group] += total
        cells[group] += 1
        if group == "sram_liberty":
            srams[row[1]] = srams.get(row[1], 0) + 1
    assumed = macro_mw(args.config)
    if set(srams) != set(assumed):
        sys.exit(f"power split: FAIL, the SRAMs of the table ({sorted(srams)}) and of macro_mw "
                 f"({sorted(assumed)}) differ")
    watts["sram_assumed"] = sum(count * assumed[master] / 1e3 for master, count in srams.items())
    milliwatts = {group: 1e3 * value for group, value in watts.items()}
    standard = sum(value for group, value in milliwatts.items() if not group.startswith("sram"))
    total = sum(milliwatts.values())
    signed = find_figure(json.loads(report.read_text()), "power_mw")
    if signed is None:
        sys.exit(f"power split: FAIL, {report} has no power_mw figure")
    for group in GROUPS:
        count = "--" if group == "sram_assumed" else str(cells[group])
        print(f"{group:14s} {count:>7s} cells {round(milliwatts[group], 3) + 0.0:9.3f} mW")
    print(f"{'standard cells':14s} {sum(cells[g] for g in GROUPS if not g.startswith('sram')):7d} cells "
          f"{standard:9.3f} mW")
    print(f"{'total':14s} {'':13s} {total:9.3f} mW (sign-off's power_mw {signed:.3f} mW)")
    failed = False
    if abs(total - signed) > 0.01 + 5e-5 * signed:
        print(f"power split: FAIL, the groups add up to {total:.3f} mW, sign-off's power_mw is {signed:.3f} mW")
        failed = True
    if args.max_std is not None and standard > args.max_std:
        print(f"power split: FAIL, standard cells {standard:.3f} mW, above {args.max_std} mW")
        failed = True
    if args.json:
        Path(args.json).write_text(json.dumps({"groups_mw": milliwatts, "cells": cells,
                                               "standard_mw": standard, "total_mw": total,
                                               "power_mw": signed}, indent=1) + "\n")
    print("power split: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
