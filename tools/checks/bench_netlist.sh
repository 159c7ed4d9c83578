#!/usr/bin/env bash
# ============================================================================
# bench_netlist.sh : one run of the top-level testbench on a netlist in Poppy
# ============================================================================
#   bench_netlist.sh OUT_DIR NETLIST PLUSARG...
# The testbench reads its cases from tests/cases, so the run starts in the
# project's root. Cells are the kit's models, as for the X check; macros are
# the project's models, which plant the faults that +sram_fault names.
# CSU_SOURCES names another copy of the sources (the ECO's patched one),
# whose testbench and package are then taken.
set -u

out_dir=${1:-}
netlist=${2:-}
shift 2 2>/dev/null || true
if [[ -z $out_dir || -z $netlist || $# -eq 0 ]]; then
  echo "usage: $0 OUT_DIR NETLIST PLUSARG..." >&2
  exit 2
fi
if [[ ! -f $netlist ]]; then
  echo "BENCH NETLIST ERROR: missing netlist $netlist"
  exit 2
fi

project=$(cd "$(dirname "$0")/../.." && pwd)
sources=${CSU_SOURCES:-$project}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell
time_limit=${BENCH_NETLIST_SECONDS:-3600}

mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
list=$out_dir/files.f
log=$out_dir/sim.log
realpath "$netlist" > "$list"
ls "$project"/tb/macros/*.v >> "$list" || exit 2

# The kit models RVT only: LVT and SLVT copies are made by name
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
# The testbench takes its widths from the design package
echo "$sources/rtl/csu_pkg.sv" >> "$list"
echo "$sources/tb/csu_tb_reset_model.sv" >> "$list"
echo "$sources/tb/csu_tb.sv" >> "$list"

options=(--top csu_tb --timescale 1ps/1ps --threads 4 --seed 1 -nospecify "$@")
echo "cd $project && poppy sim -f $list ${options[*]}" > "$out_dir/command.txt"
(cd "$project" && timeout "$time_limit" poppy sim -f "$list" "${options[@]}") > "$log" 2>&1
status=$?

python3 "$project/tests/checks/sim_verdict.py" "$log" --status "$status" \
  --pass-line "BENCH PASS" --fail-line "ERROR" --name "bench on the netlist ($*)"
