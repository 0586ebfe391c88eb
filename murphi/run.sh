#!/bin/bash
# Protocol model run

# usage: run.sh OUT NAME MODEL DEADLOCK EXPECT [CONSTANT=value ...]
# EXPECT is "pass", or text that the error report must contain.
set -euo pipefail
out=$1
name=$2
model=$3
deadlock=$4
expect=$5
shift 5
mkdir -p "$out"

# set the constants for this run
source="$out/$name.m"
cp "murphi/$model.m" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source"; then
    echo "$name: $model.m has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
done

echo "$name: rumur $model.m $*"
rumur --deadlock-detection "$deadlock" --threads "${THREADS:-2}" --pack-state off \
  --output "$out/$name.c" "$source"

echo "$name: cc"
cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

# a run past five minutes means the model must be cut down
echo "$name: checking"
status=0
start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -1)
report=$(grep -A2 "error trace for the error" "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)

if [ "$status" = 124 ]; then
  result="FAIL, over five minutes"
elif [ "$expect" = pass ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$out/$name.log"; then
    result="pass"
  else
    result="FAIL, $report"
  fi
elif [ "$status" != 0 ] && grep -qF "$expect" "$out/$name.log"; then
  result="error found as expected, $report"
else
  result="FAIL, expected \"$expect\", got ${report:-no error}"
fi

line="$name: $result, ${states:-?} states, $seconds s"
echo "$line"
echo "$line" >> "$out/results.txt"
case "$result" in
  FAIL*) exit 1 ;;
esac
