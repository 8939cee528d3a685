#!/bin/bash
# zero-delay four-state simulation of a testbench: sim.sh TOP SOURCES... [+PLUSARGS...]
set -euo pipefail

top=$1
shift

# specify blocks off, because the kit's SRAM models check setup and hold against edges that carry no delay here
exec timeout "${SIM_TIMEOUT:-900}" "${SIM:-poppy}" sim --top "$top" -nospecify --timescale 1ns/1ps \
    --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" --seed 1 "$@"
