#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: $0 BASE_DIR REVISION_DIR" >&2
  exit 2
fi
base=$(realpath "$1")
revision=$(realpath "$2")
for tree in "$base" "$revision"; do
  if [[ ! -d $tree/rtl ]]; then
    echo "$tree has no rtl folder" >&2
    exit 2
  fi
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
MODULES="bomarea_exu exu_lanepair exu_check"
CELL_LIBS="$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# PORT LISTS
# The three modules are elaborated as tops of one run with the hierarchy
# kept, so that none is renamed for its parameters. The clock gate and the
# bank macro come from the kit's views as black boxes. Each port becomes one
# line of module, name, direction and width.
port_list() {
  local tree=$1
  local lanes=$2
  local out=$3
  local script=""
  local tops=""
  local module
  local lib
  for lib in $CELL_LIBS; do
    script+="read_liberty -lib $lib; "
  done
  for module in $MODULES; do
    tops+=" --top $module"
  done
  script+="read_slang -D EXU_LANES=$lanes --keep-hierarchy$tops"
  script+=" $(cd "$tree" && python3 flow/synth/rtl_files.py bomarea_exu); "
  script+="tee -q -o $out.raw portlist $MODULES"
  if ! (cd "$tree" && yosys -q -l "$out.log" -p "$script" > /dev/null 2>&1); then
    echo "elaboration of $tree at LANES $lanes failed:" >&2
    grep -iE "error" "$out.log" | head -5 >&2
    return 1
  fi
  awk '
    $1 == "module" { module = $2; next }
    $1 == "input" || $1 == "output" || $1 == "inout" {
      split($2, range, /[\[:\]]/)
      width = range[2] - range[3]
      if (width < 0) width = -width
      print module, $3, $1, width + 1
    }
  ' "$out.raw" | sort > "$out"
}

# COMPARE
# Both LANES settings are compared, since the widths of the partition ports
# follow it.
status=0
for lanes in 2 1; do
  port_list "$base" "$lanes" "$work/base_$lanes"
  port_list "$revision" "$lanes" "$work/revision_$lanes"
  for module in $MODULES; do
    count_base=$(grep -c "^$module " "$work/base_$lanes" || true)
    count_revision=$(grep -c "^$module " "$work/revision_$lanes" || true)
    if [[ $count_base -eq 0 || $count_revision -eq 0 ]]; then
      echo "LANES $lanes $module: no ports found"
      status=1
    elif diff -q <(grep "^$module " "$work/base_$lanes") <(grep "^$module " "$work/revision_$lanes") > /dev/null; then
      echo "LANES $lanes $module: $count_base ports identical"
    else
      echo "LANES $lanes $module: ports differ (< base, > revision)"
      diff <(grep "^$module " "$work/base_$lanes") <(grep "^$module " "$work/revision_$lanes") | grep '^[<>]' | sed 's/^/    /' || true
      status=1
    fi
  done
done

if [[ $status -eq 0 ]]; then
  echo "PORTS IDENTICAL"
else
  echo "PORTS DIFFER"
fi
exit $status
