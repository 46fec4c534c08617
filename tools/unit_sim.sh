#!/usr/bin/env bash
set -euo pipefail

# FILE_LIST TOP LOG
poppy sim -f "$1" --top "$2" --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 2 > "$3" 2>&1
