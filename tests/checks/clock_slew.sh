#!/usr/bin/env bash
# ============================================================================
# clock_slew.sh : clock network slews of a layout, every mode
# ============================================================================
#   clock_slew.sh OUT_DIR DEF MODE=SDC[,SDC]...
# With SPEF_SLOW and SPEF_FAST set, their parasitics replace the estimate
set -u

out_dir=${1:-}
layout=${2:-}
shift 2 2>/dev/null || true
if [[ -z $out_dir || -z $layout || $# -eq 0 ]]; then
  echo "usage: $0 OUT_DIR DEF MODE=SDC[,SDC]..." >&2
  exit 2
fi
if [[ ! -f $layout ]]; then
  echo "CLOCK SLEW ERROR: missing layout $layout"
  exit 2
fi

project=$(cd "$(dirname "$0")/../.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export MACRO_CELLS=${MACRO_CELLS:-$(python3 -c \
  "import json; print(' '.join(json.load(open('$project/design.json')).get('macros') or []))")}
time_limit=${CLOCK_SLEW_SECONDS:-1800}
mkdir -p "$out_dir"

# Sign-off holds the scan controls by case analysis in every mode
unset LAYOUT_SCAN_FREE

# Modes run one after another: each session holds about 10 GB at 240,000 cells
worst=0
for entry in "$@"; do
  mode=${entry%%=*}
  sdc_files=${entry#*=}
  for sdc in ${sdc_files//,/ }; do
    [[ -f $sdc ]] || { echo "CLOCK SLEW ERROR: missing SDC $sdc for mode $mode"; exit 2; }
  done
  rm -f "$out_dir/$mode.slews" "$out_dir/$mode.slews.summary"
  DEF_FILE=$layout MODE=$mode SDC_FILES=${sdc_files//,/ } REPORT=$out_dir/$mode.slews \
    timeout "$time_limit" openroad -no_init -exit "$project/tests/checks/clock_slew.tcl" \
    > "$out_dir/$mode.log" 2>&1
  status=$?

  if [[ -s $out_dir/$mode.slews.summary ]]; then
    cat "$out_dir/$mode.slews.summary"
  else
    tail -5 "$out_dir/$mode.log"
  fi
  if [[ $status -eq 124 ]]; then
    echo "CLOCK SLEW ERROR: mode $mode ran out of time"
  fi
  if [[ $status -ne 0 && $status -ne 1 ]]; then
    status=2
  fi
  if ! grep -q "^CLOCK SLEW PASS\|^No set_max_transition -clock_path\|^CLOCK SLEW FAIL" \
       "$out_dir/$mode.slews.summary" 2>/dev/null; then
    status=2
  fi
  (( status > worst )) && worst=$status
  echo
done
exit $worst
