#!/usr/bin/env bash
# Equivalence of a gate netlist of the top level with its RTL, in functional mode
# Usage: tools/equiv.sh NETLIST WORK_DIR STAGES_DIR RTL_FILES..
set -euo pipefail

netlist=$1
work=$2
stages=$3
shift 3
top=${TOP:-conc}
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-1500}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
cells=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
here=$(pwd)

# Work folder
# eqcheck refuses paths through a symbolic link (build/ is one) and inputs in its own folder, so it
# runs in the real folder with every input copied one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$cells" "$work/in/cells.lib"
cp "$sram" "$work/in/sram.lib"
cp -r "$stages" "$work/in/stages"

# Scan outputs on neither side
# The RTL ties scan_out low and layout stitches the chains to it, so the port is compared on neither
# side; scan_en and test_mode are held at 0 in the job.
gatesyn ref --top "$top" --lib "$cells" --lib "$sram" --remove-port scan_out --threads "$threads" \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@"
python3 "$here/scripts/drop_ports.py" "$netlist" "$work/in/netlist.v" "$top" scan_out

# The job keeps golden_x at free, so an x of the RTL must hold for every value the netlist may take.
# Such findings can fail the proof but never let a difference pass; they are shown here for the reader.
if grep -E '^(x|undriven|full_case|parallel_case|z|latch) ' "$work/in/findings.txt"; then
    echo "equiv.sh: the RTL has the findings above"
fi

sed -e "s/@TOP@/$top/g" -e "s/@THREADS@/$threads/" -e "s/@BUDGET@/$budget/" \
    "$here/tools/equiv.yaml.in" >"$work/job.yaml"

# Only exit 0 is a proof; 2 (no answer) can hide a real difference.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [[ $status -ne 0 ]]; then
    echo "equiv.sh: eqcheck ended with $status, not a proof (see $work/eqcheck.log)" >&2
    exit 1
fi
echo "equivalent" >"$work/result"
echo "equiv.sh: $netlist equals the RTL"
