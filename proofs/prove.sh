#!/bin/bash
set -uo pipefail
if [ $# -lt 2 ]; then
  echo "usage: proofs/prove.sh MUTANT FOLDER [equivalent|different]" >&2
  exit 2
fi
mutant=$1
folder=$(mkdir -p "$2" && readlink -f "$2")
expect=${3:-equivalent}
proofs=$(dirname "$(readlink -f "$0")")

# MITER
if ! MUTANT=$mutant PROOF_FOLDER=$folder yosys -q -l "$folder/miter.log" -c "$proofs/prove.tcl" > /dev/null 2>&1; then
  echo "$mutant: FAIL, the miter was not built (see $folder/miter.log)"
  exit 1
fi

# PROOF
# Signal correspondence, induction, interpolation and reachability in turn. The limit on
# the last is raised from its default of 60 s.
(cd "$folder" && timeout 1800 yosys-abc -c "read_aiger miter.aig; print_stats; dprove -T 900" > proof.log 2>&1)

# A scope without registers goes to a combinational check, which reports the miter output
# as satisfiable (different) or not.
if grep -q "^Networks are equivalent\|^UNSATISFIABLE" "$folder/proof.log"; then
  verdict=equivalent
elif grep -qi "^Networks are not equivalent\|^SATISFIABLE" "$folder/proof.log"; then
  verdict=different
else
  verdict=undecided
fi
line=$(grep -m1 "^Networks are\|SATISFIABLE" "$folder/proof.log" | sed 's/  */ /g')
if [ "$verdict" = "$expect" ]; then
  echo "$mutant: PASS, $verdict (${line:-no verdict})"
  exit 0
fi
echo "$mutant: FAIL, $verdict where $expect was required (${line:-no verdict})"
exit 1
