include = "signoff/eqam16_top.limits.toml"
design = "designs/eqam16_top.json"
patience = 3

[files]
synth = "build/eqam16_top/synth/eqam16_top.v"
def = "build/eqam16_top/layout/6_final.def"
gds = "build/eqam16_top/layout/6_final.gds"

# the memory release's own views, as at the partition
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "eqam16_part"
lef = "build/eqam16_part/layout/eqam16_part.lef"
gds = "build/eqam16_part/layout/6_final.gds"
lib = { slow = "build/eqam16_part/layout/eqam16_part_slow_1p08V_125C.lib", typical = "build/eqam16_part/layout/eqam16_part_typ_1p20V_25C.lib", fast = "build/eqam16_part/layout/eqam16_part_fast_1p32V_m40C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/eqam16_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/eqam16_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# fabric reset, timed as an AHB input
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 10.0]

# scan ports: the tester gets a quarter of each clock's period
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 25]
output_pct = [0, 25]

# the functional budgets hold in shift too
[[timing.port]]
name = ["st_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["sym_*"]
modes = ["shift"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# scan flops and chains are added in layout; functional mode is compared
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ like NONSEQ and IDLE like BUSY, so only the high bit of HTRANS is read"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_crossing.bist_request", "u_ahb_crossing.request", "u_bist.start_acknowledge", "u_crossing.acknowledge"]
reason = "request and acknowledge levels of the four-phase handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cfg_reset.stages", "u_core_reset.stages"]
reason = "the core reset is asynchronous and is released by two-flop reset synchronizers in core_clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cfg_reset.stages"]
reason = "the fabric reset also clears the core shadows, through a reset synchronizer of their own in core_clk"

[[crossing]]
scheme = "reset"
from = ["u_crossing.core_up"]
reason = "the core-up level falls with the core reset and rises through two hclk flops, and clears the fabric half of the crossing"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_crossing.command_read", "u_ahb_crossing.command_payload", "u_ahb_crossing.command_index"]
reason = "the command is held by the fabric side from its request until the acknowledge, and the core captures it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_crossing.command_push_valid", "u_ahb_crossing.command_push_index", "u_ahb_crossing.command_push_payload"]
reason = "the push that an access carries is held with its command from the request until the acknowledge has fallen, and the core loads it in the cycles after it has taken the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.read_data"]
to = ["u_ahb.ahb_hrdata"]
reason = "read data is held by the core from its acknowledge until the request falls, and the fabric captures it on the synchronized acknowledge"

# channel registers, counters and core shadows loaded with scan_en high
[[extra_bench]]
top = "eqam16_gating_tb"
files = ["build/bench/src/tb/tb_pkg.sv", "build/bench/src/tb/tb_ahb_master.sv", "tests/gating/eqam16_gating_tb.sv"]
defines = ["EQAM16"]
plusargs = ["+seed=1", "+seed=2"]
