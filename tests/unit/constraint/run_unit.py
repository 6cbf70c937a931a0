#!/usr/bin/env python3
"""Unit test of the output stage and constraint against the reference model"""

import argparse
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, ROOT)
sys.path.insert(0, HERE)

import specification_reference as reference_spec  # noqa: E402
from model import cgh_arith as arith  # noqa: E402

RTL = [
    "rtl/cgh_pkg.sv",
    "rtl/partition/cgh_out_stage.sv",
    "rtl/partition/cgh_cordic_vector.sv",
    "rtl/partition/cgh_cordic_rotate.sv",
    "rtl/partition/cgh_cold_source.sv",
    "rtl/partition/cgh_constraint.sv",
    "tests/unit/constraint/tb_constraint_unit.sv",
]

PASS_SAMPLES = 2048
OUT_LATENCY = 4
OUT_RESET_BIT = 127
CONSTRAINT_RESET_BIT = 126

# widths of the random samples of successive passes, from a zero pass to the full range
PEAK_WIDTHS = [23, 0, 2, 5, 23, 9, 12, 15, 17, 20, 22, 3, 23, 1, 4, 6, 7, 8, 10, 11, 13, 14, 16, 18, 19, 21]


def log(text):
    print("constraint unit: " + text, flush=True)


class Timeline:
    """Per-cycle fields of one of the two input streams."""

    def __init__(self):
        self.cycles = []

    def idle(self, count, reset=False):
        for _ in range(count):
            self.cycles.append({"reset": reset})

    def add(self, **fields):
        self.cycles.append(fields)
        return len(self.cycles) - 1


# output stage stimulus

def out_corners(shift):
    """Edge values of the 23-bit range and of saturation at this shift."""
    bias = (1 << (shift - 1)) if shift > 0 else 0
    high = (32768 << shift) - bias
    low = -(32768 << shift) - bias - 1
    values = [0, -1, 1, -(1 << 22), (1 << 22) - 1]
    for edge in (high, low):
        values += [edge - 1, edge, edge + 1]
    return [reference_spec.clamp(v, 23) for v in values]


def make_out_stream(rng, timeline):
    """Passes of 2048 samples with every shift, both conjugations and a range of peaks."""
    timeline.idle(6, reset=True)
    timeline.idle(3)
    passes = []
    plan = [(shift, conj) for shift in range(9) for conj in (0, 1)]
    plan += [(rng.randrange(9), rng.randrange(2)) for _ in range(8)]
    for number, (shift, conj) in enumerate(plan):
        bits = PEAK_WIDTHS[number % len(PEAK_WIDTHS)]
        with_corners = bits == 23 and number % 2 == 0
        gaps = number % 2 == 1
        aborted = number == 7
        corners = out_corners(shift) if with_corners else []
        samples = []
        for index in range(PASS_SAMPLES):
            if index < 4 * len(corners):
                i_value = corners[index % len(corners)]
                q_value = corners[(index // len(corners) + index) % len(corners)]
            elif bits == 0:
                i_value, q_value = 0, 0
            else:
                span = 1 << (bits - 1)
                i_value = rng.randrange(-span, span)
                q_value = rng.randrange(-span, span)
            samples.append((i_value, q_value))
        cycles = []
        for index, (i_value, q_value) in enumerate(samples):
            if aborted and index == 700:
                break
            while gaps and rng.random() < 0.2:
                timeline.add(out_valid=0)
            cycles.append(timeline.add(out_valid=1, out_start=int(index == 0), out_conj=conj,
                                       out_shift=shift, out_i=i_value, out_q=q_value))
        passes.append({"shift": shift, "conj": conj, "samples": samples[:len(cycles)],
                       "cycles": cycles, "complete": not aborted})
        if aborted:
            # drain, then reset in the middle of the pass
            timeline.idle(10)
            timeline.idle(3, reset=True)
            timeline.idle(2)
        elif rng.random() < 0.5:
            timeline.idle(rng.randrange(1, 40))
    timeline.idle(20)
    return passes


def expect_out(passes, source):
    """Expected O and D events from the model or from the specification."""
    events = {}
    for item in passes:
        shift, conj = item["shift"], item["conj"]
        i_values = [s[0] for s in item["samples"]]
        q_values = [s[1] for s in item["samples"]]
        if source == "model":
            q_values = [int(arith.sat23(-q)) if conj else q for q in q_values]
            out_i, out_q, saturated = arith.out_stage(i_values, q_values, shift)
            out_i = [int(v) for v in out_i]
            out_q = [int(v) for v in out_q]
            saturated = int(saturated.sum())
            peak = arith.leading_zeros22(arith.peak_bits(i_values, q_values))
        else:
            q_values = [reference_spec.conjugate_q(q) if conj else q for q in q_values]
            out_i, out_q, saturated, bits = [], [], 0, 0
            for i_value, q_value in zip(i_values, q_values):
                i_result, i_clamped = reference_spec.shift_sample(i_value, shift)
                q_result, q_clamped = reference_spec.shift_sample(q_value, shift)
                out_i.append(i_result)
                out_q.append(q_result)
                saturated += int(i_clamped or q_clamped)
                bits |= reference_spec.magnitude_bits(i_value) | reference_spec.magnitude_bits(q_value)
            peak = reference_spec.leading_zeros(bits)
        for cycle, i_result, q_result in zip(item["cycles"], out_i, out_q):
            events[("O", cycle + OUT_LATENCY)] = (i_result, q_result)
        if item["complete"]:
            events[("D", item["cycles"][-1] + OUT_LATENCY + 1)] = (peak, saturated)
    return events


# constraint stimulus

def constraint_corners():
    values = []
    for i_value in (0, 1, -1, 32767, -32768, 1000, -1000):
        for q_value in (0, 1, -1, 32767, -32768, 1000, -1000):
            values.append((i_value, q_value))
    return values


def make_constraint_stream(rng, timeline, iterations):
    """Blocks of far-field and panel samples, and cold blocks for every slot."""
    timeline.idle(6, reset=True)
    timeline.idle(3)
    samples = []
    colds = []
    corners = constraint_corners()
    slots = list(range(8)) + [rng.randrange(8) for _ in range(4)]
    for block, slot in enumerate(slots):
        count = len(corners) * 4 if block == 0 else rng.randrange(200, 1200)
        density = rng.choice([1.0, 0.8, 0.4])
        for index in range(count):
            while rng.random() > density:
                timeline.add()
            if block == 0:
                i_value, q_value = corners[index % len(corners)]
                panel = (index // len(corners)) % 2
                amp = [0, 255, 1, 128][(index // len(corners)) % 4]
            else:
                span = 1 << rng.choice([1, 4, 8, 12, 15, 16])
                i_value = max(-32768, min(32767, rng.randrange(-span, span)))
                q_value = max(-32768, min(32767, rng.randrange(-span, span)))
                panel = rng.randrange(2)
                amp = rng.choice([0, 255, rng.randrange(256)])
            cycle = timeline.add(s_valid=1, s_panel=panel, s_i=i_value, s_q=q_value, s_amp=amp)
            samples.append({"cycle": cycle, "panel": panel, "i": i_value, "q": q_value, "amp": amp})

        # drain the vectoring stages before the cold requests
        timeline.idle(iterations + 4)
        seed_mode = block % 3
        if seed_mode == 1:
            cycle = timeline.add(slot_id=slot, cold_seed=1)
            colds.append({"cycle": cycle, "slot": slot, "seed": 1, "request": 0})
            timeline.idle(rng.randrange(0, 5))
        requests = rng.randrange(100, 400)
        reseed_at = requests // 2 if block % 4 == 3 else -1
        for index in range(requests):
            while density < 1.0 and rng.random() > density:
                timeline.add(slot_id=slot)
            seed = int((index == 0 and seed_mode != 1) or index == reseed_at)
            cycle = timeline.add(slot_id=slot, cold_seed=seed, cold_valid=1)
            colds.append({"cycle": cycle, "slot": slot, "seed": seed, "request": 1})
        if seed_mode == 2:
            # a seed without a request restarts the next block's sequence too
            cycle = timeline.add(slot_id=slot, cold_seed=1)
            colds.append({"cycle": cycle, "slot": slot, "seed": 1, "request": 0})
        timeline.idle(rng.randrange(1, 10))
    timeline.idle(2 * iterations + 10)
    return samples, colds


def expect_constraint(samples, colds, iterations, latency, cold_latency, source):
    events = {}
    if source == "model":
        phis = [int(v) for v in arith.cordic_vector([s["i"] for s in samples], [s["q"] for s in samples],
                                                   iterations)]
        quantise = arith.phase8
    else:
        phis = [reference_spec.vector(s["i"], s["q"], iterations) for s in samples]
        quantise = reference_spec.quantise
    amplitudes = []
    angles = []
    phases = []
    for item, phi in zip(samples, phis):
        phase = int(quantise(phi))
        phases.append(phase)
        if item["panel"]:
            amplitudes.append(256)
            angles.append(phase << 8)
        else:
            amplitudes.append(item["amp"])
            angles.append(phi)

    # run the generator
    generated = []
    state = None
    for item in colds:
        if item["seed"]:
            state = arith.lfsr_seed(item["slot"]) if source == "model" else None
            reference = reference_spec.ColdSource()
            reference.seed(item["slot"])
        if not item["request"]:
            continue
        if source == "model":
            for _ in range(8):
                state = arith.lfsr_step(state)
            generated.append(state & 0xFF)
        else:
            generated.append(reference.next_byte())

    colds = [item for item in colds if item["request"]]
    amplitudes += [256] * len(colds)
    angles += [g << 8 for g in generated]
    if source == "model":
        out_i, out_q = arith.cordic_rotate(amplitudes, angles, iterations)
        results = list(zip([int(v) for v in out_i], [int(v) for v in out_q]))
    else:
        results = [reference_spec.rotate(a, t, iterations) for a, t in zip(amplitudes, angles)]
    for item, phase, result in zip(samples, phases, results[:len(samples)]):
        events[("R", item["cycle"] + latency)] = (0,) + result + (phase,)
    for item, value, result in zip(colds, generated, results[len(samples):]):
        events[("R", item["cycle"] + cold_latency)] = (1,) + result + (value,)
    return events


# stimulus words

def pack(out_fields, constraint_fields):
    word = 0
    if out_fields.get("reset"):
        word |= 1 << OUT_RESET_BIT
    if constraint_fields.get("reset"):
        word |= 1 << CONSTRAINT_RESET_BIT
    word |= constraint_fields.get("s_valid", 0)
    word |= constraint_fields.get("s_panel", 0) << 1
    word |= (constraint_fields.get("s_i", 0) & 0xFFFF) << 2
    word |= (constraint_fields.get("s_q", 0) & 0xFFFF) << 18
    word |= constraint_fields.get("s_amp", 0) << 34
    word |= constraint_fields.get("slot_id", 0) << 42
    word |= constraint_fields.get("cold_seed", 0) << 45
    word |= constraint_fields.get("cold_valid", 0) << 46
    word |= out_fields.get("out_valid", 0) << 64
    word |= out_fields.get("out_start", 0) << 65
    word |= out_fields.get("out_conj", 0) << 66
    word |= out_fields.get("out_shift", 0) << 67
    word |= (out_fields.get("out_i", 0) & 0x7FFFFF) << 71
    word |= (out_fields.get("out_q", 0) & 0x7FFFFF) << 94
    return word


def corrupt_stimulus(out_line, passes, constraint_line, samples):
    """Flip one input bit of each unit where the expected output must change."""
    for item in passes:
        for cycle, (i_value, _) in zip(item["cycles"], item["samples"]):
            changed = reference_spec.clamp(i_value ^ (1 << 12), 23)
            if reference_spec.shift_sample(changed, item["shift"]) != reference_spec.shift_sample(i_value, item["shift"]):
                out_line[cycle]["out_i"] = changed
                log("corrupting output stage input I at cycle %d: %d -> %d" % (cycle, i_value, changed))
                break
        else:
            continue
        break
    for item in samples:
        if not item["panel"] and item["amp"] >= 16:
            constraint_line[item["cycle"]]["s_amp"] = item["amp"] ^ 0x80
            log("corrupting constraint amplitude at cycle %d: %d -> %d" %
                (item["cycle"], item["amp"], item["amp"] ^ 0x80))
            break


# build, run, compare

def build(build_dir, iterations, jobs):
    target = os.path.join(build_dir, "iterations_%d" % iterations)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_constraint_unit", "-GITERATIONS=%d" % iterations, "-Mdir", target,
               "-o", "tb_constraint_unit"] + [os.path.join(ROOT, f) for f in RTL]
    completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if completed.returncode != 0:
        print(completed.stdout + completed.stderr)
        raise SystemExit("constraint unit: FAIL (Verilator build failed)")
    return os.path.join(target, "tb_constraint_unit")


def read_results(path):
    events = {}
    header = None
    end = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "L":
                header = [int(v) for v in fields[1:]]
            elif fields[0] == "E":
                end = int(fields[1])
            else:
                key = (fields[0], int(fields[1]))
                events[key] = tuple(int(v) for v in fields[2:])
    return header, events, end


def compare(name, expected, actual, kinds):
    expected = {k: v for k, v in expected.items() if k[0] in kinds}
    actual = {k: v for k, v in actual.items() if k[0] in kinds}
    errors = []
    for key in sorted(set(expected) | set(actual), key=lambda k: k[1]):
        if expected.get(key) != actual.get(key):
            errors.append("%s cycle %d: expected %s, got %s" % (key[0], key[1], expected.get(key), actual.get(key)))
    log("%s: %d events expected, %d seen, %d mismatches" % (name, len(expected), len(actual), len(errors)))
    for line in errors[:8]:
        log("  " + line)
    return len(errors)


def run_iterations(args, iterations, rng):
    log("iterations %d: building" % iterations)
    binary = build(args.build_dir, iterations, args.jobs)

    out_line = Timeline()
    constraint_line = Timeline()
    passes = make_out_stream(rng, out_line)
    samples, colds = make_constraint_stream(rng, constraint_line, iterations)
    if args.corrupt:
        corrupt_stimulus(out_line.cycles, passes, constraint_line.cycles, samples)
    cycles = max(len(out_line.cycles), len(constraint_line.cycles))
    out_line.idle(cycles - len(out_line.cycles))
    constraint_line.idle(cycles - len(constraint_line.cycles))

    work = os.path.join(args.build_dir, "iterations_%d" % iterations)
    stimulus_path = os.path.join(work, "stimulus.hex")
    result_path = os.path.join(work, "result.txt")
    with open(stimulus_path, "w") as handle:
        for out_fields, constraint_fields in zip(out_line.cycles, constraint_line.cycles):
            handle.write("%032x\n" % pack(out_fields, constraint_fields))
    log("iterations %d: %d cycles, %d output-stage samples in %d passes, %d constraint samples, %d cold samples"
        % (iterations, cycles, sum(len(p["cycles"]) for p in passes), len(passes), len(samples), sum(c["request"] for c in colds)))

    completed = subprocess.run([binary, "+stimulus=" + stimulus_path, "+result=" + result_path,
                                "+cycles=%d" % cycles], cwd=work, capture_output=True, text=True)
    if completed.returncode != 0:
        print(completed.stdout + completed.stderr)
        return 1
    header, actual, end = read_results(result_path)
    if header is None or end != cycles:
        log("iterations %d: simulation did not finish" % iterations)
        return 1
    reported_iterations, out_latency, latency, cold_latency = header
    log("iterations %d: latencies out stage %d, constraint %d, cold %d" %
        (reported_iterations, out_latency, latency, cold_latency))
    failures = 0
    if (reported_iterations, out_latency, latency, cold_latency) != (
            iterations, OUT_LATENCY, 2 * iterations + 5, iterations + 4):
        log("iterations %d: unexpected latencies" % iterations)
        failures += 1

    # the model first, then the specification's own text against the model
    expected_out = expect_out(passes, "model")
    expected_constraint = expect_constraint(samples, colds, iterations, latency, cold_latency, "model")
    specification_out = expect_out(passes, "specification")
    specification_constraint = expect_constraint(samples, colds, iterations, latency, cold_latency, "specification")
    if specification_out == expected_out and specification_constraint == expected_constraint:
        log("iterations %d: model and specification agree on all %d expected events" %
            (iterations, len(expected_out) + len(expected_constraint)))
    else:
        failures += compare("model against specification, output stage", specification_out, expected_out, "OD")
        failures += compare("model against specification, constraint", specification_constraint,
                            expected_constraint, "R")
    failures += compare("iterations %d output stage samples" % iterations, expected_out, actual, "O")
    failures += compare("iterations %d output stage pass reports" % iterations, expected_out, actual, "D")
    failures += compare("iterations %d constraint and cold samples" % iterations, expected_constraint, actual, "R")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iterations", type=int, nargs="+", default=[10, 12, 14])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-dir", default=os.path.join(ROOT, "build", "unit", "constraint"))
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip an input bit of each unit to see the check fail")
    args = parser.parse_args()
    os.makedirs(args.build_dir, exist_ok=True)

    failures = 0
    for iterations in args.iterations:
        failures += run_iterations(args, iterations, random.Random(args.seed * 100 + iterations))
    if failures:
        print("CONSTRAINT UNIT FAIL (%d mismatches)" % failures)
        return 1
    print("CONSTRAINT UNIT PASS (iterations %s)" % " ".join(str(n) for n in args.iterations))
    return 0


if __name__ == "__main__":
    sys.exit(main())
