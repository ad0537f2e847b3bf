#!/bin/bash
# Four-state simulation of one bench
set -uo pipefail

# Read the words, then the sources
declare -A setting=([threads]=3 [seed]=1 [gates]=0 [timed]=0 [timeout_s]=1800)
sources=()
plusargs=()
for word in "$@"; do
    case $word in
        +*) plusargs+=("$word") ;;
        *=*) setting[${word%%=*}]=${word#*=} ;;
        *) sources+=("$word") ;;
    esac
done
for name in top log; do
    if [[ -z ${setting[$name]:-} ]]; then
        echo "simulate.sh: $name= is missing" >&2
        exit 2
    fi
done
if [[ ${#sources[@]} -eq 0 ]]; then
    echo "simulate.sh: no sources" >&2
    exit 2
fi

# Run netlists with the cells' timing blocks off
options=(--top "${setting[top]}" --seed "${setting[seed]}"
         --threads "${setting[threads]}" --build-threads "${setting[threads]}")
if [[ ${setting[gates]} == 1 ]]; then
    options+=(-nospecify)
fi

# Timed netlists keep their SDF delays to the picosecond, where the kit's
# cell models would round them to 10 ps
if [[ ${setting[timed]} == 1 ]]; then
    options+=(--timescale-override 1ns/1ps)
fi

# Hand the plusargs over in an argument file
mkdir -p "$(dirname "${setting[log]}")"
if [[ ${#plusargs[@]} -gt 0 ]]; then
    printf '%s\n' "${plusargs[@]}" >"${setting[log]%.*}_plusargs.f"
    options+=(-f "${setting[log]%.*}_plusargs.f")
fi

# Compile and run at once, with the simulator's report in the log
timeout "${setting[timeout_s]}" poppy sim "${options[@]}" "${sources[@]}" >"${setting[log]}" 2>&1
status=$?
if [[ $status -eq 124 ]]; then
    echo "simulate.sh: no end after ${setting[timeout_s]} s" >>"${setting[log]}"
fi
exit $status
