import json
import re
import sys

# Top level around the miter: clk toggles in every step, rst_n is low in the
# first step and free afterwards. Every cut input <name>__i of both copies is
# driven by the gold register <name>, so the mutant reads the gold state and
# its own registers hold the next state it computed from it. Inputs
# <name>__shared_i (SRAM read data) are driven by gold and not compared.
design, register, out = sys.argv[1], sys.argv[2], sys.argv[3]
lemma = ""
if len(sys.argv) > 4:
    lemma = " ".join(line.strip() for line in open(sys.argv[4]) if line.strip() and not line.strip().startswith("//"))
ports = json.load(open(design))["modules"]["miter"]["ports"]

for name in ("in_clk", "in_rst_n", f"gold.{register}", f"gate.{register}"):
    if name not in ports:
        sys.exit(f"miter_top: the miter has no port {name}")

width = {name: len(port["bits"]) for name, port in ports.items()}
cut = [n[3:] for n, p in ports.items() if p["direction"] == "input" and n.startswith("in_")]
state = sorted(n[:-3] for n in cut if n.endswith("__i") and not n.endswith("__shared_i"))
shared = sorted(n[:-10] for n in cut if n.endswith("__shared_i"))
outputs = sorted(n[5:] for n, p in ports.items()
                 if p["direction"] == "output" and n.startswith("gold_") and n[5:] not in state + shared)
for name in state + shared + outputs:
    if "gold_" + name not in ports or "gate_" + name not in ports:
        sys.exit(f"miter_top: {name} is not on both copies")
if not state or not outputs:
    sys.exit("miter_top: no shared state or no outputs to compare")

lines = [
    "module top (",
    "  input logic rst_n",
    ");",
    "",
    "  reg clk;",
    "",
    "  always @($global_clock) begin",
    "    clk <= !clk;",
    "  end",
    "",
]

# WIRES
for index, name in enumerate(state):
    lines.append(f"  wire [{width['gold_' + name] - 1}:0] gold_state_{index};  // {name}")
    lines.append(f"  wire [{width['gold_' + name] - 1}:0] gate_state_{index};")
for index, name in enumerate(shared):
    lines.append(f"  wire [{width['gold_' + name] - 1}:0] shared_{index};  // {name}")
for index, name in enumerate(outputs):
    lines.append(f"  wire [{width['gold_' + name] - 1}:0] gold_out_{index};  // {name}")
    lines.append(f"  wire [{width['gold_' + name] - 1}:0] gate_out_{index};")
lines.append(f"  wire [{width['gold.' + register] - 1}:0] r_gold;  // {register}")
lines.append(f"  wire [{width['gold.' + register] - 1}:0] r_gate;")
lines += ["", "  miter u_miter (", "    .in_clk   (clk),", "    .in_rst_n (rst_n),"]
for index, name in enumerate(state):
    lines.append(f"    .\\in_{name}__i (gold_state_{index}),")
    lines.append(f"    .\\gold_{name} (gold_state_{index}),")
    lines.append(f"    .\\gate_{name} (gate_state_{index}),")
for index, name in enumerate(shared):
    lines.append(f"    .\\in_{name}__shared_i (shared_{index}),")
    lines.append(f"    .\\gold_{name} (shared_{index}),")
for index, name in enumerate(outputs):
    lines.append(f"    .\\gold_{name} (gold_out_{index}),")
    lines.append(f"    .\\gate_{name} (gate_out_{index}),")
lines.append(f"    .\\gold.{register} (r_gold),")
lines.append(f"    .\\gate.{register} (r_gate)")
lines += ["  );", ""]

# CHECKS
# The registers are compared from the second step, since both copies start
# from one power-up state that the cut only passes on from there.
lines += ["  always @* begin", "    if ($initstate) assume (!rst_n);"]
for index in range(len(outputs)):
    lines.append(f"    assert (gold_out_{index} == gate_out_{index});")
lines.append("    if (!$initstate) begin")
for index in range(len(state)):
    lines.append(f"      assert (gold_state_{index} == gate_state_{index});")
lines.append("    end")
if lemma:
    for index, name in enumerate(state):
        lemma = re.sub(rf"\bgold_{re.escape(name)}\b", f"gold_state_{index}", lemma)
    lines.append(f"    assert ({lemma});")
lines += ["  end", "", "endmodule", ""]

open(out, "w").write("\n".join(lines))
print(f"miter_top: {len(outputs)} outputs and {len(state)} registers compared, {len(shared)} signals shared, {register} kept apart"
      + (", one lemma" if lemma else ""))
