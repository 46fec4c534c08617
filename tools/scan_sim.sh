#!/usr/bin/env bash
set -euo pipefail

# FILE_LIST TOP LOG, run in the work folder
# The kit's specify blocks hold zero delays only, so they are left out.
poppy sim -f "$1" --top "$2" -nospecify --seed 1 --threads 4 --build-threads 4 > "$3" 2>&1
