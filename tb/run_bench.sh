#!/usr/bin/env bash
# Build the top-level testbench once with Verilator and run every run, or those whose name holds one of the arguments
set -euo pipefail

cd "$(dirname "$0")/.."
work=${BENCH_WORK:-build/bench}
mkdir -p "$work"

# The kit's ICGx1 model relies on timing checks that Verilator does not run,
# so the bench uses a latch-and-AND stand-in with the same pins.
cat > "$work/ICGx1_ASAP7_75t_R.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
EOF

# Sources
sources=("${BENCH_PACKAGE:-rtl/dfd_pkg.sv}" rtl/lib/*.sv)
while IFS= read -r file; do
  sources+=("$file")
done < <(find rtl -name '*.sv' ! -path 'rtl/lib/*' ! -name dfd_pkg.sv | sort)
sources+=(macros/*.sv "$work/ICGx1_ASAP7_75t_R.sv" tb/*.sv)

# Build
build_start=$(date +%s.%N)
verilator --binary --timing --timescale 1ns/1ps -j 2 --top-module dfd_tb \
  -Mdir "$work/obj" -o dfd_tb "${sources[@]}" > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "build failed"
  exit 1
}
build_end=$(date +%s.%N)
printf 'build %.1f s\n' "$(echo "$build_end - $build_start" | bc)"

# Runs
runs=(
  "+test=workload +seed=1"
  "+test=stalls +seed=2"
  "+test=config_while_running +seed=3"
  "+test=core_reset +seed=22"
  "+test=fab_reset +seed=5"
  "+test=reset_first_cycle +seed=6"
  "+test=reset_min +seed=7 +offsets=even"
  "+test=reset_min +seed=7 +offsets=odd"
  "+test=realign +seed=9"
  "+test=cases +seed=10"
  "+test=fab_reset_commit +seed=14"
)

total=0
status=0
for run in "${runs[@]}"; do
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
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-40s %6.1f s  %s\n' "$run" "$seconds" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    status=1
  fi
done
printf 'all runs %.1f s\n' "$total"
exit $status
