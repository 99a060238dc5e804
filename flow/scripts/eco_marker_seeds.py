"""Nets to route again after an ECO routed with the other wires held.

Reads the violations that signoff's routing check wrote for the ECO's
database (routing/violations.txt, "Rule/Layer: NET and NET at X Y um"), and
the nets that the held routing's rounds released
(reports/.../eco_held_released.txt), and writes both, one name a line in the
DEF's spelling, as the seed of the next held routing
(SVE_ECO_RELEASE_SEED of flow/scripts/eco_held_stage.tcl). The held router
checked no corner spacing against held wires: the tenth top's ECOs left 3 to
6 such markers, each between a new net and a held one, and routing both again
as free nets cleared them.

Fails on a missing file, on a line that it cannot read, and on a file with
no violation in it, since there is then nothing to route again.
"""
import re
import sys


def escape(name):
    # The DEF, and so the held routing, spells brackets with a backslash
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: eco_marker_seeds.py VIOLATIONS RELEASED SEED")
    violations, released, seed = argv[1:]
    nets = set()
    markers = 0
    with open(violations) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = re.match(r"^[^:]+: (\S+) and (\S+) at [-\d.]+ [-\d.]+ um$", line)
            if not match:
                sys.exit(f"eco_marker_seeds: FAIL {violations}:{number} is not a violation line: {line}")
            nets.update(escape(n) for n in match.groups())
            markers += 1
    if markers == 0:
        sys.exit(f"eco_marker_seeds: FAIL {violations} lists no violation")
    with open(released) as handle:
        kept = {line.strip() for line in handle if line.strip()}
    with open(seed, "w") as out:
        out.write("\n".join(sorted(nets | kept)) + "\n")
    print(f"eco_marker_seeds: {markers} markers on {len(nets)} nets, {len(kept)} nets released before, seed {seed}")


if __name__ == "__main__":
    main(sys.argv)
