include = ["signoff/tcc.limits.toml", "signoff/tcc.sources.toml", "signoff/tcc.common.toml"]
design = "design.json"

# The build folder of the flow (make BUILD=...)
[vars]
build = "build/tcc"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Probe bench: the top-level bench with monitors on the lane SRAM reads, the
# walker clocks and every SRAM enable in test mode, which reach inside the
# design and so stay out of the design's own bench. Runs ring, forest and
# apbhold are here too, because the design's bench already holds the twelve
# runs allowed.
[[extra_bench]]
top = "tcc_probe_tb"
files = ["tb/tcc_tb.sv", "tb/tcc_probe_tb.sv"]
plusargs = ["+test=trunk", "+test=random +seed=1", "+test=ordered", "+test=resets", "+test=testmode", "+test=ring",
            "+test=joins", "+test=junctions", "+test=forest", "+test=apbhold", "+test=deep", "+test=cross",
            "+test=groups", "+test=spread",
            "+test=searched", "+test=tight"]
