#!/bin/sh
# Murphi model run
# usage: run_model.sh MODEL.m pass|fail [CONSTANT=VALUE ...]
set -u

model=$1
expect=$2
shift 2
work=${WORK:-/tmp/wsb_model}
name=$(basename "$model" .m)
label=$name
mkdir -p "$work"

# apply constant overrides to a copy of the model
copy=$work/$name.m
cp "$model" "$copy"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $constant *:\) *[^;]*;/\1 $value;/" "$copy"
  grep -q "^  $constant *: $value;" "$copy" || { echo "$label: no constant $constant"; exit 2; }
  [ "$label" = "$(basename "$model" .m)" ] && label="$label $setting"
  name="${name}_$constant"
done
[ "$copy" = "$work/$name.m" ] || mv "$copy" "$work/$name.m"

# generate, compile and run the verifier
echo "$label: generating and compiling"
rumur --deadlock-detection off --output "$work/$name.c" "$work/$name.m" || exit 2
cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread || exit 2
echo "$label: running"
start=$(date +%s)
"$work/$name" > "$work/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# report states, time and the first failure
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$work/$name.log" | tail -1)
failure=$(grep -m1 -E 'Assertion failed|invariant .* failed|liveness property .* violated|read of undefined' "$work/$name.log" | sed 's/^[[:space:]]*//')
echo "$label: $states, ${seconds} s"
if [ $status -eq 0 ] && [ -z "$failure" ]; then
  verdict=pass
else
  verdict=fail
  echo "$label: $failure"
  echo "$label: trace in $work/$name.log"
fi

if [ "$verdict" = "$expect" ]; then
  echo "$label: $verdict as expected"
  exit 0
fi
echo "$label: $verdict, expected $expect"
exit 1
