import re
import sys

# A via made by a generate rule is written as its shapes where the given
# technology LEF lacks that rule, so that the DEF reads there too. The kit's own
# LEF and the flow platform's name the TopVia1 rule differently.
def_file, tech_lef = sys.argv[1:3]
rules = set(re.findall(r"^\s*VIARULE\s+(\S+)\s+GENERATE", open(tech_lef).read(), re.M | re.I))

text = open(def_file).read()
start = text.find("\nVIAS ")
end = text.find("\nEND VIAS", start)
if start < 0:
    print("def_vias: no VIAS section")
    sys.exit(0)
section = text[start:end]


def shapes(name, fields):
    cut_x, cut_y = map(int, fields["CUTSIZE"])
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = map(int, fields["CUTSPACING"])
    enc = list(map(int, fields["ENCLOSURE"]))
    rows, cols = map(int, fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = map(int, fields.get("ORIGIN", ["0", "0"]))
    offset = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
    if "PATTERN" in fields:
        sys.exit(f"def_vias: {name} has a cut pattern")
    width = cols * cut_x + (cols - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left = origin_x - width // 2
    low = origin_y - height // 2
    rects = []
    for layer, enc_x, enc_y, off_x, off_y in ((bottom, enc[0], enc[1], offset[0], offset[1]),
                                             (top, enc[2], enc[3], offset[2], offset[3])):
        rects.append((layer, left - enc_x + off_x, low - enc_y + off_y,
                      left + width + enc_x + off_x, low + height + enc_y + off_y))
    for row in range(rows):
        for col in range(cols):
            x = left + col * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            rects.append((cut, x, y, x + cut_x, y + cut_y))
    lines = [f"    - {name}"]
    lines += [f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )" for layer, x1, y1, x2, y2 in rects]
    return "\n".join(lines) + " ;"


expanded = 0
out = []
for entry in re.split(r"(?<=;)\n", section):
    match = re.match(r"\s*- (\S+)\s+\+ VIARULE (\S+)\s+(.*);\s*$", entry, re.S)
    if not match or match.group(2) in rules:
        out.append(entry)
        continue
    fields = {}
    for part in match.group(3).split("+"):
        words = part.split()
        if words:
            fields[words[0]] = words[1:]
    out.append(shapes(match.group(1), fields))
    expanded += 1

if expanded:
    open(def_file, "w").write(text[:start] + "\n".join(out) + text[end:])
print(f"def_vias: {expanded} vias of rules missing from {tech_lef} written as shapes")
