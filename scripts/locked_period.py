# Locked clock periods of a configuration

import fnmatch
import pathlib
import tomllib

# Largest share by which a run's period may stray from the locked one
TOLERANCE = 0.005


# Find a clock's period in ns in a limits file, or in the files that a
# sign-off configuration includes; give the period and the file, or None
def locked_period(path, clock="clk", mode="func"):
    path = pathlib.Path(path)
    if not path.exists():
        return None
    limits = tomllib.loads(path.read_text())
    for entry in limits.get("timing", {}).get("clock", []):
        if fnmatch.fnmatchcase(clock, entry.get("name", "")) and mode in entry.get("modes", []) and "period_ns" in entry:
            return float(entry["period_ns"]), path
    for include in limits.get("include", []):
        found = locked_period(include, clock, mode)
        if found:
            return found
    return None


def strays(period_ns, locked_ns):
    return abs(period_ns - locked_ns) > TOLERANCE * locked_ns
