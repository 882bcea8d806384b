# ------------------------------------------------------------------
# seam_drc.py    kit DRC on the seams of abutted copies
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import klayout.db as kdb
import klayout.rdb as rdb

# PR boundary layer of the kit
PR_BOUNDARY = (189, 4)

# The clipped windows reach this far past the inner window on each
# side. Of the main rules on the layers that the macro holds, LU.b looks
# farthest, growing the substrate ties by 20 um, so a marker made by a
# cut edge stays at least 10 um outside the inner window. The pad, seal
# ring and backside etch rules reach farther, on layers the macro lacks.
MARGIN_UM = 30.0

TOLERANCE_UM = 0.01
DECK_TIMEOUT_S = 3600
SHOWN = 5


class CannotRun(Exception):
    pass


def fail(message):
    print(f"FAIL  seam DRC: {message}")
    sys.exit(1)


def box_text(box):
    return f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"


# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

def lef_outline(lef_path, top):
    text = open(lef_path).read()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$",
                      text, re.MULTILINE | re.DOTALL)
    if not macro:
        raise CannotRun(f"{lef_path} has no MACRO {top}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(1), re.MULTILINE)
    if not size:
        raise CannotRun(f"MACRO {top} of {lef_path} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.MULTILINE)
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise CannotRun(f"MACRO {top} of {lef_path} has ORIGIN {origin.group(1)} {origin.group(2)}")
    return float(size.group(1)), float(size.group(2))


def gds_boundary(layout, cell):
    index = layout.find_layer(*PR_BOUNDARY)
    if index is None:
        return None
    boundary = cell.bbox_per_layer(index)
    return None if boundary.empty() else boundary


# ------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------

def window_contents(layout, cell, box):
    macros = {}
    others = 0
    for instance in cell.each_overlapping_inst(box.to_itype(layout.dbu)):
        name = instance.cell.name
        if name.startswith("RM_IHPSG13_"):
            macros[name] = macros.get(name, 0) + 1
        else:
            others += 1
    parts = [f"{name} x{count}" for name, count in sorted(macros.items())]
    parts.append(f"{others} other cell and via instances")
    return ", ".join(parts)


def write_window(layout, cell, box, name, folder):
    clipped = layout.cell(layout.clip(cell.cell_index(), box))
    clipped.name = name
    options = kdb.SaveLayoutOptions()
    options.select_cell(clipped.cell_index())
    path = os.path.join(folder, f"{name}.gds")
    layout.write(path, options)
    return path


# ------------------------------------------------------------------
# Deck runs
# ------------------------------------------------------------------

def run_deck(klayout, deck, window, folder):
    report = os.path.join(folder, f"{window['name']}.lyrdb")
    deck_log = os.path.join(folder, f"{window['name']}.drc.log")
    session_log = os.path.join(folder, f"{window['name']}.log")
    for path in (report, deck_log):
        if os.path.exists(path):
            os.remove(path)

    # The main tables as run_drc.py selects them, without density,
    # antenna and the extra deck. The run is flat, because a deep run
    # files a marker in a repeated cell under one of its placements only.
    switches = {
        "input": window["gds"], "topcell": window["name"], "report": report, "log": deck_log,
        "run_mode": "flat", "threads": 1, "tables": "main", "precheck_drc": "false",
        "no_feol": "false", "no_beol": "false", "no_offgrid": "false", "no_angle": "false",
        "no_pin": "false", "no_forbidden": "false", "no_recommended": "false",
    }
    command = [klayout, "-b", "-r", deck]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]

    start = time.time()
    with open(session_log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=DECK_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"deck on {window['name']} timed out after {DECK_TIMEOUT_S} s, see {session_log}")
    window["seconds"] = time.time() - start

    if result.returncode != 0:
        raise CannotRun(f"deck on {window['name']} ended with status {result.returncode}, see {session_log}")
    if not os.path.isfile(report):
        raise CannotRun(f"deck on {window['name']} wrote no report {report}")
    if not os.path.isfile(deck_log) or "completed in" not in open(deck_log).read():
        raise CannotRun(f"deck on {window['name']} did not complete, see {deck_log}")
    window["markers"] = read_markers(report, window["name"])


def read_markers(report, top):
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:
        raise CannotRun(f"report {report} is unreadable: {error}")
    if database.top_cell_name != top:
        raise CannotRun(f"report {report} is on cell {database.top_cell_name}, not {top}")

    markers = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id()).name()
        if cell != top:
            raise CannotRun(f"report {report} has a {category} marker in cell {cell}, not in {top}")
        extent = kdb.DBox()
        for value in item.each_value():
            for test, shape in ((value.is_box, value.box), (value.is_polygon, value.polygon),
                                (value.is_edge_pair, value.edge_pair), (value.is_edge, value.edge),
                                (value.is_path, value.path)):
                if test():
                    extent += shape().bbox()
        if extent.empty():
            raise CannotRun(f"report {report} has a {category} marker without geometry")
        markers.append((category, extent))
    return markers


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def inside(markers, inner):
    return [(category, box) for category, box in markers if box.overlaps(inner)]


def shifted(markers, dx):
    shift = kdb.DTrans(dx, 0.0)
    return [(category, box.transformed(shift)) for category, box in markers]


def same_place(box, other):
    pairs = ((box.left, other.left), (box.bottom, other.bottom), (box.right, other.right), (box.top, other.top))
    return all(abs(one - two) <= TOLERANCE_UM for one, two in pairs)


def unmatched(markers, reference):
    by_category = {}
    for category, box in reference:
        by_category.setdefault(category, []).append(box)
    return [(category, box) for category, box in markers
            if not any(same_place(box, other) for other in by_category.get(category, []))]


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Kit DRC on the seams of a row of abutted copies")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--copies", type=int, default=2)
    parser.add_argument("--half-width", type=float, default=25.0, help="inner window each side of a seam, um")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Inputs and tools
    for path, what in ((arguments.gds, "GDS"), (arguments.lef, "LEF")):
        if not os.path.isfile(path):
            raise CannotRun(f"{what} '{path}' does not exist")
    deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                        "ihp-sg13g2.drc")
    if not os.path.isfile(deck):
        raise CannotRun(f"DRC deck '{deck}' does not exist (PDK_ROOT)")
    klayout = shutil.which("klayout")
    if klayout is None:
        raise CannotRun("klayout is not on the PATH")
    if arguments.copies < 2 or arguments.half_width <= 0 or arguments.threads < 1:
        raise CannotRun("needs at least 2 copies, a positive half-width and at least one thread")

    # Outline and pitch
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        raise CannotRun(f"{arguments.gds} has no cell {arguments.top}")
    dbu = layout.dbu
    width, height = lef_outline(arguments.lef, arguments.top)
    outline = kdb.DBox(0, 0, width, height)
    boundary = gds_boundary(layout, top)
    if boundary is None:
        fail(f"{arguments.gds} has no PR boundary on {PR_BOUNDARY[0]}/{PR_BOUNDARY[1]} in {arguments.top}")
    if boundary != outline.to_itype(dbu):
        fail(f"LEF SIZE {width} BY {height} of {arguments.lef} disagrees with the GDS PR boundary "
             f"{box_text(boundary.to_dtype(dbu))}")
    pitch = round(width / dbu)
    print(f"      outline: LEF SIZE {width} x {height} um, equal to the GDS PR boundary; "
          f"bounding box {box_text(top.dbbox())}; pitch {width} um from the LEF SIZE")

    # Row of copies
    row = layout.create_cell("seam_row")
    origins = [index * pitch for index in range(arguments.copies)]
    for origin in origins:
        row.insert(kdb.CellInstArray(top.cell_index(), kdb.Trans(origin, 0)))

    # Windows
    half, reach = arguments.half_width, arguments.half_width + MARGIN_UM
    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    windows = []

    def add_window(name, cell, centre):
        outer = kdb.DBox(centre - reach, -MARGIN_UM, centre + reach, height + MARGIN_UM)
        inner = kdb.DBox(centre - half, -MARGIN_UM, centre + half, height + MARGIN_UM)
        windows.append({"name": name, "centre": centre, "inner": inner,
                        "gds": write_window(layout, cell, outer, name, folder)})
        return outer

    west = add_window("single_west", top, 0.0)
    east = add_window("single_east", top, width)
    for seam in range(1, arguments.copies):
        add_window(f"seam_{seam}", row, origins[seam] * dbu)

    masters = sorted({instance.cell.name for instance in top.each_inst()
                      if instance.cell.name.startswith("RM_IHPSG13_")})
    with_layout = [name for name in masters if not layout.cell(name).is_empty()]
    print(f"      windows: {2 * reach:.2f} um wide ({half:.2f} um inner half-width, {MARGIN_UM:.2f} um margin) "
          f"over the full height, the east strip of one copy and the west strip of the next at each seam; "
          f"markers count inside the inner window")
    print(f"      SRAMs: {len(with_layout)} of {len(masters)} masters placed in {arguments.top} have their "
          f"layout in the GDS and are checked like the rest")
    print(f"      west strip: {window_contents(layout, top, west)}")
    print(f"      east strip: {window_contents(layout, top, east)}")
    print(f"      deck: {deck}, main tables in flat mode; density, antenna and the extra rules are not run")

    # Deck on every window
    workers = min(arguments.threads, len(windows))
    start = time.time()
    with ThreadPoolExecutor(max_workers=workers) as pool:
        runs = [pool.submit(run_deck, klayout, deck, window, folder) for window in windows]
        for run in runs:
            run.result()
    times = ", ".join(f"{window['name']} {window['seconds']:.0f} s" for window in windows)
    print(f"      deck runs: {times}; {time.time() - start:.0f} s in all on {workers} workers")

    # Each seam against the single macro. The net rules (NW.b1, NBL.c to
    # NBL.f) see the nets as the window cuts them, anywhere in the window,
    # but the single macro's windows are cut at the same places.
    single = {window["name"]: window for window in windows}
    failed = 0
    for seam in range(1, arguments.copies):
        window = single[f"seam_{seam}"]
        found = inside(window["markers"], window["inner"])
        east_markers = shifted(single["single_east"]["markers"], origins[seam - 1] * dbu)
        west_markers = shifted(single["single_west"]["markers"], origins[seam] * dbu)
        alone = (inside(east_markers, single["single_east"]["inner"].moved(origins[seam - 1] * dbu, 0))
                 + inside(west_markers, single["single_west"]["inner"].moved(origins[seam] * dbu, 0)))
        new = unmatched(found, east_markers + west_markers)
        gone = unmatched(alone, found)
        summary = (f"seam {seam} at x = {window['centre']:.3f} um: {len(found)} markers in the row, "
                   f"{len(alone)} of the single macro, {len(new)} new, {len(gone)} gone")
        counts = {}
        for category, box in found:
            counts[category] = counts.get(category, 0) + 1
        if new:
            failed += 1
            print(f"FAIL  seam DRC: {summary}")
            for category, box in sorted(new, key=lambda marker: (marker[1].bottom, marker[1].left))[:SHOWN]:
                print(f"      new {category} at {box_text(box)}")
        else:
            print(f"PASS  seam DRC: {summary}")
        if counts:
            listed = ", ".join(f"{category} {count}" for category, count in sorted(counts.items()))
            print(f"      in the row: {listed}")

    seams = arguments.copies - 1
    row_text = f"{seams} seam{'s' if seams > 1 else ''} of {arguments.copies} abutted copies of {arguments.top}"
    if failed:
        fail(f"new markers at {failed} of {row_text}")
    print(f"PASS  seam DRC: {row_text}, no new marker")


try:
    main()
except CannotRun as error:
    fail(f"cannot run: {error}")
except Exception as error:
    fail(f"cannot run: {type(error).__name__}: {error}")
