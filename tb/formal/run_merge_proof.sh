#!/bin/bash
# Runs the merge's candidate-data proof by parts
# (tb/formal/merge_candidate_data.sby): every enable_part task must pass, and
# enable_bad, the check's own bad input, must fail as expected. At most JOBS
# tasks run at once; SBY_FILE names another task file. Run from the
# repository root:
#   tb/formal/run_merge_proof.sh OUTDIR [JOBS]
set -u
out=${1:?usage: run_merge_proof.sh OUTDIR [JOBS]}
jobs=${2:-8}
sby_file=${SBY_FILE:-tb/formal/merge_candidate_data.sby}
mkdir -p "$out"
rm -f "$out/summary.txt"

tasks=$(sed -n '/^\[tasks\]/,/^\[/p' "$sby_file" | awk '$1 ~ /^enable_part/ {print $1}')
[ -n "$tasks" ] || { echo "no part tasks found in $sby_file"; exit 1; }
printf '%s\n' $tasks enable_bad | xargs -P "$jobs" -I{} bash -c '
  start=$(date +%s)
  timeout 3600 sby -f '"$sby_file"' -d '"$out"'/{} {} > '"$out"'/{}.log 2>&1
  echo "{} $(( $(date +%s) - start )) s $(tail -n 1 '"$out"'/{}.log | sed "s/.*DONE/DONE/")" >> '"$out"'/summary.txt'

status=0
for t in $tasks; do
  line=$(grep "^$t " "$out/summary.txt")
  case "$line" in
    *"DONE (PASS, rc=0)"*) ;;
    *) echo "not proved: $t: ${line:-no result}"; status=1 ;;
  esac
done
# enable_bad expects a failure: sby reports DONE (FAIL, rc=0) when it fails as expected
line=$(grep "^enable_bad " "$out/summary.txt")
case "$line" in
  *"DONE (FAIL, rc=0)"*) ;;
  *) echo "the bad input was not caught: ${line:-no result}"; status=1 ;;
esac
sort -V "$out/summary.txt" > "$out/summary.sorted" && mv "$out/summary.sorted" "$out/summary.txt"
n=$(echo $tasks | wc -w)
if [ $status -eq 0 ]; then
  echo "merge candidate-data proof: $n parts proved, bad input caught"
else
  echo "merge candidate-data proof: FAILED (see $out/summary.txt)"
fi
exit $status
