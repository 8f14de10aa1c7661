"""Bad input for the Liberty check: the slow model times wgt_tdata[40], which the block leaves unconnected.

Run with python3: own_liberty_unconnected.py IN_DIR OUT_DIR. wgt_tdata[40]
gets the setup and hold arcs of wgt_tdata[0]. The model check
(own-liberty-views) on OUT_DIR must then report wgt_tdata[40] at SS as timed
only in the model.
"""

import os
import re
import shutil
import sys

shutil.copytree(sys.argv[1], sys.argv[2], dirs_exist_ok=True)
path = os.path.join(sys.argv[2], "fhgw_SS.lib")
text = open(path).read()
source = re.search(r'pin\("wgt_tdata\[0\]"\) \{\n.*?\n(      timing\(\) \{.*?)\n    \}\n', text, re.S)
target = re.search(r'pin\("wgt_tdata\[40\]"\) \{\n      direction : input;\n      capacitance : [0-9.]+;\n', text)
if source is None or target is None:
    sys.exit(f"wgt_tdata[0] arcs or a bare wgt_tdata[40] not found in {path}")
text = text[:target.end()] + source.group(1) + "\n" + text[target.end():]
open(path, "w").write(text)
print("damaged: wgt_tdata[40]")
