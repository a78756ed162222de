#!/bin/bash
# usage: eco/equivalence.sh BASE_RTL_DIR PATCHED_RTL_DIR [WORK_DIR]
set -u
here=$(cd "$(dirname "$0")" && pwd)
if [[ $# -lt 2 || ! -f $1/vdp.sv || ! -f $2/vdp.sv ]]; then
  echo "FAIL equivalence: usage: $0 BASE_RTL_DIR PATCHED_RTL_DIR [WORK_DIR]"
  exit 1
fi
base=$(realpath "$1")
patched=$(realpath "$2")
work=$(realpath -m "${3:-$here/../build/eco/equivalence}")
rm -rf "$work"
mkdir -p "$work"

file_list() {
  echo "$1/vdp_pkg.sv"
  for file in "$1"/*.sv; do
    [[ $file == */vdp_pkg.sv ]] || echo "$file"
  done
  echo "$here/equivalence_cells.sv"
}

# replaces a line of the base copy, which must occur exactly as often as given
edit() {
  local file=$1 old=$2 new=$3 count=$4 text
  if [[ $(grep -cF -- "$old" "$file") != "$count" ]]; then
    echo "FAIL equivalence: [$old] is not where it is expected in the base's $(basename "$file")"
    exit 1
  fi
  text=$(<"$file")
  printf '%s\n' "${text//"$old"/"$new"}" > "$file"
}

# registers that the patches add, each on the ungated clk
added="u_cavlc.syntax_error_q u_cavlc.u_fifo.discard_q u_ref_fill.discard_q"

# the points that the patches change, as equiv_status names them
changed="u_reg_bridge.read_word[3] u_cavlc.u_fifo.push u_ref_fill.held[0] u_ref_fill.held[1]"
changed+=" u_core.slot_dest_q[21] u_core.slot_dest_q[22] u_core.slot_dest_q[23]"
for r in $(seq 1 31); do
  changed+=" u_core.u_scalar_regs.g_register[$r].u_gate.enable"
done
for r in $(seq 0 7); do
  changed+=" u_core.u_packed_regs.g_register[$r].u_gate.enable"
done

# the base with the changed points rewritten as the patches leave them
# low: the added registers at 0, so SYNTAX reads 0 and no port word is dropped
# high: the added registers at 1, so SYNTAX reads 1 and every port word is dropped
for run in low high; do
  cp -r "$base" "$work/base_$run"
  edit "$work/base_$run/vdp_scalar_regs.sv" ".enable      ((write & (write_index == 5'(r))) | reset)," \
    ".enable      (write & (write_index == 5'(r)))," 1
  edit "$work/base_$run/vdp_packed_regs.sv" ".enable      ((write & (write_index == 3'(r))) | reset)," \
    ".enable      (write & (write_index == 3'(r)))," 1
  edit "$work/base_$run/vdp_core.sv" "slot_dest_q[8] <= {pd[2:1], 1'b1};" "slot_dest_q[8] <= pd + 3'd1;" 1
done
edit "$work/base_high/vdp_reg_bridge.sv" "read_word = {29'd0, bs_end_q, error, halted};" \
  "read_word = {28'd0, 1'b1, bs_end_q, error, halted};" 1
edit "$work/base_high/vdp_bs_fifo.sv" "assign push = valid_q & offered_q;" "assign push = 1'b0;" 1
edit "$work/base_high/vdp_ref_fill.sv" "{1'b0, valid_q & offered_q}" "2'd0" 1

# free: the patched copy as it is, against the unchanged base
declare -A gold=([free]=$base [low]=$work/base_low [high]=$work/base_high)
declare -A tie=([free]="" [low]="1'b0" [high]="1'b1")
for run in free low high; do
  mkdir -p "$work/$run"
  file_list "${gold[$run]}" > "$work/$run/gold.f"
  file_list "$patched" > "$work/$run/gate.f"
  : > "$work/$run/tie.ys"
  if [[ -n ${tie[$run]} ]]; then
    for register in $added; do
      cat >> "$work/$run/tie.ys" <<TIE
select -assert-count 1 w:$register %ci1 t:\$dff %i
delete w:$register %ci1 t:\$dff %i
connect -set $register ${tie[$run]}
TIE
    done
  fi
  (cd "$work/$run" && timeout 600 yosys -q -l yosys.log "$here/equivalence.ys" > /dev/null 2>&1
   echo $? > rc) &
done
wait

result=0
report() {
  echo "$1"
  [[ $1 == PASS* ]] || result=1
}

for run in free low high; do
  dir=$work/$run
  if [[ $(cat "$dir/rc") != 0 || ! -f $dir/equiv_status.txt ]]; then
    report "FAIL equivalence $run: yosys did not finish, see $dir/yosys.log"
    continue
  fi
  unproven=$(grep -o 'Unproven \$equiv .*' "$dir/equiv_status.txt" \
    | awk '{name = $4; if ($5 ~ /^\[/) name = name $5; sub(/^\\/, "", name); sub(/_gold/, "", name); print name}' \
    | sort -u)
  proven=$(grep -o 'Of those cells [0-9]* are proven' "$dir/equiv_status.txt" | awk '{print $4}')
  if [[ $run == free ]]; then
    extra=$(comm -23 <(echo "$unproven") <(tr ' ' '\n' <<< "$changed" | sort) | tr '\n' ' ')
    missing=$(comm -13 <(echo "$unproven") <(tr ' ' '\n' <<< "$changed" | sort) | tr '\n' ' ')
    if [[ -z $extra && -z $missing ]]; then
      report "PASS equivalence free: $proven points equal, only the $(wc -w <<< "$changed") changed points differ"
    else
      report "FAIL equivalence free: unproven beyond the changed points [${extra}], changed points proven [${missing}]"
    fi
  elif [[ -z $unproven ]] && grep -q 'Equivalence successfully proven' "$dir/equiv_status.txt"; then
    report "PASS equivalence $run: $proven points equal with the added registers tied to ${tie[$run]}"
  else
    report "FAIL equivalence $run: unproven with the added registers tied to ${tie[$run]}: $(echo $unproven)"
  fi
done

# registers, clocks and ports, from the free run
dir=$work/free
if [[ -f $dir/gate_registers.txt ]]; then
  registers() {
    sed 's/^vdp\///; s/^\$driver\$//' "$1" | sort
  }
  found=$(comm -13 <(registers "$dir/gold_registers.txt") <(registers "$dir/gate_registers.txt") | tr '\n' ' ')
  removed=$(comm -23 <(registers "$dir/gold_registers.txt") <(registers "$dir/gate_registers.txt") | tr '\n' ' ')
  if [[ $found == "$(tr ' ' '\n' <<< "$added" | sort | tr '\n' ' ')" && -z $removed ]]; then
    report "PASS registers: $(wc -w <<< "$added") added ($added), none removed"
  else
    report "FAIL registers: added [${found}] removed [${removed}]"
  fi
  for register in $added; do
    clock=$(cat "$dir/clock_$register.txt" 2> /dev/null | tr '\n' ' ')
    if [[ $clock == 'vdp/clk ' ]]; then
      report "PASS clock: $register is clocked by clk, ungated"
    else
      report "FAIL clock: $register is clocked by [$clock]"
    fi
  done
  if cmp -s "$dir/gold_ports.txt" "$dir/gate_ports.txt"; then
    report "PASS ports: unchanged"
  else
    report "FAIL ports: the port list differs"
  fi
else
  report "FAIL registers: no register list"
fi

if [[ $result == 0 ]]; then
  echo "PASS equivalence"
else
  echo "FAIL equivalence"
fi
exit $result
