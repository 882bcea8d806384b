# ------------------------------------------------------------------
# antenna_strict.py    kit antenna rules, diodes counted only joined low
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as kdb
import klayout.rdb as rdb

DECK_TIMEOUT_S = 5400

# Ratio that each cumulative rule judges, by the layer in its name
METAL_RATIOS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}

# Layers that join an SRAM pin label to the gates behind it
SRAM_PREFIX = "RM_IHPSG13_"
SRAM_CHAIN = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)]
SRAM_LABELS = [((8, 25), (8, 0)), ((10, 25), (10, 0)), ((30, 25), (30, 0)), ((50, 25), (50, 0))]
GDS_INSTANCE_NAME = 1


class CannotRun(Exception):
    pass


def fail(message):
    print(f"FAIL  strict antenna: {message}")
    sys.exit(1)


def box_text(box):
    return f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"


# ------------------------------------------------------------------
# Strict deck
# ------------------------------------------------------------------

# The kit's deck flags a net as protected when a diode joins it through
# any layer. The copy drops that flag and sums a layer's ratio only
# while no diode is joined up to that layer, so a diode reached only
# through a higher metal protects nothing below it. A kit update that
# changes one of these lines makes the check stop, not go lax.
def write_deck(kit_deck, path):
    text = open(kit_deck).read()
    edits = [
        (re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
        (re.escape("{ var =>"), '{ "d" => diode, var =>'),
        (re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})"),
        (r"^ *script_dir = .*$", f"script_dir = '{os.path.dirname(kit_deck)}'"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, lambda match: replacement, text, flags=re.MULTILINE)
        if count != 1:
            raise CannotRun(f"{kit_deck} has {count} lines matching '{pattern}', expected exactly 1")
    with open(path, "w") as stream:
        stream.write(text)


def run_deck(klayout, deck, gds, top, threads, folder):
    report = os.path.join(folder, "antenna_strict.lyrdb")
    deck_log = os.path.join(folder, "antenna_strict.log")
    session_log = os.path.join(folder, "klayout.log")
    for path in (report, deck_log):
        if os.path.exists(path):
            os.remove(path)

    command = [klayout, "-b", "-r", deck]
    for key, value in (("input", gds), ("topcell", top), ("report", report), ("log", deck_log),
                       ("threads", threads), ("run_mode", "deep")):
        command += ["-rd", f"{key}={value}"]

    start = time.time()
    with open(session_log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=DECK_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"deck timed out after {DECK_TIMEOUT_S} s, see {session_log}")
    seconds = time.time() - start

    if result.returncode != 0:
        raise CannotRun(f"klayout ended with status {result.returncode}, see {session_log}")
    if not os.path.isfile(report):
        raise CannotRun(f"deck wrote no report {report}, see {session_log}")
    return report, seconds


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def rule_ratio(rule):
    kind, _, layer = rule.partition("_")
    if kind in ("Ant.b", "Ant.e"):
        return METAL_RATIOS.get(layer)
    if kind in ("Ant.d", "Ant.f"):
        return VIA_RATIOS.get(layer)
    return None


def rule_limit(description):
    found = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description)
    return float(found.group(1)) if found else None


def item_extent(item):
    extent = kdb.DBox()
    for value in item.each_value():
        for test, shape in ((value.is_box, value.box), (value.is_polygon, value.polygon),
                            (value.is_edge_pair, value.edge_pair), (value.is_edge, value.edge),
                            (value.is_path, value.path)):
            if test():
                extent += shape().bbox()
    return extent


def read_markers(report, top):
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:
        raise CannotRun(f"report {report} is unreadable: {error}")
    if database.top_cell_name != top:
        raise CannotRun(f"report {report} is on cell {database.top_cell_name}, not {top}")

    # Every cumulative metal rule must be in the report, with or without
    # markers, or the deck stopped early.
    limits = {}
    for category in database.each_category():
        limits[category.name()] = rule_limit(category.description)
    missing = [f"Ant.b_{layer}" for layer in METAL_RATIOS if f"Ant.b_{layer}" not in limits]
    if missing:
        raise CannotRun(f"report {report} lacks the rules {', '.join(missing)}")

    markers = []
    for number, item in enumerate(database.each_item(), 1):
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id()).name()
        tag = rule_ratio(rule)
        ratio = None
        for value in item.each_value():
            if tag and value.tag_id and database.tag_name(value.tag_id) == tag:
                try:
                    ratio = value.float() if value.is_float() else float(value.string())
                except ValueError:
                    ratio = None
        if ratio is None:
            raise CannotRun(f"item {number} of rule {rule} in {report} has no ratio that can be read")
        if limits.get(rule) is None:
            raise CannotRun(f"rule {rule} in {report} states no limit")
        extent = item_extent(item)
        if extent.empty():
            raise CannotRun(f"item {number} of rule {rule} in {report} has no geometry")
        markers.append({"rule": rule, "ratio": ratio, "limit": limits[rule], "cell": cell, "box": extent})
    return markers


# ------------------------------------------------------------------
# SRAM pins
# ------------------------------------------------------------------

class SramPins:
    def __init__(self, gds, top):
        self.layout = kdb.Layout()
        self.layout.read(gds)
        self.top = self.layout.cell(top)
        if self.top is None:
            raise CannotRun(f"{gds} has no cell {top}")
        self.instances = [instance for instance in self.top.each_inst()
                          if instance.cell.name.startswith(SRAM_PREFIX)]
        self.extractions = {}

    def extraction(self, master):
        if master.name in self.extractions:
            return self.extractions[master.name]
        layout = self.layout
        netlist = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, master, []))
        chain = [netlist.make_layer(layout.layer(*pair), f"l{pair[0]}_{pair[1]}") for pair in SRAM_CHAIN]
        for layer in chain:
            netlist.connect(layer)
        for lower, upper in zip(chain, chain[1:]):
            netlist.connect(lower, upper)
        for label, metal in SRAM_LABELS:
            text = netlist.make_text_layer(layout.layer(*label), f"t{label[0]}_{label[1]}")
            netlist.connect(chain[SRAM_CHAIN.index(metal)], text)
        netlist.extract_netlist()
        self.extractions[master.name] = (netlist, chain[0])
        return self.extractions[master.name]

    def pin(self, master, point):
        netlist, poly = self.extraction(master)
        net = netlist.probe_net(poly, point)
        if net is None:
            return "no poly under the marker"
        name = net.name
        if not name or name.startswith("$"):
            return "no pin label on its net inside the macro"
        return f"pin {name}"

    # A marker on a gate in the top cell is traced inside the SRAM that
    # holds it. Markers in other cells get their cell named only.
    def describe(self, cell_name, box):
        centre = box.center()
        if cell_name == self.top.name:
            for instance in self.instances:
                if instance.dbbox().contains(centre):
                    local = instance.dcplx_trans.inverted() * centre
                    name = instance.property(GDS_INSTANCE_NAME) or instance.cell.name
                    return f"{name} {self.pin(instance.cell, local)}"
            return "outside the SRAMs"
        master = self.layout.cell(cell_name)
        if master is not None and cell_name.startswith(SRAM_PREFIX):
            return f"every {cell_name} {self.pin(master, centre)}"
        return f"in cell {cell_name}"


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Kit antenna rules with diodes counted only where joined low")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Inputs and tools
    try:
        tolerance = float(os.environ["ANTENNA_STRICT_TOLERANCE"])
    except (KeyError, ValueError):
        raise CannotRun("ANTENNA_STRICT_TOLERANCE is not set to a number")
    if not os.path.isfile(arguments.gds):
        raise CannotRun(f"GDS '{arguments.gds}' does not exist")
    kit_deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                            "rule_decks", "antenna.drc")
    if not os.path.isfile(kit_deck):
        raise CannotRun(f"antenna deck '{kit_deck}' does not exist (PDK_ROOT)")
    klayout = shutil.which("klayout")
    if klayout is None:
        raise CannotRun("klayout is not on the PATH")
    if arguments.threads < 1:
        raise CannotRun("needs at least one thread")

    # Deck run
    folder = os.path.abspath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    deck = os.path.join(folder, "antenna_strict.drc")
    write_deck(kit_deck, deck)
    threads = f"{arguments.threads} thread{'s' if arguments.threads > 1 else ''}"
    print(f"      deck: {deck}, written from {kit_deck}; deep mode, {threads}")
    report, seconds = run_deck(klayout, deck, os.path.abspath(arguments.gds), arguments.top,
                               arguments.threads, folder)
    markers = read_markers(report, arguments.top)
    print(f"      deck run: {seconds:.0f} s, {len(markers)} markers in {report}")

    # Markers, highest ratio first
    pins = SramPins(arguments.gds, arguments.top) if markers else None
    above = []
    nets = {}
    for marker in sorted(markers, key=lambda marker: (-marker["ratio"], marker["box"].bottom, marker["rule"])):
        bar = tolerance if marker["rule"].startswith("Ant.b_") else marker["limit"]
        where = pins.describe(marker["cell"], marker["box"])
        over = marker["ratio"] > bar
        if over:
            above.append((marker, where))
        net = nets.setdefault(where, {"ratio": marker["ratio"], "count": 0})
        net["count"] += 1
        print(f"      {'above' if over else 'stands':6s} {marker['rule']:17s} ratio {marker['ratio']:8.1f}"
              f"  limit {marker['limit']:g}  at {box_text(marker['box'])}  {where}")
    for where, net in nets.items():
        print(f"      net at {where}: highest ratio {net['ratio']:.1f}, {net['count']} markers")

    # Verdict
    bars = f"cumulative metal ratios up to {tolerance:g}, other rules up to their limits"
    if above:
        marker, where = above[0]
        fail(f"{len(above)} of {len(markers)} markers above the bar ({bars}); highest {marker['ratio']:.1f} "
             f"by {marker['rule']} at {where}")
    highest = f", highest ratio {max(marker['ratio'] for marker in markers):.1f}" if markers else ""
    print(f"PASS  strict antenna: {len(markers)} markers on {len(nets)} nets{highest}; {bars}")


try:
    main()
except CannotRun as error:
    fail(f"cannot run: {error}")
except Exception as error:
    fail(f"cannot run: {type(error).__name__}: {error}")
