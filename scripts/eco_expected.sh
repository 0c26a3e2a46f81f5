#!/bin/sh
# usage: eco_expected.sh LEVEL KEY EXPECTED REPORT; the REPORT lines that start with KEY must be
# exactly the EXPECTED lines of LEVEL that follow the level's name
level=$1
key=$2
expected=$3
report=$4
for file in "$expected" "$report"; do
  test -s "$file" || { echo "eco: $file is missing or empty"; exit 1; }
done
want=$(grep "^$level $key" "$expected" | cut -d ' ' -f 2-)
got=$(grep "^$key" "$report")
test -n "$want" || { echo "eco: $expected names no '$key' for $level"; exit 1; }
if [ "$want" != "$got" ]; then
  echo "eco: $level $key differs from $expected"
  echo "expected:"
  echo "$want"
  echo "found in $report:"
  echo "${got:-(nothing)}"
  exit 1
fi
echo "eco: $level $key as expected"
