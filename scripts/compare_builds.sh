#!/bin/bash
# compare_builds.sh FIRST SECOND STAGE... : the same stages of two build folders, each database
# written out as DEF and each stage log without its run times; exits 1 on any difference
set -u
first=$1 second=$2
shift 2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

cat > "$work/def.tcl" <<'TCL'
read_db $::env(COMPARE_DB)
write_def $::env(COMPARE_DEF)
TCL

for stage in "$@"; do
  for side in first second; do
    folder=${!side}
    if [ ! -f "$folder/$stage.odb" ] || [ ! -f "$folder/logs/$stage.log" ]; then
      echo "$stage: $folder/$stage.odb or its log is missing"
      status=1
      continue 2
    fi
    COMPARE_DB=$folder/$stage.odb COMPARE_DEF=$work/$side.def \
      openroad -no_init -exit "$work/def.tcl" > "$work/$side.log" 2>&1 &
  done
  wait
  if [ ! -s "$work/first.def" ] || [ ! -s "$work/second.def" ]; then
    echo "$stage: no DEF written"
    status=1
    continue
  fi

  # the logs differ in run times, and the tree builder lists its roots in no fixed order
  differing_def=$(diff "$work/first.def" "$work/second.def" | grep -c '^[<>]')
  differing_log=$(diff <(grep -v -i -E 'seconds|elapsed|memory|runtime|time|CTS-0001' "$first/logs/$stage.log") \
    <(grep -v -i -E 'seconds|elapsed|memory|runtime|time|CTS-0001' "$second/logs/$stage.log") | grep -c '^[<>]')
  if [ "$differing_def" -eq 0 ] && [ "$differing_log" -eq 0 ]; then
    echo "$stage: same"
  else
    echo "$stage: DIFFERENT, $differing_def DEF lines and $differing_log log lines"
    status=1
  fi
  rm -f "$work/first.def" "$work/second.def"
done
exit $status
