import sys

import klayout.db as db

path, out = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)

tops = [cell.name for cell in layout.top_cells()]
rows = [("tops", " ".join(tops))]
if len(tops) == 1:
    top = layout.top_cell()
    box = top.dbbox()
    rows.append(("box", f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("fakeregfile") and cell.bbox().empty())
    drawn = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("fakeregfile") and not cell.bbox().empty())
    rows.append(("empty_macros", " ".join(empty)))
    rows.append(("drawn_macros", " ".join(drawn)))
    rows.append(("macro_instances", str(sum(1 for instance in top.each_inst() if instance.cell.name.startswith("fakeregfile")))))

with open(out, "w") as channel:
    for key, value in rows:
        channel.write(f"{key}\t{value}\n")
