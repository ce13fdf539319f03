#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

import klayout.db as db

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


# run-time copy of the platform's technology, with the LEFs that the DEF needs
# the paths are absolute, because KLayout resolves relative ones from the DEF's folder
def technology(platform, work, lefs):
    work.mkdir(parents=True, exist_ok=True)
    source = platform / "KLayout" / "asap7.lyt"
    text = source.read_text()
    listing = "".join(f"<lef-files>{path.resolve()}</lef-files>" for path in lefs)
    text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: listing, text, count=1)
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{work.resolve()}</base-path>", text)
    copy = work / "asap7.lyt"
    copy.write_text(text)
    shutil.copyfile(platform / "KLayout" / "asap7.lyp", work / "asap7.lyp")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Stream the final DEF to GDS with the kit's cell layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default=os.environ.get("DESIGN", "peebles_ecc"))
    args = parser.parse_args()

    platform = Path(os.environ["PLATFORM_DIR"])
    tags = [VT_TAGS[vt] for vt in os.environ["FLOW_VT"].split()]
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in tags]
    lefs += [Path(os.environ["SRAM_LEF"])]
    cell_layouts = [platform / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds" for tag in tags]
    for path in lefs + cell_layouts + [Path(args.def_file)]:
        if not path.exists():
            print(f"gds: {path} is missing")
            return 1

    out = Path(args.out)
    tech = db.Technology()
    tech.load(str(technology(platform, out.parent / "klayout", lefs)))
    options = tech.load_layout_options

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        print(f"gds: the DEF has no cell {args.top}")
        return 1
    top_index = layout.cell(args.top).cell_index()

    # the cells from the LEFs are emptied and filled from the kit's GDS; KLayout names the
    # LEF vias VIA_*, and those stay
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_layouts:
        layout.read(str(path))

    # only the design's own tree goes into the stream
    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = 0
    allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed.match(cell.name):
                print(f"gds: {cell.name} has no layout in the kit and stays an abstract")
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}")
            errors += 1
    if errors:
        return 1

    result.write(str(out))
    print(f"gds: wrote {out} ({sum(1 for _ in result.each_cell())} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
