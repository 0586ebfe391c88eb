"""Rewrite the top's power sources in its sign-off configuration.

Reads the bump listing that the top's grid stage writes (one line a bump:
net, layer, x, y of the pad's centre on its M9 strap) and replaces the
sources.VDD and sources.VSS lists of signoff/sce_top.toml with three feed
points a bump: the pad's centre and 4 um either side along the strap.
The lists it writes are generated; run it again when the die changes:

    python3 flow/scripts/bump_sources.py build/sce_top/bumps.txt signoff/sce_top.toml
"""
import re
import sys


def main(listing, config):
    points = {"VDD": [], "VSS": []}
    for number, line in enumerate(open(listing), 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in points or fields[1] != "M9":
            sys.exit(f"bump_sources: {listing}:{number}: unparsed line: {line.rstrip()}")
        x, y = float(fields[2]), float(fields[3])
        points[fields[0]].append([(fields[1], x, y + dy) for dy in (-4.0, 0.0, 4.0)])
    for net in points:
        if not points[net]:
            sys.exit(f"bump_sources: {listing} lists no {net} bump")
    text = open(config).read()
    for net, bumps in points.items():
        body = "".join(
            "    " + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in bump) + ",\n"
            for bump in bumps)
        text, count = re.subn(rf"sources\.{net} = \[\n.*?\n\]", f"sources.{net} = [\n{body}]",
                              text, flags=re.S)
        if count != 1:
            sys.exit(f"bump_sources: {config} has {count} sources.{net} lists, not one")
    open(config, "w").write(text)
    print(f"bump_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS bumps written to {config}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: bump_sources.py BUMPS_TXT SIGNOFF_TOML")
    main(*sys.argv[1:])
