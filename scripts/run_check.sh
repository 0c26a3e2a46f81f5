#!/bin/sh
# usage: run_check.sh ROOT NAME COMMAND...; keeps the report, the verdict and the time of one check
root=$1
name=$2
shift 2
mkdir -p "$root/$name"
start=$(date +%s)
"$@" > "$root/$name/report.txt" 2>&1
status=$?
cat "$root/$name/report.txt"
if [ $status = 0 ]; then verdict=pass; else verdict=fail; fi
echo "$verdict $(( $(date +%s) - start ))" > "$root/$name/result"
exit $status
