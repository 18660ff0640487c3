#!/usr/bin/env python3
"""The ECO configuration's [frozen] except list names exactly the cells that the edit script removes."""

import re
import sys
import tomllib

edits, config = sys.argv[1:3]
removed = re.findall(r"odb::dbInst_destroy \[\$block findInst \{([^}]*)\}\]", open(edits).read())
listed = tomllib.load(open(config, "rb")).get("frozen", {}).get("except", [])
missing = sorted(set(removed) - set(listed))
extra = sorted(set(listed) - set(removed))
for name in missing:
    print(f"check_eco_except: {name} is removed but not listed under [frozen] except")
for name in extra:
    print(f"check_eco_except: {name} is listed under [frozen] except but not removed")
print(f"check_eco_except: {len(removed)} removed, {len(listed)} listed")
sys.exit(1 if missing or extra or not removed else 0)
