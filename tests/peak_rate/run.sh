#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=${RTL:?RTL must name an rtl folder}
out=${OUT:?OUT must name an output folder}
top=${TOP:-aludra_dcs_c8}
plusargs=${PLUSARGS:-}

# Exit 0 on a pass, 1 when the bench ran and only its rate checks failed, 2 when another check
# failed, and 3 when the bench could not be built or run or its figures cannot be read. The
# unmended run accepts exactly 1.
broken() {
  echo "PEAK RATE FAIL: $1"
  exit 3
}

# A pass's verdict must agree with its rate figure. A failure of other checks needs no figure,
# because a block that sends too few results cannot show a rate.
judge() {
  local log=$1 verdict failed on_rate limit rates short
  verdict=$(grep "^PEAK RATE \(PASS\|FAIL\)" "$log" | tail -1)
  case "$verdict" in
    "PEAK RATE PASS") failed=0; on_rate=0 ;;
    "PEAK RATE FAIL: "*" checks failed, "*" of them on the rate") read -r failed on_rate < <(echo "$verdict" | awk '{print $4, $7}') ;;
    *)
      echo "PEAK RATE FAIL: no verdict in $log" >&2
      echo 3
      return
      ;;
  esac
  if [ "$failed" -gt "$on_rate" ]; then
    echo 2
    return
  fi

  limit=$(awk '$1 == "FIGURE" && $2 == "rate_limit" && $3 ~ /^[0-9.]+$/ {print $3}' "$log")
  rates=$(awk '$1 == "FIGURE" && $2 == "points_per_cycle" && $4 ~ /^[0-9.]+$/ {print $4}' "$log")
  if [ -z "$limit" ] || [ "$(echo "$rates" | grep -c .)" -ne 1 ]; then
    echo "PEAK RATE FAIL: no rate or no limit in $log" >&2
    echo 3
    return
  fi
  short=$(echo "$rates" | awk -v limit="$limit" '$1 < limit {count++} END {print count + 0}')
  if [ "$failed" -eq 0 ] && [ "$short" -eq 0 ]; then
    echo 0
  elif [ "$failed" -gt 0 ] && [ "$short" -gt 0 ]; then
    echo 1
  else
    echo "PEAK RATE FAIL: the verdict and the figure in $log do not agree" >&2
    echo 3
  fi
}

for tool in yosys iverilog vvp timeout awk; do
  command -v "$tool" > /dev/null || broken "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || broken "FLOW_HOME is not set"

# The kit's RVT model of the ICG cell, with the primitives it needs in the same file
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || broken "$cells not found"
[ -f "$rtl/dcs_pkg.sv" ] || broken "$rtl/dcs_pkg.sv not found"
[ -f "$rtl/$top.sv" ] || broken "$rtl/$top.sv not found"
design=("$rtl/dcs_pkg.sv" $(ls "$rtl"/*.sv | grep -v "/dcs_pkg.sv$") "$rtl"/macro_models/*.sv)

mkdir -p "$out"
rm -f "$out/peak_rate"

# Icarus cannot read some constructs of the RTL, so Yosys elaborates it with its slang front end, as
# synthesis does, and Icarus simulates the Verilog that Yosys writes. The ICG cell stays an instance
# of the kit's model. The bench reads the channel count from the copy's own package.
echo "(* blackbox *) module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule" > "$out/icg_box.v"
if ! yosys -p "read_verilog -lib $out/icg_box.v; read_slang ${design[*]} --top $top; hierarchy -top $top; proc; flatten; bwmuxmap; opt_clean; write_verilog -noattr $out/${top}_elaborated.v" \
     > "$out/yosys.log" 2>&1; then
  grep -i "error" "$out/yosys.log" | head -20
  broken "Yosys cannot elaborate $top, see $out/yosys.log"
fi

if ! iverilog -g2012 -DDUT_MODULE="$top" -o "$out/peak_rate" -s peak_rate_tb "$rtl/dcs_pkg.sv" \
     "$out/${top}_elaborated.v" "$cells" "$here/peak_rate_tb.sv" > "$out/compile.log" 2>&1; then
  grep -i "error" "$out/compile.log" | head -20
  broken "Icarus cannot build the bench, see $out/compile.log"
fi

# Each pass is a simulation of its own, and the two run side by side to keep the run short.
passes=(rf_every_cycle rf_sparse)
pids=()
for pass in "${passes[@]}"; do
  rm -f "$out/$pass.log"
  timeout 400 vvp -n "$out/peak_rate" +pass=$pass $plusargs > "$out/$pass.log" 2>&1 &
  pids+=($!)
done
result=0
for i in "${!passes[@]}"; do
  wait "${pids[$i]}"
  status=$?
  log=$out/${passes[$i]}.log
  grep -v "\$finish called" "$log"
  if [ "$status" -ne 0 ]; then
    echo "PEAK RATE FAIL: ${passes[$i]} ended with status $status, see $log"
    pass_result=3
  else
    pass_result=$(judge "$log")
  fi
  [ "$pass_result" -gt "$result" ] && result=$pass_result
done

case $result in
  0) echo "PEAK RATE PASS: both passes" ;;
  1) echo "PEAK RATE FAIL: the rate alone fell short" ;;
  2) echo "PEAK RATE FAIL: a check other than the rate failed" ;;
  *) echo "PEAK RATE FAIL: a pass did not run to its verdict" ;;
esac
exit $result
