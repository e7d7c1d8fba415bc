# Kemi-FRE top level: modes, port budgets, way views and scan, shared by release and ECO
[vars]
views = "build/views"

[[mode]]
name = "func"
sdc = ["flow/kemi_fre/kemi_fre.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kemi_fre/kemi_fre.sdc"]

# Port budgets that the specification leaves to the block, from the mean
# clock arrival. The SDC gives the reason for each. The stream ports keep
# their functional budgets in shift mode.
[[timing.port]]
name = "s_axis_tready"
output_ns = [0.0, 0.425]
load_ff = 3

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "s_axis_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "m_axis_tready"
input_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "m_axis_*"
load_ff = 3

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# The way's views come from its own flow: the abstract and the timing
# models written from its database, one session per corner.
[[macro]]
name = "kemi_way"
lef = "$views/kemi_way.lef"
gds = "build/kemi_way/6_final.gds"
lib = { slow = "$views/kemi_way_SS.lib", typical = "$views/kemi_way_TT.lib", fast = "$views/kemi_way_FF.lib" }

# The ways draw their current through the top's grid, each at its own
# sign-off's figure at TT on the workload. scripts/way_power.py ('make
# way-power') writes power.macro_mw.kemi_way from the way's sign-off report
# into the file that the top's and the ECO's configurations include
# ($way_power), and fails unless that report was made on the way's GDS that
# the top reads (81.94 mW a way in release 1.1).

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan flops are swapped in at the floorplan and stitched after placement"
