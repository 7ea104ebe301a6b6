#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib


def fail(message):
    print(f"eco_clock_sizes: FAIL ({message})")
    sys.exit(1)


def resized_drivers(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    first = {}
    last = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            # label words, then driver, old master, new master
            if len(words) < 4 or words[0] != "round":
                fail(f"{path} line {number} is not a resized driver: {line.strip()}")
            name, old, new = words[-3:]
            first.setdefault(name, old)
            last[name] = new
    return {name for name in last if last[name] != first[name]}


def frozen_exceptions(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path, "rb") as settings:
        try:
            config = tomllib.load(settings)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} does not parse: {error}")
    frozen = config.get("frozen")
    if frozen is None or "except" not in frozen:
        fail(f"{path} has no [frozen] table with an except list")
    return set(frozen["except"])


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def write_exceptions(path, names):
    # The list is written as TOML strings, literal where a name holds a backslash, at most 118 characters a line,
    # in place of the first except list of the file.
    items = [f"'{name}'" if "\\" in name else f'"{name}"' for name in sorted(names, key=natural)]
    lines = []
    line = "except = ["
    for index, item in enumerate(items):
        piece = item + ("," if index < len(items) - 1 else "")
        if len(line) + 1 + len(piece) > 118:
            lines.append(line.rstrip())
            line = "  " + piece
        else:
            line += ("" if line.endswith("[") else " ") + piece
    lines.append(line + "]")
    with open(path) as settings:
        text = settings.read()
    renewed, count = re.subn(r"^except = \[.*?\]\n", lambda match: "\n".join(lines) + "\n", text, count=1,
                             flags=re.S | re.M)
    if count != 1:
        fail(f"{path} has no except list to renew")
    with open(path, "w") as settings:
        settings.write(renewed)


parser = argparse.ArgumentParser(description="compare the clock drivers that the ECO resized with the sign-off exceptions")
parser.add_argument("sizes", help="eco_clock_sizes.txt written by the ECO stage")
parser.add_argument("config", help="sign-off configuration of the ECO")
parser.add_argument("--write", action="store_true",
                    help="renew the [frozen] except list of the configuration from the resized drivers, then compare")
arguments = parser.parse_args()

resized = resized_drivers(arguments.sizes)
if arguments.write:
    frozen_exceptions(arguments.config)
    write_exceptions(arguments.config, resized)
    print(f"eco_clock_sizes: {arguments.config} lists the {len(resized)} resized drivers of {arguments.sizes}")
listed = frozen_exceptions(arguments.config)

missing = sorted(resized - listed)
stale = sorted(listed - resized)
for name in missing:
    print(f"eco_clock_sizes: {name} was resized by the ECO and is missing from [frozen] except")
for name in stale:
    print(f"eco_clock_sizes: {name} is in [frozen] except but the ECO left it unchanged")
if missing or stale:
    fail(f"{len(missing)} resized drivers not listed, {len(stale)} listed drivers not resized; "
         f"copy the driver names of {arguments.sizes} into [frozen] except of {arguments.config}")
print(f"eco_clock_sizes: PASS ({len(resized)} resized drivers, all listed in [frozen] except and no others)")
