#!/usr/bin/env bash
# Runs a check on a deliberately bad input and passes only if the check fails for that reason
# Usage: expect_fail.sh LOG FAILURE_TEXT -- COMMAND..
set -uo pipefail

if [[ $# -lt 4 || $3 != "--" ]]; then
    echo "usage: expect_fail.sh LOG FAILURE_TEXT -- COMMAND.." >&2
    exit 2
fi
log=$1
failure_text=$2
shift 3

mkdir -p "$(dirname "$log")"
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# A check that passes, or stops for another reason such as a missing file or a crash, has not shown
# that it catches the fault.
if [[ $status -eq 0 ]]; then
    echo "FAILED: the check passed a bad input, see $log"
    exit 1
fi
if ! grep -qF -- "$failure_text" "$log"; then
    echo "FAILED: exit status $status without '$failure_text', see $log"
    exit 1
fi
echo "caught as expected: $failure_text"
