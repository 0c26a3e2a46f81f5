#!/bin/sh
# usage: expect_failure.sh LOG MESSAGE COMMAND...; passes only when the command fails and prints the message
log=$1
message=$2
shift 2
mkdir -p "$(dirname "$log")"
if "$@" > "$log" 2>&1; then
  cat "$log"
  echo "the check passed on a bad input: $*"
  exit 1
fi
if ! grep -F -q -- "$message" "$log"; then
  cat "$log"
  echo "the check failed without the message '$message'"
  exit 1
fi
echo "failed as expected: $(grep -F -m 1 -- "$message" "$log")"
