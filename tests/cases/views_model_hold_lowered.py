# ==============================================================================
# views_model_hold_lowered.py        A model that asks less hold than flat timing
# ==============================================================================

# Fails: liberty/bound
# The hold constraint of the rising edge at req0_valid is lowered by 50 ps
# in the delivered model, more than any port's margin, so that its hold
# slack reads above the flat netlist's.
# Usage: views_model_hold_lowered.py DELIVERED.lib PLANTED.lib
import re
import sys

text = open(sys.argv[1]).read()
pin = text.index('pin("req0_valid") {')
group = text.index("timing_type : hold_rising;", pin)
table = text.index("rise_constraint(scalar) {", group)
match = re.compile(r'values\("([-0-9.]+)"\)').search(text, table)
if match is None or match.start() > text.index("}", table):
    sys.exit("no hold constraint of req0_valid")
lowered = f'values("{float(match.group(1)) - 50.0:.5f}")'
open(sys.argv[2], "w").write(text[:match.start()] + lowered + text[match.end():])
