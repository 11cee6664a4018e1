# ==========================================================================
# check_pin_order.py  Pin lists against release 1.0's order along each edge
# ==========================================================================

import argparse
import sys

EDGES = ("west", "north", "east", "south")
PITCH_UM = 0.144


def read_pins(path):
    rows = []
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file if not line.startswith("#")]
    header = lines[0].split("\t")
    wanted = ["edge", "index", "port", "direction", "layer", "position_um", "width_um", "depth_um"]
    if header != wanted:
        raise ValueError(f"{path}: header is {header}, expected {wanted}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(wanted):
            raise ValueError(f"{path}: line {number} has {len(fields)} fields")
        row = dict(zip(wanted, fields))
        row["position_um"] = float(row["position_um"])
        row["width_um"] = float(row["width_um"])
        row["depth_um"] = float(row["depth_um"])
        rows.append(row)
    return rows


def compare(reference, pins, name):
    failures = []

    # Edge pins: same ports in the same order, direction, layer and shape
    for edge in EDGES:
        wanted = [row for row in reference if row["edge"] == edge]
        found = sorted((row for row in pins if row["edge"] == edge), key=lambda row: row["position_um"])
        if len(wanted) != len(found):
            failures.append(f"{edge} edge has {len(found)} pins, release 1.0 has {len(wanted)}")
        for index, (old, new) in enumerate(zip(wanted, found), start=1):
            if old["port"] != new["port"]:
                failures.append(f"{edge} edge pin {index} is {new['port']}, release 1.0 has {old['port']}")
                break
            for key in ("direction", "layer", "width_um", "depth_um"):
                if old[key] != new[key]:
                    failures.append(f"{edge} edge pin {new['port']} has {key} {new[key]}, release 1.0 has {old[key]}")
        for before, after in zip(found, found[1:]):
            step = after["position_um"] - before["position_um"]
            if step < PITCH_UM - 0.0005:
                failures.append(
                    f"{edge} edge pins {before['port']} and {after['port']} are {step:.3f} um apart, below {PITCH_UM}")

    # Supply pins: the same ports on the same layers, wherever the mesh puts them
    old_supply = {(row["port"], row["layer"]) for row in reference if row["edge"] == "area"}
    new_supply = {(row["port"], row["layer"]) for row in pins if row["edge"] == "area"}
    if old_supply != new_supply:
        failures.append(f"supply pins {sorted(new_supply)} differ from release 1.0's {sorted(old_supply)}")

    other = {row["edge"] for row in pins} - set(EDGES) - {"area"}
    if other:
        failures.append(f"unknown edges {sorted(other)}")

    for message in failures:
        print(f"pin_order_check: FAIL {name}: {message}")
    if not failures:
        counts = ", ".join(f"{sum(row['edge'] == edge for row in pins)} {edge}" for edge in EDGES)
        print(f"pin_order_check: {name}: order as release 1.0 ({counts})")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("lists", nargs="+")
    args = parser.parse_args()
    try:
        reference = read_pins(args.reference)
        passed = True
        for path in args.lists:
            passed = compare(reference, read_pins(path), path) and passed
    except (OSError, ValueError) as error:
        print(f"pin_order_check: FAIL {error}")
        passed = False
    print("pin_order_check: PASSED" if passed else "pin_order_check: FAILED")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
