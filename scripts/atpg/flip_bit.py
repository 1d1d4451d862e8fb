import argparse
import sys

from replay_run import pattern_records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--pattern", type=int, required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True, help="unload cycle")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    records = pattern_records(arguments.patterns)
    if arguments.pattern >= len(records):
        sys.exit(f"{arguments.patterns} has no pattern {arguments.pattern}")
    lines = open(arguments.patterns).read().splitlines()
    current = None
    flipped = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["pattern"]:
            current = int(words[1])
        elif current == arguments.pattern and words[:2] == ["unload", str(arguments.chain)]:
            bits = list(words[2])
            if bits[arguments.bit] not in "01":
                sys.exit(f"unload bit {arguments.bit} of chain {arguments.chain} is masked")
            bits[arguments.bit] = "1" if bits[arguments.bit] == "0" else "0"
            lines[index] = f"unload {arguments.chain} {''.join(bits)}"
            flipped += 1
    if flipped != 1:
        sys.exit(f"pattern {arguments.pattern} has no unload of chain {arguments.chain}")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
