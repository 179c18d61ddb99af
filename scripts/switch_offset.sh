#!/usr/bin/env bash
# FULL and HALF timing at SS and FF with clk_half moved against clk_full at the pins
#
# Usage: scripts/switch_offset.sh --offsets "LIST" [options] DATABASE.odb
#   --offsets "LIST"   offsets of clk_half in ps, positive when late (0 is always timed as well)
#   --spef FILE        extracted parasitics (default: beside the database)
#   --expect fail      a bad input: some offset must give a negative slack, and the script exits 0 only then
#   --jobs N           sessions at once, one thread each (default: 2)
#   --out DIR          build folder (default: build/switch_offset)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/switch_offset
spef=""
offsets=""
expect=""
jobs=2
database=""

verdict() {
  echo "SWITCH OFFSET $1"
  [[ $1 == PASS* ]] && exit 0
  exit 1
}

while (($#)); do
  case $1 in
    --offsets) offsets=$2; shift 2 ;;
    --spef) spef=$(realpath -m "$2"); shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --out) out=$(realpath -m "$2"); shift 2 ;;
    -*) verdict "FAIL unknown option $1" ;;
    *) database=$(realpath -m "$1"); shift ;;
  esac
done
[[ -n $database ]] || verdict "FAIL no database given"
[[ -n $spef ]] || spef=${database%.odb}.spef
[[ -n $offsets ]] || verdict "FAIL no offsets given"
[[ -z $expect || $expect == fail ]] || verdict "FAIL unknown --expect $expect"
[[ $jobs =~ ^[1-9][0-9]*$ ]] || verdict "FAIL --jobs $jobs is not a count"
for file in "$database" "$spef"; do
  [[ -f $file ]] || verdict "FAIL no file $file"
done
command -v openroad > /dev/null || verdict "FAIL openroad is not installed"
mkdir -p "$out"

# One session a mode and corner
sessions=()
for mode in full half; do
  for corner in slow fast; do
    sessions+=("$mode $corner")
  done
done
declare -A process
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  while (($(jobs -rp | wc -l) >= jobs)); do
    wait -n
  done
  SWITCH_OFFSET_ODB=$database SWITCH_OFFSET_SPEF=$spef SWITCH_OFFSET_MODE=$mode SWITCH_OFFSET_CORNER=$corner \
    SWITCH_OFFSET_PS=$offsets timeout 1800 openroad -exit -no_splash -threads 1 "$root/scripts/switch_offset.tcl" \
    > "$out/${mode}_$corner.log" 2>&1 &
  process[$session]=$!
done

failures=()
for session in "${sessions[@]}"; do
  read -r mode corner <<< "$session"
  log=$out/${mode}_$corner.log
  wait "${process[$session]}"
  status=$?
  grep -E '^(Switch offset|offset |  )' "$log" | sed "s/^/$mode $corner: /"
  line=$(grep -E '^SWITCH OFFSET (PASS|FAIL) mode' "$log")
  if [[ -z $line || ! ($status -eq 0 || $status -eq 1) ]]; then
    grep -E '^(SWITCH OFFSET FAIL|Error|\[ERROR)' "$log" | head -5
    verdict "FAIL the $mode $corner session did not finish (status $status, $log)"
  fi
  [[ $line == *PASS* ]] || failures+=("$mode at $corner")
done

if [[ -n $expect ]]; then
  ((${#failures[@]})) || verdict "FAIL the offsets $offsets passed in every mode and corner, expected a negative slack"
  verdict "PASS the offsets $offsets fail as they must ($(IFS=,; echo "${failures[*]}" | sed 's/,/, /g'))"
fi
((${#failures[@]} == 0)) || verdict "FAIL negative slack in $(IFS=,; echo "${failures[*]}" | sed 's/,/, /g')"
verdict "PASS offsets $offsets ps in full and half at SS and FF ($(basename "$database"))"
