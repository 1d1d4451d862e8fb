#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--build', required=True)
    arguments = parser.parse_args()

    here = os.path.dirname(os.path.abspath(__file__))
    flow = os.path.join(here, '..', '..', '..', '..', 'flow', 'atpg')
    os.makedirs(arguments.build, exist_ok=True)
    model = os.path.join(arguments.build, 'small.model')
    summary = os.path.join(arguments.build, 'small.json')
    patterns = os.path.join(arguments.build, 'small.patterns')
    command = [sys.executable, os.path.join(flow, 'model.py'), '--level', 'small', '--top', 'atpg_small',
               '--liberty', arguments.liberty, '--netlist', os.path.join(here, 'atpg_small.v'),
               '--chains', os.path.join(here, 'chains.txt'), '--pulse', 'clk', '--const', 'rst_n=1',
               '--out', model, '--summary', summary]
    if subprocess.call(command) != 0:
        print('FAIL: the model of the small case was not built')
        return 1

    with open(os.path.join(here, 'expected.json')) as handle:
        expected = json.load(handle)
    with open(summary) as handle:
        found = json.load(handle)
    found['chains'] = {key: [value['length'], value['inverted_cells'], value['lockup_latches']]
                       for key, value in found['chains'].items()}
    failures = 0
    for key, value in expected.items():
        if found.get(key) != value:
            print('FAIL: %s is %s, expected %s' % (key, json.dumps(found.get(key)), json.dumps(value)))
            failures += 1

    # shift pattern: each cell takes its neighbour's load, pos 0 takes scan_in
    command = [sys.executable, os.path.join(flow, 'simulate.py'), '--model', model, '--random', '16',
               '--seed', '3', '--shift-only', '--out', patterns]
    if subprocess.call(command) != 0:
        print('FAIL: the small model was not simulated')
        return 1
    with open(patterns) as handle:
        lines = [line.split() for line in handle]
    pis = next(line[2:] for line in lines if line[0] == 'pi')
    loads, checked = {}, 0
    for line in lines:
        if line[0] == 'pattern':
            loads = {}
        elif line[0] == 'load':
            loads[line[1]] = line[2]
        elif line[0] == 'force':
            force = dict(zip(pis, line[1]))
        elif line[0] == 'unload':
            wanted = loads[line[1]][1:] + force['scan_in[%s]' % line[1]]
            checked += 1
            if line[2] != wanted:
                print('FAIL: chain %s unloads %s after a shift of %s' % (line[1], line[2], loads[line[1]]))
                failures += 1
    if checked != 32:
        print('FAIL: %d unloads checked, 32 expected' % checked)
        failures += 1

    # two frames: counts and agreement with two passes of the one-frame model
    two_frames = os.path.join(arguments.build, 'small.frames2.model')
    command = [sys.executable, os.path.join(flow, 'model.py'), '--level', 'small', '--top', 'atpg_small',
               '--liberty', arguments.liberty, '--netlist', os.path.join(here, 'atpg_small.v'),
               '--chains', os.path.join(here, 'chains.txt'), '--pulse', 'clk', '--const', 'rst_n=1',
               '--frames', '2', '--out', two_frames, '--summary', os.path.join(arguments.build, 'small.frames2.json')]
    if subprocess.call(command) != 0:
        print('FAIL: the two-frame model of the small case was not built')
        return 1
    with open(os.path.join(here, 'expected_frames2.json')) as handle:
        expected = json.load(handle)
    with open(os.path.join(arguments.build, 'small.frames2.json')) as handle:
        found = json.load(handle)
    for key, value in expected.items():
        if found.get(key) != value:
            print('FAIL: two frames: %s is %s, expected %s' % (key, json.dumps(found.get(key)), json.dumps(value)))
            failures += 1
    command = [sys.executable, os.path.join(flow, 'simulate.py'), '--model', model, '--random', '32',
               '--seed', '3', '--pulses', '2', '--compare-model', two_frames]
    if subprocess.call(command) != 0:
        print('FAIL: two passes of the small model and its two-frame model differ')
        failures += 1
    if failures:
        return 1
    print('PASS: small case summaries as counted by hand, %d shift unloads as expected, two frames agree' % checked)
    return 0


if __name__ == '__main__':
    sys.exit(main())
