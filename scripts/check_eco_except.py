#!/usr/bin/env python3
"""The ECO configuration's [frozen] except list names exactly the cells that the edit script removes and the
released cells that the ECO stage moved (a resized cell that outgrew its gap), from the stage's list of changes."""

import re
import sys
import tomllib

edits, config, changes = sys.argv[1:4]
removed = re.findall(r"odb::dbInst_destroy \[\$block findInst \{([^}]*)\}\]", open(edits).read())
added = set()
for line in open(changes):
    fields = line.split()
    if fields and fields[0] == "added":
        added.add(fields[1].replace("\\", ""))
    elif fields and fields[0] == "moved" and fields[1].replace("\\", "") not in added:
        removed.append(fields[1].replace("\\", ""))
listed = tomllib.load(open(config, "rb")).get("frozen", {}).get("except", [])
missing = sorted(set(removed) - set(listed))
extra = sorted(set(listed) - set(removed))
for name in missing:
    print(f"check_eco_except: {name} is removed or moved but not listed under [frozen] except")
for name in extra:
    print(f"check_eco_except: {name} is listed under [frozen] except but neither removed nor moved")
print(f"check_eco_except: {len(removed)} removed or moved, {len(listed)} listed")
sys.exit(1 if missing or extra or not removed else 0)
