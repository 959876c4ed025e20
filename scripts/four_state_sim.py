import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["cfe_group", "noyon_cfe"])
parser.add_argument("--netlist", action="append", help="the level's netlists; default the flow's synth.v of each level")
parser.add_argument("--rtl", action="store_true", help="simulate the rtl instead")
parser.add_argument("--cycles", type=int, default=2000)
parser.add_argument("--out", default="build/checks/four_state")
arguments = parser.parse_args()

level = arguments.level
bench = f"four_state_{level}_tb"
folder = os.path.join(arguments.out, level + ("_rtl" if arguments.rtl else "_netlist"))
os.makedirs(folder, exist_ok=True)
sources = [os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{bench}.sv")]

if arguments.rtl:
    areas = ["common", "group"] + (["top"] if level == "noyon_cfe" else [])
    rtl = sorted(file for area in areas for file in glob.glob(f"rtl/{area}/*.sv"))
    if not rtl:
        gate_netlist.fail("no rtl found under rtl/")
    sources += rtl + gate_netlist.CELL_MODELS + gate_netlist.SRAM_MODELS
    view = "rtl"
else:
    levels = ["noyon_cfe", "cfe_group"] if level == "noyon_cfe" else ["cfe_group"]
    netlists = arguments.netlist or [f"build/{name}/synth.v" for name in levels]
    if not arguments.netlist and not all(os.path.isfile(netlist) for netlist in netlists):
        print(f"no synthesized netlist in {' '.join(netlists)}, synthesizing one in {folder}")
        netlists = [gate_netlist.synthesize(level, folder)]
    flat = gate_netlist.flatten(netlists, level, folder)
    sdf = os.path.join(folder, f"{level}.sdf")
    flops = gate_netlist.write_flop_delays(flat, level, sdf)
    with open(os.path.join(folder, "annotate.sv"), "w") as handle:
        handle.write(f'module annotate; initial $sdf_annotate("{sdf}", {bench}.dut); endmodule\n')
    sources += [flat, os.path.join(folder, "annotate.sv")] + gate_netlist.CELL_MODELS + gate_netlist.SRAM_MODELS
    view = f"netlist {' '.join(netlists)}, {flops} flops"

print(f"four-state {level} on {view}")
tops = [bench] if arguments.rtl else [bench, "annotate"]
log = gate_netlist.compile_and_run(sources, tops, folder, bench,
                                   [f"+cycles={arguments.cycles}"])
for line in log.splitlines():
    if line.startswith(("unknown", "checked", "FOUR-STATE", "SDF")):
        print(line)
if "FOUR-STATE PASS" in log and "SDF ERROR" not in log:
    sys.exit(0)
if "FOUR-STATE" not in log:
    gate_netlist.fail(f"the bench gave no verdict, see {folder}/{bench}.log")
sys.exit(1)
