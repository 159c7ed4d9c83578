#!/usr/bin/env bash
# ============================================================================
# idle_sram.sh : idle SRAM enable check in Poppy
# ============================================================================
#   idle_sram.sh rtl OUT_DIR SOURCE...
#   idle_sram.sh netlist OUT_DIR NETLIST
set -u

mode=${1:-}
out_dir=${2:-}
shift 2 2>/dev/null || true
if [[ ! $mode =~ ^(rtl|netlist)$ || -z $out_dir || $# -eq 0 ]]; then
  echo "usage: $0 rtl|netlist OUT_DIR FILE..." >&2
  exit 2
fi

project=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
time_limit=${IDLE_SRAM_SECONDS:-1800}
case_dir=$project/tests/cases/${IDLE_SRAM_CASE:-random}

mkdir -p "$out_dir"
list=$out_dir/files.f
log=$out_dir/sim.log
: > "$list"

for source in "$@" "$case_dir"/{config,input,triangles}.hex; do
  if [[ ! -f $source ]]; then
    echo "IDLE SRAM ERROR: missing file $source"
    exit 2
  fi
done
for source in "$@"; do
  realpath "$source" >> "$list"
done

# Macro models
ls "$project"/tb/macros/*.v >> "$list" || exit 2

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# As in the X check: the kit models RVT only, so LVT and SLVT copies are made
# by name, and dff.v is left out
if [[ $mode == rtl ]]; then
  ls "$project"/tb/cells/*.v >> "$list" || exit 2
else
  models=$out_dir/cells
  mkdir -p "$models"
  kit_files=$(ls "$cell_models"/asap7sc7p5t_*_RVT_*.v "$cell_models"/empty.v) || exit 2
  for file in $kit_files; do
    echo "$file" >> "$list"
    for flavour in L SL; do
      copy=$models/$(basename "$file" .v)_$flavour.v
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy" || exit 2
      echo "$copy" >> "$list"
    done
  done
fi

echo "$project/tests/checks/idle_sram_tb.sv" >> "$list"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
options=(--top idle_sram_tb --timescale 1ps/1ps --threads 4 --seed 1 "+case=$case_dir"
         ${IDLE_SRAM_PLUSARGS:-})
[[ $mode == netlist ]] && options+=(-nospecify -D IDLE_SRAM_NETLIST)

echo "poppy sim -f $list ${options[*]}" > "$out_dir/command.txt"
timeout "$time_limit" poppy sim -f "$list" "${options[@]}" > "$log" 2>&1
status=$?

grep '^IDLE SRAM WINDOW' "$log"
python3 "$project/tests/checks/sim_verdict.py" "$log" --status "$status" \
  --pass-line "IDLE SRAM PASS" --fail-line "IDLE SRAM FAIL" --name "Idle SRAM check ($mode)"
