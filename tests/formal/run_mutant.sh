#!/bin/bash
# Runs one task of nlec_equiv.sby on one mutant: run_mutant.sh TASK FOLDER NUMBER [SETTING ...]
set -euo pipefail

task=$1
folder=$2
number=$3
shift 3

# Both copies of the RTL, the patch on the second
rm -rf "$folder"
mkdir -p "$folder/original" "$folder/mutant"
cp -r rtl "$folder/original"
cp -r rtl "$folder/mutant"
patch -s -p1 -d "$folder/mutant" < "tests/cases/mutant_$number.patch"

# The level's defines (RTL_DEFINES) head both file lists
files=$(python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
for copy in original mutant; do
  for define in ${RTL_DEFINES:-}; do
    echo "-D$define"
  done > "$folder/$copy.f"
  printf "$copy/%s\n" $files >> "$folder/$copy.f"
done
printf '%s\n' "$@" > "$folder/settings.txt"
cp tests/formal/nlec_equiv.sby tests/formal/nlec_equiv.tcl tests/formal/*.sv tests/formal/*.v model/macros/*.v "$folder"

# The outer limit also catches a hang before the solver starts
cd "$folder"
status=0
timeout 210 sby -f nlec_equiv.sby "$task" > "$task.log" 2>&1 || status=$?
grep -h -s -E 'Miter:|summary: (engine|successful|counterexample|  failed)|Assertion .* failed|DONE' "nlec_equiv_$task/model/design.log" "$task.log" | sed "s/^/mutant $number: /" || true
if [ "$status" -ne 0 ]; then
  echo "mutant $number: sby $task ended with status $status, see $folder/$task.log"
  exit 1
fi
grep -q 'DONE (PASS, rc=0)' "$task.log"
