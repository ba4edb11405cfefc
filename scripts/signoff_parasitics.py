"""Copy a level's parasitics from the newest sign-off run of its DEF as it is
now. Exits 3 when no run matches, so that the caller extracts its own."""
import glob
import hashlib
import json
import os
import shutil
import sys

level, definition, out = sys.argv[1:4]
digest = hashlib.sha256(open(definition, "rb").read()).hexdigest()

runs = []
for report in glob.glob("build/signoff/*/report.json"):
    record = json.load(open(report))
    folder = os.path.join(os.path.dirname(report), "parasitics")
    slow = glob.glob(os.path.join(folder, "slow_*.spef"))
    fast = glob.glob(os.path.join(folder, "fast_*.spef"))
    if record.get("top") == level and record.get("inputs", {}).get(definition) == digest and slow and fast:
        runs.append((os.path.getmtime(report), os.path.dirname(report), slow[0], fast[0]))
if not runs:
    print(f"{level}: no sign-off run has parasitics of {definition} as it is now")
    sys.exit(3)

_, run, slow, fast = max(runs)
shutil.copyfile(slow, os.path.join(out, f"{level}_slow.spef"))
shutil.copyfile(fast, os.path.join(out, f"{level}_fast.spef"))
with open(os.path.join(out, f"{level}.source"), "w") as source:
    print(f"{level} parasitics from the sign-off run in {run}", file=source)
print(f"{level}: parasitics of {run}")
