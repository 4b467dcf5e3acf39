#!/usr/bin/env bash
# Runs of design.json that tb/run_bench.sh does not list, on the COLUMNS_PER_CLOCK 3 and 4 builds that tb/run_columns.sh leaves, for those whose names hold an argument (all if none)
set -uo pipefail

cd "$(dirname "$0")/.."
status=0

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

for columns in 3 4; do
  work=build/columns/$columns
  if [ ! -x "$work/obj/dfd_tb" ] || [ tb/dfd_tb.sv -nt "$work/obj/dfd_tb" ]; then
    echo "COLUMNS_PER_CLOCK $columns: no build of the current testbench in $work, nothing run"
    status=1
    continue
  fi

  echo "COLUMNS_PER_CLOCK $columns, runs that tb/run_bench.sh does not list"
  for run in "${runs[@]}"; do
    if grep -qF "\"$run\"" tb/run_bench.sh; then
      continue
    fi
    name=$(echo "$run" | sed -e 's/+test=//' -e 's/ +[a-z]*=/_/g')
    if [ $# -gt 0 ]; then
      wanted=0
      for part in "$@"; do
        if [[ "$name" == *$part* ]]; then wanted=1; fi
      done
      [ $wanted = 1 ] || continue
    fi
    log="$work/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$work/obj/dfd_tb" $run +period_ns=0.889 > "$log" 2>&1 || true
    end=$(date +%s.%N)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    printf '%-40s %6.1f s  %s\n' "$run" "$(echo "$end - $start" | bc)" "$last"
    if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
      status=1
    fi
  done
done

exit $status
