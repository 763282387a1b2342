#!/usr/bin/env bash
# Bench at several write-cache depths
#
# Usage: scripts/depth_bench.sh OUT_DIR DEPTH... [-- EXTRA_SOURCE...]
# Each depth gets a Verilator build of the bench with MPT_CACHE_DEPTH set, and every run of the run list. A depth passes when
# every run ends with BENCH PASS. BENCH_RUNS names another run list,
# BENCH_PLUSARGS adds plusargs to every run (a trace window, for example),
# and BENCH_JOBS sets how many depths build and run at once.
# BENCH_PERIOD_NS sets the core clock (1.0 ns unless given), and
# BENCH_REG_PERIOD_NS the register clock, which otherwise runs at the
# bench's 4.01 core periods.

set -u -o pipefail

out=$1
shift
depths=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  depths+=("$1")
  shift
done
[ $# -gt 0 ] && shift
extra=("$@")

runs=${BENCH_RUNS:-tests/cases/bench_runs.txt}
plusargs=${BENCH_PLUSARGS:-}
jobs=${BENCH_JOBS:-3}
periods=(+period_ns="${BENCH_PERIOD_NS:-1.0}")
[ -n "${BENCH_REG_PERIOD_NS:-}" ] && periods+=(+reg_period_ns="$BENCH_REG_PERIOD_NS")
rtl=$(sed -n 's/^ *"\(rtl\/[^"]*\.sv\)",\{0,1\}$/\1/p' design.json)
[ -n "$rtl" ] || { echo "FAIL depth_bench: no RTL files in design.json"; exit 1; }
mkdir -p "$out"

# Build and run one depth
run_depth() {
  local depth=$1
  local dir=$out/depth$depth
  rm -rf "$dir"
  mkdir -p "$dir/logs"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -DMPT_CACHE_DEPTH="$depth" --top-module haiphong_mpt_tb -Mdir "$dir/obj" tb/fakeram_256x128.sv tb/icg_model.sv \
      $rtl "${extra[@]}" tb/mpt_ref_model.sv tb/haiphong_mpt_tb.sv > "$dir/build.log" 2>&1; then
    echo "depth $depth: FAIL, the bench did not build" > "$dir/result.txt"
    return
  fi
  local index=0 failed=0
  : > "$dir/result.txt"
  while read -r args; do
    [ -z "$args" ] && continue
    index=$((index + 1))
    "$dir/obj/Vhaiphong_mpt_tb" $args $plusargs "${periods[@]}" > "$dir/logs/run$index.log" 2>&1
    if [ "$(grep -v '^- ' "$dir/logs/run$index.log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q "BENCH FAIL" "$dir/logs/run$index.log"; then
      echo "depth $depth: pass  $args" >> "$dir/result.txt"
    else
      failed=$((failed + 1))
      echo "depth $depth: FAIL  $args: $(grep -m 1 'BENCH FAIL' "$dir/logs/run$index.log")" >> "$dir/result.txt"
    fi
    grep -h '^FIGURE update_rate_pct' "$dir/logs/run$index.log" | sed "s/^/depth $depth:       /" >> "$dir/result.txt"
    grep -h '^\[[0-9]*\] [a-z ]*: lowest slack' "$dir/logs/run$index.log" \
      | sed "s/^\[[0-9]*\] /depth $depth:       /" >> "$dir/result.txt"
  done < "$runs"
  echo "depth $depth: $failed of $index runs failed" >> "$dir/result.txt"
}

# Run a few depths at a time
echo "Bench at depths ${depths[*]} in $out, $jobs at a time"
for depth in "${depths[@]}"; do
  run_depth "$depth" &
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    sleep 2
  done
done
wait

failed=0
for depth in "${depths[@]}"; do
  cat "$out/depth$depth/result.txt"
  grep -q "^depth $depth: 0 of [0-9]* runs failed" "$out/depth$depth/result.txt" || failed=$((failed + 1))
done
echo "depth_bench: $failed of ${#depths[@]} depths failed"
[ "$failed" -eq 0 ]
