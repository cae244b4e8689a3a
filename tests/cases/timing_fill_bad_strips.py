# Fill list without one layer's strips

import argparse
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--shapes", required=True)
parser.add_argument("--layer", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()

# Keep the squares of the layer and every shape of the others
kept = dropped = 0
Path(options.out).parent.mkdir(parents=True, exist_ok=True)
with open(options.shapes) as source, open(options.out, "w") as target:
    for line in source:
        if line.startswith("#"):
            target.write(line.replace("written by scripts/fill_shapes.py",
                                      f"without the {options.layer} strips, written by tests/cases/timing_fill_bad_strips.py"))
            continue
        layer, x1, y1, x2, y2 = line.split()
        if layer == options.layer and int(x2) - int(x1) != int(y2) - int(y1):
            dropped += 1
            continue
        target.write(line)
        kept += 1
print(f"timing-fill-bad: {dropped} {options.layer} strips dropped, {kept} shapes kept in {options.out}")
