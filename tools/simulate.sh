#!/usr/bin/env bash
# usage: tools/simulate.sh TOP LOG [-l LIBRARY]... [-d DEFINE]... [-p PLUSARG]... FILE...
# A model among the files takes the place of a library module of the same name.
set -euo pipefail
top=$1
log=$2
shift 2
options=(sim -nospecify --top "$top" --threads "${SIMULATION_THREADS:-3}" --seed "${SIMULATION_SEED:-1}")
files=()
while (($#)); do
    case $1 in
        -l) options+=(-v "$2"); shift 2 ;;
        -d) options+=("+define+$2"); shift 2 ;;
        -p) options+=("+$2"); shift 2 ;;
        *) files+=("$1"); shift ;;
    esac
done
poppy "${options[@]}" "${files[@]}" > "$log" 2>&1
