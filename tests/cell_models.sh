#!/usr/bin/env bash
# ==================================================================
#  cell_models.sh  Kit cell models for netlist simulation
# ==================================================================
#
# Usage: tests/cell_models.sh NETLIST OUTPUT_DIR
# Writes OUTPUT_DIR/cells.v for every standard cell that NETLIST uses.

set -u
netlist=$1
out=$2
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
lib_dir=$platform_dir/lib/NLDM
mkdir -p "$out/lib"

# ------------------------------------------------------------------
#  Functions from Liberty
# ------------------------------------------------------------------

if [ ! -s "$out/liberty_cells.v" ]; then
  reads=""
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      for lib in "$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
        [ -e "$lib" ] || continue
        plain=$out/lib/$(basename "${lib%.gz}")
        case $lib in
          *.gz) zcat "$lib" > "$plain" ;;
          *)    cp "$lib" "$plain" ;;
        esac
        reads="$reads read_liberty -ignore_miss_func -overwrite $plain;"
      done
    done
  done
  if [ -z "$reads" ]; then
    echo "cell_models: no Liberty under $lib_dir"
    exit 1
  fi
  yosys -q -p "$reads write_verilog -noattr $out/liberty_cells.v.new" > "$out/yosys.log" 2>&1 \
    && mv "$out/liberty_cells.v.new" "$out/liberty_cells.v" \
    || { tail -5 "$out/yosys.log"; echo "cell_models: yosys failed"; exit 1; }
fi

# ------------------------------------------------------------------
#  Cells that Liberty gives no function
# ------------------------------------------------------------------

# read_liberty leaves out the clock gates (a state table) and cells
# without outputs. The gate is modelled as a latch open while CLK is low.
masters=$(grep -oE '^ *[A-Za-z_][A-Za-z0-9_]* +(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*) *\(' "$netlist" \
  | awk '$1 !~ /^(module|input|output|inout|wire|reg|assign|endmodule)$/ {print $1}' | sort -u)
defined=$(awk '/^module /{sub(/\(.*/, "", $2); print $2}' "$out/liberty_cells.v" | sort -u)
missing=0
{
  cat "$out/liberty_cells.v"
  for master in $(comm -23 <(echo "$masters") <(echo "$defined")); do
    case $master in
      fakeram*|fakeregfile*)
        ;;
      ICG*)
        cat <<EOF
module $master (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
        ;;
      TAPCELL*|FILLER*|DECAP*)
        echo "module $master; endmodule"
        ;;
      *)
        echo "cell_models: no model for $master" >&2
        missing=1
        ;;
    esac
  done
} > "$out/cells.v"
if [ $missing -ne 0 ]; then
  exit 1
fi
exit 0
