# kemi_way sign-off, as implemented
include = "signoff/kemi_way.limits.toml"
design = "designs/kemi_way.json"

[files]
synth = "build/kemi_way/1_synth.v"
odb = "build/kemi_way/6_final.odb"
gds = "build/kemi_way/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/kemi_way/kemi_way.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/kemi_way/kemi_way.sdc"]

# The kit's model of the register file has other ports than its LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# Port budgets: the way's share of each cycle, from the mean clock arrival
# at its registers. The spine's broadcast, commit and reset registers sit up
# to half the strip away, so the way keeps about 240 ps of each such path.
[[timing.port]]
name = "key_*"
input_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cmt_*"
input_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_L"

# In shift mode the top's 4.0 ns at its pin and up to 0.5 ns of the
# spine's tree to the way's pin
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.700]
load_ff = 3

# Chain ports meet the neighboring way, or the spine, across a channel of
# at most 12 um. The output budget of one side is the input path of the
# other, so 270 ps in plus 660 ps out cover the 913 ps left after setup
# uncertainty and 17 ps of channel wire.
[[timing.port]]
name = "exp_in_*"
input_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cfg_in_*"
input_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "exp_out_*"
output_ns = [0.0, 0.660]
load_ff = 3

[[timing.port]]
name = "cfg_out_*"
output_ns = [0.0, 0.660]
load_ff = 3

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.660]
load_ff = 3

# The way number comes from tie cells beside the way
[[timing.port]]
name = "way_id*"
input_ns = [0.0, 0.050]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

# Scan flops replace the plain ones after floorplan, and the chains and
# scan_out are wired after global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "muxed-scan flops and chains are added by the flow after synthesis"

# Release 1.2 gates the register file clocks per bank
[[goal]]
figure = "power_mw"
max = 60.0
