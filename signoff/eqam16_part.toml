include = ["signoff/eqam16_part.limits.toml", "signoff/eqam16_part.supply.toml"]
design = "designs/eqam16_part.json"

[files]
synth = "build/eqam16_part/synth/eqam16_part.v"
def = "build/eqam16_part/layout/6_final.def"
gds = "build/eqam16_part/layout/6_final.gds"

# the memory release's own views: the flow platform's copy of the 1024x64 Liberty
# states its read-data capacitance limit in the wrong unit
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eqam16_part.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/eqam16_part.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# partition pins: the top's registers and west-strip wire take 60% of the period
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 100

# scan flops and chains are added in layout; functional mode is compared
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_sync.stages"]
reason = "the top's core reset reaches the partition asynchronously and is released here by a two-flop reset synchronizer"

# reset pin of the partition in test mode and in functional mode
[[extra_bench]]
top = "eqam_part_tb"
files = ["tb/eqam_part_tb.sv"]
defines = ["EQAM16"]
plusargs = ["+seed=1", "+seed=2"]

# configuration gates opened by scan_en while a channel runs
[[extra_bench]]
top = "eqam16_part_gating_tb"
files = ["tests/gating/eqam16_part_gating_tb.sv"]
defines = ["EQAM16"]
plusargs = ["+seed=1", "+seed=2"]
