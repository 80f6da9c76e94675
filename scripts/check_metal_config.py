"""Holds the metal ECO build's sign-off configuration to the spare mapping that the build made.

The mapping (flow/metal/map_spares.tcl) picks spares by distance on the late-kit top, so their names
and the number of nets that the change touches follow that database. The configuration names them:
its nets_rerouted goal must equal the number of touched nets, and each patch flop whose output
crosses into another clock domain must be named, by the spare it was mapped onto, in a crossing
entry. A mismatch stops the build here, before the sign-off run, with what to write.
"""
import argparse
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", type=Path)
    parser.add_argument("--used", type=Path, required=True, help="spares_used.txt of the mapping")
    parser.add_argument("--touched", type=Path, required=True, help="touched_nets.txt of the mapping")
    parser.add_argument("--crossing-cells", nargs="*", default=[], help="patch cells whose outputs cross domains")
    arguments = parser.parse_args()

    failures = []
    for path in (arguments.config, arguments.used, arguments.touched):
        if not path.is_file():
            print(f"FAIL missing {path}")
            return 1
    config = tomllib.loads(arguments.config.read_text())
    touched = [line.strip() for line in arguments.touched.read_text().splitlines() if line.strip()]
    mapped = {}
    for line in arguments.used.read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) >= 2:
            mapped[words[0]] = words[1]
    if not touched:
        failures.append(f"{arguments.touched} lists no net")
    if not mapped:
        failures.append(f"{arguments.used} lists no spare")

    goals = [goal for goal in config.get("goal", []) if goal.get("figure") == "nets_rerouted"]
    if len(goals) != 1:
        failures.append(f"{arguments.config} has {len(goals)} nets_rerouted goals, expected one")
    elif goals[0].get("max") != len(touched):
        failures.append(f"{arguments.config}: the nets_rerouted goal has max = {goals[0].get('max')}, "
                        f"and the mapping touched {len(touched)} nets")

    sources = {name for entry in config.get("crossing", []) for name in entry.get("from", [])}
    for cell in arguments.crossing_cells:
        if cell not in mapped:
            failures.append(f"patch cell {cell} is not in {arguments.used}")
        elif mapped[cell] not in sources:
            failures.append(f"{arguments.config} names no crossing from {mapped[cell]}, the spare that {cell} was mapped onto")
        else:
            print(f"crossing from {mapped[cell]} ({cell}) is listed")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"check_metal_config: pass ({len(touched)} touched nets, {len(mapped)} spares used)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
