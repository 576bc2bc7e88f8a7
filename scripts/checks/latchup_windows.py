#!/usr/bin/env python3
"""Latch-up rules of the kit's extra deck, run on windows of the top's GDS."""

import argparse
import hashlib
import math
import os
import re
import signal
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

# How far each rule looks, in um. LU.a grows the NWell ties 20 um through
# NWell; the others grow contacts 6 um through Activ (29 steps of 0.21 um,
# so 6.09 um in fact).
RULE_REACH = {"LU.a": 20.0, "LU.c": 6.0, "LU.c1": 6.0, "LU.d": 6.0, "LU.d1": 6.0}
RULES = list(RULE_REACH)

WIDE_ORIENTS = ("E", "W", "FE", "FW")
SHAPE_VALUE = re.compile(r"^(polygon|box|edge-pair|edge|path|text): (.*)$", re.DOTALL)
RULE_COUNT_LINE = re.compile(r"^Rule (LU\.\w+): (\d+) error")
DECK_END_LINE = "Number of DRC errors for maximum rule set"

# klayout runs in sessions of its own, so that a timeout can end its whole
# group, which also means they outlive this script unless it ends them.
RUNNING = set()
RUNNING_LOCK = threading.Lock()


class CheckError(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def um(value):
    return f"{value:.2f}"


def box_text(box):
    return f"({um(box.left)}, {um(box.bottom)})-({um(box.right)}, {um(box.top)})"


def mm2(region, dbu):
    return region.area() * dbu * dbu * 1e-6


# Floorplan from the DEF and the partition's LEF

def read_def(def_path, master):
    try:
        handle = open(def_path)
    except OSError as error:
        raise CheckError(f"missing input {def_path}: {error.strerror}")
    units = None
    die = None
    placements = []
    in_components = False
    statement = ""
    with handle:
        for line in handle:
            if not in_components:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                elif words[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-" or words[2] != master:
                continue
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if not placed:
                raise CheckError(f"{def_path}: {words[1]} ({master}) is not placed")
            placements.append((words[1], float(placed.group(1)), float(placed.group(2)), placed.group(3)))
    if units is None or die is None:
        raise CheckError(f"{def_path}: no UNITS or DIEAREA")
    if not in_components:
        raise CheckError(f"{def_path}: no COMPONENTS section")
    if not placements:
        raise CheckError(f"{def_path}: no instance of {master}")
    points = [db.DPoint(x / units, y / units) for x, y in zip(die[0::2], die[1::2])]
    if len(points) == 2:
        points = [points[0], db.DPoint(points[1].x, points[0].y), points[1], db.DPoint(points[0].x, points[1].y)]
    die_polygon = db.DPolygon(points)
    partitions = [(name, orient, x / units, y / units) for name, x, y, orient in placements]
    return die_polygon, partitions


def read_lef_size(lef_path, master):
    try:
        text = Path(lef_path).read_text()
    except OSError as error:
        raise CheckError(f"missing input {lef_path}: {error.strerror}")
    macro = re.search(rf"^\s*MACRO {re.escape(master)}\s*$(.*?)^\s*END {re.escape(master)}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{lef_path}: no MACRO {master}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        raise CheckError(f"{lef_path}: MACRO {master} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def partition_outlines(partitions, size):
    outlines = []
    for name, orient, x, y in partitions:
        width, height = size if orient not in WIDE_ORIENTS else size[::-1]
        outlines.append((name, orient, db.DBox(x, y, x + width, y + height)))
    return outlines


# Layout and its agreement with the DEF

def load_layout(gds_path, top_name):
    if not Path(gds_path).is_file():
        raise CheckError(f"missing input {gds_path}")
    layout = db.Layout()
    try:
        layout.read(str(gds_path))
    except RuntimeError as error:
        raise CheckError(f"{gds_path} does not read: {error}")
    if not layout.has_cell(top_name):
        raise CheckError(f"{gds_path} has no cell {top_name}")
    return layout, layout.cell(top_name)


def match_partitions(layout, top, outlines, master, size):
    # Clipped copies of the partition keep its placement, under a name with a $ suffix.
    footprint = db.DBox(0, 0, size[0], size[1])
    placed = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name == master or name.startswith(master + "$"):
            placed.append(instance.dcplx_trans * footprint)
    extent = top.dbbox()
    tolerance = 2 * layout.dbu
    for name, orient, outline in outlines:
        if not outline.overlaps(extent):
            continue
        if not any(abs(box.left - outline.left) <= tolerance and abs(box.bottom - outline.bottom) <= tolerance
                   and abs(box.right - outline.right) <= tolerance and abs(box.top - outline.top) <= tolerance
                   for box in placed):
            raise CheckError(f"{name} ({orient} at {box_text(outline)}) has no {master} placed there in the GDS")


# Region to check and the windows that cover it

def plan_windows(layout, die_polygon, extent, outlines, band, margin, core_size, area):
    # Tie Activ of the edge rows overhangs the die by up to 0.15 um, so the
    # layout's own extent is checked with the die.
    dbu = layout.dbu
    die = db.Region(die_polygon.to_itype(dbu))
    die.insert(extent)
    die.merge()
    partitions = db.Region()
    interiors = db.Region()
    band_dbu = round(band / dbu)
    for _, _, outline in outlines:
        box = outline.to_itype(dbu)
        partitions.insert(box)
        if box.width() > 2 * band_dbu and box.height() > 2 * band_dbu:
            interiors.insert(box.enlarged(-band_dbu, -band_dbu))
    partitions.merge()
    interiors.merge()
    target = die - interiors
    spine = die - partitions
    if area:
        limit = db.Region(area.to_itype(dbu))
        target &= limit
        spine &= limit
    bands = target - spine
    if target.is_empty():
        raise CheckError("nothing to check: the area given holds no spine or band")

    core_dbu = round(core_size / dbu)
    margin_dbu = round(margin / dbu)
    cores = []
    for piece in target.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        box = piece.bbox()
        columns = max(1, math.ceil(box.width() / core_dbu))
        rows = max(1, math.ceil(box.height() / core_dbu))
        xs = [box.left + (box.width() * step) // columns for step in range(columns + 1)]
        ys = [box.bottom + (box.height() * step) // rows for step in range(rows + 1)]
        for row in range(rows):
            for column in range(columns):
                cores.append(db.Box(xs[column], ys[row], xs[column + 1], ys[row + 1]))
    cores.sort(key=lambda box: (box.bottom, box.left))
    windows = [(f"w{index:03d}", core, core.enlarged(margin_dbu, margin_dbu)) for index, core in enumerate(cores)]

    covered = db.Region()
    for _, core, _ in windows:
        covered.insert(core)
    covered.merge()
    missing = target - covered
    return {
        "target": target, "spine": spine, "bands": bands, "covered": covered, "missing": missing,
        "windows": windows,
    }


def clip_window(layout, top, name, window, gds_out):
    clipped = layout.cell(layout.clip(top.cell_index(), window))
    clipped.name = name
    options = db.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    layout.write(str(gds_out), options)
    layout.prune_cell(clipped.cell_index(), -1)


# One KLayout run of the kit's deck on a window

def run_window(klayout, deck, gds, name, folder, timeout):
    report = folder / f"{name}.lyrdb"
    log = folder / f"{name}.log"
    report.unlink(missing_ok=True)
    command = [klayout, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={name}",
               "-rd", f"report={report}", "-rd", f"log={folder / (name + '.deck.log')}",
               "-rd", "threads=1", "-rd", "run_mode=flat", "-rd", "latchUpRules=true"]
    start = time.time()
    with open(log, "w") as log_file:
        process = subprocess.Popen(command, stdout=log_file, stderr=subprocess.STDOUT, start_new_session=True)
        with RUNNING_LOCK:
            RUNNING.add(process.pid)
        timed_out = False
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.time() - start > timeout:
                os.killpg(process.pid, signal.SIGKILL)
                timed_out = True
                pid, status, usage = os.wait4(process.pid, 0)
                break
            time.sleep(1)
        with RUNNING_LOCK:
            RUNNING.discard(process.pid)
        process.returncode = os.waitstatus_to_exitcode(status)
    return {"seconds": time.time() - start, "memory": usage.ru_maxrss * 1024, "status": process.returncode,
            "timed_out": timed_out, "report": report, "log": log}


def marker_box(value_text):
    match = SHAPE_VALUE.match(value_text.strip())
    if not match:
        return None, None
    kind, shape = match.groups()
    try:
        if kind == "polygon":
            polygon = db.DPolygon.from_s(shape)
            return polygon.bbox(), polygon
        if kind == "box":
            return db.DBox.from_s(shape), None
        if kind == "edge-pair":
            return db.DEdgePair.from_s(shape).bbox(), None
        if kind == "edge":
            return db.DEdge.from_s(shape).bbox(), None
        if kind == "path":
            return db.DPath.from_s(shape).bbox(), None
    except RuntimeError:
        return None, None
    return None, None


def read_window(result, name, core, dbu):
    log_text = result["log"].read_text(errors="replace")
    if result["timed_out"]:
        raise CheckError(f"klayout stopped after {result['seconds']:.0f} s, the time limit")
    if result["status"] != 0:
        raise CheckError(f"klayout exited {result['status']}, see {result['log']}")
    errors = [line for line in log_text.splitlines() if line.startswith("ERROR")]
    if errors:
        raise CheckError(f"klayout: {errors[0]}")
    if DECK_END_LINE not in log_text:
        raise CheckError(f"the deck did not run to its end, see {result['log']}")
    if not result["report"].is_file():
        raise CheckError(f"klayout wrote no report {result['report']}")
    try:
        root = ElementTree.parse(result["report"]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"report not read: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise CheckError(f"{result['report']} is no report database")
    if root.findtext("top-cell", "") != name:
        raise CheckError(f"report is of cell '{root.findtext('top-cell', '')}', not {name}")
    categories = {element.findtext("name", "").strip("'") for element in root.find("categories")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise CheckError(f"report lacks the rules {', '.join(missing)}: the latch-up part did not run")

    core_region = db.Region(core)
    counted = {rule: [] for rule in RULES}
    near_edge = {rule: 0 for rule in RULES}
    others = 0
    for item in root.find("items").findall("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in RULE_REACH:
            others += 1
            continue
        boxes = []
        inside = False
        undecided = True
        for value in item.iter("value"):
            box, polygon = marker_box(value.text or "")
            if box is None:
                continue
            undecided = False
            boxes.append(box)
            if polygon is not None:
                inside |= not db.Region(polygon.to_itype(dbu)).interacting(core_region).is_empty()
            else:
                inside |= box.to_itype(dbu).touches(core)
        # A marker without a shape that can be read cannot be placed, so it counts.
        if inside or undecided:
            counted[rule].append(boxes[0] if boxes else None)
        else:
            near_edge[rule] += 1

    # The deck's own count of each rule must agree with the report
    logged = {match.group(1): int(match.group(2)) for match in map(RULE_COUNT_LINE.match, log_text.splitlines()) if match}
    for rule in RULES:
        in_report = len(counted[rule]) + near_edge[rule]
        if logged.get(rule) != in_report:
            raise CheckError(f"{rule}: the deck logged {logged.get(rule)} markers, the report holds {in_report}")
    return counted, near_edge, others


def stop(signal_number, frame):
    with RUNNING_LOCK:
        for pid in RUNNING:
            try:
                os.killpg(pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
        print(f"FAIL: stopped by signal {signal_number}, {count(len(RUNNING), 'klayout run')} ended", flush=True)
    os._exit(1)


def duration(seconds):
    minutes, seconds = divmod(round(seconds), 60)
    hours, minutes = divmod(minutes, 60)
    return f"{hours}:{minutes:02d}:{seconds:02d}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--deck", type=Path, required=True, help="the kit's sg13g2_maximal.drc")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--top", default="dpm_top")
    parser.add_argument("--master", default="dpm_beam")
    parser.add_argument("--band", type=float, default=25.0, help="um checked inside each partition edge")
    parser.add_argument("--margin", type=float, default=25.0, help="um from a window's clip edges to its core")
    parser.add_argument("--core", type=float, default=200.0, help="largest core side, um")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="check only this part of the die, um")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for one window")
    parser.add_argument("--klayout", default="klayout")
    options = parser.parse_args()

    start = time.time()
    reach = max(RULE_REACH.values())
    try:
        if options.margin <= reach or options.band <= reach:
            raise CheckError(f"margin and band must exceed the largest reach, {reach:g} um")
        deck_text = options.deck.read_text() if options.deck.is_file() else None
        if deck_text is None:
            raise CheckError(f"missing input {options.deck}")
        deck_rules = set(re.findall(r'output\("(LU\.[^"]+)"', deck_text))
        if deck_rules != set(RULES):
            raise CheckError(f"kit deck has latch-up rules {', '.join(sorted(deck_rules)) or 'none'}, "
                             f"this check knows the reach of {', '.join(RULES)}")

        die_polygon, partitions = read_def(options.def_path, options.master)
        size = read_lef_size(options.lef, options.master)
        outlines = partition_outlines(partitions, size)
        area = db.DBox(*options.area) if options.area else None
        layout, top = load_layout(options.gds, options.top)
        dbu = layout.dbu
        md5 = hashlib.md5(options.gds.read_bytes()).hexdigest()
        print(f"GDS {options.gds} (md5 {md5}), top cell {options.top}")
        print(f"die {box_text(die_polygon.bbox())}")
        for name, orient, outline in outlines:
            print(f"partition {name} {options.master} {orient} {box_text(outline)}")

        print(f"layout extent {box_text(top.dbbox())}")
        plan = plan_windows(layout, die_polygon, top.bbox(), outlines, options.band, options.margin, options.core, area)
        needed = plan["target"].bbox().enlarged(round(options.margin / dbu), round(options.margin / dbu))
        needed &= die_polygon.bbox().to_itype(dbu)
        if not top.bbox().contains(needed.p1) or not top.bbox().contains(needed.p2):
            raise CheckError(f"the GDS extent {box_text(top.dbbox())} does not cover {box_text(needed.to_dtype(dbu))}")
        match_partitions(layout, top, outlines, options.master, size)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    windows = plan["windows"]
    window_area = sum(window.area() for _, _, window in windows) * dbu * dbu * 1e-6
    print(f"region to check: {mm2(plan['target'], dbu):.3f} mm2, spine {mm2(plan['spine'], dbu):.3f} mm2 "
          f"and bands {options.band:g} um inside the partition edges {mm2(plan['bands'], dbu):.3f} mm2"
          + (f", limited to {box_text(area)}" if area else ""))
    print(f"deck {options.deck}, flat, one thread a window")
    print(f"windows: {len(windows)}, cores up to {options.core:g} um, clip edges {options.margin:g} um "
          f"beyond each core, {window_area:.3f} mm2 clipped in all")
    print(f"cores cover {mm2(plan['covered'], dbu):.3f} mm2, left out {mm2(plan['missing'], dbu):.6f} mm2")
    if not plan["missing"].is_empty():
        for polygon in list(plan["missing"].each())[:10]:
            print(f"not covered: {box_text(polygon.bbox().to_dtype(dbu))}")
        print("FAIL: the window cores leave part of the spine and bands unchecked")
        return 1

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)
    folder = options.work.resolve() / "windows"
    folder.mkdir(parents=True, exist_ok=True)
    print_lock = threading.Lock()
    results = {}

    def job(name, core, gds):
        try:
            result = run_window(options.klayout, options.deck.resolve(), gds, name, folder, options.timeout)
        except OSError as error:
            result = {"seconds": 0.0, "memory": 0, "error": f"klayout did not start: {error}"}
        if "error" not in result:
            try:
                result["verdict"] = read_window(result, name, core, dbu)
            except (CheckError, OSError) as error:
                result["error"] = str(error)
        results[name] = result
        with print_lock:
            head = (f"{name} core {box_text(core.to_dtype(dbu))} {duration(result['seconds'])} "
                    f"{result['memory'] / 2**30:.2f} GB")
            if "error" in result:
                print(f"{head}  FAIL: {result['error']}", flush=True)
                return
            counted, near_edge, _ = result["verdict"]
            counts = "  ".join(f"{rule} {len(counted[rule])}" for rule in RULES)
            ignored = sum(near_edge.values())
            print(f"{head}  {counts}" + (f"  (near clip edges {ignored})" if ignored else ""), flush=True)
            for rule in RULES:
                for box in counted[rule]:
                    print(f"  {rule} at {box_text(box) if box else '(no shape)'}", flush=True)

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = []
        for name, core, window in windows:
            gds = folder / f"{name}.gds"
            try:
                clip_window(layout, top, name, window, gds)
            except RuntimeError as error:
                results[name] = {"seconds": 0.0, "memory": 0, "error": f"window not written: {error}"}
                print(f"{name} FAIL: {results[name]['error']}", flush=True)
                continue
            futures.append(pool.submit(job, name, core, gds))
        for future in futures:
            future.result()

    failed = [name for name, _, _ in windows if "error" in results[name]]
    totals = {rule: 0 for rule in RULES}
    ignored = {rule: 0 for rule in RULES}
    others = 0
    for name, _, _ in windows:
        if "verdict" not in results[name]:
            continue
        counted, near_edge, other_count = results[name]["verdict"]
        for rule in RULES:
            totals[rule] += len(counted[rule])
            ignored[rule] += near_edge[rule]
        others += other_count

    print("rule   reach um  in cores  near clip edges")
    for rule in RULES:
        print(f"{rule:<6} {RULE_REACH[rule]:8g}  {totals[rule]:8d}  {ignored[rule]:15d}")
    print(f"markers of the deck's other rules, not judged here: {others}")
    cpu = sum(result["seconds"] for result in results.values())
    peak = max(result["memory"] for result in results.values())
    print(f"klayout time {duration(cpu)} over {count(len(windows), 'window')}, largest {peak / 2**30:.2f} GB, "
          f"{options.jobs} at once; wall time {duration(time.time() - start)}")

    checked = f"{count(len(windows), 'window')} over {mm2(plan['target'], dbu):.3f} mm2 of spine and bands"
    if failed:
        print(f"FAIL: {len(failed)} of {len(windows)} windows gave no verdict: {', '.join(failed[:10])}")
        return 1
    total = sum(totals.values())
    if total:
        found = ", ".join(f"{rule} {totals[rule]}" for rule in RULES if totals[rule])
        print(f"FAIL: {count(total, 'latch-up marker')} in window cores ({found}), {checked}")
        return 1
    print(f"PASS: latch-up windows clean, no marker of {', '.join(RULES)} in {checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
