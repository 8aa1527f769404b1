# The hand-off GDS against both levels' final DEF: one top cell, the partition's layout in place with every
# component of its DEF, and the macros as empty cells of their own names.
# klayout -zz -rd gds=GDS -rd top_def=DEF -rd partition_def=DEF -rd empty=RE -r THIS

import re
import sys
from collections import Counter

import pya

failed = []


def result(name, ok, detail):
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failed.append(name)


def components(path):
    """Design name, die size in microns and the count of components by master."""
    masters = Counter()
    design = None
    units = None
    die = None
    inside = False
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.startswith("- "):
                masters[line.split()[2]] += 1
    if design is None or die is None or not masters:
        print("FAIL def: %s could not be read" % path)
        sys.exit(1)
    return design, die, masters


def instances(layout, cell):
    """Instances of a cell by the name of their cell, vias left out. The merge renames a library cell that
    both levels' layouts bring (BUFx4_ASAP7_75t_L$1), so the suffix is dropped."""
    found = Counter()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith("VIA"):
            found[re.sub(r"\$\d+$", "", name)] += instance.size()
    return found


top_name, die, top_masters = components(top_def)
partition_name, _, partition_masters = components(partition_def)
allowed_empty = re.compile(empty)

layout = pya.Layout()
layout.read(gds)

# One top cell of the die's size
tops = layout.top_cells()
top = tops[0] if len(tops) == 1 else None
size = (top.bbox().width() * layout.dbu, top.bbox().height() * layout.dbu) if top else (0, 0)
result("top", top is not None and top.name == top_name and all(abs(a - b) < 0.001 for a, b in zip(size, die)),
       "top cells %s, %.3f x %.3f um for a die of %.3f x %.3f um"
       % (" ".join(cell.name for cell in tops[:5]), size[0], size[1], die[0], die[1]))
if top is None:
    sys.exit(1)

# Every component of both DEFs placed in its level's cell
for level, masters in ((top_name, top_masters), (partition_name, partition_masters)):
    cell = layout.cell(level)
    placed = instances(layout, cell) if cell else Counter()
    missing = masters - placed
    extra = placed - masters
    result(level, cell is not None and not missing and not extra,
           "%d instances of %d masters against %d components in the DEF%s"
           % (sum(placed.values()), len(placed), sum(masters.values()),
              "" if not (missing or extra) else ", missing %s, extra %s"
              % (dict(list(missing.items())[:4]), dict(list(extra.items())[:4]))))

# Every cell has a layout, except the macros, which the kit gives none and which stay empty cells
empty_cells = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
unexpected = [name for name in empty_cells if not allowed_empty.match(name)]
macros = {name: count for name, count in partition_masters.items() if allowed_empty.match(name)}
copies = [layout.cell(index).name for index in top.called_cells()
          if re.search(r"\$\d+$", layout.cell(index).name) and not layout.cell(index).name.startswith("VIA")]
result("cells", not unexpected and sorted(macros) == empty_cells,
       "empty cells %s, placed %s times, and no other"
       % (" ".join(empty_cells) or "none", " and ".join(str(count) for count in macros.values()) or "no"))
result("copies", not copies, "%d library cells come twice, renamed in the partition%s"
       % (len(copies), ": " + " ".join(sorted(copies)[:4]) if copies else ""))

print("check_handoff_gds: %d failed%s" % (len(failed), " (%s)" % " ".join(failed) if failed else ""))
sys.exit(1 if failed else 0)
