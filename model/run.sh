#!/bin/bash
# Generate, compile and run the protocol models
set -e
set -o pipefail

cd "$(dirname "$0")/.."
out=build/model
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (Debian package rumur, a C compiler, coreutils)" >&2
    exit 1
  fi
done

# Four checker threads, and ten minutes a model, so that a model grown past
# its run time fails rather than holding the machine.
threads=4
limit=600

failed=0
for name in "${@:-messages pipeline pipeline_512}"; do
  for model in $name; do
    source="model/$model.m"

    # a patched copy, such as a bad case from tests/cases, is given by its path
    if [ "${model%.m}" != "$model" ]; then
      source=$model
      model=$(basename "$model" .m)
    fi

    rumur --threads "$threads" --colour off --deadlock-detection stuck \
      "$source" --output "$out/$model.c"
    cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

    echo "model: $model"
    status=0
    timeout "$limit" "$out/$model" > "$out/$model.log" 2>&1 || status=$?
    grep -E "states, .* rules fired" "$out/$model.log" || true

    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/$model.log"; then
      echo "model: $model FAILED (exit $status), see $out/$model.log" >&2
      grep -E -A2 "error trace for|failed|deadlock" "$out/$model.log" | head -20 >&2 || true
      failed=1
    else
      echo "model: $model passed"
    fi
  done
done

exit "$failed"
