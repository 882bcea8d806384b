# ------------------------------------------------------------------
# eco1_cones.py    functional patch from the resynthesized netlist
# ------------------------------------------------------------------

import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy

WORDS = 1024
PREFIX = "eco1"
SCAN_MASTERS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
SCAN_PINS = {"SCD", "SCE"}


def fail(message):
    sys.exit(f"eco1_cones: {message}")


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clocks = set()
        self.sequential = False


# A bus bit takes its bus's direction
class BusDirections(dict):
    def get(self, pin, default=None):
        if pin in self:
            return self[pin]
        return dict.get(self, pin.split("[")[0], default)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                line = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r'(ff|latch|statetable|memory)\s*\(', line):
                    cell.sequential = True
                    continue
                match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', line)
                if match and pin is not None:
                    cell.direction[pin] = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"\s*;', line)
                if match and pin is not None:
                    cell.function[pin] = match.group(1)
                    continue
                if re.match(r'clock\s*:\s*true\s*;', line) and pin is not None:
                    cell.clocks.add(pin)
    for cell in cells.values():
        cell.direction = BusDirections(cell.direction)
        outputs = [pin for pin, way in cell.direction.items() if way == "output"]
        if any(pin not in cell.function or "IQ" in cell.function[pin] or "int_" in cell.function[pin]
               for pin in outputs):
            cell.sequential = True
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    for token in re.findall(r"[A-Za-z_]\w*", expression):
        if token not in inputs:
            fail(f"function '{text}' names an unknown pin {token}")
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"v['{match.group(0)}']", expression)
    if expression.strip() in ("0", "1"):
        constant = numpy.uint64(0) if expression.strip() == "0" else ~numpy.uint64(0)
        return lambda v: numpy.full(WORDS, constant, dtype=numpy.uint64)
    return eval(f"lambda v: {expression}")


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.location = {}
        self.pins = {}
        self.ports = {}
        self.loads = defaultdict(set)
        self.driver = {}
        with open(path) as stream:
            lines = stream.read().splitlines()
        for line in lines:
            fields = [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", line)]
            if fields[0] == "port":
                self.ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "cell":
                self.cells[fields[1]] = fields[2]
                self.location[fields[1]] = (int(fields[4]), int(fields[5]))
            elif fields[0] == "pin":
                self.pins[(fields[1], fields[2])] = fields[3]
            else:
                fail(f"unparsed line in {path}: {line}")

    def index(self, library):
        self.loads = defaultdict(set)
        self.driver = {}
        for (cell, pin), net in self.pins.items():
            master = library.get(self.cells[cell])
            if master is None:
                fail(f"no Liberty view of {self.cells[cell]}")
            way = master.direction.get(pin)
            if way == "output":
                self.driver[net] = (cell, pin)
            elif way == "input":
                self.loads[net].add((cell, pin))
            else:
                fail(f"pin {pin} of {self.cells[cell]} has direction {way}")
        for name, (way, net) in self.ports.items():
            if way == "INPUT":
                self.driver[net] = ("", name)
            elif way == "OUTPUT":
                self.loads[net].add(("", name))
            else:
                fail(f"port {name} is {way}")


# Each word of patterns has its own chance of a one, so that wide
# decodes and rare enables are exercised too. With equal chances only,
# six read-data bits of the register file looked unchanged on 4,096
# patterns.
BIASES = numpy.array([0.5, 0.5, 0.25, 0.75, 0.08, 0.92, 0.02, 0.98])
WEIGHTS = numpy.uint64(1) << numpy.arange(64, dtype=numpy.uint64)


def random_word(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    chances = numpy.resize(BIASES, WORDS)[:, None]
    bits = numpy.random.default_rng(seed).random((WORDS, 64)) < chances
    return (bits.astype(numpy.uint64) * WEIGHTS).sum(axis=1, dtype=numpy.uint64)


# Every net gets a signature of WORDS x 64 random patterns: ports,
# register and macro outputs are random by name, so that both netlists
# see the same values there, and the gates are simulated. Forced values
# replace register outputs, and overrides replace gate outputs.
def signatures(netlist, library, functions, forced=None, overrides=None):
    values = {}
    for name, (way, net) in netlist.ports.items():
        if way == "INPUT":
            values[net] = random_word("port " + name)
    for (cell, pin), net in netlist.pins.items():
        master = library[netlist.cells[cell]]
        if master.sequential and master.direction.get(pin) == "output":
            if forced and net in forced:
                values[net] = forced[net]
            elif pin.endswith("_N"):
                values[net] = ~random_word(f"cell {cell} {pin[:-2]}")
            else:
                values[net] = random_word(f"cell {cell} {pin}")
    for cell in topological(netlist, library):
        evaluate(netlist, library, functions, cell, values, overrides)
    return values


def evaluate(netlist, library, functions, cell, values, overrides):
    master = library[netlist.cells[cell]]
    zero = numpy.zeros(WORDS, dtype=numpy.uint64)
    inputs = {pin: values.get(netlist.pins.get((cell, pin)), zero)
              for pin, way in master.direction.items() if way == "input"}
    for pin, function in functions[master.name].items():
        net = netlist.pins.get((cell, pin))
        if net is None:
            continue
        values[net] = overrides[net] if overrides and net in overrides else function(inputs)


# Values again after overrides, over the fanout of the overridden nets
def resimulate(netlist, library, functions, values, overrides):
    values = dict(values)
    rank = netlist.rank
    affected = set()
    queue = list(overrides)
    for net in overrides:
        values[net] = overrides[net]
    while queue:
        net = queue.pop()
        for cell, _ in netlist.loads[net]:
            if not cell or cell in affected or library[netlist.cells[cell]].sequential:
                continue
            affected.add(cell)
            for pin, way in library[netlist.cells[cell]].direction.items():
                if way == "output" and (cell, pin) in netlist.pins:
                    queue.append(netlist.pins[(cell, pin)])
    for cell in sorted(affected, key=rank.get):
        evaluate(netlist, library, functions, cell, values, overrides)
    return values


def topological(netlist, library):
    if getattr(netlist, "order", None) is not None:
        return netlist.order
    gates = [cell for cell, master in netlist.cells.items() if not library[master].sequential]
    waiting = {}
    users = defaultdict(list)
    for cell in gates:
        master = library[netlist.cells[cell]]
        count = 0
        for pin, way in master.direction.items():
            if way != "input":
                continue
            net = netlist.pins.get((cell, pin))
            source = netlist.driver.get(net)
            if source and source[0] and not library[netlist.cells[source[0]]].sequential:
                count += 1
                users[source[0]].append(cell)
        waiting[cell] = count
    ready = sorted(cell for cell, count in waiting.items() if count == 0)
    order = []
    while ready:
        cell = ready.pop()
        order.append(cell)
        for user in users[cell]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(gates):
        fail(f"{len(gates) - len(order)} gates lie on combinational loops")
    netlist.order = order
    netlist.rank = {cell: index for index, cell in enumerate(order)}
    return order


# ------------------------------------------------------------------
# Proof of the patched register inputs
# ------------------------------------------------------------------

# Truth table rows of each gate output, for BLIF
def on_rows(cell, functions, pin):
    inputs = sorted(p for p, way in cell.direction.items() if way == "input")
    rows = []
    for index in range(2 ** len(inputs)):
        values = {name: numpy.array([numpy.uint64(2**64 - 1) if index >> bit & 1 else numpy.uint64(0)])
                  for bit, name in enumerate(inputs)}
        if functions[cell.name][pin](values)[0]:
            rows.append("".join("1" if index >> bit & 1 else "0" for bit in range(len(inputs))))
    return inputs, rows


# One BLIF of the cones of the given nets, cut at register, macro and
# port outputs, which take names shared by both netlists
def write_cones(path, netlist, library, functions, outputs, rows_cache):
    names = {}
    boundary = {}
    lines = []
    done = set()

    def name_of(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    def visit(net):
        if net in done:
            return
        done.add(net)
        source = netlist.driver.get(net)
        if source is None:
            lines.append(f".names {name_of(net)}")
            return
        cell, pin = source
        if not cell:
            boundary[net] = f"port_{pin}"
            return
        master = library[netlist.cells[cell]]
        if master.sequential:
            boundary[net] = f"cell_{cell}_{pin}"
            return
        key = (master.name, pin)
        if key not in rows_cache:
            rows_cache[key] = on_rows(master, functions, pin)
        inputs, rows = rows_cache[key]
        sources = [netlist.pins.get((cell, name)) for name in inputs]
        for source_net in sources:
            if source_net is not None:
                visit(source_net)
        if any(source_net is None for source_net in sources):
            fail(f"open input on {cell}")
        lines.append(".names " + " ".join(name_of(n) for n in sources) + f" {name_of(net)}")
        lines.extend(f"{row} 1" for row in rows)

    for _, net in outputs:
        visit(net)
    return boundary, names, lines


def prove(work, old, new, library, functions, sinks):
    """Returns the sinks whose patched input differs from the new netlist's."""
    rows_cache = {}
    pairs = {}
    for side, netlist in (("old", old), ("new", new)):
        outputs = [(f"sink{index}", net) for index, net in enumerate(s[side] for s in sinks)]
        pairs[side] = (outputs, write_cones(None, netlist, library, functions, outputs, rows_cache))
    inputs = sorted(set(pairs["old"][1][0].values()) | set(pairs["new"][1][0].values()))
    symbol = {name: f"i{index}" for index, name in enumerate(inputs)}
    paths = {}
    for side in ("old", "new"):
        outputs, (boundary, names, lines) = pairs[side]
        text = [f".model {side}", ".inputs " + " ".join(symbol[name] for name in inputs),
                ".outputs " + " ".join(name for name, _ in outputs)]
        for net, name in boundary.items():
            text.append(f".names {symbol[name]} {names.get(net, 'unused_' + symbol[name])}")
            text.append("1 1")
        text.extend(lines)
        for name, net in outputs:
            text.append(f".names {names[net] if net in names else symbol[boundary[net]]} {name}")
            text.append("1 1")
        text.append(".end")
        paths[side] = os.path.join(work, f"cones_{side}.blif")
        with open(paths[side], "w") as stream:
            stream.write("\n".join(text) + "\n")
    result = subprocess.run(["yosys-abc", "-c", f"cec {paths['old']} {paths['new']}"],
                            capture_output=True, text=True, timeout=1800)
    log = result.stdout + result.stderr
    with open(os.path.join(work, "cones_cec.log"), "w") as stream:
        stream.write(log)
    if "Networks are equivalent" in log:
        return []
    match = re.search(r"Verification failed for at least \d+ outputs:((?: +\S+)+)", log)
    if result.returncode != 0 or not match:
        fail(f"the proof of the patch did not finish, see {work}/cones_cec.log")
    failed = {int(name[4:]) for name in match.group(1).split() if name.startswith("sink")}
    return [sinks[index] for index in sorted(failed)]


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

def main():
    if len(sys.argv) < 5:
        fail("usage: eco1_cones.py OLD_DUMP NEW_DUMP PATCH_TCL REPORT LIBERTY...")
    old_path, new_path, patch_path, report_path = sys.argv[1:5]
    library = read_liberty(sys.argv[5:])
    functions = {}
    for cell in library.values():
        if cell.sequential:
            continue
        inputs = {pin for pin, way in cell.direction.items() if way == "input"}
        functions[cell.name] = {pin: compile_function(text, inputs) for pin, text in cell.function.items()
                                if cell.direction.get(pin) == "output"}

    old = Netlist(old_path)
    new = Netlist(new_path)
    old.index(library)
    new.index(library)
    old_values = signatures(old, library, functions)
    new_values = signatures(new, library, functions)

    def is_buffer(master):
        return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")

    def constant(value):
        return not value.any() or not (~value).any()

    # Equivalent nets of the database, a driver other than a buffer first.
    # Each entry also keeps every other net of the same value, such as the
    # copies that the repeaters of a long net drive, for near().
    def equivalents(values, excluded=()):
        table = {}
        for net in sorted(values):
            value = values[net]
            if net in excluded or constant(value):
                continue
            key = value.tobytes()
            source = old.driver.get(net, ("", ""))
            rank = 1 if source[0] and is_buffer(old.cells[source[0]]) else 0
            if key not in table:
                table[key] = (rank, net, [net])
            else:
                table[key][2].append(net)
                if rank < table[key][0]:
                    table[key] = (rank, net, table[key][2])
        return table

    # The net of an entry that runs nearest to a point of the layout. A
    # copied gate reads the copy of its input that a repeater of release
    # 1.0 brings near the logic it joins, not the register output at the
    # far end: R21 read the source registers and the tag path's source IDs
    # at the east end of the tag band for gates by the binner at its west
    # end, and missed setup by 4.5 ns.
    def net_points(net):
        cells = [old.driver.get(net, ("", ""))[0]] + [cell for cell, _ in old.loads.get(net, ())]
        return [old.location[cell] for cell in cells if cell in old.location]

    def near(entry, point):
        if point is None or len(entry[2]) == 1:
            return entry[1]
        best = None
        for net in entry[2]:
            points = net_points(net)
            if not points:
                continue
            distance = min(abs(x - point[0]) + abs(y - point[1]) for x, y in points)
            if best is None or distance < best[0]:
                best = (distance, net)
        return entry[1] if best is None else best[1]

    # Sinks: inputs of registers, latches, clock gates and macros, other
    # than clocks and the scan pins that only the database has
    sinks = []
    for (cell, pin), net in sorted(new.pins.items()):
        master = library[new.cells[cell]]
        if not master.sequential or master.direction.get(pin) != "input" or pin in master.clocks:
            continue
        if cell in old.cells:
            if (cell, pin) not in old.pins:
                fail(f"pin {pin} of {cell} is open in the database")
            sinks.append((cell, pin, net, old.pins[(cell, pin)]))

    def mismatched(values):
        return {(cell, pin) for cell, pin, net, old_net in sinks
                if not numpy.array_equal(new_values[net], values[old_net])}

    # ------------------------------------------------------------------
    # Rectification points
    # ------------------------------------------------------------------

    # Copying every changed register's cone whole took 737 cells, most of
    # them the last levels of the offset adder and the match trees, and
    # the tag band could not route them. The change enters the logic at
    # few nets instead. With the new registers held at the value that
    # gives release 1.0's function, a net of the new netlist that the
    # change first reaches equals a net of the database: that net is
    # driven anew, and its old fanout is kept. A point is taken when the
    # simulation then shows more register inputs right and none wrong.
    new_registers = sorted(cell for cell, master in new.cells.items()
                           if library[master].sequential and cell not in old.cells)
    register_nets = {new.pins[(cell, pin)] for cell in new_registers
                     for pin, way in library[new.cells[cell]].direction.items()
                     if way == "output" and (cell, pin) in new.pins}
    # Nets that the new registers alone drive, through their buffers and
    # inverters, count as the registers' own
    for cell in topological(new, library):
        master = library[new.cells[cell]]
        inputs = [new.pins.get((cell, pin)) for pin, way in master.direction.items() if way == "input"]
        if inputs and all(source in register_nets for source in inputs):
            for pin, way in master.direction.items():
                if way == "output" and (cell, pin) in new.pins:
                    register_nets.add(new.pins[(cell, pin)])
    best = None
    for level in (0, 2**64 - 1):
        forced = {new.pins[(cell, pin)]: numpy.full(WORDS, level, dtype=numpy.uint64) for cell in new_registers
                  for pin, way in library[new.cells[cell]].direction.items()
                  if way == "output" and (cell, pin) in new.pins}
        values = signatures(new, library, functions, forced=forced)
        agree = sum(numpy.array_equal(values[net], old_values[old_net]) for _, _, net, old_net in sinks)
        if best is None or agree > best[0]:
            best = (agree, values)
    held_values = best[1]

    # Nets that the new registers reach, upstream first
    reached = set(register_nets)
    for cell in topological(new, library):
        master = library[new.cells[cell]]
        if any(new.pins.get((cell, pin)) in reached for pin, way in master.direction.items() if way == "input"):
            for pin, way in master.direction.items():
                if way == "output" and (cell, pin) in new.pins:
                    reached.add(new.pins[(cell, pin)])

    equivalent = equivalents(old_values)
    candidates = []
    for cell in topological(new, library):
        for pin, way in sorted(library[new.cells[cell]].direction.items()):
            net = new.pins.get((cell, pin))
            if way != "output" or net is None or net not in reached or net in register_nets:
                continue
            if new_values[net].tobytes() in equivalent:
                continue
            held = held_values[net]
            if constant(held):
                continue
            if held.tobytes() in equivalent:
                candidates.append((net, equivalent[held.tobytes()][1], False))
            elif (~held).tobytes() in equivalent:
                candidates.append((net, equivalent[(~held).tobytes()][1], True))

    overrides = {}
    final_values = old_values
    wrong = mismatched(old_values)
    points = []
    for net, old_net, inverted in candidates:
        if old_net in overrides or not wrong:
            continue
        value = ~new_values[net] if inverted else new_values[net]
        trial = resimulate(old, library, functions, old_values, {**overrides, old_net: value})
        trial_wrong = mismatched(trial)
        if trial_wrong < wrong:
            overrides[old_net] = value
            final_values = trial
            wrong = trial_wrong
            points.append((net, old_net, inverted))

    # A change that adds no register has no held value to match. The new
    # nets in the fan-in of the sinks still wrong are then tried, each
    # against the net of the old fan-in whose value differs on the fewest
    # patterns (or on the most, inverted). The point that rights the most
    # sinks goes first: in topological order, a lowered loss count took
    # ten points of one sink each ahead of the one that righted 93.
    def fanin(netlist, nets):
        seen = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            source = netlist.driver.get(net)
            if not source or not source[0] or library[netlist.cells[source[0]]].sequential:
                continue
            for pin, way in library[netlist.cells[source[0]]].direction.items():
                if way == "input" and (source[0], pin) in netlist.pins:
                    queue.append(netlist.pins[(source[0], pin)])
        return seen

    if wrong:
        wrong_sinks = [(net, old_net) for cell, pin, net, old_net in sinks if (cell, pin) in wrong]
        new_cone = fanin(new, [net for net, _ in wrong_sinks])
        old_cone = sorted(net for net in fanin(old, [old_net for _, old_net in wrong_sinks])
                          if net not in overrides and old.driver.get(net, ("", ""))[0]
                          and not library[old.cells[old.driver[net][0]]].sequential)
        matrix = numpy.stack([final_values[net] for net in old_cone]).view(numpy.uint8)
        known = equivalents(final_values)
        trials = []
        for cell in topological(new, library):
            for pin, way in sorted(library[new.cells[cell]].direction.items()):
                net = new.pins.get((cell, pin))
                if way != "output" or net not in new_cone:
                    continue
                value = new_values[net]
                if constant(value) or value.tobytes() in known or (~value).tobytes() in known:
                    continue
                differ = numpy.unpackbits(matrix ^ value.view(numpy.uint8), axis=1).sum(axis=1)
                index = int(numpy.argmin(differ))
                inverted = False
                if WORDS * 64 - int(differ.max()) < int(differ[index]):
                    index = int(numpy.argmax(differ))
                    inverted = True
                old_net = old_cone[index]
                trial_value = ~value if inverted else value
                trial = resimulate(old, library, functions, final_values, {**overrides, old_net: trial_value})
                trial_wrong = mismatched(trial)
                if trial_wrong < wrong:
                    trials.append((len(trial_wrong), len(trials), net, old_net, inverted, trial_value))
        for _, _, net, old_net, inverted, trial_value in sorted(trials, key=lambda t: t[:2]):
            if not wrong or old_net in overrides:
                continue
            trial = resimulate(old, library, functions, final_values, {**overrides, old_net: trial_value})
            trial_wrong = mismatched(trial)
            if trial_wrong < wrong:
                overrides[old_net] = trial_value
                final_values = trial
                wrong = trial_wrong
                points.append((net, old_net, inverted))

    clocked = defaultdict(list)
    for (cell, pin), net in new.pins.items():
        if pin in library[new.cells[cell]].clocks:
            clocked[net].append(cell)

    commands = []
    added = []
    new_nets = {}
    counter = [0]

    def quoted(name):
        return "{" + name + "}"

    def connect(cell, pin, net):
        commands.append(f"connect {quoted(cell)} {pin} {quoted(net)}")
        old.loads[net].add((cell, pin))

    def fresh(kind):
        counter[0] += 1
        return f"{PREFIX}_{kind}_{counter[0]}"

    def old_net_for(net, point=None):
        # The database net that carries the new netlist's net, made first
        # where none does. Of equal nets, the one nearest the point that
        # the copied logic serves.
        if net in new_nets:
            return new_nets[net]
        value = new_values.get(net)
        if value is not None and not constant(value) and value.tobytes() in equivalent:
            new_nets[net] = near(equivalent[value.tobytes()], point)
            return new_nets[net]
        source = new.driver.get(net)
        if source is None:
            fail(f"net {net} of the new netlist has no driver")
        cell, pin = source
        if not cell:
            fail(f"input port {pin} has no partner in the database")

        # A buffer of the new netlist is not copied. Its loads take its
        # input, and the repair stage buffers the nets that need it: with
        # the buffers copied, R32's first patch added 44 of them and the
        # ECO went over its bound of cells added.
        if is_buffer(new.cells[cell]):
            buffered = new.pins.get((cell, "A"))
            if buffered is None:
                fail(f"input A of {cell} is open")
            new_nets[net] = old_net_for(buffered, point)
            return new_nets[net]
        name = fresh("net")
        new_nets[net] = name
        commands.append(f"add_net {name}")
        master = new.cells[cell]
        if library[master].sequential:
            if cell in old.cells:
                fail(f"output {pin} of {cell} differs between the netlists")
            new_cell(cell)
            connect(cell, pin, name)
            return name
        copy = fresh("cell")
        commands.append(f"add_cell {copy} {master}")
        added.append((copy, master))
        connect(copy, pin, name)
        for input_pin, way in sorted(library[master].direction.items()):
            if way != "input":
                continue
            input_net = new.pins.get((cell, input_pin))
            if input_net is None:
                fail(f"input {input_pin} of {cell} is open")
            connect(copy, input_pin, old_net_for(input_net, point))
        return name

    created = set()

    def new_cell(cell):
        if cell in created:
            return
        created.add(cell)
        master = new.cells[cell]
        if master not in SCAN_MASTERS:
            fail(f"new register {cell} is a {master}, which has no scan twin here")
        commands.append(f"add_cell {quoted(cell)} {SCAN_MASTERS[master]}")
        added.append((cell, SCAN_MASTERS[master]))
        for pin, way in sorted(library[master].direction.items()):
            if way != "input" or pin in library[master].clocks:
                continue
            connect(cell, pin, old_net_for(new.pins[(cell, pin)]))

        # The clock pin joins the tree in the layout stage, at a leaf of
        # registers that share the new register's clock.
        for pin in sorted(library[master].clocks):
            peers = sorted(peer for peer in clocked[new.pins[(cell, pin)]] if peer in old.cells)
            if not peers:
                fail(f"no register of the database shares the clock of {cell}")
            commands.append(f"clock_peers {quoted(cell)} {pin} {{{' '.join(quoted(peer) for peer in peers)}}}")

    # The rectification points are driven from copies of their gates in
    # the new netlist, and their old drivers lose every load. A copy takes
    # no input from the fanout of a point, which would close a loop.
    downstream = set(overrides)
    queue = list(overrides)
    while queue:
        net = queue.pop()
        for cell, _ in old.loads[net]:
            if not cell or library[old.cells[cell]].sequential:
                continue
            for pin, way in library[old.cells[cell]].direction.items():
                output = old.pins.get((cell, pin))
                if way == "output" and output is not None and output not in downstream:
                    downstream.add(output)
                    queue.append(output)
    equivalent = equivalents(final_values, excluded=downstream)
    released = []
    for net, old_net, inverted in points:
        driver = old.driver.get(old_net, ("", ""))[0]
        target = old_net_for(net, old.location.get(driver))
        if inverted:
            inverter = fresh("cell")
            output = fresh("net")
            commands.append(f"add_cell {inverter} sg13g2_inv_1")
            commands.append(f"add_net {output}")
            added.append((inverter, "sg13g2_inv_1"))
            connect(inverter, "A", target)
            connect(inverter, "Y", output)
            target = output
        for cell, pin in sorted(old.loads[old_net]):
            if not cell:
                fail(f"rectification point {old_net} drives a port")
            commands.append(f"disconnect {quoted(cell)} {pin}")
            connect(cell, pin, target)
        old.loads[old_net] = set()
        released.append(old_net)

    equivalent = equivalents(final_values, excluded=overrides)
    changed = []
    for cell in new_registers:
        new_cell(cell)
    for cell, pin, net, old_net in sinks:
        if numpy.array_equal(new_values[net], final_values[old_net]):
            continue
        changed.append((cell, pin))
        target = old_net_for(net, old.location.get(cell))
        commands.append(f"disconnect {quoted(cell)} {pin}")
        old.loads[old_net].discard((cell, pin))
        released.append(old_net)
        connect(cell, pin, target)

    # ------------------------------------------------------------------
    # Proof
    # ------------------------------------------------------------------

    # The matches above rest on simulation. Every register, latch, clock
    # gate and macro input of the patched database is proved equal to the
    # new netlist's by ABC, cut at register, macro and port outputs. An
    # input that fails gets the new netlist's cone down to the matched nets
    # that the new registers do not reach, then, failing again, down to
    # those outputs alone, and the proof runs again each time.
    exact_nets = {}

    def exact_net_for(net, level):
        if (net, level) in exact_nets:
            return exact_nets[(net, level)]
        value = new_values.get(net)
        if (level == 1 and net not in reached and value is not None and not constant(value)
                and value.tobytes() in equivalent):
            return equivalent[value.tobytes()][1]
        cell, pin = new.driver[net]
        if not cell:
            target = old.ports[pin][1]
        elif library[new.cells[cell]].sequential:
            target = old.pins[(cell, pin)] if cell in old.cells else old_net_for(net)
        else:
            master = new.cells[cell]
            copy = fresh("cell")
            target = fresh("net")
            commands.append(f"add_cell {copy} {master}")
            commands.append(f"add_net {target}")
            added.append((copy, master))
            connect(copy, pin, target)
            for input_pin, way in sorted(library[master].direction.items()):
                if way == "input":
                    connect(copy, input_pin, exact_net_for(new.pins[(cell, input_pin)], level))
        exact_nets[(net, level)] = target
        return target

    def patched_netlist():
        netlist = Netlist(old_path)
        for command in commands:
            fields = [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", command)]
            if fields[0] == "add_cell":
                netlist.cells[fields[1]] = fields[2]
                netlist.location[fields[1]] = (0, 0)
            elif fields[0] == "connect":
                netlist.pins[(fields[1], fields[2])] = fields[3]
            elif fields[0] == "disconnect":
                netlist.pins.pop((fields[1], fields[2]), None)
        netlist.index(library)
        return netlist

    work = os.path.dirname(os.path.abspath(patch_path))
    exact = []
    for attempt in range(4):
        patched = patched_netlist()
        proved = [{"old": patched.pins[(cell, pin)], "new": net, "cell": cell, "pin": pin}
                  for (cell, pin), net in sorted(new.pins.items())
                  if library[new.cells[cell]].sequential and library[new.cells[cell]].direction.get(pin) == "input"
                  and pin not in library[new.cells[cell]].clocks]
        failed = prove(work, patched, new, library, functions, proved)
        if not failed:
            break
        if attempt == 3:
            fail(f"{len(failed)} register inputs still differ after the whole cones: {failed[0]['cell']}")
        for sink in failed:
            cell, pin = sink["cell"], sink["pin"]
            level = 1 if (cell, pin) not in exact else 2
            exact.append((cell, pin))
            target = exact_net_for(sink["new"], level)
            old_net = patched.pins[(cell, pin)]
            commands.append(f"disconnect {quoted(cell)} {pin}")
            old.loads[old_net].discard((cell, pin))
            released.append(old_net)
            connect(cell, pin, target)

    # The scan outputs are tied low in the RTL and driven by the chains
    # in the database.
    for name, (way, net) in new.ports.items():
        if way == "OUTPUT" and not name.startswith("scan_out"):
            old_net = old.ports[name][1]
            if not numpy.array_equal(new_values[net], final_values[old_net]):
                fail(f"output port {name} changes, which this patch does not handle")
    missing = sorted(cell for cell, master in old.cells.items()
                     if library[master].sequential and cell not in new.cells
                     and not cell.startswith("scan_lockup") and not master.startswith("sg13g2_slgcp")
                     and not master.startswith("RM_"))
    if missing:
        fail(f"registers of the database without a partner: {missing[:5]}")

    # Sweep: gates of the database that the patch left driving nothing,
    # antenna diodes aside, go, and so do their nets.
    def live(net):
        return any(cell == "" or not old.cells.get(cell, "").startswith("sg13g2_antenna")
                   for cell, _ in old.loads[net])

    removed = []
    gone = set()
    dead_nets = []
    queue = sorted(set(released))
    while queue:
        net = queue.pop()
        if live(net):
            continue
        cell, _ = old.driver.get(net, ("", ""))
        if not cell or cell in gone or library[old.cells[cell]].sequential:
            continue
        outputs = [old.pins[(cell, p)] for p, way in sorted(library[old.cells[cell]].direction.items())
                   if way == "output" and (cell, p) in old.pins]
        if any(live(output) for output in outputs):
            continue
        gone.add(cell)
        removed.append((cell, old.cells[cell]))
        for output in outputs:
            for diode, _ in sorted(old.loads[output]):
                if diode not in gone:
                    gone.add(diode)
                    removed.append((diode, old.cells[diode]))
            dead_nets.append(output)
        for p, way in sorted(library[old.cells[cell]].direction.items()):
            if way == "input" and (cell, p) in old.pins:
                source = old.pins[(cell, p)]
                old.loads[source].discard((cell, p))
                queue.append(source)
    for cell, master in removed:
        commands.append(f"remove_cell {quoted(cell)}")
    for net in dead_nets:
        commands.append(f"remove_net {quoted(net)}")

    with open(patch_path, "w") as stream:
        stream.write("# generated by flow/eco1_cones.py; cone patch of the source-mask ECO\n")
        stream.write("\n".join(commands) + "\n")

    with open(report_path, "w") as stream:
        def row(label, value):
            stream.write(f"{label:<32} {value:>8}\n")
        row("rectification points", len(points))
        row("inputs given their cones again", len(exact))
        row("changed register inputs", len(changed))
        row("new registers", len(created))
        row("cells added", len(added))
        row("cells removed", len(removed))
        row("nets removed", len(dead_nets))
        stream.write("\nrectification points (new netlist net, database net)\n")
        for net, old_net, inverted in points:
            stream.write(f"  {net} {old_net}{' inverted' if inverted else ''}\n")
        stream.write("\nchanged register inputs\n")
        for cell, pin in changed:
            stream.write(f"  {cell} {pin}\n")
        stream.write("\ncells added by master\n")
        for master in sorted({m for _, m in added}):
            stream.write(f"  {master:<28} {sum(1 for _, m in added if m == master):>6}\n")
        stream.write("\ncells removed\n")
        for cell, master in removed:
            stream.write(f"  {cell} {master}\n")
    print(open(report_path).read().split("\nchanged")[0])


if __name__ == "__main__":
    main()
