#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${FORMAL_DIR:-$root/build/formal}
mkdir -p "$work"
work=$(cd "$work" && pwd)

# sources, and one patched copy per mutant with its module renamed
rm -rf "$work/src"
mkdir -p "$work/src"
cp "$root"/rtl/*.sv "$here"/*.sv "$work/src/"
cp "$here"/*.sby "$work/"

for patch in "$here"/*.patch; do
  name=$(basename "$patch" .patch)
  mkdir -p "$work/src/$name/rtl"
  cp "$root"/rtl/*.sv "$work/src/$name/rtl/"
  if ! patch -s -d "$work/src/$name" -p1 < "$patch"; then
    echo "FAIL  $name: patch does not apply to rtl/"
    exit 1
  fi
  file=$(sed -n 's|^+++ b/rtl/||p' "$patch")
  module=$(basename "$file" .sv)
  sed "s/^module $module\b/module ${module}_mutant/" "$work/src/$name/rtl/$file" > "$work/src/$name/$file"
done

# the weight gate enable as the top level writes it, original and patched
enable_module() {
  local line
  line=$(grep -m1 '^ *assign weight_enable = ' "$1") || return 1
  echo "module $2 (input logic clk_rst_n, weight_open, output logic weight_enable);"
  echo "$line"
  echo "endmodule"
}

if ! enable_module "$root/rtl/stap_top.sv" weight_enable_original > "$work/src/weight_enable_original.sv"; then
  echo "FAIL  no weight_enable assignment in rtl/stap_top.sv"
  exit 1
fi

for name in weight_gate_open weight_gate_closed; do
  if ! enable_module "$work/src/$name/rtl/stap_top.sv" weight_enable_mutant > "$work/src/$name/weight_enable.sv"; then
    echo "FAIL  no weight_enable assignment in the $name copy"
    exit 1
  fi
done

# SRAM views of the kit, read only for the ports of the macros in the top level proof
sram_views=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for view in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  if ! cp "$sram_views/$view.v" "$work/src/"; then
    echo "FAIL  no $view.v in $sram_views"
    exit 1
  fi
done

# Each proof task must end in PASS and each negative task in FAIL. Anything else, an error,
# a time-out or an unknown, counts as a failure of the check.
failures=0
runs=0

run() {
  local job=$1
  local task=$2
  local expected=$3
  local status
  local seconds

  runs=$((runs + 1))
  rm -rf "$work/${job}_$task"
  (cd "$work" && sby -f "$job.sby" "$task" > "$work/${job}_$task.log" 2>&1)
  status=$(cut -d' ' -f1 "$work/${job}_$task/status" 2>/dev/null)
  seconds=$(cut -d' ' -f3 "$work/${job}_$task/status" 2>/dev/null)
  if [ "$status" = "$expected" ]; then
    printf 'ok    %-16s %-8s %s as required, %s s\n' "$job" "$task" "$status" "${seconds:-?}"
  else
    printf 'FAIL  %-16s %-8s %s where %s is required, see %s\n' "$job" "$task" "${status:-no status}" "$expected" "$work/${job}_$task.log"
    failures=$((failures + 1))
  fi
}

for job in rstore_read rotator_read weights_control qrd_spacing weights_open weights_gate chirp_set qrd_set train_half qrd_busy weights_extra; do
  run "$job" proof PASS
  run "$job" negative FAIL
done

if [ "$failures" -ne 0 ]; then
  echo "survivor proofs: $failures of $runs runs failed"
  exit 1
fi
echo "survivor proofs: all $runs runs as required"
