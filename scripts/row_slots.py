#!/usr/bin/env python3

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WRAPPER = "tests/cases/row_slots/row_slots_bench.sv"
WRAPPER_TOP = "row_slots_bench"
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
RUNS = ["+test=short", "+test=passes", "+test=random +seed=1", "+test=workload", "+test=latency_random +seed=1 +seeds=4"]
FIGURES = ["nonzeros_per_cycle", "row_latency_cycles", "cycles"]
RUN_SECONDS = 900

# the clock gate wrapper instantiates the kit's cell, whose model is in the kit
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            raise SystemExit(f"no file matches {pattern}")
        files += found
    return files


def bench_sources(design):
    cell_model = os.path.join(os.environ["FLOW_HOME"], CELL_MODEL)
    if not os.path.isfile(cell_model):
        raise SystemExit(f"no cell model {cell_model}")
    macro_models = [macro["model"] for macro in design["macros"] if macro.get("model")]
    return [cell_model] + expand(macro_models + design["files"] + design["bench"]["files"] + [WRAPPER])


def build(template, size, sources, work):
    folder = os.path.join(work, f"row_slots_{size}")
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    command = template.format(top=WRAPPER_TOP, row_slots=size, files=file_list, dir=os.path.join(folder, "obj"))
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        handle.write(command + "\n")
        handle.flush()
        status = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    return folder, status == 0, log


def run_name(plusargs):
    return plusargs.lstrip("+").replace(" +", ",")


def run(template, size, folder, plusargs, period):
    words = shlex.split(plusargs) + [f"+period_ns={period}"]
    command = template.format(dir=os.path.join(folder, "obj"), plusargs=" ".join(shlex.quote(word) for word in words))
    log = os.path.join(folder, run_name(plusargs) + ".log")
    try:
        result = subprocess.run(command, shell=True, cwd=ROOT, capture_output=True, text=True, errors="replace",
                                timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\nno end after {RUN_SECONDS} s\n"
        status = None
    with open(log, "w") as handle:
        handle.write(command + "\n" + output)
    return judge(size, output, status, log)


def judge(size, output, status, log):
    lines = output.splitlines()
    reasons = []
    if status is None:
        reasons.append("time-out")
    elif status != 0:
        reasons.append(f"exit {status}")
    if "BENCH PASS" not in lines:
        reasons.append("no BENCH PASS")
    if "BENCH FAIL" in lines:
        reasons.append("BENCH FAIL")

    # every lane must have been elaborated at the size asked for
    for lane in LANES:
        values = re.findall(rf"^ROW_SLOTS {lane} (\d+)$", output, re.M)
        if values != [str(size)]:
            reasons.append(f"{lane} elaborated with ROW_SLOTS {', '.join(values) or 'unknown'}")

    figures = {}
    for name in FIGURES:
        values = re.findall(rf"^FIGURE {name} (\S+)$", output, re.M)
        if values:
            figures[name] = values[-1]

    # slot use over the four lanes, from the probe bound into each lane's slot control
    slots = re.findall(rf"^SLOTS \S+\.(u_lane\d)\.\S+ busy at most (\d+) of {size}, (\d+) cycles waiting", output, re.M)
    if sorted(lane for lane, _, _ in slots) != LANES:
        reasons.append("slot use not reported by every lane")
    else:
        figures["slots_busy_most"] = str(max(int(busy) for _, busy, _ in slots))
        figures["slot_wait_cycles"] = str(sum(int(waits) for _, _, waits in slots))
    return {"passed": not reasons, "reasons": reasons, "figures": figures, "log": log}


def main():
    parser = argparse.ArgumentParser(description="The cluster bench's short runs with every lane at each given ROW_SLOTS.")
    parser.add_argument("--sizes", nargs="+", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--build", required=True, help="command with {top}, {row_slots}, {files} and {dir}")
    parser.add_argument("--run", required=True, help="command with {dir} and {plusargs}")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    design = json.load(open(os.path.join(ROOT, "design.json")))
    period = design["clocks"][0]["period_ns"]
    sources = bench_sources(design)
    work = os.path.abspath(options.work)

    # every build first, so that builds and runs never share the threads
    builds = {size: build(options.build, size, sources, work) for size in options.sizes}

    results = {}
    pending = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for size, (folder, built, log) in builds.items():
            for plusargs in RUNS:
                if built:
                    pending[(size, plusargs)] = pool.submit(run, options.run, size, folder, plusargs, period)
                else:
                    results[(size, plusargs)] = {"passed": False, "reasons": ["build failed"], "figures": {}, "log": log}
        for key, future in pending.items():
            results[key] = future.result()

    failed = 0
    for size in options.sizes:
        for plusargs in RUNS:
            result = results[(size, plusargs)]
            verdict = "PASS" if result["passed"] else "FAIL"
            failed += not result["passed"]
            figures = "  ".join(f"{name} {value}" for name, value in result["figures"].items())
            print(f"ROW_SLOTS {size:<3} {run_name(plusargs):<34} {verdict}  {figures}")
            if not result["passed"]:
                print(f"    {'; '.join(result['reasons'])} ({os.path.relpath(result['log'], ROOT)})")
    total = len(results)
    print(f"row slots: {total} runs, {total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
