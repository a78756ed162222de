#!/bin/bash
# usage: tests/scan/run.sh <netlist.v or .odb> [scan_chains.txt] [work_dir]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
design=$(realpath -m "${1:-}")
report=${2:-}
work=$(realpath -m "${3:-$root/build/checks/scan}")
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$work"
if [[ ! -f $design ]]; then
  echo "FAIL scan: no netlist '$design'"
  exit 1
fi

# netlist without physical-only cells
netlist=$design
if [[ $design == *.odb ]]; then
  netlist=$work/scan_netlist.v
  cat >"$work/write_netlist.tcl" <<TCL
read_db $design
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
TCL
  if ! openroad -exit -no_init -no_splash "$work/write_netlist.tcl" >"$work/write_netlist.log" 2>&1; then
    cat "$work/write_netlist.log"
    echo "FAIL scan: cannot write a netlist from $design"
    exit 1
  fi
fi

# combinational cells from the kit's Liberty, the scan flop and clock gate from tests/scan/cells.v
script=$work/cells.ys
: >"$script"
for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib.gz; do
  zcat "$lib" >"$work/$(basename "$lib" .gz)" || exit 1
  echo "read_liberty -ignore_miss_func -overwrite $work/$(basename "$lib" .gz)" >>"$script"
done
echo "write_verilog -noattr $work/cells_liberty.v" >>"$script"
if ! yosys -q "$script" >"$work/cells.log" 2>&1; then
  cat "$work/cells.log"
  echo "FAIL scan: cell models"
  exit 1
fi

flops=$(grep -cE '^ *SDFHx[0-9]_ASAP7_75t_' "$netlist")
if [[ $flops -eq 0 ]]; then
  echo "FAIL scan: no scan flop in $netlist"
  exit 1
fi
arguments=(+max_cycles=$((flops + 100)))
if [[ -n $report ]]; then
  if [[ ! -f $report ]]; then
    echo "FAIL scan: no chain report '$report'"
    exit 1
  fi
  longest=0
  while read -r word chain clock length rest; do
    if [[ $word == chain ]]; then
      arguments+=(+length$chain=$length)
      ((length > longest)) && longest=$length
    fi
  done <"$report"
  arguments[0]=+max_cycles=$((longest + 100))
fi
echo "netlist $netlist, $flops scan flops"

if ! iverilog -g2012 -o "$work/vdp_scan.vvp" -s vdp_scan_tb "$root/tests/scan/cells.v" "$netlist" "$work/cells_liberty.v" \
    "$root"/tb/models/*.sv "$root/tests/scan/vdp_scan_tb.sv" >"$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "FAIL scan: compile"
  exit 1
fi
vvp -n "$work/vdp_scan.vvp" "${arguments[@]}" | tee "$work/run.log"
status=${PIPESTATUS[0]}
if [[ $status -ne 0 ]] || ! grep -qx 'PASS scan' "$work/run.log" || grep -q '^FAIL' "$work/run.log"; then
  exit 1
fi
