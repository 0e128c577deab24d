#!/usr/bin/env python3
"""Flip-flops behind each clock gate (rim_cg) of a synthesised netlist, the ungated ones by
group with the reason from ungated.csv, and enable activity from the cg_count lines of a
bench run, written as a reStructuredText document."""
import argparse
import collections
import csv
import re
import sys
import textwrap

MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
STATEMENT = re.compile(r"^\s*([\\\w$.\[\]]+)\s+(\\\S+|[^\s;()]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = re.compile(r"^sg13g2_s?df")
GATE_TYPE = "rim_cg"
GATE_CELL = "sg13g2_slgcp_1"
MIN_WIDTH = 32
BUSY = 50.0
BASES = ("narrow", "port", "busy", "synchroniser", "none")
WIDTH = 88


def net_name(text):
    return text.strip().lstrip("\\").strip()


def module_path(name):
    name = name.lstrip("\\")
    return "rim" if "$" not in name else name.split("$", 1)[1].replace("rim.", "", 1)


def read_netlist(path):
    text = open(path).read()
    modules = {}
    ports = {}
    for m in MODULE.finditer(text):
        name = m.group(1).lstrip("\\")
        cells = []
        for s in STATEMENT.finditer(m.group(3)):
            kind, inst, pins = s.group(1), s.group(2), s.group(3)
            if kind in ("wire", "input", "output", "inout", "assign", "reg"):
                continue
            cells.append((kind.lstrip("\\"), net_name(inst), {p: net_name(n) for p, n in PIN.findall(pins)}))
        modules[name] = cells
        ports[name] = [q.strip().lstrip("\\").strip() for q in m.group(2).split(",")]
    return modules, ports


def clock_of_flops(modules):
    """(module path, flop name, clock) for every flip-flop, with clock a top clock port or
    'gate PATH', and the top clock of every gate."""
    top = "rim"
    flops = []
    gate_clock = {}
    todo = [(top, {"clk": "clk", "ring_clk": "ring_clk"})]
    while todo:
        name, ports = todo.pop()
        cells = modules[name]
        local = dict(ports)
        for kind, inst, pins in cells:
            if kind.startswith(GATE_TYPE + "$") and "gclk_o" in pins:
                local[pins["gclk_o"]] = "gate " + module_path(kind)
                gate_clock[module_path(kind)] = local.get(pins.get("clk_i", ""), "other")
        for kind, inst, pins in cells:
            if FLOP.match(kind):
                flops.append((module_path(name), inst, local.get(pins.get("CLK", ""), "other"),
                              name, pins.get("D", ""), pins.get("Q", "")))
            elif kind in modules and not kind.startswith(GATE_TYPE + "$"):
                child = {p: local[n] for p, n in pins.items() if n in local}
                todo.append((kind, child))
    return flops, gate_clock


def top_ports(modules, ports):
    """(module, port) pairs that rim wires straight to its own pins, and rim's own pin names."""
    pins = set(ports["rim"])
    direct = set()
    for kind, inst, conn in modules["rim"]:
        if kind in modules:
            for port, text in conn.items():
                words = set(re.findall(r"[A-Za-z_]\w*", text))
                if words and words <= pins:
                    direct.add((kind, port))
    return pins, direct


def at_pin(flop, pins, direct):
    """A flip-flop whose D comes from, or whose Q drives, a pin of the block."""
    _, _, _, module, d, q = flop
    for net in (d, q):
        base = re.sub(r"\[\d+\]$", "", net)
        if (module == "rim" and base in pins) or (module, base) in direct:
            return True
    return False


def register(path, inst):
    """Hierarchical register name as in the RTL: generate indices kept, bit index dropped."""
    name = re.sub(r"\[\d+\]$", "", inst.split("$", 1)[0].strip())
    return name if path == "rim" else path + "." + name


def family(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def read_activity(paths):
    """Gate enables by gate path and ungated-register probes by name, as (edges, enabled)."""
    gates = {}
    probes = {}
    for path in paths:
        for line in open(path):
            if not line.startswith("CG "):
                continue
            _, where, edges, enabled = line.split()
            inst = where.split(".dut.", 1)[1] if ".dut." in where else where.split(".", 1)[1]
            head, _, leaf = inst.rpartition(".")
            if leaf == "u_count":
                table, key = gates, head
            elif leaf.startswith("u_en_"):
                table, key = probes, (head + "." if head else "") + leaf[len("u_en_"):]
            else:
                continue
            e, n = table.get(key, (0, 0))
            table[key] = (e + int(edges), n + int(enabled))
    return gates, probes


def glob(pattern):
    """Regular expression of a name pattern: * matches any text, {a,b} either word."""
    out = ""
    depth = 0
    for ch in pattern:
        if ch == "*":
            out += ".*"
        elif ch == "{":
            out += "(?:"
            depth += 1
        elif ch == "}" and depth:
            out += ")"
            depth -= 1
        elif ch == "," and depth:
            out += "|"
        else:
            out += re.escape(ch)
    return re.compile(out + r"\Z")


def read_groups(path):
    groups = []
    with open(path, newline="") as f:
        for row in csv.DictReader(f):
            groups.append({
                "name": row["group"].strip(),
                "match": [glob(p) for p in row["pattern"].split()],
                "enable": [glob(p) for p in row["enable"].split()],
                "enable_text": row["enable"].strip(),
                "reason": " ".join(row["reason"].split()),
                "basis": (row.get("basis") or "").strip(),
                "flops": 0,
                "widths": collections.Counter(),
                "off_pin": 0,
            })
    return groups


def percent(edges, enabled):
    return 100.0 * enabled / edges if edges else 0.0


def span(rates):
    lo, hi = min(rates), max(rates)
    return "%.2f%%" % lo if abs(hi - lo) < 5e-3 else "%.2f%% to %.2f%%" % (lo, hi)


def enable_rates(group, probes):
    return [percent(*probes[n]) for n in sorted(probes) if any(m.match(n) for m in group["enable"])]


def basis_error(g, rates):
    """Why a group's stated basis for staying ungated does not hold, or None."""
    basis = g["basis"]
    if basis not in BASES:
        return "has no basis for staying ungated (one of %s)" % ", ".join(BASES)
    if basis == "narrow":
        name, width = g["widths"].most_common(1)[0]
        return None if width < MIN_WIDTH else "is not narrow: %s has %d flops" % (name, width)
    if basis == "port":
        return None if not g["off_pin"] else "is not at the pins: %d flops neither load from nor drive a pin" % g["off_pin"]
    if basis == "synchroniser":
        odd = [r for r in g["widths"] if not r.endswith("sync_q")]
        return None if not odd else "holds registers that are no synchroniser stage: %s" % ", ".join(sorted(odd)[:3])
    if basis == "busy":
        if not rates:
            return "is called busy, but its enable was not counted"
        return None if min(rates) >= BUSY else "is called busy, but its enable is high in only %.2f%% of cycles" % min(rates)
    if g["enable"]:
        return "loads on an enable (high in %s of cycles) and is left ungated without a reason" % (
            span(rates) if rates else "an uncounted share")
    return None


def enable_text(group, probes):
    """Activity of the probes named by the group, one entry per signal (instance digits dropped)."""
    by_signal = collections.OrderedDict()
    for name in sorted(probes):
        if any(m.match(name) for m in group["enable"]):
            signal = re.sub(r"\d+$", "", name.rsplit(".", 1)[-1])
            edges, enabled = probes[name]
            by_signal.setdefault(signal, []).append(percent(edges, enabled))
    return ", ".join("``%s`` %s" % (s, span(r)) for s, r in by_signal.items())


def literal(text):
    """Mark RTL names (words with an underscore) as inline literals."""
    return re.sub(r"(?<![`\w])([A-Za-z]\w*_[\w\[\]*.]*[\w\]])(?![`\w])", r"``\1``", text)


def wrap(text, first="", rest=""):
    return textwrap.wrap(text, WIDTH, initial_indent=first, subsequent_indent=rest,
                         break_on_hyphens=False, break_long_words=False)


def list_table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [headers] + rows:
        lines += wrap(row[0], "   * - ", "     ")
        for cell in row[1:]:
            lines += wrap(cell, "     - ", "       ")
    return lines + [""]


def count(n):
    return "{:,}".format(n)


def main(argv=None):
    parser = argparse.ArgumentParser(description="clock-gated and ungated flip-flops, enable activity")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-role", required=True, help="what the netlist is, as the document names it")
    parser.add_argument("--activity", nargs="*", default=[], help="bench logs with cg_count lines")
    parser.add_argument("--test", default="workload", help="bench test of the activity logs")
    parser.add_argument("--ungated", default="tests/clockgate/ungated.csv")
    parser.add_argument("--out", default="doc/clock_gates.rst")
    args = parser.parse_args(argv)

    modules, ports = read_netlist(args.netlist)
    flops, gate_clock = clock_of_flops(modules)
    pins, direct = top_ports(modules, ports)
    gate_act, probes = read_activity(args.activity)
    groups = read_groups(args.ungated)
    by_clock = collections.Counter(f[2] for f in flops)
    gated = sum(n for c, n in by_clock.items() if c.startswith("gate "))
    total = len(flops)
    errors = []

    # GATES, grouped over generate loops
    fam = collections.OrderedDict()
    gates = sorted(c[5:] for c in by_clock if c.startswith("gate "))
    for gate in sorted(set(gates) | set(gate_act)):
        f = fam.setdefault(family(gate), {"gates": 0, "flops": 0, "rates": []})
        f["gates"] += 1
        f["flops"] += by_clock.get("gate " + gate, 0)
        if gate_act.get(gate, (0, 0))[0]:
            f["rates"].append(percent(*gate_act[gate]))
    gate_rows = []
    for name, f in sorted(fam.items(), key=lambda kv: (-kv[1]["flops"], kv[0])):
        rate = span(f["rates"]) if f["rates"] else "not measured"
        gate_rows.append(["``%s``" % name, str(f["gates"]), count(f["flops"]), rate])
    smallest = min(by_clock["gate " + g] for g in gates)

    # UNGATED, first matching group
    unmatched = collections.Counter()
    for flop in flops:
        path, inst, clock = flop[:3]
        if clock.startswith("gate "):
            continue
        name = register(path, inst)
        for g in groups:
            if any(m.match(name) for m in g["match"]):
                g["flops"] += 1
                g["widths"][name] += 1
                g["off_pin"] += 0 if at_pin(flop, pins, direct) else 1
                break
        else:
            unmatched[family(name)] += 1
    for name, n in sorted(unmatched.items()):
        errors.append("ungated register %s (%d flops) matches no group of %s" % (name, n, args.ungated))
    for g in groups:
        if not g["flops"]:
            errors.append("group '%s' of %s matches no ungated flop" % (g["name"], args.ungated))
    group_rows = []
    for g in groups:
        activity = enable_text(g, probes) if args.activity else "not measured"
        if args.activity and g["enable"] and not activity:
            errors.append("enable '%s' of group '%s' matches no counter of the bench run" % (g["enable_text"], g["name"]))
        if g["flops"] and args.activity:
            why = basis_error(g, enable_rates(g, probes))
            if why:
                errors.append("group '%s' %s" % (g["name"], why))
        group_rows.append([literal(g["name"]), count(g["flops"]), activity or "not counted", g["basis"],
                           literal(g["reason"])])
    if errors:
        for e in errors:
            print("cg_table: " + e, file=sys.stderr)
        return 1

    # DOCUMENT
    ungated = total - gated
    edges = collections.Counter()
    for gate, (e, _) in gate_act.items():
        clock = gate_clock.get(gate)
        if clock:
            edges[clock] = max(edges[clock], e)
    counted = " and ".join("%s edges of ``%s``" % (count(n), c) for c, n in sorted(edges.items()))
    title = "Clock gates"
    doc = [
        "=" * len(title), title, "=" * len(title), "",
        "This file is generated by ``make clockgate`` from %s and the bench test ``%s``. "
        "It must not be edited by hand. Change ``tests/clockgate/ungated.csv`` or the RTL "
        "and run ``make clockgate`` again." % (args.netlist_role, args.test), "",
        "The netlist holds %s flip-flops. %s of them (%.1f%%) run behind %d clock gates "
        "(``rim_cg``, cell ``%s``) and %s are clocked directly, %s by ``clk`` and %s by "
        "``ring_clk``. The smallest gate serves %d flip-flops."
        % (count(total), count(gated), 100.0 * gated / total, len(gates), GATE_CELL, count(ungated),
           count(by_clock["clk"]), count(by_clock["ring_clk"]), smallest), "",
        "Enable activity is the share of clock edges out of reset with the enable high, "
        "counted by ``tests/clockgate/cg_count.sv`` in the bench run over %s. For an ungated "
        "group it is counted on the signal named in the column, which is the group's enable or, "
        "for a group without one, the valid that goes with its data." % counted
        if counted else "No bench run was given, so no enable activity was counted.", "",
        "Gated flip-flops", "================", "",
        "Gates in a generate loop are counted together, with the range of their enable activity.", "",
    ]
    doc += list_table(["Clock gate", "Gates", "Flip-flops", "Enable high"], gate_rows, [40, 10, 15, 25])
    missing = sorted(g for g in gate_act if "gate " + g not in by_clock)
    if missing:
        doc += ["%d gates of the bench run drive no flip-flop of the netlist: %s." %
                (len(missing), ", ".join("``%s``" % g for g in missing)), ""]
    doc += [
        "Ungated flip-flops", "==================", "",
        "Registers are assigned to groups by their hierarchical names in the netlist, which "
        "keep the RTL names, in the order of ``tests/clockgate/ungated.csv``. The first group "
        "that matches takes the register, and ``make clockgate`` fails if a register matches no "
        "group or a group matches no register.", "",
        "Each group states its basis for staying ungated, and ``make clockgate`` fails where the "
        "basis does not hold in the netlist or the bench run: ``narrow``, every register under "
        "%d bits; ``port``, every flip-flop loads from or drives a pin of the block; ``busy``, "
        "the enable is high in at least %d%% of cycles; ``synchroniser``, synchroniser stages "
        "only; ``none``, the group has no enable. A group with a counted enable and any other "
        "basis fails." % (MIN_WIDTH, BUSY), "",
    ]
    doc += list_table(["Group", "Flip-flops", "Enable activity", "Basis", "Reason"], group_rows, [20, 8, 17, 9, 46])
    doc += ["Totals", "======", ""]
    doc += list_table(["Flip-flops", "Count"],
                      [["Behind a clock gate", count(gated)], ["Ungated", count(ungated)],
                       ["Total", count(total)]], [40, 20])
    lines = []
    for line in doc:
        lines += wrap(line) if len(line) > WIDTH and not line.startswith(" ") else [line]
    with open(args.out, "w") as f:
        f.write("\n".join(lines).rstrip() + "\n")

    print("flip-flops %d, gated %d (%.1f%%) behind %d gates, ungated %d in %d groups; wrote %s"
          % (total, gated, 100.0 * gated / total, len(gates), ungated, len(groups), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
