#!/usr/bin/env python3
"""Bad input for the patch simulation: the plan of the failed-peer mask
patch without the first full-detect load of bank 2's row bit 5, so that
bit's full detect misses the mask"""
import json
import sys

path = sys.argv[1]
with open(path) as handle:
    plan = json.load(handle)
bit = plan['banks'][2]['bits'][5]
dropped = bit['loads'].pop(0)
with open(path, 'w') as handle:
    json.dump(plan, handle, indent=1)
print('dropped %s/%s from bank 2 bit 5' % (dropped[0], dropped[1]))
