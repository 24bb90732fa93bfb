#!/usr/bin/env bash
# Runs a build step only when the content of its inputs or its command changed
# Usage: stamp.sh OUTPUT LOG INPUT.. -- COMMAND..
set -euo pipefail

output=$1
log=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -eq 0 ]]; then
    echo "stamp.sh: no command after --" >&2
    exit 2
fi
shift

# Fingerprint of inputs and command
# Dates are ignored on purpose: the build folder outlives checkouts, so a fresh checkout must not
# redo a stage whose inputs read the same, and an old build must not pass for a new one.
for input in "${inputs[@]}"; do
    if [[ ! -f $input ]]; then
        echo "stamp.sh: missing input $input for $output" >&2
        exit 2
    fi
done
fingerprint=$({
    printf '%s\n' "${STAMP_VERSION:-}" "$*"
    sha256sum "${inputs[@]}"
} | sha256sum | cut -d' ' -f1)

stamp=$output.inputs
if [[ -f $output && -f $stamp && $(cat "$stamp") == "$fingerprint" ]]; then
    echo "$output is up to date"
    exit 0
fi

# A failed step leaves no output, so that no later step runs on an old one
rm -f "$stamp" "$output"
mkdir -p "$(dirname "$output")" "$(dirname "$log")"
"$@" 2>&1 | tee "$log"
if [[ ! -f $output ]]; then
    echo "stamp.sh: the step did not write $output" >&2
    exit 1
fi
echo "$fingerprint" >"$stamp"
