#!/usr/bin/env bash
# usage: tools/mutant_proofs.sh TABLE RUN_DIR [NAME]...
# Each proof compares the mutated RTL with the synthesized original, from a reset, and the synthesized original
# with its own RTL. Only two proved comparisons pass a mutant.
set -uo pipefail
table=$1
run_dir=$2
shift 2
synthesis=${SYNTHESIS_TOOL:-gatesyn}
checker=${EQUIVALENCE_TOOL:-eqcheck}
mutate="python3 tests/equivalence/mutants/mutate.py $table"
stdcell=${STDCELL_LIB:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib}
names=("$@")
if [[ ${#names[@]} -eq 0 ]]; then
    read -ra names <<< "$($mutate)"
fi

# one comparison: REFERENCE NETLIST JOB_NAME, run in the proof's folder
compare() {
    local reference=$1 netlist=$2 job=$3
    {
        echo "input_paths:"
        echo "  - ['$reference', '$reference.boxes']"
        echo "  - ['$netlist', '$reference.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: ['in/$(basename "$stdcell")']"
        echo "coarse_cells: true"
        echo "mode: reset"
        echo "clock: [$(sed 's/ /, /g' <<< "$clocks")]"
        echo "reset: {$(sed 's/ /, /g; s/=/: /g' <<< "$reset")}"
        echo "reset_cycles: $reset_cycles"
        [[ -n $constants ]] && echo "constants: {$(sed 's/ /, /g; s/=/: /g' <<< "$constants")}"
        # a shared power-up is for a register of the proof's own harness that no reset can set
        if [[ $power_up == shared ]]; then
            echo "unset_registers: coupled"
        else
            echo "unset_registers: unseen"
        fi
        # a clear released by a register of the same clock meets its removal time, so the releasing edge sees it
        [[ $reset_release == synchronous ]] && echo "race: hold"
        echo "golden_x: free"
        echo "hints: ['in/stages']"
        echo "threads: ${PROOF_THREADS:-3}"
        echo "budget_wall_s: ${PROOF_WALL_S:-900}"
        echo "report_json: out/$job.json"
        echo "log_file: out/$job.log"
    } > "$job.yaml"
    local status=0
    "$checker" --config "$job.yaml" > "out/$job.run.log" 2>&1 || status=$?
    if [[ $status -eq 0 ]] && grep -q '"verdict":"EQUIVALENT"' "out/$job.json"; then
        echo "$name: $job proved"
        return 0
    fi
    echo "$name: $job not proved (exit $status): $(grep -h 'Verdict' "out/$job.run.log" | sed 's/^.*Verdict: //' | cut -c1-300)"
    return 1
}

failed=()
for name in "${names[@]}"; do
    run=$(realpath -m "$run_dir/$name")
    rm -rf "$run"
    mkdir -p "$run/in" "$run/out"
    if ! $mutate "$name" --out "$run/in/rtl"; then
        failed+=("$name")
        continue
    fi
    top=$($mutate "$name" --field top)
    clocks=$($mutate "$name" --field clocks)
    reset=$($mutate "$name" --field reset)
    reset_cycles=$($mutate "$name" --field reset_cycles)
    constants=$($mutate "$name" --field constants)
    power_up=$($mutate "$name" --field power_up)
    reset_release=$($mutate "$name" --field reset_release)
    boxes=()
    for box in $($mutate "$name" --field blackboxes); do
        boxes+=(--blackbox "$box")
    done
    cp "$stdcell" "$run/in/"
    lib=$run/in/$(basename "$stdcell")

    # references of both texts, and the original synthesized with its registers kept by name
    if ! "$synthesis" ref --top "$top" --lib "$lib" "${boxes[@]}" -o "$run/in/golden.v" \
            -f "$run/in/rtl/golden.f" > "$run/out/golden_ref.log" 2>&1 \
        || ! "$synthesis" ref --top "$top" --lib "$lib" "${boxes[@]}" -o "$run/in/mutant.v" \
            -f "$run/in/rtl/mutant.f" > "$run/out/mutant_ref.log" 2>&1 \
        || ! "$synthesis" --top "$top" --lib "$lib" "${boxes[@]}" --same-polarity --registers keep --threads 3 \
            --stages "$run/in/stages" -o "$run/in/netlist.v" -f "$run/in/rtl/golden.f" \
            > "$run/out/synthesis.log" 2>&1; then
        echo "$name: synthesis or reference failed, see $run/out"
        failed+=("$name")
        continue
    fi

    # the checker refuses inputs in its own folder, so it runs one folder above them
    (
        cd "$run" || exit 1
        status=0
        compare in/mutant.v in/netlist.v mutant || status=1
        compare in/golden.v in/netlist.v original || status=1
        exit $status
    ) || failed+=("$name")
done

if [[ ${#failed[@]} -gt 0 ]]; then
    echo "mutant proofs: ${#failed[@]} of ${#names[@]} not proved: ${failed[*]}"
    exit 1
fi
echo "mutant proofs: all ${#names[@]} proved"
