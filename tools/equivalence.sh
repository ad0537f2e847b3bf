#!/bin/bash
# Equivalence of a netlist with its RTL
set -euo pipefail

# Read the words
declare -A setting=([budget]=600 [threads]=6 [constants]="" [remove]="" [hints]="" [resets]="" [reset_cycles]=4)
for word in "$@"; do
    setting[${word%%=*}]=${word#*=}
done
for name in top work netlist rtl libs clocks; do
    if [[ -z ${setting[$name]:-} ]]; then
        echo "equivalence.sh: $name= is missing" >&2
        exit 2
    fi
done

# Work in the real folder, since the checker refuses links and inputs beside its job
mkdir -p "${setting[work]}"
work=$(realpath "${setting[work]}")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "equivalence.sh: ${setting[netlist]} against the RTL of ${setting[top]} in $work"

# Write the reference from the RTL, without the ports that the check leaves out
lib_words=()
for lib in ${setting[libs]}; do
    lib_words+=(--lib "$lib")
done
remove_words=()
for port in ${setting[remove]}; do
    remove_words+=(--remove-port "$port")
done
gatesyn ref --top "${setting[top]}" "${lib_words[@]}" "${remove_words[@]}" \
    --findings "$work/in/reference.findings" -o "$work/in/reference.v" ${setting[rtl]}

# Copy the netlist with the same ports turned into inner wires
python3 - "${setting[netlist]}" "$work/in/netlist.v" ${setting[remove]} <<'PYTHON'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    text, declared = re.subn(r'\boutput(\s+\[\d+:\d+\])?\s+' + re.escape(port) + r'\s*;',
                             lambda match: 'wire' + (match.group(1) or '') + ' ' + port + ';', text)
    if declared != 1:
        sys.exit(f'equivalence.sh: port {port} is declared {declared} times in {source}')
    header = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
    names = [name.strip() for name in header.group(1).split(',')]
    names.remove(port)
    text = text[:header.start(1)] + ', '.join(names) + text[header.end(1):]
open(target, 'w').write(text)
PYTHON

# Pass the stages of synthesis as hints
hints=""
if [[ -n ${setting[hints]} ]]; then
    cp -r "${setting[hints]}" "$work/in/hints"
    hints="hints: ['in/hints']"
fi

# Write the job
libs=$(printf "'%s', " ${setting[libs]})
clocks=$(printf "'%s', " ${setting[clocks]})
constants=""
for pair in ${setting[constants]}; do
    constants+="${pair%%:*}: ${pair#*:}, "
done
resets=""
for pair in ${setting[resets]}; do
    resets+="${pair%%:*}: ${pair#*:}, "
done
reset=""
if [[ -n $resets ]]; then
    reset="reset: {${resets%, }}"$'\n'"reset_cycles: ${setting[reset_cycles]}"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '${setting[top]}'
verilog_design2_top: '${setting[top]}'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {${constants%, }}
$reset
ignored_cells: ['TAPCELL*']
$hints
threads: ${setting[threads]}
budget_wall_s: ${setting[budget]}
report_json: report.json
log_file: eqcheck.log
JOB

# Run the check, where only exit 0 is a proof
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equivalence.sh: equivalent" ;;
    1) echo "equivalence.sh: NOT equivalent, see $work/report.json" ;;
    2) echo "equivalence.sh: no answer, see $work/eqcheck.log" ;;
    *) echo "equivalence.sh: the job or an input was refused ($status), see $work/eqcheck.log" ;;
esac
exit $status
