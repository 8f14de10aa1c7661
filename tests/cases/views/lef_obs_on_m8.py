"""Bad input for flow/views_lef.py: an obstruction on M8 over the whole block.

Run with python3: lef_obs_on_m8.py IN.lef OUT.lef. views_lef.py on OUT.lef
must then fail with "obstructions on M8, outside M1 to M7".
"""

import re
import sys

text = open(sys.argv[1]).read()
size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
obs = re.search(r"\n(\s*)OBS\n", text)
if size is None or obs is None:
    sys.exit(f"no SIZE or OBS in {sys.argv[1]}")
indent = obs.group(1)
shape = f"{indent}  LAYER M8 ;\n{indent}    RECT 0 0 {size.group(1)} {size.group(2)} ;\n"
open(sys.argv[2], "w").write(text[:obs.end()] + shape + text[obs.end():])
print("damaged: obstruction on M8")
