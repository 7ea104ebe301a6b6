#!/usr/bin/env python3
import argparse
import os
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


parser = argparse.ArgumentParser(description="compare the clock drivers that the ECO resized with the sign-off exceptions")
parser.add_argument("sizes", help="eco_clock_sizes.txt written by the ECO stage")
parser.add_argument("config", help="sign-off configuration of the ECO")
arguments = parser.parse_args()

resized = resized_drivers(arguments.sizes)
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
