#!/usr/bin/env python3
# Worst port-path slacks of a top sign-off run
#
# Usage: port_slack.py RUN_FOLDER
# Reads the functional mode's sta.tsv at SS and FF under RUN_FOLDER/timing/func
# and prints, for each port group, the worst setup at SS and the worst hold
# at FF with their endpoints, as rows of a reStructuredText table.

import re
import sys
from pathlib import Path

GROUPS = [
    ("target_* in", lambda start, end: re.match(r"target_(valid|last|data\[\d+\])$", start) and not is_block_pin(end)),
    ("target_ready out", lambda start, end: end == "target_ready"),
    ("phase_ready in", lambda start, end: start == "phase_ready" and not is_block_pin(end)),
    ("phase_* out", lambda start, end: re.match(r"phase_(valid|last|data\[\d+\])$", end)),
    ("s_axi_* in", lambda start, end: start.startswith("s_axi_") and not is_block_pin(end)),
    ("s_axi_* out", lambda start, end: end.startswith("s_axi_")),
    ("ports to partition pins", lambda start, end: is_port(start) and is_block_pin(end)),
]


PORTS = set()


def is_port(name):
    return name in PORTS


def is_block_pin(name):
    return re.match(r"u_part\d+/[^/]+$", name) is not None


def fail(message):
    sys.exit(f"port_slack: {message}")


def read(path):
    if not path.is_file():
        fail(f"no {path}")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) > 1:
            PORTS.add(fields[1])
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"unparsed line in {path}: {line}")
        side, kind, _, value, end, start = fields[1:]
        rows.append((side, float(value) * 1000.0, end, re.sub(r"/(QN?|Q)$", "", start)))
    if not rows or not PORTS:
        fail(f"{path} holds no slack or no port")
    return rows


def main():
    if len(sys.argv) != 2:
        fail("usage: port_slack.py RUN_FOLDER")
    folder = Path(sys.argv[1]) / "timing" / "func"
    slow = [row for row in read(folder / "SS" / "sta.tsv") if row[0] == "max"]
    fast = [row for row in read(folder / "FF" / "sta.tsv") if row[0] == "min"]
    print(f"{'group':26} {'setup SS':>9}  {'endpoint':50} {'hold FF':>8}  endpoint")
    for name, test in GROUPS:
        setup = [row for row in slow if test(row[3], row[2])]
        hold = [row for row in fast if test(row[3], row[2])]
        if not setup or not hold:
            fail(f"no path of group {name}")
        worst_setup = min(setup, key=lambda row: row[1])
        worst_hold = min(hold, key=lambda row: row[1])
        print(f"{name:26} {worst_setup[1]:9.1f}  {worst_setup[3] + ' -> ' + worst_setup[2]:50} "
              f"{worst_hold[1]:8.1f}  {worst_hold[3]} -> {worst_hold[2]}")
    worst = min(slow, key=lambda row: row[1])
    print(f"worst setup at SS: {worst[1]:.1f} ps, {worst[3]} -> {worst[2]}")


main()
