#!/bin/sh
# Usage: tools/sim.sh TOP FILELIST [+PLUSARG ...]
# Four-state simulation, at most SIM_THREADS threads; cell models run without
# their specify blocks.
set -e
top=$1
files=$2
shift 2
exec poppy sim -nospecify --timescale 1ns/1ps --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" \
	--seed "${SIM_SEED:-1}" --top "$top" -f "$files" "$@"
