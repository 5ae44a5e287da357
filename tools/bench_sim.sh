#!/usr/bin/env bash
# four-state simulation of one bench run: bench_sim.sh FILELIST CACHE PLUSARGS..
set -u
files=$1
cache=$2
shift 2
exec "${POPPY:-poppy}" sim -f "$files" --top mle_tb --threads 2 --cache "$cache" "$@"
