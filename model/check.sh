#!/bin/sh
# Model check run

# usage: check.sh BUILD_DIR NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message of the error that the run must report.
set -u
build=$1
name=$2
model=$3
expect=$4
shift 4

# set constants
mkdir -p "$build"
cp "$model" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant : .*;" "$build/$name.m" || { echo "FAIL $name: no constant $constant"; exit 1; }
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$build/$name.m"
done

# generate and compile the verifier
echo "model $name: generating"
rumur --threads 4 --deadlock-detection stuttering --output "$build/$name.c" "$build/$name.m" \
  || { echo "FAIL $name: rumur"; exit 1; }
gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  || { echo "FAIL $name: gcc"; exit 1; }

# run with the five-minute limit
echo "model $name: checking"
start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states,' "$build/$name.log" | tail -1)
if [ $status -eq 124 ]; then
  echo "FAIL $name: time-out after $seconds s"
  exit 1
fi

# compare with the expected result
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "PASS $name: $states $seconds s"
    exit 0
  fi
  echo "FAIL $name: $(grep -m1 -E 'Assertion failed|Invariant|deadlock|undefined|rror' "$build/$name.log")"
  exit 1
fi
if [ $status -ne 0 ] && grep -q "$expect" "$build/$name.log"; then
  echo "PASS $name: counterexample found as expected ($expect), $states $seconds s"
  exit 0
fi
echo "FAIL $name: expected \"$expect\", got: $(grep -m1 -E 'No error found|Assertion failed|deadlock|undefined' "$build/$name.log")"
exit 1
