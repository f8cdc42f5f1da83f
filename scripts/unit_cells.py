#!/usr/bin/env python3
import argparse
import re
import sys

# UNITS
# Each unit is one module of the RTL, with every module below it merged in
# by synthesis. The level's own module holds the wiring between units. The
# planned figure is the specification's count for the unit at synthesis, and
# the reason what sets the unit's count as built.
UNITS = {
    "rob_slice": [
        ("rob_slice", "slice ports and wiring", 60, "buffers between units"),
        ("rob_slice_input", "input FIFO", 2970, "8 x 65 bits, one entry a credit"),
        ("rob_slice_command", "command queue, S1 select", 900, "4 clears x 33 bits, depth not derived"),
        ("rob_slice_context", "context table, S2, S3", 1780, "4 register files, 3 bypassed contexts"),
        ("rob_slice_classify", "classify, S4 loop", 2420, "offset compares, head advance, job register"),
        ("rob_slice_pool", "segment pool", 7640, "48 x 27 bits, free list, bitmap read"),
        ("rob_slice_timer", "timer wheel, low water", 3640, "48 expiry compares, three 48-way picks"),
        ("rob_slice_counters", "front-end counters", 1090, "six 32-bit counters"),
        ("rob_slice_back", "back-end counters", 1900, "ten 32-bit counters"),
        ("rob_slice_jobs", "job order, detach queue", 2300, "32 x 22 bits, depth derived"),
        ("rob_slice_release", "release engine", 2560, "32 + 1 jobs x 75 bits"),
        ("rob_slice_spill", "spill engine", 2980, "8 + 1 jobs x 69 bits, PSN-order mask"),
        ("rob_slice_banks", "bank scheduler, descriptor banks", 16230, "4 x 8 writes x 87 bits, forwarding"),
        ("rob_slice_release_output", "release output", 1100, "S6, S7, port register, SEC-DED decode"),
        ("rob_slice_spill_output", "spill output", 1070, "S6, S7, port register, SEC-DED decode"),
        ("rob_ring_node_slice", "ring node, crossings", 5050, "391-bit snapshot in both clocks"),
    ],
    "rob_top": [
        ("rob_top", "top wiring, 8 slices", 70, "buffers, the slices as blocks"),
        ("rob_top_reset", "reset synchronisers", 70, "2 synchronisers, pipelined copies"),
        ("rob_top_arrival", "arrival port, credits", 590, "68-bit port register, 8 credit counters"),
        ("rob_top_release_merge", "release merge, two halves", 9440, "8 x 8 x 66 bits, 6 a slice needed"),
        ("rob_top_release_port", "release root, port", 2960, "two skid stages, port with spare"),
        ("rob_top_spill_merge", "spill merge, two halves", 7630, "8 x 4 x 69 bits, one entry a credit"),
        ("rob_top_spill_packer", "spill root, record store", 4940, "16 x 72 bits, one burst"),
        ("rob_top_axi_master", "AXI4 master, W port", 4260, "289-bit W register with spare"),
        ("rob_ring_node_top", "ring head, crossings", 3290, "configuration and counters in both clocks"),
        ("rob_top_ring_return", "ring return", 290, "two 47-bit stages"),
    ],
}

# REV B
# Variant b sets SACK_EXPORT, which adds the SACK source to the slice and
# the SACK merge to the top. Both stand in generate blocks of the level's own
# module, so they count into its unit, and the ring nodes gain the SACK
# counters. The plan gives rev B's additions as one figure a level (4,400 a
# slice, 1,900 at the top), put here against the level's own unit.
REV_B = {
    "rob_slice": {
        "rob_slice": ("slice wiring, SACK source", 60 + 4400, "48 x 24-bit head copies, tick read, 8 x 48-bit queue"),
        "rob_ring_node_slice": ("ring node, crossings", 5050, "455-bit snapshot in both clocks"),
    },
    "rob_top": {
        "rob_top": ("top wiring, SACK merge", 70 + 1900, "8 x 6 x 49-bit buffers, two halves, root, port"),
        "rob_ring_node_top": ("ring head, crossings", 3290, "configuration and counters in both clocks"),
    },
}

# The ring node's module name carries SACK_EXPORT, which tells the variant
# that a report was synthesised from.
RING_NODES = {"rob_slice": "rob_ring_node_slice", "rob_top": "rob_ring_node_top"}

# Units built from one module with different parameters, named after the
# instance that holds them (parent/instance=unit).
RENAMES = {
    "rob_slice": [
        "rob_slice_back/u_release_output=rob_slice_release_output",
        "rob_slice_back/u_spill_output=rob_slice_spill_output",
    ],
    "rob_top": [
        "rob_top/u_release_west=rob_top_release_merge",
        "rob_top/u_spill_west=rob_top_spill_merge",
    ],
}

# Hardened blocks and macros are counted apart from the unit's logic.
MACRO_PATTERN = re.compile(r"^(fakeram_|fakeregfile_|rob_slice$)")
FLOP_PATTERN = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE_PATTERN = re.compile(r"^ICG")

FLAT_GAP_PCT = 10.0

# Lines of a module section other than cells, by their name column
SECTION_TOTALS = {"wires", "wire bits", "public wires", "public wire bits", "ports", "port bits",
                  "memories", "memory bits", "processes"}


class ReportError(Exception):
    pass


def level_units(level, variant):
    if variant == "a":
        return UNITS[level]
    changes = REV_B[level]
    return [(module, *changes[module]) if module in changes else (module, label, planned, reason)
            for module, label, planned, reason in UNITS[level]]


def report_variant(level, modules):
    names = [name for name in modules if module_base(name) == RING_NODES[level]]
    if len(names) != 1:
        raise ReportError(f"the report holds {len(names)} modules {RING_NODES[level]}, so its variant is unknown")
    if names[0] == RING_NODES[level]:
        return "a"
    match = re.search(r"\\SACK_EXPORT=s32'([01]+)(?:\\|$)", names[0])
    if not match:
        raise ReportError(f"cannot read SACK_EXPORT from module {names[0]}, so the report's variant is unknown")
    return "b" if int(match.group(1), 2) else "a"


def module_base(name):
    match = re.match(r"^(?:\$paramod(?:\$[0-9a-f]+)?\\)?([A-Za-z_][A-Za-z0-9_]*)", name)
    return match.group(1) if match else name


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")

    modules = {}
    hierarchy_top = None
    hierarchy_cells = None
    current = None
    state = "preamble"
    count_line = re.compile(r"^\s+(\d+)\s+(\S+)\s+(.+?)\s*$")

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        header = re.match(r"^=== (.+) ===$", line)

        if header:
            name = header.group(1)
            if name == "design hierarchy":
                state = "hierarchy"
            else:
                if name in modules:
                    raise ReportError(f"{where}: module {name} appears twice")
                current = {"cells": None, "types": {}, "submodules": {}}
                modules[name] = current
                state = "module"
            continue

        if not line.strip():
            if state in ("cells", "submodules"):
                state = "module_end"
            continue

        if state == "preamble":
            if line.startswith("Found gzip magic") or re.match(r"^\d+\. Printing statistics\.$", line):
                continue
            raise ReportError(f"{where}: unparsed line before the first module: {line.strip()}")

        if re.match(r"^\s+[+|]", line):
            continue
        if re.match(r"^\s+Chip area for (top )?module ", line) or \
                re.match(r"^\s+of which used for sequential elements", line):
            continue

        if state == "hierarchy" and re.match(r"^\s+-\s+-\s+\S", line):
            continue
        match = count_line.match(line)
        if not match:
            raise ReportError(f"{where}: unparsed line: {line.strip()}")
        count = int(match.group(1))
        area = match.group(2)
        name = match.group(3)

        if state == "hierarchy":
            if hierarchy_top is None:
                hierarchy_top = name
            elif name == "cells":
                hierarchy_cells = count
            continue

        if state not in ("module", "cells", "submodules"):
            raise ReportError(f"{where}: unexpected line after the end of a module: {line.strip()}")

        if name in SECTION_TOTALS:
            continue
        if name == "cells":
            current["cells"] = count
            state = "cells"
        elif name == "submodules":
            state = "submodules"
        elif state == "cells":
            if area == "-":
                raise ReportError(f"{where}: cell line without an area: {line.strip()}")
            current["types"][name] = current["types"].get(name, 0) + count
        elif state == "submodules":
            current["submodules"][name] = current["submodules"].get(name, 0) + count
        else:
            raise ReportError(f"{where}: cell line before the cell count: {line.strip()}")

    if not modules:
        raise ReportError(f"{path}: no module statistics")
    if hierarchy_top is None or hierarchy_cells is None:
        raise ReportError(f"{path}: no design hierarchy section, so the report is not hierarchical")

    for name, module in modules.items():
        if module["cells"] is None:
            raise ReportError(f"{path}: module {name} has no cell count")
        listed = sum(module["types"].values())
        if listed != module["cells"]:
            raise ReportError(f"{path}: module {name} lists {listed} cells against its count of {module['cells']}")
        for submodule in module["submodules"]:
            if submodule not in modules:
                raise ReportError(f"{path}: module {name} holds {submodule}, which has no statistics")

    return modules, hierarchy_top, hierarchy_cells


def flat_cell_count(path):
    """Cell count of the top module of a flat report."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    counts = re.findall(r"^\s+(\d+)\s+\S+\s+cells$", text, re.MULTILINE)
    if len(counts) != 1 or "=== design hierarchy ===" in text:
        raise ReportError(f"{path}: not a flat report with one cell count")
    return int(counts[0])


def classify(types):
    split = {"flops": 0, "logic": 0, "gates": 0, "macros": 0}
    for name, count in types.items():
        if MACRO_PATTERN.match(name):
            split["macros"] += count
        elif FLOP_PATTERN.match(name):
            split["flops"] += count
        elif GATE_PATTERN.match(name):
            split["gates"] += count
        else:
            split["logic"] += count
    return split


def unit_table(level, units, modules, top):
    unit_modules = {module for module, _, _, _ in units}
    if module_base(top) != level:
        raise ReportError(f"the report's top is {top}, not {level}")

    # Instances of each module, walking down from the top. A unit module
    # starts a unit of its own, and every other module counts into the unit
    # above it.
    totals = {module: {"flops": 0, "logic": 0, "gates": 0, "macros": 0, "instances": 0} for module in unit_modules}

    def walk(name, multiplier, unit):
        base = module_base(name)
        if base in unit_modules and base != unit:
            unit = base
            totals[unit]["instances"] += multiplier
        split = classify(modules[name]["types"])
        for key in ("flops", "logic", "gates", "macros"):
            totals[unit][key] += split[key] * multiplier
        for submodule, count in modules[name]["submodules"].items():
            walk(submodule, multiplier * count, unit)

    totals[level]["instances"] = 1
    walk(top, 1, level)

    rows = []
    for module, label, planned, reason in units:
        unit = totals[module]
        if unit["instances"] == 0:
            raise ReportError(f"unit {module} is not in the report")
        total = unit["flops"] + unit["logic"] + unit["gates"] + unit["macros"]
        rows.append((module, label, unit["instances"], unit["flops"], unit["logic"], unit["gates"],
                     unit["macros"], total, planned, reason))

    return rows


def rst_table(rows, hierarchy_cells):
    headings = ("unit", "n", "flops", "logic", "clock gates", "macros", "total", "planned", "reason")
    body = []
    for _, label, instances, flops, logic, gates, macros, total, planned, reason in rows:
        body.append((label, str(instances), f"{flops:,}", f"{logic:,}", str(gates), str(macros),
                     f"{total:,}", f"{planned:,}", reason))
    sums = [sum(row[index] for row in rows) for index in (3, 4, 5, 6, 7, 8)]
    body.append(("total", "", f"{sums[0]:,}", f"{sums[1]:,}", str(sums[2]), str(sums[3]),
                 f"{sums[4]:,}", f"{sums[5]:,}", ""))
    if sums[4] != hierarchy_cells:
        raise ReportError(f"the units add up to {sums[4]} cells against the report's {hierarchy_cells}")

    widths = [max(len(heading), *(len(row[index]) for row in body)) for index, heading in enumerate(headings)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    for row in body:
        if row[0] == "total":
            lines.append(rule.replace("=", "-"))
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines), sums[4]


def main():
    parser = argparse.ArgumentParser(description="Cells of each unit of a level, from a synthesis "
                                     "stat report in which the units kept their hierarchy.")
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("--variant", choices=("a", "b"), default="a", help="variant a (rev A) or b (rev B)")
    parser.add_argument("report", nargs="?", help="stat report of the synthesis that kept the units")
    parser.add_argument("--flat", help="stat report of the level's flat synthesis, to compare totals")
    parser.add_argument("--modules", action="store_true", help="print the unit modules and exit")
    parser.add_argument("--renames", action="store_true", help="print the unit renames and exit")
    arguments = parser.parse_args()

    if arguments.modules:
        print(" ".join(module for module, _, _, _ in level_units(arguments.level, arguments.variant)
                       if module != arguments.level))
        return 0
    if arguments.renames:
        print(" ".join(RENAMES[arguments.level]))
        return 0
    if not arguments.report:
        parser.error("a report is needed")

    try:
        modules, top, hierarchy_cells = read_report(arguments.report)
        variant = report_variant(arguments.level, modules)
        if variant != arguments.variant:
            raise ReportError(f"the report is of variant {variant}, not {arguments.variant}")
        rows = unit_table(arguments.level, level_units(arguments.level, arguments.variant), modules, top)
        table, total = rst_table(rows, hierarchy_cells)
        print(table)
        if arguments.flat:
            flat = flat_cell_count(arguments.flat)
            gap = 100.0 * (total - flat) / flat
            print(f"\nunit_cells {arguments.level}: units {total:,} cells, flat synthesis {flat:,} cells, {gap:+.1f}%")
            # Each unit is mapped on its own, which reads a few percent above
            # the flat count. A larger gap means the units were not the only
            # modules kept.
            if abs(gap) > FLAT_GAP_PCT:
                raise ReportError(f"the units are {gap:+.1f}% from the flat synthesis, more than {FLAT_GAP_PCT}%")
    except ReportError as error:
        print(f"FAIL unit_cells {arguments.level}: {error}", file=sys.stderr)
        return 1
    print(f"unit_cells {arguments.level}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
