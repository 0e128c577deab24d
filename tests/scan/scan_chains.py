#!/usr/bin/env python3
"""Scan chain report and netlist helpers for the flush bench (tests/scan/run.sh).

  plusargs REPORT              bench plusargs +len<i>= +dom<i>= from the chain report
  cells NETLIST                cell types instantiated in the netlist, one a line
  break NETLIST REPORT OUT     copy of NETLIST with one chain cut (self-test)

Chain report format (flow/scan_stitch.tcl): "chain N CLOCK COUNT", then the
chain's COUNT instance names one a line, from scan_in[N] to scan_out[N].
"""

import re
import sys

N_CHAINS = 8                          # scan_in/scan_out width (specification, Ports)
DOMAINS = {"clk": 0, "ring_clk": 1}   # bench encoding of the chain clock
SELFTEST_CHAIN = 3                    # chain cut by the self-test: a clk chain inside the core


def read_report(path):
    """Chains as {index: (clock, count, [instance names as the netlist spells them])}."""
    chains = {}
    current = None
    with open(path) as f:
        for line in f:
            head = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
            if head:
                current = int(head.group(1))
                chains[current] = (head.group(2), int(head.group(3)), [])
            elif line.strip() and current is not None:
                chains[current][2].append(line.strip())
    for index, (clock, count, members) in chains.items():
        if len(members) != count:
            sys.exit(f"report: chain {index} lists {len(members)} flops, header says {count}")
        if clock not in DOMAINS:
            sys.exit(f"report: chain {index} on unknown clock {clock}")
    if sorted(chains) != list(range(N_CHAINS)):
        sys.exit(f"report: chains {sorted(chains)}, expected 0 to {N_CHAINS - 1}")
    return chains


def verilog_name(name):
    """Report name (odb, brackets escaped) to the netlist identifier."""
    plain = name.replace("\\[", "[").replace("\\]", "]").replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def cmd_plusargs(report):
    chains = read_report(report)
    args = []
    for index in range(N_CHAINS):
        clock, count, _ = chains[index]
        args += [f"+len{index}={count}", f"+dom{index}={DOMAINS[clock]}"]
    print(" ".join(args))


def cmd_cells(netlist):
    cells = set()
    with open(netlist) as f:
        for line in f:
            m = re.match(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", line)
            if m and m.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells.add(m.group(1))
    print("\n".join(sorted(cells)))


def pin_net(lines, start, pin):
    """(line index, match) of .PIN(net) in the instance that opens at lines[start]."""
    for i in range(start, min(start + 64, len(lines))):
        m = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", lines[i])
        if m:
            return i, m
        if lines[i].rstrip().endswith(");"):
            break
    sys.exit(f"break: no .{pin}() in the instance at line {start + 1}")


def find_inst(lines, name):
    ident = verilog_name(name)
    pattern = re.compile(r"^\s*\S+\s+" + re.escape(ident.rstrip()) + r"\s+\(")
    for i, line in enumerate(lines):
        if pattern.match(line):
            return i
    sys.exit(f"break: instance {name} not in the netlist")


def cmd_break(netlist, report, out):
    """Cut chain SELFTEST_CHAIN in the middle: flop m takes the scan input of flop m-1,
    so flop m-1 drops out of the chain and the chain is one flop shorter than reported."""
    chains = read_report(report)
    _, count, members = chains[SELFTEST_CHAIN]
    m = count // 2
    with open(netlist) as f:
        lines = f.readlines()
    _, prev = pin_net(lines, find_inst(lines, members[m - 1]), "SCD")
    this_line, this = pin_net(lines, find_inst(lines, members[m]), "SCD")
    prev_net, this_net = prev.group(1), this.group(1)
    line = lines[this_line]
    lines[this_line] = line[:this.start()] + f".SCD({prev_net})" + line[this.end():]
    with open(out, "w") as f:
        f.writelines(lines)
    print(f"selftest: chain {SELFTEST_CHAIN} flop {m} {members[m]} SCD {this_net.strip()} -> "
          f"{prev_net.strip()} (scan input of flop {m - 1}); expect length {count - 1}")
    print(f"cut {SELFTEST_CHAIN} {count - 1}")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "plusargs":
        cmd_plusargs(sys.argv[2])
    elif len(sys.argv) == 3 and sys.argv[1] == "cells":
        cmd_cells(sys.argv[2])
    elif len(sys.argv) == 5 and sys.argv[1] == "break":
        cmd_break(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
