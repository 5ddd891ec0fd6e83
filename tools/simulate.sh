#!/bin/sh
# usage: simulate.sh TOP FILE... (CELL_MODELS: cell libraries, whose modules are never tops)
set -eu
top=$1
shift
threads=${THREADS:-4}
libraries=""
for model in ${CELL_MODELS:-}; do
  libraries="$libraries -v $model"
done
# shellcheck disable=SC2086
exec ${SIM:-poppy} sim --threads "$threads" --build-threads "$threads" --timescale 1ns/1ps --top "$top" $libraries "$@"
