import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a share of a pattern file, renumbered from 0.")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--first", type=int, required=True, help="the leading patterns")
    parser.add_argument("--two-pulse", type=int, required=True, help="the first two-pulse patterns after those")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    header, patterns, current = [], [], None
    with open(arguments.patterns) as stream:
        for line in stream:
            fields = line.split()
            if fields and fields[0] == "pattern":
                current = [line]
                patterns.append(current)
            elif current is None:
                header.append(line)
            else:
                current.append(line)
    if not patterns or patterns[-1][-1].split() != ["end"]:
        print(f"FAIL: {arguments.patterns} has no complete pattern")
        return 1

    chosen = list(range(min(arguments.first, len(patterns))))
    two_pulse = [number for number in range(len(chosen), len(patterns)) if patterns[number][0].split()[2:] == ["capture", "2"]]
    if len(two_pulse) < arguments.two_pulse:
        print(f"FAIL: {arguments.patterns} has {len(two_pulse)} two-pulse patterns after the first "
              f"{len(chosen)}, {arguments.two_pulse} asked for")
        return 1
    chosen += two_pulse[:arguments.two_pulse]

    with open(arguments.output, "w") as stream:
        stream.writelines(header)
        for new, old in enumerate(chosen):
            stream.write(f"# pattern {new} is pattern {old} of {arguments.patterns}\n")
            fields = patterns[old][0].split()
            fields[1] = str(new)
            stream.write(" ".join(fields) + "\n")
            stream.writelines(patterns[old][1:])
    print(f"{len(chosen)} patterns of {len(patterns)}: the first {min(arguments.first, len(patterns))} "
          f"and {arguments.two_pulse} with two pulses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
