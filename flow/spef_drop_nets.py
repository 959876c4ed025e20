"""Takes the listed nets out of a SPEF file, in place, so that a session that reads it over its
estimates keeps the Steiner estimate of each. The ECO's shift session moves clock pins that lie far
from their driver onto new buffers, after the routed database was extracted: the extraction of each
such driver's net still holds the wire to the pins that left it.

usage: spef_drop_nets.py SPEF NETS_FILE   (one net name a line; each must be in the SPEF)
"""
import os
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    spef_name, list_name = sys.argv[1:]
    with open(list_name) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    if not wanted:
        print(f"spef_drop_nets: no net listed in {list_name}; {spef_name} unchanged")
        return
    indices = {}
    dropped = set()
    temporary = spef_name + ".dropping"
    section = None
    skipping = False
    with open(spef_name) as source, open(temporary, "w") as target:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("*NAME_MAP"):
                section = "map"
            elif stripped.startswith("*D_NET"):
                section = "nets"
                reference = stripped.split()[1]
                name = plain(indices.get(reference, reference))
                if name in wanted:
                    skipping = True
                    dropped.add(name)
            elif section == "map" and stripped.startswith("*") and " " in stripped:
                reference, name = stripped.split(None, 1)
                if plain(name) in wanted:
                    indices[reference] = name
            elif section == "map" and stripped.startswith("*") and stripped[1:2].isalpha():
                section = None
            if not skipping:
                target.write(line)
            elif stripped == "*END":
                skipping = False
    if skipping:
        os.remove(temporary)
        sys.exit(f"spef_drop_nets: {spef_name} ends inside the net being dropped")
    missing = sorted(wanted - dropped)
    if missing:
        os.remove(temporary)
        sys.exit(f"spef_drop_nets: {len(missing)} listed nets not in {spef_name}: {' '.join(missing[:10])}")
    os.replace(temporary, spef_name)
    print(f"spef_drop_nets: {len(dropped)} nets taken out of {spef_name}")


if __name__ == "__main__":
    main()
