#!/usr/bin/env bash
# Proves a placed, scan-stitched netlist equal to the RTL with eqcheck.
# Words: top, RTL files, parameters (name value ...), placed .odb, synthesis
# stages folder, held inputs (name=value ...), removed output ports, work
# folder, Liberty files, threads. EQUIV_CLOCKS (default clk), EQUIV_RESETS
# (name=value ...) and EQUIV_BUDGET (seconds, default 900) may be set.
set -euo pipefail
top=$1 files=$2 params=$3 odb=$4 stages=$(echo $5) constants=$6 removed=$7 dir=$(echo $8) libs=$9 threads=${10}
tools=$(dirname "$(realpath "$0")")

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$dir/in"
dir=$(realpath "$dir")
rm -rf "$dir/in/stages" "$dir/in/net.v" "$dir/in/ref.v"
cp -r "$stages" "$dir/in/stages"

# NETLIST, scan outputs and taps taken off
DB_IN=$odb NET_OUT=$dir/in/net.v REMOVED_PORTS="$removed" \
  ${LAYPNR:-laypnr} -no_init -exit "$tools/hooks/write_netlist.tcl" > "$dir/netlist.log" 2>&1 \
  || { tail -20 "$dir/netlist.log"; exit 1; }

# REFERENCE
lib_words=() ; for lib in $libs; do lib_words+=(--lib "$lib"); done
param_words=() ; set -- $params ; while [ $# -ge 2 ]; do param_words+=(-G "$1=$2"); shift 2; done
port_words=() ; for port in $removed; do port_words+=(--remove-port "$port"); done
${GATESYN:-gatesyn} ref --top "$top" "${lib_words[@]}" "${param_words[@]}" "${port_words[@]}" \
  --findings "$dir/in/ref.findings" -o "$dir/in/ref.v" $files > "$dir/ref.log" 2>&1 \
  || { tail -20 "$dir/ref.log"; exit 1; }

# JOB
quoted_libs=$(for lib in $libs; do printf "'%s', " "$lib"; done)
held=$(for pair in $constants; do printf "%s: %s, " "${pair%%=*}" "${pair##*=}"; done)
clocks=$(for clock in ${EQUIV_CLOCKS:-clk}; do printf "'%s', " "$clock"; done)
# Registers of several clocks need eqcheck's pulse guard off.
extra=""
if [ $(echo ${EQUIV_CLOCKS:-clk} | wc -w) -gt 1 ]; then
  extra+="control_rule: off"$'\n'
fi
if [ -n "${EQUIV_RESETS:-}" ]; then
  resets=$(for pair in $EQUIV_RESETS; do printf "%s: %s, " "${pair%%=*}" "${pair##*=}"; done)
  extra+="reset: {${resets%, }}"$'\n'"reset_cycles: 16"$'\n'
fi
cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {${held%, }}
hints: ['in/stages']
threads: $threads
budget_wall_s: ${EQUIV_BUDGET:-900}
report_json: 'report.json'
${extra}
JOB

cd "$dir"
${EQCHECK:-eqcheck} --config job.yaml > equiv.log 2>&1 && status=0 || status=$?
tail -5 equiv.log
exit $status
