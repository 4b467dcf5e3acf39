#!/usr/bin/env bash
# Top-level testbench at COLUMNS_PER_CLOCK 3 and 4 from patched copies of dfd_pkg, on the runs whose names hold an argument (all if none)
set -uo pipefail

cd "$(dirname "$0")/.."
status=0

for columns in 3 4; do
  work=build/columns/$columns
  package=$work/dfd_pkg.sv
  mkdir -p "$work"
  rm -f "$work"/*.log

  # Patched package, with the setting as its only change
  sed "s/^  localparam int COLUMNS_PER_CLOCK = 5;$/  localparam int COLUMNS_PER_CLOCK = $columns;/" rtl/dfd_pkg.sv > "$package"
  if [ "$(diff rtl/dfd_pkg.sv "$package" | grep -c '^>')" != 1 ]; then
    echo "COLUMNS_PER_CLOCK $columns: rtl/dfd_pkg.sv does not hold the setting at 5, nothing run"
    status=1
    continue
  fi

  echo "COLUMNS_PER_CLOCK $columns"
  BENCH_WORK=$work BENCH_PACKAGE=$package tb/run_bench.sh "$@" || status=1

  # The convolution's column rows are COLUMNS_PER_CLOCK x 6 x 24 bits wide, so their width in
  # the Verilated model shows that the patched package was built.
  width=$(grep -ho 'VlWide<[0-9]*>/\*[0-9]*:0\*/ __PVT__u_conv__DOT__column_rows;' "$work"/obj/*.h 2>/dev/null |
    head -n 1 | sed 's/.*\*\([0-9]*\):0\*.*/\1/')
  if [ "${width:-}" != $((columns * 144 - 1)) ]; then
    echo "COLUMNS_PER_CLOCK $columns: column rows [${width:-none}:0] in the built model, expected [$((columns * 144 - 1)):0]"
    status=1
  fi

  # Tile interval of the workload run
  interval=$(awk '/^FIGURE tile_cycles/ { print $3 }' "$work/workload_1.log" 2>/dev/null)
  if [ -n "$interval" ]; then
    echo "COLUMNS_PER_CLOCK $columns: tile interval $interval clocks"
  else
    echo "COLUMNS_PER_CLOCK $columns: no tile interval, the workload run did not give one"
    status=1
  fi
done

exit $status
