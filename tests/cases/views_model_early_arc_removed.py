# ==============================================================================
# views_model_early_arc_removed.py   A model whose earliest output is the latest
# ==============================================================================

# Fails: liberty/bound
# The second clock-to-output arc of issue_stall, which carries its earliest
# delay, is taken out of the delivered model, so that the one table left
# serves output hold too, as write_timing_model wrote it.
# Usage: views_model_early_arc_removed.py DELIVERED.lib PLANTED.lib
import sys

lines = open(sys.argv[1]).read().split("\n")
start = next(i for i, line in enumerate(lines) if line.strip() == 'pin("issue_stall") {')
groups = []
depth = 0
for index in range(start, len(lines)):
    depth += lines[index].count("{") - lines[index].count("}")
    if lines[index].strip() == "timing() {":
        groups.append(index)
    if depth == 0:
        break
if len(groups) != 2:
    sys.exit(f"issue_stall has {len(groups)} timing groups, 2 expected")
end = groups[1]
depth = 0
while True:
    depth += lines[end].count("{") - lines[end].count("}")
    if depth == 0:
        break
    end += 1
open(sys.argv[2], "w").write("\n".join(lines[:groups[1]] + lines[end + 1:]))
