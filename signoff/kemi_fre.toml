# Kemi-FRE top level: the spine and eight hardened ways
include = ["signoff/kemi_fre.limits.toml", "signoff/kemi_fre.common.toml", "$way_power"]
design = "designs/kemi_fre.json"

# Each way's power, as its sign-off run gave it (make way-power)
[vars]
way_power = "build/kemi_way_power.toml"

[files]
synth = "build/kemi_fre/1_synth.v"
odb = "build/kemi_fre/6_final.odb"
gds = "build/kemi_fre/6_final.gds"

# Release 1.2: each way at its own gated figure
[[goal]]
figure = "power_mw"
max = 495
