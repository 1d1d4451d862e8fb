import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

BITS = re.compile(r"^REPLAY BITS level (\S+) first (\d+) patterns (\d+) cycles (\d+) compared (\d+) masked (\d+) "
                  r"miscompared (\d+) unknown_compared (\d+) known_masked (\d+)")
ENTRY_SHIFTS = 16
COUNTS = ("compared", "masked", "miscompared", "unknown_compared", "known_masked")


def cpu_list(text):
    cpus = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        cpus += list(range(int(low), int(high or low) + 1))
    return cpus


def pattern_records(path):
    """(kind, capture pulses) of every pattern, numbered from 0 in order."""
    records = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words[:1] != ["pattern"]:
                continue
            where = f"REPLAY FAIL: {path}:{number}"
            if len(words) not in (3, 4) or not words[1].isdigit() or words[2] not in ("capture", "shift"):
                sys.exit(f"{where}: pattern line: {line.strip()}")
            if int(words[1]) != len(records):
                sys.exit(f"{where}: pattern {words[1]} where pattern {len(records)} is due")
            pulses = words[3] if len(words) == 4 else "1"
            if pulses not in ("1", "2"):
                sys.exit(f"{where}: capture pulse count other than 1 or 2: {line.strip()}")
            if words[2] == "shift" and pulses != "1":
                sys.exit(f"{where}: a shift pattern takes one pulse: {line.strip()}")
            records.append((words[2], int(pulses)))
    if not records:
        sys.exit(f"REPLAY FAIL: {path} holds no pattern")
    return records


def slice_cycles(records, longest):
    """Test clock cycles of a slice: the entry shifts, each pattern's load
    and capture, and the last unload."""
    return ENTRY_SHIFTS + sum(longest + pulses for _, pulses in records) + longest


def split(total, slices):
    """Contiguous (first, count) slices of near-equal size."""
    slices = max(1, min(slices, total))
    size, extra = divmod(total, slices)
    result = []
    first = 0
    for index in range(slices):
        count = size + (index < extra)
        result.append((first, count))
        first += count
    return result


def run_jobs(jobs, cpus, timeout):
    """Runs (name, command, log) jobs, one a CPU. Returns {name: (exit, seconds)}."""
    waiting = list(jobs)
    running = {}
    results = {}
    free = list(cpus)
    while waiting or running:
        while waiting and free:
            name, command, log = waiting.pop(0)
            cpu = free.pop(0)
            stream = open(log, "w")
            process = subprocess.Popen(command.replace("@CPU@", str(cpu)), shell=True, stdout=stream,
                                       stderr=subprocess.STDOUT, start_new_session=True)
            running[process.pid] = (name, process, cpu, stream, time.monotonic())
        time.sleep(0.2)
        for pid, (name, process, cpu, stream, started) in list(running.items()):
            elapsed = time.monotonic() - started
            if process.poll() is None and elapsed > timeout:
                os.killpg(pid, signal.SIGKILL)
                process.wait()
                stream.write(f"\nREPLAY FAIL: timed out after {timeout} s\n")
            if process.poll() is not None:
                stream.close()
                results[name] = (process.returncode, elapsed)
                free.append(cpu)
                del running[pid]
    return results


def read_log(path):
    text = open(path, errors="replace").read()
    bits = None
    for line in text.splitlines():
        match = BITS.match(line)
        if match:
            bits = dict(zip(COUNTS, map(int, match.groups()[4:])))
            bits["cycles"] = int(match.group(4))
    verdict = [line for line in text.splitlines() if line.startswith("REPLAY PASS") or "REPLAY FAIL" in line]
    miscompares = [line for line in text.splitlines() if line.startswith("MISCOMPARE")]
    return bits, verdict, miscompares


def longest_chain(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("chains "):
                return int(line.split()[2])
    sys.exit(f"REPLAY FAIL: {path} has no chains record")


def capture_windows(records, longest, period):
    """(start, end) in ps of each capture pattern's capture edges in a slice,
    from the first edge to half a period after the last."""
    windows = []
    cycle = ENTRY_SHIFTS
    for kind, pulses in records:
        cycle += longest + 1
        if kind == "capture":
            windows.append((period * (1 + cycle), period * (cycle + pulses) + period // 2))
        cycle += pulses - 1
    return windows


def timing_summary(slices, stems, longest, records):
    """Violations of the timing checks by cell and check, over every slice.

    A violation whose reference edge falls between the first capture edge of
    a capture pattern and half a period after its last belongs to the
    capture. The others happen while the chains shift, where the unload
    compare sees any real failure, and where the cells' checks on the
    functional data pin are reported although the scan input is selected."""
    period = 40_000
    groups = {}
    capture = 0
    for (first, count), stem in zip(slices, stems):
        windows = capture_windows(records[first:first + count], longest, period)
        path = f"{stem}.timing"
        if not os.path.exists(path):
            return [f"REPLAY FAIL: no timing check report {path}"], 1
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 8 or fields[0] == "t":
                    continue
                reference = int(fields[4])
                phase = "capture" if any(start <= reference < end for start, end in windows) else "shift"
                capture += phase == "capture"
                key = (phase, fields[2], fields[3], fields[6])
                groups.setdefault(key, [0, set()])
                groups[key][0] += 1
                groups[key][1].add(fields[1])
    total = sum(count for count, _ in groups.values())
    lines = [f"timing check violations: {total}, {capture} at capture edges"]
    for (phase, cell, check, limit), (count, instances) in sorted(groups.items()):
        lines.append(f"  {phase:7} {count:8d} {check} limit {limit} ps on {len(instances)} {cell}, e.g. {min(instances)}")
    return lines, capture


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--command", required=True, help="the simulator's command, @CPU@ for the CPU")
    parser.add_argument("--slices", type=int, default=6)
    parser.add_argument("--cpus", default="6-11")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--timeout", type=float, default=3600)
    parser.add_argument("--limit", type=int, default=20)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--count", type=int, default=0, help="the first patterns alone, 0 for all")
    parser.add_argument("--timing", action="store_true", help="gather the timing check reports")
    arguments = parser.parse_args()

    records = pattern_records(arguments.patterns)
    longest = longest_chain(arguments.patterns)
    total = len(records)
    if arguments.count:
        total = min(total, arguments.count)
    slices = split(total, arguments.slices)
    os.makedirs(arguments.folder, exist_ok=True)
    jobs = []
    for index, (first, count) in enumerate(slices):
        log = os.path.join(arguments.folder, f"slice_{index}.log")
        plusargs = f"+patterns={shlex.quote(os.path.abspath(arguments.patterns))} +first={first} +count={count} " \
                   f"+limit={arguments.limit}"
        command = arguments.command.replace("@SLICE@", os.path.join(arguments.folder, f"slice_{index}"))
        jobs.append((index, f"{command} {plusargs}", log))
    started = time.monotonic()
    results = run_jobs(jobs, cpu_list(arguments.cpus), arguments.timeout)
    wall = time.monotonic() - started

    # SUMMARY
    rows = []
    totals = dict.fromkeys(COUNTS, 0)
    failed = []
    for index, (first, count) in enumerate(slices):
        log = os.path.join(arguments.folder, f"slice_{index}.log")
        exit_code, seconds = results[index]
        bits, verdict, miscompares = read_log(log)
        passed = exit_code == 0 and bits is not None and any(line.startswith("REPLAY PASS") for line in verdict)

        # The bench must have spent exactly the cycles that the slice's
        # pulse counts call for.
        expected = slice_cycles(records[first:first + count], longest)
        if bits is not None and bits["cycles"] != expected:
            passed = False
            verdict.append(f"REPLAY FAIL: {bits['cycles']} test clock cycles where {expected} are due")
        if not passed:
            failed.append((index, log, exit_code, verdict, miscompares))
        for key in COUNTS:
            totals[key] += bits[key] if bits else 0
        rows.append(f"{index:5d} {first:6d} {count:6d} {'pass' if passed else 'FAIL':>6} "
                    + " ".join(f"{bits[key] if bits else '-':>12}" for key in COUNTS) + f" {seconds:8.1f}")
    applied = records[:total]
    shifts = sum(kind == "shift" for kind, _ in applied)
    doubles = sum(pulses == 2 for _, pulses in applied)
    lines = [f"replay of {arguments.patterns}: {total} patterns in {len(slices)} slices on CPUs {arguments.cpus}",
             f"{shifts} shift, {total - shifts - doubles} capture with one pulse, {doubles} capture with two pulses, "
             f"{slice_cycles(applied, longest)} tester cycles in one run",
             f"{'slice':>5} {'first':>6} {'count':>6} {'result':>6} "
             + " ".join(f"{key:>12}" for key in ("compared", "masked", "miscompared", "x_compared", "known_masked"))
             + f" {'seconds':>8}"]
    lines += rows
    lines.append(f"wall time {wall:.1f} s, {sum(seconds for _, seconds in results.values()):.1f} s of simulation")
    if arguments.timing:
        report, capture = timing_summary(slices, [os.path.join(arguments.folder, f"slice_{index}")
                                                  for index in range(len(slices))], longest, records)
        lines += report
    else:
        capture = 0
    for index, log, exit_code, verdict, miscompares in failed:
        lines.append(f"slice {index} failed (exit {exit_code}, {log}): {verdict[-1] if verdict else 'no verdict'}")
        lines += [f"  {line}" for line in miscompares[:5]]
    if failed or capture:
        lines.append(f"REPLAY FAIL {len(failed)} of {len(slices)} slices, {totals['miscompared']} of "
                     f"{totals['compared']} bits miscompared, {totals['masked']} bits masked, "
                     f"{capture} timing check violations at capture edges")
    else:
        lines.append(f"REPLAY PASS {total} patterns, {totals['compared']} bits compared, {totals['masked']} bits masked")
    with open(arguments.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed or capture else 0


if __name__ == "__main__":
    sys.exit(main())
