import os
import re
import sys

import klayout.db as gds

LEVELS = ("pme_slice", "pme_top")
CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
# The core clock's period in function: the base's, or the speed grade's from the hand-off's make
PERIODS = {"func": float(os.environ.get("HANDOFF_PERIOD_PS", "709")), "shift": 10000.0}
SLICES_IN_TOP = 8
BLACK_BOXES = {"fakeram_256x128"}

if len(sys.argv) != 2:
    sys.exit("usage: check.py build/handoff/REVISION")
folder = sys.argv[1]
results = []


def verdict(ok, text):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    return ok


def view(level, suffix):
    return os.path.join(folder, level, level + suffix)


# LIBERTY
# Groups become (kind, arguments, attributes, complex attributes, subgroups).
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)

    def arguments(at):
        values = []
        while tokens[at] != ")":
            if tokens[at] != ",":
                values.append(tokens[at].strip('"'))
            at += 1
        return values, at + 1

    def body(at):
        attributes, complex_attributes, groups = {}, [], []
        while tokens[at] != "}":
            name, following = tokens[at], tokens[at + 1]
            if following == ":":
                at += 2
                values = []
                while tokens[at] not in (";", "}"):
                    values.append(tokens[at].strip('"'))
                    at += 1
                attributes[name] = " ".join(values)
            elif following == "(":
                values, at = arguments(at + 2)
                if tokens[at] == "{":
                    group, at = body(at + 1)
                    groups.append((name, values) + group)
                    continue
                complex_attributes.append((name, values))
            else:
                at += 1
                continue
            if tokens[at] == ";":
                at += 1
        return (attributes, complex_attributes, groups), at + 1

    if tokens[0] != "library":
        raise ValueError(f"{path} does not begin with a library group")
    values, at = arguments(2)
    group, _ = body(at + 1)
    return ("library", values) + group


def children(group, kind):
    return [child for child in group[4] if child[0] == kind]


def liberty_pins(cell):
    pins = {}
    for pin in children(cell, "pin"):
        pins[pin[1][0]] = pin
    for bus in children(cell, "bus"):
        for pin in children(bus, "pin"):
            pins[pin[1][0]] = pin
    return pins


def table_maximum(timing, kinds):
    values = []
    for table in timing[4]:
        if table[0] in kinds:
            for name, arguments in table[3]:
                if name == "values":
                    values += [float(value) for row in arguments for value in row.split(",")]
    return max(values) if values else None


def clock_to_output(pins):
    # The late arc of each output: the one without the sdf_cond that marks early times
    arcs = {}
    for name, pin in pins.items():
        if pin[2].get("direction") != "output":
            continue
        for timing in children(pin, "timing"):
            if timing[2].get("timing_type") == "rising_edge" and "sdf_cond" not in timing[2]:
                arcs[(name, timing[2].get("related_pin"))] = table_maximum(timing, ("cell_rise", "cell_fall"))
    return arcs


def clock_tree(pins, kind):
    for pin in pins.values():
        for timing in children(pin, "timing"):
            if timing[2].get("timing_type") == kind:
                return table_maximum(timing, ("cell_rise", "cell_fall"))
    return None


# LEF, NETLIST AND SPEF
def parse_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    signal, supply = set(), {}
    for name, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        use = re.search(r"USE (\w+) ;", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            supply[name] = set(re.findall(r"LAYER (\w+) ;", block))
        else:
            signal.add(name)
    return (macro.group(1) if macro else None), (size.groups() if size else None), signal, supply


def netlist_ports(path, module):
    ports = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", line)
            if declaration:
                names = [name.strip() for name in declaration.group(5).split(",")]
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    bits = range(min(high, low), max(high, low) + 1)
                    ports.update(f"{name}[{bit}]" for name in names for bit in bits)
                else:
                    ports.update(names)
            elif re.match(r"\s*(wire|reg|assign|endmodule|[A-Za-z_\\]\S*\s+\S+\s*\()", line) and ports:
                break
    return ports


def spef_design(path):
    with open(path) as handle:
        head = handle.read(4096)
    match = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
    return match.group(1) if match else None


# FILES
expected = []
for level in LEVELS:
    expected += [view(level, suffix) for suffix in (".gds", ".lef", ".v", ".pins")]
    expected += [view(level, f"_{corner}.lib") for corner in CORNERS]
    expected += [view(level, f"_{corner}.spef") for corner in CORNERS]
    expected += [view(level, f"_{mode}.sdc") for mode in PERIODS]
missing = [path for path in expected if not os.path.isfile(path) or os.path.getsize(path) == 0]
verdict(not missing, f"files: {len(expected) - len(missing)} of {len(expected)} present and not empty"
        + (f"; missing or empty: {', '.join(missing)}" if missing else ""))
if missing:
    print(f"handoff {folder}: FAIL")
    sys.exit(1)

for level in LEVELS:
    # ABSTRACT AND NETLIST
    macro, size, lef_signal, lef_supply = parse_lef(view(level, ".lef"))
    verdict(macro == level, f"{level} lef: macro {macro}, size {' by '.join(size or ('?', '?'))} um")
    supplies = ", ".join(name + " on " + "/".join(sorted(layers)) for name, layers in sorted(lef_supply.items()))
    verdict(set(lef_supply) == {"VDD", "VSS"}, f"{level} lef: supply pins {supplies}")
    ports = netlist_ports(view(level, ".v"), level)
    verdict(ports and ports == lef_signal,
            f"{level} netlist: {len(ports)} port bits, {len(lef_signal)} signal pins in the lef"
            + ("" if ports == lef_signal else f"; differ at {', '.join(sorted(ports ^ lef_signal)[:5])}"))
    pin_bits = sum(int(line.split()[2]) for line in open(view(level, ".pins")).read().splitlines()[3:]
                   if line.split()[1] != "pg")
    verdict(pin_bits == len(lef_signal), f"{level} pins: {pin_bits} signal pins in the DEF's table")

    # TIMING VIEWS
    arcs, insertion, areas = {}, {}, {}
    for corner, (voltage, temperature) in CORNERS.items():
        library = parse_liberty(view(level, f"_{corner}.lib"))
        cells = children(library, "cell")
        cell = cells[0] if len(cells) == 1 else None
        pins = liberty_pins(cell) if cell else {}
        nominal = (float(library[2].get("nom_voltage", "nan")), float(library[2].get("nom_temperature", "nan")))
        verdict(library[1] == [f"{level}_{corner}"] and cell is not None and cell[1] == [level],
                f"{level} {corner} lib: library {library[1][0]}, cells {', '.join(c[1][0] for c in cells)}")
        verdict(abs(nominal[0] - voltage) < 1e-6 and abs(nominal[1] - temperature) < 1e-6,
                f"{level} {corner} lib: {nominal[0]} V, {nominal[1]} C (corner {voltage} V, {temperature} C)")
        supply = {pin[1][0] for pin in children(cell, "pg_pin")} if cell else set()
        verdict(set(pins) == lef_signal and supply == set(lef_supply),
                f"{level} {corner} lib: {len(pins)} pins and {len(supply)} supply pins against the lef"
                + ("" if set(pins) == lef_signal else f"; differ at {', '.join(sorted(set(pins) ^ lef_signal)[:5])}"))
        arcs[corner] = clock_to_output(pins)
        areas[corner] = cell[2].get("area") if cell else None
        insertion[corner] = clock_tree(pins, "max_clock_tree_path")

    # Views of one layout give one area at every corner.
    verdict(None not in areas.values() and len(set(areas.values())) == 1,
            f"{level} lib corners: area " + " / ".join(str(areas[corner]) for corner in CORNERS) + " um2")

    # Corners in order: every clock-to-output arc and the latest insertion shorten from slow to fast.
    common = set(arcs["slow"]) & set(arcs["typical"]) & set(arcs["fast"])
    disordered = sorted(arc for arc in common if not arcs["fast"][arc] < arcs["typical"][arc] < arcs["slow"][arc])
    worst = {corner: max((arcs[corner][arc] for arc in common), default=0) for corner in CORNERS}
    verdict(len(common) > 0 and not disordered and len(common) == len(arcs["slow"]) == len(arcs["fast"]),
            f"{level} lib corners: {len(common)} clock-to-output arcs, latest {worst['slow']:.1f} / "
            f"{worst['typical']:.1f} / {worst['fast']:.1f} ps slow / typical / fast"
            + (f"; out of order at {', '.join(f'{pin} from {clock}' for pin, clock in disordered[:5])}" if disordered else ""))
    ordered = None not in insertion.values() and insertion["fast"] < insertion["typical"] < insertion["slow"]
    verdict(ordered, f"{level} lib corners: latest clock tree path "
            + " / ".join(f"{insertion[corner]:.1f}" if insertion[corner] else "none" for corner in CORNERS) + " ps")

    # PARASITICS AND CONSTRAINTS
    for corner in CORNERS:
        design = spef_design(view(level, f"_{corner}.spef"))
        verdict(design == level, f"{level} {corner} spef: design {design}")
    for mode, period in PERIODS.items():
        text = open(view(level, f"_{mode}.sdc")).read()
        clock = re.search(r"create_clock -name clk -period (\S+) \[get_ports \{clk\}\]", text)
        scan_mode = re.search(r"set_case_analysis (\d) \[get_ports \{scan_mode\}\]", text)
        drivers = len(re.findall(r"^set_driving_cell ", text, re.M))
        verdict(clock is not None and abs(float(clock.group(1)) - period) < 1e-6
                and scan_mode is not None and scan_mode.group(1) == str(int(mode == "shift")) and drivers > 0,
                f"{level} {mode} sdc: clk period {clock.group(1) if clock else 'none'}, scan_mode "
                f"{scan_mode.group(1) if scan_mode else 'free'}, {drivers} input drivers")

# GDS
# The top's GDS must hold the slice's own layout, placed eight times, and only the SRAM may stay empty.
layouts = {}
for level in LEVELS:
    layout = gds.Layout()
    layout.read(view(level, ".gds"))
    layouts[level] = layout
    tops = [cell.name for cell in layout.top_cells()]
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    verdict(tops == [level] and set(empty) <= BLACK_BOXES,
            f"{level} gds: top cell {', '.join(tops)}, {layout.cells()} cells, empty {', '.join(empty) or 'none'}")

slice_layout, top_layout = layouts["pme_slice"], layouts["pme_top"]
slice_own = slice_layout.top_cell()
slice_merged = top_layout.cell("pme_slice")
placed = 0
if slice_merged is not None:
    for instance in top_layout.top_cell().each_inst():
        if instance.cell_index == slice_merged.cell_index():
            placed += instance.size()
same = (slice_merged is not None and slice_merged.child_instances() == slice_own.child_instances()
        and slice_merged.dbbox() == slice_own.dbbox())
verdict(same and placed == SLICES_IN_TOP,
        f"pme_top gds: pme_slice placed {placed} times, "
        + (f"{slice_merged.child_instances()} instances in {slice_merged.dbbox()} against the slice gds's "
           f"{slice_own.child_instances()} in {slice_own.dbbox()}" if slice_merged is not None else "no pme_slice cell"))

passed = all(results)
print(f"handoff {folder}: {'PASS' if passed else 'FAIL'}, {results.count(True)} of {len(results)} checks")
sys.exit(0 if passed else 1)
