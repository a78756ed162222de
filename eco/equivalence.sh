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

# the base as release 1.1 must read it with SYNTAX set
expected=$work/expected_rtl
cp -r "$base" "$expected"
status_old="read_word = {29'd0, bs_end_q, error, halted};"
status_new="read_word = {28'd0, 1'b1, bs_end_q, error, halted};"
if [[ $(grep -cF "$status_old" "$expected/vdp_reg_bridge.sv") != 1 ]]; then
  echo "FAIL equivalence: the STATUS read word of the base is not where it is expected"
  exit 1
fi
sed -i "s/$status_old/$status_new/" "$expected/vdp_reg_bridge.sv"

# free: SYNTAX unconstrained, only the STATUS read word may differ
# cleared: SYNTAX tied to 0, against the base
# set: SYNTAX tied to 1, against the base with STATUS bit 3 set
declare -A gold=([free]=$base [cleared]=$base [set]=$expected)
declare -A tie=([free]="" [cleared]="1'b0" [set]="1'b1")
for run in free cleared set; do
  mkdir -p "$work/$run"
  file_list "${gold[$run]}" > "$work/$run/gold.f"
  file_list "$patched" > "$work/$run/gate.f"
  if [[ -n ${tie[$run]} ]]; then
    cat > "$work/$run/tie.ys" <<TIE
select -assert-count 1 w:u_cavlc.syntax_error_q %ci1 t:\$dff %i
delete w:u_cavlc.syntax_error_q %ci1 t:\$dff %i
connect -set u_cavlc.syntax_error_q ${tie[$run]}
TIE
  else
    : > "$work/$run/tie.ys"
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

for run in free cleared set; do
  dir=$work/$run
  if [[ $(cat "$dir/rc") != 0 || ! -f $dir/equiv_status.txt ]]; then
    report "FAIL equivalence $run: yosys did not finish, see $dir/yosys.log"
    continue
  fi
  unproven=$(grep -o 'Unproven \$equiv .*' "$dir/equiv_status.txt" | awk '{print $4 $5}' | sort)
  proven=$(grep -o 'Of those cells [0-9]* are proven' "$dir/equiv_status.txt" | awk '{print $4}')
  if [[ $run == free ]]; then
    if [[ $unproven == '\u_reg_bridge.read_word_gold[3]' ]]; then
      report "PASS equivalence free: $proven points equal, only the STATUS read word bit 3 differs"
    else
      report "FAIL equivalence free: unproven points other than the STATUS read word bit 3: $(echo ${unproven:-none})"
    fi
  elif [[ -z $unproven ]] && grep -q 'Equivalence successfully proven' "$dir/equiv_status.txt"; then
    report "PASS equivalence $run: $proven points equal with SYNTAX tied to ${tie[$run]}"
  else
    report "FAIL equivalence $run: unproven with SYNTAX tied to ${tie[$run]}: $(echo $unproven)"
  fi
done

# registers and ports, from the free run
dir=$work/free
if [[ -f $dir/gate_registers.txt ]]; then
  registers() {
    sed 's/^vdp\///; s/^\$driver\$//' "$1" | sort
  }
  added=$(comm -13 <(registers "$dir/gold_registers.txt") <(registers "$dir/gate_registers.txt") | tr '\n' ' ')
  removed=$(comm -23 <(registers "$dir/gold_registers.txt") <(registers "$dir/gate_registers.txt") | tr '\n' ' ')
  if [[ $added == 'u_cavlc.syntax_error_q ' && -z $removed ]]; then
    report "PASS registers: one added (u_cavlc.syntax_error_q), none removed"
  else
    report "FAIL registers: added [${added}] removed [${removed}]"
  fi
  if [[ $(cat "$dir/syntax_clock.txt") == vdp/clk ]]; then
    report "PASS clock: u_cavlc.syntax_error_q is clocked by clk, ungated"
  else
    report "FAIL clock: u_cavlc.syntax_error_q is clocked by [$(cat "$dir/syntax_clock.txt" | tr '\n' ' ')]"
  fi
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
