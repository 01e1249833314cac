#!/usr/bin/env python3
# Cell model check for netlist simulation

import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
STATE_TABLE = re.compile(r"__udp_(dff|dlatch)")
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S", re.M)


def main():
    if "--netlist" not in sys.argv:
        sys.exit("usage: check_cell_models.py MODEL_FILE ... --netlist NETLIST ...")
    split = sys.argv.index("--netlist")
    model_files = sys.argv[1:split]
    netlists = sys.argv[split + 1:]

    # Find the declaration that Verilator keeps, which is the first one
    first = {}
    declared_in = {}
    for name in model_files:
        for match in MODULE.finditer(Path(name).read_text()):
            first.setdefault(match.group(1), (name, bool(STATE_TABLE.search(match.group(2)))))
            declared_in.setdefault(match.group(1), set()).add(name)

    # Collect the cells of the netlist
    cells = set()
    for name in netlists:
        cells.update(INSTANCE.findall(Path(name).read_text()))
    print(f"== cell models: {len(cells)} kit cell types in the netlist")

    # Reject cells without a model and state tables that no own model replaces
    missing = sorted(cell for cell in cells if cell not in first)
    tables = sorted(cell for cell in cells if cell in first and first[cell][1])
    for cell in missing:
        print(f"FAIL cell models: no model of {cell}")
    for cell in tables:
        print(f"FAIL cell models: {cell} is a state table in {first[cell][0]}, with no own model before it")
    if missing or tables:
        sys.exit(1)
    for cell in sorted(cell for cell in cells if len(declared_in[cell]) > 1):
        print(f"== cell models: {cell} from {first[cell][0]}")


if __name__ == "__main__":
    main()
