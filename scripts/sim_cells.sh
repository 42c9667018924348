#!/usr/bin/env bash
# usage: sim_cells.sh CELL_MODELS OUTPUT
# The netlist simulations read the cells from a copy, because Icarus stops at the kit's
# edge-sensitive ifnone paths. The copy also gives every flop 0.1 ns from clock to output and
# leaves all other paths at 0, so that the data a flop launches cannot race a clock that reaches
# another flop through more zero-delay buffers (clock tree, clock gates).
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 CELL_MODELS OUTPUT" >&2
    exit 2
fi
[ -s "$1" ] || { echo "sim_cells: no $1" >&2; exit 1; }
mkdir -p "$(dirname "$2")"

sed -e '/^\s*ifnone\s*$/{N;/\n\s*(\(pos\|neg\)edge/d}' \
    -e 's/\(edge CLK => (Q\(_N\)\? : D)) = \)(0\.0,0\.0)/\1(0.1,0.1)/' "$1" > "$2.tmp"
if [ "$(grep -c '(0.1,0.1)' "$2.tmp")" -eq 0 ]; then
    rm -f "$2.tmp"
    echo "sim_cells: no flop delays in the cell models of $1" >&2
    exit 1
fi
mv "$2.tmp" "$2"
