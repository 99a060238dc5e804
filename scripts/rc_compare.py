#!/usr/bin/env python3
"""Wire RC of the flow against extraction"""

import argparse
import heapq
import math
import random
import re
import subprocess
import sys
from pathlib import Path

import odb

USAGE = ("openroad -python -exit scripts/rc_compare.py --routed 6_final.odb --spef SS.spef "
         "--setrc setRC.tcl --liberty LIB... [--global-route 5_1_grt.odb] [--placed 3_place.odb] --out DIR")
LAYERS = ("M2", "M3", "M4", "M5", "M6")


def say(text):
    print(f"rc_compare: {text}", flush=True)


def fail(text):
    print(f"rc_compare: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_setrc(path):
    layers = {}
    wires = {}
    vias = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = {}
        for index, word in enumerate(words[1:], 1):
            if word.startswith("-"):
                following = words[index + 1] if index + 1 < len(words) else ""
                options[word] = "" if following.startswith("-") else following
        if words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_layer_rc":
            entry = layers.setdefault(options["-layer"], {})
            for key in ("resistance", "capacitance"):
                if f"-{key}" in options:
                    entry[key] = float(options[f"-{key}"])
        elif "-signal" in words and "-resistance" in options:
            wires["signal"] = (float(options["-resistance"]), float(options["-capacitance"]))
    for layer in LAYERS:
        if set(layers.get(layer, {})) != {"resistance", "capacitance"}:
            fail(f"{path}: no resistance and capacitance for {layer}")
    if "signal" not in wires:
        fail(f"{path}: no set_wire_rc -signal")
    return layers, wires, vias


def read_spef(path, keep_resistors):
    """Per net: wire capacitance (fF), total resistance (ohm), driver, sinks and resistors."""
    names = {}
    nets = {}
    scale_cap = scale_res = None
    current = None
    section = None
    with open(path) as stream:
        for line in stream:
            if not line or line[0] == "/":
                continue
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head.startswith("*"):
                if head == "*D_NET":
                    current = {"cap": 0.0, "res": 0.0, "driver": None, "sinks": [], "resistors": []}
                    nets[plain(names.get(words[1], words[1]))] = current
                    section = None
                elif head in ("*CONN", "*CAP", "*RES"):
                    section = head
                elif head == "*END":
                    current = section = None
                elif head in ("*I", "*P") and section == "*CONN":
                    node = words[1]
                    output = (head == "*I" and words[2] == "O") or (head == "*P" and words[2] == "I")
                    if output:
                        current["driver"] = node
                    else:
                        current["sinks"].append(node)
                elif head == "*C_UNIT":
                    scale_cap = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2]]
                elif head == "*R_UNIT":
                    scale_res = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2]]
                elif head == "*DESIGN_FLOW" and "PIN_CAP" in line and "NONE" not in line:
                    fail(f"{path}: net capacitance includes pin capacitance")
                elif len(words) == 2 and section is None and current is None:
                    names[head] = words[1]
                continue
            if section == "*CAP":
                current["cap"] += float(words[-1]) * scale_cap
            elif section == "*RES":
                value = float(words[3]) * scale_res
                current["res"] += value
                if keep_resistors:
                    current["resistors"].append((words[1], words[2], value))
    if scale_cap is None or scale_res is None:
        fail(f"{path}: no C_UNIT or R_UNIT")
    return nets


def farthest_resistance(net):
    """Resistance from the driver to the farthest sink, in ohm."""
    if net["driver"] is None or not net["sinks"]:
        return None
    graph = {}
    for first, second, value in net["resistors"]:
        graph.setdefault(first, []).append((second, value))
        graph.setdefault(second, []).append((first, value))
    distance = {net["driver"]: 0.0}
    queue = [(0.0, net["driver"])]
    while queue:
        reached, node = heapq.heappop(queue)
        if reached > distance[node]:
            continue
        for neighbour, value in graph.get(node, ()):
            if reached + value < distance.get(neighbour, math.inf):
                distance[neighbour] = reached + value
                heapq.heappush(queue, (reached + value, neighbour))
    if any(sink not in distance for sink in net["sinks"]):
        return None
    return max(distance[sink] for sink in net["sinks"])


def routed_lengths(block):
    """Per net: routed length per layer (um) and via count per cut layer."""
    per_micron = block.getDbUnitsPerMicron()
    routes = {}
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        lengths = {}
        cuts = {}
        layer = None
        last = None
        decoder.begin(wire)
        while True:
            step = decoder.next()
            if step == odb.dbWireDecoder.END_DECODE:
                break
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer().getName()
                last = None
            elif step in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if step == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                bottom = via.getBottomLayer().getName()
                top = via.getTopLayer().getName()
                cut = bottom.replace("M", "V") if bottom.startswith("M") else bottom
                cuts[cut] = cuts.get(cut, 0) + 1
                layer = bottom if layer == top else top
            elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if step == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if last is not None:
                    span = abs(point[0] - last[0]) + abs(point[1] - last[1])
                    lengths[layer] = lengths.get(layer, 0.0) + span / per_micron
                last = point
        routes[plain(net.getName())] = (lengths, cuts, net.getSigType() == "CLOCK")
    return routes


def estimate(database, setrc, liberty, mode, out, threads):
    """Write the flow's estimate of a stage as SPEF, with the net list of that stage."""
    stem = Path(database).stem
    sdc = Path(database).with_suffix(".sdc")
    if not sdc.is_file():
        fail(f"no constraints {sdc} next to {database}")
    spef = out / f"{stem}_{mode}.spef"
    terminals = out / f"{stem}_terminals.txt"
    script = out / f"{stem}_{mode}.tcl"
    reads = "\n".join(f"read_liberty {path}" for path in liberty)
    script.write_text(f"""{reads}
read_db {database}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
source {setrc}
estimate_parasitics -{mode} -spef_file {spef}
set stream [open {terminals} w]
foreach net [[ord::get_db_block] getNets] {{
  puts $stream "[$net getName] [llength [$net getITerms]] [llength [$net getBTerms]]"
}}
close $stream
""")
    say(f"estimating {stem} with -{mode}")
    spef.unlink(missing_ok=True)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), str(script)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (out / f"{stem}_{mode}.log").write_text(result.stdout)
    if result.returncode != 0 or not spef.is_file():
        fail(f"estimate of {stem} failed, see {out}/{stem}_{mode}.log")
    counts = {}
    for line in terminals.read_text().splitlines():
        name, iterms, bterms = line.rsplit(" ", 2)
        counts[plain(name)] = int(iterms) + int(bterms)
    return read_spef(spef, True), counts


def fit(rows, names):
    """Least squares of y on the columns named, through the origin."""
    size = len(names)
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for x, y in rows:
        for i in range(size):
            right[i] += x[names[i]] * y
            for j in range(size):
                normal[i][j] += x[names[i]] * x[names[j]]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(normal[row][column]))
        if abs(normal[pivot][column]) < 1e-30:
            fail(f"no nets to fit {names[column]}")
        normal[column], normal[pivot] = normal[pivot], normal[column]
        right[column], right[pivot] = right[pivot], right[column]
        for row in range(size):
            if row != column:
                ratio = normal[row][column] / normal[column][column]
                for j in range(size):
                    normal[row][j] -= ratio * normal[column][j]
                right[row] -= ratio * right[column]
    return {names[i]: right[i] / normal[i][i] for i in range(size)}


def median(values):
    values = sorted(values)
    return values[len(values) // 2] if values else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__, usage=USAGE)
    parser.add_argument("--routed", required=True, help="routed database (6_final.odb)")
    parser.add_argument("--spef", required=True, help="extracted parasitics of that layout")
    parser.add_argument("--setrc", required=True, help="the flow's setRC.tcl")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that the flow loads")
    parser.add_argument("--global-route", help="database after global routing, estimated with -global_routing")
    parser.add_argument("--placed", help="placed database, estimated with -placement")
    parser.add_argument("--out", required=True, help="folder for the estimates and the net table")
    parser.add_argument("--sample", type=int, default=300, help="nets per layer and clock nets")
    parser.add_argument("--dominance", type=float, default=0.8, help="share of length that makes a layer dominant")
    parser.add_argument("--min-length", type=float, default=5.0, help="shortest routed net sampled, in um")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layers, wires, vias = read_setrc(args.setrc)

    # Read the routed layout
    say(f"reading {args.routed}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, args.routed) is None or database.getChip() is None:
        fail(f"cannot read {args.routed}")
    routes = routed_lengths(database.getChip().getBlock())
    say(f"{len(routes)} routed nets")

    # Read the extraction and match every net to the layout
    say(f"reading {args.spef}")
    extracted = read_spef(args.spef, True)
    missing = [name for name in extracted if name not in routes]
    if missing:
        fail(f"{len(missing)} nets of {args.spef} are not in {args.routed}, first {missing[0]}")
    say(f"{len(extracted)} extracted nets, all in the layout")

    # Estimate the earlier stages
    stages = {}
    if args.global_route:
        stages["grt"] = estimate(args.global_route, args.setrc, args.liberty, "global_routing", out, args.threads)
    if args.placed:
        stages["place"] = estimate(args.placed, args.setrc, args.liberty, "placement", out, args.threads)

    # Sample nets by dominant layer
    final_counts = {plain(net.getName()): len(net.getITerms()) + len(net.getBTerms())
                    for net in database.getChip().getBlock().getNets()}
    groups = {}
    for name, (lengths, cuts, clock) in routes.items():
        total = sum(lengths.values())
        if total < args.min_length or (name in extracted and extracted[name]["driver"] is None):
            continue
        top = max(lengths, key=lengths.get)
        if clock:
            group = "clock"
        elif top in LAYERS and lengths[top] >= args.dominance * total:
            group = top
        else:
            group = "mixed"
        groups.setdefault(group, []).append(name)
    generator = random.Random(args.seed)
    sample = {}
    for group in (*LAYERS, "clock", "mixed"):
        names = sorted(groups.get(group, []))
        generator.shuffle(names)
        sample[group] = names[:args.sample]
        say(f"{group}: {len(groups.get(group, []))} nets, {len(sample[group])} sampled")

    # Collect the figures of every sampled net
    rows = []
    for group, names in sample.items():
        for name in names:
            lengths, cuts, clock = routes[name]
            if name not in extracted:
                fail(f"sampled net {name} is not annotated in {args.spef}")
            net = extracted[name]
            far = farthest_resistance(net)
            if far is None:
                fail(f"net {name}: a sink of the extraction is not reached from its driver")
            row = {"net": name, "group": group, "length": sum(lengths.values()), "lengths": lengths,
                   "cuts": sum(cuts.values()),
                   "c_ext": net["cap"], "r_ext": net["res"], "r_far_ext": far,
                   "c_flow": sum(length * layers.get(layer, {}).get("capacitance", 0.0) for layer, length in lengths.items()),
                   "r_flow": 1e3 * sum(length * layers.get(layer, {}).get("resistance", 0.0) for layer, length in lengths.items()),
                   "r_via": 1e3 * sum(count * vias.get(cut, 0.0) for cut, count in cuts.items())}
            for stage, (estimated, counts) in stages.items():
                if name not in counts or counts[name] != final_counts[name]:
                    continue
                if name not in estimated:
                    fail(f"net {name} is in the {stage} database but not annotated by its estimate")
                row[f"c_{stage}"] = estimated[name]["cap"]
                row[f"r_far_{stage}"] = farthest_resistance(estimated[name])
                if row[f"r_far_{stage}"] is None:
                    fail(f"net {name}: a sink of the {stage} estimate is not reached from its driver")
            rows.append(row)

    # Write the net table
    columns = ["net", "group", "length", "cuts", "c_ext", "c_flow", "c_grt", "c_place",
               "r_ext", "r_flow", "r_via", "r_far_ext", "r_far_grt", "r_far_place"]
    metals = sorted({layer for row in rows for layer in row["lengths"]})
    with open(out / "nets.tsv", "w") as stream:
        stream.write("\t".join(columns + metals) + "\n")
        for row in rows:
            stream.write("\t".join(str(row.get(column, "")) if not isinstance(row.get(column), float)
                                   else f"{row[column]:.5g}" for column in columns)
                         + "".join(f"\t{row['lengths'].get(layer, 0.0):.3f}" for layer in metals) + "\n")
    say(f"net table written to {out}/nets.tsv")

    # Print the table per layer
    print()
    print(f"{'group':6} {'nets':>5} {'um/net':>7} {'flow fF/um':>10} {'ext fF/um':>9} {'C ratio':>7} "
          f"{'flow ohm/um':>11} {'ext ohm/um':>10} {'R ratio':>7} {'grt C':>6} {'place C':>7} {'grt Rfar':>8} {'place Rfar':>10}")
    for group, names in sample.items():
        chosen = [row for row in rows if row["group"] == group]
        if not chosen:
            continue
        length = sum(row["length"] for row in chosen)
        c_flow = sum(row["c_flow"] for row in chosen)
        c_ext = sum(row["c_ext"] for row in chosen)
        r_flow = sum(row["r_flow"] + row["r_via"] for row in chosen)
        r_ext = sum(row["r_ext"] for row in chosen)

        def ratio(key, reference):
            paired = [row for row in chosen if key in row]
            if not paired:
                return "-"
            return f"{sum(row[reference] for row in paired) / sum(row[key] for row in paired):.3f}"

        print(f"{group:6} {len(chosen):5d} {length / len(chosen):7.1f} {c_flow / length:10.4f} {c_ext / length:9.4f} "
              f"{c_ext / c_flow:7.3f} {r_flow / length:11.2f} {r_ext / length:10.2f} {r_ext / r_flow:7.3f} "
              f"{ratio('c_grt', 'c_ext'):>6} {ratio('c_place', 'c_ext'):>7} "
              f"{ratio('r_far_grt', 'r_far_ext'):>8} {ratio('r_far_place', 'r_far_ext'):>10}")
    print()
    print("Ratios are extracted over estimated. R per um includes the vias, at the flow's via resistance.")

    # Fit layer factors on dominated nets
    dominated = [row for row in rows if row["group"] in LAYERS]
    capacitance = fit([({layer: row["lengths"].get(layer, 0.0) * layers[layer]["capacitance"] for layer in LAYERS},
                        row["c_ext"] - sum(length * layers.get(layer, {}).get("capacitance", 0.0)
                                           for layer, length in row["lengths"].items() if layer not in LAYERS))
                       for row in dominated], list(LAYERS))
    resistance = fit([({layer: 1e3 * row["lengths"].get(layer, 0.0) * layers[layer]["resistance"] for layer in LAYERS},
                       row["r_ext"] - row["r_via"] - 1e3 * sum(length * layers.get(layer, {}).get("resistance", 0.0)
                                                               for layer, length in row["lengths"].items() if layer not in LAYERS))
                      for row in dominated], list(LAYERS))
    print()
    print("Layer factors, least squares on dominated nets (vias at the flow's resistance):")
    for layer in LAYERS:
        print(f"  {layer}  C x{capacitance[layer]:.3f}  R x{resistance[layer]:.3f}")

    # Check the factors on mixed nets
    for group in ("mixed", "clock"):
        chosen = [row for row in rows if row["group"] == group]
        if not chosen:
            continue
        before_c = [row["c_ext"] / row["c_flow"] for row in chosen if row["c_flow"] > 0]
        after_c = [row["c_ext"] / sum(length * layers.get(layer, {}).get("capacitance", 0.0) * capacitance.get(layer, 1.0)
                                      for layer, length in row["lengths"].items()) for row in chosen if row["c_flow"] > 0]
        before_r = [row["r_ext"] / (row["r_flow"] + row["r_via"]) for row in chosen]
        after_r = [row["r_ext"] / (row["r_via"] + 1e3 * sum(length * layers.get(layer, {}).get("resistance", 0.0) * resistance.get(layer, 1.0)
                                                            for layer, length in row["lengths"].items())) for row in chosen]
        print(f"  check on {group} nets ({len(chosen)}): extracted over estimated, median C {median(before_c):.3f} -> "
              f"{median(after_c):.3f}, median R {median(before_r):.3f} -> {median(after_r):.3f}")

    # Fit the placement estimate
    placed = [row for row in rows if "c_place" in row and row["group"] != "clock"]
    if placed:
        signal_c = sum(row["c_ext"] * row["c_place"] for row in placed) / sum(row["c_place"] ** 2 for row in placed)
        signal_r = (sum(row["r_far_ext"] * row["r_far_place"] for row in placed)
                    / sum(row["r_far_place"] ** 2 for row in placed))
        detour = median([row["length"] / (row["c_place"] / wires["signal"][1]) for row in placed if row["c_place"] > 0])
        print()
        print(f"Placement estimate ({len(placed)} signal nets with the same pins): C x{signal_c:.3f}, "
              f"farthest-sink R x{signal_r:.3f}, median routed over Steiner length {detour:.3f}")


if __name__ == "__main__":
    main()
