#!/usr/bin/env python3
import argparse
import array
import collections
import ctypes
import json
import multiprocessing
import os
import random
import re
import shutil
import subprocess
import sys
import time

from pysat.solvers import Glucose4

CLASSES = ("detected", "possibly", "tied", "unused", "redundant", "macro", "aborted")
PRECLASSES = ("chain", "unused", "macro", "tied")
PERIOD_NS = 40
ENTRY_CYCLES = 16


class Failure(Exception):
    pass


# MODEL RECORDS
class Model:
    def __init__(self, path):
        self.level = None
        self.frames = 1
        self.sites = []
        self.pis, self.pos, self.consts, self.xs = [], [], [], []
        self.chains = {}
        self.cells = []
        self.fault_id, self.fault_node, self.fault_value, self.fault_name = [], [], [], []
        self.fault_rep, self.fault_preclass, self.fault_reason = [], [], []
        with open(path) as file:
            for number, line in enumerate(file, 1):
                if line.startswith("node ") or line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                try:
                    self.record(fields, line)
                except (ValueError, IndexError):
                    raise Failure(f"{path}:{number}: cannot read record: {line.strip()}")
        if self.level is None:
            raise Failure(f"{path}: no level record")
        index = {fault: i for i, fault in enumerate(self.fault_id)}
        if len(index) != len(self.fault_id):
            raise Failure(f"{path}: fault ids repeat")
        try:
            self.fault_rep = [index[rep] for rep in self.fault_rep]
        except KeyError as missing:
            raise Failure(f"{path}: representative {missing} is no fault")
        for i, rep in enumerate(self.fault_rep):
            if self.fault_rep[rep] != rep:
                raise Failure(f"{path}: fault {self.fault_id[i]} points to {self.fault_id[rep]}, not a representative")
        self.reps = [i for i, rep in enumerate(self.fault_rep) if rep == i]
        for k, (_, _, length) in self.chains.items():
            if sum(1 for cell in self.cells if cell[0] == k) != length:
                raise Failure(f"{path}: chain {k} has {length} cells in its record but not in its cell records")
        self.longest = max((chain[2] for chain in self.chains.values()), default=0)
        self.pi_ports = [port for _, port in self.pis]
        self.inputs = len(self.pis) + len(self.cells)

    def record(self, fields, line):
        kind = fields[0]
        if kind == "model":
            if fields[1] != "1":
                raise ValueError
        elif kind == "level":
            self.level = fields[1]
        elif kind == "frames":
            self.frames = int(fields[1])
            if self.frames not in (1, 2):
                raise ValueError
        elif kind == "site":
            if len(fields) != 3:
                raise ValueError
            self.sites.append((int(fields[1]), int(fields[2])))
        elif kind == "pi":
            self.pis.append((int(fields[1]), fields[2]))
        elif kind == "po":
            self.pos.append((int(fields[1]), fields[2]))
        elif kind == "const":
            self.consts.append((int(fields[1]), fields[2], int(fields[3])))
        elif kind == "x":
            self.xs.append((int(fields[1]), line.split(None, 2)[2].strip()))
        elif kind == "chain":
            self.chains[int(fields[1])] = (fields[2], fields[3], int(fields[4]))
        elif kind == "cell":
            self.cells.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), fields[5], int(fields[6])))
        elif kind == "fault":
            if fields[3] not in ("0", "1") or len(fields) not in (6, 8):
                raise ValueError
            self.fault_id.append(int(fields[1]))
            self.fault_node.append(int(fields[2]))
            self.fault_value.append(int(fields[3]))
            self.fault_name.append(fields[4])
            self.fault_rep.append(int(fields[5]))
            preclass = fields[6] if len(fields) > 6 else None
            if preclass is not None and preclass not in PRECLASSES:
                raise ValueError
            self.fault_preclass.append(preclass)
            self.fault_reason.append(fields[7] if len(fields) > 7 else None)
        else:
            raise ValueError


# ENGINE LIBRARY
class Engine:
    def __init__(self, library, path, model):
        lib = ctypes.CDLL(library)
        lib.atpg_open.restype = ctypes.c_void_p
        lib.atpg_open.argtypes = [ctypes.c_char_p, ctypes.c_char_p, ctypes.c_int]
        for name in ("atpg_sizes", "atpg_good", "atpg_fsim", "atpg_fsim_brute", "atpg_xtrace", "atpg_cnf"):
            getattr(lib, name).argtypes = None
        lib.atpg_cnf_literals.restype = ctypes.POINTER(ctypes.c_int)
        lib.atpg_cnf_inputs.restype = ctypes.POINTER(ctypes.c_int)
        error = ctypes.create_string_buffer(512)
        handle = lib.atpg_open(path.encode(), error, 512)
        if not handle:
            raise Failure(f"{path}: {error.value.decode()}")
        self.lib, self.handle = lib, ctypes.c_void_p(handle)
        sizes = (ctypes.c_long * 7)()
        lib.atpg_sizes(self.handle, sizes)
        self.nodes, pis, pos, cells, xs, faults, self.observes = list(sizes)
        if (pis, pos, cells, xs, faults) != (len(model.pis), len(model.pos), len(model.cells), len(model.xs),
                                             len(model.fault_id)):
            raise Failure("the engine and the driver read different record counts from the model")

    @staticmethod
    def pack(patterns):
        return ctypes.c_char_p(b"".join(patterns))

    def good(self, patterns):
        out = ctypes.create_string_buffer(len(patterns) * self.observes)
        if self.lib.atpg_good(self.handle, self.pack(patterns), len(patterns), out) != 0:
            raise Failure("good-machine simulation refused its input")
        raw = out.raw
        return [raw[p * self.observes:(p + 1) * self.observes].decode() for p in range(len(patterns))]

    def fsim(self, patterns, faults, threads, brute=False):
        count = len(faults)
        listing = array.array("i", faults)
        detected = array.array("Q", bytes(8 * count))
        possibly = array.array("Q", bytes(8 * count))
        address = lambda a: ctypes.c_void_p(a.buffer_info()[0]) if len(a) else None
        if brute:
            status = self.lib.atpg_fsim_brute(self.handle, self.pack(patterns), len(patterns), count,
                                              address(listing), address(detected), address(possibly))
        else:
            status = self.lib.atpg_fsim(self.handle, self.pack(patterns), len(patterns), count, address(listing),
                                        address(detected), address(possibly), ctypes.c_int(threads))
        if status != 0:
            raise Failure("fault simulation refused its input")
        return detected, possibly

    def xtrace(self, patterns, group_of_source, groups):
        count = len(patterns)
        sources = len(group_of_source)
        group_array = (ctypes.c_int * max(1, sources))(*group_of_source)
        xbits = (ctypes.c_long * count)()
        group_bits = (ctypes.c_long * (count * groups))()
        untraced = (ctypes.c_long * count)()
        source_bits = (ctypes.c_long * max(1, sources))()
        if self.lib.atpg_xtrace(self.handle, self.pack(patterns), count, group_array, groups, xbits, group_bits,
                                untraced, source_bits) != 0:
            raise Failure("X tracing refused its input")
        return list(xbits), list(group_bits), list(untraced), list(source_bits)[:sources]

    def cnf(self, fault, mode, fixed_input, fixed_value, observe_limit=0):
        partial = self.lib.atpg_cnf(self.handle, ctypes.c_int(fault), ctypes.c_int(mode), ctypes.c_int(fixed_input),
                                    ctypes.c_int(fixed_value), ctypes.c_int(observe_limit))
        if partial < 0:
            raise Failure(f"no CNF for fault index {fault} mode {mode}")
        count = ctypes.c_long()
        literals = self.lib.atpg_cnf_literals(ctypes.byref(count))[:count.value]
        inputs = self.lib.atpg_cnf_inputs(ctypes.byref(count))[:count.value]
        return literals, inputs, partial == 1

    def write_cnf(self, path):
        if self.lib.atpg_cnf_write(path.encode()) != 0:
            raise Failure(f"cannot write {path}")


# SAT WORKERS
# The pool is forked after the model is loaded, so every worker shares the
# parent's engine and settings.
WORKER = {}


def clauses_of(literals):
    clauses, start = [], 0
    for i, lit in enumerate(literals):
        if lit == 0:
            clauses.append(literals[start:i])
            start = i + 1
    return clauses


def solve(literals, inputs, settings):
    with Glucose4(bootstrap_with=clauses_of(literals)) as solver:
        solver.conf_budget(settings["conflicts"])
        solver.prop_budget(settings["propagations"])
        status = solver.solve_limited()
        cube = None
        if status:
            model = solver.get_model()
            cube = [(inputs[i], value_of(model, inputs[i + 1])) for i in range(0, len(inputs), 2)]
        return status, cube


# An input whose variable no clause names lies beyond the solver's model,
# and is free, so it takes 0.
def value_of(model, variable):
    if variable > len(model):
        return 0
    return 1 if model[variable - 1] > 0 else 0


# Detection calls try the nearest observe points first; only a full cone
# can answer UNSAT.
def run_sat(engine, fault, mode, fixed_input, fixed_value, settings):
    if mode != 2 and settings["observe_limit"]:
        literals, inputs, partial = engine.cnf(fault, mode, fixed_input, fixed_value, settings["observe_limit"])
        status, cube = solve(literals, inputs, settings)
        if status or not partial:
            return status, cube
    literals, inputs, _ = engine.cnf(fault, mode, fixed_input, fixed_value)
    return solve(literals, inputs, settings)


def target(fault):
    engine, settings = WORKER["engine"], WORKER["settings"]
    scan_enable = settings["scan_enable"]

    # capture, then shift
    status, cube = run_sat(engine, fault, 0, scan_enable, 0, settings)
    if status:
        return fault, "cube", cube + [(scan_enable, 0)] if scan_enable >= 0 else cube
    if status is None:
        return fault, "aborted", "conflict_limit_capture"
    if scan_enable >= 0:
        status, cube = run_sat(engine, fault, 0, -1, 0, settings)
        if status:
            return fault, "cube", cube
        if status is None:
            return fault, "aborted", "conflict_limit_shift"

    # classify the untestable
    status, _ = run_sat(engine, fault, 2, -1, 0, settings)
    if status is None:
        return fault, "aborted", "conflict_limit_activation"
    if not status:
        return fault, "tied", "no_activation"
    status, _ = run_sat(engine, fault, 1, -1, 0, settings)
    if status is None:
        return fault, "aborted", "conflict_limit_x_free"
    if status:
        return fault, "macro", "needs_x_source_values"

    # second solver on the proof
    proof = f"fault_{settings['ids'][fault]}"
    path = os.path.join(settings["proofs"], proof + ".cnf")
    engine.write_cnf(path)
    try:
        result = subprocess.run([settings["second_solver"], path], capture_output=True, text=True, timeout=300)
        answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    except (OSError, subprocess.TimeoutExpired) as error:
        return fault, "aborted", "second_solver_failed", str(error)
    if result.returncode == 0 and answer == "unsat":
        return fault, "redundant", proof
    if answer == "sat":
        return fault, "aborted", "proof_disagrees", proof
    return fault, "aborted", "second_solver_undecided", f"{proof}: {answer or result.stderr.strip()[:200]}"


# Two-pulse patterns only ever run with scan_en low, and a fault they cannot
# detect keeps its one-frame class, so one call is enough.
def target_two_pulse(fault):
    engine, settings = WORKER["engine"], WORKER["settings"]
    scan_enable = settings["scan_enable"]
    status, cube = run_sat(engine, fault, 0, scan_enable, 0, settings)
    if status:
        return fault, "cube", cube + [(scan_enable, 0)] if scan_enable >= 0 else cube
    return fault, "unsat" if status is False else "aborted", None


ZERO_ONE = bytes(b & 1 for b in range(256))


class Generator:
    def __init__(self, args):
        self.args = args
        self.times = {}
        started = time.time()
        self.model = Model(args.model)
        self.engine = Engine(args.library, args.model, self.model)
        self.times["read"] = time.time() - started
        model = self.model
        self.rng = random.Random(args.seed)
        ports = model.pi_ports
        self.scan_enable = ports.index("scan_en") if "scan_en" in ports else -1
        self.patterns = []
        self.phase_of = []
        self.pulses = []
        self.model2 = self.engine2 = None
        self.two_pulse = None
        count = len(model.fault_id)
        self.classes = [None] * count
        self.details = [None] * count
        self.possibly = [False] * count
        self.notes = collections.Counter()
        self.sample_split = {}

    # PATTERN 0
    def chain_test(self):
        model = self.model
        pattern = bytearray(model.inputs)
        if self.scan_enable >= 0:
            pattern[self.scan_enable] = 1
        lengths = {k: chain[2] for k, chain in model.chains.items()}
        for c, (k, pos, *_rest) in enumerate(model.cells):
            j = lengths[k] - 1 - pos
            pattern[len(model.pis) + c] = 1 if "0011"[j % 4] == "1" else 0
        return bytes(pattern)

    def random_pattern(self):
        pattern = bytearray(self.rng.randbytes(self.model.inputs).translate(ZERO_ONE))
        if self.scan_enable >= 0:
            pattern[self.scan_enable] = 0
        return bytes(pattern)

    def simulate(self, patterns, faults):
        return self.engine.fsim(patterns, faults, self.args.threads)

    # Each pattern is simulated on the model of its own pulse count, and the
    # masks are put back in the block's order.
    def simulate_mixed(self, patterns, pulses, faults):
        kinds = set(pulses)
        if kinds == {1}:
            return self.engine.fsim(patterns, faults, self.args.threads)
        if kinds == {2}:
            return self.engine2.fsim(patterns, faults, self.args.threads)
        detected, possibly = [0] * len(faults), [0] * len(faults)
        for kind, engine in ((1, self.engine), (2, self.engine2)):
            positions = [i for i, count in enumerate(pulses) if count == kind]
            found, maybe = engine.fsim([patterns[i] for i in positions], faults, self.args.threads)

            # bytewise tables from the sub-block's bits to the block's
            tables = []
            for first in range(0, len(positions), 8):
                places = positions[first:first + 8]
                tables.append([sum(1 << place for bit, place in enumerate(places) if value >> bit & 1)
                               for value in range(256)])

            def spread(mask):
                out = 0
                for byte, table in enumerate(tables):
                    out |= table[mask >> (8 * byte) & 255]
                return out
            for j, (mask, x_mask) in enumerate(zip(found, maybe)):
                if mask:
                    detected[j] |= spread(mask)
                if x_mask:
                    possibly[j] |= spread(x_mask)
        return detected, possibly

    def good_mixed(self, patterns, pulses):
        if set(pulses) == {1}:
            return self.engine.good(patterns)
        values = [None] * len(patterns)
        for kind, engine in ((1, self.engine), (2, self.engine2)):
            positions = [i for i, count in enumerate(pulses) if count == kind]
            if positions:
                for position, line in zip(positions, engine.good([patterns[i] for i in positions])):
                    values[position] = line
        return values

    # Faults first detected by a block are credited to its lowest-numbered
    # pattern; the block's patterns that detect nothing new are dropped.
    def credit(self, block, phase, faults, pulses=1):
        if pulses == 2:
            detected, possibly = self.engine2.fsim(block, faults, self.args.threads)
        else:
            detected, possibly = self.simulate(block, faults)
        first = {}
        for fault, mask, maybe in zip(faults, detected, possibly):
            if mask:
                first[fault] = (mask & -mask).bit_length() - 1
            elif maybe and pulses == 1:
                self.possibly[fault] = True
        used = sorted(set(first.values()))
        number = {slot: len(self.patterns) + i for i, slot in enumerate(used)}
        for slot in used:
            self.patterns.append(block[slot])
            self.phase_of.append(phase)
            self.pulses.append(pulses)
        for fault, slot in first.items():
            self.classes[fault] = "detected"
            self.details[fault] = number[slot]
        return first

    def open_faults(self):
        return [f for f in self.model.reps if self.classes[f] is None or self.classes[f] == "aborted"]

    def phase_chain(self):
        model = self.model
        for f in model.reps:
            preclass = model.fault_preclass[f]
            if preclass == "chain":
                self.classes[f], self.details[f] = "detected", 0
            elif preclass:
                self.classes[f], self.details[f] = preclass, model.fault_reason[f] or preclass
        self.patterns.append(self.chain_test())
        self.phase_of.append("chain")
        self.pulses.append(1)
        faults = self.open_faults()
        detected, possibly = self.simulate(self.patterns[:1], faults)
        for fault, mask, maybe in zip(faults, detected, possibly):
            if mask:
                self.classes[fault], self.details[fault] = "detected", 0
            elif maybe:
                self.possibly[fault] = True

    def phase_random(self):
        args = self.args
        self.random_blocks = 0
        while self.random_blocks < args.random_blocks:
            faults = self.open_faults()
            if not faults:
                break
            block = [self.random_pattern() for _ in range(64)]
            self.random_blocks += 1
            found = self.credit(block, "random", faults)
            if len(found) < args.random_stop * len(faults):
                break

    def pack_cubes(self, cubes):
        slots = []
        for fault, cube in cubes:
            care = value = 0
            for index, bit in cube:
                care |= 1 << index
                if bit:
                    value |= 1 << index
            for slot in slots:
                if not (slot[1] ^ value) & slot[0] & care:
                    slot[0] |= care
                    slot[1] |= value
                    slot[2].append((fault, cube))
                    break
            else:
                slots.append([care, value, [(fault, cube)]])
        patterns = []
        for _, _, members in slots:
            pattern = bytearray(self.random_pattern())
            for _, cube in members:
                for index, bit in cube:
                    pattern[index] = bit
            patterns.append((bytes(pattern), [fault for fault, _ in members]))
        return patterns

    def phase_deterministic(self):
        args, model = self.args, self.model
        proofs = os.path.join(args.out, "proofs")
        shutil.rmtree(proofs, ignore_errors=True)
        os.makedirs(proofs)
        WORKER["engine"] = self.engine
        WORKER["settings"] = {"conflicts": args.conflicts, "propagations": args.propagations,
                              "observe_limit": args.observe_limit, "scan_enable": self.scan_enable,
                              "proofs": proofs, "second_solver": args.second_solver, "ids": model.fault_id}
        self.targeted = collections.Counter()
        self.missed = []
        tried = set()
        started = time.time()
        context = multiprocessing.get_context("fork")
        with context.Pool(args.workers) as pool:
            while True:
                batch = [f for f in self.open_faults() if f not in tried][:args.batch]
                if not batch:
                    break
                tried.update(batch)
                cubes = []
                for result in pool.imap(target, batch):
                    fault, kind, detail = result[:3]
                    self.targeted[kind] += 1
                    if kind == "cube":
                        cubes.append((fault, detail))
                    else:
                        self.classes[fault], self.details[fault] = kind, detail
                        if len(result) > 3:
                            self.notes[f"{kind} {detail}: {result[3]}"] += 1
                packed = self.pack_cubes(cubes)
                for start in range(0, len(packed), 64):
                    chunk = packed[start:start + 64]
                    faults = self.open_faults()
                    self.credit([pattern for pattern, _ in chunk], "deterministic", faults)
                    for _, members in chunk:
                        for fault in members:
                            if self.classes[fault] != "detected":
                                self.missed.append(model.fault_id[fault])
                                self.classes[fault], self.details[fault] = "aborted", "cube_not_detected"
                print(f"  targeted {len(tried)}, {len(self.patterns)} patterns, "
                      f"{len(self.open_faults())} open, {time.time() - started:.0f} s", flush=True)

    # TWO-PULSE PATTERNS
    def read_two_frames(self):
        args, model = self.args, self.model
        model2 = Model(args.model2)
        if model2.frames != 2:
            raise Failure(f"{args.model2}: no 'frames 2' record")
        if model2.level != model.level:
            raise Failure(f"{args.model2} is of level {model2.level}, the model of level {model.level}")
        for what, one, two in (("fault ids", model.fault_id, model2.fault_id),
                               ("fault names", model.fault_name, model2.fault_name),
                               ("stuck values", model.fault_value, model2.fault_value),
                               ("representatives", model.fault_rep, model2.fault_rep),
                               ("pis", model.pi_ports, model2.pi_ports),
                               ("pos", [p for _, p in model.pos], [p for _, p in model2.pos]),
                               ("chains", model.chains, model2.chains),
                               ("cells", [c[:2] + c[4:] for c in model.cells], [c[:2] + c[4:] for c in model2.cells])):
            if one != two:
                where = next((i for i, (a, b) in enumerate(zip(one, two)) if a != b), min(len(one), len(two))) \
                    if isinstance(one, list) else None
                raise Failure(f"the {what} of the two-frame model differ from those of the model"
                              + (f" (first at entry {where})" if where is not None else ""))
        if not model2.sites:
            raise Failure(f"{args.model2}: no site records")
        self.model2 = model2
        self.engine2 = Engine(args.library, args.model2, model2)

    # The class each open fault would take from the one-frame patterns alone:
    # possibly when any of them gives an X difference.
    def one_frame_labels(self):
        model = self.model
        labels = {}
        pending = [f for f in model.reps if self.classes[f] in (None, "macro")]
        seen = set()
        for start in range(0, len(self.patterns), 64):
            if not pending:
                break
            _, possibly = self.simulate(self.patterns[start:start + 64], pending)
            seen.update(f for f, maybe in zip(pending, possibly) if maybe)
            pending = [f for f in pending if f not in seen]
        for f in model.reps:
            kind = self.classes[f]
            if kind == "detected":
                continue
            if kind in (None, "macro"):
                labels[f] = "possibly" if f in seen else (kind or "aborted")
            else:
                labels[f] = kind
        return labels

    def phase_two_pulse(self):
        args, model = self.args, self.model
        started = time.time()
        self.read_two_frames()
        read_seconds = round(time.time() - started, 2)
        labels = self.one_frame_labels()
        targets = [f for f in model.reps if labels.get(f) in ("possibly", "macro", "aborted")]
        report = {"model": os.path.abspath(args.model2), "read_seconds": read_seconds,
                  "targeted_classes": ["possibly", "macro", "aborted"],
                  "targets": dict(collections.Counter(labels[f] for f in targets)),
                  "simulated_classes": ["possibly", "macro", "aborted", "redundant", "tied", "unused"]}
        self.two_pulse = report
        self.left_class = labels

        # Every undetected fault is simulated. A tied or unused fault that a
        # two-pulse pattern detects means the two models disagree.
        def open_two_pulse():
            return [f for f in model.reps if f in labels and self.classes[f] != "detected"]

        def check_structural():
            wrong = [f for f in model.reps if f in labels and labels[f] in ("tied", "unused")
                     and self.classes[f] == "detected"]
            if wrong:
                f = wrong[0]
                raise Failure(f"{len(wrong)} faults classed tied or unused are detected by two-pulse patterns, "
                              f"e.g. {model.fault_name[f]} stuck-at {model.fault_value[f]}")

        # random
        blocks = 0
        while blocks < args.two_pulse_random_blocks:
            faults = open_two_pulse()
            if not faults:
                break
            block = [self.random_pattern() for _ in range(64)]
            blocks += 1
            found = self.credit(block, "two_pulse_random", faults, pulses=2)
            check_structural()
            if len(found) < args.random_stop * len(faults):
                break
        report["random_blocks"] = blocks
        print(f"  two-pulse random: {blocks} blocks, "
              f"{sum(1 for p in self.phase_of if p == 'two_pulse_random')} patterns kept, "
              f"{time.time() - started:.0f} s", flush=True)

        # deterministic
        WORKER["engine"] = self.engine2
        WORKER["settings"] = {"conflicts": args.two_pulse_conflicts, "propagations": args.two_pulse_propagations,
                              "observe_limit": args.observe_limit, "scan_enable": self.scan_enable}
        sat = collections.Counter()
        not_detected = 0
        tried = set()
        context = multiprocessing.get_context("fork")
        with context.Pool(args.workers) as pool:
            while True:
                batch = [f for f in targets if self.classes[f] != "detected" and f not in tried][:args.batch]
                if not batch:
                    break
                tried.update(batch)
                cubes = []
                for fault, kind, cube in pool.imap(target_two_pulse, batch):
                    sat[kind] += 1
                    if kind == "cube":
                        cubes.append((fault, cube))
                packed = self.pack_cubes(cubes)
                for start in range(0, len(packed), 64):
                    chunk = packed[start:start + 64]
                    self.credit([pattern for pattern, _ in chunk], "two_pulse", open_two_pulse(), pulses=2)
                    check_structural()
                    not_detected += sum(1 for _, members in chunk for f in members if self.classes[f] != "detected")
                print(f"  two-pulse targeted {len(tried)}, {len(self.patterns)} patterns, "
                      f"{sum(1 for f in targets if self.classes[f] != 'detected')} targets open, "
                      f"{time.time() - started:.0f} s", flush=True)
        report["sat"] = dict(sat)
        report["cube_not_detected"] = not_detected
        WORKER.clear()

    # COMPACTION
    def phase_compact(self):
        threads = self.args.threads
        before = list(self.patterns)
        simulated = [f for f in self.model.reps
                     if self.classes[f] == "detected" and self.model.fault_preclass[f] != "chain"]
        order = list(range(len(before) - 1, 0, -1)) + [0]
        needed = {0}
        remaining = simulated
        for start in range(0, len(order), 64):
            numbers = order[start:start + 64]
            if not remaining:
                break
            detected, _ = self.simulate_mixed([before[n] for n in numbers], [self.pulses[n] for n in numbers],
                                              remaining)
            left = []
            for fault, mask in zip(remaining, detected):
                if mask:
                    needed.add(numbers[(mask & -mask).bit_length() - 1])
                else:
                    left.append(fault)
            remaining = left
        if remaining:
            raise Failure(f"{len(remaining)} detected faults are detected by no kept pattern")
        kept = sorted(needed)
        self.patterns = [before[n] for n in kept]
        self.phase_of = [self.phase_of[n] for n in kept]
        self.pulses = [self.pulses[n] for n in kept]

        # forward pass for the final numbers, with X differences taken from
        # the one-pulse patterns alone
        faults = [f for f in self.model.reps if self.classes[f] in (None, "detected", "aborted", "macro")
                  and not (self.classes[f] == "detected" and self.model.fault_preclass[f] == "chain")]
        first = {}
        self.possibly = [False] * len(self.possibly)
        remaining = faults
        for start in range(0, len(self.patterns), 64):
            block = self.patterns[start:start + 64]
            pulses = self.pulses[start:start + 64]
            one_pulse = sum(1 << i for i, count in enumerate(pulses) if count == 1)
            detected, possibly = self.simulate_mixed(block, pulses, remaining)
            left = []
            for fault, mask, maybe in zip(remaining, detected, possibly):
                if mask:
                    first[fault] = start + (mask & -mask).bit_length() - 1
                else:
                    left.append(fault)
                    if maybe & one_pulse:
                        self.possibly[fault] = True
            remaining = left
        was = {f for f in faults if self.classes[f] == "detected"}
        if set(first) != was:
            raise Failure(f"compaction changed coverage: {len(was - set(first))} lost, {len(set(first) - was)} gained")
        for fault, number in first.items():
            self.details[fault] = number

    def finish_classes(self):
        for f in self.model.reps:
            if self.classes[f] == "detected":
                continue
            if self.possibly[f] and self.classes[f] in (None, "macro"):
                self.details[f] = "x_difference" if self.classes[f] is None else "x_difference_needs_x_source"
                self.classes[f] = "possibly"
            elif self.classes[f] is None:
                self.classes[f], self.details[f] = "aborted", "not_targeted"
        model = self.model
        for i, rep in enumerate(model.fault_rep):
            if i != rep:
                self.classes[i], self.details[i] = self.classes[rep], self.details[rep]
                if model.fault_preclass[i] != model.fault_preclass[rep]:
                    self.notes["preclass differs from its representative's"] += 1

    # OUTPUTS
    def write_patterns(self, path):
        model = self.model
        npis = len(model.pis)
        chains = sorted(model.chains)
        members = {k: sorted((pos, c) for c, (kk, pos, *_r) in enumerate(model.cells) if kk == k) for k in chains}
        with open(path, "w") as out:
            out.write(f"patterns 1\nlevel {model.level}\nperiod_ns {PERIOD_NS}\n")
            out.write(f"chains {len(chains)} {model.longest}\n")
            for k in chains:
                scan_in, scan_out, length = model.chains[k]
                out.write(f"chain {k} {scan_in} {scan_out} {length}\n")
            out.write(f"pi {npis} {' '.join(model.pi_ports)}\n")
            out.write(f"po {len(model.pos)} {' '.join(port for _, port in model.pos)}\n")
            for start in range(0, len(self.patterns), 64):
                block = self.patterns[start:start + 64]
                expected = self.good_mixed(block, self.pulses[start:start + 64])
                for offset, (pattern, values) in enumerate(zip(block, expected)):
                    number = start + offset
                    shift = self.scan_enable >= 0 and pattern[self.scan_enable] == 1
                    kind = "shift" if shift else "capture 2" if self.pulses[number] == 2 else "capture"
                    out.write(f"pattern {number} {kind}\n")
                    for k in chains:
                        cells = members[k]
                        load = "".join("1" if pattern[npis + c] else "0" for _, c in reversed(cells))
                        out.write(f"load {k} {load}\n")
                    out.write("force " + "".join("1" if b else "0" for b in pattern[:npis]) + "\n")
                    out.write(f"measure {values[:len(model.pos)]}\n")
                    cells_base = len(model.pos)
                    for k in chains:
                        unload = []
                        for _, c in reversed(members[k]):
                            bit = values[cells_base + c]
                            if model.cells[c][5] and bit != "X":
                                bit = "1" if bit == "0" else "0"
                            unload.append(bit)
                        out.write(f"unload {k} {''.join(unload)}\n")
                    out.write("end\n")

    def write_faults(self, path):
        model = self.model
        with open(path, "w") as out:
            for i in range(len(model.fault_id)):
                out.write(f"fault {model.fault_id[i]} {model.fault_name[i]} {model.fault_value[i]} "
                          f"{self.classes[i]} {self.details[i]}\n")

    def x_report(self):
        model = self.model
        models = [(1, model, self.engine)]
        if self.model2 is not None:
            models.append((2, self.model2, self.engine2))
        kinds = []
        group_of = {}
        for pulses, source_model, _ in models:
            group_of[pulses] = []
            for _, reason in source_model.xs:
                kind = " ".join(word for word in reason.split() if re.fullmatch(r"[a-z_]+", word)) or "unnamed"
                if kind not in kinds and len(kinds) < 63:
                    kinds.append(kind)
                group_of[pulses].append(kinds.index(kind) if kind in kinds else 63)
        if len(kinds) > 63 or any(63 in groups for groups in group_of.values()):
            kinds.append("other")
        groups = max(1, len(kinds))
        per_pattern, by_kind, untraced = [], collections.Counter(), 0
        by_source = {pulses: [0] * len(source_model.xs) for pulses, source_model, _ in models}
        for start in range(0, len(self.patterns), 64):
            block = self.patterns[start:start + 64]
            pulses_of = self.pulses[start:start + 64]
            xbits_all = [0] * len(block)
            for pulses, source_model, engine in models:
                positions = [i for i, count in enumerate(pulses_of) if count == pulses]
                if not positions:
                    continue
                xbits, group_bits, lost, source_bits = engine.xtrace([block[i] for i in positions],
                                                                     group_of[pulses] or [0], groups)
                untraced += sum(lost)
                for j, position in enumerate(positions):
                    xbits_all[position] = xbits[j]
                    for g in range(len(kinds)):
                        by_kind[kinds[g]] += group_bits[j * groups + g]
                for source, bits in enumerate(source_bits):
                    by_source[pulses][source] += bits
            per_pattern.extend(xbits_all)
        named = [(bits, model.xs[source][1]) for source, bits in enumerate(by_source[1]) if bits]
        if 2 in by_source:
            named += [(bits, self.model2.xs[source][1] + " (two-pulse patterns)")
                      for source, bits in enumerate(by_source[2]) if bits]
        top = sorted(named, reverse=True)[:20]
        return {"per_pattern": per_pattern, "total": sum(per_pattern), "by_reason_kind": dict(by_kind),
                "untraced": untraced, "top_sources": [{"reason": reason, "bits": bits} for bits, reason in top],
                "rule": "an X bit counts once for every reason kind whose sources reach it through X-valued nodes"}

    def figures(self, members):
        model = self.model
        counts = collections.Counter(self.classes[i] for i in members)
        total = len(members)
        excluded = counts["tied"] + counts["unused"] + counts["redundant"]
        testable = total - excluded
        return {
            "faults": total,
            "classes": {name: counts[name] for name in CLASSES},
            "test_coverage": round(100.0 * counts["detected"] / testable, 4) if testable else None,
            "fault_coverage": round(100.0 * counts["detected"] / total, 4) if total else None,
        }

    def report(self, path, compaction, x_bits):
        model = self.model
        everything = range(len(model.fault_id))
        partition = re.compile(r"u_pair\d+/")
        levels = {"all": (list(everything), model.reps)}
        if model.level == "block":
            inside = [i for i in everything if partition.match(model.fault_name[i])]
            inside_set = set(inside)
            levels["partitions"] = (inside, [f for f in model.reps if f in inside_set])
            levels["top_own"] = ([i for i in everything if i not in inside_set],
                                 [f for f in model.reps if f not in inside_set])
        by_level = {name: {"uncollapsed": self.figures(full), "collapsed": self.figures(reps)}
                    for name, (full, reps) in levels.items()}
        level_sets = {name: set(full) for name, (full, _) in levels.items() if name != "all"}

        losses = collections.defaultdict(collections.Counter)
        for i in everything:
            if self.classes[i] != "detected":
                parts = re.split(r"[/.](?![^\[]*\])", model.fault_name[i].rsplit("/", 1)[0])[:-1]
                losses[self.classes[i]]["/".join(parts[:2]) or "(cells of the level itself)"] += 1
        undetected = {name: dict(counter.most_common(40)) for name, counter in sorted(losses.items())}

        aborted = sum(1 for f in model.reps if self.classes[f] == "aborted")
        count = len(self.patterns)
        two_pulse = sum(1 for pulses in self.pulses if pulses == 2)
        cycles = ENTRY_CYCLES + count * (model.longest + 1) + model.longest + two_pulse
        result = {
            "level": model.level,
            "model": os.path.abspath(self.args.model),
            "seed": self.args.seed,
            "limits": {"conflicts_per_sat_call": self.args.conflicts,
                       "propagations_per_sat_call": self.args.propagations,
                       "observe_points_first_call": self.args.observe_limit, "random_block": 64,
                       "random_stop_fraction": self.args.random_stop, "random_blocks_cap": self.args.random_blocks,
                       "batch": self.args.batch, "threads": self.args.threads, "workers": self.args.workers,
                       "two_pulse_conflicts_per_sat_call": self.args.two_pulse_conflicts,
                       "two_pulse_propagations_per_sat_call": self.args.two_pulse_propagations,
                       "scan_en": "0 in the first call, free in the second, free when classifying"},
            "faults": by_level["all"],
            "by_level": by_level,
            "aborted_percent_of_collapsed": round(100.0 * aborted / len(model.reps), 4) if model.reps else 0.0,
            "patterns": {"before_compaction": compaction["before"], "after_compaction": compaction["after"],
                         "total": count},
            "sat": dict(self.targeted),
            "cube_not_detected": self.missed,
            "x_bits": x_bits,
            "tester": {"period_ns": PERIOD_NS, "entry_cycles": ENTRY_CYCLES, "longest_chain": model.longest,
                       "cycles": cycles, "time_ms": round(cycles * PERIOD_NS * 1e-6, 4)},
            "undetected": undetected,
            "sample": {"faults": self.args.sample, "by_level": dict(self.sample_split)},
            "notes": dict(self.notes),
            "run_seconds": {name: round(value, 2) for name, value in self.times.items()},
        }
        if self.two_pulse is not None:
            result["patterns"]["by_kind"] = {"shift": sum(1 for p in self.patterns if self.scan_enable >= 0
                                                          and p[self.scan_enable] == 1),
                                             "capture": sum(1 for p, pulses in zip(self.patterns, self.pulses)
                                                            if pulses == 1 and not (self.scan_enable >= 0
                                                                                    and p[self.scan_enable] == 1)),
                                             "capture_2": two_pulse}
            result["tester"]["two_pulse_extra_cycles"] = two_pulse
            recovered = {"uncollapsed": collections.Counter(), "collapsed": collections.Counter()}
            recovered_levels = collections.defaultdict(collections.Counter)
            for i in everything:
                rep = model.fault_rep[i]
                if rep in self.left_class and self.classes[i] == "detected":
                    left = self.left_class[rep]
                    recovered["uncollapsed"][left] += 1
                    if i == rep:
                        recovered["collapsed"][left] += 1
                    for name, (full, _) in levels.items():
                        if name != "all" and i in level_sets[name]:
                            recovered_levels[name][left] += 1
            self.two_pulse["recovered_by_class_left"] = {kind: dict(counter) for kind, counter in recovered.items()}
            if recovered_levels:
                self.two_pulse["recovered_uncollapsed_by_level"] = {name: dict(counter)
                                                                    for name, counter in recovered_levels.items()}
            result["two_pulse"] = self.two_pulse
        with open(path, "w") as out:
            json.dump(result, out, indent=1)
            out.write("\n")
        return result

    # PLANTED-FAULT SAMPLE
    def write_sample(self, path, count, seed):
        model = self.model
        detected = [i for i in range(len(model.fault_id)) if self.classes[i] == "detected"]
        if count > len(detected):
            raise Failure(f"asked for {count} sample faults but only {len(detected)} are detected")
        picked = sorted(random.Random(seed).sample(detected, count))
        reps = sorted({model.fault_rep[i] for i in picked if model.fault_preclass[model.fault_rep[i]] != "chain"})
        every = collections.defaultdict(list)
        for start in range(0, len(self.patterns), 64):
            if not reps:
                break
            detected_masks, _ = self.simulate_mixed(self.patterns[start:start + 64], self.pulses[start:start + 64],
                                                    reps)
            for fault, mask in zip(reps, detected_masks):
                while mask and len(every[fault]) < 8:
                    every[fault].append(start + (mask & -mask).bit_length() - 1)
                    mask &= mask - 1
        partition = re.compile(r"u_pair\d+/")
        if model.level == "block":
            split = collections.Counter("partitions" if partition.match(model.fault_name[i]) else "top_own"
                                        for i in picked)
        else:
            split = {model.level: len(picked)}
        with open(path, "w") as out:
            out.write(f"sample 1\nlevel {model.level}\nseed {seed}\n")
            for i in picked:
                rep = model.fault_rep[i]
                numbers = every.get(rep) or [self.details[rep]]
                out.write(f"fault {model.fault_id[i]} {model.fault_name[i]} {model.fault_value[i]} "
                          f"{' '.join(str(n) for n in numbers)}\n")
        return dict(split)

    def run(self):
        args = self.args
        os.makedirs(args.out, exist_ok=True)
        steps = [("chain", self.phase_chain), ("random", self.phase_random),
                 ("deterministic", self.phase_deterministic)]
        if args.model2:
            steps.append(("two_pulse", self.phase_two_pulse))
        for name, step in steps:
            started = time.time()
            step()
            self.times[name] = time.time() - started
            detected = sum(1 for f in self.model.reps if self.classes[f] == "detected")
            print(f"{name}: {len(self.patterns)} patterns, {detected} of {len(self.model.reps)} collapsed faults "
                  f"detected, {self.times[name]:.1f} s", flush=True)

        started = time.time()
        before = collections.Counter(self.phase_of)
        self.phase_compact()
        after = collections.Counter(self.phase_of)
        self.finish_classes()
        self.times["compaction"] = time.time() - started
        print(f"compaction: {sum(before.values())} to {len(self.patterns)} patterns, "
              f"{self.times['compaction']:.1f} s", flush=True)

        started = time.time()
        self.write_patterns(os.path.join(args.out, "patterns.txt"))
        self.write_faults(os.path.join(args.out, "faults.txt"))
        x_bits = self.x_report()
        if args.sample:
            self.sample_split = self.write_sample(os.path.join(args.out, "sample.txt"), args.sample, args.seed)
        self.times["outputs"] = time.time() - started
        self.times["total"] = sum(self.times.values())
        phases = ("chain", "random", "deterministic")
        if args.model2:
            phases += ("two_pulse_random", "two_pulse")
        result = self.report(os.path.join(args.out, "report.json"),
                             {"before": {p: before[p] for p in phases}, "after": {p: after[p] for p in phases}},
                             x_bits)
        level = result["faults"]
        if args.model2:
            print(f"two-pulse patterns: {result['patterns']['by_kind']['capture_2']} of {len(self.patterns)}, "
                  f"recovered {self.two_pulse['recovered_by_class_left']['uncollapsed']} uncollapsed faults")
        print(f"{self.model.level}: {len(self.patterns)} patterns, test coverage "
              f"{level['uncollapsed']['test_coverage']}% uncollapsed, {level['collapsed']['test_coverage']}% collapsed, "
              f"aborted {result['aborted_percent_of_collapsed']}%, {self.times['total']:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Stuck-at pattern generation on a scan test model.")
    parser.add_argument("--model", required=True)
    parser.add_argument("--out", required=True, help="folder for patterns.txt, faults.txt, report.json, proofs")
    parser.add_argument("--library", required=True, help="the engine's shared library")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--conflicts", type=int, default=20000, help="conflict limit of each SAT call")
    parser.add_argument("--propagations", type=int, default=20000000, help="propagation limit of each SAT call")
    parser.add_argument("--observe-limit", type=int, default=16,
                        help="observe points of the first, cut-down detection call (0: whole cone only)")
    parser.add_argument("--random-blocks", type=int, default=64)
    parser.add_argument("--random-stop", type=float, default=0.002)
    parser.add_argument("--batch", type=int, default=256)
    parser.add_argument("--sample", type=int, default=0)
    parser.add_argument("--model2", help="two-frame model of the same level, for two-pulse capture patterns")
    parser.add_argument("--two-pulse-random-blocks", type=int, default=4)
    # A fault that the two-pulse search gives up on keeps its one-pulse
    # class, so its limits are kept low: most of its targets sit behind the
    # two-port SRAMs, which no second pulse can help.
    parser.add_argument("--two-pulse-conflicts", type=int, default=2000)
    parser.add_argument("--two-pulse-propagations", type=int, default=2000000)
    parser.add_argument("--second-solver", default="yices-sat", help="SAT solver that reads DIMACS")
    args = parser.parse_args()
    solver = shutil.which(args.second_solver)
    if solver is None:
        print(f"FAIL: second solver {args.second_solver} is missing")
        return 1
    args.second_solver = solver
    try:
        Generator(args).run()
    except Failure as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
