#!/usr/bin/env python3
# ============================================================================
# area_table.py : area breakdown document from the area syntheses
# ============================================================================

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

TOP = "v0f"

KINDS = [
    ("multiplier", "multipliers"),
    ("adder", "adders"),
    ("mux", "muxes"),
    ("register", "registers"),
    ("clock_gate", "clock gates"),
    ("other", "other"),
]
KIND_NAMES = [kind for kind, _ in KINDS]
SPLIT_KINDS = ["adder", "clock_gate", "macro", "multiplier", "mux", "other"]

UNITS = [
    ("u_track_loader", "Track loader"),
    ("u_pair_generator", "Pair generator"),
    ("u_pair_fifo", "Pair FIFO"),
    ("u_lane_scheduler", "Lane scheduler and lanes"),
    ("u_selection_unit", "Selection unit"),
    ("u_result_writer", "Result writer"),
    ("u_register_file", "Register file"),
    ("banks", "Bank ports (8)"),
    ("top", "Top"),
]
BANK_PORTS = {f"u_{bank}_{charge}{bank_set}" for bank in ("track", "circle")
              for charge in ("pos", "neg") for bank_set in (0, 1)}

# Rates by unit: hardware rate of release 1.0 and of the working tree, the
# fastest arrival at LANES = 1 and at LANES = 2, and the specification's
# sections that give them, or RTL where it gives none.
RATES = [
    ("Track loader (tracks)", "1 per cycle", "1 per cycle", "1 per cycle", "1 per cycle", "2, 4"),
    ("Pair generator (combinations)", "1 per cycle", "1 per cycle", "n/4 per cycle", "n/4 per cycle", "4, 5"),
    ("Pair FIFO (pair words)", "1 pop per 2 cycles", "1 pop per 2 cycles", "1 per cycle", "1 per cycle",
     "5, RTL (sram_fifo)"),
    ("Lane scheduler (staged pairs)", "1 per 5 cycles", "1 per 5 cycles", "1 per 2 cycles", "1 per 2 cycles",
     "6.1, RTL (sram_fifo)"),
    ("Newton lanes (pairs)", "1 per 8 cycles per lane", "1 per 8 cycles per lane", "1 per 5 cycles",
     "1 per 5 cycles", "6.1, 6.4, 7"),
    ("Selection unit (candidates)", "1 per 4 cycles", "1 per 8/LANES cycles", "1 per 8 cycles",
     "1 per 4 cycles", "6.4, 8"),
    ("Result writer (records)", "1 per cycle", "1 per cycle", "1 per 4 cycles", "1 per 4 cycles", "9, 14.3"),
    ("Bank ports (requests)", "1 per cycle", "1 per cycle", "1 per cycle", "1 per cycle", "12, RTL (sram_port)"),
    ("Register file (APB transfers)", "1 per 2 pclk cycles", "1 per 2 pclk cycles", "1 per 2 pclk cycles",
     "1 per 2 pclk cycles", "10.1"),
]


def fail(message):
    print(f"FAIL area_table: {message}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Reports
# ============================================================================

def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def read_cell_areas(liberty_list):
    areas = {}
    for line in read_text(liberty_list).split():
        text = read_text(Path(line))
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.eE+-]+)', text):
            areas[match.group(1)] = float(match.group(2))
    if not areas:
        fail(f"no cell areas in the libraries of {liberty_list}")
    return areas


# The statistics follow the library reader's messages in the same file.
def read_stat(path):
    text = read_text(path)
    start = text.find("\n{")
    if start < 0:
        fail(f"{path} holds no statistics")
    try:
        stat = json.loads(text[start:])
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    if not isinstance(stat.get("modules"), dict) or not stat["modules"]:
        fail(f"{path} lists no modules")
    return {name.lstrip("\\"): module for name, module in stat["modules"].items()}


def unit_of(module):
    if module == TOP:
        return "top"
    match = re.fullmatch(rf"[^$]+\${TOP}\.(u_\w+)", module)
    if not match:
        return None
    instance = match.group(1)
    if instance in BANK_PORTS:
        return "banks"
    if instance in dict(UNITS):
        return instance
    return None


def split_name(module, modules):
    for kind in SPLIT_KINDS:
        base = module[:-len(kind) - 1]
        if module.endswith("_" + kind) and base in modules:
            return base, kind
    return module, None


def cell_kind(cell_type, module_kind):
    if cell_type.startswith("DFF"):
        return "register"
    if cell_type.startswith("ICG"):
        return "clock_gate"
    if cell_type.startswith("fakeram"):
        return "macro"
    if module_kind in (None, "macro", "clock_gate"):
        return "other"
    return module_kind


# Cells and area by unit and kind, macros apart. Every module must belong to
# a unit, every cell must be mapped, and the areas must add up to yosys's,
# which include those of the submodules.
def breakdown(path, areas):
    modules = read_stat(path)
    table = {unit: {kind: [0, 0.0] for kind in KIND_NAMES} for unit, _ in UNITS}
    macros = {}
    for name, module in modules.items():
        base, module_kind = split_name(name, modules)
        unit = unit_of(base)
        if unit is None:
            fail(f"{path}: module {name} belongs to no unit")
        area_sum = 0.0
        for cell_type, count in module.get("num_cells_by_type", {}).items():
            if cell_type in modules:
                area_sum += count * float(modules[cell_type].get("area", 0))
                continue
            if cell_type.startswith("$"):
                fail(f"{path}: module {name} holds {count} unmapped {cell_type}")
            if cell_type not in areas:
                fail(f"{path}: no library area for {cell_type}")
            area = count * areas[cell_type]
            area_sum += area
            kind = cell_kind(cell_type, module_kind)
            if kind == "macro":
                macros[cell_type] = macros.get(cell_type, 0) + count
                continue
            table[unit][kind][0] += count
            table[unit][kind][1] += area
        if abs(area_sum - float(module.get("area", -1))) > 0.01:
            fail(f"{path}: module {name} adds up to {area_sum:.3f} um2, not {module.get('area')}")
    return table, macros


def read_flat(path, areas):
    text = read_text(path)
    section = text.split(f"=== {TOP} ===")
    if len(section) < 2:
        fail(f"{path} has no section for {TOP}")
    body = section[-1]
    total = re.search(r"^\s+(\d+)\s+\S+\s+cells\s*$", body, re.M)
    chip = re.search(r"Chip area for module '\\?" + TOP + r"': ([0-9.]+)", body)
    if not total or not chip:
        fail(f"{path} gives no cell count or chip area for {TOP}")
    counts = {}
    for match in re.finditer(r"^\s+(\d+)\s+\d[0-9.E+-]*\s+([A-Za-z]\w+)\s*$", body[:chip.start()], re.M):
        if match.group(2) != "cells":
            counts[match.group(2)] = int(match.group(1))
    if sum(counts.values()) != int(total.group(1)):
        fail(f"{path}: cell types add up to {sum(counts.values())}, not {total.group(1)}")
    for cell_type in counts:
        if cell_type not in areas:
            fail(f"{path}: no library area for {cell_type}")
    area = sum(count * areas[cell_type] for cell_type, count in counts.items())
    if abs(area - float(chip.group(1))) > 0.01:
        fail(f"{path}: cells add up to {area:.3f} um2, not {chip.group(1)}")
    macros = {cell_type: count for cell_type, count in counts.items() if cell_type.startswith("fakeram")}
    cells = sum(count for cell_type, count in counts.items() if cell_type not in macros)
    standard_area = sum(counts[cell_type] * areas[cell_type] for cell_type in counts if cell_type not in macros)
    return cells, standard_area, macros


def source_files(directory):
    root = Path(directory) / "src"
    return {str(path.relative_to(root)): path.read_bytes()
            for path in sorted(root.rglob("*")) if path.is_file() and path.name != "origin.txt"}


def changed_files(release_directory, working_directory):
    before, after = source_files(release_directory), source_files(working_directory)
    return sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))


def read_source(directory):
    directory = Path(directory)
    origin = read_text(directory / "src" / "origin.txt").strip()
    if not origin:
        fail(f"{directory}/src/origin.txt is empty")
    areas = read_cell_areas(directory / "kinds" / "liberty.txt")
    kinds, macros = breakdown(directory / "kinds" / "area_stat.json", areas)
    units, unit_macros = breakdown(directory / "units" / "area_stat.json", areas)
    flat_cells, flat_area, flat_macros = read_flat(directory / "flat" / "synth_stat.txt", areas)
    if not macros or macros != unit_macros or macros != flat_macros:
        fail(f"{directory}: the three syntheses hold different macros ({macros}, {unit_macros}, {flat_macros})")
    macro_area = sum(count * areas[cell_type] for cell_type, count in macros.items())
    return {
        "origin": origin,
        "kinds": kinds,
        "units": units,
        "flat": (flat_cells, flat_area),
        "macros": sum(macros.values()),
        "macro_area": macro_area,
    }


# ============================================================================
# Document
# ============================================================================

def unit_total(row):
    return sum(row[kind][0] for kind in KIND_NAMES), sum(row[kind][1] for kind in KIND_NAMES)


def block_total(table):
    cells = sum(unit_total(table[unit])[0] for unit, _ in UNITS)
    area = sum(unit_total(table[unit])[1] for unit, _ in UNITS)
    return cells, area


def kind_total(table, kind):
    return sum(table[unit][kind][0] for unit, _ in UNITS), sum(table[unit][kind][1] for unit, _ in UNITS)


def count(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def change(before, after):
    if before == 0:
        return "new" if after else "0"
    return f"{100.0 * (after - before) / before:+.1f}%"


def share(part, whole):
    return f"{100.0 * part / whole:.0f}%"


def simple_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def kind_table(table):
    header = ["unit", "value"] + [name for _, name in KINDS] + ["total"]
    rows = []
    for unit, name in UNITS + [("total", "Total")]:
        if unit == "total":
            cells = [kind_total(table, kind) for kind in KIND_NAMES]
            whole = block_total(table)
        else:
            cells = [tuple(table[unit][kind]) for kind in KIND_NAMES]
            whole = unit_total(table[unit])
        rows.append([name, "cells"] + [count(value[0]) for value in cells] + [count(whole[0])])
        rows.append([name, "um2"] + [area(value[1]) for value in cells] + [area(whole[1])])
    return simple_table(header, rows)


def heading(number, title, underline="="):
    text = f"{number} {title}"
    return f"{text}\n{underline * len(text)}"


def kind_name(kind):
    return dict(KINDS)[kind]


# Units whose RTL the two sources share, when only the selection unit's
# files, the top and the design file differ
def shared_units(changed):
    if all(name.startswith("rtl/selection_") or name in ("rtl/v0f.sv", "design.json") for name in changed):
        return [(unit, name) for unit, name in UNITS if unit not in ("u_selection_unit", "top")]
    return []


def document(release, working, changed):
    release_cells, release_area = block_total(release["kinds"])
    working_cells, working_area = block_total(working["kinds"])
    flat_cells, flat_area = release["flat"]
    unit_cells, unit_area = block_total(release["units"])

    lanes = unit_total(release["kinds"]["u_lane_scheduler"])
    selection_before = unit_total(release["kinds"]["u_selection_unit"])
    selection_after = unit_total(working["kinds"]["u_selection_unit"])
    largest = max(KIND_NAMES, key=lambda kind: kind_total(release["kinds"], kind)[1])
    largest_area = kind_total(release["kinds"], largest)[1]
    selection_largest = release["kinds"]["u_selection_unit"][largest][1]
    selection_multipliers = (release["kinds"]["u_selection_unit"]["multiplier"][1],
                             working["kinds"]["u_selection_unit"]["multiplier"][1])

    out = []
    out.append(".. " + "=" * 76)
    out.append(".. area_breakdown.rst : standard-cell area by unit and kind")
    out.append(".. " + "=" * 76)
    out.append("..")
    out.append(".. Generated by make area-breakdown from scripts/area_breakdown.tcl and")
    out.append(".. scripts/area_table.py. Edit those, not this file.")
    out.append(f".. Release 1.0 column: {release['origin']}.")
    out.append(f".. Working tree column: {working['origin']}.")
    out.append("")
    out.append("=" * 30)
    out.append("Kalispella-V0F area breakdown")
    out.append("=" * 30)
    out.append("")

    out.append(heading("1.", "Design"))
    out.append("")
    out.append(
        f"At release 1.0 the block synthesizes flat to {count(flat_cells)} standard cells "
        f"({area(flat_area)} um2). Mapped by unit and by kind of logic it holds "
        f"{count(release_cells)} cells ({area(release_area)} um2), {change(flat_cells, release_cells)} "
        "in count, because no logic is merged across the boundaries and because ABC's result "
        "moves with the order of its input (section 2.2). The lane "
        f"scheduler with its lanes and the selection unit hold {share(lanes[1] + selection_before[1], release_area)} "
        f"of that area. The largest kind is {kind_name(largest)}, with {share(largest_area, release_area)} of "
        f"the block and {share(selection_largest, selection_before[1])} of the selection unit.")
    out.append("")
    out.append(
        f"The working tree synthesizes flat to {count(working['flat'][0])} cells "
        f"({area(working['flat'][1])} um2, {change(flat_area, working['flat'][1])} in area) and maps "
        f"by unit and kind to {count(working_cells)} cells ({area(working_area)} um2, "
        f"{change(release_area, working_area)}). Its selection unit holds {count(selection_after[0])} "
        f"cells against {count(selection_before[0])} ({change(selection_before[1], selection_after[1])} "
        f"in area), and the multipliers in it {area(selection_multipliers[1])} um2 against "
        f"{area(selection_multipliers[0])}. Every figure is from synthesis at ``LANES = 1``, before "
        "the scan swap.")
    out.append("")
    out.append("The two columns come from these sources:")
    out.append("")
    out.append(f"* release 1.0: {release['origin']}")
    out.append(f"* working tree: {working['origin']}")
    out.append("")

    out.append(heading("2.", "Synthesis"))
    out.append("")
    out.append(heading("2.1", "Method", "-"))
    out.append("")
    out.append(
        "The block is synthesized with the flow's own reading, generic passes, flip-flop mapping, "
        "ABC delay script, ASAP7 LVT SS libraries and dont-use list. Unlike the flat synthesis, "
        "every unit instance of the top keeps a module of its own, and every opt pass also runs "
        "opt_hier, which carries constants, unused outputs and tied signals across module "
        "boundaries. Before mapping, the cells of each unit are moved into one submodule per "
        "kind, so every figure below is a count of mapped cells with their Liberty area. The "
        f"{release['macros']} SRAM macros ({area(release['macro_area'])} um2) are left out of "
        "every figure.")
    out.append("")
    out.append("The kinds are defined by the word-level cells that they hold.")
    out.append("")
    out.append(simple_table(["kind", "cells"], [
        ["multipliers", "``$mul`` and ``$macc`` with products, Booth rows, and the gates of the multiplier"],
        ["", "modules (``selection_multiplier``, ``selection_compressor``, ``carry_save_tree``,"],
        ["", "``step_multiplier_array``) other than adds, compares and selects"],
        ["adders", "``$add``, ``$sub``, ``$alu``, ``$macc`` without products, ``$lt`` and the other compares"],
        ["muxes", "``$mux``, ``$pmux``, ``$bmux``, ``$shiftx`` and the shifters"],
        ["registers", "flip-flop cells, counted by cell type"],
        ["clock gates", "ICG cells"],
        ["other", "every other gate, the ties and the top's port buffers"],
    ]))
    out.append("")
    out.append(
        "A flip-flop is mapped with the logic that reads it, so the inverter on its QN output "
        "and its enable and reset gates count with that logic. Partial products formed inline "
        "(the squares of the pair generator, the operand select of the lane arrays) count under "
        "the kind of their own cells.")
    out.append("")

    out.append(heading("2.2", "Boundaries", "-"))
    out.append("")
    out.append(
        "A module boundary stops ABC from restructuring across it. The table gives the count of "
        "each source flat, with the units kept whole, and split by unit and kind.")
    out.append("")
    rows = []
    for label, source in (("release 1.0", release), ("working tree", working)):
        flat = source["flat"]
        units = block_total(source["units"])
        kinds = block_total(source["kinds"])
        rows.append([label, "cells", count(flat[0]), count(units[0]), change(flat[0], units[0]),
                     count(kinds[0]), change(flat[0], kinds[0])])
        rows.append([label, "um2", area(flat[1]), area(units[1]), change(flat[1], units[1]),
                     area(kinds[1]), change(flat[1], kinds[1])])
    out.append(simple_table(["source", "value", "flat", "by unit", "over flat", "by unit and kind", "over flat"], rows))
    out.append("")
    out.append(
        f"At release 1.0, keeping the units whole gives {count(unit_cells - flat_cells)} cells more "
        f"than the flat synthesis ({change(flat_cells, unit_cells)}), and splitting them by kind a "
        f"further {count(release_cells - unit_cells)} ({change(unit_cells, release_cells)}). Note that the "
        "kind figures carry the cost of their own boundaries, which the table below gives by unit.")
    out.append("")
    rows = []
    for unit, name in UNITS:
        row = [name]
        for source in (release, working):
            whole = unit_total(source["units"][unit])[0]
            split = unit_total(source["kinds"][unit])[0]
            row += [count(whole), count(split), change(whole, split)]
        rows.append(row)
    out.append(simple_table(["unit", "1.0 whole", "1.0 split", "change", "tree whole", "tree split", "change"], rows))
    out.append("")
    shared = shared_units(changed)
    spreads = []
    for unit, name in shared:
        for run, label in (("units", "whole"), ("kinds", "split")):
            before = unit_total(release[run][unit])[0]
            after = unit_total(working[run][unit])[0]
            if before >= 1000:
                spreads.append((abs(after - before) / before, name, label, before, after))
    quoted = [f"``{name}``" for name in changed]
    files = ", ".join(quoted[:-1]) + " and " + quoted[-1] if len(quoted) > 1 else "".join(quoted) or "no file"
    if spreads:
        spread, name, label, before, after = max(spreads)
        out.append(
            f"Between the two sources only {files} differ, so every unit but the selection unit "
            f"holds the same logic in both, and its counts agree within {100.0 * spread:.0f}% "
            f"({name.lower()}, {label}: {count(before)} against {count(after)} cells). The script "
            "hands every module to ABC in an order fixed by name, which keeps the same logic mapping "
            "alike. In trial runs made outside make, before that order was fixed, the track loader "
            "mapped whole gave counts up to 18% apart from the same logic, so a difference of that "
            "size between two units says little about their logic.")
    else:
        out.append(
            f"Between the two sources {files} differ. ABC's result also moves with the order of "
            "its input, so a difference of a few percent between two figures is not significant.")
    out.append("")

    out.append(heading("3.", "Release 1.0"))
    out.append("")
    out.append(f"Release 1.0 ({release['origin']}) maps by unit and kind as below.")
    out.append("")
    out.append(kind_table(release["kinds"]))
    out.append("")

    out.append(heading("4.", "Working tree"))
    out.append("")
    out.append(f"The working tree ({working['origin']}) maps by unit and kind as below.")
    out.append("")
    out.append(kind_table(working["kinds"]))
    out.append("")

    out.append(heading("5.", "Change by unit"))
    out.append("")
    out.append("The split totals of each unit compare as below.")
    out.append("")
    rows = []
    for unit, name in UNITS + [("total", "Total")]:
        if unit == "total":
            before, after = block_total(release["kinds"]), block_total(working["kinds"])
        else:
            before, after = unit_total(release["kinds"][unit]), unit_total(working["kinds"][unit])
        rows.append([name, count(before[0]), count(after[0]), change(before[0], after[0]),
                     area(before[1]), area(after[1]), change(before[1], after[1])])
    out.append(simple_table(["unit", "1.0 cells", "tree cells", "change", "1.0 um2", "tree um2", "change"], rows))
    out.append("")

    out.append(heading("6.", "Rates"))
    out.append("")
    out.append(
        "Each unit's hardware rate is set below against the fastest rate at which work can "
        "reach it, at each lane count, in ``clk`` cycles unless marked. The last column gives "
        "the sections of the specification that state them, and RTL where a figure is taken "
        "from the RTL because the specification gives none. For the pair generator, ``n`` is "
        "the track count of an event, which the loader stores in ``n`` cycles and which gives "
        "up to ``n^2/4`` combinations. A lane admits at most one pair every 8 cycles and spends "
        "``8k`` cycles on a pair of ``k`` steps.")
    out.append("")
    out.append(simple_table(["unit (work)", "release 1.0", "working tree", "reaches it, LANES = 1",
                             "reaches it, LANES = 2", "source"], [list(row) for row in RATES]))
    out.append("")
    out.append(
        "At ``LANES = 1`` the release 1.0 selection unit is built for twice the rate at which "
        "candidates can reach it, and the working tree's unit matches the lanes at both counts. "
        "At ``LANES = 2`` the staging, at one pair every 5 cycles, limits the lanes only when "
        "pairs end after one step.")
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Write the area breakdown document.")
    parser.add_argument("--release", required=True, help="folder of the release 1.0 syntheses")
    parser.add_argument("--working", required=True, help="folder of the working tree syntheses")
    parser.add_argument("--output", required=True, help="document to write")
    arguments = parser.parse_args()

    release = read_source(arguments.release)
    working = read_source(arguments.working)
    changed = changed_files(arguments.release, arguments.working)
    Path(arguments.output).write_text(document(release, working, changed))
    print(f"area_table: wrote {arguments.output}")


if __name__ == "__main__":
    main()
