#!/usr/bin/env bash
# usage: tests/e2/mutant_catch.sh TABLE OUT
# Each row of TABLE names a patch in the table's folder, a bench and the plusargs of one run, on the RTL in RTL_DIR
# (rtl/ unless set) with the benches in BENCH_DIR (tests/e2 unless set). Every bench must
# pass on the clean RTL, and each run must fail on a copy of the RTL with its patch applied. A patch that does
# not apply or a bench that does not build is an error, never a catch.
set -u
table=$1
out=$(realpath -m "$2")
patches=$(dirname "$table")
rtl_dir=${RTL_DIR:-rtl}
[ -f "$table" ] || { echo "mutant catch: $table is missing"; exit 1; }

names=()
benches=()
runs=()
while IFS=$'\t' read -r name bench plusargs; do
  [[ -z $name || $name == \#* ]] && continue
  if [[ -z $bench || -z $plusargs ]]; then
    echo "mutant catch: $table: row '$name' needs a bench and plusargs"
    exit 1
  fi
  names+=("$name")
  benches+=("$bench")
  runs+=("$plusargs")
done < "$table"
[ ${#names[@]} -gt 0 ] || { echo "mutant catch: $table has no rows"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
errors=0

# clean RTL: each bench once, with every run that the table names for it
for bench in $(printf '%s\n' "${benches[@]}" | sort -u); do
  clean_runs=()
  for index in "${!names[@]}"; do
    [ "${benches[$index]}" = "$bench" ] && clean_runs+=("${runs[$index]}")
  done
  mapfile -t clean_runs < <(printf '%s\n' "${clean_runs[@]}" | sort -u)
  if ! bash tests/e2/run_bench.sh "$out/clean/$bench" "$rtl_dir" "$bench" "${clean_runs[@]}"; then
    echo "mutant catch: $bench does not pass on the clean RTL"
    errors=$((errors + 1))
  fi
done

# each patch in its own copy of the RTL
caught=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  bench=${benches[$index]}
  copy=$out/mutants/$name
  if [ ! -d "$copy/rtl" ]; then
    mkdir -p "$copy"
    cp -r "$rtl_dir" "$copy/rtl"
    if ! patch -p1 -s -d "$copy" < "$patches/$name.patch" > "$copy/patch.log" 2>&1; then
      echo "ERROR $name: the patch does not apply (see $copy/patch.log)"
      rm -rf "$copy/rtl"
      errors=$((errors + 1))
      continue
    fi
  fi
  bash tests/e2/run_bench.sh "$copy/$bench" "$copy/rtl" "$bench" "${runs[$index]}" > "$copy/$bench.txt"
  status=$?
  case $status in
    1)
      echo "caught     $name by $bench ${runs[$index]}: $(sed -n 's/^FAIL [^:]*: //p' "$copy/$bench.txt" | head -1)"
      caught=$((caught + 1)) ;;
    0)
      echo "NOT CAUGHT $name by $bench ${runs[$index]}"
      errors=$((errors + 1)) ;;
    *)
      echo "ERROR      $name: $bench could not run ($(head -1 "$copy/$bench.txt"))"
      errors=$((errors + 1)) ;;
  esac
done

echo "mutant catch: $caught of ${#names[@]} runs caught their mutant, $errors errors"
[ $errors -eq 0 ]
