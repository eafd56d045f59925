#!/usr/bin/env python3
"""Hold the top's IR source points in signoff/pxd_top.toml to the bump array.

make top-power-sources writes the points from the floorplan's M9 straps and
bump array (flow/pxd_top/power_sources.tcl). The sign-off configuration holds
a copy, which goes stale when the die or the grid changes. This script fails
when the two lists differ in any point, when a net is missing from either, or
when a file cannot be read.

usage: check_power_sources.py SIGNOFF_TOML GENERATED_TOML
"""
import sys
import tomllib


def points(data, where):
    """The source points of each net, from the [power] table or the top level."""
    table = data.get("power", data)
    sources = table.get("sources")
    if not isinstance(sources, dict) or not sources:
        raise ValueError(f"{where}: no sources table")
    result = {}
    for net, entries in sources.items():
        found = set()
        for entry in entries:
            if len(entry) != 3:
                raise ValueError(f"{where}: {net} entry {entry} is not [layer, x, y]")
            layer, x, y = entry
            found.add((layer, round(float(x), 3), round(float(y), 3)))
        if not found:
            raise ValueError(f"{where}: {net} has no points")
        result[net] = found
    return result


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    try:
        with open(sys.argv[1], "rb") as handle:
            configured = points(tomllib.load(handle), sys.argv[1])
        with open(sys.argv[2], "rb") as handle:
            generated = points(tomllib.load(handle), sys.argv[2])
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1
    failed = False
    for net in sorted(set(configured) | set(generated)):
        have = configured.get(net, set())
        want = generated.get(net, set())
        missing = sorted(want - have)
        extra = sorted(have - want)
        if missing or extra:
            failed = True
            print(f"FAIL: {net}: {len(have)} points configured, {len(want)} generated, "
                  f"{len(missing)} missing, {len(extra)} not on a bump")
            for layer, x, y in (missing[:3] + extra[:3]):
                print(f"  {'missing' if (layer, x, y) in want else 'extra'} {layer} {x:.3f} {y:.3f}")
        else:
            print(f"PASS: {net}: {len(have)} points, as generated")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
