#!/usr/bin/env python3
import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "designs", "design.json"]


def prefixed(design, prefix):
    def move(path):
        return f"{prefix}/{path}" if path.split("/")[0] in COPIED else path

    design["files"] = [move(path) for path in design["files"]]
    design["model"] = move(design["model"]) if design.get("model") else design.get("model")
    bench = design.get("bench")
    if bench:
        bench["files"] = [move(path) for path in bench["files"]]
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patches", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = pathlib.Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy(source, out / name)

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s", "-d", str(out),
                                 "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            print(f"FAIL  {patch} does not apply:\n{result.stdout}{result.stderr}")
            return 1
        print(f"applied {patch}")

    for design_file in [out / "design.json", *sorted((out / "designs").glob("*.json"))]:
        design = prefixed(json.loads(design_file.read_text()), str(out))
        design_file.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
