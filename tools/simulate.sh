#!/bin/sh
# Four-state simulation run

# Arguments: file list, top module, then plusargs
if [ $# -lt 2 ]; then
  echo "usage: tools/simulate.sh FILELIST TOP [PLUSARGS...]" >&2
  exit 2
fi
list=$1
top=$2
shift 2

# Compile and run at once; cell timing stays off
exec poppy sim -nospecify --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" \
  --seed "${SIM_SEED:-1}" --error-exit 1 -f "$list" --top "$top" "$@"
