#!/usr/bin/env python3
"""Flip-flops behind each clock gate (rim_cg) of a synthesised netlist, the ungated ones by
register, and the gates' enable activity from cg_count lines of a bench run."""
import argparse
import collections
import re
import sys

MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
STATEMENT = re.compile(r"^\s*([\\\w$.\[\]]+)\s+(\\\S+|[^\s;()]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = re.compile(r"^sg13g2_s?df")
GATE_TYPE = "rim_cg"


def net_name(text):
    return text.strip().lstrip("\\").strip()


def module_path(name):
    name = name.lstrip("\\")
    return "rim" if "$" not in name else name.split("$", 1)[1].replace("rim.", "", 1)


def read_netlist(path):
    text = open(path).read()
    modules = {}
    for m in MODULE.finditer(text):
        name = m.group(1).lstrip("\\")
        cells = []
        for s in STATEMENT.finditer(m.group(3)):
            kind, inst, pins = s.group(1), s.group(2), s.group(3)
            if kind in ("wire", "input", "output", "inout", "assign", "reg"):
                continue
            cells.append((kind.lstrip("\\"), net_name(inst), {p: net_name(n) for p, n in PIN.findall(pins)}))
        modules[name] = cells
    return modules


def clock_of_flops(modules):
    """(module path, flop name, clock) for every flip-flop; clock is a top clock port or 'gate PATH'."""
    top = "rim"
    flops = []
    todo = [(top, {"clk": "clk", "ring_clk": "ring_clk"})]
    while todo:
        name, ports = todo.pop()
        cells = modules[name]
        local = dict(ports)
        for kind, inst, pins in cells:
            if kind.startswith(GATE_TYPE + "$") and "gclk_o" in pins:
                local[pins["gclk_o"]] = "gate " + module_path(kind)
        for kind, inst, pins in cells:
            if FLOP.match(kind):
                flops.append((module_path(name), inst, local.get(pins.get("CLK", ""), "other")))
            elif kind in modules and not kind.startswith(GATE_TYPE + "$"):
                child = {p: local[n] for p, n in pins.items() if n in local}
                todo.append((kind, child))
    return flops


def register(inst):
    base = re.sub(r"\$_.*$", "", inst).strip()
    base = re.sub(r"\[\d+\]", "", base)
    return base


def read_activity(paths):
    act = {}
    for path in paths:
        for line in open(path):
            if line.startswith("CG "):
                _, where, edges, enabled = line.split()
                inst = where.split(".dut.", 1)[1].rsplit(".u_count", 1)[0]
                e, n = act.get(inst, (0, 0))
                act[inst] = (e + int(edges), n + int(enabled))
    return act


def family(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def main(argv=None):
    parser = argparse.ArgumentParser(description="clock-gated and ungated flip-flops, gate enable activity")
    parser.add_argument("--netlist", default="build/flow/results/ihp-sg13g2/rim/base/1_2_yosys.v")
    parser.add_argument("--activity", nargs="*", default=[], help="bench logs with cg_count lines")
    parser.add_argument("--groups", type=int, default=12, help="ungated registers listed")
    args = parser.parse_args(argv)

    flops = clock_of_flops(read_netlist(args.netlist))
    act = read_activity(args.activity)
    by_clock = collections.Counter(c for _, _, c in flops)
    gated = sum(n for c, n in by_clock.items() if c.startswith("gate "))
    total = len(flops)
    print("Flip-flops: %d; behind a clock gate: %d (%.1f%%); ungated: %d (clk %d, ring_clk %d, other %d)"
          % (total, gated, 100.0 * gated / total, total - gated, by_clock["clk"], by_clock["ring_clk"],
             by_clock["other"]))
    print()

    # GATES, grouped over generate loops
    fam = collections.OrderedDict()
    gates = sorted(c[5:] for c in by_clock if c.startswith("gate "))
    for gate in sorted(set(gates) | set(act)):
        f = fam.setdefault(family(gate), {"gates": 0, "flops": 0, "edges": 0, "enabled": 0, "rates": []})
        f["gates"] += 1
        f["flops"] += by_clock.get("gate " + gate, 0)
        if gate in act:
            edges, enabled = act[gate]
            f["edges"] += edges
            f["enabled"] += enabled
            if edges:
                f["rates"].append(enabled / edges)
    print("| Clock gate | Gates | Flip-flops | Enable high |")
    print("|---|---|---|---|")
    for name, f in sorted(fam.items(), key=lambda kv: -kv[1]["flops"]):
        if f["rates"]:
            lo, hi = min(f["rates"]), max(f["rates"])
            rate = "%.2f%%" % (100 * lo) if f["gates"] == 1 or abs(hi - lo) < 5e-5 else \
                "%.2f%% to %.2f%%" % (100 * lo, 100 * hi)
        else:
            rate = "not measured"
        print("| %s | %d | %d | %s |" % (name, f["gates"], f["flops"], rate))
    print()

    # UNGATED, largest registers
    regs = collections.Counter()
    for path, inst, clock in flops:
        if not clock.startswith("gate "):
            regs[(family(path), register(inst), clock)] += 1
    units = collections.Counter()
    for (path, _, _), n in regs.items():
        units[path.split(".")[0]] += n
    print("| Unit | Ungated flip-flops |")
    print("|---|---|")
    for unit, n in units.most_common():
        print("| %s | %d |" % (unit, n))
    print()
    print("| Ungated register | Clock | Flip-flops |")
    print("|---|---|---|")
    for (path, reg, clock), n in regs.most_common(args.groups):
        print("| %s.%s | %s | %d |" % (path, reg, clock, n))
    missing = [g for g in act if "gate " + g not in by_clock]
    if missing:
        print("\nnote: %d gates of the run drive no flip-flop in the netlist: %s" % (len(missing), ", ".join(missing[:4])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
