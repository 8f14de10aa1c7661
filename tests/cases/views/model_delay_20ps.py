"""Bad input for the Liberty check: iq_valid's clock-to-out in the slow model is 20 ps late.

Run with python3: model_delay_20ps.py IN_DIR OUT_DIR. The model check
(own-liberty-views) on OUT_DIR must then report iq_valid's latest
clock-to-out at SS off by about -20 ps, over the 10 ps limit.
"""

import os
import re
import shutil
import sys

shutil.copytree(sys.argv[1], sys.argv[2], dirs_exist_ok=True)
path = os.path.join(sys.argv[2], "fhgw_SS.lib")
text = open(path).read()
pin = re.search(r'pin\("iq_valid"\) \{.*?\n    \}\n', text, re.S)
if pin is None:
    sys.exit(f"no pin iq_valid in {path}")


def later(table):
    values = re.search(r'values\("([^"]*)"\)', table.group(0))
    shifted = ",".join(f"{float(value) + 20.0:.5f}" for value in values.group(1).split(","))
    return table.group(0).replace(values.group(0), f'values("{shifted}")')


# Only the latest arc moves. The earliest one carries a mode.
groups = [group for group in re.findall(r"      timing\(\) \{.*?\n      \}\n", pin.group(0), re.S)
          if "mode(" not in group]
if len(groups) != 1:
    sys.exit(f"iq_valid has {len(groups)} latest clock-to-out groups, not 1")
shifted, count = re.subn(r"cell_(rise|fall)\(\w+\) \{.*?\}", later, groups[0], flags=re.S)
if count != 2:
    sys.exit(f"iq_valid has {count} latest delay tables, not 2")
changed = pin.group(0).replace(groups[0], shifted)
open(path, "w").write(text[:pin.start()] + changed + text[pin.end():])
print("damaged: iq_valid clock-to-out +20 ps at SS")
