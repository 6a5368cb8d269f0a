#!/usr/bin/env bash
# The tile's four surviving mutants: the reset proofs of the two reset mutants, the kill of the quotient tree
# node stuck at 0, and the steps for the node stuck at 1 that a solver decides, each beside an input on which it
# must fail
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/tile_mutant_proof
solver_seconds=600

fail() {
  echo "FAIL tile_mutant_proof: $*"
  exit 1
}

for tool in sby yosys yosys-abc yosys-witness z3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "tool: $tool not found"
done

rm -rf "$out"
mkdir -p "$out"
start=$SECONDS
failed=0

pass() {
  echo "PASS tile_mutant_proof $*"
}

miss() {
  echo "FAIL tile_mutant_proof $*"
  failed=1
}

# Changed copies of the RTL. Each must differ from its source in exactly the module name and the lines given.
changed_copy() {
  local source=$1
  local target=$2
  local module=$3
  local expected=$4
  shift 4
  sed -e "s/^module $module /module ${module}_changed /" "$@" "$source" > "$target" || fail "cannot write $target"
  local header
  header=$(grep -m 1 "^module ${module}_changed " "$target")
  [ -n "$expected" ] && header="$header"$'\n'"$expected"
  local changed
  changed=$(diff "$source" "$target" | grep '^>' | sed 's/^> *//')
  [ "$changed" = "$header" ] || fail "$target: the substitution did not take as expected; changed lines: $changed"
}

# Reset mutants
# Survivor 98: the tile's core reset register stuck at 1, so none of the three reset conditions is met
mkdir -p "$out/copies"
changed_copy rtl/bcu_tile.sv "$out/copies/bcu_tile_register.sv" bcu_tile \
  "$(printf 'if (!1'"'"'b1) begin\nif (!1'"'"'b1) begin\nif (!1'"'"'b1) begin')" \
  -e "s/if (!core_reset_n) begin/if (!1'b1) begin/"

# Survivor 92: the reset condition stuck at 1 in the logic of last_flag only, which then shifts in reset
changed_copy rtl/bcu_tile.sv "$out/copies/bcu_tile_last_flag.sv" bcu_tile \
  "last_flag <= {last_flag[11:5], term_last};" \
  -e "s/last_flag <= '0;/last_flag <= {last_flag[11:5], term_last};/"

# Known to differ: last_flag keeps its value through the reset
changed_copy rtl/bcu_tile.sv "$out/copies/bcu_tile_broken.sv" bcu_tile \
  "last_flag <= last_flag;" \
  -e "s/last_flag <= '0;/last_flag <= last_flag;/"

# Quotient tree mutants, in a copy of the tree that only the quotient tree of a changed Barrett stage uses
tree_line="assign node\[RESULT\] = node\[FIRST\] ^ node\[FIRST+1\] ^ node\[FIRST+2\];"

# Survivor 0: pin A of 'node[FIRST] ^ node[FIRST+1]' stuck at 0 in bit 27 of node 63
changed_copy rtl/bcu_tile_csa_tree.sv "$out/copies/bcu_tile_csa_tree_bit27.sv" bcu_tile_csa_tree \
  "assign node[RESULT] = (FIRST == 63 ? node[FIRST] & ~(WIDTH'(1) << 27) : node[FIRST]) ^ node[FIRST+1] ^ node[FIRST+2];" \
  -e "s/$tree_line/assign node[RESULT] = (FIRST == 63 ? node[FIRST] \& ~(WIDTH'(1) << 27) : node[FIRST]) ^ node[FIRST+1] ^ node[FIRST+2];/"

# Survivor 30: bit 1 of node 65 stuck at 1
changed_copy rtl/bcu_tile_csa_tree.sv "$out/copies/bcu_tile_csa_tree_bit1.sv" bcu_tile_csa_tree \
  "assign node[RESULT] = (node[FIRST] ^ node[FIRST+1] ^ node[FIRST+2]) | (RESULT == 65 ? WIDTH'(2) : WIDTH'(0));" \
  -e "s/$tree_line/assign node[RESULT] = (node[FIRST] ^ node[FIRST+1] ^ node[FIRST+2]) | (RESULT == 65 ? WIDTH'(2) : WIDTH'(0));/"

# Known to differ: bit 1 of node 34 stuck at 1. That bit is the sum of bit 1 of the first two rows, so the
# tree adds 2 only for the products and mu that leave it at 0.
changed_copy rtl/bcu_tile_csa_tree.sv "$out/copies/bcu_tile_csa_tree_node34.sv" bcu_tile_csa_tree \
  "assign node[RESULT] = (node[FIRST] ^ node[FIRST+1] ^ node[FIRST+2]) | (RESULT == 34 ? WIDTH'(2) : WIDTH'(0));" \
  -e "s/$tree_line/assign node[RESULT] = (node[FIRST] ^ node[FIRST+1] ^ node[FIRST+2]) | (RESULT == 34 ? WIDTH'(2) : WIDTH'(0));/"

# The unchanged tree under the changed name, for the kill check's control run
changed_copy rtl/bcu_tile_csa_tree.sv "$out/copies/bcu_tile_csa_tree_unchanged.sv" bcu_tile_csa_tree ""

# The quotient tree is the first of the Barrett stage's two trees
changed_copy rtl/bcu_tile_barrett.sv "$out/copies/bcu_tile_barrett_changed.sv" bcu_tile_barrett \
  "bcu_tile_csa_tree_changed #(" \
  -e '0,/bcu_tile_csa_tree #(/s//bcu_tile_csa_tree_changed #(/'

changed_copy rtl/bcu_tile.sv "$out/copies/bcu_tile_quotient.sv" bcu_tile \
  "bcu_tile_barrett_changed barrett (" \
  -e 's/^  bcu_tile_barrett barrett (/  bcu_tile_barrett_changed barrett (/'

# Known to differ: stage 11 without its r - 2p candidate
changed_copy rtl/bcu_tile_barrett.sv "$out/copies/bcu_tile_barrett_two_candidates.sv" bcu_tile_barrett \
  "if (1'b0) begin" \
  -e "s/if (!less_two_negative) begin/if (1'b0) begin/"

# Reset proofs, two processes at a time
reset_sby=tb/formal/tile_reset_miter.sby
reset_tasks=(register last_flag broken short)
declare -A reset_status
for pair in "register last_flag" "broken short"; do
  pids=()
  for task in $pair; do
    timeout $((solver_seconds + 120)) sby -f -j 1 -d "$out/$task" "$reset_sby" "$task" > "$out/$task.log" 2>&1 &
    pids+=($!)
  done
  k=0
  for task in $pair; do
    wait "${pids[$k]}"
    reset_status[$task]=$?
    k=$((k + 1))
  done
done

status_of() {
  local task=$1
  if [ -f "$out/$task/status" ]; then
    awk 'NR == 1 { print $1 }' "$out/$task/status"
  else
    echo none
  fi
}

for task in "${reset_tasks[@]}"; do
  grep -h -e 'summary: engine_0' -e 'failed assertion' -e 'DONE' "$out/$task.log"
done

# The four assertions on the reset flags, one of which each failing task must name
harness=tb/formal/tile_reset_miter.sv
flag_lines=$(grep -n 'assert (changed_tile\.' "$harness" | cut -d: -f1 | paste -sd '|')
[ -n "$flag_lines" ] || fail "no flag assertion in $harness"

for task in register last_flag; do
  if [ "$(status_of $task)" = PASS ] && [ "${reset_status[$task]}" -eq 0 ] \
    && grep -q 'summary: engine_0 (abc pdr) returned PASS' "$out/$task.log"; then
    pass "$task: the changed tile's reset flags equal bcu_tile's from the end of a 16-cycle reset on"
  else
    miss "$task: status $(status_of $task), sby exit ${reset_status[$task]} ($out/$task.log)"
  fi
done

# sby exits with 2 on a failed assertion, and with other codes on errors of the run
for task in broken short; do
  if [ "$(status_of $task)" = FAIL ] && [ "${reset_status[$task]}" -eq 2 ] \
    && grep -q 'summary: engine_0 (abc pdr) returned FAIL' "$out/$task.log" \
    && grep -q -E "failed assertion .* at tile_reset_miter\.sv:($flag_lines)\." "$out/$task.log"; then
    pass "$task: a reset flag differs after the reset, as it must"
  else
    miss "$task: status $(status_of $task), sby exit ${reset_status[$task]}, not a failed flag assertion" \
      "($out/$task.log)"
  fi
done

# Quotient tree of survivor 30: the changed sum and carry add up to two more than the original's, for every
# product and mu. abc iprove decides the combinational miter. The tree with node 34 stuck must fail it.
for task in bit1 node34; do
  mkdir -p "$out/tree_$task"
  cp "$out/copies/bcu_tile_csa_tree_$task.sv" "$out/tree_$task/bcu_tile_csa_tree_changed.sv"
  cat > "$out/tree_$task/miter.ys" <<EOF
read_slang --top tile_quotient_tree_miter --single-unit --ignore-timing --timescale 1ns/1ps tb/models/ICGx1_ASAP7_75t_L.sv rtl/bcu_clock_gate.sv rtl/bcu_tile_barrett.sv rtl/bcu_tile_adder.sv rtl/bcu_tile_carry.sv rtl/bcu_tile_csa_tree.sv $out/copies/bcu_tile_barrett_changed.sv $out/tree_$task/bcu_tile_csa_tree_changed.sv tb/formal/tile_quotient_tree_miter.sv
setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
prep -top tile_quotient_tree_miter
flatten
opt
chformal -lower
select -assert-none t:\$dff t:\$dlatch
select -assert-count 1 t:\$assert
techmap
opt -fast
aigmap
opt_clean
write_aiger -B $out/tree_$task/miter.aig
EOF
  timeout $solver_seconds yosys -q -l "$out/tree_$task/yosys.log" -s "$out/tree_$task/miter.ys" > /dev/null 2>&1 \
    || miss "tree_$task: Yosys did not write the miter ($out/tree_$task/yosys.log)"
  timeout $solver_seconds yosys-abc -c "read $out/tree_$task/miter.aig; print_stats; iprove -v" \
    > "$out/tree_$task/abc.log" 2>&1
  echo "tree_$task: exit $?, $(grep -E '^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)' "$out/tree_$task/abc.log")"
done

if grep -q '^UNSATISFIABLE' "$out/tree_bit1/abc.log"; then
  pass "tree_bit1: survivor 30's quotient tree gives exactly two more than bcu_tile_csa_tree"
else
  miss "tree_bit1: the identity is not proven ($out/tree_bit1/abc.log)"
fi
if grep -q '^SATISFIABLE' "$out/tree_node34/abc.log"; then
  pass "tree_node34: the tree with node 34 stuck breaks the identity, as it must"
else
  miss "tree_node34: no counterexample ($out/tree_node34/abc.log)"
fi

# Quotient bound: with 2 added, q3 still never passes floor(x / p). The same bound with 2^27 added, as
# survivor 0 can add, must fail.
mkdir -p "$out/bound"
bound=tb/formal/tile_quotient_bound.smt2
grep -q '(+ (\* xh mu) 2)' "$bound" || fail "$bound: no raised quotient"
sed 's/(+ (\* xh mu) 2)/(+ (* xh mu) 134217728)/' "$bound" > "$out/bound/bit27.smt2"
timeout $solver_seconds z3 -T:$solver_seconds "$bound" > "$out/bound/bit1.log" 2>&1
timeout $solver_seconds z3 -T:$solver_seconds "$out/bound/bit27.smt2" > "$out/bound/bit27.log" 2>&1
echo "bound_bit1: $(head -n 1 "$out/bound/bit1.log"), bound_bit27: $(head -n 1 "$out/bound/bit27.log")"
if [ "$(head -n 1 "$out/bound/bit1.log")" = unsat ]; then
  pass "bound_bit1: floor(((x >> 30) * mu + 2) / 2^34) <= floor(x / p) for every p and x"
else
  miss "bound_bit1: not proven ($out/bound/bit1.log)"
fi
if [ "$(head -n 1 "$out/bound/bit27.log")" = sat ]; then
  pass "bound_bit27: 2^27 added can pass floor(x / p), as it must"
else
  miss "bound_bit27: no counterexample ($out/bound/bit27.log)"
fi

# Remainder of survivor 30. x - q3 * p lies in [0, 3p) for the original q3 and for the raised one, which
# also fits its 34-bit register, so stage 10's sum modulo 2^34 is the exact remainder. The same bound at 2p
# and the quotient raised by 2^27 must fail.
for bound in tile_remainder_bound tile_remainder_raised_bound; do
  [ -f "tb/formal/$bound.smt2" ] || fail "tb/formal/$bound.smt2 not found"
done
grep -q '(>= r (\* 3 p))' tb/formal/tile_remainder_bound.smt2 || fail "tile_remainder_bound.smt2: no bound of 3p"
grep -q '(+ (\* xh mu) 2)' tb/formal/tile_remainder_raised_bound.smt2 || fail "tile_remainder_raised_bound.smt2: no raised quotient"
sed 's/(>= r (\* 3 p))/(>= r (* 2 p))/' tb/formal/tile_remainder_bound.smt2 > "$out/bound/remainder_twice.smt2"
sed 's/(+ (\* xh mu) 2)/(+ (* xh mu) 134217728)/g' tb/formal/tile_remainder_raised_bound.smt2 \
  > "$out/bound/remainder_bit27.smt2"
timeout $solver_seconds z3 -T:$solver_seconds tb/formal/tile_remainder_bound.smt2 > "$out/bound/remainder.log" 2>&1
timeout $solver_seconds z3 -T:$solver_seconds tb/formal/tile_remainder_raised_bound.smt2 \
  > "$out/bound/remainder_bit1.log" 2>&1
timeout $solver_seconds z3 -T:$solver_seconds "$out/bound/remainder_twice.smt2" > "$out/bound/remainder_twice.log" 2>&1
timeout $solver_seconds z3 -T:$solver_seconds "$out/bound/remainder_bit27.smt2" > "$out/bound/remainder_bit27.log" 2>&1
for task in remainder remainder_bit1 remainder_twice remainder_bit27; do
  echo "bound_$task: $(head -n 1 "$out/bound/$task.log")"
done
if [ "$(head -n 1 "$out/bound/remainder.log")" = unsat ]; then
  pass "bound_remainder: 0 <= x - q3 * p < 3p for every p, its mu and every x"
else
  miss "bound_remainder: not proven ($out/bound/remainder.log)"
fi
if [ "$(head -n 1 "$out/bound/remainder_bit1.log")" = unsat ]; then
  pass "bound_remainder_bit1: with 2 added, q3 fits 34 bits and 0 <= x - q3 * p < 3p < 2^34"
else
  miss "bound_remainder_bit1: not proven ($out/bound/remainder_bit1.log)"
fi
if [ "$(head -n 1 "$out/bound/remainder_twice.log")" = sat ]; then
  pass "bound_remainder_twice: x - q3 * p can reach 2p, as it must"
else
  miss "bound_remainder_twice: no counterexample ($out/bound/remainder_twice.log)"
fi
if [ "$(head -n 1 "$out/bound/remainder_bit27.log")" = sat ]; then
  pass "bound_remainder_bit27: with 2^27 added, x - q3 * p can leave [0, 3p), as it must"
else
  miss "bound_remainder_bit27: no counterexample ($out/bound/remainder_bit27.log)"
fi

# Stage 11 cut at the remainder registers, which become free inputs. It must give r mod p for every r below
# 3p, and fail with r up to 4p and without the r - 2p candidate.
for task in stage four two_candidates; do
  mkdir -p "$out/stage_$task"
  barrett=rtl/bcu_tile_barrett.sv
  miter=tb/formal/tile_remainder_stage_miter.sv
  parameter=""
  case $task in
    four)
      parameter="-G BOUND=4"
      ;;
    two_candidates)
      barrett=$out/copies/bcu_tile_barrett_two_candidates.sv
      miter=$out/stage_$task/tile_remainder_stage_miter.sv
      sed 's/^  bcu_tile_barrett barrett (/  bcu_tile_barrett_changed barrett (/' \
        tb/formal/tile_remainder_stage_miter.sv > "$miter"
      grep -q '^  bcu_tile_barrett_changed barrett (' "$miter" || fail "$miter: the substitution did not take"
      ;;
  esac
  cat > "$out/stage_$task/miter.ys" <<EOF
read_slang --top tile_remainder_stage_miter $parameter --single-unit --ignore-timing --timescale 1ns/1ps tb/models/ICGx1_ASAP7_75t_L.sv rtl/bcu_clock_gate.sv $barrett rtl/bcu_tile_adder.sv rtl/bcu_tile_carry.sv rtl/bcu_tile_csa_tree.sv $miter
setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
hierarchy -top tile_remainder_stage_miter
proc
flatten
select -assert-count 2 w:barrett.remainder_sum w:barrett.remainder_carry
expose -input w:barrett.remainder_sum w:barrett.remainder_carry
opt
chformal -lower
select -assert-none t:\$dff t:\$dlatch t:\$mul
select -assert-count 1 t:\$assert
techmap
opt -fast
aigmap
opt_clean
write_aiger -B -map $out/stage_$task/miter.aim $out/stage_$task/miter.aig
EOF
  timeout $solver_seconds yosys -q -l "$out/stage_$task/yosys.log" -s "$out/stage_$task/miter.ys" > /dev/null 2>&1 \
    || miss "stage_$task: Yosys did not write the miter ($out/stage_$task/yosys.log)"
  # The cut must leave exactly the two remainder rows and the modulus as the inputs that the logic reads
  cut_inputs=$(grep -c -E '^input [0-9]+ [0-9]+ barrett\.remainder_(sum|carry)$' "$out/stage_$task/miter.aim" 2> /dev/null)
  [ "${cut_inputs:-0}" -eq 68 ] \
    || miss "stage_$task: the remainder registers are not cut into 68 inputs ($out/stage_$task/miter.aim)"
  timeout $solver_seconds yosys-abc -c "read $out/stage_$task/miter.aig; print_stats; iprove -v" \
    > "$out/stage_$task/abc.log" 2>&1
  echo "stage_$task: exit $?, $(grep -E '^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)' "$out/stage_$task/abc.log")"
done

if grep -q '^UNSATISFIABLE' "$out/stage_stage/abc.log"; then
  pass "stage_stage: stage 11 gives r mod p and r mod p - p for every r below 3p and every p"
else
  miss "stage_stage: not proven ($out/stage_stage/abc.log)"
fi
for task in four two_candidates; do
  if grep -q '^SATISFIABLE' "$out/stage_$task/abc.log"; then
    pass "stage_$task: stage 11 gives a wrong term, as it must"
  else
    miss "stage_$task: no counterexample ($out/stage_$task/abc.log)"
  fi
done

# Kill of survivor 0: p = 2^30 + 3 (tile 0 of the bench's bases), y = 4249954 and f = 277499578 give a reduced
# term of 1073448384, which the changed tile gets wrong. With the unchanged tree the results must agree.
kill_vector="+modulus=1073741827 +residue=4249954 +factor=277499578"
for task in bit27 unchanged; do
  mkdir -p "$out/kill_$task"
  cp "$out/copies/bcu_tile_csa_tree_$task.sv" "$out/kill_$task/bcu_tile_csa_tree_changed.sv"
  iverilog -g2012 -o "$out/kill_$task/bench.vvp" -s tile_quotient_kill_tb tb/formal/tile_quotient_kill_tb.sv \
    rtl/bcu_tile.sv rtl/bcu_tile_ring_node.sv rtl/bcu_tile_multiply.sv rtl/bcu_tile_barrett.sv \
    rtl/bcu_tile_accumulator.sv rtl/bcu_tile_correction.sv rtl/bcu_tile_adder.sv rtl/bcu_tile_carry.sv \
    rtl/bcu_tile_csa_tree.sv rtl/bcu_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv "$out/copies/bcu_tile_quotient.sv" \
    "$out/copies/bcu_tile_barrett_changed.sv" "$out/kill_$task/bcu_tile_csa_tree_changed.sv" \
    > "$out/kill_$task/compile.log" 2>&1 || miss "kill_$task: iverilog stopped ($out/kill_$task/compile.log)"
  # shellcheck disable=SC2086
  timeout 120 vvp -n "$out/kill_$task/bench.vvp" $kill_vector > "$out/kill_$task/run.log" 2>&1
  grep -e '^modulus' -e 'tile_quotient_kill' "$out/kill_$task/run.log" | grep -v 'finish called'
done

if grep -q '^DIFFER tile_quotient_kill' "$out/kill_bit27/run.log"; then
  pass "kill_bit27: survivor 0 gives a different result for the vector"
else
  miss "kill_bit27: no difference ($out/kill_bit27/run.log)"
fi
if grep -q '^EQUAL tile_quotient_kill' "$out/kill_unchanged/run.log"; then
  pass "kill_unchanged: the unchanged tree gives the same result, as it must"
else
  miss "kill_unchanged: the control run did not agree ($out/kill_unchanged/run.log)"
fi

# Survivor 30 stays open as a proof, because the multipliers of stages 8 to 10 are taken as forming their products
echo "OPEN tile_mutant_proof bit1: survivor 30 is equivalent only if the quotient tree and stage 9 form" \
  "(x >> 30) * mu and stage 10 forms x - q3 * p modulo 2^34 for every q3, which no check here proves"
echo "tile_mutant_proof: $((SECONDS - start)) s"
[ $failed -eq 0 ] || fail "see above"
echo "PASS tile_mutant_proof: every check above, with survivor 30 still open"
