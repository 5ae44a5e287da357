#!/usr/bin/env bash
# Four-state simulation with Poppy: four_state_sim.sh FILELIST TOP CACHE [PLUSARGS..]
set -u
files=$1
top=$2
cache=$3
shift 3
exec "${POPPY:-poppy}" sim -f "$files" --top "$top" --threads 2 --cache "$cache" "$@"
