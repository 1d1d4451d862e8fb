import argparse
import os
import random
import re
import sys
import time

from replay_run import cpu_list, pattern_records, read_log, run_jobs

PARTITION = re.compile(r"^(u_pair\d+)/(.*)$")


def fail(message):
    print(f"PLANT FAIL: {message}")
    sys.exit(1)


# NETLIST TEXT
def module_span(text, module):
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        fail(f"no module {module}")
    end = text.index("endmodule", start.start())
    return start.start(), end + len("endmodule")


def instance_span(body, instance):
    """The text of one instance statement, from its name to its closing ');'.
    A name may be written escaped even where it needs no escape (a $ in it)."""
    match = None
    for written in (f"\\{instance} ", instance):
        match = re.search(rf"^\s*\S+\s+{re.escape(written)}\s*\(", body, re.M)
        if match:
            break
    if not match:
        return None
    end = body.index(");", match.end())
    return match.start(), end + 2


def plant(body, instance, pin, value, tag):
    """The module body with the fault planted, or an error text."""
    span = instance_span(body, instance)
    if span is None:
        return None, f"instance {instance} not found"
    statement = body[span[0]:span[1]]
    constant = f"1'b{value}"
    bit = None
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if match:
        pin, bit = match.group(1), int(match.group(2))
    connection = re.search(rf"\.{pin}\(", statement)
    cell = statement.split()[0]
    if cell not in OUTPUT_PINS:
        return None, f"no model of cell {cell}"
    output = pin in OUTPUT_PINS[cell]
    if connection is None:
        if output or bit is not None:
            return None, f"pin {pin} of {instance} is not connected"
        statement = statement[:-2].rstrip() + f",\n    .{pin}({constant}));"
        return body[:span[0]] + statement + body[span[1]:], None

    # The connection's expression, up to the parenthesis that closes it.
    depth = 0
    position = connection.end() - 1
    for index in range(position, len(statement)):
        depth += {"(": 1, ")": -1}.get(statement[index], 0)
        if depth == 0:
            break
    expression = statement[position + 1:index]
    target = expression
    if bit is not None:
        elements = [item.strip() for item in expression.strip().strip("{}").split(",")]
        if not expression.strip().startswith("{") or bit >= len(elements):
            return None, f"bit {bit} of {pin} of {instance} is not a listed element"
        target = elements[len(elements) - 1 - bit]
        elements[len(elements) - 1 - bit] = f"plant_{tag}" if output else constant
        replacement = "{" + ", ".join(elements) + "}"
    else:
        replacement = f"plant_{tag}" if output else constant
    if not target.strip():
        return None, f"pin {pin} of {instance} is open"
    statement = statement[:position + 1] + replacement + statement[index:]
    extra = ""
    if output:
        extra = f"\n wire plant_{tag};\n assign {target.strip()} = {constant};\n"
    return body[:span[0]] + extra + statement + body[span[1]:], None


OUTPUT_PINS = {}


def read_models(paths):
    """Output pins of every cell and macro, from their simulation models."""
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = set()
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);",
                                          match.group(2), re.M):
                pins.update(name.strip() for name in declaration.split(","))
            OUTPUT_PINS[match.group(1)] = pins


def planted_netlists(sources, top, location, value, folder, tag):
    """Copies of the netlists with the fault. A fault in u_pairk goes into a
    copy of dla_pair of its own name, which u_pairk alone instantiates."""
    instance, _, pin = location.rpartition("/")
    partition = PARTITION.match(instance)
    texts = {path: open(path).read() for path in sources}
    owner = {}
    for path, text in texts.items():
        for name in re.findall(r"^module\s+(\w+)", text, re.M):
            owner[name] = path
    if top == "dla_top" and partition:
        pair_path = owner["dla_pair"]
        start, end = module_span(texts[pair_path], "dla_pair")
        body, error = plant(texts[pair_path][start:end], partition.group(2), pin, value, tag)
        if error:
            return None, error
        body = re.sub(r"^module\s+dla_pair\b", f"module dla_pair_{tag}", body, count=1)
        top_path = owner["dla_top"]
        top_text, count = re.subn(rf"^(\s*)dla_pair(\s+{partition.group(1)}\s*\()", rf"\1dla_pair_{tag}\2",
                                  texts[top_path], count=1, flags=re.M)
        if count != 1:
            return None, f"no instance {partition.group(1)} of dla_pair"
        written = {pair_path: texts[pair_path] + "\n" + body + "\n", top_path: top_text}
    else:
        path = owner[top]
        start, end = module_span(texts[path], top)
        body, error = plant(texts[path][start:end], instance, pin, value, tag)
        if error:
            return None, error
        written = {path: texts[path][:start] + body + texts[path][end:]}
    os.makedirs(folder, exist_ok=True)
    result = []
    # The list's position keeps two copies apart when the layout's netlists
    # share a file name and a grandparent folder (build/pnr/*/6_eco.v).
    for index, path in enumerate(sources):
        if path in written:
            copy = os.path.join(folder, f"{index}_" + os.path.basename(os.path.dirname(os.path.dirname(path))) + "_"
                                + os.path.basename(path))
            with open(copy, "w") as stream:
                stream.write(written[path])
            result.append(copy)
        else:
            result.append(path)
    return result, None


# SAMPLES
def read_sample(path):
    faults = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] in ("sample", "level", "seed"):
                continue
            if words[0] != "fault" or len(words) < 5 or words[3] not in ("0", "1"):
                fail(f"{path}:{number}: unread line {line.strip()}")
            faults.append((words[1], words[2], words[3], [int(word) for word in words[4:]]))
    if not faults:
        fail(f"{path} lists no fault")
    return faults


def chain_flops(path):
    with open(path) as stream:
        return [line.split()[1].replace("\\", "") for line in stream if line.startswith("flop ")]


def chain_sample(path, level, top, chains, pair_chains, count, seed):
    """Faults on the shift path of random scan flops, all detected by the
    chain test, in the generator's sample format."""
    flops = chain_flops(chains) if chains else []
    if pair_chains:
        names = chain_flops(pair_chains)
        flops += [f"u_pair{k}/{name}" for k in range(4) for name in names] if top == "dla_top" else names
    if not flops:
        fail("the chain lists name no flop")
    # SCE stuck at 0 is left out: the stitcher sometimes feeds a flop's SCD
    # from the net on its D pin, which makes that fault redundant.
    generator = random.Random(seed)
    choices = [("SCD", "0"), ("SCD", "1"), ("Q", "0"), ("Q", "1"), ("CLK", "0"), ("RESET_B", "0")]
    with open(path, "w") as stream:
        stream.write(f"sample 1\nlevel {level}\nseed {seed}\n")
        for index in range(count):
            pin, value = generator.choice(choices)
            stream.write(f"fault {index} {generator.choice(flops)}/{pin} {value} 0\n")
    print(f"chain sample: {count} faults on the shift paths of {len(flops)} scan flops, seed {seed}, {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--sample")
    parser.add_argument("--chain-sample", help="write a sample of shift path faults and stop")
    parser.add_argument("--chains", help="chain list of the level's own flops")
    parser.add_argument("--pair-chains", help="chain list of the partition")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--patterns")
    parser.add_argument("--faults", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cpus", default="6-11")
    parser.add_argument("--folder")
    parser.add_argument("--command", help="the simulator's command, @CPU@ and @NETLISTS@ in it")
    parser.add_argument("--timeout", type=float, default=1800)
    arguments = parser.parse_args()

    if arguments.chain_sample:
        chain_sample(arguments.chain_sample, arguments.level, arguments.top, arguments.chains, arguments.pair_chains,
                     arguments.faults, arguments.seed)
        return 0
    read_models(arguments.models)

    # FAULTS
    # The sample is drawn by the generator. When it holds more faults than
    # asked for, a seeded draw takes the rest out.
    faults = read_sample(arguments.sample)
    if len(faults) > arguments.faults:
        faults = sorted(random.Random(arguments.seed).sample(faults, arguments.faults), key=lambda fault: int(fault[0]))
    records = pattern_records(arguments.patterns)
    for identifier, location, value, patterns in faults:
        if any(pattern >= len(records) for pattern in patterns):
            fail(f"fault {identifier} names a pattern beyond the {len(records)} of {arguments.patterns}")
    jobs = []
    unplanted = []
    for identifier, location, value, patterns in faults:
        folder = os.path.join(arguments.folder, f"fault_{identifier}")
        netlists, error = planted_netlists(arguments.netlist, arguments.top, location, value, folder,
                                           f"planted_{identifier}")
        if error:
            unplanted.append((identifier, location, value, error))
            continue
        for pattern in patterns:
            command = arguments.command.replace("@NETLISTS@", " ".join(netlists))
            command += f" +patterns={os.path.abspath(arguments.patterns)} +first={pattern} +count=1 +limit=3"
            jobs.append(((identifier, pattern), command, os.path.join(folder, f"pattern_{pattern}.log")))
    started = time.monotonic()
    results = run_jobs(jobs, cpu_list(arguments.cpus), arguments.timeout)
    wall = time.monotonic() - started

    # SUMMARY
    # A planted fault must make every pattern named for it fail by a
    # miscompare. A pass, or a failure of another kind, is reported.
    lines = [f"planted faults of {arguments.sample}: {len(faults)} faults, seed {arguments.seed}, "
             f"{len(jobs)} replays on CPUs {arguments.cpus}, {wall:.1f} s"]
    escaped = []
    broken = []
    for (identifier, pattern), command, log in jobs:
        exit_code, _ = results[(identifier, pattern)]
        bits, verdict, miscompares = read_log(log)
        location, value = next((fault[1], fault[2]) for fault in faults if fault[0] == identifier)
        if exit_code == 0 and any(line.startswith("REPLAY PASS") for line in verdict):
            escaped.append(f"  fault {identifier} {location} stuck-at-{value}: pattern {pattern} passes ({log})")
        elif not miscompares:
            broken.append(f"  fault {identifier} {location} stuck-at-{value}: pattern {pattern} failed without a "
                          f"miscompare: {verdict[-1] if verdict else 'no verdict'} ({log})")
    detected = len(faults) - len(unplanted) - len({line.split()[1] for line in escaped + broken})
    lines.append(f"{detected} of {len(faults)} faults failed every named pattern by a miscompare")
    if escaped:
        lines.append(f"{len(escaped)} replays passed with the fault planted:")
        lines += escaped
    if broken:
        lines.append(f"{len(broken)} replays failed for another reason:")
        lines += broken
    if unplanted:
        lines.append(f"{len(unplanted)} faults could not be planted:")
        lines += [f"  fault {identifier} {location} stuck-at-{value}: {error}"
                  for identifier, location, value, error in unplanted]
    # The copies of the netlists are kept only where a replay did not fail
    # as it should, to save about 11 MB a fault.
    kept = {line.split()[1] for line in escaped + broken}
    for identifier, _, _, _ in faults:
        folder = os.path.join(arguments.folder, f"fault_{identifier}")
        if identifier not in kept and os.path.isdir(folder):
            for name in os.listdir(folder):
                if name.endswith(".v"):
                    os.remove(os.path.join(folder, name))
    passed = not (escaped or broken or unplanted)
    lines.append(f"PLANT {'PASS' if passed else 'FAIL'} {detected} of {len(faults)} planted faults detected")
    with open(os.path.join(arguments.folder, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
