#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from provenance import commit, table, view_table, wrap

PARAMETER = re.compile(r"localparam\s+(?:real|int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
CHAIN = re.compile(r"^chain\s+(\d+): +(\d+) flops, pattern out after +(\d+) shifts$")


def bench_values(path, names):
    values = dict(PARAMETER.findall(Path(path).read_text()))
    missing = [name for name in names if name not in values]
    if missing:
        raise SystemExit(f"error: {path} sets no {', '.join(missing)}")
    return {name: values[name].strip() for name in names}


def number(text):
    match = re.fullmatch(r"\d+'b([01_]+)", text)
    if match:
        return int(match.group(1).replace("_", ""), 2)
    return float(text)


def read_chains(path):
    """Chains of one level as scan_in index, flop count, flops per clock
    and lock-up latches."""
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            match = re.fullmatch(r"scan_in\[(\d+)\]", words[1])
            if not match or len(words) != 4:
                raise SystemExit(f"error: {path}: unread line {line}")
            chains.append({"index": int(match.group(1)), "length": int(words[3]), "clocks": Counter(), "latches": 0})
        elif words[0] == "flop" and chains and len(words) >= 3:
            chains[-1]["clocks"][words[2]] += 1
        elif words[0] == "latch" and chains:
            chains[-1]["latches"] += 1
        else:
            raise SystemExit(f"error: {path}: unread line {line}")
    for chain in chains:
        if sum(chain["clocks"].values()) != chain["length"]:
            raise SystemExit(f"error: {path}: chain {chain['index']} lists {sum(chain['clocks'].values())} flops, "
                             f"not {chain['length']}")
    return chains


def read_log(path, verdict):
    lines = Path(path).read_text().splitlines()
    figures = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = words[2]
    passed = [line for line in lines if line.startswith(f"{verdict} PASS")]
    if not passed or any(line.startswith(f"{verdict} FAIL") for line in lines):
        raise SystemExit(f"error: {path} does not end in {verdict} PASS")
    if "tck_cycles" not in figures:
        raise SystemExit(f"error: {path} has no count of tck cycles; the counter was not bound into the bench")
    return lines, figures


def main():
    parser = argparse.ArgumentParser(description="Writes the summary of the scan and BIST simulations.")
    parser.add_argument("--scan", required=True, help="log of the scan shift simulation")
    parser.add_argument("--bist", required=True, help="log of the memory BIST simulation")
    parser.add_argument("--scan-bench", required=True)
    parser.add_argument("--bist-bench", required=True)
    parser.add_argument("--pair-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition", action="append", required=True, help="instance of the partition, in order")
    parser.add_argument("--view", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    scan_lines, scan_figures = read_log(args.scan, "SCAN")
    bist_lines, bist_figures = read_log(args.bist, "BIST")
    scan = bench_values(args.scan_bench, ["TCK_NS", "INPUT_NS", "SAMPLE_NS", "WARMUP", "MARGIN", "CHAINS"])
    bist = bench_values(args.bist_bench, ["CLK_NS", "TCK_NS", "RESET_CYCLES", "TIMEOUT_CYCLES", "IR_MBIST_CTRL",
                                          "IR_MBIST_STAT", "STATUS_BITS"])
    waits = [int(value) for value in re.findall(r"repeat \((\d+)\) @\(posedge clk\);", Path(args.bist_bench).read_text())]
    if len(waits) != 1:
        raise SystemExit(f"error: {args.bist_bench} waits after reset {len(waits)} times, not once")

    # CHAINS AT THE TOP'S PORTS
    pair_chains = read_chains(args.pair_chains)
    top_chains = read_chains(args.top_chains)
    ports = {}
    for copy, instance in enumerate(args.partition):
        for chain in pair_chains:
            ports[copy * len(pair_chains) + chain["index"]] = (instance, chain)
    for chain in top_chains:
        ports[chain["index"]] = ("top", chain)
    if sorted(ports) != list(range(int(scan["CHAINS"]))):
        raise SystemExit(f"error: the chain files give the chains {sorted(ports)}")
    seen = {}
    for line in scan_lines:
        match = CHAIN.match(line)
        if match:
            seen[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(seen) != sorted(ports):
        raise SystemExit(f"error: {args.scan} reports the chains {sorted(seen)}")
    shifts = re.search(r"flushed with (\d+) shifts", next(line for line in scan_lines if line.startswith("SCAN PASS")))
    if not shifts:
        raise SystemExit(f"error: {args.scan}: unread pass line")
    shifts = int(shifts.group(1))

    status = next((line for line in bist_lines if line.startswith("MBIST_STAT ")), None)
    match = re.match(r"^MBIST_STAT (0x[0-9a-f]+) after (\d+) cycles, then (0x[0-9a-f]+)$", status or "")
    if not match:
        raise SystemExit(f"error: {args.bist} has no MBIST_STAT line")
    final_status, clock_cycles = match.group(1), int(match.group(2))

    scan_tck = float(scan["TCK_NS"])
    bist_tck = float(bist["TCK_NS"])
    scan_cycles = int(scan_figures["tck_cycles"])
    bist_cycles = int(bist_figures["tck_cycles"])
    ctrl = int(number(bist["IR_MBIST_CTRL"]))
    stat = int(number(bist["IR_MBIST_STAT"]))

    out = ["Test simulations", "================", ""]
    out += [
        "Kerguelen-DLA has twenty scan chains, four in each ``dla_pair`` partition",
        "and four in the top, and memory BIST on its twelve SRAMs, started and read",
        "through the TAP. Both are simulated on the final netlists of the two levels",
        "with the kit's cell and SRAM models, without delays.",
        "",
    ]
    out += wrap(f"This file is generated by ``make test-reports`` (``scripts/reports/test_summary.py``) from "
                f"{commit()}. The target runs ``make check-scan`` and ``make check-bist`` with a count of ``tck`` "
                "cycles bound into each bench. The views were:")
    out += [""]
    out += view_table(args.view)
    out += [""]

    # SCAN SHIFT
    out += ["Scan shift", "----------", ""]
    out += [
        f"All chains shift at once, {shifts} times, which is the longest chain plus",
        f"{scan['WARMUP']} shifts at the start and {scan['MARGIN']} more. Every chain carries its own",
        "pseudo-random stream.",
        "",
    ]
    out += table(["Pin", "Setting"], [
        ["``test_mode``", "1"],
        ["``scan_en``", "1"],
        ["``tck``", f"{scan_tck:g} ns period, shift on the rising edge"],
        ["``scan_in[19:0]``", f"changes {number(scan['INPUT_NS']):g} ns after the rising edge of ``tck``"],
        ["``scan_out[19:0]``", f"sampled {number(scan['SAMPLE_NS']):g} ns after the rising edge"],
        ["``clk``, ``axi_clk``", "held low"],
        ["``rst_n``, ``axi_aresetn``", "held high"],
        ["``trst_n``", "held low, which keeps the TAP in reset"],
        ["``tms``, ``tdi``", "1 and 0"],
        ["other inputs", "low"],
    ])
    out += [
        "",
        "A chain passes when ``scan_out`` gives back the stream that entered",
        "``scan_in`` exactly its length of shifts earlier, and one shift less or more",
        f"does not. The first {scan['WARMUP']} shifts are not compared, because the partitions'",
        "reset synchronizers release in that time. Partition chain j of ``u_pairk``",
        "is chain 4k + j at the top. A lock-up latch adds no shift.",
        "",
    ]
    rows = []
    for index in sorted(ports):
        level, chain = ports[index]
        clocks = ", ".join(f"{count} {name}" for name, count in sorted(chain["clocks"].items()))
        length, lag = seen[index]
        rows.append([str(index), level, str(chain["length"]), clocks, str(chain["latches"]), str(lag)])
    out += table(["Chain", "Level", "Flops", "Flops by clock", "Lock-up latches", "Out after (shifts)"], rows,
                 [">", "<", ">", "<", ">", ">"])
    out += [
        "",
        f"Run time: {scan_cycles} ``tck`` cycles ({scan_cycles * scan_tck / 1000:.2f} us), counted in the",
        "simulation. The log ends::",
        "",
    ]
    out += [f"    {line}" for line in scan_lines if line.startswith(("FIGURE", "SCAN"))]
    out += [""]

    # MEMORY BIST
    out += ["Memory BIST", "-----------", ""]
    out += [
        "The run request starts March C- on all twelve SRAMs at once, and the",
        "status is polled through the TAP until ``done``.",
        "",
    ]
    out += table(["Pin", "Setting"], [
        ["``clk``", f"{number(bist['CLK_NS']):g} ns period, running throughout"],
        ["``axi_clk``", f"{2 * number(bist['CLK_NS']):g} ns, rising with every other rising edge of ``clk``"],
        ["``tck``", f"{bist_tck:g} ns period, running throughout"],
        ["``rst_n``, ``axi_aresetn``, ``trst_n``", f"low for {bist['RESET_CYCLES']} ``clk`` cycles, then high"],
        ["first TAP cycle", f"{waits[0]} ``clk`` cycles after the resets rise"],
        ["``test_mode``, ``scan_en``", "0"],
        ["``tms``, ``tdi``", "change on the falling edge of ``tck``"],
        ["``tdo``", "sampled on the rising edge of ``tck``"],
        ["other inputs", "low"],
    ])
    out += ["", "TAP sequence, with each scan starting and ending in Run-Test/Idle:", ""]
    out += table(["Step", "TAP", "Data"], [
        ["1", "five cycles with ``tms`` = 1, one with 0", "Test-Logic-Reset, then Run-Test/Idle"],
        ["2", f"instruction MBIST_CTRL ({ctrl:04b})", "1-bit data register: 1, the run request"],
        ["3", f"instruction MBIST_STAT ({stat:04b})", f"{bist['STATUS_BITS']}-bit data register, read"],
        ["4", "step 3 again", "until bit 0 (done) reads 1, then once more"],
    ], [">", "<", "<"])
    out += [
        "",
        "Instruction and data shift in least significant bit first. The run passes",
        f"when done is set within {int(number(bist['TIMEOUT_CYCLES'])):,} ``clk`` cycles, the request is not refused",
        "(bit 1 is 0), every fail bit (9 to 2) is 0 and the last two reads agree, so",
        "MBIST_STAT must read 0x001.",
        "",
        f"Result: MBIST_STAT {final_status} after {clock_cycles} ``clk`` cycles. Run time: {bist_cycles} ``tck``",
        f"cycles ({bist_cycles * bist_tck / 1000:.2f} us), counted in the simulation from its start. The",
        "log ends::",
        "",
    ]
    out += [f"    {line}" for line in bist_lines if line.startswith(("MBIST_STAT", "FIGURE", "BIST"))]
    out += [
        "",
        "Not simulated here: scan capture and any pattern but the flush, timing",
        "(both runs are without delays), and faults that March C- does not find.",
        "``make check-bist-case`` runs the same bench with four planted faults,",
        "two of them read only by the last March element, whose macros it must name.",
        "",
    ]
    Path(args.output).write_text("\n".join(out))
    print(f"{args.output}: scan {scan_cycles} tck cycles, BIST {bist_cycles} tck cycles, MBIST_STAT {final_status}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
