#!/usr/bin/env python3
"""Splice the wiring of an ECO's routed nets into the patched DEF.

Usage: eco_splice_def.py PATCHED_DEF ROUTED_DEF NETS_FILE OUT_DEF [RELEASED_FILE]

PATCHED_DEF is the design after the ECO's edits, with the wires of every
changed net taken off and every other wire in place. ROUTED_DEF is the
scratch design of eco_held_route.py, in which the held nets had become
special and the nets listed in NETS_FILE were routed. OUT_DEF is
PATCHED_DEF with each listed net's entry taken from ROUTED_DEF, and the
block's via definitions taken from ROUTED_DEF (a superset: the scratch
design read those of PATCHED_DEF, and the router adds its own). Every other
line of PATCHED_DEF is kept as it is.

The script fails when a listed net is missing from either design, has no
wiring in ROUTED_DEF, or already has wiring in PATCHED_DEF (unless it is
listed in RELEASED_FILE, the nets whose held wiring was taken off in a later
routing round), and when either file lacks its NETS or VIAS section.
"""
import sys


def sections(lines):
    """Return {name: (first, last)} line indices of the top-level sections."""
    found = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS") and len(words) >= 2:
            found.setdefault(words[0], [index, None])
        elif words[0] == "END" and len(words) == 2 and words[1] in found and found[words[1]][1] is None:
            found[words[1]][1] = index
    return {name: tuple(span) for name, span in found.items()}


def net_entries(lines, span):
    """Return {net: (first, last)} entry spans of a NETS section."""
    entries = {}
    first, last = span
    index = first + 1
    while index < last:
        line = lines[index]
        stripped = line.lstrip()
        if not stripped.startswith("- "):
            if stripped:
                raise SystemExit(f"eco_splice_def: unparsed line {index + 1} in NETS: {line.rstrip()}")
            index += 1
            continue
        name = stripped.split()[1]
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
            if end >= last:
                raise SystemExit(f"eco_splice_def: entry of {name} at line {index + 1} has no end")
        entries[name] = (index, end)
        index = end + 1
    return entries


def routed(lines, span):
    return any("+ ROUTED" in lines[i] or "+ FIXED" in lines[i] for i in range(span[0], span[1] + 1))


def main():
    if len(sys.argv) not in (5, 6):
        raise SystemExit(__doc__)
    patched_path, routed_path, nets_path, out_path = sys.argv[1:5]
    released = set()
    if len(sys.argv) == 6:
        released = {line.strip() for line in open(sys.argv[5]) if line.strip()}
    patched = open(patched_path).readlines()
    scratch = open(routed_path).readlines()
    wanted = [line.strip() for line in open(nets_path) if line.strip()]
    if not wanted:
        raise SystemExit(f"eco_splice_def: {nets_path} lists no net")

    patched_sections = sections(patched)
    scratch_sections = sections(scratch)
    for name in ("VIAS", "NETS"):
        for label, found in (("patched", patched_sections), ("routed", scratch_sections)):
            if name not in found or found[name][1] is None:
                raise SystemExit(f"eco_splice_def: the {label} DEF has no {name} section")

    patched_nets = net_entries(patched, patched_sections["NETS"])
    scratch_nets = net_entries(scratch, scratch_sections["NETS"])
    replace = {}
    for name in wanted:
        # DEF escapes some characters; the names in NETS_FILE are odb's, as
        # the DEF writer prints them
        if name not in patched_nets:
            raise SystemExit(f"eco_splice_def: {name} is not a net of the patched DEF")
        if name not in scratch_nets:
            raise SystemExit(f"eco_splice_def: {name} is not a routed net of the scratch DEF")
        if routed(patched, patched_nets[name]) and name not in released:
            raise SystemExit(f"eco_splice_def: {name} already has wiring in the patched DEF")
        if not routed(scratch, scratch_nets[name]):
            raise SystemExit(f"eco_splice_def: {name} has no wiring in the scratch DEF")
        replace[patched_nets[name][0]] = name

    out = []
    vias_first, vias_last = patched_sections["VIAS"]
    svias_first, svias_last = scratch_sections["VIAS"]
    index = 0
    while index < len(patched):
        if index == vias_first:
            out.extend(scratch[svias_first:svias_last + 1])
            index = vias_last + 1
            continue
        if index in replace:
            name = replace[index]
            first, last = scratch_nets[name]
            out.extend(scratch[first:last + 1])
            index = patched_nets[name][1] + 1
            continue
        out.append(patched[index])
        index += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"eco_splice_def: {len(replace)} nets' wiring spliced into {out_path}")


if __name__ == "__main__":
    main()
