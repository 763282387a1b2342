#!/usr/bin/env python3
# Design description fields for make

import json
import pathlib
import sys

field, path = sys.argv[1:3]
design = json.loads(pathlib.Path(path).read_text())

# Print the field; a missing one prints nothing, so that make can stop on it
if field == "defines":
    print(" ".join(f"{name}={value}" for name, value in (design.get("defines") or {}).items()))
elif field == "files":
    print(" ".join(design.get("files") or []))
elif field == "define":
    print((design.get("defines") or {}).get(sys.argv[3], ""))
elif field == "period":
    print(next((clock.get("period_ns", "") for clock in design.get("clocks") or [] if clock.get("port") == sys.argv[3]), ""))
else:
    sys.exit(f"design_info: unknown field {field}")
