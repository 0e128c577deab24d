#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# Scalar arcs at one input and clock slew leave up to 55 ps against flat
# timing on the long ring inputs at slow (run P5). Missing derates give 200 ps.
TOLERANCE_NS = 0.060
MODE = "func"


def fail(text):
    print(f"VIEWS FAIL: {text}")
    sys.exit(1)


# PORTS OF THE NETLIST
def netlist_ports(netlist):
    text = Path(netlist).read_text()
    header = re.search(r"^module rim\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        fail(f"no module rim in {netlist}")
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", header.group(2), re.M):
        direction, high, low, name = match.groups()
        ports.append((direction, name, None if high is None else (int(high), int(low))))
    if not ports:
        fail(f"no port declarations in module rim of {netlist}")
    return ports


def bits(ports):
    for direction, name, width in ports:
        if width is None:
            yield direction, name
        else:
            high, low = width
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                yield direction, f"{name}[{index}]"


# BUDGETS
def matches(entry, port):
    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    if "modes" in entry and MODE not in entry["modes"]:
        return False
    return any(fnmatch.fnmatchcase(port, name) for name in names)


def first(entries, port, keys):
    for entry in entries:
        if matches(entry, port) and any(key in entry for key in keys):
            return entry
    return None


def port_clock(port):
    # As flow/rim.sdc: the ring ports and scan chain 7 are timed on ring_clk
    if port.startswith("ring_") or port in ("scan_in[7]", "scan_out[7]"):
        return "ring_clk"
    return "clk"


def prepare(args):
    limits = tomllib.loads(Path(args.limits).read_text())
    config = tomllib.loads(Path(args.config).read_text())
    entries = limits["timing"]["port"]
    clocks = {}
    for entry in limits["timing"]["clock"]:
        if "modes" in entry and MODE not in entry["modes"]:
            continue
        clocks.setdefault(entry["name"], entry)
    held = {}
    for entry in config.get("inserted", []):
        held.update(entry.get("hold", {}))
    asynchronous = set()
    for entry in config.get("crossing", []):
        if entry["scheme"] == "reset" and MODE in entry.get("modes", [MODE]):
            asynchronous.update(entry["from"])
    ports = netlist_ports(args.netlist)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Top: rim alone, every port passed straight through
    lines = ["module rim_top (" + ", ".join(name for _, name, _ in ports) + ");"]
    for direction, name, width in ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    lines.append("  rim u_rim (" + ", ".join(f".{name}({name})" for _, name, _ in ports) + ");")
    lines.append("endmodule")
    (out / "top.v").write_text("\n".join(lines) + "\n")

    sdc = []
    for name, entry in clocks.items():
        hold, setup = entry["uncertainty_ns"]
        sdc += [f"create_clock -name {name} -period {entry['period_ns']} [get_ports {name}]",
                f"set_clock_uncertainty -setup {setup} [get_clocks {name}]",
                f"set_clock_uncertainty -hold {hold} [get_clocks {name}]"]
    sdc.append("set_propagated_clock [all_clocks]")
    sdc += ["set_timing_derate -early 0.95", "set_timing_derate -late 1.05"]
    for port, value in sorted(held.items()):
        sdc.append(f"set_case_analysis {value} [get_ports {port}]")
    # Asynchronous inputs are bounded, as sign-off's constrained check asks
    for port in sorted(asynchronous):
        sdc += [f"set_max_delay -ignore_clock_latency {limits['timing']['max_delay_ns']} -from [get_ports {port}]",
                f"set_false_path -hold -from [get_ports {port}]"]

    delays = []
    for direction, port in bits(ports):
        quoted = "{" + port + "}"
        drive = first(entries, port, ["driver"])
        if direction == "input" and drive:
            sdc.append(f"set_driving_cell -lib_cell {drive['driver']} -pin X [get_ports {quoted}]")
        load = first(entries, port, ["load_ff"])
        if direction == "output" and load:
            sdc.append(f"set_load {load['load_ff'] / 1000.0} [get_ports {quoted}]")
        if port in clocks or port in held or port in asynchronous:
            continue
        entry = first(entries, port, [f"{direction}_ns", f"{direction}_pct"])
        if entry is None:
            fail(f"no [[timing.port]] budget for {direction} {port}")
        clock = port_clock(port)
        if f"{direction}_ns" in entry:
            low, high = entry[f"{direction}_ns"]
        else:
            period = clocks[clock]["period_ns"]
            low, high = (period * pct / 100.0 for pct in entry[f"{direction}_pct"])
        delays.append(f"{{{port}}} {direction} {clock} {low:.4f} {high:.4f}")
    (out / "base.sdc").write_text("\n".join(sdc) + "\n")
    (out / "delays.txt").write_text("\n".join(delays) + "\n")
    (out / "held.txt").write_text("".join(f"{port}\n" for port in sorted(held)))
    (out / "asynchronous.txt").write_text("".join(f"{port}\n" for port in sorted(asynchronous)))
    print(f"prepare: {len(delays)} port budgets, clocks {sorted(clocks)}, held {sorted(held)}, asynchronous {sorted(asynchronous)}")


# BAD INPUT
def scale(args):
    lines = Path(args.liberty).read_text().split("\n")
    start = next((i for i, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{'), None)
    if start is None:
        fail(f"no pin {args.pin} in {args.liberty}")
    scaled = 0
    in_delay = False
    for i in range(start + 1, len(lines)):
        line = lines[i]
        if line.strip().startswith("pin("):
            break
        if re.match(r"\s*cell_(rise|fall)\b", line):
            in_delay = True
        if in_delay and "values(" in line:
            lines[i] = re.sub(r"-?\d+\.\d+(e-?\d+)?", lambda m: f"{float(m.group(0)) * args.factor:.5f}", line)
            scaled += 1
            in_delay = False
    if not scaled:
        fail(f"no delay table under pin {args.pin}")
    Path(args.out).write_text("\n".join(lines))
    print(f"scale: {scaled} delay tables of {args.pin} times {args.factor}")


# LEF
def check_lef(lef, ports):
    text = Path(lef).read_text()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        fail(f"no SIZE in {lef}")
    width, height = float(size.group(1)), float(size.group(2))
    problems = []
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M))
    for direction, port in bits(ports):
        body = pins.get(port)
        if body is None:
            problems.append(f"{port}: no pin")
            continue
        layers = re.findall(r"LAYER (\S+) ;", body)
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;", body)]
        if not rects or any(not layer.startswith("Metal") for layer in layers):
            problems.append(f"{port}: on {layers}")
        elif not all(x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height for x0, y0, x1, y1 in rects):
            problems.append(f"{port}: not on an edge")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        body = pins.get(supply, "")
        if f"USE {use} ;" not in body or set(re.findall(r"LAYER (\S+) ;", body)) != {"TopMetal1"}:
            problems.append(f"{supply}: not a {use} pin on TopMetal1")
    obs = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
    layers = re.findall(r"LAYER (\S+) ;", obs.group(1)) if obs else []
    if layers != [f"Metal{n}" for n in range(1, 6)]:
        problems.append(f"obstructions on {layers}, not Metal1 to Metal5")
    if "TopMetal2" in text:
        problems.append("TopMetal2 is used")
    return problems


# COMPARISON
def read_slacks(path):
    slacks = {}
    if not Path(path).exists():
        fail(f"no slack report {path}")
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0].startswith("#"):
            fail(f"unparsed line in {path}: {line!r}")
        port, setup, hold = fields
        slacks[port] = tuple(None if value == "none" else float(value) for value in (setup, hold))
    if not slacks:
        fail(f"no port slacks in {path}")
    return slacks


def group(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def compare(args):
    ports = netlist_ports(args.netlist)
    held = set(Path(f"{args.dir}/held.txt").read_text().split())
    asynchronous = set(Path(f"{args.dir}/asynchronous.txt").read_text().split())
    bad = check_lef(args.lef, ports)
    for problem in bad:
        print(f"LEF: {problem}")
    failed = bool(bad)
    print(f"{'corner':6} {'ports':14} {'n':>4} {'flat setup':>10} {'model':>8} {'diff':>7} {'flat hold':>10} {'model':>8} {'diff':>7}")
    worst = {}
    for corner in args.corners.split(","):
        flat = read_slacks(f"{args.dir}/flat_{corner}.txt")
        model = read_slacks(f"{args.dir}/model_{corner}.txt")
        rows = {}
        for direction, port in bits(ports):
            if port in ("clk", "ring_clk") or port in held:
                continue
            if port not in flat or port not in model:
                print(f"{corner}: {port} missing from the {'flat' if port not in flat else 'model'} report")
                failed = True
                continue
            for check, index in (("setup", 0), ("hold", 1)):
                a, b = flat[port][index], model[port][index]
                if port in asynchronous and check == "hold":
                    continue
                if a is None or b is None:
                    print(f"{corner}: {port} {check}: flat {a}, model {b}")
                    failed = True
                    continue
                row = rows.setdefault(group(port), {"n": set(), "setup": None, "hold": None})
                row["n"].add(port)
                diff = b - a
                if row[check] is None or abs(diff) > abs(row[check][2]):
                    row[check] = (a, b, diff, port)
                if port not in asynchronous and abs(diff) > abs(worst.get(corner, (0, ""))[0]):
                    worst[corner] = (diff, f"{port} {check}")
        for name, row in sorted(rows.items()):
            cells = []
            for check in ("setup", "hold"):
                if row[check] is None:
                    cells.append(f"{'-':>10} {'-':>8} {'-':>7}")
                else:
                    a, b, diff, _ = row[check]
                    cells.append(f"{a:10.3f} {b:8.3f} {diff:+7.3f}")
                    if name not in asynchronous:
                        failed |= abs(diff) > TOLERANCE_NS
            note = "  asynchronous, not judged" if name in asynchronous else ""
            print(f"{corner:6} {name:14} {len(row['n']):4d} {cells[0]} {cells[1]}{note}")
    print(f"held by case analysis, not timed: {' '.join(sorted(held))}")
    for corner, (diff, where) in worst.items():
        print(f"{corner}: largest difference {diff:+.3f} ns ({where}), tolerance {TOLERANCE_NS} ns")
    print("VIEWS FAIL" if failed else "VIEWS PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("prepare")
    p.add_argument("--limits", required=True)
    p.add_argument("--config", required=True)
    p.add_argument("--netlist", required=True)
    p.add_argument("--out", required=True)
    p = sub.add_parser("scale")
    p.add_argument("--liberty", required=True)
    p.add_argument("--pin", required=True)
    p.add_argument("--factor", type=float, required=True)
    p.add_argument("--out", required=True)
    p = sub.add_parser("compare")
    p.add_argument("--netlist", required=True)
    p.add_argument("--lef", required=True)
    p.add_argument("--dir", required=True)
    p.add_argument("--corners", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    elif args.command == "scale":
        scale(args)
    else:
        sys.exit(compare(args))


if __name__ == "__main__":
    main()
