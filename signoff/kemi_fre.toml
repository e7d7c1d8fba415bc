# Kemi-FRE top level: the spine and eight hardened ways
include = ["signoff/kemi_fre.limits.toml", "signoff/kemi_fre.common.toml"]
design = "designs/kemi_fre.json"

[files]
synth = "build/kemi_fre/1_synth.v"
odb = "build/kemi_fre/6_final.odb"
gds = "build/kemi_fre/6_final.gds"

# Release 1.2: each way at its own gated figure
[[goal]]
figure = "power_mw"
max = 495
