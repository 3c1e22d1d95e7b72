#!/bin/bash
# Four-state simulation

# Run a testbench top in Poppy, four states, no specify blocks, from the given sources and plusargs
top=$1
shift
exec poppy sim --top "$top" -nospecify --timescale 1ns/1ps "$@"
