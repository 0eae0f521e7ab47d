#!/bin/bash
# Four-state reset check in Poppy

set -u
cd "$(dirname "$0")/.."

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$kit"/empty.v)
threads=${THREADS:-4}
variant=${1:-}
rtl_dir=${XCHECK_RTL:-rtl}
out_root=${XCHECK_OUT:-build/xcheck}

fail() {
  echo "xcheck: FAIL, $*"
  exit 1
}

# Check the arguments and inputs
case "$variant" in
  rtl)
    [ $# -eq 1 ] || fail "rtl takes no more arguments"
    ls "$rtl_dir"/*.sv > /dev/null 2>&1 || fail "no RTL in $rtl_dir"
    ;;
  netlist)
    [ $# -eq 3 ] || fail "usage: tools/xcheck.sh netlist TOP_NETLIST BANK_NETLIST"
    top_netlist=$2
    bank_netlist=$3
    for file in "$top_netlist" "$bank_netlist"; do
      [ -r "$file" ] || fail "cannot read $file"
    done
    ;;
  *)
    fail "usage: tools/xcheck.sh rtl | netlist TOP_NETLIST BANK_NETLIST"
    ;;
esac
for file in tb/gmvc_xcheck_tb.sv tb/macros/fakeram_256x64.v tb/macros/fakeram7_128x64.v "${models[@]}"; do
  [ -r "$file" ] || fail "cannot read $file"
done

out=$out_root/$variant
rm -rf "$out"
mkdir -p "$out"

# List the design
# The RTL's clock gate is a kit cell, so the kit's sequential models are read as a library there too.
# The kit models only the RVT cells. LVT and SLVT cells have the same functions, so their models
# are RVT copies renamed in the work folder, without the shared primitives that would be defined twice.
{
  if [ "$variant" = rtl ]; then
    ls "$rtl_dir"/*.sv
    echo "-v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  else
    echo "$bank_netlist"
    echo "$top_netlist"
    for model in "${models[@]}"; do
      echo "-v $model"
    done
    for vt in L SL; do
      cat "${models[@]}" | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
        | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$out/cells_$vt.v"
      echo "-v $out/cells_$vt.v"
    done
  fi
  echo tb/macros/fakeram_256x64.v
  echo tb/macros/fakeram7_128x64.v
  echo tb/gmvc_xcheck_tb.sv
} > "$out/files.f"

# Run in four states, with no specify blocks in the cell models
command=(poppy sim -f "$out/files.f" --top gmvc_xcheck_tb -nospecify --threads "$threads")
echo "xcheck: $variant: ${command[*]}"
"${command[@]}" > "$out/xcheck.log" 2>&1
status=$?
grep -E '^(xcheck:|ERROR|XCHECK)' "$out/xcheck.log"

if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/xcheck.log"; then
  fail "$variant, simulator exit $status, log in $out/xcheck.log"
fi
echo "xcheck: $variant PASS"
