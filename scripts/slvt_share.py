#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LIMIT_PCT = 35.0
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_cells(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    cells = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            cells.append(match.group(1))
    return cells


def def_cells(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), flags=re.M)


# the database is read through OpenROAD, which lists every instance's master
def database_cells(path):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "masters.tcl"
        listing = Path(folder) / "masters.txt"
        script.write_text(
            f"read_db {{{Path(path).resolve()}}}\n"
            f"set file [open {{{listing}}} w]\n"
            "foreach inst [[ord::get_db_block] getInsts] { puts $file [[$inst getMaster] getName] }\n"
            "close $file\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not listing.exists():
            raise RuntimeError(f"openroad could not read {path}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return listing.read_text().split()


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a layout or netlist")
    parser.add_argument("design", help="a .odb database, a .def or a Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    path = Path(args.design)
    if not path.exists():
        print(f"slvt_share: FAILED, {path} does not exist")
        return 1
    try:
        if path.suffix == ".odb":
            masters = database_cells(path)
        elif path.suffix == ".def":
            masters = def_cells(path)
        else:
            masters = netlist_cells(path)
    except (ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"slvt_share: FAILED, {error}")
        return 1

    # taps, fill and decap are physical only and are not counted, nor are the SRAMs
    counts = {}
    unknown = set()
    for master in masters:
        match = CELL.match(master)
        if not match:
            if not master.startswith("fakeram"):
                unknown.add(master)
            continue
        if PHYSICAL.match(master):
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if unknown:
        print(f"slvt_share: FAILED, cells of no ASAP7 library: {', '.join(sorted(unknown)[:10])}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: FAILED, no standard cells found in {path}")
        return 1

    share = 100.0 * counts.get("SL", 0) / total
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        if flavour in counts:
            print(f"{name:5s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.2f}%")
    verdict = "passed" if share <= args.limit else "FAILED"
    print(f"slvt_share: {verdict}, SLVT is {share:.2f}% of {total} cells (limit {args.limit:g}%)")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
