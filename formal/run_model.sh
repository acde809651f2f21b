#!/bin/sh
# Build and run one Murphi model, optionally with a seeded bug patched in.
# usage: run_model.sh MODEL.m OUTDIR [SEED.patch EXPECTED]
set -e
model=$1
out=$2
seed=$3
expected=$4
name=$(basename "$model" .m)
mkdir -p "$out"
out=$(realpath "$out")

if [ -n "$seed" ]; then
  tag=$(basename "$seed" .patch)
  patch -s -o "$out/$tag.m" "$model" "$seed"
  src="$out/$tag.m"
else
  tag=$name
  src=$model
fi

rumur --threads 4 --deadlock-detection stuck --counterexample-trace diff \
  --output "$out/$tag.c" "$src"
cc -std=c11 -O2 -mcx16 -o "$out/$tag" "$out/$tag.c" -lpthread

# A verifier that does not finish inside five minutes counts as undecided.
status=0
timeout 300 "$out/$tag" > "$out/$tag.log" 2>&1 || status=$?
grep -v -e 'states explored' -e 'liveness constraints proved' "$out/$tag.log" | sed -n '/^Progress Report/,$p' > "$out/$tag.summary" || true

if [ $status -eq 124 ]; then
  echo "$tag: undecided after 300 s"
  exit 1
fi

if [ -z "$seed" ]; then
  if [ $status -ne 0 ] || ! grep -q 'No error found' "$out/$tag.log"; then
    echo "$tag: FAIL"
    grep -E 'failed|deadlock|not hit|error' "$out/$tag.log" | grep -v 'states explored' | head -5
    exit 1
  fi
  echo "$tag: pass, $(grep -E 'states, .* rules fired' "$out/$tag.log")"
  exit 0
fi

# A seeded bug must be caught by the check it was planted for.
if grep -q 'No error found' "$out/$tag.log"; then
  echo "$tag: seeded bug NOT caught"
  exit 1
fi
if ! grep -qi -- "$expected" "$out/$tag.log"; then
  echo "$tag: caught, but not by \"$expected\""
  grep -iE 'failed|deadlock|error' "$out/$tag.log" | grep -v 'states explored' | head -3
  exit 1
fi
echo "$tag: caught by \"$expected\""
