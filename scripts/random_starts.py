import argparse
import concurrent.futures
import json
import os
import subprocess
import sys

# Runs every bench run of design.json from several random two-state starts of the design. The command template
# comes from the make include and holds {seed}, {plusargs} and {log}.
parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--rtl", nargs="*", help="RTL files in place of design.json's")
parser.add_argument("--seeds", type=int, nargs="+", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--out", required=True)
parser.add_argument("--command", required=True)
options = parser.parse_args()

design = json.load(open(options.design))
rtl = " ".join(options.rtl if options.rtl else design["files"])
# The bench counts its throughput at the design's core clock period.
period = design["clocks"][0]["period_ns"]
runs = [f"{plusargs} +period_ns={period}" for plusargs in design["bench"]["plusargs"]]
os.makedirs(options.out, exist_ok=True)


def run(seed, index, plusargs):
    log = os.path.join(options.out, f"seed{seed}_run{index}.log")
    command = options.command.format(seed=seed, plusargs=plusargs, log=log, rtl=rtl)
    status = subprocess.run(command, shell=True).returncode
    with open(log, errors="replace") as text:
        passed = any(line.strip() == "BENCH PASS" for line in text)
    return seed, plusargs, status == 0 and passed, log


jobs = [(seed, index, plusargs) for seed in options.seeds for index, plusargs in enumerate(runs)]
failed = []
with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
    for seed, plusargs, passed, log in pool.map(lambda job: run(*job), jobs):
        if not passed:
            failed.append(f"seed {seed} {plusargs}: see {log}")
for line in failed:
    print("FAIL", line)
print(f"random starts: {len(jobs) - len(failed)} of {len(jobs)} runs passed, seeds {options.seeds[0]} to {options.seeds[-1]}")
print("RANDOM STARTS", "FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
