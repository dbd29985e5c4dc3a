#!/bin/sh
# usage: [RUNS="tags skew"] [TB_BUILD=build/seeds] scripts/bench_seeds.sh [seed ...], from the repository root
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${TB_BUILD:-build/seeds}
case $build in
  /*) ;;
  *) build=$root/$build ;;
esac
runs=${RUNS:-"tags skew"}
seeds=${*:-$(seq 1 200)}
period=${PERIOD_NS:-6.5104}
cd "$root"

# build once, through the bench's own script, which also runs the first run at its case's seed
first=${runs%% *}
mkdir -p "$build"
rm -f "$build/obj/mrc_tb"
RUNS=$first TB_BUILD=$build sh tb/run.sh > "$build/build.txt" 2>&1 || true
if [ ! -x "$build/obj/mrc_tb" ]; then
  cat "$build/build.txt"
  echo "bench_seeds: no bench was built" >&2
  exit 1
fi

status=0
# one log per seed, three at a time; +seed seeds the simulator's generator, which every process of the
# bench draws from
for run in $runs; do
  logs=$build/$run
  rm -rf "$logs"
  mkdir -p "$logs"
  for seed in $seeds; do
    echo "$seed"
  done | xargs -P 3 -I SEED sh -c \
    '"$1/obj/mrc_tb" +test=$2 +period_ns=$3 +seed=SEED > "$4/SEED.log" 2>&1 || echo "exit $?" >> "$4/SEED.log"' \
    sh "$build" "$run" "$period" "$logs"

  # A signature is the first failing check with its RE, and for a value check the first RE of its RB over
  # all carriers and the carriers of the failing REs, so that the failures of one cause group together.
  for seed in $seeds; do
    awk -v seed="$seed" -v symbols="tests/cases/$run/symbols.mem" '
      BEGIN {
        n = 0
        while ((getline line < symbols) > 0) {
          if (line ~ /^\/\//) continue
          word = 0
          for (k = 1; k <= length(line); k++)
            word = word * 16 + index("0123456789abcdef", tolower(substr(line, k, 1))) - 1
          carriers = 0
          for (c = 0; c < 4; c++)
            if (int(word / 2 ^ c) % 2) carriers++
          span[n] = 12 * carriers
          start[n + 1] = start[n] + span[n] * int(word / 512)
          n++
        }
      }
      function rb_start(re,   s) {
        for (s = 0; s < n && start[s + 1] <= re; s++) ;
        return start[s] + int((re - start[s]) / span[s]) * span[s]
      }
      /BENCH PASS/ { pass = 1 }
      /^exit / { crashed = 1 }
      /BENCH FAIL/ && !/too many errors/ {
        fails++
        text = $0
        sub(/^BENCH FAIL cycle [0-9]+: /, "", text)
        if (fails == 1) {
          first = text
          if (match(text, /^element [0-9]+ \(RE [0-9]+, tag [0-9a-f]+\): expected Q/)) {
            split(text, f, /[ ,()]+/)
            value_rb = rb_start(f[4])
            signature = "value from RE " value_rb
          } else if (match(text, /^latency of RE [0-9]+ is [0-9]+ edges, above/)) {
            split(text, f, " ")
            signature = "latency above bound from RE " f[4]
          } else {
            signature = text
            gsub(/[0-9]+/, "N", signature)
          }
        }
        if (value_rb != "" && match(text, /^element [0-9]+ \(RE [0-9]+, tag [0-9a-f]+\): expected Q/)) {
          split(text, f, /[ ,()]+/)
          if (rb_start(f[4]) == value_rb) {
            c = index("0123456789abcdef", substr(f[6], 2, 1)) - 1
            seen[c % 4] = 1
          }
        }
      }
      END {
        if (value_rb != "") {
          list = ""
          for (c = 0; c < 4; c++)
            if (c in seen) list = list (list == "" ? "" : ",") c
          signature = signature ", carriers " list
        }
        if (fails > 0)
          printf "%s FAIL %s | %s\n", seed, signature, first
        else if (pass && !crashed)
          printf "%s PASS\n", seed
        else
          printf "%s ERROR no verdict\n", seed
      }' "$logs/$seed.log"
  done > "$build/$run.seeds"

  # <run>.seeds has a line per seed, <run>.signatures the failures counted by signature
  total=$(wc -l < "$build/$run.seeds")
  failed=$(grep -vc ' PASS$' "$build/$run.seeds" || true)
  {
    echo "$run: $failed of $total seeds failed"
    grep -v ' PASS$' "$build/$run.seeds" | sed 's/^[0-9]* //; s/ | .*//' | sort | uniq -c | sort -rn
  } > "$build/$run.signatures"
  cat "$build/$run.signatures"
  if [ "$failed" != 0 ]; then
    status=1
  fi
done
exit $status
