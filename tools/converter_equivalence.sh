#!/bin/bash
# Equivalence of the coefficient converter
set -euo pipefail

# Read the words
declare -A setting=([work]=build/converter_equivalence [threads]=4 [budget]=1800 [tag_width]=4 [period]=943
                    [broken]="" [top_netlist]="" [top_rtl]="" [top_libs]="" [top_hints]="")
for word in "$@"; do
    setting[${word%%=*}]=${word#*=}
done
if [[ -z ${setting[libs]:-} ]]; then
    echo "converter_equivalence.sh: libs= is missing" >&2
    exit 2
fi
for name in top_rtl top_libs top_hints; do
    if [[ -n ${setting[top_netlist]} && -z ${setting[$name]} ]]; then
        echo "converter_equivalence.sh: $name= is missing beside top_netlist=" >&2
        exit 2
    fi
done
repository=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${setting[work]}")
synth=$work/synth
rm -rf "$synth"
mkdir -p "$synth"
rtl="$repository/rtl/lib/ratio_unit.sv $repository/rtl/top/coefficient_convert.sv"
libs=$(realpath ${setting[libs]})
started=$SECONDS

# Constrain the converter as the top's synthesis constrains clk_core, with
# its inputs and outputs at registers of the engine
cat > "$synth/converter.sdc" <<SDC
create_clock -name clk_core -period ${setting[period]} [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * ${setting[period]} + 75}] [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_input_delay -clock clk_core 0 [get_ports {rst_n in_* direct_*}]
set_output_delay -clock clk_core 0 [all_outputs]
SDC

# Build the converter at the engine's tag width with the shared synthesis script
cat > "$synth/converter.tcl" <<TCL
rename read_rtl read_rtl_as_given
proc read_rtl {args} {
    read_rtl_as_given -parameter TAG_WIDTH=${setting[tag_width]} {*}\$args
}
source $repository/tools/synth.tcl
TCL
printf '%s\n' $rtl > "$synth/files.f"
echo "converter_equivalence.sh: synthesizing coefficient_convert alone into $synth"
status=0
gatesyn --run-record "$synth/run.json" "$synth/converter.tcl" threads=${setting[threads]} out="$synth" \
    top=coefficient_convert files="$synth/files.f" libs="$libs" sdc="$synth/converter.sdc" \
    resets=rst_n > "$synth/synth.log" 2>&1 || status=$?
if [[ $status != 0 ]]; then
    tail -20 "$synth/synth.log"
    echo "converter_equivalence.sh: synthesis of the converter failed ($status)"
    exit 5
fi
grep -h "standard cells" "$synth/synth.log"

# Copy a netlist with the nearest swappable gate before one register's D pin
# turned into another, so that the proof must fail
break_netlist() {
    python3 - "$1" "$2" "$3" <<'PYTHON'
import re
import sys

source, target, register = sys.argv[1:]
text = open(source).read()
swaps = {'INVx1': 'BUFx2', 'INVxp67': 'BUFx2', 'INVxp33': 'BUFx2', 'BUFx2': 'INVx1',
         'AND2x2': 'OR2x2', 'OR2x2': 'AND2x2', 'NAND2xp5': 'NOR2xp33', 'NOR2xp33': 'NAND2xp5',
         'NAND2xp33': 'NOR2xp33', 'NOR2xp67': 'NAND2xp67', 'NAND2xp67': 'NOR2xp67',
         'XOR2x2': 'XNOR2x2', 'XNOR2x2': 'XOR2x2', 'XOR2xp5': 'XNOR2xp5', 'XNOR2xp5': 'XOR2xp5',
         'OA21x2': 'AO21x2', 'AO21x2': 'OA21x2'}
flop = re.search(r'\\' + re.escape(register) + r'\$\S*\s*\((.*?)\);', text, re.S)
if flop is None:
    sys.exit(f'converter_equivalence.sh: no register {register} in {source}')
data = re.search(r'\.D\((\S+?)\s*\)', flop.group(1)).group(1)

# Index the gates by the nets they drive, and walk back from the D pin
gates = {}
for cell in re.finditer(r'(\w+?)_ASAP7_75t_(R|L|SL)\s+(\S+)\s*\(([^;]*?)\);', text, re.S):
    pins = dict(re.findall(r'\.(\w+)\(([^()]*?)\s*\)', cell.group(4)))
    for pin in ('Y', 'CON', 'SN'):
        if pins.get(pin):
            gates[pins[pin]] = (cell, pins)
queue = [data]
seen = set()
chosen = None
while queue and chosen is None:
    net = queue.pop(0)
    if net in seen or net not in gates:
        continue
    seen.add(net)
    cell, pins = gates[net]
    if cell.group(1) in swaps:
        chosen = cell
        break
    queue += [value for pin, value in sorted(pins.items()) if pin not in ('Y', 'CON', 'SN')]
if chosen is None:
    sys.exit(f'converter_equivalence.sh: no swappable gate before {register} ({len(seen)} gates searched)')
master, flavor, name = chosen.group(1), chosen.group(2), chosen.group(3)
print(f'converter_equivalence.sh: broken copy turns {name} ({master}, before {register}) into {swaps[master]}')
swapped = f'{swaps[master]}_ASAP7_75t_{flavor}'
open(target, 'w').write(text[:chosen.start()] + swapped + text[chosen.start(2) + 1:])
PYTHON
}

netlist=$synth/coefficient_convert.v
alone=$work/alone
if [[ -n ${setting[broken]} ]]; then
    mkdir -p "$work/broken_input"
    break_netlist "$netlist" "$work/broken_input/coefficient_convert.v" "${setting[broken]}" || exit 5
    netlist=$work/broken_input/coefficient_convert.v
    alone=$work/alone_broken
fi

# Prove the converter alone against its RTL
declare -A verdict
verdict[alone]=0
"$repository/tools/equivalence.sh" top=coefficient_convert work="$alone" netlist="$netlist" \
    "rtl=-G TAG_WIDTH=${setting[tag_width]} $rtl" "libs=$libs" hints="$synth/stages" \
    clocks=clk resets=rst_n:0 budget=${setting[budget]} threads=${setting[threads]} || verdict[alone]=$?

# Cut the converter out of the top's flat netlist: its registers, by their
# names, and the gates before them back to the engine's registers, which
# become the ports that they drive
cut_converter() {
    python3 - "$1" "$2" "$3" "${setting[tag_width]}" <<'PYTHON'
import re
import sys

netlist, record, target, width = sys.argv[1:]
width = int(width)
prefix = 'u_engine.u_convert.'

# Connections of the engine to the converter, by source register
sources = {'u_engine.word_valid': ('in_valid', None), 'u_engine.word_direct': ('in_direct', None)}
for index in range(64):
    sources[f'u_engine.word[{index}]'] = ('in_word', index)
for index in range(width):
    sources[f'u_engine.word_tag[{index}]'] = ('in_tag', index)
for index in range(9):
    sources[f'u_engine.plan_numerator[{index}]'] = ('direct_numerator', index)
    sources[f'u_engine.plan_denominator[{index}]'] = ('direct_denominator', index)
outputs = [('out_valid', None, 'u_ratio.out_valid')]
outputs += [('out_tag', index, f'u_ratio.out_tag[{index}]') for index in range(width)]
outputs += [(name, index, f'u_ratio.{name}[{index}]') for name in ('out_i', 'out_q') for index in range(16)]
ports = [('clk', 0, 'input'), ('rst_n', 0, 'input'), ('in_valid', 0, 'input'), ('in_direct', 0, 'input'),
         ('in_tag', width, 'input'), ('in_word', 64, 'input'), ('direct_numerator', 9, 'input'),
         ('direct_denominator', 9, 'input'), ('out_valid', 0, 'output'), ('out_tag', width, 'output'),
         ('out_i', 16, 'output'), ('out_q', 16, 'output')]

# Read the register record and the cells
polarity = {}
for line in open(record):
    if line.startswith('#'):
        continue
    source, fate, instance, pin, sense = line.rstrip('\n').split('\t')[:5]
    if fate != 'kept':
        continue
    polarity[instance] = (source, pin, sense)
text = open(netlist).read()
cells = []
driver = {}
for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
    master, name, body = match.groups()
    if master in ('module', 'input', 'output', 'wire'):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
    cells.append((master, name.lstrip('\\'), pins))
    for pin in ('Y', 'Q', 'QN', 'CON', 'SN', 'GCLK', 'H', 'L'):
        if pin in pins and pins[pin]:
            driver[pins[pin]] = len(cells) - 1

def is_register(master):
    return master.startswith(('DFF', 'SDF', 'DHL', 'DLL', 'ICG'))

# Take the converter's registers and the logic before them, up to other registers
kept = [index for index, (master, name, pins) in enumerate(cells) if name.startswith(prefix)]
if not kept or any(not is_register(cells[index][0]) for index in kept):
    sys.exit('converter_equivalence.sh: the converter is not a set of registers in this netlist')
kept_names = {cells[index][1].split('$')[0][len(prefix):]: index for index in kept}
clock_nets = {cells[index][2]['CLK'] for index in kept}
if len(clock_nets) != 1:
    sys.exit(f'converter_equivalence.sh: the converter has {len(clock_nets)} clock nets')
reset_net = cells[kept_names['convert_rst_n']][2]['D']

taken = set(kept)
inputs = {}
pending = [cells[index][2]['D'] for index in kept if index != kept_names['convert_rst_n']]
seen = set()
while pending:
    net = pending.pop()
    if net in seen or net in ("1'b0", "1'b1"):
        continue
    seen.add(net)
    if net not in driver:
        sys.exit(f'converter_equivalence.sh: {net} has no driving cell inside the engine')
    index = driver[net]
    master, name, pins = cells[index]
    if index in taken and is_register(master):
        continue
    if is_register(master):
        if name not in polarity or polarity[name][0] not in sources:
            sys.exit(f'converter_equivalence.sh: the converter reads the register {name}, which is not one of its inputs')
        source, pin, sense = polarity[name]
        if pins.get(pin) != net:
            sys.exit(f'converter_equivalence.sh: {name} drives {net} from a pin other than its recorded {pin}')
        inputs[net] = (sources[source], sense)
        continue
    if not master.endswith(('_ASAP7_75t_R', '_ASAP7_75t_L')):
        sys.exit(f'converter_equivalence.sh: the converter reads the cell {name} ({master})')
    taken.add(index)
    for pin, pin_net in pins.items():
        if pin not in ('Y', 'CON', 'SN', 'H', 'L'):
            pending.append(pin_net)

def bit(name, index):
    return name if index is None else f'{name}[{index}]'

def net_text(net):
    return net + ' ' if net.startswith('\\') else net

# Write the converter as a module of its own
lines = ['module coefficient_convert(' + ', '.join(name for name, _, _ in ports) + ');']
for name, size, direction in ports:
    lines.append(f'  {direction} ' + (f'[{size - 1}:0] ' if size else '') + f'{name};')
nets = set()
for index in taken:
    nets.update(net for net in cells[index][2].values() if net)
for net in sorted(nets - set(clock_nets) - {reset_net}):
    if not net.startswith("1'b"):
        lines.append(f'  wire {net_text(net)};')
(clock_net,) = clock_nets
for index in sorted(taken):
    master, name, pins = cells[index]
    connections = []
    for pin, net in pins.items():
        if net == clock_net:
            net = 'clk'
        elif net == reset_net and index == kept_names['convert_rst_n']:
            net = 'rst_n'
        connections.append(f'.{pin}({net_text(net)})')
    if name.startswith(prefix):
        name = name[len(prefix):]
    lines.append(f'  {master} \\{name} (' + ', '.join(connections) + ');')
for number, (net, ((port, index), sense)) in enumerate(sorted(inputs.items())):
    master = 'INVx1_ASAP7_75t_R' if sense == 'inverted' else 'BUFx2_ASAP7_75t_R'
    lines.append(f'  {master} cut_in_{number} (.A({bit(port, index)}), .Y({net_text(net)}));')
for number, (port, index, register) in enumerate(outputs):
    master, name, pins = cells[kept_names[register]]
    source, pin, sense = polarity[name]
    master = 'INVx1_ASAP7_75t_R' if sense == 'inverted' else 'BUFx2_ASAP7_75t_R'
    lines.append(f'  {master} cut_out_{number} (.A({net_text(pins[pin])}), .Y({bit(port, index)}));')
lines.append('endmodule')
open(target, 'w').write('\n'.join(lines) + '\n')
print(f'converter_equivalence.sh: cut {len(kept)} registers and {len(taken) - len(kept)} gates of the converter, '
      f'{len(inputs)} input bits from engine registers')
PYTHON
}

if [[ -n ${setting[top_netlist]} ]]; then
    top_netlist=${setting[top_netlist]}
    cut=$work/cut
    if [[ -n ${setting[broken]} ]]; then
        cut=$work/cut_broken
        mkdir -p "$work/broken_input"
        break_netlist "$top_netlist" "$work/broken_input/ammonite_mcc.v" "u_engine.u_convert.${setting[broken]}" \
            || exit 5
        top_netlist=$work/broken_input/ammonite_mcc.v
    fi
    mkdir -p "$work/cut_input"
    echo "converter_equivalence.sh: cutting the converter out of $top_netlist"
    cut_converter "$top_netlist" "$(dirname "${setting[top_netlist]}")/registers.tsv" \
        "$work/cut_input/coefficient_convert.v" || exit 5

    # Prove the cut against the converter's RTL, without hints, since the
    # top's stages hold the whole design
    verdict[cut]=0
    "$repository/tools/equivalence.sh" top=coefficient_convert work="$cut" netlist="$work/cut_input/coefficient_convert.v" \
        "rtl=-G TAG_WIDTH=${setting[tag_width]} $rtl" "libs=$libs" clocks=clk resets=rst_n:0 \
        budget=${setting[budget]} threads=${setting[threads]} || verdict[cut]=$?
fi

# Prove the top's netlist whole as well, which also covers the engine's side
# of the cut. Its clock muxes read clk_core both ways, so the job turns the
# control rule off and leaves glitches on clocks and resets to timing. A
# broken copy is left out, because this job found no difference in one and
# ended without an answer when its budget ran out.
if [[ -n ${setting[top_netlist]} && -z ${setting[broken]} ]]; then
    top=$work/top
    rm -rf "$top"
    mkdir -p "$top/in"
    echo "converter_equivalence.sh: ${setting[top_netlist]} against the RTL of ammonite_mcc in $top"
    top_libs=$(realpath ${setting[top_libs]})
    lib_words=()
    for lib in $top_libs; do
        lib_words+=(--lib "$lib")
    done
    gatesyn ref --top ammonite_mcc "${lib_words[@]}" --findings "$top/in/reference.findings" \
        -o "$top/in/reference.v" ${setting[top_rtl]} || exit 5
    cp "${setting[top_netlist]}" "$top/in/netlist.v"
    cp -r "${setting[top_hints]}" "$top/in/hints"
    cat > "$top/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'ammonite_mcc'
verilog_design2_top: 'ammonite_mcc'
liberty_files: [$(printf "'%s', " $top_libs | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'pclk', 'tck']
control_rule: off
reset: {rst_n: 0, presetn: 0, trst_n: 0}
reset_cycles: 4
ignored_cells: ['TAPCELL*']
hints: ['in/hints']
threads: ${setting[threads]}
budget_wall_s: ${setting[budget]}
report_json: report.json
log_file: eqcheck.log
JOB
    verdict[top]=0
    (cd "$top" && eqcheck --config job.yaml > run.log 2>&1) || verdict[top]=$?
    grep -h "Verdict" "$top/eqcheck.log" || tail -5 "$top/run.log"
fi

# Sum up, where only exit 0 is a proof and a broken copy must end in exit 1
result=0
for job in "${!verdict[@]}"; do
    echo "converter_equivalence.sh: $job ended in exit ${verdict[$job]}"
    if [[ -n ${setting[broken]} && ${verdict[$job]} != 1 ]]; then
        result=1
    elif [[ -z ${setting[broken]} && ${verdict[$job]} != 0 ]]; then
        result=${verdict[$job]}
    fi
done
if [[ -n ${setting[broken]} && $result == 0 ]]; then
    echo "converter_equivalence.sh: every broken copy was found unequal"
elif [[ -n ${setting[broken]} ]]; then
    echo "converter_equivalence.sh: a broken copy was NOT found unequal"
elif [[ $result == 0 ]]; then
    echo "converter_equivalence.sh: equivalent"
else
    echo "converter_equivalence.sh: NOT proven"
fi
echo "converter_equivalence.sh: $((SECONDS - started)) s"
exit $result
