import json
import os
import sys

signoff_dir, outlines_path, bad_dir = sys.argv[1:4]

# middle of the first SRAM outline, in the top's coordinates
with open(outlines_path) as lines:
    sram = next(line.split() for line in lines if line.startswith("sram "))
x0, y0, x1, y1 = (float(value) for value in sram[3:])
x, y = (x0 + x1) / 2, (y0 + y1) / 2

# one M6 width marker there, counted like sign-off's own
with open(os.path.join(signoff_dir, "report.json")) as source:
    report = json.load(source)
drc = report["checks"]["drc"]
drc["items"].append({"name": "rule/M6.W.3", "status": "fail",
                     "text": "1 of 'M6 width may not be an even integer multiple of its minimum width'"})
drc["figures"]["drc_violations"]["value"] += 1

os.makedirs(os.path.join(bad_dir, "drc"), exist_ok=True)
with open(os.path.join(bad_dir, "report.json"), "w") as target:
    json.dump(report, target)
with open(os.path.join(signoff_dir, "drc", "violations.txt")) as source:
    markers = source.read()
if markers and not markers.endswith("\n"):
    markers += "\n"
with open(os.path.join(bad_dir, "drc", "violations.txt"), "w") as target:
    target.write(markers)
    target.write(f"M6.W.3 {x - 0.036:.3f} {y - 0.2:.3f} {x + 0.036:.3f} {y + 0.2:.3f}\n")
print(f"M6.W.3 marker added at ({x:.3f}, {y:.3f}) on SRAM {sram[1]}")
