#!/bin/sh
set -eu

model=$1
variant=$2
expect=$3          # "pass" or the assertion text the run must stop on
shift 3            # the rest are switches this variant turns off, or NAME=VALUE for a size

src=model/murphi/$model.m
out=build/murphi
threads=${MURPHI_THREADS:-0}   # 0 takes every hardware thread
mkdir -p "$out"

command -v rumur >/dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }

# VARIANT SOURCE
cp "$src" "$out/$variant.m"
for switch in "$@"; do
  case $switch in
    *=*)
      name=${switch%%=*}
      value=${switch#*=}
      sed -i "s/^  $name: [0-9]*;/  $name: $value;/" "$out/$variant.m"
      grep -q "^  $name: $value;" "$out/$variant.m" || { echo "$variant: no size $name in $src"; exit 1; }
      ;;
    *)
      sed -i "s/^  $switch: true;/  $switch: false;/" "$out/$variant.m"
      grep -q "^  $switch: false;" "$out/$variant.m" || { echo "$variant: no switch $switch in $src"; exit 1; }
      ;;
  esac
done

# The message model ends in a quiet state, so only a state without any rule is a deadlock.
deadlock=stuttering
[ "$model" = messages ] && deadlock=stuck

# BUILD
rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" --output "$out/$variant.c" "$out/$variant.m"
cc -O2 -mcx16 -o "$out/$variant" "$out/$variant.c" -lpthread

# RUN
start=$(date +%s)
status=0
timeout 300 "$out/$variant" > "$out/$variant.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$variant.log" | tail -n 1 || true)
covers=$(grep -c '^\s*cover ".*" hit' "$out/$variant.log" || true)

# VERDICT
# A cover that no state reaches counts as an error in the verifier, so it fails a pass run.
if [ "$status" -eq 124 ]; then
  echo "$variant: FAIL, timed out after 300 s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$variant.log"; then
    echo "$variant: pass, $states, $covers covers hit, ${seconds} s"
    exit 0
  fi
  echo "$variant: FAIL, see $out/$variant.log"
  grep -m 1 -A 1 "error trace for" "$out/$variant.log" || true
  grep "not hit" "$out/$variant.log" || true
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q "End of the error trace" "$out/$variant.log" &&
   grep -q "$expect" "$out/$variant.log"; then
  echo "$variant: counterexample found as expected ($expect), $states, ${seconds} s"
  exit 0
fi
echo "$variant: FAIL, expected a counterexample \"$expect\", see $out/$variant.log"
exit 1
