# Pictor-NLM chip, flat level "pictor"
include = "signoff/pictor.limits.toml"
design = "design.json"

[vars]
build = "build/pictor"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Corners of the kit, with the pad cells' Liberty beside the standard cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Receive ADC, a black box drawn as its pins
[[macro]]
name = "adc_dual10"
lef = "views/adc_dual10/adc_dual10.lef"
gds = "build/adc_dual10/adc_dual10.gds"
model = ["tb/adc_dual10_model.sv"]

[macro.lib]
slow_1p08V_125C = "views/adc_dual10/adc_dual10_slow_1p08V_125C.lib"
typ_1p20V_25C = "views/adc_dual10/adc_dual10_typ_1p20V_25C.lib"
fast_1p32V_m40C = "views/adc_dual10/adc_dual10_fast_1p32V_m40C.lib"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_rx.u_fifo.write_gray", "u_core.u_host_rx.u_fifo.read_gray", "u_core.u_host_rx.u_fifo.write_binary[4]", "u_core.u_host_rx.u_fifo.read_binary[4]"]
modes = ["func"]
reason = "host FIFO write and read pointers, Gray coded, each into a two-flop synchronizer (sync_2ff) of the other clock; the top bit of a Gray count equals the top bit of its binary count, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_rx.u_fifo.memory*"]
modes = ["func"]
reason = "FIFO words, written on clk_hi and read on clk_main only at addresses that the synchronized write pointer shows written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted asynchronously and released through u_reset_main on clk_main and u_reset_hi on clk_hi"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by placement into four chains from scan_in[3:0]; the functional mode holds scan_en and test_mode at 0"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another; they hold the shifted bit for half a cycle and are transparent only while the clock is low"

# Board drivers at the input pads, as the constraints set them
[[timing.port]]
name = ["clk_main", "rst_n", "test_mode", "scan_en", "scan_in*", "hi_clk", "hi_frame", "hi_data*"]
driver = "sg13g2_buf_4"

# Scan inputs are idle in the functional mode, where scan_en holds every scan data pin off
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

# Ports with no digital timing
[[timing.analog_port]]
name = ["adc_ip", "adc_in", "adc_qp", "adc_qn"]
reason = "differential ADC inputs, wired from their analog pads straight to the ADC's analog pins"


# Board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_gsm_strobe/pad", "u_pad_umts_strobe/pad", "u_pad_irq/pad", "u_pad_ho_clk/pad", "u_pad_ho_frame/pad", "u_pad_ho_data_*/pad"]
reason = "the 10 pF board load is applied to sg13g2_IOPadOut30mA, rated at 2.6 pF max_capacitance at the slow corner and 9.7 pF at the fast one; 10 pF lies inside its delay tables, which reach 30 pF, and the 30 mA pad was chosen over the 16 mA one (rated 2.1 pF) for its output transition at 10 pF, 2.4 ns against 3.7 ns at slow, with the same delay within 0.2 ns"

# Committed ADC views, against a fresh copy from their generator
[[rebuilt]]
committed = "views/adc_dual10/*.lef"
built = "build/adc_dual10/views/*.lef"

[[rebuilt]]
committed = "views/adc_dual10/*.lib"
built = "build/adc_dual10/views/*.lib"

[power]
workload = "test=workload"
# The ADC draws 9 mA from its own 1.2 V supply, which its black box does not model
macro_mw.adc_dual10 = 10.8
