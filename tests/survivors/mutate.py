import os
import shutil
import sys

# Copy rtl/*.sv to a folder and delete one line, given by its text without
# indentation. The line must occur exactly once; "-" leaves the copy unchanged.
folder, name, text = sys.argv[1], sys.argv[2], sys.argv[3].strip()

os.makedirs(folder, exist_ok=True)
for source in sorted(os.listdir("rtl")):
    if source.endswith(".sv"):
        shutil.copy(os.path.join("rtl", source), folder)
if text == "-":
    sys.exit(0)

path = os.path.join(folder, name)
lines = open(path).read().split("\n")
hits = [i for i, line in enumerate(lines) if line.strip() == text]
if len(hits) != 1:
    sys.exit(f"mutate: {name} has {len(hits)} lines '{text}', expected exactly one")
del lines[hits[0]]
open(path, "w").write("\n".join(lines))
print(f"mutate: {name} line {hits[0] + 1} deleted: {text}")
