"""PNG of a placed or routed block.

Run as: QT_QPA_PLATFORM=offscreen openroad -python -exit flow/layout_image.py DB PNG
"""
import sys
from pathlib import Path

from openroad import Design, Tech

database, picture = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(database)

# The supply grid would hide the cells, and instance names the whole picture.
options = ["Nets/Power false", "Nets/Ground false", "Misc/Instances/Names false"]
flags = " ".join(f"-display_option {{{option}}}" for option in options)

# save_image reports its errors without raising them, so the file is the proof.
Path(picture).unlink(missing_ok=True)
design.evalTclString(f"save_image -width 1600 {flags} {picture}")
if not Path(picture).is_file():
    sys.exit(f"no picture written to {picture}")
print(f"wrote {picture}")
