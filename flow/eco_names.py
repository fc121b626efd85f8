#!/usr/bin/env python3
"""Routed cell and pin of every output of a revision's synthesized netlist.

The next ECO's patch takes its sources from the revision before it, whose synthesized
netlist names its gates afresh. An output that the patch of that revision created or reused
is named by its own names file; any other gate output is found in the routed netlist by the
same functional signatures as flow/eco_patch.py uses (equal values on the same registers,
ports and macros), and named by the routed gate that drives it. An output without a
counterpart is left out, so that the next patch fails if it needs it.
"""

import argparse
import sys

from eco_patch import (BUFFER_FAMILIES, Netlist, PatchError, Signatures, family_of,
                       read_directions, read_name_map, supports)


def routed_names(args):
    directions = read_directions(args.liberty)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)
    names = read_name_map(args.names)

    signatures = Signatures()
    new_hash = signatures.values(new)
    routed_hash = signatures.values(routed)
    # supports are compared by the leaves' cells, since a new register's output net is named
    # after its cell in the routed netlist and after the rtl signal in the synthesized one
    def by_leaf(netlist, support):
        leaves = {}
        for net, nets in support.items():
            keys = []
            for leaf in nets:
                driver = netlist.driver.get(leaf)
                keys.append("/".join(driver) if driver and driver[0] != "port" else leaf)
            leaves[net] = frozenset(keys)
        return leaves
    new_support = by_leaf(new, supports(new, list(new_hash)))
    routed_support = by_leaf(routed, supports(routed, list(routed_hash)))
    # routed drivers by signature, gates ahead of buffers
    routed_by_hash = {}
    for net, value in sorted(routed_hash.items()):
        source = routed.driver.get(net)
        if source is None or source[0] == "port" or routed.kind(source[0]) != "gate":
            continue
        buffered = family_of(routed.cells[source[0]][0]) in BUFFER_FAMILIES
        routed_by_hash.setdefault(value, []).append((buffered, net))

    found = 0
    missing = 0
    result = {}
    for name in sorted(new.cells):
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if new.pin_direction(master, pin) != "output":
                continue
            key = f"{name}/{pin}"
            if key in names:
                result[key] = names[key]
                continue
            if new.kind(name) != "gate":
                # registers, macros and clock gates keep their names
                if name in routed.cells:
                    result[key] = key
                continue
            value = new_hash.get(net)
            if value is None or value in (0, signatures.mask):
                missing += 1
                continue
            source = None
            for _, routed_net in sorted(routed_by_hash.get(value, [])):
                if routed_support[routed_net] == new_support[net]:
                    source = "/".join(routed.driver[routed_net])
                    break
            if source is None:
                missing += 1
                continue
            result[key] = source
            found += 1
    gone = sorted(key for key, source in result.items() if source.rsplit("/", 1)[0] not in routed.cells)
    if gone:
        raise PatchError(f"{len(gone)} named cells are not in {args.routed}, first {gone[0]}")
    with open(args.out, "w") as out:
        out.write("".join(f"{key}\t{source}\n" for key, source in sorted(result.items())))
    print(f"{len(names)} outputs named by the patch, {found} more found by signature in the routed "
          f"netlist, {missing} gate outputs without a counterpart")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--routed", required=True, help="routed netlist of the revision")
    parser.add_argument("--names", required=True, help="names file of the revision's own patch")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        routed_names(args)
    except PatchError as error:
        sys.exit(f"eco_names: {error}")


if __name__ == "__main__":
    main()
