#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

from scan_shift import FLOP_DELAY, MACRO_MODELS, ROOT, Failure, kit_files, run, simulation_netlist

BENCH = ROOT / "tb/gate/reset_tb.sv"
SIM_TIMEOUT_S = 1800


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build/flow/final/final.v"))
    parser.add_argument("--build", help="work folder, by default build/gatesim/reset_sim/ and the netlist's name")
    arguments = parser.parse_args()
    build = Path(arguments.build or ROOT / "build/gatesim/reset_sim" / Path(arguments.netlist).stem)
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    if not Path(arguments.netlist).is_file():
        raise Failure(f"no netlist {arguments.netlist}")
    netlist_copy = build / "netlist.v"
    simulation_netlist(arguments.netlist, netlist_copy)
    compile_command = ["iverilog", "-g2012", "-s", "reset_tb", "-o", str(build / "sim.vvp"), str(BENCH),
                       str(FLOP_DELAY), str(netlist_copy), *map(str, MACRO_MODELS), *map(str, kit_files())]
    status = run(compile_command, build / "compile.log", SIM_TIMEOUT_S)
    if status != 0:
        raise Failure(f"iverilog stopped ({status}), see {build / 'compile.log'}")
    status = run(["vvp", "-n", str(build / "sim.vvp")], build / "sim.log", SIM_TIMEOUT_S)
    lines = (build / "sim.log").read_text().splitlines()
    verdicts = [line for line in lines if line in ("RESET PASS", "RESET FAIL")]
    if status != 0 or not verdicts:
        raise Failure(f"vvp stopped ({status}) before its verdict, see {build / 'sim.log'}")

    print(f"netlist {arguments.netlist}")
    for line in lines:
        if line.startswith(("start", "in reset", "released", "idle", "data", "RESET FAIL:")):
            print(line)
    print(f"run time {time.time() - started:.0f} s")
    passed = verdicts == ["RESET PASS"]
    print("RESET SIM PASS" if passed else "RESET SIM FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as failure:
        print(f"FAIL: {failure}")
        print("RESET SIM FAIL")
        sys.exit(1)
