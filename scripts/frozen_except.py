#!/usr/bin/env python3
import re
import sys


def main():
    patch, configuration = sys.argv[1:3]
    removed = [line.split()[1].replace("\\", "") for line in open(patch) if line.startswith("remove ")]
    if not removed:
        print(f"FAIL  {patch} removes no cell")
        return 1
    text = open(configuration).read()
    listed = "except = [\n" + "".join(f'  "{name}",\n' for name in removed) + "]"
    text, count = re.subn(r'(?m)^except = \[(?:\]|\n(?:  ".*",\n)*\])', lambda match: listed, text, count=1)
    if count != 1:
        print(f"FAIL  {configuration} has no except list")
        return 1
    open(configuration, "w").write(text)
    print(f"{len(removed)} removed cells listed in {configuration}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
