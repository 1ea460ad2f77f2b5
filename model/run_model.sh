#!/bin/sh
# Run one protocol model
# Usage: run_model.sh BUILD NAME SOURCE EXPECT [CONSTANT=VALUE ...]
# FAULT=0 must pass with every cover hit; any other FAULT must stop on the EXPECT message.

set -uf
build=$1
name=$2
source=$3
expect=$4
shift 4
limit=${LIMIT:-300}
threads=${THREADS:-2}

# set the constants of this run
fault=0
edits=""
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  [ "$constant" = FAULT ] && fault=$value
  edits="$edits -e s/^\\(\\s*$constant\\s*:\\s*\\)[0-9]*;/\\1$value;/"
done
base=$build/${name}_fault$fault
mkdir -p "$build"
echo "model $name: generating $base.m ($*)"
# shellcheck disable=SC2086
sed $edits "$source" > "$base.m" || exit 1
for setting in "$@"; do
  if ! grep -q "^\s*${setting%%=*}\s*:\s*${setting#*=};" "$base.m"; then
    echo "model $name: FAIL, constant ${setting%%=*} not found in $source"
    exit 1
  fi
done
if [ "$fault" != 0 ] && [ -z "$expect" ]; then
  echo "model $name: FAIL, no expected message for FAULT=$fault"
  exit 1
fi

# Search a fault run with one thread, because with two the error reported first can differ
# from run to run when a fault breaks two checks
if [ "$fault" != 0 ]; then
  threads=1
fi

# generate and compile the verifier
rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
  --output "$base.c" "$base.m" || exit 1
cc -O2 -mcx16 -o "$base" "$base.c" -lpthread || exit 1

# explore the state space within the time limit
echo "model $name: checking, limit $limit s, $threads threads"
start=$(date +%s)
timeout "$limit" "$base" > "$base.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E '^\s+(cover "|[0-9]+ states,|No error found|[0-9]+ error\(s\) found)' "$base.log"
message=$(sed -n '/error trace for the error:/{n;n;p;}' "$base.log" | sed 's/^\s*//')
[ -n "$message" ] && echo "	error: $message"

if [ "$status" = 124 ]; then
  echo "model $name: FAIL, exceeded $limit s"
  exit 1
fi
if [ "$fault" = 0 ]; then
  if [ "$status" != 0 ] || ! grep -q 'No error found' "$base.log"; then
    echo "model $name: FAIL after $seconds s, log $base.log"
    exit 1
  fi
  if grep -q "not hit" "$base.log"; then
    echo "model $name: FAIL, a cover was never reached"
    exit 1
  fi
  echo "model $name: PASS in $seconds s"
  exit 0
fi
case "$message" in
  *"$expect"*)
    echo "model $name: FAULT=$fault fails as expected in $seconds s"
    exit 0
    ;;
esac
echo "model $name: FAIL, FAULT=$fault did not stop on \"$expect\" (status $status), log $base.log"
exit 1
