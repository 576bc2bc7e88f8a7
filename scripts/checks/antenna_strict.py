#!/usr/bin/env python3
"""Antenna ratios of a GDS on a stricter copy of the kit's antenna deck."""

import argparse
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's deck credits a diode to a gate from Metal1 on, even where only a
# higher metal joins the two, which passes most antennas across a partition
# edge. Each edit below must hit the kit's deck exactly once, or the derived
# deck is not the one intended and the check fails.
DECK_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR_LINE = re.compile(r"^ *script_dir = .*$", re.MULTILINE)

# Cumulative ratio that each metal and via rule compares
METAL_RATIOS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
# Metal rules whose limit is the 200 that may be exceeded up to the tolerance
TOLERATED_RULES = ("Ant.b", "Ant.e")
# Rules that a complete run reports, even without a marker
LAST_RULES = ("Ant.a", "Ant.b_TopMetal2", "Ant.d_TopVia2", "Ant.i")


class CheckError(Exception):
    pass


def derive_deck(kit_deck_dir, deck_out):
    kit_deck = kit_deck_dir / "antenna.drc"
    try:
        text = kit_deck.read_text()
    except OSError as error:
        raise CheckError(f"kit deck not read: {error}")
    for old, new in DECK_EDITS:
        count = text.count(old)
        if count != 1:
            raise CheckError(f"kit deck {kit_deck}: '{old}' found {count} times, expected once")
        text = text.replace(old, new)
    text, count = SCRIPT_DIR_LINE.subn(f"script_dir = '{kit_deck_dir}'", text)
    if count != 1:
        raise CheckError(f"kit deck {kit_deck}: script_dir set {count} times, expected once")
    deck_out.write_text(text)


def run_deck(klayout, deck, gds, top, report, log, threads):
    if not gds.is_file():
        raise CheckError(f"missing input {gds}")
    report.unlink(missing_ok=True)
    command = [klayout, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    start = time.time()
    with open(log, "w") as log_file:
        status = subprocess.call(command, stdout=log_file, stderr=subprocess.STDOUT)
    print(f"klayout ran {time.time() - start:.0f} s, exit {status}, log {log}")
    if status != 0:
        raise CheckError(f"klayout exited {status}, see {log}")

    # klayout exits 0 when it fails to write the report, so its log is read too
    errors = [line for line in log.read_text().splitlines() if line.startswith("ERROR")]
    if errors:
        raise CheckError(f"klayout: {errors[0]}")
    if not report.is_file():
        raise CheckError(f"klayout wrote no report {report}")


def polygon_box(text):
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
    xs, ys = numbers[0::2], numbers[1::2]
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def read_report(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"report not read: {error}")
    if root.tag != "report-database" or root.find("items") is None:
        raise CheckError(f"{report} is no report database")
    report_top = root.findtext("top-cell", "")
    if report_top != top:
        raise CheckError(f"report is of top cell '{report_top}', not '{top}'")
    rules = {name.text for name in root.iter("name")}
    missing = [rule for rule in LAST_RULES if rule not in rules]
    if missing:
        raise CheckError(f"report lacks the rules {', '.join(missing)}: the deck did not run to its end")

    markers = []
    for item in root.find("items").findall("item"):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        box = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif box is None and re.match(r"(polygon|box|edge-pair|path): ", text):
                box = polygon_box(text)
        markers.append((rule, cell, box, values))
    return markers


def ratio_of(rule, values):
    kind, _, layer = rule.partition("_")
    names = METAL_RATIOS if kind in ("Ant.b", "Ant.e") else VIA_RATIOS
    name = names.get(layer)
    return values.get(name) if name else None


def judge(markers, tolerance):
    failures = 0
    worst = {}
    for rule, cell, box, values in markers:
        ratio = ratio_of(rule, values)
        where = f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})" if box else "(no shape)"
        ratio_text = f"ratio {ratio:.1f}" if ratio is not None else "no ratio"
        if ratio is not None and rule.startswith(TOLERATED_RULES) and ratio <= tolerance:
            verdict = "stands"
        else:
            verdict = "FAIL"
            failures += 1
        print(f"{verdict}: {rule} {cell} {where} {ratio_text}")
        if ratio is not None:
            key = (cell, box)
            worst[key] = max(worst.get(key, 0.0), ratio)
    return failures, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-decks", type=Path, help="folder of the kit's antenna.drc")
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--top")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, help="read this report and run nothing")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--tolerance", type=float, default=220.0)
    options = parser.parse_args()

    try:
        options.work = options.work.resolve()
        options.work.mkdir(parents=True, exist_ok=True)
        if options.report:
            report = options.report
            if not options.top:
                raise CheckError("--top is needed to read a report")
        else:
            if not (options.kit_decks and options.gds and options.top):
                raise CheckError("--kit-decks, --gds and --top are needed for a run")
            deck = options.work / "antenna_strict.drc"
            report = options.work / "antenna_strict.lyrdb"
            derive_deck(options.kit_decks.resolve(), deck)
            run_deck(options.klayout, deck, options.gds.resolve(), options.top, report,
                     options.work / "antenna_strict.log", options.threads)
        markers = read_report(report, options.top)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    failures, worst = judge(markers, options.tolerance)
    ratios = sorted(worst.values(), reverse=True)
    print(f"markers: {len(markers)} on {len(worst)} gate shapes, worst ratios "
          + (", ".join(f"{ratio:.1f}" for ratio in ratios[:5]) or "none"))
    if failures:
        print(f"FAIL: {failures} of {len(markers)} antenna markers over {options.tolerance:g} or not judged")
        return 1
    print(f"PASS: no antenna ratio over {options.tolerance:g} in {options.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
