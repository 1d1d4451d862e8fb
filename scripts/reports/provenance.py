import hashlib
import json
import re
import subprocess
import textwrap
from pathlib import Path

# Files that the report targets write, left out when the working tree is
# compared with its commit.
GENERATED = ("runs", "doc/images")


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                              *[f":!{path}" for path in GENERATED]], capture_output=True, text=True, check=True)
    text = f"commit {head.stdout.strip()}"
    files = [line[3:] for line in changed.stdout.splitlines() if line.strip()]
    if files:
        text += " with uncommitted changes to " + ", ".join(f"``{name}``" for name in files)
    return text


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def view_table(paths):
    """An RST table of the views read, with the start of each SHA-256."""
    for path in paths:
        if not Path(path).is_file():
            raise SystemExit(f"error: view {path} is missing")
    width = max(len(f"``{path}``") for path in paths)
    rule = f"{'=' * width} ============"
    lines = [rule, f"{'View':<{width}} SHA-256", rule]
    lines += [f"{'``' + path + '``':<{width}} {digest(path)[:12]}" for path in paths]
    lines.append(rule)
    return lines


def signoff_run(path):
    """The sign-off out folder that holds a file, or None."""
    for parent in Path(path).parents:
        if (parent / "report.json").is_file():
            return parent
    return None


def stale_inputs(run):
    """Layout files that changed after a sign-off run read them. The GDS is
    left out: the analyses never read it, and each write gives it a new
    date stamp, so its digest changes with the same shapes."""
    report = Path(run) / "report.json"
    if not report.is_file():
        raise SystemExit(f"error: {report} is missing; the level has no whole sign-off run")
    inputs = json.loads(report.read_text()).get("inputs")
    if not inputs:
        raise SystemExit(f"error: {report} lists no inputs")
    changed = []
    for path, expected in inputs.items():
        if not path.startswith("build/") or path.endswith(".gds"):
            continue
        if not Path(path).is_file() or digest(path) != expected:
            changed.append(path)
    return changed


def require_current(runs):
    for run in sorted(set(runs)):
        changed = stale_inputs(run)
        if changed:
            raise SystemExit(f"error: the sign-off run in {run} read other files than the build folder now holds "
                             f"({', '.join(changed)}); run its sign-off again first")


def table(header, rows, align=None):
    """A simple RST table; align gives '<' or '>' for each column."""
    align = align or ["<"] * len(header)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(f"{str(cell):{mark}{width}}" for cell, mark, width in zip(cells, align, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def wrap(text, indent=""):
    """Fills a paragraph without breaking a line inside a literal."""
    text = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), text)
    lines = textwrap.wrap(text, width=78, initial_indent=indent, subsequent_indent=" " * len(indent),
                          break_on_hyphens=False)
    return [line.replace("\0", " ") for line in lines]
