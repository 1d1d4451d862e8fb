#!/usr/bin/env python3
import argparse
import collections
import json
import sys

CLASSES = ("detected", "possibly", "tied", "unused", "redundant", "macro", "aborted")
EXCLUDED = ("tied", "unused", "redundant")


def read_faults(path, errors):
    classes = {}
    names = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "fault" or len(fields) < 4 or not fields[1].isdigit() or fields[3] not in ("0", "1"):
                errors.append(f"{path}:{number}: cannot read: {line.strip()}")
                continue
            fault = int(fields[1])
            if len(fields) < 5 or fields[4] not in CLASSES:
                errors.append(f"fault {fault} ({fields[2]} stuck-at {fields[3]}) has no class")
                continue
            if len(fields) != 6:
                errors.append(f"{path}:{number}: fault {fault} has {len(fields) - 4} class fields, not a class and a detail")
                continue
            if fault in classes:
                errors.append(f"fault {fault} is in two classes: {classes[fault]} and {fields[4]}")
                continue
            classes[fault] = fields[4]
            names[fault] = fields[2]
    return classes, names


def read_reps(path):
    reps = {}
    with open(path) as file:
        for line in file:
            if line.startswith("fault "):
                fields = line.split()
                reps[int(fields[1])] = int(fields[5])
    return reps


def coverage(counts, total):
    testable = total - sum(counts[name] for name in EXCLUDED)
    return 100.0 * counts["detected"] / testable if testable else None


def main():
    parser = argparse.ArgumentParser(description="Check a fault file against its ATPG report and the targets.")
    parser.add_argument("--faults", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--model", help="test model, for the fault list and the representatives")
    parser.add_argument("--min-test-coverage", type=float, default=95.0)
    parser.add_argument("--max-aborted", type=float, default=0.5, help="percent of the collapsed list")
    parser.add_argument("--expect", help="JSON of expected figures for a known-answer case")
    args = parser.parse_args()

    errors = []
    try:
        classes, names = read_faults(args.faults, errors)
        with open(args.report) as file:
            report = json.load(file)
        figures = report["faults"]
        reported = figures["uncollapsed"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot read the fault file or report: {error}")
        return 1

    # EVERY FAULT IN ONE CLASS
    reps = None
    if args.model:
        reps = read_reps(args.model)
        missing = sorted(set(reps) - set(classes))
        extra = sorted(set(classes) - set(reps))
        for fault in missing[:20]:
            errors.append(f"fault {fault} of the model has no class in {args.faults}")
        if len(missing) > 20:
            errors.append(f"{len(missing)} faults of the model have no class in all")
        for fault in extra[:20]:
            errors.append(f"fault {fault} is not in the model")

    # COUNTS AGAINST THE REPORT
    counts = collections.Counter(classes.values())
    total = len(classes)
    if reported.get("faults") != total:
        errors.append(f"report has {reported.get('faults')} uncollapsed faults, the fault file {total}")
    for name in CLASSES:
        if reported["classes"].get(name) != counts[name]:
            errors.append(f"report has {reported['classes'].get(name)} uncollapsed {name} faults, "
                          f"the fault file {counts[name]}")
    test = coverage(counts, total)
    if test is None or reported.get("test_coverage") is None or abs(reported["test_coverage"] - test) > 1e-3:
        errors.append(f"report gives test coverage {reported.get('test_coverage')}%, the fault file {test}")
    aborted = None
    if reps is not None:
        collapsed = collections.Counter(classes.get(fault) for fault, rep in reps.items() if fault == rep)
        rep_total = sum(1 for fault, rep in reps.items() if fault == rep)
        for fault, rep in reps.items():
            if fault in classes and rep in classes and classes[fault] != classes[rep]:
                errors.append(f"fault {fault} is {classes[fault]} but its representative {rep} is {classes[rep]}")
                break
        for name in CLASSES:
            if figures["collapsed"]["classes"].get(name) != collapsed[name]:
                errors.append(f"report has {figures['collapsed']['classes'].get(name)} collapsed {name} faults, "
                              f"the fault file {collapsed[name]}")
        aborted = 100.0 * collapsed["aborted"] / rep_total if rep_total else 0.0
    else:
        aborted = report.get("aborted_percent_of_collapsed")

    # KNOWN ANSWER
    if args.expect:
        with open(args.expect) as file:
            expect = json.load(file)
        for kind in ("uncollapsed", "collapsed"):
            for key, value in expect.get(kind, {}).items():
                got = figures[kind].get(key)
                if got != value:
                    errors.append(f"{kind} {key} is {got}, expected {value}")
        for fault, name in expect.get("classes", {}).items():
            if classes.get(int(fault)) != name:
                errors.append(f"fault {fault} is {classes.get(int(fault))}, expected {name}")

    # TARGETS
    if test is not None and test < args.min_test_coverage:
        errors.append(f"test coverage {test:.3f}% is under the target of {args.min_test_coverage}%")
    if aborted is None or aborted > args.max_aborted:
        errors.append(f"aborted faults are {aborted}% of the collapsed list, over the limit of {args.max_aborted}%")

    level = report.get("level")
    if errors:
        for error in errors:
            print(f"FAIL: {error}")
        return 1
    print(f"PASS {level}: {total} faults, test coverage {test:.3f}%, aborted {aborted:.3f}% of the collapsed list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
