#!/usr/bin/env bash
# ============================================================================
# scan_check.sh : scan chain trace and shift simulation of a netlist
# ============================================================================
#   scan_check.sh OUT_DIR NETLIST
set -u

out_dir=${1:-}
design=${2:-}
if [[ -z $out_dir || -z $design ]]; then
  echo "usage: $0 OUT_DIR NETLIST" >&2
  exit 2
fi
if [[ ! -f $design ]]; then
  echo "SCAN CHECK ERROR: missing netlist $design"
  exit 2
fi

project=$(cd "$(dirname "$0")/../.." && pwd)
checks=$project/tests/checks
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
build_seconds=${SCAN_BUILD_SECONDS:-3600}
run_seconds=${SCAN_RUN_SECONDS:-1800}
threads=${SCAN_THREADS:-4}
rm -rf "$out_dir"
mkdir -p "$out_dir"

# Functions are the same at every corner
libraries=()
for flavour in LVT RVT SLVT; do
  for file in "$lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_${flavour}_TT_nldm_211120.lib.gz \
              "$lib_dir"/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz \
              "$lib_dir"/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib; do
    [[ -f $file ]] || { echo "SCAN CHECK ERROR: missing Liberty $file"; exit 2; }
    libraries+=(--liberty "$file")
  done
done
macro_models=("$project"/tb/macros/*.v)

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# The shift runs on the fan-in of the scan pins alone, unless SCAN_WHOLE_NETLIST
# is set, because Verilator takes about 25 minutes to build the whole block
cone=--cone
[[ -n ${SCAN_WHOLE_NETLIST:-} ]] && cone=
python3 "$checks/scan_chains.py" trace "$design" "${libraries[@]}" \
  --chains 16 --clock clk --chain-clock 15=pclk $cone \
  --out-dir "$out_dir" --cells "$out_dir/cells.txt" --verilog "$out_dir/netlist.v"
trace_status=$?
if [[ $trace_status -ge 2 || ! -f $out_dir/netlist.v ]]; then
  echo "SCAN CHECK ERROR: the netlist could not be traced"
  exit 2
fi

python3 "$checks/liberty_models.py" "${libraries[@]}" --cells "$out_dir/cells.txt" \
  $(printf -- '--models %s ' "${macro_models[@]}") -o "$out_dir/cells.v" || exit 2

# Every chain is filled and then shifted for 256 more cycles
cycles=$(python3 -c "import json,sys; c=json.load(open(sys.argv[1]))['chains']; \
print(max([x['length'] for x in c if x] + [0]) + 256)" "$out_dir/chains.json") || exit 2

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Undriven and uninitialized bits start random, so that only the shifted
# pattern can match
timeout "$build_seconds" verilator --binary --timing -j "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --x-assign unique --x-initial unique \
  --top-module scan_shift_tb --Mdir "$out_dir/obj" -o scan_shift \
  "$out_dir/cells.v" "${macro_models[@]}" "$out_dir/netlist.v" "$checks/scan_shift_tb.sv" \
  > "$out_dir/build.log" 2>&1
build_status=$?
if [[ $build_status -ne 0 ]]; then
  tail -20 "$out_dir/build.log"
  echo "SCAN CHECK ERROR: the shift simulation did not build (status $build_status)"
  exit 2
fi

timeout "$run_seconds" "$out_dir/obj/scan_shift" +cycles="$cycles" \
  +verilator+rand+reset+2 +verilator+seed+7 > "$out_dir/shift.log" 2>&1
run_status=$?
if [[ $run_status -ne 0 ]]; then
  tail -5 "$out_dir/shift.log"
  echo "SCAN CHECK ERROR: the shift simulation ended with status $run_status"
  exit 2
fi

python3 "$checks/scan_chains.py" judge "$out_dir/shift.log" --out-dir "$out_dir"
judge_status=$?

if [[ $judge_status -ne 0 ]]; then
  exit "$judge_status"
fi
exit "$trace_status"
