# Shared pieces of the project's own checks

import json
import pathlib
import subprocess
import sys
import threading

ROOT = pathlib.Path(__file__).resolve().parents[2]


def design_files(level, replace=()):
    """RTL files of a level from its design file, with any file swapped for a given copy."""
    files = json.loads((ROOT / "designs" / f"{level}.json").read_text())["files"]
    swaps = dict(item.split("=", 1) for item in replace)
    unknown = set(swaps) - set(files)
    if unknown:
        raise SystemExit(f"cannot replace {sorted(unknown)}: not in designs/{level}.json")
    return [swaps.get(name, name) for name in files]


def run(command, log, timeout, echo=None):
    """Run a command from the repository root into a log, echoing the lines that echo() accepts.

    Returns the exit code, or None when the time-out ended the command.
    """
    log = pathlib.Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        expired = threading.Event()

        # Kill the command at the time-out, even while it prints nothing
        def stop():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, stop)
        timer.start()
        for line in process.stdout:
            out.write(line)
            if echo is not None and echo(line):
                print(line.rstrip(), flush=True)
        code = process.wait()
        timer.cancel()
    return None if expired.is_set() else code


def verdict(name, passed, figure):
    """Print the closing line and leave with the matching exit code."""
    print(f"{name}: {'PASS' if passed else 'FAIL'} {figure}", flush=True)
    sys.exit(0 if passed else 1)
