# ============================================================================
# stream_gds.py  Final DEF to GDS with cell and macro layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
MACROS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
CELL_LEF = [os.path.join(PLATFORM, "lef", name + ".lef") for name in ["sg13g2_stdcell"] + MACROS]
LEF_FILES = [TECH_LEF] + CELL_LEF
GDS_FILES = [os.path.join(PLATFORM, "gds", name + ".gds") for name in ["sg13g2_stdcell"] + MACROS]
VIA_PREFIX = "VIA_"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="jrp")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# DEF and LEF contents
# ----------------------------------------------------------------------------

def read_def(def_file, via_names):
    masters = {}
    used_vias = {}
    section = None
    via_pattern = re.compile(r"\)\s+([A-Za-z_][\w\[\]]*)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("END "):
                section = None
                continue
            keyword = line.split(" ", 1)[0]
            if keyword in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS"):
                section = keyword
                continue
            text = line.strip()
            if section == "COMPONENTS" and text.startswith("- "):
                master = text.split()[2]
                masters[master] = masters.get(master, 0) + 1
            elif section == "VIAS" and text.startswith("- "):
                via_names.add(text.split()[1])
            elif section in ("NETS", "SPECIALNETS"):
                for name in via_pattern.findall(text):
                    if name in via_names:
                        used_vias[name] = used_vias.get(name, 0) + 1
    return masters, used_vias


def lef_vias(lef_file):
    with open(lef_file) as handle:
        text = handle.read()
    return {match.group(1) for match in re.finditer(r"^\s*VIA\s+(\S+)", text, re.MULTILINE | re.IGNORECASE)}


def kit_cells(gds_files):
    names = set()
    empty = set()
    for path in gds_files:
        layout = db.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            names.add(cell.name)
            if cell.is_empty():
                empty.add(cell.name)
    return names, empty


# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    failures = []

    for path in LEF_FILES + GDS_FILES:
        if not os.path.isfile(path):
            print(f"FAIL missing kit file {path}")
            return 1

    # The technology file's relative LEF and map paths would count from the
    # DEF's folder, and a LEF that is not found costs only a warning and the
    # vias. Every path is therefore given here in full.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    config.lef_files = LEF_FILES
    config.read_lef_with_def = False
    config.via_cellname_prefix = VIA_PREFIX

    masters, used_vias = read_def(arguments.def_file, lef_vias(TECH_LEF))
    kit_names, kit_empty = kit_cells(GDS_FILES)

    # DEF with LEF abstracts
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"FAIL top cell {arguments.top} not found in {arguments.def_file}")
        return 1

    # A kit cell of the same name as a via cell would be merged into it
    for cell in layout.each_cell():
        if cell.name.startswith(VIA_PREFIX) and cell.name in kit_names:
            failures.append(f"via cell {cell.name} also exists in the kit layouts")

    # Abstracts are emptied for the kit layouts to fill, and via cells stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(VIA_PREFIX):
            cell.clear()
    for path in GDS_FILES:
        layout.read(path)

    # Top cell tree alone, without the kit's unused cells
    final = db.Layout()
    final.dbu = layout.dbu
    final_top = final.create_cell(arguments.top)
    final_top.copy_tree(layout.cell(arguments.top))
    cells = {cell.name: cell for cell in final.each_cell()}

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------

    for master, count in sorted(masters.items()):
        cell = cells.get(master)
        if cell is None or cell.is_empty():
            failures.append(f"cell {master} ({count} instances) has no layout")

    # A few subcells of the SRAM layouts are empty in the kit itself
    for cell in final.each_cell():
        if cell.is_empty() and cell.name not in kit_empty:
            failures.append(f"cell {cell.name} is empty")
        if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
            failures.append(f"cell {cell.name} is not placed")

    placed = {}
    for instance in final_top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    instances = sum(masters.values())
    components = sum(count for name, count in placed.items() if not name.startswith(VIA_PREFIX))
    if components != instances:
        failures.append(f"{components} instances in the layout, {instances} in the DEF")

    via_cells = sum(count for name, count in placed.items() if name.startswith(VIA_PREFIX))
    if not used_vias:
        failures.append("the DEF routing uses no vias")
    elif via_cells != sum(used_vias.values()):
        failures.append(f"{via_cells} vias in the layout, {sum(used_vias.values())} in the DEF")
    for name, count in sorted(used_vias.items()):
        cell = cells.get(VIA_PREFIX + name)
        if cell is None or cell.is_empty():
            failures.append(f"via {name} ({count} uses) has no layout")
        elif placed.get(cell.name, 0) == 0:
            failures.append(f"via {name} ({count} uses) is not placed")

    final.write(arguments.gds_file)

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    print(f"top {arguments.top}  masters {len(masters)}  instances {instances}")
    print(f"vias {len(used_vias)} kinds  {sum(used_vias.values())} uses in the DEF  {via_cells} placed")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {arguments.gds_file}: every master and via has its layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
