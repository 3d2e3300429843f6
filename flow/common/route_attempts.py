"""Runs a routed ECO round again while its router names a new pin without access point.

The round appends each such pin to FILE and stops; the next attempt, in a new
session, removes the wires of those pins' nets before its route. A router
that is started again in the session where it stopped kept violations that
no iteration fixed.
"""
import subprocess
import sys
from pathlib import Path

ATTEMPTS = 6


def pins(path):
    return path.read_text().split() if path.exists() else []


def main():
    path = Path(sys.argv[1])
    command = sys.argv[2:]
    path.unlink(missing_ok=True)
    for attempt in range(1, ATTEMPTS + 1):
        known = len(pins(path))
        status = subprocess.run(command).returncode
        if status == 0:
            return 0
        if len(pins(path)) == known:
            return status
        print(f"route_attempts: attempt {attempt} stopped on a pin without access point, "
              f"{len(pins(path))} pins now lose their nets' wires first", flush=True)
    print(f"route_attempts: {ATTEMPTS} attempts stopped on pins without access point", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
