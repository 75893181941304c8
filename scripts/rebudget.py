#!/usr/bin/env python3
"""Port budgets of the partitions from flat timing.

usage: rebudget.py SHARES_TSV PORTS_TSV... [--before SHARES_TSV]

SHARES_TSV is the table of shares that flat timing writes in the
functional mode at the slow corner, PORTS_TSV each partition's slack by
port group alone. Each group's budget moves so that the partition keeps
half of the slack that flat timing finds at its worst placement. With
--before, the slack of each group before and after is listed as well.
"""
import fnmatch
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CYCLE = 808.0
LEVELS = {"u_slice0": "dcc_slice", "u_slice1": "dcc_slice", "u_slice2": "dcc_slice",
          "u_slice3": "dcc_slice", "u_writeback": "dcc_writeback"}
DELAY = re.compile(r"set_(input|output)_delay \{\*\}\$clock_arrival -max (\d+) \[get_ports (.*)\]$")
LINK = re.compile(r"(slice\d) (\d+) (\d+) (\d+) (\d+)$")


def budgets(level):
    rules = []
    for line in (ROOT / "constraints" / f"{level}.func.sdc").read_text().splitlines():
        found = DELAY.match(line.strip())
        if not found:
            continue
        direction, value, ports = found.groups()
        filtered = re.match(r'-filter "direction == (input|output)" (.*)', ports)
        if filtered:
            patterns = filtered.group(2).split()
        else:
            patterns = ports.strip("{}").split()
        rules.append((direction[:2] if direction == "input" else "out", int(value), patterns))
        continue
    text = (ROOT / "constraints" / f"{level}.func.sdc").read_text()
    # loops over ports with a budget each
    for pairs, body in re.findall(r"foreach \{port budget\} \{([^}]*)\} \{\n\s*set_(input|output)_delay", text):
        words = pairs.split()
        for port, value in zip(words[0::2], words[1::2]):
            rules.insert(0, ("in" if body == "input" else "out", int(value), [port]))
    for line in text.splitlines():
        # the writeback partition's table of slice links
        found = LINK.match(line.strip())
        if found:
            link, handshake_in, payload_in, handshake_out, payload_out = found.groups()
            rules.append(("in", int(handshake_in), [f"{link}_req_valid", f"{link}_rsp_ready"]))
            rules.append(("in", int(payload_in), [f"{link}_req_*"]))
            rules.append(("out", int(handshake_out), [f"{link}_req_ready", f"{link}_rsp_valid"]))
            rules.append(("out", int(payload_out), [f"{link}_rsp_*", f"{link}_fm_util*"]))
    if not rules:
        sys.exit(f"rebudget: no port budget read from constraints/{level}.func.sdc")
    return rules


def budget_of(rules, port, direction):
    for rule_direction, value, patterns in rules:
        if rule_direction == direction and any(fnmatch.fnmatchcase(port, p) for p in patterns):
            return value
    sys.exit(f"rebudget: no budget for {direction} port {port}")


def read_shares(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        for key in ("slack", "D", "W", "R", "skew"):
            row[key] = float(row[key])
        rows.append(row)
    if not rows:
        sys.exit(f"rebudget: {path} holds no group")
    return rows


def main():
    args = sys.argv[1:]
    before = None
    if "--before" in args:
        at = args.index("--before")
        before = read_shares(args[at + 1])
        del args[at:at + 2]
    if len(args) < 2:
        sys.exit(__doc__)
    shares = read_shares(args[0])
    alone = {}
    for path in args[1:]:
        for line in Path(path).read_text().splitlines()[1:]:
            level, group, port, slack = line.split("\t")
            alone[(level, group)] = float(slack)
    rules = {level: budgets(level) for level in set(LEVELS.values())}
    groups = defaultdict(list)
    for row in shares:
        groups[(LEVELS[row["instance"]], row["group"])].append(row)

    print("level\tgroup\tport\tbudget\tworst\tflat\talone\tnew")
    for (level, group), rows in sorted(groups.items()):
        direction = "out" if group.endswith(".out") else "in"
        worst = min(rows, key=lambda r: r["slack"])
        old = budget_of(rules[level], worst["port"], direction)
        if (level, group) not in alone:
            sys.exit(f"rebudget: no slack of {level} alone for {group}")
        own = alone[(level, group)]
        new = old + own - worst["slack"] / 2
        new = 5 * math.ceil(new / 5)
        print(f"{level}\t{group}\t{worst['port']}\t{old}\t{worst['instance']}\t{worst['slack']:.1f}\t"
              f"{own:.1f}\t{new}")

    if before:
        print()
        print(slack_table(before, shares))


def slack_table(before, after):
    """The worst flat slack of each port group at each placement, before
    and after, as a reStructuredText table."""
    instances = ["u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_writeback"]
    old = {(r["instance"], r["group"]): r["slack"] for r in before}
    new = {(r["instance"], r["group"]): r["slack"] for r in after}
    groups = sorted({(LEVELS[i], g) for i, g in old} | {(LEVELS[i], g) for i, g in new})
    rows = []
    for level, group in groups:
        cells = []
        for instance in instances:
            if LEVELS[instance] != level:
                cells.append("")
                continue
            a = old.get((instance, group))
            b = new.get((instance, group))
            cells.append(f"{a:.0f} / {b:.0f}" if a is not None and b is not None else
                         f"{a:.0f} / -" if a is not None else f"- / {b:.0f}" if b is not None else "")
        rows.append([level, f"``{group}``"] + cells)
    header = ["Level", "Group"] + [f"``{i}``" for i in instances]
    widths = [max(len(str(r[k])) for r in rows + [header]) for k in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    return "\n".join(lines)

if __name__ == "__main__":
    main()
