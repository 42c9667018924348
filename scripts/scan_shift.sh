#!/usr/bin/env bash
# usage: scan_shift.sh PARTITION_NETLIST TOP_NETLIST OUTPUT_DIR
# exit status 0 pass, 1 a chain failed, 2 could not run
set -uo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 PARTITION_NETLIST TOP_NETLIST OUTPUT_DIR" >&2
    exit 2
fi
partition=$1
top=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
memories=$kit/sg13g2_sram/verilog
clock_to_q=${SCAN_CLOCK_TO_Q:-0.1}
seed=${SCAN_SEED:-1}

stop() {
    echo "scan-shift: $1"
    echo "scan-shift: could not run"
    exit 2
}

for tool in python3 iverilog vvp sed awk; do
    command -v $tool > /dev/null || stop "no $tool"
done

# Icarus 12 leaves the delayed clock and data of the IHP timing checks
# undriven, so every flop stays unknown
version=$(iverilog -V 2>&1 | sed -n -E '1s/^Icarus Verilog version ([0-9]+)\..*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || stop "needs Icarus Verilog 13 or later, found '$(iverilog -V 2>&1 | head -n 1)'"

for file in "$partition" "$top" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    [ -s "$file" ] || stop "no $file"
done
mkdir -p "$out"
start=$(date +%s)

# flop models with a clock-to-output delay
# The IHP flops change Q in the time step of their clock edge. A flop whose
# clock passes more buffers or a clock gate than the flop ahead of it in the
# chain then takes the new bit instead of the old one, so the simulation's
# copy of the models delays every flop output by VDEC_CLOCK_TO_Q.
sed -E 's/^([[:space:]]*ihp_dff[a-z0-9_]*)[[:space:]]*\(/\1 #(`VDEC_CLOCK_TO_Q) (/' \
    "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
for flop in sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2; do
    awk "/^module $flop /,/^endmodule/" "$out/sg13g2_stdcell.v" | grep -q 'ihp_dff_r #(`VDEC_CLOCK_TO_Q)' \
        || stop "could not add the clock-to-output delay to $flop"
done

# chain lengths
library=("$memories/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
         "$memories/RM_IHPSG13_1P_256x32_c2_bm_bist.v")
python3 "$root/scripts/scan_chains.py" --library "$cells/sg13g2_stdcell.v" \
    $(printf -- '--library %s ' "${library[@]}") \
    --netlist "$partition" --netlist "$top" --top vdec --plusargs "$out/chains.f" > "$out/chains.log" 2>&1 \
    || { cat "$out/chains.log"; stop "the chains could not be traced"; }
sed 's/^/trace: /' "$out/chains.log"

# every macro's enables, watched during shift
python3 "$root/scripts/bist_taps.py" --core "$partition" --out "$out/bist_taps.vh" > "$out/taps.log" 2>&1 \
    || { cat "$out/taps.log"; stop "the memories of the partition were not found"; }

# build
iverilog -g2012 -DFUNCTIONAL -DVDEC_CLOCK_TO_Q=$clock_to_q -I "$out" -s vdec_scan_tb -o "$out/scan.vvp" \
    "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "${library[@]}" \
    "$cells/sg13g2_udp.v" "$out/sg13g2_stdcell.v" "$partition" "$top" "$root/tb/vdec_scan_tb.sv" \
    > "$out/build.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$out/build.log" | tail -20; stop "iverilog failed"; }
built=$(date +%s)

# Two shifts: one with both resets high, one with hresetn asserted, in which
# the clk chains must shift as before (in test mode every clk register takes
# its reset from rst_n alone). Each must end with PASS.
verdicts=""
for run in reset_high hresetn_low; do
    args=""
    [ $run = hresetn_low ] && args=+hresetn_low
    vvp -n "$out/scan.vvp" +seed=$seed $args $(cat "$out/chains.f") > "$out/$run.log" 2>&1
    status=$?
    finish=$(date +%s)
    grep -E '^(chain|macro|longest|scan-shift)' "$out/$run.log" | sed "s/^/$run: /"
    echo "scan-shift: $run: simulation $((finish - built)) s"
    built=$finish
    if [ $status -ne 0 ] || grep -q -i -E '^(error|.*: error)' "$out/$run.log"; then
        tail -20 "$out/$run.log"
        stop "vvp failed in the run $run"
    fi
    case "$(grep '^scan-shift: ' "$out/$run.log" | tail -n 1)" in
        "scan-shift: PASS") verdicts="$verdicts pass" ;;
        "scan-shift: FAIL") verdicts="$verdicts fail" ;;
        *) tail -5 "$out/$run.log"; stop "the run $run ended without a verdict" ;;
    esac
done
echo "scan-shift: build and both runs $((finish - start)) s"
case "$verdicts" in
    " pass pass") echo "scan-shift: PASS"; exit 0 ;;
    *) echo "scan-shift: FAIL"; exit 1 ;;
esac
