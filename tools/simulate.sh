#!/usr/bin/env bash
# Gate-level simulation
set -euo pipefail

file_list=${1:?usage: simulate.sh FILE_LIST TOP [PLUSARG ...]}
top=${2:?usage: simulate.sh FILE_LIST TOP [PLUSARG ...]}
shift 2

# Give the kit's flip-flop and latch models a delay of 1 ns
# With no delay, a flop whose clock passes fewer tree buffers changes its
# output before a neighbour on a longer branch has sampled, so shifts and
# pipelines can skip a stage.
exec poppy sim -f "$file_list" --top "$top" --seed 1 --threads 2 --build-threads 2 \
    -nospecify +define+FUNCTIONAL "+define+UNIT_DELAY=#1" "$@"
