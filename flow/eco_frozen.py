#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_frozen.py : frozen exceptions of an ECO's sign-off configuration
# ----------------------------------------------------------------------------

import argparse
import json
import pathlib
import sys

BEGIN = "# Begin of the list written by flow/eco_frozen.py from the ECO's plan and removed cells"
END   = "# End of the list written by flow/eco_frozen.py"

parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True)
parser.add_argument("--removed", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--check", action="store_true", help="fail if the configuration's list differs")
args = parser.parse_args()

plan    = json.loads(pathlib.Path(args.plan).read_text())
removed = [line.strip() for line in pathlib.Path(args.removed).read_text().splitlines() if line.strip()]


def quoted(name):
    return '"' + name.replace("\\", "\\\\") + '"'


lines = [BEGIN, "except = ["]
lines.append("    # New registers of the counter clear, on a leaf net of a flop of their clock group")
lines += [f"    {quoted(name)}," for name in sorted(plan["added"])]
lines.append("    # Old next-state cells of the changed registers, swept once nothing read them")
lines += [f"    {quoted(name)}," for name in sorted(removed)]
lines += ["]", END]
block = "\n".join(lines)

config = pathlib.Path(args.config)
text = config.read_text()
if BEGIN not in text or END not in text:
    sys.exit(f"eco_frozen: {config} has no generated list")
start = text.index(BEGIN)
end = text.index(END) + len(END)
if args.check:
    if text[start:end] != block:
        sys.exit(f"eco_frozen: the list in {config} differs from the ECO's plan and removed cells")
    print(f"eco_frozen: {config} lists {len(plan['added'])} new registers and {len(removed)} removed cells")
else:
    config.write_text(text[:start] + block + text[end:])
    print(f"eco_frozen: {config} now lists {len(plan['added'])} new registers and {len(removed)} removed cells")
