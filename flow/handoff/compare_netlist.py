import sys


# Names are compared without escape characters, which a Verilog writer or reader may add or drop.
def normal(name):
    return name.replace("\\", "")


def read(path):
    instances, pins, ports = {}, {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if fields[:1] == ["instance"] and len(fields) == 3:
                instances[normal(fields[1])] = fields[2]
            elif fields[:1] == ["pin"] and len(fields) == 4:
                pins[(normal(fields[1]), fields[2])] = normal(fields[3])
            elif fields[:1] == ["port"] and len(fields) == 3:
                ports[normal(fields[1])] = normal(fields[2])
            else:
                sys.exit(f"compare_netlist.py: {path}:{number} cannot be read: {line.strip()}")
    if not instances or not ports:
        sys.exit(f"compare_netlist.py: {path} lists no instance or no port")
    return instances, pins, ports


def differences(handed, reference):
    keys = set(handed) | set(reference)
    return sorted(key for key in keys if handed.get(key) != reference.get(key))


def main():
    handed_path, reference_path, label = sys.argv[1:4]
    handed = read(handed_path)
    reference = read(reference_path)

    faults = []
    for kind, ours, theirs in zip(("instances", "pin connections", "ports"), handed, reference):
        wrong = differences(ours, theirs)
        if wrong:
            shown = ", ".join(f"{key}: {ours.get(key, 'missing')} against {theirs.get(key, 'missing')}"
                              for key in wrong[:5])
            faults.append(f"{len(wrong)} {kind} differ ({shown})")

    # Nets are compared as the groups of pins and ports they join, so that a renamed net still counts.
    def nets(pins, ports):
        groups = {}
        for (instance, pin), net in pins.items():
            groups.setdefault(net, set()).add(f"{instance}/{pin}")
        for port, net in ports.items():
            groups.setdefault(net, set()).add(port)
        return {frozenset(group) for group in groups.values()}

    handed_nets = nets(handed[1], handed[2])
    reference_nets = nets(reference[1], reference[2])
    if handed_nets != reference_nets:
        faults.append(f"{len(handed_nets ^ reference_nets)} nets join different pins")
    if faults:
        sys.exit(f"compare_netlist.py: the supply netlist differs from {label}:\n  " + "\n  ".join(faults))
    print(f"supply netlist as {label}: {len(handed[0])} instances, {len(handed_nets)} connected nets, "
          f"{len(handed[1])} pin connections, {len(handed[2])} ports")


if __name__ == "__main__":
    main()
