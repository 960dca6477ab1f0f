#!/bin/sh
# Run one layout stage with its log and run time in the stage's folder, and leave no database if the stage fails
# Usage: run_stage.sh STAGE BUILD COMMAND...
stage=$1
folder=$2/$1
shift 2

rm -f "$folder/sbr.odb"
echo "layout stage $stage"

start=$(date +%s)
"$@" > "$folder/log.txt" 2>&1
status=$?
echo "$stage $(( $(date +%s) - start )) s" > "$folder/runtime.txt"

if [ $status -ne 0 ] || [ ! -f "$folder/sbr.odb" ]; then
  tail -n 30 "$folder/log.txt"
  echo "layout stage $stage failed"
  rm -f "$folder/sbr.odb"
  exit 1
fi
cat "$folder/runtime.txt"
