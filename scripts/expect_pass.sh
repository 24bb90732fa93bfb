#!/usr/bin/env bash
# Runs a self-checking simulation and passes only on its pass line
# Usage: expect_pass.sh LOG PASS_LINE -- COMMAND..
set -uo pipefail

if [[ $# -lt 4 || $3 != "--" ]]; then
    echo "usage: expect_pass.sh LOG PASS_LINE -- COMMAND.." >&2
    exit 2
fi
log=$1
pass_line=$2
shift 3

mkdir -p "$(dirname "$log")"
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# A run that ends early, or prints a failure before its pass line, must not pass.
if [[ $status -ne 0 ]]; then
    echo "FAILED: exit status $status, see $log"
    exit 1
fi
if grep -q "FAIL" "$log"; then
    echo "FAILED: $(grep -c "FAIL" "$log") failure lines in $log"
    exit 1
fi
if ! grep -qx "$pass_line" "$log"; then
    echo "FAILED: no line '$pass_line' in $log"
    exit 1
fi
echo "passed: $pass_line"
