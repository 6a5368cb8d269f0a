#!/usr/bin/env python3
"""MANIFEST.rst for one level's hand-off views."""

import argparse
import datetime
import hashlib
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
NAME = "MANIFEST.rst"

# The files that make handoff-write copies into a level's hand-off folder
VIEWS = [
    ("{design}_ss.lib", "Liberty timing model, slow corner"),
    ("{design}_tt.lib", "Liberty timing model, typical corner"),
    ("{design}_ff.lib", "Liberty timing model, fast corner"),
    ("{design}.lef", "abstract LEF: outline, pins and obstructions"),
    ("{design}.v", "routed netlist"),
    ("{design}.spef", "parasitics extracted from the routed layout"),
    ("{design}_func.sdc", "constraints of the functional mode, as sign-off reads them, port budgets worked out"),
    ("{design}_shift.sdc", "constraints of the shift mode, as sign-off reads them, port budgets worked out"),
    ("{design}.gds", "layout"),
]


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Liberty header: the corner's voltage and temperature, which write_timing_model copies from the cells
def conditions(path):
    with open(path, errors="replace") as stream:
        head = stream.read(1 << 16)
    voltage = re.search(r"\bnom_voltage\s*:\s*([0-9.]+)", head)
    temperature = re.search(r"\bnom_temperature\s*:\s*(-?[0-9.]+)", head)
    if not voltage or not temperature:
        raise ManifestError(f"{path}: no nom_voltage or nom_temperature in its header")
    return f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def git(*arguments):
    try:
        result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    except OSError as error:
        raise ManifestError(f"git: {error}")
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def rows(folder, design):
    found = []
    expected = set()
    for pattern, contents in VIEWS:
        name = pattern.format(design=design)
        expected.add(name)
        path = folder / name
        if not path.is_file():
            raise ManifestError(f"{path}: missing")
        size = path.stat().st_size
        if size == 0:
            raise ManifestError(f"{path}: empty")
        if name.endswith(".lib"):
            contents = f"{contents} ({conditions(path)})"
        found.append((name, contents, path))

    # Anything else in the folder is listed too, so that nothing ships unexplained
    for path in sorted(folder.iterdir()):
        if path.is_file() and path.name not in expected and path.name != NAME:
            found.append((path.name, "not one of the views", path))

    table = []
    for name, contents, path in found:
        status = path.stat()
        modified = datetime.datetime.fromtimestamp(status.st_mtime, datetime.timezone.utc)
        table.append([name, contents, f"{status.st_size:,}", sha256(path), modified.strftime("%Y-%m-%d %H:%M")])
    return table


def simple_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in body] + [rule]


def manifest(folder, design, run):
    table = rows(folder, design)
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")

    title = f"{design} hand-off views"
    text = [title, "=" * len(title), ""]
    text += [
        f":Run: {run}",
        f":Commit: {commit}",
        f":Work tree: {'clean' if not changes else f'not clean, {len(changes)} changed or untracked paths (below)'}",
        f":Written: {now}, by scripts/manifest.py",
        "",
        "The commit is that of the checkout when this manifest was written. The files are those of the run named",
        "above, and their times of modification are given in UTC.",
        "",
    ]
    text += simple_table(["File", "Contents", "Bytes", "SHA-256", "Modified"], table)
    if changes:
        text += ["", "Changes in the work tree (git status --porcelain):", ""]
        text += ["::", ""] + [f"    {line}" for line in changes]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write MANIFEST.rst for one level's hand-off views.")
    parser.add_argument("folder", type=pathlib.Path, help="hand-off folder of a level, such as build/handoff/bcu_tile")
    parser.add_argument("design", help="the level's design name, bcu_tile or bcu_top")
    parser.add_argument("--run", required=True, help="the run that made the views, as runs/index.rst names it")
    parser.add_argument("--output", type=pathlib.Path, help="folder for MANIFEST.rst (default: the views folder)")
    arguments = parser.parse_args()

    output = arguments.output or arguments.folder
    try:
        if not arguments.run.strip():
            raise ManifestError("--run names no run")
        if not arguments.folder.is_dir():
            raise ManifestError(f"{arguments.folder}: no such folder")
        text = manifest(arguments.folder, arguments.design, arguments.run)
    except ManifestError as error:
        print(f"manifest: FAIL {error}", file=sys.stderr)
        return 1

    output.mkdir(parents=True, exist_ok=True)
    temporary = output / (NAME + ".tmp")
    temporary.write_text(text)
    temporary.replace(output / NAME)
    print(f"manifest: wrote {output / NAME} ({len(text.splitlines())} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
