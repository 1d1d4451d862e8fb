#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import re
import sys
import tomllib
from pathlib import Path

SHAPES = re.compile(r"^FILL SHAPES database (\d+) added (\d+) on (\S+) area (\S+) um2$")
TIMING = re.compile(r"^FILL TIMING (with|without) (\S+) (\S+) setup (\S+) hold (\S+) spef (\S+) endpoints (\S+) (\S+)$")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \((?:MET|VIOLATED)\)$")
VARIANTS = ("without", "with")
CHECKS = ("setup", "hold")
CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}

# A session with no timed path reports an infinite slack.
NO_PATH = 1e6


class Failure(Exception):
    pass


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Failure(f"{what}: unparsed figure {text!r}")
    if not math.isfinite(value) or abs(value) >= NO_PATH:
        raise Failure(f"{what}: no timed path ({text})")
    return value


# Sum of the net totals of a SPEF file, in pF.
def total_capacitance(spef):
    scale = None
    total = 0.0
    nets = 0
    with open(spef) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in CAP_UNITS:
                    raise Failure(f"{spef}: unparsed line: {line.strip()}")
                scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
            elif line.startswith("*D_NET "):
                fields = line.split()
                if scale is None or len(fields) != 3:
                    raise Failure(f"{spef}: unparsed line: {line.strip()}")
                total += float(fields[2]) * scale
                nets += 1
    if not nets:
        raise Failure(f"{spef} holds no net")
    return total


# Each endpoint's worst slack over its path groups, from an end-format
# report whose worst entry must be the session's worst slack.
def endpoint_slacks(report, worst):
    slacks = {}
    for line in Path(report).read_text().splitlines():
        found = ENDPOINT.match(line.strip())
        if found:
            pin, slack = found.group(1), number(found.group(2), f"{report}: {found.group(1)}")
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise Failure(f"{report} lists no endpoint")
    if abs(min(slacks.values()) - worst) > 0.001:
        raise Failure(f"{report}: worst endpoint {min(slacks.values()):.4f} ns against the session's {worst:.4f} ns")
    return slacks


def session(log):
    lines = Path(log).read_text().splitlines()
    errors = [line for line in lines if line.startswith("FILL ERROR") or line.startswith("Error")]
    if errors:
        raise Failure(f"{log}: {errors[0]}")
    # One session a mode, each with the same fill.
    shapes = [SHAPES.match(line) for line in lines if line.startswith("FILL SHAPES")]
    if not shapes or not all(shapes):
        raise Failure(f"{log}: no FILL SHAPES line, or an unparsed one")
    if len({found.groups() for found in shapes}) != 1:
        raise Failure(f"{log}: the sessions of the modes read different fill")
    database, added, layer, area = shapes[0].groups()
    timing = {}
    for line in lines:
        if not line.startswith("FILL TIMING"):
            continue
        found = TIMING.match(line)
        if not found:
            raise Failure(f"{log}: unparsed line: {line}")
        variant, mode, corner, setup, hold, spef, setup_report, hold_report = found.groups()
        if (variant, mode, corner) in timing:
            raise Failure(f"{log}: {variant} fill in mode {mode} at {corner} is timed twice")
        what = f"{log}: {variant} fill in mode {mode} at {corner}"
        worst = {"setup": number(setup, what), "hold": number(hold, what)}
        timing[variant, mode, corner] = {
            **worst, "spef": spef,
            "endpoints": {"setup": endpoint_slacks(setup_report, worst["setup"]),
                          "hold": endpoint_slacks(hold_report, worst["hold"])}}
    return {"database": int(database), "added": int(added), "layer": layer, "area": float(area)}, timing


# The largest loss of slack at one endpoint, and where.
def largest_loss(without, with_fill, what):
    if without.keys() != with_fill.keys():
        raise Failure(f"{what}: {len(without.keys() ^ with_fill.keys())} endpoints are timed with or without fill alone")
    return max((without[pin] - with_fill[pin], pin) for pin in without)


# Sign-off's worst slack of one mode at one corner.
def signoff_slack(figures, check, mode, corner, report):
    name = f"{check}_slack_{mode}_{corner}_ns"
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        raise Failure(f"{report} gives no {check} slack in mode {mode} at {corner} ({name})")
    if isinstance(value, bool):
        raise Failure(f"{report}: unparsed figure {name}: {value!r}")
    return number(value, f"{report}: {name}"), name


# The modes of a level, from the [[mode]] entries of its sign-off
# configuration.
def configured_modes(config):
    with open(config, "rb") as stream:
        entries = tomllib.load(stream).get("mode")
    names = [entry.get("name") for entry in entries or [] if isinstance(entry, dict)]
    if not names or not all(isinstance(name, str) and name for name in names):
        raise Failure(f"{config} lists no named [[mode]]")
    return names


# Sign-off must have timed this layout: its report records the DEF it read,
# by the level's folder and the file's name.
def signoff_layout(inputs, definition):
    name = f"{Path(definition).parent.name}/{Path(definition).name}"
    recorded = [digest for path, digest in inputs.items() if path.endswith(name)]
    if len(recorded) != 1:
        return f"it records {len(recorded) or 'no'} {name} among its inputs"
    digest = hashlib.sha256(Path(definition).read_bytes()).hexdigest()
    if recorded[0] != digest:
        return f"it timed another {name} than {definition}"
    return ""


def main():
    parser = argparse.ArgumentParser(description="Bound the effect of fill on a level's worst setup and hold slack.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, help="log of the layout tool's session")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the level")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for its modes")
    parser.add_argument("--layout", required=True, help="the level's final DEF, which sign-off must have read")
    parser.add_argument("--corner", action="append", required=True, metavar="FLOW=SIGNOFF",
                        help="the flow's name of a corner and sign-off's")
    parser.add_argument("--setup-least", type=float, required=True, help="least bound on setup slack, ns")
    parser.add_argument("--hold-least", type=float, required=True, help="least bound on hold slack, ns")
    parser.add_argument("--note", required=True, help="how the GDS's own fill is added, for the report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    level = args.level
    least = {"setup": args.setup_least, "hold": args.hold_least}
    corners = dict(text.split("=", 1) for text in args.corner)
    rows = {}
    capacitance = {}
    try:
        for path in (args.log, args.signoff, args.config, args.layout):
            if not Path(path).is_file():
                raise Failure(f"{path} is missing")
        modes = configured_modes(args.config)
        shapes, timing = session(args.log)
        for mode in modes:
            for corner in corners:
                for variant in VARIANTS:
                    if (variant, mode, corner) not in timing:
                        raise Failure(f"{args.log}: {variant} fill is not timed in mode {mode} at {corner}")
        extra = sorted({f"{mode} at {corner}" for _, mode, corner in timing if mode not in modes or corner not in corners})
        if extra:
            raise Failure(f"{args.log}: timed in {', '.join(extra)}, which {args.config} and the corners do not name")
        for corner in corners:
            for variant in VARIANTS:
                capacitance[variant, corner] = total_capacitance(timing[variant, modes[0], corner]["spef"])
        for mode in modes:
            for corner in corners:
                without, with_fill = timing["without", mode, corner], timing["with", mode, corner]
                rows[mode, corner] = {
                    "without": without, "with": with_fill,
                    "change": {key: with_fill[key] - without[key] for key in CHECKS},
                    "loss": {check: largest_loss(without["endpoints"][check], with_fill["endpoints"][check],
                                                 f"{check} in mode {mode} at {corner}") for check in CHECKS}}
        report = json.loads(Path(args.signoff).read_text())
        figures = report.get("figures")
        if not isinstance(figures, dict):
            raise Failure(f"{args.signoff} has no figures")
        signoff = {(mode, corner, check): signoff_slack(figures, check, mode, corners[corner], args.signoff)
                   for mode in modes for corner in corners for check in CHECKS}
    except (Failure, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {level}: {error}")
        return 1

    failures = []
    stale = signoff_layout(report.get("inputs") or {}, args.layout)
    if stale:
        failures.append(f"{level}: {args.signoff} is not the sign-off of this layout: {stale}")

    # CAPACITANCE
    summary = []
    figure_lines = []
    for corner in corners:
        before, after = capacitance["without", corner], capacitance["with", corner]
        percent = 100.0 * (after - before) / before
        if after <= before:
            failures.append(f"{level} at {corner}: the extraction with fill gives no more net capacitance "
                            f"({after:.3f} pF) than without it ({before:.3f} pF), so the extractor did not read the fill")
        summary.append(f"{level} {corner}: net capacitance {before:.3f} to {after:.3f} pF ({percent:+.1f}%)")
        figure_lines.append(f"FIGURE fill_capacitance_{level}_{corner}_percent {percent:.2f}")

    # CHANGES AND BOUNDS
    # The largest loss at one endpoint is never less than the change of the
    # worst slack, and it still holds where fill moves the worst path.
    bounds = []
    table = []
    for (mode, corner), row in rows.items():
        without, with_fill, change = row["without"], row["with"], row["change"]
        text = (f"{level} {mode} {corner}: setup {without['setup']:.3f} to {with_fill['setup']:.3f} ns "
                f"({change['setup']:+.3f}), hold {without['hold']:.3f} to {with_fill['hold']:.3f} ns ({change['hold']:+.3f})")
        cells = []
        for check in CHECKS:
            loss, pin = row["loss"][check]
            loss = max(0.0, loss)
            slack, name = signoff[mode, corner, check]
            # Rounded to the sign-off figures' places, so that a bound exactly
            # at its limit is not lost to the float subtraction.
            bound = round(slack - loss, 6)
            cells += [slack, loss, bound]
            text += f"; {check} loss {loss:.3f} ns, bound {bound:.3f} ns"
            bounds.append(f"{check} in {mode} at {corner}: sign-off {slack:.3f} ns ({name}) less the largest loss at "
                          f"one endpoint, {loss:.3f} ns at {pin}, leaves {bound:.3f} ns.")
            figure_lines.append(f"FIGURE fill_{check}_change_{level}_{mode}_{corner}_ns {change[check]:.3f}")
            figure_lines.append(f"FIGURE fill_{check}_loss_{level}_{mode}_{corner}_ns {loss:.3f}")
            figure_lines.append(f"FIGURE fill_{check}_bound_{level}_{mode}_{corner}_ns {bound:.3f}")
            if bound < least[check]:
                failures.append(f"{level} {mode} {check} at {corner}: sign-off slack {slack:.3f} ns less the fill loss "
                                f"of {loss:.3f} ns leaves {bound:.3f} ns, under {least[check]:.3f} ns")
        table.append(f"{mode:<6} {corner:<6} " + " ".join(f"{value:>8.3f}" for value in cells))
        summary.append(text)

    # REPORT
    out = [f"{level}: worst slack with and without fill", "",
           "Each mode is timed at each corner on the final database with its own constraints and the flow's own "
           "extraction, once with every fill removed and once with the database's metal fill and the GDS's own fill. "
           "Sign-off extracts no fill, so its worst slack of the mode and corner less the largest loss of slack that "
           "fill brings to any one endpoint is taken as the bound.",
           "",
           f"{args.note} The database holds {shapes['database']} metal fill shapes, and {shapes['added']} rectangles "
           f"of {shapes['area']:.0f} um2 in all are added on {shapes['layer']}, every one inside the die.",
           "",
           f"{'corner':<7} {'net cap pF, without':>20} {'with':>9} {'change':>8}"]
    for corner in corners:
        before, after = capacitance["without", corner], capacitance["with", corner]
        out.append(f"{corner:<7} {before:>20.3f} {after:>9.3f} {after - before:>+8.3f}")
    out += ["", f"{'mode':<6} {'corner':<6} {'worst setup ns, without':>24} {'with':>7} {'worst hold ns, without':>23} {'with':>7}"]
    for (mode, corner), row in rows.items():
        out.append(f"{mode:<6} {corner:<6} {row['without']['setup']:>24.3f} {row['with']['setup']:>7.3f} "
                   f"{row['without']['hold']:>23.3f} {row['with']['hold']:>7.3f}")
    out += ["", "Sign-off slack, largest loss at one endpoint and bound, in ns:", "",
            f"{'mode':<6} {'corner':<6} {'setup':>8} {'loss':>8} {'bound':>8} {'hold':>8} {'loss':>8} {'bound':>8}"]
    out += table
    out += ["", f"The bound must be at least {least['setup']:.3f} ns for setup and {least['hold']:.3f} ns for hold."]
    out += ["", f"Sign-off: {args.signoff}"] + bounds + [""]
    out += [f"FAIL: {failure}" for failure in failures] or [f"PASS: {level} keeps its setup and hold slack with fill"]
    Path(args.report).write_text("\n".join(out) + "\n")

    for line in summary + figure_lines:
        print(line)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: {level} keeps its setup and hold slack with fill in {', '.join(modes)} at {', '.join(corners)}, "
          f"bounds at least {least['setup']:.3f} and {least['hold']:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
