#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim

BENCH = "tb/tb_spmv_lane_latency.sv"
ROWS = [1, 2, 3, 6, 16, 32, 33, 64]
PIECES = [(48, 48), (1, 96), (1, 16)]
LINE = re.compile(r"^LATENCY row (\d+) nonzeros (\d+) port_to_sum (\d+) tail (\d+)$")
PIECE_LINE = re.compile(r"^LATENCY second piece row (\d+) pieces (\d+) and (\d+) port_to_sum (\d+) tail (\d+)$")


# the plan's budgets for one lane: a long row at full rate takes 3 + 2 + 4 + 22 + 1 cycles from its
# last record at the port to its sum at the port, its tail 22; a row of at most three nonzeros has
# at most two additions in sequence, 2 x (1 + 5) cycles; a row of one nonzero takes 11
def limits(nonzeros):
    port = 11 if nonzeros == 1 else 32
    tail = 12 if nonzeros <= 3 else 22
    return port, tail


def main():
    parser = argparse.ArgumentParser(description="Row latency of one lane against the plan's budget.")
    parser.add_argument("--rtl", nargs="+", required=True, help="the lane's RTL sources")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    files = netlist_sim.kit_models() + netlist_sim.MACRO_MODELS + options.rtl + [BENCH]
    status, log, log_path = netlist_sim.simulate(options.simulator, files, "tb_spmv_lane_latency", [], options.work, "lane_latency")
    found = {}
    pieces = {}
    for line in log.splitlines():
        match = LINE.match(line.strip())
        if match:
            row, nonzeros, port, tail = (int(group) for group in match.groups())
            found[row] = (nonzeros, port, tail)
        match = PIECE_LINE.match(line.strip())
        if match:
            row, first, second, port, tail = (int(group) for group in match.groups())
            pieces[row] = ((first, second), port, tail)
    failed = status != 0 or "LATENCY RUN DONE" not in log
    if failed:
        print(f"the run ended with status {status} and without LATENCY RUN DONE, see {log_path}")
    print("row  nonzeros  port to sum  limit  tail  limit")
    for row, nonzeros in enumerate(ROWS):
        if row not in found or found[row][0] != nonzeros:
            print(f"{row:3}  {nonzeros:8}  no result in {log_path}")
            failed = True
            continue
        port, tail = found[row][1:]
        port_limit, tail_limit = limits(nonzeros)
        over = port > port_limit or tail > tail_limit
        failed = failed or over
        print(f"{row:3}  {nonzeros:8}  {port:11}  {port_limit:5}  {tail:4}  {tail_limit:5}{'  over' if over else ''}")

    # a row finished by a second piece right behind its first, counted from the second piece's last record
    print("row  pieces   port to sum  limit  tail  limit")
    for index, shape in enumerate(PIECES):
        row = len(ROWS) + index
        label = f"{shape[0]}+{shape[1]}"
        if row not in pieces or pieces[row][0] != shape:
            print(f"{row:3}  {label:7}  no result in {log_path}")
            failed = True
            continue
        port, tail = pieces[row][1:]
        port_limit, tail_limit = limits(sum(shape))
        over = port > port_limit or tail > tail_limit
        failed = failed or over
        print(f"{row:3}  {label:7}  {port:11}  {port_limit:5}  {tail:4}  {tail_limit:5}{'  over' if over else ''}")
    print("LANE LATENCY FAIL" if failed else "LANE LATENCY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
