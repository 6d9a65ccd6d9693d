#!/usr/bin/env bash
# usage: tools/equiv_points.sh --module M --instance I [--input PORT=SOURCE].. [--define NAME=VALUE]..
#            [--mutate REGISTER] RUN_DIR NETLIST PLATFORM_DIR RTL_FILE...
# the instance's cone is cut out of the flat netlist and proved against the module's RTL, registers paired.
# --mutate turns one gate of the cut into a wrong one, so that the run must fail.
set -euo pipefail
cut_options=()
defines=()
module=
instance=
while [[ ${1:-} == --* ]]; do
    case $1 in
        --module) module=$2 ;;
        --instance) instance=$2 ;;
        --input | --mutate) cut_options+=("$1" "$2") ;;
        --define) defines+=(-D "$2") ;;
        *) echo "equiv_points: unknown option $1" >&2; exit 2 ;;
    esac
    shift 2
done
if [[ -z $module || -z $instance || $# -lt 4 ]]; then
    echo "equiv_points: module, instance, run folder, netlist, platform and RTL are needed" >&2
    exit 2
fi
run=$1
netlist=$2
platform=$3
shift 3
synthesis=${SYNTHESIS_TOOL:-gatesyn}
checker=${EQUIVALENCE_TOOL:-eqcheck}
tools=$(cd "$(dirname "$0")" && pwd)
stdcell=sg13g2_stdcell_slow_1p08V_125C.lib
start=$(date +%s.%N)

# the checker refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$run"
run=$(realpath "$run")
rm -rf "$run/in" "$run/out"
mkdir -p "$run/in" "$run/out"
cp "$platform/lib/$stdcell" "$run/in/"
sed "s/MODULE/$module/" "$tools/equiv_points_job.yaml" > "$run/job.yaml"

# reference of the module alone
"$synthesis" ref --top "$module" --lib "$run/in/$stdcell" --threads 2 "${defines[@]}" \
    -o "$run/in/ref.v" --findings "$run/in/findings.txt" "$@" > "$run/out/ref.log" 2>&1 ||
    { echo "equivalence points: no reference, see $run/out/ref.log" >&2; exit 1; }

# the instance's cone, bounded by the sources of its inputs
python3 "$tools/equiv_points_cut.py" "$netlist" "$run/in/ref.v" "$run/in/$stdcell" "$instance" "$run/in/cut.v" \
    "${cut_options[@]}" > "$run/out/cut.log"
cat "$run/out/cut.log"

cd "$run"
status=0
"$checker" --config job.yaml > out/run.log 2>&1 || status=$?
grep -h -e 'Verdict' -e 'Found difference' -e 'diagnosis' out/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' || true

# only a pass whose report says so, with every register and clock gate of the cut paired, counts
python3 - out/report.json "$status" "$start" <<'EOF'
import json
import sys
import time

path, status, start = sys.argv[1], int(sys.argv[2]), float(sys.argv[3])
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    sys.exit(f'equivalence points: not proved (exit {status}), no report: {error}')
if status != 0 or report.get('verdict') != 'EQUIVALENT':
    sys.exit(f"equivalence points: not proved (exit {status}, verdict {report.get('verdict')})")
points = report['designs'][1]['compare_points']
registers = report['registers']
stores = report['counted']['stores']
print(f"registers and clock gates paired {registers['paired']} of {stores[1]}, compare points {points['collected']}"
      f" ({points['sequential_inputs']} register and gate pins, {points['top_outputs']} outputs),"
      f" checker {report['resources']['wall_s']:.1f} s, in all {time.time() - start:.1f} s")
if registers['unpaired'] != [0, 0] or not registers['paired'] == stores[0] == stores[1] or points['open'] \
        or points['broken']:
    sys.exit('equivalence points: not proved, since the report leaves registers unpaired or points open')
EOF
echo "equivalence points: proved, see $run/out"
