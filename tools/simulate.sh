#!/usr/bin/env bash
set -euo pipefail

# netlists run untimed, without the cells' specify blocks
options=(-nospecify --threads "${SIM_THREADS:-1}")

# SIM_REGISTER_START=random:SEED starts the cells' flops from a seeded random state instead of X
if [ -n "${SIM_REGISTER_START:-}" ]; then
  options+=(-initreg "$SIM_REGISTER_START")
fi

exec "${POPPY:-poppy}" sim "${options[@]}" "$@"
