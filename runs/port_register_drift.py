"""Move of each stream port register's clock offset from one listing to another.

Usage: python3 runs/port_register_drift.py BEFORE.txt AFTER.txt

The listings come from runs/port_register_offsets.tcl, for example the clock
tree stage's estimate and the routed extraction of the same build. The script
prints the range of the move over the registers in both, by class of clock
net (copies of the late step, or the tree's own leaves and delay buffers),
the move by leaf net
of the first listing, and the latest registers of the second. It judges
nothing; it exits with an error when a listing cannot be read or the two share
no register.
"""

import sys


def load(path):
    offsets = {}
    mean = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "mean":
                mean = float(fields[1])
            elif len(fields) == 3:
                offsets[fields[0]] = (float(fields[1]), fields[2])
            else:
                sys.exit(f"{path}:{number}: cannot read {line.strip()!r}")
    if mean is None or not offsets:
        sys.exit(f"{path}: no mean or no registers")
    return mean, offsets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    mean_before, before = load(sys.argv[1])
    mean_after, after = load(sys.argv[2])
    common = sorted(set(before) & set(after))
    if not common:
        sys.exit("the listings share no register")
    moves = {name: after[name][0] - before[name][0] for name in common}
    print(f"mean {mean_before:.1f} ps -> {mean_after:.1f} ps; {len(common)} registers in both "
          f"({len(before)} and {len(after)} listed)")
    print(f"offsets before {min(v[0] for v in before.values()):+.1f} to {max(v[0] for v in before.values()):+.1f} ps, "
          f"after {min(v[0] for v in after.values()):+.1f} to {max(v[0] for v in after.values()):+.1f} ps")
    print(f"move {min(moves.values()):+.1f} to {max(moves.values()):+.1f} ps")
    # The clock tree stage names the nets of its late step's copies
    # port_clock_early_net_N; every other net is a leaf of the tree or a delay
    # buffer of its early step.
    classes = {"on copies of the late step": [], "on the tree's leaves and delay buffers": []}
    for name in common:
        on_copy = before[name][1].startswith("port_clock_early_net_")
        classes["on copies of the late step" if on_copy else "on the tree's leaves and delay buffers"].append(moves[name])
    for label, values in classes.items():
        if values:
            print(f"  {label}: {len(values)} registers, move {min(values):+.1f} to {max(values):+.1f} ps")
    nets = {}
    for name in common:
        nets.setdefault(before[name][1], []).append(name)
    print("leaf net (before): registers, offset before, move")
    for net, names in sorted(nets.items(), key=lambda item: -max(moves[n] for n in item[1])):
        print(f"  {net} {len(names)} {min(before[n][0] for n in names):+.1f}..{max(before[n][0] for n in names):+.1f} "
              f"{min(moves[n] for n in names):+.1f}..{max(moves[n] for n in names):+.1f}")
    print("latest after: offset before, after, move")
    for name in sorted(common, key=lambda n: -after[n][0])[:12]:
        print(f"  {name} {before[name][0]:+.1f} {after[name][0]:+.1f} {moves[name]:+.1f}")


if __name__ == "__main__":
    main()
