#!/usr/bin/env python3
"""Antenna rules on the whole GDS, with the gates and metal inside the SRAMs.

check_antennas and sign-off judge antennas on the SRAMs' abstracts, which
give each input a gate area and each output a driver. The kit's antenna deck
reads the GDS but counts a driver or diode that only a higher metal joins.
This check writes a stricter copy of the kit's deck at run time, with three
edits: each metal level's ratio is 0 on a net whose diffusion (a driver or a
diode) that level already joins, and otherwise counts in full, and the
deck's per-net diode flag is cleared, so that the limit without a diode
(Ant.b, 200) applies to every net. The deck is the kit's, read from
PDK_ROOT; nothing of it is kept here.

The check passes when the deck ran to its last rule and every marker is an
Ant.b marker whose cumulative ratio is at most --stand (220 by default:
such a marker, over the limit of 200, is listed as standing). Every gate
with a marker is printed with its worst ratio, the lowest metal level
over the limit and the centre of its gate. A missing deck, an edit that no
longer matches, a failed run, a missing report or a marker that cannot be
read fails it.

Usage: antenna_gds.py --gds GDS --top CELL --out DIR [--threads N] [--stand R]
"""
import argparse
import json
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# Each edit: the text, its replacement, and the number of deck lines that it
# must change.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]
# The cumulative ratio that each Ant.b category judges
RATIO_KEY = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
LAST_RULE = "Executing rule Ant.i"


def fail(text):
    print(f"ANTENNA GDS FAIL: {text}")
    sys.exit(1)


def strict_deck(deck_dir, out):
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck is missing ({source})")
    lines = open(source).read().split("\n")
    for old, new, expected in EDITS:
        changed = 0
        for i, line in enumerate(lines):
            if old in line:
                lines[i] = line.replace(old, new, 1)
                changed += 1
        if changed != expected:
            fail(f"the kit's deck has {changed} lines with '{old}', {expected} expected")
    changed = 0
    for i, line in enumerate(lines):
        if re.match(r"^ *script_dir = ", line):
            lines[i] = f"script_dir = '{deck_dir}'"
            changed += 1
    if changed != 1:
        fail(f"the kit's deck sets script_dir on {changed} lines, 1 expected")
    path = os.path.join(out, "antenna_strict.drc")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def limit(deck_dir):
    rules = os.path.join(deck_dir, "sg13g2_tech_default.json")
    try:
        return float(json.load(open(rules))["drc_rules"]["Ant_b"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"no Ant_b limit in {rules} ({error})")


def centre(polygon):
    points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", polygon)
    if not points:
        return None
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def markers(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"the report {report} cannot be read ({error})")
    items = root.find("items")
    if items is None:
        fail(f"the report {report} has no items section")
    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        where = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:"):
                where = centre(text)
        found.append((category, values, where))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()
    # KLayout resolves a relative report path from elsewhere
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)

    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    deck = strict_deck(deck_dir, args.out)
    ratio_limit = limit(deck_dir)
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print(" ".join(command))
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            fail(f"klayout did not start ({error})")
    if status != 0:
        fail(f"klayout ended with status {status} (see {log})")
    if LAST_RULE not in open(log).read():
        fail(f"the deck did not reach its last rule (see {log})")
    if not os.path.isfile(report):
        fail(f"no report at {report}")

    found = markers(report)
    # One line a gate: its worst ratio and the lowest metal level over the limit
    layers = list(RATIO_KEY)
    gates = {}
    unread = []
    for category, values, where in found:
        match = re.match(r"Ant\.b_(\w+)$", category)
        key = RATIO_KEY.get(match.group(1)) if match else None
        ratio = values.get(key) if key else None
        place = f"({where[0]:.2f}, {where[1]:.2f})" if where else "(no polygon)"
        if ratio is None or where is None:
            unread.append(f"{category} at gate {place}: no ratio that this check can judge")
            continue
        level = layers.index(match.group(1))
        worst, lowest = gates.get(place, (0.0, len(layers)))
        gates[place] = (max(worst, ratio), min(lowest, level))
    over = list(unread)
    standing = []
    for place, (ratio, level) in sorted(gates.items()):
        line = f"gate {place}: ratio {ratio:.1f} against {ratio_limit:.0f}, from {layers[level]} up"
        (standing if ratio <= args.stand else over).append(line)
    for line in standing:
        print(f"stands: {line}")
    for line in over:
        print(f"over: {line}")
    summary = (f"{len(found)} markers, {len(gates) + len(unread)} gates on {args.gds}: "
               f"{len(over)} over {args.stand:.0f}, {len(standing)} between {ratio_limit:.0f} and {args.stand:.0f}")
    if over:
        fail(summary)
    print(f"ANTENNA GDS PASS: {summary}")


if __name__ == "__main__":
    main()
