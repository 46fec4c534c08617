#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# The global router ends with a congestion table whose Total row closes with the
# overflow summed over all layers. The last table of the log counts.
text = Path(sys.argv[1]).read_text()
tables = text.split("Final congestion report")
if len(tables) < 2:
    sys.exit(f"FAIL: no congestion table in {sys.argv[1]}")
total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", tables[-1], re.M)
if not total:
    sys.exit(f"FAIL: no Total row in the last congestion table of {sys.argv[1]}")
overflow = int(total.group(3))
if overflow:
    sys.exit(f"FAIL: global route ends with an overflow of {overflow}")
print("PASS: global route ends with no overflow")
