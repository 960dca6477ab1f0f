#!/bin/sh
# Two-lane testbench in Poppy, one run a case; fails unless every run ends with BENCH PASS
# Usage: bench_l2.sh FOLDER CASES CELLS "TESTS" RTL...   (SIM names the simulator command)
folder=$1
cases=$2
cells=$3
tests=$4
shift 4

mkdir -p "$folder"
for file in "$@" tb/sbr_tb.sv "$cells/sky130_fd_sc_hd.v"; do
  test -f "$file" || { echo "bench-l2: missing $file"; exit 1; }
done
printf '%s\n' -DSBR_LANES=2 -DFUNCTIONAL -DUNIT_DELAY= "$@" tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/sbr_tb.sv > "$folder/files.f"

passed=0
failed=0
for test in $tests; do
  log=$folder/$test.log
  for part in scr pix axi exp; do
    test -f "$cases/$test.$part" || echo "bench-l2: missing $cases/$test.$part"
  done > "$log"

  if [ -s "$log" ]; then
    status=2
  else
    $SIM sim -f "$folder/files.f" --top sbr_tb --seed 1 --threads 1 +test="$test" > "$log" 2>&1
    status=$?
  fi

  verdict=$(grep -x 'BENCH PASS\|BENCH FAIL.*' "$log" | tail -1)
  figure=$(grep '^FIGURE ' "$log")
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "bench-l2: $test passed $figure"
  else
    failed=$((failed + 1))
    echo "bench-l2: $test failed (exit $status, ${verdict:-no verdict}), see $log"
  fi
done

echo "bench-l2: $passed passed, $failed failed"
test $failed -eq 0
