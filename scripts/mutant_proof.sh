#!/usr/bin/env bash
# Proof that the surviving top mutant (term_last of tile 7's spine register stuck at 1) is equivalent in the
# functional mode, and the same proof on a spine port that is known to differ, which must fail
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/mutant_proof
sby_file=tb/formal/spine_port_miter.sby
source=rtl/bcu_spine_port.sv

fail() {
  echo "FAIL mutant_proof: $*"
  exit 1
}

for tool in sby yosys yosys-abc yosys-witness timeout; do
  command -v $tool > /dev/null || fail "tool: $tool not found"
done

rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# Changed copies of the spine port, written from the RTL. Each must differ from it in exactly the module
# name and the one line given.
changed_copy() {
  local target=$1
  local expected=$2
  shift 2
  sed -e 's/^module bcu_spine_port (/module bcu_spine_port_changed (/' "$@" "$source" > "$target" \
    || fail "cannot write $target"
  local changed
  changed=$(diff "$source" "$target" | grep '^>' | sed 's/^> *//')
  [ "$changed" = "module bcu_spine_port_changed ("$'\n'"$expected" ] \
    || fail "$target: the substitution did not take as expected; changed lines: $changed"
}

# The mutant as the mutation test draws it: the value that term_last takes on an advancing edge is 1
changed_copy "$out/bcu_spine_port_mutant.sv" "term_last <= 1'b1;" \
  -e "s/term_last <= last_in;/term_last <= 1'b1;/"

# Known to differ: the spine's v_valid also loads on stalled edges, so a v that waits at the port during a
# stall is lost or doubled
changed_copy "$out/bcu_spine_port_broken.sv" "end else begin" \
  -e '/v_valid <= 1.b0;/{n;s/end else if (advance) begin/end else begin/}'

# Both tasks at once, one process each
pids=()
for task in mutant broken; do
  timeout 420 sby -f -j 1 -d "$out/$task" "$sby_file" "$task" > "$out/$task.log" 2>&1 &
  pids+=($!)
done

statuses=()
for k in 0 1; do
  wait "${pids[$k]}"
  statuses+=($?)
done

# The result assertion's line, which the failing task must name
harness=tb/formal/spine_port_miter.sv
result_line=$(grep -n 'assert (original_result == changed_result);' "$harness" | cut -d: -f1)
[ -n "$result_line" ] || fail "no result assertion in $harness"

status_of() {
  local task=$1
  if [ -f "$out/$task/status" ]; then
    awk 'NR == 1 { print $1 }' "$out/$task/status"
  else
    echo none
  fi
}

failed=0
mutant=$(status_of mutant)
broken=$(status_of broken)
grep -e 'summary: engine_0' -e 'failed assertion' -e 'DONE' "$out/mutant.log" "$out/broken.log"

if [ "$mutant" = PASS ] && [ "${statuses[0]}" -eq 0 ] \
  && grep -q 'summary: engine_0 (abc pdr) returned PASS' "$out/mutant.log"; then
  echo "PASS mutant_proof mutant: equivalent to bcu_spine_port in the functional mode"
else
  echo "FAIL mutant_proof mutant: status $mutant, sby exit ${statuses[0]} ($out/mutant.log)"
  failed=1
fi

# sby exits with 2 on a failed assertion, and with other codes on errors of the run
if [ "$broken" = FAIL ] && [ "${statuses[1]}" -eq 2 ] \
  && grep -q 'summary: engine_0 (abc pdr) returned FAIL' "$out/broken.log" \
  && grep -q "failed assertion .* at spine_port_miter.sv:$result_line\." "$out/broken.log"; then
  echo "PASS mutant_proof broken: the results differ, as they must"
else
  echo "FAIL mutant_proof broken: status $broken, sby exit ${statuses[1]}, not a failed result assertion" \
    "($out/broken.log)"
  failed=1
fi

echo "mutant_proof: $((SECONDS - start)) s"
[ $failed -eq 0 ] || fail "see above"
echo "PASS mutant_proof"
