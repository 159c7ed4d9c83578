#!/bin/bash
# ============================================================================
# run.sh : check the ordering models and their broken variants
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

if ! command -v rumur > /dev/null; then
  echo "run.sh: rumur not found (Debian package rumur)" >&2
  exit 2
fi
mkdir -p "$out" || exit 2

passed=0
failed=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
#   EXPECT is "pass" or the text of the error the variant must report
check() {
  local name=$1 model=$2 expect=$3
  local src="$out/$name.m" log="$out/$name.log" ok=0 rc start end pair
  shift 3

  cp "$here/$model" "$src"
  for pair in "$@"; do
    sed -i -E "s/^(  ${pair%%=*} +: +)[a-z0-9]+;/\1${pair#*=};/" "$src"
    if ! grep -Eq "^  ${pair%%=*} +: +${pair#*=};" "$src"; then
      echo "FAIL $name: constant ${pair%%=*} not found in $model"
      failed=$((failed + 1))
      return
    fi
  done

  if ! rumur --quiet --threads "$threads" --output "$out/$name.c" "$src" \
       || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "FAIL $name: build"
    failed=$((failed + 1))
    return
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  rc=$?
  end=$(date +%s)

  if [ "$expect" = pass ]; then
    [ $rc -eq 0 ] && grep -q "No error found" "$log" && ok=1
  else
    [ $rc -ne 0 ] && [ $rc -ne 124 ] && grep -Fq "$expect" "$log" && ok=1
  fi

  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  if [ $rc -eq 124 ]; then
    states="timed out after $limit s"
  fi

  if [ $ok -eq 1 ]; then
    echo "PASS $name: ${states:-no count}, $((end - start)) s"
    passed=$((passed + 1))
  else
    echo "FAIL $name: rc $rc, ${states:-no count}, $((end - start)) s, see $log"
    failed=$((failed + 1))
  fi
}

# passing models
check messages            csu_messages.m     pass
check reorder_pipe        csu_reorder_pipe.m pass
check reorder_pipe_steady csu_reorder_pipe.m pass \
  STEADY=true RING=8 SLOTS=8 DEPTH=4

# broken variants, each must report its counterexample
check messages_tag_from_context csu_messages.m \
  "packet carries the tag of another triangle" TAG_COPY=false
check messages_no_reservation   csu_messages.m \
  "deadlock" RESERVE=false
check reorder_pipe_no_forward   csu_reorder_pipe.m \
  "retirement of a descriptor never written" FORWARD=false
check reorder_pipe_held_rewrite csu_reorder_pipe.m \
  "a held rewrite never meets a newer descriptor" \
  STEADY=true RING=8 SLOTS=8 DEPTH=4 DROP_HELD=false

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
