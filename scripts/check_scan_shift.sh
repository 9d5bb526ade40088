#!/bin/bash
# Scan chain trace and shift simulation of a gate netlist: NETLIST OUT_DIR [SED_PATCH]
set -u

netlist=$1
out=$2
patch=${3:-}
top=zojila_sf
clocks=clk,clk,clk,clk,clk,clk,clk,clk,ring_clk
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "scan-shift: FAIL, $1"
  exit 1
}

first_error() {
  count=$(grep -c '^FAIL' "$1")
  echo "$(grep -m1 '^FAIL' "$1" | cut -c6-) ($count in $1)"
}

rm -rf "$out"
mkdir -p "$out"
[ -f "$netlist" ] || fail "no netlist $netlist"
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "no $tool"
done

# bad input on a copy
if [ -n "$patch" ]; then
  sed -f "$patch" "$netlist" > "$out/netlist.v" || fail "patch $patch does not apply"
  cmp -s "$netlist" "$out/netlist.v" && fail "patch $patch changes nothing in $netlist"
  netlist=$out/netlist.v
fi

# chains from the netlist
sram_models=$(ls "$srams"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$srams"/RM_IHPSG13_2P_256x16_c2_bm_bist.v) || fail "no SRAM models"
python3 scripts/scan_chains.py --netlist "$netlist" --top $top --clocks $clocks \
  --models "$cells/sg13g2_stdcell.v" $sram_models \
  --order "$out/order.txt" --plusargs "$out/plusargs.txt" --stripped "$out/netlist_signals.v" > "$out/trace.log" 2>&1
trace_status=$?
cat "$out/trace.log"
if [ $trace_status -ne 0 ]; then
  fail "trace: $(first_error "$out/trace.log")"
fi

# With zero-delay clock buffers, Icarus lets a flop deep in the tree sample its
# neighbour's new Q, which drops bits. Each flop and latch output therefore gets
# 0.1 ns, in a run-time copy of the kit's models.
sed 's/^\([[:space:]]*\)buf (\(Q\|Q_N\), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_qdelay.v"
[ "$(grep -c 'buf #0.1 (Q' "$out/sg13g2_stdcell_qdelay.v")" -gt 0 ] || fail "no flop output found in the cell models"

# shift simulation
[ -f "$out/netlist_signals.v" ] && netlist=$out/netlist_signals.v
iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" scripts/scan_shift_tb.sv "$netlist" \
  "$out/sg13g2_stdcell_qdelay.v" "$cells/sg13g2_udp.v" $sram_models "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$out/compile.log" 2>&1 || { grep -i error "$out/compile.log" | head -5; fail "compile: $(grep -m1 -i error "$out/compile.log")"; }
timeout 900 vvp -n "$out/scan_shift.vvp" $(cat "$out/plusargs.txt") > "$out/simulation.log" 2>&1
sim_status=$?
grep -v '\$finish' "$out/simulation.log"
[ $sim_status -eq 0 ] || fail "simulation: stopped with status $sim_status"
tail -n 5 "$out/simulation.log" | grep -q '^SCAN SHIFT PASS$' || \
  fail "simulation: $(first_error "$out/simulation.log")"

chains=$(grep -c '^chain [0-9]*:' "$out/simulation.log")
flops=$(awk '/^chain [0-9]+:/ {sum += $3} END {print sum}' "$out/simulation.log")
bits=$(awk '/^chain [0-9]+:/ {for (i = 1; i < NF; i++) if ($(i + 1) == "bits") sum += $i} END {print sum}' "$out/simulation.log")
range=$(awk '/^chain [0-9]+:/ {n = $3; if (min == "" || n < min) min = n; if (n > max) max = n} END {print min " to " max}' "$out/simulation.log")
spares=$(grep -o '[0-9]* spare flops on no chain' "$out/trace.log") || fail "trace: no count of spare flops"
echo "scan-shift: pass, $chains chains of $range flops ($flops in all) shift $bits bits out as sent, $spares"
