#!/usr/bin/env bash
# four-state simulation: tools/four_state_sim.sh FILE_LIST TOP SEED [ARGUMENTS...]
# extra arguments are passed on (defines -DNAME, parameters -G NAME=VALUE, plusargs)
set -eu
file_list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" --threads 1 "$@"
