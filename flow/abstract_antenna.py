# ------------------------------------------------------------------
# abstract_antenna.py    antenna areas on the pins of the abstract
# ------------------------------------------------------------------

import argparse
import os
import sys

import odb


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def total(entries):
    return sum(area for area, _ in entries)


def area(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# ------------------------------------------------------------------
# Areas behind each pin
# ------------------------------------------------------------------

# Every signal pin gets the gate area of the cell inputs on its net and
# the diffusion area of the cell outputs that drive it, as the cell LEF
# gives them. A diode on an input net is left out, because the macro's
# wiring may reach it only above the metal of the chip's wire.
def pin_areas(block):
    areas = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        name = bterm.getName()
        net = bterm.getNet()
        if net is None:
            fail(f"pin {name} has no net")
        gate = 0.0
        diffusion = 0.0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if iterm.isInputSignal():
                model = mterm.getDefaultAntennaModel()
                if model is not None:
                    gate += total(model.getGateArea())
            elif iterm.isOutputSignal():
                diffusion += total(mterm.getDiffArea())
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        if len(layers) != 1:
            fail(f"pin {name} has shapes on {len(layers)} layers")
        direction = bterm.getIoType()
        if direction == "INPUT" and gate <= 0:
            fail(f"input {name} reaches no gate with an ANTENNAGATEAREA")
        if direction == "OUTPUT" and diffusion <= 0:
            fail(f"output {name} has no driver with an ANTENNADIFFAREA")
        areas[name] = (direction, layers.pop(), round(gate, 4), round(diffusion, 4))
    return areas


def antenna_lines(layer, gate, diffusion):
    lines = []
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {area(diffusion)} LAYER {layer} ;")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {area(gate)} LAYER {layer} ;")
    return lines


# ------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------

# The lines go ahead of the first PORT of each pin, where the kit's
# macro LEFs have them.
def annotate(path, areas):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if any("ANTENNA" in line for line in lines):
        fail(f"{path} holds antenna statements already")
    output = []
    pin = None
    done = set()
    for line in lines:
        fields = line.split()
        if line.startswith("  PIN "):
            pin = fields[1]
        elif line.startswith("  END ") and fields[1] == pin:
            pin = None
        elif line == "    PORT" and pin in areas and pin not in done:
            _, layer, gate, diffusion = areas[pin]
            output += antenna_lines(layer, gate, diffusion)
            done.add(pin)
        output.append(line)
    missing = sorted(set(areas) - done)
    if missing:
        fail(f"{len(missing)} pins of the database have no PORT in {path}, {missing[0]} first")
    with open(path, "w") as stream:
        stream.write("\n".join(output) + "\n")


# ------------------------------------------------------------------
# Check through the LEF reader
# ------------------------------------------------------------------

# The abstract is read back as a macro of its own, and each pin's areas
# must equal those of the database.
def check(path, areas, tech_lef, design):
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    library = odb.read_lef(db, path)
    master = db.findMaster(design) if library else None
    if master is None:
        fail(f"the LEF reader found no macro {design} in {path}")
    problems = []
    seen = set()
    for mterm in master.getMTerms():
        name = mterm.getName()
        if name not in areas:
            continue
        seen.add(name)
        _, layer, gate, diffusion = areas[name]
        model = mterm.getDefaultAntennaModel()
        read_gate = round(total(model.getGateArea()), 4) if model is not None else 0.0
        read_diffusion = round(total(mterm.getDiffArea()), 4)
        layers = {entry[1].getName() for entry in mterm.getDiffArea()}
        if model is not None:
            layers |= {entry[1].getName() for entry in model.getGateArea()}
        if read_gate != gate or read_diffusion != diffusion or layers - {layer}:
            problems.append(f"{name}: gate {area(read_gate)} diffusion {area(read_diffusion)} "
                            f"on {','.join(sorted(layers))} in the LEF, "
                            f"gate {area(gate)} diffusion {area(diffusion)} on {layer} in the database")
    for name in sorted(set(areas) - seen):
        problems.append(f"{name}: no pin in the LEF")
    for problem in problems[:20]:
        print(f"      {problem}")
    if problems:
        fail(f"{len(problems)} of {len(areas)} pins of {path} disagree with the database")

    inputs = [entry for entry in areas.values() if entry[0] == "INPUT"]
    outputs = [entry for entry in areas.values() if entry[0] == "OUTPUT"]
    print(f"PASS  {path}: {len(inputs)} inputs with gate area "
          f"{area(min(entry[2] for entry in inputs))} to {area(max(entry[2] for entry in inputs))} um2, "
          f"{len(outputs)} outputs with diffusion area "
          f"{area(min(entry[3] for entry in outputs))} to {area(max(entry[3] for entry in outputs))} um2, "
          f"as read back by the LEF reader")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare only, leave the LEF as it is")
    parser.add_argument("database")
    parser.add_argument("lef")
    arguments = parser.parse_args()
    for path in (arguments.database, arguments.lef):
        if not os.path.isfile(path):
            fail(f"cannot run, {path} is missing")

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    areas = pin_areas(block)
    if not arguments.check:
        annotate(arguments.lef, areas)
    check(arguments.lef, areas, os.environ["TECH_LEF"], os.environ["DESIGN"])


if __name__ == "__main__":
    main()
