#!/usr/bin/env python3
"""Design description of the patched copy: release 2.0's, with the RTL, cases and model taken from the copy.

usage: scripts/status_design.py design.json COPY
"""
import json
import sys
from pathlib import Path

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.loads(Path(source).read_text())
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["data"] = [f"{copy}/{name}" for name in design["bench"]["data"]]
design["model"] = f"{copy}/{design['model']}"
# the bench reads its cases from tests/cases unless told otherwise
design["bench"]["plusargs"] = [f"{run} +case_dir={copy}/tests/cases" for run in design["bench"]["plusargs"]]
Path(copy, "design.json").write_text(json.dumps(design, indent=2) + "\n")
