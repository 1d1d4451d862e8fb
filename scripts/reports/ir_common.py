import csv
import re
from collections import namedtuple
from pathlib import Path

BIN_UM = 6.0  # bin of the drop map

Row = namedtuple("Row", "instance terminal layer x y volts")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
QUOTED = re.compile(r'"([^"]*)"')
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')


def read_log(path):
    """Supply, worst drop and total power of one rail's analysis log."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(Supply voltage|Worstcase IR drop|Total power)\s*:\s*(\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    missing = [name for name in ("Supply voltage", "Worstcase IR drop", "Total power") if name not in values]
    if missing:
        raise SystemExit(f"error: {path} has no {', '.join(missing)}")
    return values


def read_voltages(log, table):
    """Supply and every terminal's voltage of one rail. The worst terminal
    must agree with the worst drop in the log."""
    supply = read_log(log)["Supply voltage"]
    rows = []
    with open(table, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != COLUMNS:
            raise SystemExit(f"error: {table} does not start with the columns {', '.join(COLUMNS)}")
        for fields in reader:
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"error: {table}: unread line {','.join(fields)}")
            rows.append(Row(fields[0].replace("\\", ""), fields[1], fields[2],
                            float(fields[3]), float(fields[4]), float(fields[5])))
    if not rows:
        raise SystemExit(f"error: {table} lists no terminal")
    return supply, rows


def worst_row(rows, rail, supply):
    """The terminal furthest from its rail, and its drop in V."""
    if rail == "VSS":
        row = max(rows, key=lambda row: row.volts)
        return row, row.volts - supply
    row = min(rows, key=lambda row: row.volts)
    return row, supply - row.volts


def analysis_settings(script):
    """Layer resistances and source boxes that a sign-off IR script sets."""
    ohms = None
    sources = None
    for line in Path(script).read_text().splitlines():
        if line.startswith("set ::so::ohms "):
            words = QUOTED.findall(line)
            ohms = dict(zip(words[0::2], (float(value) for value in words[1::2])))
        elif line.startswith("set ::so::sources "):
            sources = [(layer, *(int(value) for value in box)) for layer, *box in SOURCE.findall(line)]
    if not ohms or not sources:
        raise SystemExit(f"error: {script} sets no layer resistances or no sources")
    return ohms, sources
