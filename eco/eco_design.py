#!/usr/bin/env python3
"""design.json of the ECO revision: the base's, with the RTL and bench of the patched copy"""

import json
import sys
from pathlib import Path

copy, target = Path(sys.argv[1]).resolve(), Path(sys.argv[2])
design = json.loads((copy / "design.json").read_text())
design["files"] = [str(copy / name) for name in design["files"]]
design["bench"]["files"] = [str(copy / name) for name in design["bench"]["files"]]
target.write_text(json.dumps(design, indent=2) + "\n")
