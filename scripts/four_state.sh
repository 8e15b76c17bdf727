#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.." || exit 2

reset_cycles=${RESET_CYCLES:-200}
netlist=
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --reset-cycles)
      reset_cycles=${2:-}
      shift 2 || { echo "four_state: --reset-cycles needs a value"; exit 2; }
      ;;
    --netlist)
      netlist=${2:-}
      shift 2 || { echo "four_state: --netlist needs a file"; exit 2; }
      ;;
    +reset_cycles=*)
      reset_cycles=${1#+reset_cycles=}
      shift
      ;;
    +*)
      plusargs+=("$1")
      shift
      ;;
    *)
      echo "four_state: unknown argument $1"
      exit 2
      ;;
  esac
done

case $reset_cycles in
  '' | *[!0-9]*)
    echo "four_state: reset length '$reset_cycles' is not a number of cycles"
    exit 2
    ;;
esac

for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "four_state: FAIL $tool not found"
    exit 2
  fi
done

build=build/four_state
mkdir -p "$build"
macros=(tb/macros/fakeregfile_128x64.v tb/macros/fakeram7_256x256.v)

# design sources
if [ -z "$netlist" ]; then
  mode=rtl
  if ! files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); then
    echo "four_state: FAIL no file list in design.json"
    exit 2
  fi
  mapfile -t design <<< "$files"
  defines=()
  limit=300
else
  mode=netlist
  if [ ! -s "$netlist" ]; then
    echo "four_state: FAIL netlist $netlist not found"
    exit 2
  fi

  # the kit ships RVT models only, so they are renamed for the L and SL cells of the netlist
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  if ! python3 - "$kit" "$build/kit_cells.v" <<'CELLS'
import re
import sys
from pathlib import Path

kit, target = Path(sys.argv[1]), Path(sys.argv[2])
files = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))
if not files:
    sys.exit(f"four_state: no cell models in {kit}")
primitives = {}
modules = []
for path in files:
    text = path.read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    modules += re.findall(r"^module\s.*?^endmodule", text, re.M | re.S)
body = "\n".join(modules)
parts = ["`timescale 1ns/10ps", *primitives.values()]
for flavour in ("L", "SL"):
    parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body))
target.write_text("\n".join(parts) + "\n")
CELLS
  then
    echo "four_state: FAIL cell models could not be prepared from $kit"
    exit 2
  fi
  design=("$build/kit_cells.v" "$netlist")
  defines=(-DKIT_CELLS)
  limit=1200
fi

# compile
simulation=$build/$mode.vvp
compile_log=$build/${mode}_compile.log
start=$SECONDS
if ! iverilog -g2012 "${defines[@]}" -o "$simulation" -s four_state_tb \
     tests/four_state_tb.v "${design[@]}" "${macros[@]}" > "$compile_log" 2>&1; then
  tail -n 20 "$compile_log"
  echo "four_state: FAIL $mode did not compile, see $compile_log"
  exit 1
fi
compiled=$((SECONDS - start))

# simulate
log=$build/${mode}_reset$reset_cycles.log
start=$SECONDS
timeout "${FOUR_STATE_TIMEOUT:-$limit}" vvp -n "$simulation" +reset_cycles="$reset_cycles" "${plusargs[@]}" > "$log" 2>&1
status=$?
simulated=$((SECONDS - start))
grep '^four_state:' "$log"
echo "four_state: $mode, compile $compiled s, simulation $simulated s, log $log"

if [ "$status" -ne 0 ]; then
  echo "four_state: FAIL simulator exit status $status"
  exit 1
fi
if grep -q '^four_state: FAIL' "$log"; then
  exit 1
fi
if ! grep -q '^four_state: PASS' "$log"; then
  echo "four_state: FAIL the simulation ended without a verdict"
  exit 1
fi
