#!/usr/bin/env python3
# Project test runner

import glob
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Gather the model tests, the tile quality check and the unit benches
tests = []
if glob.glob(os.path.join(ROOT, "tests", "model", "test_*.py")):
    tests.append(("model", [sys.executable, "-m", "pytest", "-q", "tests/model"]))
tests.append(("quality", [sys.executable, "scripts/check_quality.py"]))
for runner in sorted(glob.glob(os.path.join(ROOT, "tests", "unit", "*", "run*"))):
    name = "unit " + os.path.basename(os.path.dirname(runner))
    relative = os.path.relpath(runner, ROOT)
    if runner.endswith(".py"):
        tests.append((name, [sys.executable, relative]))
    elif runner.endswith(".sh"):
        tests.append((name, ["bash", relative]))

# Run each and keep its log
log_dir = os.path.join(ROOT, "build", "tests")
os.makedirs(log_dir, exist_ok=True)
passed = 0
failed = []
for name, command in tests:
    print(f"test: {name} ...", flush=True)
    start = time.time()
    log_path = os.path.join(log_dir, name.replace(" ", "_") + ".log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode == 0:
        passed += 1
        print(f"test: {name} passed in {seconds:.0f} s", flush=True)
    else:
        failed.append(name)
        print(f"test: {name} FAILED in {seconds:.0f} s, see {os.path.relpath(log_path, ROOT)}", flush=True)
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        for line in tail:
            print(f"  | {line}")

# Summary
if not tests:
    print("test: no tests found")
    sys.exit(1)
print(f"{passed} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
