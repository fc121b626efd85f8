"""Writes the design.json of a patched source copy: the base's, with the RTL and the bench taken from the copy
and the runs that the revision adds."""

import json
import sys
from pathlib import Path

source, output, runs = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
design = json.loads(Path("design.json").read_text())

# files that a patch adds go ahead of the top module's file
files = [str(source / name) for name in design["files"]]
added = sorted(str(path) for path in (source / "rtl").glob("*.sv") if str(path) not in files)
design["files"] = files[:-1] + added + files[-1:]
missing = [name for name in design["files"] if not Path(name).is_file()]
if missing:
    sys.exit(f"{output}: the copy lacks {', '.join(missing)}")

design["bench"]["files"] = [str(source / name) for name in design["bench"]["files"]]
design["bench"]["plusargs"] += [run for run in runs if run not in design["bench"]["plusargs"]]
output.write_text(json.dumps(design, indent=2) + "\n")
