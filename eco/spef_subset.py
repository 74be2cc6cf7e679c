"""Copies a SPEF without the nets named in a list, one name a line (python3 eco/spef_subset.py IN OUT NAMES)."""
import sys

source, target, names_file = sys.argv[1:4]
with open(names_file) as handle:
    dropped = {line.strip().replace("\\", "") for line in handle if line.strip()}

index_names = {}
kept = 0
removed = 0
with open(source) as spef, open(target, "w") as out:
    in_map = False
    skipping = False
    for line in spef:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line[1:2].isdigit():
            in_map = False
        if in_map and line[1:2].isdigit():
            index, name = line.split(None, 1)
            index_names[index] = name.strip().replace("\\", "")
        if line.startswith("*D_NET"):
            token = line.split()[1]
            name = index_names.get(token, token.replace("\\", ""))
            skipping = name in dropped
            if skipping:
                removed += 1
            else:
                kept += 1
        if not skipping:
            out.write(line)
        if skipping and line.startswith("*END"):
            skipping = False
missing = len(dropped) - removed
print("spef_subset: %d nets kept, %d left out, %d listed nets not in %s" % (kept, removed, missing, source))
if kept == 0:
    sys.exit("spef_subset: no net kept")
