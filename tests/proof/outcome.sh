#!/bin/bash
# ----------------------------------------------------------------------------
# outcome.sh : result line of one unit equivalence run
# ----------------------------------------------------------------------------

# Usage: outcome.sh FOLDER. Prints "pass ..." and exits 0 only for a complete proof.
dir=$1
rc=$(cat "$dir/proof.rc" 2>/dev/null || echo none)
seconds=$(( $(date +%s) - $(cat "$dir/start") ))
registers=$(sed -nE 's/^unit_equiv: ([0-9]+) registers paired by name$/\1/p' "$dir/proof.log" 2>/dev/null | head -1)
read -r proven unproven < <(sed -nE 's/^ +Of those cells ([0-9]+) are proven and ([0-9]+) are unproven\.$/\1 \2/p' \
    "$dir/status.txt" 2>/dev/null | head -1)

if [ "$rc" = 0 ] && [ -n "$registers" ] && [ "${proven:-0}" -gt 0 ] && [ "$unproven" = 0 ] \
    && grep -q 'Equivalence successfully proven' "$dir/status.txt"; then
    echo "pass $proven of $proven equivalence points proven, $registers registers paired by name ($seconds s)"
    exit 0
fi

if [ "$rc" = 124 ]; then
    echo "fail proof timed out after $seconds s"
elif [ "${unproven:-0}" -gt 0 ]; then
    first=$(sed -nE 's/^ +Unproven \$equiv [^ ]+ \\([^ ]+)_gold (\[[0-9]+\])?.*/\1\2/p' "$dir/status.txt" | head -1)
    echo "fail $unproven of $((proven + unproven)) equivalence points unproven, first $first ($seconds s)"
else
    error=$(grep -m 1 -E 'ERROR|error:' "$dir/proof.log" 2>/dev/null || tail -1 "$dir/proof.log" 2>/dev/null)
    echo "fail yosys exit $rc before a complete status, ${error:-no log} ($seconds s)"
fi
exit 1
