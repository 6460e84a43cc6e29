#!/usr/bin/env python3
"""The verdict line of a bench run, or a failure when the run ended without one."""

import re
import sys
from pathlib import Path

name, log, status = sys.argv[1], Path(sys.argv[2]), int(sys.argv[3])
text = log.read_text(errors="replace") if log.exists() else ""
verdicts = re.findall(rf"^{re.escape(name)}: (?:PASS|FAIL)\b.*$", text, re.M)
if status == 0 and verdicts and verdicts[-1].startswith(f"{name}: PASS"):
    print(verdicts[-1])
    sys.exit(0)
if verdicts:
    print(verdicts[-1].replace(f"{name}: PASS", f"{name}: FAIL", 1) + ("" if status == 0 else f" (exit {status})"))
else:
    print("\n".join(text.splitlines()[-15:]))
    print(f"{name}: FAIL, the simulation ended without a result (exit {status}); see {log}")
sys.exit(1)
