#!/bin/sh
set -u
build=$1
depth=$2
period=$3
passed=0
failed=0

python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > "$build/runs.txt" \
  || { echo "cannot read the bench runs from design.json"; exit 1; }

# Runs listed as open items in signoff/pending, under the sign-off key of the
# bench run, are expected to fail; a listed run that passes fails the script,
# as its row is then stale.
pending=${BENCH_PENDING:-signoff/pending}
listed=0

while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ -f "$pending" ] && grep -q "^[^ ]*:bench:run/$name[[:space:]]" "$pending"; then is_listed=1; else is_listed=0; fi
  log="$build/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  if [ "$depth" = default ]; then depth_arg=; else depth_arg=+window_depth=$depth; fi

  # the first clock's period goes last, as the sign-off run adds it
  # shellcheck disable=SC2086
  timeout 300 "$build/sim" $plusargs $depth_arg +period_ns="$period" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    if [ "$is_listed" -eq 1 ]; then
      failed=$((failed + 1))
      printf 'FAIL  depth %s  %-28s %6.1f s  passes, but %s lists it as open\n' "$depth" "$name" "$seconds" "$pending"
    else
      passed=$((passed + 1))
      printf 'PASS  depth %s  %-28s %6.1f s\n' "$depth" "$name" "$seconds"
    fi
  else
    reason=$(grep -m1 "BENCH FAIL" "$log" || echo "exit $code, last line: $last")
    if [ "$is_listed" -eq 1 ]; then
      listed=$((listed + 1))
      printf 'MISS  depth %s  %-28s %6.1f s  listed in %s: %s\n' "$depth" "$name" "$seconds" "$pending" "$reason"
    else
      failed=$((failed + 1))
      printf 'FAIL  depth %s  %-28s %6.1f s  %s\n' "$depth" "$name" "$seconds" "$reason"
    fi
  fi
done < "$build/runs.txt"

echo "$passed passed, $listed listed misses, $failed failed"
[ "$failed" -eq 0 ]
