#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
from pathlib import Path

KIT_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
KIT_MACROS = ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"]
FIGURES = ["blocks", "link_warnings", "spef_warnings", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]
# A slack this large means that no path was timed
UNTIMED_PS = 1e6


def read_summary(path):
    figures, paths = {}, []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in FIGURES:
            figures[words[0]] = float(words[1])
        elif len(words) == 4 and words[0] in ("setup_path", "hold_path"):
            paths.append(line)
        elif words:
            raise ValueError(f"unexpected line '{line}'")
    absent = [name for name in FIGURES if name not in figures]
    if absent:
        raise ValueError(f"no {', '.join(absent)}")
    return figures, paths


def read_annotation(out):
    text = (out / "annotation.rpt").read_text()
    counts = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", text, re.M)
    if len(counts) != 2:
        raise ValueError("no driver counts")
    loads = []
    for line in (out / "unannotated.txt").read_text().splitlines():
        words = line.split()
        if len(words) != 2 or not words[0].isdigit():
            raise ValueError(f"unexpected line '{line}' in unannotated.txt")
        loads.append(int(words[0]))
    if len(loads) != sum(int(number) for number, _ in counts):
        raise ValueError(f"{len(loads)} drivers listed in unannotated.txt against the report's counts")
    return sum(1 for count in loads if count > 0), sum(1 for count in loads if count == 0)


def session(arguments, mode, sdc, corner):
    out = arguments.out / mode / corner
    out.mkdir(parents=True, exist_ok=True)
    process = corner.split("_")[0]
    liberty = sorted(glob.glob(str(arguments.liberty_dir / process / "*.lib")))
    macros = [os.path.join(KIT_LIB, f"{macro}.lib") for macro in KIT_MACROS]
    inputs = [arguments.top_netlist, arguments.slice_netlist, arguments.top_spef, arguments.slice_spef, Path(sdc)]
    absent = [str(path) for path in inputs + macros if not Path(path).is_file()]
    if absent or not liberty:
        return [f"{absent[0] if absent else 'Liberty of ' + process} missing"], {}, []

    environment = dict(os.environ, FLAT_OUT=str(out), FLAT_LIBERTY=" ".join(liberty + macros),
                       FLAT_NETLISTS=f"{arguments.slice_netlist} {arguments.top_netlist}",
                       FLAT_TOP="remap_engine", FLAT_BLOCK="remap_slice", FLAT_TOP_SPEF=str(arguments.top_spef),
                       FLAT_BLOCK_SPEF=str(arguments.slice_spef), FLAT_SDC=sdc)
    for old in ("summary.txt", "annotation.rpt", "unannotated.txt"):
        (out / old).unlink(missing_ok=True)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               str(Path(__file__).with_name("flat_timing.tcl"))]
    with open(out / "sta.log", "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            return [f"sta timed out after {arguments.timeout} s"], {}, []
    if result.returncode != 0:
        return [f"sta stopped with exit code {result.returncode}, see {out / 'sta.log'}"], {}, []

    try:
        figures, paths = read_summary(out / "summary.txt")
        unannotated, unloaded = read_annotation(out)
    except (OSError, ValueError) as error:
        return [f"unparsed result in {out}: {error}"], {}, []
    faults = []
    if figures["blocks"] != arguments.slices:
        faults.append(f"{figures['blocks']:.0f} instances of remap_slice linked, not {arguments.slices}")
    if figures["link_warnings"] > 0:
        faults.append(f"{figures['link_warnings']:.0f} link warnings (unresolved cells), see {out / 'sta.log'}")
    if figures["spef_warnings"] > 0:
        faults.append(f"{figures['spef_warnings']:.0f} SPEF warnings, see {out / 'sta.log'}")
    if unannotated > 0:
        faults.append(f"{unannotated} drivers with loads without full parasitics, see {out / 'unannotated.txt'}")
    figures["unloaded_drivers"] = unloaded
    for check in ("setup", "hold"):
        wns = figures[f"{check}_wns_ps"]
        if abs(wns) >= UNTIMED_PS:
            faults.append(f"no {check} path timed")
        elif wns < 0:
            faults.append(f"{check} WNS {wns:.1f} ps, TNS {figures[f'{check}_tns_ps']:.1f} ps")
    return faults, figures, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--slice-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--slice-spef", type=Path, required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corner", action="append", metavar="NAME", help="default: SS_restricted and FF_restricted")
    parser.add_argument("--slices", type=int, default=8, help="instances of remap_slice in the top")
    parser.add_argument("--liberty-dir", type=Path, default=Path("build/lib"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", 4)))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one sta session")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    modes = [mode.split("=", 1) for mode in arguments.mode]
    if any(len(mode) != 2 for mode in modes):
        parser.error("--mode takes NAME=SDC")

    rows, details, failed = [], [], False
    for mode, sdc in modes:
        for corner in arguments.corner or ["SS_restricted", "FF_restricted"]:
            faults, figures, paths = session(arguments, mode, sdc, corner)
            failed |= bool(faults)
            numbers = []
            for check in ("setup", "hold"):
                wns, tns = figures.get(f"{check}_wns_ps"), figures.get(f"{check}_tns_ps")
                if wns is None:
                    numbers += ["-", "-"]
                elif abs(wns) >= UNTIMED_PS:
                    numbers += ["untimed", "-"]
                else:
                    numbers += [f"{wns:.1f}", f"{tns:.1f}"]
            rows.append(f"{mode:6} {corner:14} " + " ".join(f"{number:>10}" for number in numbers)
                        + ("  FAIL" if faults else "  PASS"))
            details += [f"{mode} {corner}: FAIL {fault}" for fault in faults]
            if figures.get("unloaded_drivers"):
                details.append(f"{mode} {corner}: note {figures['unloaded_drivers']} drivers without loads have no "
                               "parasitics, listed with 0 loads in unannotated.txt")
            details += [f"{mode} {corner}: {path}" for path in paths]

    lines = ["mode   corner           setup_wns  setup_tns   hold_wns   hold_tns  (ps)"] + rows + [""] + details
    lines.append(f"flat_timing: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
