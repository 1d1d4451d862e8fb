#!/usr/bin/env python3
import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import generate  # noqa: E402


# REFERENCE EVALUATOR
# Written apart from the engine's gate code on purpose: plain Python
# integers, one word per rail, each node recomputed from its fanins.
def read_nodes(path):
    ops, fanins = [], []
    with open(path) as file:
        for line in file:
            if line.startswith("node "):
                fields = line.split()
                ops.append(fields[2])
                fanins.append([int(f) for f in fields[3:]])
    return ops, fanins


def evaluate(op, values, mask):
    if op == "BUF":
        return values[0]
    if op == "NOT":
        return values[0][1], values[0][0]
    if op in ("AND", "NAND", "OR", "NOR"):
        zero_any = one_any = 0
        zero_all = one_all = mask
        for zero, one in values:
            zero_any |= zero
            one_any |= one
            zero_all &= zero
            one_all &= one
        if op == "AND":
            result = (zero_any, one_all)
        elif op == "OR":
            result = (zero_all, one_any)
        elif op == "NAND":
            result = (one_all, zero_any)
        else:
            result = (one_any, zero_all)
        return result
    if op in ("XOR", "XNOR"):
        (za, oa), (zb, ob) = values
        odd = (oa & zb) | (za & ob)
        even = (za & zb) | (oa & ob)
        return (even, odd) if op == "XOR" else (odd, even)
    raise ValueError(op)


class Reference:
    def __init__(self, path, model):
        self.ops, self.fanins = read_nodes(path)
        self.fanout = [[] for _ in self.ops]
        for node, inputs in enumerate(self.fanins):
            for prev in inputs:
                self.fanout[prev].append(node)
        self.source = {}
        for node, _, value in model.consts:
            self.source[node] = "CONST1" if value else "CONST0"
        for node, _ in model.xs:
            self.source[node] = "X"
        self.input = {}
        for i, (node, _) in enumerate(model.pis):
            self.input[node] = i
        for c, cell in enumerate(model.cells):
            self.input[cell[2]] = len(model.pis) + c
        self.observe = [node for node, _ in model.pos] + [cell[3] for cell in model.cells]
        self.model = model

    def node_value(self, node, values, patterns, mask):
        kind = self.source.get(node, self.ops[node])
        if node in self.input:
            index = self.input[node]
            one = 0
            for p, pattern in enumerate(patterns):
                if pattern[index]:
                    one |= 1 << p
            return (~one & mask, one)
        if kind == "CONST0":
            return (mask, 0)
        if kind == "CONST1":
            return (0, mask)
        if kind in ("X", "PI", "PPI"):
            return (0, 0)
        return evaluate(kind, [values[prev] for prev in self.fanins[node]], mask)

    def good(self, patterns):
        mask = (1 << len(patterns)) - 1
        values = [None] * len(self.ops)
        for node in range(len(self.ops)):
            values[node] = self.node_value(node, values, patterns, mask)
        return values

    def faulty(self, good, patterns, sites, stuck):
        mask = (1 << len(patterns)) - 1
        cone, seen = list(sites), set(sites)
        for node in cone:
            for next_node in self.fanout[node]:
                if next_node not in seen:
                    seen.add(next_node)
                    cone.append(next_node)
        cone.sort()
        values = dict()
        for node in cone:
            if node in sites:
                values[node] = (0, mask) if stuck else (mask, 0)
            else:
                inputs = [values.get(prev, good[prev]) for prev in self.fanins[node]]
                values[node] = evaluate(self.source.get(node, self.ops[node]), inputs, mask)
        detected = possibly = 0
        for node in self.observe:
            if node in values:
                (gz, go), (fz, fo) = good[node], values[node]
                detected |= (go & fz) | (gz & fo)
                possibly |= (gz | go) ^ (fz | fo)
        return detected & mask, possibly & mask & ~detected


def main():
    parser = argparse.ArgumentParser(description="Compare the engine's fault simulation with a reference re-simulation.")
    parser.add_argument("--model", required=True)
    parser.add_argument("--library", required=True, help="the engine's shared library")
    parser.add_argument("--faults", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    try:
        model = generate.Model(args.model)
        engine = generate.Engine(args.library, args.model, model)
    except generate.Failure as error:
        print(f"FAIL: {error}")
        return 1
    reference = Reference(args.model, model)
    rng = random.Random(args.seed)

    # patterns: the chain test, capture and shift
    ports = model.pi_ports
    scan_enable = ports.index("scan_en") if "scan_en" in ports else -1
    patterns = []
    for p in range(64):
        pattern = bytearray(b & 1 for b in rng.randbytes(model.inputs))
        if scan_enable >= 0:
            pattern[scan_enable] = 1 if p % 8 == 0 else 0
        patterns.append(bytes(pattern))

    # a two-frame model forces every fault at its frame-1 site too
    sites = {i: [node] for i, node in enumerate(model.fault_node)}
    index = {fault: i for i, fault in enumerate(model.fault_id)}
    for fault, node in model.sites:
        if node not in sites[index[fault]]:
            sites[index[fault]].append(node)
    faults = sorted(rng.sample(range(len(model.fault_id)), min(args.faults, len(model.fault_id))))
    detected, possibly = engine.fsim(patterns, faults, args.threads)
    brute_detected, brute_possibly = engine.fsim(patterns, faults, 1, brute=True)
    good = reference.good(patterns)

    # good machine at the observe points
    expected = engine.good(patterns)
    mismatches = 0
    for p, line in enumerate(expected):
        for i, node in enumerate(reference.observe):
            zero, one = good[node]
            bit = "1" if one >> p & 1 else "0" if zero >> p & 1 else "X"
            if bit != line[i]:
                mismatches += 1
                if mismatches <= 10:
                    print(f"FAIL: good value of observe point {i} (node {node}) in pattern {p}: "
                          f"engine {line[i]}, reference {bit}")

    counts = {"detected": 0, "possibly": 0, "neither": 0}
    for i, fault in enumerate(faults):
        stuck = model.fault_value[fault]
        ref = reference.faulty(good, patterns, sites[fault], stuck)
        views = {"event-driven": (detected[i], possibly[i]), "whole-model": (brute_detected[i], brute_possibly[i])}
        for name, view in views.items():
            if view != ref:
                mismatches += 1
                if mismatches <= 20:
                    print(f"FAIL: fault {model.fault_id[fault]} {model.fault_name[fault]} stuck-at {stuck}: {name} "
                          f"detected {view[0]:016x} possibly {view[1]:016x}, reference {ref[0]:016x} {ref[1]:016x}")
        counts["detected" if ref[0] else "possibly" if ref[1] else "neither"] += 1

    several = sum(1 for fault in faults if len(sites[fault]) > 1)
    frames = " (two frames)" if model.frames == 2 else ""
    sites_note = f" ({several} with two sites or more)" if model.frames == 2 else ""
    summary = (f"{model.level}{frames}: {len(faults)} faults{sites_note} over {len(patterns)} patterns "
               f"(seed {args.seed}), "
               f"{counts['detected']} detected, {counts['possibly']} possibly, {counts['neither']} neither, "
               f"{time.time() - started:.1f} s")
    if mismatches:
        print(f"FAIL {summary}, {mismatches} mismatches")
        return 1
    print(f"PASS {summary}, engine and reference agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
