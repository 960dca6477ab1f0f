#!/bin/sh
# Run one tool session with its log and run time, and remove its output if the session fails or does not write it
# Usage: run_session.sh NAME LOG RUNTIME OUTPUT COMMAND...
name=$1
log=$2
runtime=$3
output=$4
shift 4

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
echo "$name $(( $(date +%s) - start )) s" > "$runtime"

if [ $status -ne 0 ] || [ ! -f "$output" ]; then
  tail -n 30 "$log"
  echo "$name failed, see $log"
  rm -f "$output"
  exit 1
fi
cat "$runtime"
