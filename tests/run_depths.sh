#!/bin/sh
set -u
cd "$(dirname "$0")/.." || exit 2

if ! command -v verilator >/dev/null 2>&1; then
  echo "run_depths: verilator not found"
  exit 2
fi

build=build/depths

# CASES points the bench at another case folder, for example one with a damaged expectation
cases=${CASES:-tests/cases}
mkdir -p "$build"

# the kit has no simulation model of the LVT clock gate cell
cat > "$build/icg_cell.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

status=0
# the bench itself runs the top as built, at FWD_DEPTH 4
for depth in 6 8; do
  echo "FWD_DEPTH $depth: building"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
       --top-module nel_tb -DNEL_FWD_DEPTH=$depth -Mdir "$build/fwd$depth" -o nel_tb --build-jobs 4 \
       tb/nel_tb.sv rtl/*.v tb/macros/*.v "$build/icg_cell.v" > "$build/fwd$depth.log" 2>&1; then
    echo "FWD_DEPTH $depth: build failed, see $build/fwd$depth.log"
    status=1
    continue
  fi

  # the scanner guard reaches as far as the window, so its case is made for each depth
  runs="+test=forwarding +test=case,+case=scan_guard_fwd$depth"
  for run in $runs; do
    args=$(echo "$run" | tr ',' ' ')
    log="$build/fwd$depth-$(echo "$run" | sed 's/^+//; s/[^a-z0-9_]/_/g').log"
    "$build/fwd$depth/nel_tb" $args +cases="$cases" +period_ns=1.0 > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "FWD_DEPTH $depth $run: pass"
    else
      echo "FWD_DEPTH $depth $run: FAIL, see $log"
      grep -m 3 "^ERROR" "$log"
      status=1
    fi
  done
done
exit $status
