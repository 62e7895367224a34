#!/usr/bin/env bash
# Proves a placed, scan-stitched netlist equal to the RTL with eqcheck.
# Words: top, RTL files, parameters (name value ...), placed .odb, synthesis
# stages folder, held inputs (name=value ...), removed output ports, work
# folder, Liberty files, threads. EQUIV_CLOCKS (default clk), EQUIV_RESETS
# (name=value ...) and EQUIV_BUDGET (seconds, default 900) may be set.
# Exit 0 equal, 1 a difference found, 2 no verdict (budget, refused input,
# crash).
set -euo pipefail
top=$1 files=$2 params=$3 odb=$4 stages=$(echo $5) constants=$6 removed=$7 dir=$(echo $8) libs=$9 threads=${10}
tools=$(dirname "$(realpath "$0")")
synthesis=$(dirname "$stages")/synth.v

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$dir/in"
dir=$(realpath "$dir")
rm -rf "$dir/in/stages" "$dir/in/net.v" "$dir/in/ref.v" "$dir/in/synth.v"
cp -r "$stages" "$dir/in/stages"

# NETLISTS, scan outputs and taps taken off
DB_IN=$odb NET_OUT=$dir/in/net.v REMOVED_PORTS="$removed" \
  ${LAYPNR:-laypnr} -no_init -exit "$tools/hooks/write_netlist.tcl" > "$dir/netlist.log" 2>&1 \
  || { tail -20 "$dir/netlist.log"; echo "EQUIV FAIL: no netlist"; exit 2; }

# A removed port of the synthesis netlist stays as a wire of the module.
test -s "$synthesis" || { echo "EQUIV FAIL: no $synthesis"; exit 2; }
REMOVED_PORTS="$removed" perl -0777 -pe '
  for my $port (split " ", $ENV{REMOVED_PORTS}) {
    s{^(module\s+\w+\s*\()(.*?)(\);)}{my ($open, $list, $close) = ($1, $2, $3);
      $list =~ s/\s*\b\Q$port\E\b\s*,// or $list =~ s/,\s*\b\Q$port\E\b//; "$open$list$close"}mse;
    s{^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\Q$port\E\s*;)}{$1wire$2}m;
  }' "$synthesis" > "$dir/in/synth.v"

# REFERENCE
lib_words=() ; for lib in $libs; do lib_words+=(--lib "$lib"); done
param_words=() ; set -- $params ; while [ $# -ge 2 ]; do param_words+=(-G "$1=$2"); shift 2; done
port_words=() ; for port in $removed; do port_words+=(--remove-port "$port"); done
${GATESYN:-gatesyn} ref --top "$top" "${lib_words[@]}" "${param_words[@]}" "${port_words[@]}" \
  --findings "$dir/in/ref.findings" -o "$dir/in/ref.v" $files > "$dir/ref.log" 2>&1 \
  || { tail -20 "$dir/ref.log"; echo "EQUIV FAIL: no reference"; exit 2; }

# gatesyn took every x of the RTL (a case with no match, a read past the
# end of an array) as any value that serves, so the proof does too. Under
# golden_x: free no job on the top found a relation within its budget.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$dir/in/ref.findings"; then
  golden_x=dont_care
fi

# JOBS
# A fifth of the budget for the layout's job and the rest for the RTL's, less
# the two hard stops' margins, so the whole run ends within the budget.
budget=${EQUIV_BUDGET:-900}
layout_budget=$(( budget / 5 ))
rtl_budget=$(( budget - layout_budget - 60 ))
quoted_libs=$(for lib in $libs; do printf "'%s', " "$lib"; done)
held=$(for pair in $constants; do printf "%s: %s, " "${pair%%=*}" "${pair##*=}"; done)
clocks=$(for clock in ${EQUIV_CLOCKS:-clk}; do printf "'%s', " "$clock"; done)
common="liberty_files: [${quoted_libs%, }]
clock: [${clocks%, }]
constants: {${held%, }}
threads: $threads"
# Registers of several clocks need eqcheck's pulse guard off.
if [ $(echo ${EQUIV_CLOCKS:-clk} | wc -w) -gt 1 ]; then
  common+=$'\n'"control_rule: off"
fi
resets=""
if [ -n "${EQUIV_RESETS:-}" ]; then
  resets=$(for pair in $EQUIV_RESETS; do printf "%s: %s, " "${pair%%=*}" "${pair##*=}"; done)
  resets="reset: {${resets%, }}"$'\n'"reset_cycles: 16"
fi

# LAYOUT AGAINST SYNTHESIS
# Registers keep their synthesis names through the layout, so the netlists
# are compared register by register and a changed gate shows at once. One
# job of the RTL against the layout of a metal-only ECO found no relation
# within 720 s. The scan mux before a reset synchronizer's second flop
# counts as a pulse even with scan_enable held (the slice's bist_rst), so
# this job runs without the pulse guard.
layout_guard=""
if ! grep -q '^control_rule' <<< "$common"; then
  layout_guard="control_rule: off"
fi
cat > "$dir/job_layout.yaml" <<JOB
input_paths: ['in/synth.v', 'in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
registers: paired
$common
$layout_guard
budget_wall_s: $layout_budget
report_json: 'report_layout.json'
JOB

# RTL AGAINST SYNTHESIS
cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
mode: replace
golden_x: $golden_x
coarse_cells: true
hints: ['in/stages']
$common
$resets
budget_wall_s: $rtl_budget
report_json: 'report.json'
JOB

# RUNS
# Each run stops hard shortly after eqcheck's own budget, so that a hung run
# fails too. Only exit 0 with a report that says so passes.
cd "$dir"
verdict() {
  local job=$1 log=$2 report=$3 limit=$4 status=0
  rm -f "$report"
  timeout $(( limit + 30 )) ${EQCHECK:-eqcheck} --config "$job" > "$log" 2>&1 || status=$?
  grep -E '\] (diagnosis|Verdict):' "$log" | tail -8 || true
  if [ $status = 0 ] && grep -q '"verdict":"EQUIVALENT"' "$report"; then
    return 0
  fi
  [ $status = 1 ] && return 1
  echo "no verdict: exit $status within $limit s"
  return 2
}

status=0
verdict job_layout.yaml equiv_layout.log report_layout.json $layout_budget || status=$?
case $status in
  0) echo "EQUIV layout: equal to the synthesis of $top, register by register" ;;
  1) echo "EQUIV FAIL: the layout of $top differs from its synthesis"; exit 1 ;;
  *) echo "EQUIV FAIL: no verdict on the layout of $top against its synthesis"; exit 2 ;;
esac

verdict job.yaml equiv.log report.json $rtl_budget || status=$?
case $status in
  0) echo "EQUIV PASS: the layout of $top equal to the RTL" ;;
  1) echo "EQUIV FAIL: the synthesis of $top differs from the RTL"; exit 1 ;;
  *) echo "EQUIV FAIL: no verdict on the synthesis of $top against the RTL"; exit 2 ;;
esac
