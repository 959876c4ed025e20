import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist
from gate_netlist import fail

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("--netlist", action="append", help="scan netlists; default the flow's place.v of each level")
parser.add_argument("--extra", type=int, default=8, help="bits shifted beyond the longest chain")
parser.add_argument("--out", default="build/checks/scan_shift")
parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
arguments = parser.parse_args()

level = arguments.level
folder = os.path.join(arguments.out, level)
os.makedirs(folder, exist_ok=True)
levels = ["noyon_cfe", "cfe_group"] if level == "noyon_cfe" else [level]
netlists = arguments.netlist or [f"build/{name}/place.v" for name in levels]
flat = gate_netlist.flatten(netlists, level, folder)
with open(flat) as handle:
    text = handle.read()

# ports, cells and bit-level aliases of the flat netlist
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
    high = int(re.match(r"\[(\d+)", width).group(1)) if width else None
    for name in names.split(","):
        ports[name.strip()] = (direction, high)
for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
    if name not in ports:
        fail(f"the netlist has no port {name}")

alias = {}


# an escaped name keeps its characters and loses the backslash and the space that ends it
def normal(name):
    return name.strip().lstrip("\\").replace(" ", "")


def canon(net):
    while net in alias:
        net = alias[net]
    return net


# vector widths, to take whole vectors and concatenations apart bit by bit
widths = {}
for high, low, names in re.findall(r"^\s*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+([^;]+);", text, re.M):
    for name in names.split(","):
        widths[normal(name)] = (int(high), int(low))


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"cannot parse the concatenation {expression}")
        result = []
        for item in expression[1:-1].split(","):
            result += bits(item)
        return result
    constant = re.fullmatch(r"(\d+)'b([01]+)", expression)
    if constant:
        return [f"1'b{value}" for value in constant.group(2).zfill(int(constant.group(1)))]
    part = re.fullmatch(r"(.+?)\s*\[(\d+):(\d+)\]", expression)
    if part:
        name, high, low = normal(part.group(1)), int(part.group(2)), int(part.group(3))
        return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
    name = normal(expression)
    if name in widths:
        high, low = widths[name]
        return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
    if any(mark in name for mark in "{}:'"):
        fail(f"cannot parse the expression {expression}")
    return [name]


for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M | re.S):
    left_bits, right_bits = bits(left), bits(right)
    if len(left_bits) != len(right_bits):
        fail(f"cannot parse the assignment {left} = {right}: {len(left_bits)} and {len(right_bits)} bits")
    for left_bit, right_bit in zip(left_bits, right_bits):
        left_bit, right_bit = canon(left_bit), canon(right_bit)
        if left_bit != right_bit:
            alias[left_bit] = right_bit

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
cells = {}
loads = {}
for kind, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        if "{" in net or ":" in net:
            fail(f"cannot parse pin {name}/{pin} = {net}")
        pins[pin] = canon(normal(net))
        if pin not in OUTPUT_PINS:
            loads.setdefault(pins[pin], []).append((name, pin))
    cells[name] = (kind, pins)
if not cells:
    fail(f"no cells found in {flat}")

drivers = {}
for name, (kind, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers.setdefault(net, []).append(f"{name}/{pin}")
shorted = {net: names for net, names in drivers.items() if len(names) > 1}
for net, names in sorted(shorted.items())[:10]:
    aliases = " ".join(sorted(name for name in alias if canon(name) == net))
    print(f"FAIL net {net}{f' ({aliases})' if aliases else ''} has {len(names)} drivers: {' '.join(names)}")

chain_count = ports["scan_in"][1] + 1
ends = {canon(f"scan_out[{index}]"): index for index in range(chain_count)}


# the next element behind a net, through buffers and inverters: a scan flop's SCD or a scan_out port
def next_element(net):
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ends:
            found.append(("port", ends[net], inverted))
        for cell, pin in loads.get(net, []):
            kind, pins = cells[cell]
            if pin == "SCD":
                found.append(("flop", cell, inverted))
            elif re.match(r"sg13g2_(buf|dlygate)", kind) and "X" in pins:
                frontier.append((pins["X"], inverted))
            elif kind.startswith("sg13g2_inv") and "Y" in pins:
                frontier.append((pins["Y"], 1 - inverted))
    return found


# the port or cell at the root of a clock net, through buffers, inverters and clock gates
def clock_root(net):
    while net in drivers:
        driver = drivers[net][0].split("/")[0]
        kind, pins = cells[driver]
        if "CLK" in pins and "GCLK" in pins:
            net = pins["CLK"]
        elif re.match(r"sg13g2_(buf|inv|dlygate)", kind):
            net = pins["A"]
        else:
            return driver
    return net


# chains, traced from each scan_in port through SCD and Q pins to a scan_out port
chains = []
for index in range(chain_count):
    net = canon(f"scan_in[{index}]")
    flops = []
    inversion = 0
    while True:
        found = next_element(net)
        if len(found) != 1:
            fail(f"chain {index}: {len(found)} successors after {flops[-1] if flops else f'scan_in[{index}]'}: {found[:4]}")
        what, target, inverted = found[0]
        inversion ^= inverted
        if what == "port":
            if target != index:
                fail(f"chain {index} ends at scan_out[{target}]")
            break
        if target in flops or len(flops) > len(cells):
            fail(f"chain {index} loops at {target}")
        flops.append(target)
        net = cells[target][1]["Q"]
    if not flops:
        fail(f"chain {index} holds no flop")
    chains.append((flops, inversion))
    clocks = sorted({clock_root(cells[flop][1]["CLK"]) for flop in flops})
    print(f"chain {index}: {len(flops)} flops{', inverting' if inversion else ''}, clocked from {' '.join(clocks)}")

with open(os.path.join(folder, "chains.txt"), "w") as handle:
    for index, (flops, inversion) in enumerate(chains):
        handle.write(f"{index} {' '.join(flops)}\n")
scan_flops = sum(1 for kind, pins in cells.values() if "SCD" in pins)
traced = sum(len(flops) for flops, _ in chains)
print(f"{traced} flops on {chain_count} chains, of {scan_flops} scan flops in the netlist")
if traced != scan_flops:
    fail(f"{scan_flops - traced} scan flops are on no chain")

# shift one pattern per chain, all clocks together at 20 MHz, in shift mode
length = max(len(flops) for flops, _ in chains) + arguments.extra
generator = random.Random(1)
patterns = [[generator.randint(0, 1) for _ in range(length)] for _ in range(chain_count)]
with open(os.path.join(folder, "patterns.mem"), "w") as handle:
    for step in range(length):
        handle.write("".join(str(patterns[index][step]) for index in reversed(range(chain_count))) + "\n")

annotation = ""
if arguments.simulator == "icarus":
    annotation = f"    initial $sdf_annotate(\"{os.path.abspath(os.path.join(folder, level + '.sdf'))}\", dut);\n"

connections = []
for name, (direction, high) in sorted(ports.items()):
    if direction == "output":
        value = "scan_out" if name == "scan_out" else ""
    elif name == "scan_in":
        value = "scan_in"
    elif "clk" in name:
        value = f"{{{high + 1}{{clock}}}}" if high is not None else "clock"
    elif "rst_n" in name or name in ("scan_en", "test_mode"):
        value = "'1"
    else:
        value = "'0"
    connections.append(f"        .{name}({value})")
bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
    logic clock = 1'b0;
    logic [{chain_count - 1}:0] scan_in = '0;
    wire [{chain_count - 1}:0] scan_out;
    logic [{chain_count - 1}:0] patterns [{length}];
    {level} dut (
{(","+chr(10)).join(connections)}
    );
{annotation}    initial begin
        $readmemb("{os.path.abspath(os.path.join(folder, 'patterns.mem'))}", patterns);
        for (int step = 0; step < {length}; step++) begin
            scan_in = patterns[step];
            #25 clock = 1'b1;
            #25 clock = 1'b0;
            $display("shift %0d %b", step, scan_out);
        end
        $finish;
    end
endmodule
"""
with open(os.path.join(folder, "scan_shift_tb.sv"), "w") as handle:
    handle.write(bench)

if arguments.simulator == "icarus":
    gate_netlist.write_flop_delays(flat, level, os.path.join(folder, f"{level}.sdf"))
    log = gate_netlist.compile_and_run([os.path.join(folder, "scan_shift_tb.sv"), flat] + gate_netlist.CELL_MODELS
                                       + gate_netlist.SRAM_MODELS, ["scan_shift_tb"], folder, "scan_shift_tb")
    if "SDF ERROR" in log:
        fail(f"the flop delays were not annotated, see {folder}/scan_shift_tb.log")
else:
    # Verilator evaluates the buffered and gated clocks before it updates any flop, so it needs no flop delays.
    models = gate_netlist.write_cell_models(folder)
    log = gate_netlist.verilate_and_run([os.path.join(folder, "scan_shift_tb.sv"), flat, models],
                                        "scan_shift_tb", folder, "scan_shift_tb")
outputs = {int(step): bits[::-1] for step, bits in re.findall(r"^shift (\d+) ([01xz]+)$", log, re.M)}
if len(outputs) != length:
    fail(f"the simulation gave {len(outputs)} of {length} shift cycles, see {folder}/scan_shift_tb.log")

# after step s, a chain of n flops shows the bit shifted in at step s + 1 - n
missed = 0
for index, (flops, inversion) in enumerate(chains):
    errors = []
    for step in range(len(flops) - 1, length):
        expected = str(patterns[index][step + 1 - len(flops)] ^ inversion)
        if outputs[step][index] != expected:
            errors.append(step)
    verdict = "PASS" if not errors else "FAIL"
    missed += bool(errors)
    detail = f", first wrong at shift {errors[0]}" if errors else ""
    print(f"{verdict} chain {index}: {length - len(flops) + 1} bits delayed by {len(flops)}, {len(errors)} wrong{detail}")
print(f"scan shift {level}: {chain_count - missed} of {chain_count} chains deliver their pattern, {len(shorted)} nets with several drivers")
sys.exit(1 if missed or shorted else 0)
