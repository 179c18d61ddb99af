#!/usr/bin/env bash
# Four-state Icarus run: no control output of oxeye_lsr may be unknown after reset.
# With --undriven-reset, rst_core_n is left floating and the run must fail. --source names a patched copy of the
# sources (design.json, rtl/ and tb/) to run instead of the checkout's, and --out its build folder.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$root
out=$root/build/tb/xcheck
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
defines=()
undriven=""
while (($#)); do
  case $1 in
    --undriven-reset) defines+=(-DXCHECK_UNDRIVEN_RESET); undriven=-undriven; shift ;;
    --source) source_dir=$(realpath -m "$2"); shift 2 ;;
    --out) out=$(realpath -m "$2"); shift 2 ;;
    *) echo "XCHECK FAIL: unknown option $1"; exit 1 ;;
  esac
done
out=$out$undriven
tb=$source_dir/tb
[[ -f $source_dir/design.json ]] || { echo "XCHECK FAIL: no design.json in $source_dir"; exit 1; }
mkdir -p "$out"
cd "$root"

# RTL files as the sign-off design lists them, from the project's root
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$source_dir/design.json")
for file in "${rtl[@]}" "$tb"/macros/*.sv; do
  [[ -f $file ]] || { echo "XCHECK FAIL: missing $file"; exit 1; }
done

# A copy of the sources must list its own RTL, never the checkout's.
if [[ $source_dir != "$root" ]]; then
  for file in "${rtl[@]}"; do
    [[ $(realpath "$file") == "$source_dir"/* ]] || { echo "XCHECK FAIL: $file is not in $source_dir"; exit 1; }
  done
fi

# The kit ships RVT models only. LVT and SLVT cells named in the RTL have the same function,
# so their models are the RVT ones under the other suffix, written to the build folder.
vt_models=$out/cells_vt.v
: > "$vt_models"
for cell in $(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_(L|SL)\b' "${rtl[@]}" | sort -u); do
  base=${cell%_*}_R
  awk -v base="$base" -v cell="$cell" '
    $1 == "module" && $2 ~ "^"base"[ (]*" { copy = 1; sub(base, cell) }
    copy { print }
    copy && $1 == "endmodule" { copy = 0 }
  ' "$cells"/*.v >> "$vt_models"
  grep -q "module $cell" "$vt_models" || { echo "XCHECK FAIL: no kit model for $cell"; exit 1; }
done

iverilog -g2012 "${defines[@]}" -s oxeye_lsr_xcheck_tb -o "$out/xcheck.vvp" \
  "${rtl[@]}" "$tb"/macros/*.sv "$cells"/asap7sc7p5t_*.v "$vt_models" "$tb"/oxeye_lsr_xcheck_tb.sv \
  > "$out/build.log" 2>&1 || { grep -i 'error' "$out/build.log" | head -20; echo "XCHECK FAIL: build"; exit 1; }
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
grep -E '^XCHECK' "$out/run.log" || true
grep -q '^XCHECK PASS' "$out/run.log"
