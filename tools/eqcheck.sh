#!/usr/bin/env bash
# ===========================================================================
# eqcheck.sh : eqcheck proof of a netlist against the RTL
# ===========================================================================

set -euo pipefail

stage=$1
netlist=$2
work=$3
stages=$4
shift 4
sources=("$@")

if [ -z "${SYNTH_LIBERTY:-}" ]; then
  echo "eqcheck.sh: SYNTH_LIBERTY is not set" >&2
  exit 2
fi
if [ "$stage" != synth ] && [ "$stage" != place ]; then
  echo "eqcheck.sh: unknown stage $stage" >&2
  exit 2
fi
for input in "$netlist" "$stages" "${sources[@]}"; do
  if [ ! -e "$input" ]; then
    echo "eqcheck.sh: missing $input" >&2
    exit 2
  fi
done

# ---------------------------------------------------------------------------
# Work folder
# ---------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
stages=$(realpath "$stages")
rm -rf "$work/in" "$work/job.yaml" "$work/eqcheck.log" "$work/report.json"
mkdir -p "$work/in"

library_flags=()
library_list=""
for library in $SYNTH_LIBERTY; do
  library_flags+=(--lib "$library")
  library_list+="${library_list:+, }'$library'"
done

# ---------------------------------------------------------------------------
# Reference and netlist
# ---------------------------------------------------------------------------

# Scan outputs exist only in the placed netlist, so they leave both sides.
removed=()
if [ "$stage" = place ]; then
  removed=(--remove-port scan_out)
fi

gatesyn ref --top kamacite_dnr "${library_flags[@]}" "${removed[@]}" \
  -o "$work/in/reference.v" --findings "$work/in/reference.findings" "${sources[@]}"

if grep -q "^stop" "$work/in/reference.findings"; then
  echo "eqcheck.sh: no reference written" >&2
  exit 1
fi

if [ "$stage" = place ]; then
  python3 tools/drop_outputs.py "$netlist" "$work/in/netlist.v" scan_out
else
  cp "$netlist" "$work/in/netlist.v"
fi

# An x, an undriven net or a full or parallel case in the RTL lets the
# netlist take any value there.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/reference.findings"; then
  golden_x=dont_care
  grep -E "^(x|undriven|full_case|parallel_case) " "$work/in/reference.findings"
fi

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'kamacite_dnr'
verilog_design2_top: 'kamacite_dnr'
liberty_files: [$library_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
hints: ['$stages']
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Scan enable held low, and the layout's physical cells dropped
if [ "$stage" = place ]; then
  cat >> "$work/job.yaml" <<EOF
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
EOF
fi

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

# Only exit 0 is a proof. A difference gives 1, and no answer 2 and up.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "eqcheck.sh: $stage netlist not proved equal to the RTL (eqcheck exit $status)" >&2
  exit 1
fi
echo "eqcheck.sh: $stage netlist proved equal to the RTL"
