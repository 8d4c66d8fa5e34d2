#!/usr/bin/env bash
# Every register is cut into a state input and a next-state output named after its
# instance, and ABC proves the two cut netlists combinationally (&cec). Equal names, equal
# start values and equal next-state and output functions make the netlists sequentially
# equivalent. Option -s keeps the registers and runs dsec instead, for netlists whose
# register names differ. Exit status 0 is equivalent, 1 different, 2 anything else.
# usage: netlist_equiv.sh [-s] -w work_dir -l "cell libs" -m "macro libs" routed.v synthesized.v
set -uo pipefail

usage="usage: $0 [-s] -w work_dir -l cell_libs -m macro_libs routed.v synthesized.v"
here=$(cd "$(dirname "$0")" && pwd)
work=""
cell_libs=""
macro_libs=""
engine=cec
while getopts "sw:l:m:" option; do
  case $option in
    s) engine=dsec ;;
    w) work=$OPTARG ;;
    l) cell_libs=$OPTARG ;;
    m) macro_libs=$OPTARG ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -ne 2 ] || [ -z "$work" ] || [ -z "$cell_libs" ] || [ -z "$macro_libs" ]; then
  echo "$usage" >&2
  exit 2
fi
routed=$1
synthesized=$2

for file in "$routed" "$synthesized" $cell_libs $macro_libs "$here/netlist_equiv_cells.v"; do
  [ -s "$file" ] || { echo "netlist_equiv: missing input $file" >&2; exit 2; }
done
mkdir -p "$work"
rm -f "$work"/*.aig "$work"/*.map "$work"/*.ports "$work"/abc.log

# cell models
script="read_verilog $here/netlist_equiv_cells.v
proc"
for lib in $macro_libs; do script+=$'\n'"read_liberty -lib $lib"; done
for lib in $cell_libs; do script+=$'\n'"read_liberty -nooverwrite $lib"; done

# Both netlists are read into one session, so that the shared port, macro pin and
# register names come out in the same order in both AIGER files.
for design in routed synthesized; do
  [ $design = routed ] && netlist=$routed || netlist=$synthesized
  script+="
read_verilog $netlist
rename dcu $design
delete $design/t:FILLER* $design/t:DECAP* $design/t:TAPCELL*"
done

script+="
hierarchy -check
flatten -noscopeinfo"

# One-clock abstraction: the register domains of clk and pclk correspond one to one in
# the two netlists, so both clocks are tied high and every register steps each cycle
# unless its clock gate holds it. Scan is held off and scan_out left out.
for design in routed synthesized; do
  script+="
cd $design
delete -input clk pclk scan_en
delete -output scan_out
connect -nounset -set clk 1'b1
connect -nounset -set pclk 1'b1
connect -nounset -set scan_en 1'b0
cd"
done

# macro outputs become free inputs, macro inputs are compared
script+="
expose -evert routed/t:fakeram* synthesized/t:fakeram*"

if [ $engine = cec ]; then
  script+="
expose -input routed/w:*.state synthesized/w:*.state
expose routed/w:*.next synthesized/w:*.next
delete routed/t:\$ff synthesized/t:\$ff"
fi

script+="
check -assert
setundef -zero
setundef -init -zero
opt -fast
techmap
opt -fast
aigmap
opt_clean
design -save both"

for design in routed synthesized; do
  script+="
design -load both
hierarchy -top $design
stat
write_aiger -symbols -map $work/$design.map $work/$design.aig"
done

printf '%s\n' "$script" > "$work/netlists.ys"
echo "netlist_equiv: reading $routed and $synthesized"
if ! yosys -l "$work/yosys.log" -q "$work/netlists.ys" > /dev/null 2>&1; then
  grep -m 5 'ERROR' "$work/yosys.log" >&2
  echo "netlist_equiv: yosys failed, see $work/yosys.log" >&2
  exit 2
fi

# ABC pairs inputs and outputs by position
for design in routed synthesized; do
  grep -E '^(input|output) ' "$work/$design.map" > "$work/$design.ports"
done
if ! cmp -s "$work/routed.ports" "$work/synthesized.ports"; then
  echo "netlist_equiv: the two AIGER files differ in their inputs or outputs" >&2
  diff "$work/routed.ports" "$work/synthesized.ports" | head -20 >&2
  exit 2
fi
registers=$(grep -c '^input .*\.state$' "$work/routed.ports")
echo "netlist_equiv: $(grep -c '^input' "$work/routed.ports") inputs and" \
  "$(grep -c '^output' "$work/routed.ports") outputs named alike, $registers of them register states"

if [ $engine = cec ]; then
  commands="&r $work/routed.aig; &ps; &r $work/synthesized.aig; &ps; &r $work/routed.aig; &cec -v $work/synthesized.aig"
else
  commands="read $work/routed.aig; print_stats; read $work/synthesized.aig; print_stats; dsec -n -v $work/routed.aig $work/synthesized.aig"
fi
yosys-abc -c "$commands" > "$work/abc.log" 2>&1
status=$?
grep -E '(i/o|and) +=|^Networks are|^Disproved|^Output ' "$work/abc.log" | sed 's/\x1b\[[0-9;]*m//g'

if [ $status -ne 0 ]; then
  echo "netlist_equiv: yosys-abc ended with status $status, see $work/abc.log" >&2
  exit 2
fi
if grep -q '^Networks are equivalent' "$work/abc.log"; then
  echo "netlist_equiv: EQUIVALENT"
  exit 0
fi
if grep -q '^Networks are NOT EQUIVALENT' "$work/abc.log"; then
  output=$(sed -n 's/.*output of the miter (zero-based number \([0-9]*\)).*/\1/p' "$work/abc.log" | head -1)
  if [ -n "$output" ]; then
    echo "netlist_equiv: first differing output: $(awk -v n="$output" '$1 == "output" && $2 == n {print $4}' "$work/routed.ports")"
  fi
  echo "netlist_equiv: NOT EQUIVALENT, see $work/abc.log"
  exit 1
fi
echo "netlist_equiv: undecided, see $work/abc.log" >&2
exit 2
