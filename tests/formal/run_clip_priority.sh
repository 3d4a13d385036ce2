#!/bin/bash
# Runs one task of nlec_clip_priority.sby: run_clip_priority.sh TASK FOLDER [PATCH]
set -euo pipefail

task=$1
folder=$2
patch_file=${3:-}

# A copy of the RTL, with the patch if one is given
rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl "$folder"
if [ -n "$patch_file" ]; then
  patch -s -p1 -d "$folder" < "$patch_file"
fi
# The mailbox's parameters at the level's depth (MAILBOX_PARAMETERS)
for parameter in ${MAILBOX_PARAMETERS:-}; do
  echo "-G$parameter"
done > "$folder/parameters.f"
cp tests/formal/nlec_clip_priority.sby tests/formal/nlec_clip_priority.sv \
  tests/formal/TIEHIx1_ASAP7_75t_L.sv tests/formal/TIELOx1_ASAP7_75t_L.sv "$folder"

# The outer limit also catches a hang before the solver starts
cd "$folder"
status=0
timeout 120 sby -f nlec_clip_priority.sby "$task" > "$task.log" 2>&1 || status=$?
grep -h -E 'summary: (engine|successful|counterexample|  failed|  reached)|Assert failed|Reached cover|DONE' "$task.log" \
  | sed "s/^/clip $task: /" || true
if [ "$status" -ne 0 ]; then
  echo "clip $task: sby ended with status $status, see $folder/$task.log"
  exit 1
fi
grep -q 'DONE (PASS, rc=0)' "$task.log"
