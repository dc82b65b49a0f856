#!/usr/bin/env bash
# Toggle counts of the RTL workload run
#
#   BLOCK=pictor8 scripts/workload_saif.sh [build/activity/pictor8]
#
# Writes FOLDER/workload.saif from the testbench's +test=workload run on the level's RTL, built with
# Verilator, and FOLDER/workload.txt naming the level and design file that it comes from.
set -euo pipefail
cd "$(dirname "$0")/.."
level="${BLOCK:-pictor}"
design="${DESIGN_JSON:-$([ "$level" = pictor ] && echo design.json || echo "designs/$level.json")}"
folder="${1:-build/activity/$level}"
mkdir -p "$folder"
rm -f "$folder/workload.saif" "$folder/workload.txt"
[ -f "$design" ] || { echo "workload_saif: FAIL, level $level has no design file $design"; exit 1; }
sram="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Stand-ins for the pads; the kit cells that the RTL places by hand are in sim/kit_cells.sv
cat > "$folder/pads.sv" <<'EOF'
module sg13g2_IOPadIn(output wire p2c, input wire pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut30mA(output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadAnalog(inout wire pad, inout wire padres);
endmodule
module sg13g2_IOPadVdd();
endmodule
module sg13g2_IOPadVss();
endmodule
module sg13g2_IOPadIOVdd();
endmodule
module sg13g2_IOPadIOVss();
endmodule
EOF

# Read the bench top, its defines and the sources from the design file, with the ADC's behavioral
# model for its black box
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
mapfile -t defines < <(python3 -c '
import json, sys
for define in json.load(open(sys.argv[1]))["bench"].get("defines", []):
    print("-D" + define)
' "$design")
mapfile -t rtl < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["bench"]["files"]:
    print(name)
for name in design["files"]:
    print("tb/adc_dual10_model.sv" if name == "rtl/adc_dual10.sv" else name)
' "$design")
defines_list=$(IFS=,; echo "${defines[*]}")
echo "workload_saif: level $level, design file $design, bench $bench_top, defines ${defines_list:-none}, folder $folder"

# Dump every signal of the chip, bound into the testbench from outside
cat > "$folder/dump.sv" <<EOF
module saif_dump;
  initial begin
    \$dumpfile("workload.saif");
    \$dumpvars(0, $bench_top.dut);
  end
endmodule
bind $bench_top saif_dump u_saif_dump ();
EOF

echo "workload_saif: building the RTL bench in $folder"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" --trace-saif --x-initial unique \
  --x-assign unique --cc --main --exe --Mdir "$folder/obj" --prefix Vbench --top-module "$bench_top" -o bench -Itb -Irtl \
  "$folder/pads.sv" sim/kit_cells.sv "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "${rtl[@]}" "$folder/dump.sv" \
  > "$folder/build.log" 2>&1 || { echo "workload_saif: Verilator failed, see $folder/build.log"; exit 1; }
make -s -C "$folder/obj" -f Vbench.mk -j "${NUM_CORES:-3}" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$folder/build.log" 2>&1 \
  || { echo "workload_saif: the C++ build failed, see $folder/build.log"; exit 1; }

echo "workload_saif: running +test=workload"
cd "$folder"
prlimit --stack=1000000000 obj/bench +verilator+seed+1 +test=workload +period_ns=8.6806 > run.log 2>&1 || true
grep -q "BENCH PASS" run.log || { echo "workload_saif: the workload run did not pass, see $folder/run.log"; exit 1; }
[ -s workload.saif ] || { echo "workload_saif: no SAIF written"; exit 1; }
echo "level $level design $design bench $bench_top defines ${defines_list:-none}" > workload.txt
echo "workload_saif: wrote $folder/workload.saif"
