import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reports", default="build/signoff")
parser.add_argument("--partition", default="cfe_group")
parser.add_argument("--top", default="noyon_cfe")
arguments = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# worst static drop of each rail, as a share of the supply, from the check's items drop/NET
def rail_drops(level):
    path = os.path.join(arguments.reports, level, "report.json")
    if not os.path.isfile(path):
        fail(f"{level}: no signoff report at {path}; run signoff with --only ir first")
    with open(path) as handle:
        check = json.load(handle).get("checks", {}).get("ir")
    if check is None:
        fail(f"{level}: {path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if item["status"] == "error" or value is None:
            fail(f"{level}: {item['name']} has no figure: {item.get('text', '')}")
        drops[item["name"][5:]] = float(value.group(1))
    if not drops:
        text = "; ".join(item.get("text", "") for item in check.get("items", []))
        fail(f"{level}: the ir check measured no rail ({check.get('status')}: {text})")
    return drops


partition = rail_drops(arguments.partition)
top = rail_drops(arguments.top)
missed = 0
for rail in sorted(set(partition) | set(top)):
    if rail not in partition or rail not in top:
        fail(f"rail {rail} is measured at one level only")
    total = partition[rail] + top[rail]
    figures = [
        (f"{arguments.partition} {rail}", partition[rail], 2.0),
        (f"{arguments.top} {rail}", top[rail], 1.0),
        (f"sum {rail}", total, 3.0),
    ]
    for name, value, limit in figures:
        verdict = "PASS" if value <= limit else "FAIL"
        missed += verdict == "FAIL"
        print(f"{verdict} ir drop {name}: {value:.3f} % (at most {limit:.1f} %)")
print(f"ir share: {missed} over the limit")
sys.exit(1 if missed else 0)
