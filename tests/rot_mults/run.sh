#!/bin/bash
set -u

value=${1:?usage: run.sh ROT_MULTS FOLDER}
work=${2:?usage: run.sh ROT_MULTS FOLDER}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
jobs=${ROT_MULTS_JOBS:-2}
patch_file=${ROT_MULTS_PATCH:-}
started=$(date +%s)
cd "$root"

fail() {
  echo "rot_mults $value: FAIL, $1"
  exit 1
}

# a step that ends in a time-out or an error stops the run
step() {
  local seconds=$1
  local what=$2
  local log=$3
  shift 3
  timeout "$seconds" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 124 ]; then
    fail "$what timed out after $seconds s, see $log"
  elif [ $status -ne 0 ]; then
    fail "$what exited with $status: $(grep -m1 -i error "$log" | cut -c1-200), see $log"
  fi
}

mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
rm -rf "$work/rtl" "$work/cases" "$work/obj" "$work"/*.log "$work/substitutions.txt"

# files, clock and runs of the sign-off bench
settings=$(python3 -c 'import json
design = json.load(open("design.json"))
print(" ".join(design["files"]))
print(" ".join(design["bench"]["files"]))
print(design["bench"]["top"], design["clocks"][0]["period_ns"])
print("\n".join(design["bench"]["plusargs"]))') || fail "design.json cannot be read"
design_files=$(sed -n 1p <<< "$settings")
bench_files=$(sed -n 2p <<< "$settings")
read -r bench_top period <<< "$(sed -n 3p <<< "$settings")"
mapfile -t runs < <(sed -n '4,$p' <<< "$settings")
[ ${#runs[@]} -gt 0 ] || fail "design.json lists no bench run"

# copy of the RTL with its own ROT_MULTS
sources=()
for file in $design_files; do
  mkdir -p "$work/$(dirname "$file")"
  cp "$file" "$work/$file" || fail "cannot copy $file"
  sources+=("$work/$file")
done
[ -f "$work/rtl/stap_pkg.sv" ] || fail "rtl/stap_pkg.sv is not among the design files"
sed -E "s/^( *parameter int ROT_MULTS = )[0-9]+;/\1$value;/w $work/substitutions.txt" rtl/stap_pkg.sv > "$work/rtl/stap_pkg.sv"
count=$(wc -l < "$work/substitutions.txt")
[ "$count" -eq 1 ] || fail "$count substitutions of ROT_MULTS in rtl/stap_pkg.sv where exactly 1 is required"
echo "rot_mults $value: $(sed 's/^ *//' "$work/substitutions.txt")"

if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  patch -s --fuzz=0 -d "$work" -p1 < "$patch_file" > "$work/patch.log" 2>&1 || fail "$patch_file does not apply to the copy, see $work/patch.log"
  echo "rot_mults $value: $patch_file applied to the copy"
fi

step 300 "vector generation" "$work/vectors.log" \
  python3 model/gen_cases.py --rot-mults "$value" --out "$work/cases"

# kit SRAM views and the clock gate cell, as the sign-off bench models them
sram_views=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=()
for view in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  [ -f "$sram_views/$view.v" ] || fail "no $view.v in $sram_views"
  models+=("$sram_views/$view.v")
done
models+=("$root/tests/formal/clock_gate_cell.sv")

bench=()
for file in $bench_files; do
  [ -f "$file" ] || fail "no bench file $file"
  bench+=("$root/$file")
done

# bench build with the sign-off bench's Verilator options
step 900 "verilator" "$work/build.log" \
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
  --prefix Vbench --top-module "$bench_top" -o bench --x-initial unique --x-assign unique \
  --output-groups "$jobs" --output-split-cfuncs 1000 -I"$work/rtl" "${models[@]}" "${sources[@]}" "${bench[@]}"
step 900 "bench compile" "$work/compile.log" \
  env MAKEFLAGS= make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=
[ -x "$work/obj/bench" ] || fail "no bench program in $work/obj"
echo "rot_mults $value: bench built in $(( $(date +%s) - started )) s"

# A run passes only on BENCH PASS as its last line, with no BENCH FAIL and no simulator error.
run_seconds=120
failures=0
for plusargs in "${runs[@]}"; do
  name=$(sed 's/+//g; s/ /,/g' <<< "$plusargs")
  log=$work/run.$name.log
  timeout "$run_seconds" prlimit --fsize=50000000 --core=0 --stack=1000000000 "$work/obj/bench" +verilator+seed+1 \
    $plusargs "+cases=$work/cases" "+period_ns=$period" > "$log" 2>&1
  status=$?
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -1)
  problem=$(grep -m1 -E 'BENCH FAIL|^%Error|^%Fatal|^%Warning.*readmem' "$log")
  if [ $status -eq 124 ]; then
    result="timed out after $run_seconds s"
  elif [ -n "$problem" ]; then
    result=$problem
  elif [ $status -ne 0 ]; then
    result="the bench exited with $status"
  elif [ "$last" != "BENCH PASS" ]; then
    result="the last line is '$last', not BENCH PASS"
  else
    printf 'ok    %s %-26s BENCH PASS\n' "$value" "$name"
    continue
  fi
  printf 'FAIL  %s %-26s %s, see %s\n' "$value" "$name" "$result" "$log"
  failures=$((failures + 1))
done

seconds=$(( $(date +%s) - started ))
[ $failures -eq 0 ] || fail "$failures of ${#runs[@]} bench runs failed, $seconds s"
echo "rot_mults $value: PASS, ${#runs[@]} bench runs in $seconds s"
