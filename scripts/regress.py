#!/usr/bin/env python3
# Seed regression of the bench
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path
from queue import Queue

ROOT = Path(__file__).resolve().parent.parent
TIMEOUT_S = 600


def cpu_list(text):
    cpus = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        cpus.extend(range(int(low), int(high or low) + 1))
    return cpus


def bench_runs():
    text = (ROOT / "tb/fdb_tb.sv").read_text()
    return re.findall(r'^\s*"(\w+)": run_id = \d+;', text, flags=re.M)


def build(out, cpus):
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    kit = Path(os.environ.get("KIT_REF") or Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref")
    srams = kit / "sg13g2_sram/verilog"
    models = [srams / f"{name}.v" for name in design["macros"]]
    models += [srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               ROOT / "scripts/clock_gate_model.v"]
    command = ["taskset", "-c", ",".join(map(str, cpus)), "verilator", "--binary", "--timing", "-j", str(len(cpus)),
               "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"],
               "--Mdir", str(out / "obj"), "-o", "bench"]
    command += [f"-I{ROOT / path}" for path in bench["inc"]]
    command += [str(path) for path in models] + design["files"] + bench["files"]
    with open(out / "build.log", "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"REGRESS build failed, see {out / 'build.log'}")
    return out / "obj/bench", design["clocks"][0]["period_ns"]


def judge(log_text, status):
    lines = [line for line in log_text.splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    cycles = re.findall(r"run ended in core cycle (\d+)", log_text)
    bench_lines = [line for line in lines if not line.startswith("- ")]
    passed = status == 0 and bench_lines and bench_lines[-1] == "BENCH PASS" and not errors
    if passed:
        return "PASS", f"{cycles[-1]} cycles" if cycles else ""
    if status == "timeout":
        return "FAIL", f"no end within {TIMEOUT_S} s"
    return "FAIL", errors[0] if errors else (bench_lines[-1] if bench_lines else f"exit status {status}")


def simulate(binary, period, run, seed, logs, cores):
    core = cores.get()
    log_path = logs / f"{run}_{seed}.log"
    start = time.time()
    try:
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(["taskset", "-c", str(core), str(binary), "+verilator+seed+1", f"+test={run}",
                                         f"+seed={seed}", f"+period_ns={period:g}"], cwd=ROOT, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
            except subprocess.TimeoutExpired:
                status = "timeout"
    finally:
        cores.put(core)
    result, detail = judge(log_path.read_text(errors="replace"), status)
    return run, seed, result, detail, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cpus", default="0-3")
    parser.add_argument("--seeds", default="1-20")
    parser.add_argument("--runs", default=",".join(bench_runs()))
    parser.add_argument("--out", default="build/regress")
    parser.add_argument("--no-build", action="store_true")
    args = parser.parse_args()
    cpus = cpu_list(args.cpus)
    seeds = cpu_list(args.seeds)
    runs = args.runs.split(",")
    out = Path(args.out).resolve()
    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)

    # Build the bench once
    if args.no_build:
        binary = out / "obj/bench"
        period = json.loads((ROOT / "design.json").read_text())["clocks"][0]["period_ns"]
    else:
        print(f"REGRESS building the bench on cores {args.cpus}", flush=True)
        binary, period = build(out, cpus)

    # Run every seed of every run, one simulation a core
    cores = Queue()
    for core in cpus:
        cores.put(core)
    total = len(runs) * len(seeds)
    print(f"REGRESS {total} simulations: runs {', '.join(runs)}; seeds {args.seeds}", flush=True)
    results = {}
    with ThreadPoolExecutor(max_workers=len(cpus)) as pool:
        jobs = [pool.submit(simulate, binary, period, run, seed, logs, cores) for run in runs for seed in seeds]
        for done, job in enumerate(as_completed(jobs), 1):
            run, seed, result, detail, seconds = job.result()
            results[(run, seed)] = (result, detail)
            print(f"REGRESS [{done}/{total}] {run} seed {seed}: {result}, {detail} ({seconds:.1f} s)", flush=True)

    # Write the table and the count of each run
    width = max(len(run) for run in runs)
    lines = [f"{'run':<{width}}  {'seed':>4}  result  detail"]
    for run in runs:
        for seed in seeds:
            result, detail = results[(run, seed)]
            lines.append(f"{run:<{width}}  {seed:>4}  {result:<6}  {detail}")
    lines.append("")
    failed = 0
    for run in runs:
        misses = [seed for seed in seeds if results[(run, seed)][0] != "PASS"]
        failed += len(misses)
        note = f", failing seeds {' '.join(map(str, misses))}" if misses else ""
        lines.append(f"{run:<{width}}  {len(seeds) - len(misses)} of {len(seeds)} seeds pass{note}")
    lines.append(f"{total - failed} of {total} simulations pass")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-len(runs) - 1:]))
    print(f"REGRESS {'PASS' if failed == 0 else 'FAIL'}, table in {out / 'summary.txt'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
