#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def fail(message):
    print(f"manifest: FAIL  {message}")
    sys.exit(1)


def git(*arguments):
    # Read without optional locks, so that the index is never refreshed
    result = subprocess.run(["git", "--no-optional-locks", *arguments],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def extraction(log):
    # Name the rules and corners that the flow's final report extracted with
    if not os.path.isfile(log):
        fail(f"extraction log {log} is missing")
    with open(log, errors="replace") as handle:
        text = handle.read()
    rules = re.findall(r"RCX-0435\] Reading extraction model file (\S+)", text)
    corners = re.findall(r"RCX-0029\] Defined extraction corner (\S+)", text)
    if len(rules) != 1 or not corners:
        fail(f"{log} names {len(rules)} extraction rule files and {len(corners)} corners, expected one file")
    return rules[0], corners


def operating_point(path):
    # Voltage and temperature that a Liberty file states
    with open(path, errors="replace") as handle:
        head = handle.read(4000)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
    if not voltage or not temperature:
        fail(f"{path} states no nom_voltage or nom_temperature")
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):.0f} C"


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="hand-off folder of the level")
    parser.add_argument("--source", action="append", default=[], metavar="NAME=TEXT",
                        help="one line of provenance, such as the database it was built from")
    parser.add_argument("--spef-log", required=True, help="log of the flow step that wrote the SPEF")
    parser.add_argument("--newer", action="append", default=[], metavar="LATER:EARLIER",
                        help="note when EARLIER is newer than LATER, which was made from it")
    parser.add_argument("--file", action="append", default=[], metavar="PATH=TEXT",
                        help="a handed-off file, relative to --out, and what it is")
    arguments = parser.parse_args()

    # Source tree
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    untracked = [line for line in git("status", "--porcelain", "--untracked-files=normal").splitlines()
                 if line.startswith("??")]
    tree = "clean" if not changed else f"not clean, {len(changed)} tracked files changed"
    if untracked:
        tree += f", {len(untracked)} untracked paths"

    rules, corners = extraction(arguments.spef_log)
    version = subprocess.run(["openroad", "-version"], capture_output=True, text=True).stdout.strip()

    lines = [
        f"# Hand-off manifest of {arguments.level}, written by scripts/handoff/manifest.py",
        f"commit      {commit} ({tree})",
        f"written     {time.strftime('%Y-%m-%d %H:%M:%S')}",
        f"openroad    {version or 'version not reported'}",
    ]
    for item in arguments.source:
        name, _, text = item.partition("=")
        lines.append(f"{name:<11} {text}")
    lines.append(f"extraction  OpenRCX in the flow's final report, rules {rules}, "
                 f"extraction corner {', '.join(corners)} ({arguments.spef_log})")

    # Order of the source files against what was made from them
    for item in arguments.newer:
        later, _, earlier = item.partition(":")
        for path in (later, earlier):
            if not os.path.exists(path):
                fail(f"{path} is missing")
        if os.path.getmtime(earlier) > os.path.getmtime(later):
            lines.append(f"note        {earlier} ({stamp(earlier)}) is newer than {later} ({stamp(later)})")
            print(f"manifest: WARNING {earlier} is newer than {later}")

    # Files
    lines.append("")
    lines.append(f"{'file':<46} {'bytes':>12}  {'sha256':<64}  contents")
    for item in arguments.file:
        name, _, text = item.partition("=")
        path = os.path.join(arguments.out, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        size = os.path.getsize(path)
        if size == 0:
            fail(f"{path} is empty")
        if name.endswith(".lib"):
            text += f" ({operating_point(path)})"
        lines.append(f"{name:<46} {size:>12}  {sha256(path)}  {text}")
        print(f"manifest: {name} {size} bytes")

    manifest = os.path.join(arguments.out, "manifest.txt")
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(arguments.file)} files listed in {manifest}")


if __name__ == "__main__":
    main()
