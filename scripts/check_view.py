#!/usr/bin/env python3
"""Hold a partition's timing view (the Liberty that write_timing_model wrote) to what the top reads from it.

A view without timing arcs still loads, and the top then times nothing into or out of the partition at
that corner: the slice's FF view of slice ECO 6 came out with its pins and no arc (126,943 bytes against
1,115,513 at SS), and the top's hold repair at FF saw no slice pin. The check counts the timing groups,
and with --tree the clock_tree_path arcs on which the top's tree reads the slice's insertion.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lib", help="the view's Liberty file")
    parser.add_argument("--tree", action="store_true",
                        help="the view was written after the clock tree, so it must carry clock_tree_path arcs")
    args = parser.parse_args()

    try:
        with open(args.lib) as handle:
            text = handle.read()
    except OSError as error:
        print(f"VIEW FAIL {args.lib}: cannot read it ({error.strerror})")
        return 1

    if not re.search(r"^\s*cell\s*\(", text, re.M):
        print(f"VIEW FAIL {args.lib}: no cell group")
        return 1
    timing = len(re.findall(r"^\s*timing\s*\(\s*\)", text, re.M))
    types = re.findall(r"^\s*timing_type\s*:\s*(\w+)\s*;", text, re.M)
    tree = {kind: types.count(kind) for kind in ("min_clock_tree_path", "max_clock_tree_path")}
    faults = []
    if timing == 0:
        faults.append("no timing arc")
    if args.tree and (tree["min_clock_tree_path"] == 0 or tree["max_clock_tree_path"] == 0):
        faults.append("no min_clock_tree_path or max_clock_tree_path arc, though the view follows the clock tree")
    figures = (f"{timing} timing groups, {tree['min_clock_tree_path']} min and "
               f"{tree['max_clock_tree_path']} max clock_tree_path arcs")
    if faults:
        print(f"VIEW FAIL {args.lib}: {'; '.join(faults)} ({figures})")
        return 1
    print(f"VIEW PASS {args.lib}: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
