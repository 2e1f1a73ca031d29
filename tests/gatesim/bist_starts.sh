#!/usr/bin/env bash
# test=bist of the speed grade's bench on sign-off's gate-level build of a final netlist, from random starts
# 1 to N (default 24): sign-off's own run command with its seed replaced. Run
# 'signoff run signoff/acq_engine_175.toml --only gatesim --out build/signoff/gatesim_engine_175' first.
# Passes only if every start gives BENCH PASS and no BENCH FAIL. Output: build/verif/bist_starts.
set -uo pipefail
cd "$(dirname "$0")/../.."
gatesim=${GATESIM:-build/signoff/gatesim_engine_175/gatesim/final}
starts=${STARTS:-24}
out=${OUT:-build/verif/bist_starts}
template=$gatesim/run.test=bist.seed1.log.cmd
if [ ! -f "$template" ] || [ ! -x "$gatesim/obj/bench" ]; then
  echo "FAIL bist_starts: $template or $gatesim/obj/bench is missing"
  exit 1
fi
if [ "$(grep -o '+verilator+seed+1\b' "$template" | wc -l)" -lt 1 ]; then
  echo "FAIL bist_starts: no seed in $template"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"
failed=0
for seed in $(seq 1 "$starts"); do
  cmd=$(sed "s/+verilator+seed+1\b/+verilator+seed+$seed/g" "$template")
  log=$out/bist.seed$seed.log
  bash -c "$cmd" > "$log" 2>&1
  code=$?
  if [ $code -eq 0 ] && [ "$(grep -c '^BENCH PASS' "$log")" -ge 1 ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS start $seed"
  else
    echo "FAIL start $seed (exit $code): $(grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
    failed=$((failed + 1))
  fi
done
echo "$((starts - failed)) passed, $failed failed, test=bist from random starts 1 to $starts on $gatesim"
[ $failed -eq 0 ]
