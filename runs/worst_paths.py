#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py : the worst path of each sign-off timing report named, as a short excerpt
# ----------------------------------------------------------------------------
# Usage: worst_paths.py RUN_FOLDER REPORT... > excerpt.txt, where RUN_FOLDER is the sign-off
# command's output folder (build/signoff/mra) and each REPORT is a path under its timing folder,
# such as func/SS/setup.rpt. A report without a slack line stops the script.
import re
import sys


def worst(path):
    text = open(path).read()
    best = None
    for block in re.split(r'\n(?=Startpoint:)', text):
        match = re.search(r'(-?\d+\.\d+)\s+slack', block)
        if match and (best is None or float(match.group(1)) < best[0]):
            best = (float(match.group(1)), block)
    if best is None:
        sys.exit(f'worst_paths: no slack line in {path}')
    return best


folder = sys.argv[1]
print('Worst paths of the sign-off reports, written by runs/worst_paths.py.\n')
for report in sys.argv[2:]:
    slack, block = worst(f'{folder}/timing/{report}')
    print(f'{report}: worst slack {slack * 1000:+.1f} ps\n')
    for line in block.strip().split('\n'):
        print('    ' + line.rstrip()[:118])
    print()
