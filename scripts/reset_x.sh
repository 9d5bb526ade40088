#!/bin/bash
# Four-state reset simulation of a gate netlist in Icarus
# usage: scripts/reset_x.sh NETLIST OUT_DIR [NETLIST_PATCH.sed]
set -u

netlist=$1
out=$2
patch=${3:-}

fail() {
  echo "reset-x: FAIL $*"
  exit 1
}

# inputs
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
bench=tb/zsf_reset_x_tb.sv

for file in "$netlist" $bench $cells $srams $patch; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done

rm -rf "$out"
mkdir -p "$out"

# netlist patch of a rejected case
if [ -n "$patch" ]; then
  sed -f "$patch" "$netlist" > "$out/netlist.v"
  cmp -s "$netlist" "$out/netlist.v" && fail "$patch changes nothing in $netlist"
  netlist=$out/netlist.v
fi

# compile
# FUNCTIONAL selects the behavioural SRAM model without timing checks. The
# cell models' "sorry" lines about ifnone paths concern delays only.
iverilog -g2012 -DFUNCTIONAL -s zsf_reset_x_tb -o "$out/sim.vvp" $bench "$netlist" $cells $srams > "$out/compile.log" 2>&1 \
  || fail "Icarus could not compile the netlist, see $out/compile.log"

# simulate
start=$(date +%s)
timeout 1200 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 0 ] || fail "vvp exit status $status after $seconds s, see $out/sim.log"

# verdict
result=$(grep '^RESET_X ' "$out/sim.log" | tail -1)
read -r _ verdict first second rest <<< "$result"
case "$verdict" in
  PASS)
    echo "reset-x: pass, 11 control outputs low in reset and known after it, in $first clk and $second ring_clk samples ($netlist, $seconds s)"
    ;;
  FAIL)
    echo "reset-x: FAIL, $first unknown and ${second%:} wrong samples, first: $rest ($netlist, see $out/sim.log)"
    exit 1
    ;;
  *)
    fail "no verdict in $out/sim.log"
    ;;
esac
