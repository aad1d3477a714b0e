#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# KIT FILES
FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")

SLVT_SLOW_SCALE = 1.04

# Cells that synthesis must leave alone even though they stay in the library. DFFHQx4 has Q and no scan twin,
# the latches, asynchronous and negative-edge flops have no use in this design, scan flops are swapped in
# after synthesis, and clock gates come only from the clock_gate wrapper.
SYNTHESIS_ONLY = ("DFFHQx4", "DFFLQx4", "DFFLQNx1", "DFFLQNx2", "DFFLQNx3", "DFFASRHQNx1",
                  "DHLx1", "DHLx2", "DHLx3", "DLLx1", "DLLx2", "DLLx3",
                  "SDFHx1", "SDFHx2", "SDFHx3", "SDFHx4", "SDFLx1", "SDFLx2", "SDFLx3", "SDFLx4",
                  "ICGx1", "ICGx2", "ICGx3", "ICGx4", "ICGx4DC", "ICGx5", "ICGx8DC")

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
TABLE_START = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
LIBRARY_START = re.compile(r"^(\s*library\s*\(\s*)([A-Za-z0-9_]+)(\s*\))")
QUOTED = re.compile(r'"[^"]*"')
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def withdrawn(cell):
    base = cell.split("_ASAP7_75t_")[0]
    if base.startswith("FILLER"):
        return False
    if re.match(r"(NOR3|NOR4|AOI211|OAI211)x", base):
        return True
    # Fractional drive strength: xp33, xp5, x1p5, x2p67DC and the like
    return re.search(r"x\d*p\d", base) is not None


def braces(line):
    bare = QUOTED.sub("", re.sub(r"/\*.*?\*/|//.*$", "", line))
    return bare.count("{") - bare.count("}")


def scale_values(line, factor):
    return QUOTED.sub(lambda text: NUMBER.sub(lambda number: f"{float(number[0]) * factor:.6g}", text[0]), line)


def restrict(lines, factor, source):
    kept, removed, cells, scaled = [], [], [], 0
    depth, skipping, table_depth, in_values, in_comment = 0, False, None, False, False
    for line in lines:
        if in_comment:
            kept.append(line)
            in_comment = "*/" not in line
            continue
        if depth == 0 and line.lstrip().startswith("/*") and "*/" not in line:
            kept.append(line)
            in_comment = True
            continue
        change = braces(line)
        if depth == 1 and not skipping and (match := CELL_START.match(line)):
            cell = match[1]
            if withdrawn(cell):
                removed.append(cell)
                skipping = True
            else:
                cells.append(cell)
        if skipping:
            depth += change
            if depth == 1:
                skipping = False
            continue
        if depth == 0:
            line = LIBRARY_START.sub(r"\1\2_restricted\3", line)
        if factor != 1.0:
            if table_depth is None and TABLE_START.match(line):
                table_depth = depth
            elif table_depth is not None and re.match(r"^\s*values\s*\(", line):
                in_values = True
            if in_values:
                line = scale_values(line, factor)
                scaled += 1 if re.match(r"^\s*values\s*\(", line) else 0
                if ");" in line:
                    in_values = False
        kept.append(line)
        depth += change
        if table_depth is not None and depth == table_depth:
            table_depth = None
    if depth != 0 or skipping or in_values:
        sys.exit(f"restricted_lib: unbalanced groups in {source}")
    return kept, cells, removed, scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", default="build/lib")
    arguments = parser.parse_args()
    kit, out = Path(arguments.kit), Path(arguments.out)

    every_removed, every_kept = set(), set()
    for corner in CORNERS:
        folder = out / corner
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.lib"):
            old.unlink()
        for family, stamp in FAMILIES.items():
            for flavour in FLAVOURS:
                name = f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{stamp}.lib"
                source = kit / name if (kit / name).exists() else kit / f"{name}.gz"
                if not source.exists():
                    sys.exit(f"restricted_lib: missing kit file {name}[.gz] in {kit}")
                opener = gzip.open if source.suffix == ".gz" else open
                with opener(source, "rt") as handle:
                    lines = handle.read().split("\n")
                factor = SLVT_SLOW_SCALE if flavour == "SLVT" and corner == "SS" else 1.0
                kept, cells, removed, scaled = restrict(lines, factor, source)
                if factor != 1.0 and scaled == 0:
                    sys.exit(f"restricted_lib: no cell_rise or cell_fall table scaled in {source}")
                if not cells:
                    sys.exit(f"restricted_lib: no cell kept from {source}")
                header = f"/* Generated by scripts/restricted_lib.py from {source.name}: {len(removed)} withdrawn cells removed"
                header += f", cell_rise and cell_fall scaled by {factor:g} */" if factor != 1.0 else " */"
                target = folder / f"asap7sc7p5t_{family}_{flavour}_{corner}_restricted.lib"
                target.write_text(header + "\n" + "\n".join(kept))
                every_removed.update(removed)
                every_kept.update(cells)
                print(f"{target}: {len(cells)} cells, {len(removed)} removed, {scaled} tables scaled")

    if every_removed & every_kept:
        sys.exit(f"restricted_lib: kept and removed at once: {sorted(every_removed & every_kept)[:5]}")
    withdrawn_cells = sorted(every_removed)
    synthesis_cells = sorted(f"{base}_ASAP7_75t_{suffix}" for base in SYNTHESIS_ONLY for suffix in FLAVOURS.values())
    missing = [cell for cell in synthesis_cells if cell not in every_kept]
    if missing:
        sys.exit(f"restricted_lib: synthesis DONT_USE names cells that the library lacks: {missing[:5]}")

    (out / "dont_use.txt").write_text("\n".join(withdrawn_cells) + "\n")
    (out / "synth_dont_use.txt").write_text("\n".join(withdrawn_cells + synthesis_cells) + "\n")
    (out / "dont_use.tcl").write_text(
        "# Generated by scripts/restricted_lib.py\n"
        f"set dont_use_cells {{{' '.join(withdrawn_cells)}}}\n"
        f"set synth_dont_use_cells {{{' '.join(withdrawn_cells + synthesis_cells)}}}\n")
    print(f"{out / 'dont_use.txt'}: {len(withdrawn_cells)} withdrawn cells; {len(every_kept)} cells kept")


if __name__ == "__main__":
    main()
