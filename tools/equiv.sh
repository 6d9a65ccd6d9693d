#!/usr/bin/env bash
# usage: tools/equiv.sh [--swap CELL PIN PIN] RUN_DIR NETLIST PLATFORM_DIR STAGES_DIR RTL_FILE...
# --swap exchanges two pins of the first CELL in the copy of the netlist, which must then fail.
set -euo pipefail
swap=()
if [[ ${1:-} == --swap ]]; then
    swap=("$2" "$3" "$4")
    shift 4
fi
run=$1
netlist=$2
platform=$3
stages=$4
shift 4
synthesis=${SYNTHESIS_TOOL:-gatesyn}
checker=${EQUIVALENCE_TOOL:-eqcheck}
defines=()
for define in ${EQUIV_DEFINES:-}; do
    defines+=(-D "$define")
done
job=$(dirname "$0")/equiv_job.yaml
stdcell=sg13g2_stdcell_slow_1p08V_125C.lib
sram=RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# the checker refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$run"
run=$(realpath "$run")
rm -rf "$run/in" "$run/out"
mkdir -p "$run/in" "$run/out"
cp "$platform/lib/$stdcell" "$platform/lib/$sram" "$run/in/"
cp -r "$stages" "$run/in/stages"
cp "$job" "$run/job.yaml"

# reference from the RTL, without scan_out, which the RTL ties low and the layout stitches
"$synthesis" ref --top scppm_channel --lib "$run/in/$stdcell" --lib "$run/in/$sram" --threads 3 \
    --remove-port scan_out -o "$run/in/ref.v" --findings "$run/in/findings.txt" ${defines[@]+"${defines[@]}"} "$@" > "$run/out/ref.log" 2>&1

# copy of the netlist without the scan_out port, whose drivers stay on a plain wire
python3 - "$netlist" "$run/in/net.v" "${swap[@]}" <<'EOF'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

header = re.search(r'module\s+scppm_channel\s*\((.*?)\);', text, re.S)
if not header:
    sys.exit(f'{source}: no module scppm_channel')
ports = [port.strip() for port in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit(f'{source}: no port scan_out')
ports.remove('scan_out')
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, count = re.subn(r'^(\s*)output(\s+\[3:0\]\s+scan_out\s*;)', r'\1wire\2', text, count=1, flags=re.M)
if count != 1:
    sys.exit(f'{source}: no declaration of scan_out')
wires = list(re.finditer(r'^\s*wire\s+\[3:0\]\s+scan_out\s*;\n', text, re.M))
if len(wires) == 2:
    text = text[:wires[1].start()] + text[wires[1].end():]

if len(sys.argv) == 6:
    cell, first, second = sys.argv[3:6]
    instance = re.search(r'^\s*' + re.escape(cell) + r'\s+(\S+)\s*\((.*?)\);', text, re.M | re.S)
    if not instance:
        sys.exit(f'{source}: no cell {cell}')
    pins = instance.group(2)
    swapped = re.sub(r'\.(' + first + '|' + second + r')\(',
                     lambda pin: '.' + (second if pin.group(1) == first else first) + '(', pins)
    if swapped == pins:
        sys.exit(f'{source}: {instance.group(1)} has neither {first} nor {second}')
    text = text[:instance.start(2)] + swapped + text[instance.end(2):]
    print(f'pins {first} and {second} of {instance.group(1)} ({cell}) swapped')

open(target, 'w').write(text)
EOF

cd "$run"
status=0
"$checker" --config job.yaml > out/run.log 2>&1 || status=$?
grep -h 'Verdict' out/run.log | sed 's/^.*Verdict/Verdict/' || true

# only a pass whose report says so counts
if [[ $status -ne 0 ]] || ! grep -q '"verdict":"EQUIVALENT"' out/report.json; then
    echo "equivalence: not proved (exit $status), see $run/out" >&2
    exit $((status == 0 ? 1 : status))
fi
echo "equivalence: proved, see $run/out"
