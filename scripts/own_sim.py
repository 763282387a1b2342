# Simulator runs for the own checks

import json
import pathlib
import shlex
import subprocess
import sys


def fail(check, reason):
    print(f"FAIL {check}: {reason}")
    sys.exit(1)


def need(check, *paths):
    for path in paths:
        if not pathlib.Path(path).exists():
            fail(check, f"{path} is missing")


def rtl_files(design="design.json"):
    return json.loads(pathlib.Path(design).read_text())["files"]


def write_file_list(path, entries):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{entry}\n" for entry in entries))
    return path


# Run the simulator on a file list; the command template holds {files} and {top}
def simulate(check, command, files, top, plusargs, log, timeout):
    if "{files}" not in command or "{top}" not in command:
        fail(check, f"the simulator command '{command}' lacks {{files}} or {{top}}")
    words = shlex.split(command.format(files=files, top=top)) + list(plusargs)
    print(f"Simulating {top} from {files}, log {log}")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(words, stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=timeout)
    except FileNotFoundError:
        fail(check, f"the simulator {words[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(check, f"the simulation ran past {timeout} s")
    return result.returncode, pathlib.Path(log).read_text(errors="replace")
