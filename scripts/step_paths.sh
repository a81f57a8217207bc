#!/usr/bin/env bash
# ===========================================================================
# step_paths.sh : stage path table of a placed or routed database
# ===========================================================================
set -euo pipefail

if [[ $# -lt 1 || $# -gt 2 ]]; then
    echo "usage: scripts/step_paths.sh <database.odb> [<parasitics.spef>]" >&2
    exit 1
fi

ODB=$(realpath "$1") SPEF=${2:+$(realpath "$2")} \
    exec openroad -threads "${THREADS:-4}" -exit -no_init -no_splash \
    "$(dirname "$0")/step_paths.tcl"
