#!/usr/bin/env python3
# ============================================================================
# bench_campaign.py
# Bench runs beyond the sign-off's: BIST faults, reads, BIST outcome
# ============================================================================

import argparse
import concurrent.futures
import glob
import json
import os
import shutil
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RECORD_LINES = 10
SRAM_NAMES = ["u_segmem0", "u_segmem1", "u_segmem2", "u_segmem3",
              "u_coefmem0", "u_coefmem1", "u_coefmem2", "u_coefmem3"]
KIND_NAMES = ["stuck", "transition", "coupling_rise", "coupling_fall"]
PORT_NAMES = {1: "port 0", 2: "port 1", 3: "both"}
PERIOD_NS = 12
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_MODELS = [f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
              f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
RUN_SECONDS = 300


def read_records(path):
    with open(path) as handle:
        lines = [int(line, 16) for line in handle if line.strip()]
    if not lines or len(lines) % RECORD_LINES:
        raise SystemExit(f"FAIL  {path} holds {len(lines)} lines, not whole records of {RECORD_LINES}")
    return [lines[first:first + RECORD_LINES] for first in range(0, len(lines), RECORD_LINES)]


def run_name(record):
    sram, address, bit, value, ports, kind, aggressor = record[:7]
    name = f"{SRAM_NAMES[sram]}_{KIND_NAMES[kind]}_{address}_{bit}_{value}"
    if kind == 0:
        name += "_" + {1: "port0", 2: "port1", 3: "both"}[ports]
    elif kind in (2, 3):
        name += f"_from_{aggressor}"
    return name


def plusargs(record):
    sram, address, bit, value, ports, kind, aggressor = record[:7]
    arguments = ["+test=bist_fault", f"+sram_fault_instance={SRAM_NAMES[sram]}",
                 f"+sram_fault_address={address}", f"+sram_fault_bit={bit}", f"+sram_fault_value={value}"]
    if kind != 0:
        arguments.append(f"+sram_fault_kind={KIND_NAMES[kind]}")
    if kind in (2, 3):
        arguments.append(f"+sram_fault_aggressor={aggressor}")
    if ports != 3:
        arguments.append(f"+sram_fault_port={ports - 1}")
    return arguments + [f"+period_ns={PERIOD_NS}"]


def describe(record):
    sram, address, bit, value, ports, kind, aggressor = record[:7]
    if kind == 0:
        return f"bit {bit} of word {address} stuck at {value}, {PORT_NAMES[ports]}"
    if kind == 1:
        return f"bit {bit} of word {address} never written to {value}"
    edge = "rises" if kind == 2 else "falls"
    return f"bit {bit} of word {address} set to {value} when word {aggressor} {edge}"


# Every SRAM with a fault on each port and a stuck cell, and at least one
# fault between cells, or the campaign proves less than it says.
def check_reach(records):
    seen = {(record[0], record[4]) for record in records if record[5] == 0}
    missing = [(sram, ports) for sram in range(8) for ports in (1, 2, 3) if (sram, ports) not in seen]
    for sram, ports in missing:
        print(f"FAIL  no stuck fault record for {SRAM_NAMES[sram]}, {PORT_NAMES[ports]}")
    kinds = {record[5] for record in records}
    if not kinds & {1, 2, 3}:
        print("FAIL  no transition or coupling fault record")
    return not missing and bool(kinds & {1, 2, 3})


def build(out, jobs, extra_files=(), replaced=None):
    with open(os.path.join(REPOSITORY, "design.json")) as handle:
        design = json.load(handle)
    sources = []
    for pattern in design["files"] + design["bench"]["files"]:
        matches = sorted(glob.glob(os.path.join(REPOSITORY, pattern)))
        if not matches:
            raise SystemExit(f"FAIL  no file matches {pattern}")
        sources += matches
    sources += [os.path.join(REPOSITORY, name) for name in extra_files]
    for name, copy in (replaced or {}).items():
        original = os.path.join(REPOSITORY, name)
        if original not in sources:
            raise SystemExit(f"FAIL  {name} is not among the bench sources, so its copy cannot replace it")
        sources[sources.index(original)] = copy
    for model in KIT_MODELS:
        if not os.path.exists(model):
            raise SystemExit(f"FAIL  kit cell model {model} missing")
        sources += ["-v", model]
    objects = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique", "-O1", "-j", str(jobs),
               "--Mdir", objects, "--top-module", design["bench"]["top"], "-o", "bench"] + sources
    start = time.time()
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"FAIL  bench build, see {os.path.join(out, 'build.log')}")
    print(f"INFO  bench built in {time.time() - start:.0f} s")
    return os.path.join(objects, "bench")


# A run passes on BENCH PASS with no failure line, no error and exit 0.
def run(binary, name, arguments, directory, logs, seed):
    log_path = os.path.join(logs, name + ".log")
    command = [binary, f"+verilator+seed+{seed}"] + arguments
    start = time.time()
    try:
        result = subprocess.run(command, cwd=directory, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\ntimed out after {RUN_SECONDS} s\n"
        code = -1
    seconds = time.time() - start
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    lines = output.splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line
                or "%Fatal" in line or "Assertion failed" in line]
    passed = code == 0 and "BENCH PASS" in lines and not failures
    return passed, seconds, failures or ([] if passed else [f"no BENCH PASS, exit {code}"]), lines


# The damaged copy changes the port 0 signature of the first record, so its
# run must report that register and fail.
def damaged_folder(out, records):
    folder = os.path.join(out, "damaged")
    shutil.rmtree(folder, ignore_errors=True)
    bist = os.path.join(folder, "tests", "cases", "bist")
    os.makedirs(bist)
    shutil.copy(os.path.join(REPOSITORY, "tests", "cases", "bist", "signature.hex"), bist)
    lines = [value for record in records for value in record]
    lines[8] ^= 0x00000100
    with open(os.path.join(bist, "fault.hex"), "w") as handle:
        handle.write("".join(f"{value:08x}\n" for value in lines))
    return folder


def run_all(binary, runs, directory, logs, seed, jobs):
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        futures = [pool.submit(run, binary, name, arguments, directory, logs, seed) for name, arguments in runs]
        return [future.result() for future in futures]


def report(rows, results):
    misses = 0
    for (name, text), (passed, seconds, failures, _) in zip(rows, results):
        print(f"{'PASS' if passed else 'FAIL':6}  {name:42}  {text:52}  {seconds:5.1f}")
        if not passed:
            misses += 1
            for line in failures[:6]:
                print(f"        {line}")
    return misses


def bist(options, out, logs):
    records = read_records(os.path.join(REPOSITORY, "tests", "cases", "bist", "fault.hex"))
    reach = check_reach(records)
    directory = REPOSITORY
    if options.fault:
        directory = damaged_folder(out, records)
        records = records[:1]
    binary = options.binary or build(out, options.jobs)

    start = time.time()
    runs = [(run_name(record), plusargs(record)) for record in records]
    results = run_all(binary, runs, directory, logs, options.seed, options.jobs)
    print(f"{'Result':6}  {'Run':42}  {'Fault':52}  {'s':>5}")
    misses = report([(run_name(record), describe(record)) for record in records], results)
    print(f"INFO  {len(records)} runs in {time.time() - start:.0f} s, logs in {logs}")
    if misses or not reach:
        print(f"CAMPAIGN FAIL  {misses} of {len(records)} runs failed" + ("" if reach else ", records miss a port"))
        return 1
    print(f"CAMPAIGN PASS  {len(records)} of {len(records)} runs")
    return 0


# Runs with reads on both memories, with the probe of the partitions' SRAM
# ports bound in. The workload prints the longest round trip of each.
READ_RUNS = (
    ("workload", ["+test=workload"]),
    ("stalls_seed1", ["+test=stalls", "+seed=1"]),
    ("dense", ["+test=dense"]),
)
READ_FIGURES = ("segment_read_latency_cycles", "coefficient_read_latency_cycles", "read_latency_cycles")


def reads(options, out, logs):
    binary = options.binary or build(out, options.jobs, ["tb/mullion_read_probe.sv"])
    bound = ["+coefficient_read_bound=3"] if options.fault else []
    runs = [(name, arguments + bound + [f"+period_ns={PERIOD_NS}"]) for name, arguments in READ_RUNS]
    if options.fault:
        runs = runs[:1]

    start = time.time()
    results = run_all(binary, runs, REPOSITORY, logs, options.seed, options.jobs)
    print(f"{'Result':6}  {'Run':42}  {'Plusargs':52}  {'s':>5}")
    misses = report([(name, " ".join(arguments)) for name, arguments in runs], results)

    figures = {}
    for line in results[0][3]:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE" and words[1] in READ_FIGURES:
            figures[words[1]] = int(words[2])
    for result in results:
        for line in result[3]:
            if line.startswith("INFO decoder"):
                print(f"        {line}")
    for name in READ_FIGURES:
        value = figures.get(name)
        print(f"FIGURE {name} {value if value is not None else 'missing'}")
        if value is None or not 0 < value <= 4:
            misses += 1
    print(f"INFO  {len(runs)} runs in {time.time() - start:.0f} s, logs in {logs}")
    if misses:
        print(f"READS FAIL  {misses} runs or figures missed")
        return 1
    print(f"READS PASS  {len(runs)} runs, every read within 4 cycles")
    return 0


# Runs with BIST answers and core resets, with the probe of the outcome's
# crossing bound in. The first places a core reset in every cycle around
# the answer to a completed run.
OUTCOME_RUNS = (
    ("answer_resets", ["+test=answer_resets"]),
    ("bist", ["+test=bist"]),
    ("bist_resets", ["+test=bist_resets"]),
)

# The damaged copy clears the outcome whenever the sequencer is idle or in
# reset, as the BIST did before the outcome was held through core reset. A
# core reset during the answer then clears it while the register block's
# synchronized acknowledge is still high, and the probe must report it.
OUTCOME_DAMAGE = (
    "rtl/top/mullion_bist.v",
    "        if (request_low) begin\n            start_completed <= 1'b0;\n",
    "        if (request_low | ~rst_n | (state == STATE_IDLE)) begin\n            start_completed <= 1'b0;\n",
)


def damaged_rtl(out):
    name, before, after = OUTCOME_DAMAGE
    with open(os.path.join(REPOSITORY, name)) as handle:
        text = handle.read()
    matches = text.count(before)
    if matches != 1:
        raise SystemExit(f"FAIL  damage of {name} matches {matches} places, not one")

    folder = os.path.join(out, "damaged")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copy = os.path.join(folder, os.path.basename(name))
    with open(copy, "w") as handle:
        handle.write(text.replace(before, after))
    print(f"INFO  damaged copy of {name} in {copy}")
    return {name: copy}


def outcome(options, out, logs):
    replaced = None
    if options.fault:
        if options.binary:
            raise SystemExit("FAIL  outcome --fault builds its own bench from the damaged copy, so --binary does not apply")
        replaced = damaged_rtl(out)
    binary = options.binary or build(out, options.jobs, ["tb/mullion_outcome_probe.sv"], replaced)
    runs = [(name, arguments + [f"+period_ns={PERIOD_NS}"]) for name, arguments in OUTCOME_RUNS]
    if options.fault:
        runs = runs[:1]

    start = time.time()
    results = run_all(binary, runs, REPOSITORY, logs, options.seed, options.jobs)
    print(f"{'Result':6}  {'Run':42}  {'Plusargs':52}  {'s':>5}")
    misses = report([(name, " ".join(arguments)) for name, arguments in runs], results)

    answers = None
    for line in results[0][3]:
        words = line.split()
        if len(words) == 3 and words[:2] == ["FIGURE", "outcome_answers"]:
            answers = int(words[2])
    for result in results:
        for line in result[3]:
            if line.startswith("INFO outcome probe"):
                print(f"        {line}")
    print(f"FIGURE outcome_answers {answers if answers is not None else 'missing'}")
    if not answers:
        misses += 1
    print(f"INFO  {len(runs)} runs in {time.time() - start:.0f} s, logs in {logs}")
    if misses:
        print(f"OUTCOME FAIL  {misses} runs or figures missed")
        return 1
    print(f"OUTCOME PASS  {len(runs)} runs, the outcome held still at every answer")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("campaign", choices=["bist", "reads", "outcome"])
    parser.add_argument("--out", default=None)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--binary", help="bench already built for this campaign")
    parser.add_argument("--fault", action="store_true",
                        help="bist: the first record against a damaged copy; reads: coefficient reads held "
                             "to 3 cycles; outcome: the first run against a damaged copy of the BIST")
    options = parser.parse_args()
    if options.binary:
        options.binary = os.path.abspath(options.binary)

    out = os.path.abspath(options.out or os.path.join("build", f"{options.campaign}_campaign"))
    logs = os.path.join(out, "runs")
    shutil.rmtree(logs, ignore_errors=True)
    os.makedirs(logs)
    campaigns = {"bist": bist, "reads": reads, "outcome": outcome}
    return campaigns[options.campaign](options, out, logs)


if __name__ == "__main__":
    sys.exit(main())
