#!/usr/bin/env python3
"""ASAP7 platform copy with the qualification tightening"""

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

# Qualification limits, at the slow corner unless marked
MAX_TRANSITION_PS = 90.0
LATE_AGED = {"R": 1.09, "L": 1.10, "SL": 1.12}
LATE_UNAGED = 1.05
LATE_MACRO_AGED = 1.14
LATE_MACRO_UNAGED = 1.10
EARLY = 0.95
EARLY_MACRO = 0.90
NET_EARLY = 0.95
NET_LATE = 1.05
CLOCK_FLOOR_LAYER = "M5"
MACROS = ("fakeregfile_128x64", "fakeram7_128x64")

# Wire RC scale factors, sign-off extraction over the flow's estimate.
# Factors below 1 were measured too and are held at 1, because the copy
# never goes below the kit.
RC_SCALE = {
    ("layer", "M3"): {"capacitance": 1.13},  # sve_port run4, SS extraction against routed M3 lengths
    ("layer", "M5"): {"capacitance": 1.10},  # sve_port run4, SS extraction against routed M5 lengths
    ("layer", "M6"): {"capacitance": 1.16, "resistance": 1.01},  # sve_port run4, SS extraction against routed M6 lengths
    ("wire", "-signal"): {"capacitance": 1.11},  # sve_port run4, SS extraction against the placement estimate
}

TRANSITION = re.compile(r"\b((?:default_)?max_transition\s*:\s*)([0-9.eE+-]+)(\s*;)")
TIME_UNIT = re.compile(r'time_unit\s*:\s*"1(ps|ns)"')


def say(text):
    print(f"make_platform: {text}", flush=True)


def fail(text):
    print(f"make_platform: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def write_text(path, text):
    if path.suffix == ".gz":
        with gzip.open(path, "wt", compresslevel=1) as stream:
            stream.write(text)
    else:
        path.write_text(text)


def clamp_transitions(path):
    text = read_text(path)
    unit = TIME_UNIT.search(text)
    if not unit:
        fail(f"{path.name}: no time_unit of 1ps or 1ns")
    limit = MAX_TRANSITION_PS if unit.group(1) == "ps" else MAX_TRANSITION_PS / 1000.0
    changed = 0

    def tighten(match):
        nonlocal changed
        value = float(match.group(2))
        if value <= limit:
            return match.group(0)
        changed += 1
        return f"{match.group(1)}{limit:g}{match.group(3)}"

    text = TRANSITION.sub(tighten, text)
    if changed:
        write_text(path, text)
    return changed


def first_resistance(rules, layer):
    match = re.search(rf"^Metal {layer} RESOVER 0\nDIST count \d+ width \S+\n\S+ \S+ \S+ (\S+)", rules, re.M)
    if not match:
        fail(f"no RESOVER table for metal {layer} in the extraction rules")
    return float(match.group(1))


def scale_rc(text):
    """Scale the kit's set_layer_rc and set_wire_rc values by RC_SCALE."""
    for (kind, name), factors in RC_SCALE.items():
        if any(factor < 1.0 for factor in factors.values()):
            fail(f"setRC.tcl: a factor of {name} lowers the kit's RC")
        command = "set_layer_rc -layer" if kind == "layer" else "set_wire_rc"
        pattern = re.compile(rf"^({re.escape(command)} {re.escape(name)}\b.*)$", re.M)
        lines = pattern.findall(text)
        if len(lines) != 1:
            fail(f"setRC.tcl: {len(lines)} lines of {command} {name}")
        line = lines[0]
        for key, factor in factors.items():
            value = re.search(rf"-{key} (\S+)", line)
            if not value:
                fail(f"setRC.tcl: no -{key} for {name}")
            line = line.replace(value.group(0), f"-{key} {float(value.group(1)) * factor:.6g}")
        text = text.replace(lines[0], line)
    return text


def derate_script():
    late_classes = "\n".join(
        f"set_timing_derate -late -cell_delay [expr {{$aged ? {LATE_AGED[vt]} : {LATE_UNAGED}}}] [get_lib_cells -quiet */*_ASAP7_75t_{vt}]"
        for vt in ("R", "L", "SL"))
    macros = " ".join(f"*/{name}" for name in MACROS)
    return f"""# Qualification derates of the kit copy

# Age cell delays when the slow corner is loaded
if {{[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""}} {{
  set aged [expr {{"WC" in $::env(CORNERS)}}]
}} else {{
  set aged [expr {{![info exists ::env(CORNER)] || $::env(CORNER) eq "WC"}}]
}}

# Derate cells by threshold voltage
set_timing_derate -early -cell_delay {EARLY}
set_timing_derate -late -cell_delay [expr {{$aged ? {LATE_AGED["R"]} : {LATE_UNAGED}}}]
{late_classes}

# Derate macros, which have a typical view only
set macros [get_lib_cells -quiet {{{macros}}}]
if {{[llength $macros]}} {{
  set_timing_derate -early -cell_delay {EARLY_MACRO} $macros
  set_timing_derate -late -cell_delay [expr {{$aged ? {LATE_MACRO_AGED} : {LATE_MACRO_UNAGED}}}] $macros
}}

# Derate nets
set_timing_derate -early -net_delay {NET_EARLY}
set_timing_derate -late -net_delay {NET_LATE}
"""


def clock_gate_access(path):
    """Move the M1 shapes of every clock gate's CLK pin to OBS, and return the macros changed"""
    text = path.read_text()
    changed = 0

    def move(match):
        nonlocal changed
        body = match.group(0)
        pin = re.search(r"^  PIN CLK\n.*?^  END CLK\n", body, re.S | re.M)
        if not pin:
            return body
        layer = re.search(r"^      LAYER M1 ;\n((?:        RECT [^\n]*\n)+)", pin.group(0), re.M)
        if not layer or "LAYER M2 ;" not in pin.group(0) or "\n  OBS\n" not in body:
            fail(f"{path.name}: {match.group(1)} has no CLK pin of M1 and M2 shapes beside an OBS")
        new_pin = pin.group(0).replace(layer.group(0), "", 1)
        body = body.replace(pin.group(0), new_pin, 1)
        body = body.replace("\n  OBS\n", "\n  OBS\n    LAYER M1 ;\n" + layer.group(1), 1)
        changed += 1
        return body

    text = re.sub(r"^MACRO (ICG\S+)\n.*?^END \1\n", move, text, flags=re.S | re.M)
    path.write_text(text)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder that receives the copy, e.g. build/flow/tech")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    kit = Path(flow_home) / "platforms" / "asap7"
    if not (kit / "config.mk").is_file():
        fail(f"no ASAP7 platform at {kit}")
    copy = Path(args.out) / "asap7"
    if copy.resolve().is_relative_to(kit.resolve()):
        fail("the copy must not lie inside the installed kit")

    # Copy the kit
    say(f"copying {kit} to {copy}")
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(kit, copy, symlinks=True)

    # Tighten the slew limits in every Liberty view
    libraries = sorted((copy / "lib" / "NLDM").glob("*.lib*"))
    if not libraries:
        fail("no Liberty files in the copy")
    total = 0
    for path in libraries:
        changed = clamp_transitions(path)
        total += changed
        say(f"{path.name}: {changed} max_transition limits set to {MAX_TRANSITION_PS:g} ps")
    if total == 0:
        fail("no max_transition limit was tightened")

    # Reach each clock gate's CLK pin on its own M2 shape. From an M1 shape
    # the router drops a V1 next to the cell's own V1 in that pin, 20.6 nm
    # corner to corner where the deck's V1.S.2 asks 23 nm, a rule that the
    # technology LEF does not carry.
    for path in sorted((copy / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
        count = clock_gate_access(path)
        if count == 0:
            fail(f"{path.name}: no clock gate found")
        say(f"{path.name}: CLK pins of {count} clock gates reached on M2 only")

    # Age and derate the cells in every ORFS stage
    (copy / "derate.tcl").write_text(derate_script())
    say("derate.tcl written")

    # Estimate clock wires on the trunk layer, and give M8 and M9 a resistance
    rules = (copy / "rcx_patterns.rules").read_text()
    upper = {layer: first_resistance(rules, layer) for layer in (8, 9)}

    # Scale the wire RC to sign-off's extraction
    setrc = copy / "setRC.tcl"
    setrc.write_text(scale_rc(setrc.read_text()))
    say("setRC.tcl: " + ", ".join(f"{name} " + " ".join(f"{key} x{factor:g}" for key, factor in factors.items())
                                  for (kind, name), factors in RC_SCALE.items()))
    with open(setrc, "a") as stream:
        stream.write("\n# Clock wires run on the trunk layers, M5 and above\n")
        stream.write(f"set_wire_rc -clock -layer {CLOCK_FLOOR_LAYER}\n")
        stream.write("\n# Give the top's supply layers the extraction rules' resistance\n")
        for layer, resistance in upper.items():
            stream.write(f"set_layer_rc -layer M{layer} -resistance {resistance:.6g}\n")
    say(f"setRC.tcl: clock wires on {CLOCK_FLOOR_LAYER}, M8 {upper[8]:.6g} and M9 {upper[9]:.6g} kohm/um")

    # Keep clock routing at the trunk layers or above
    config = (copy / "config.mk").read_text()
    config, count = re.subn(r"^(export MIN_CLK_ROUTING_LAYER\s*\?=\s*)M\d+", rf"\g<1>{CLOCK_FLOOR_LAYER}", config, flags=re.M)
    if count != 1:
        fail("config.mk: MIN_CLK_ROUTING_LAYER not found")
    (copy / "config.mk").write_text(config)
    say(f"config.mk: clock routing from {CLOCK_FLOOR_LAYER} up")

    say("done")


if __name__ == "__main__":
    main()
