include = ["signoff/tcc.limits.toml", "signoff/tcc.sources.toml", "signoff/tcc.common.toml"]
design = "$eco/design.json"

# The change's build folder (make ECO1_OUT=...) and the database it started
# from
[vars]
eco = "build/eco1"
start = "build/tcc/final.odb"

[files]
synth = "$eco/synth.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# Frozen since the start database
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_core.g_arbiter[*].u_arbiter.*"]
reason = "ECO 1 adds flops to the bank arbiters, each on an existing clock tree leaf that drives fewer than eight sinks; the tree's buffers, places and other sinks are unchanged"

# Cells that the change may add or move
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 300

# Probe bench: the top-level bench with monitors on the lane SRAM reads, the
# walker clocks and every SRAM enable in test mode, which reach inside the
# design and so stay out of the design's own bench. Run ring is here too,
# because the design's bench already holds the twelve runs allowed. The
# limit runs joins, junctions, forest and apbhold are here as in revision
# A's configuration: they hold the spacing of every window to the recorded
# cycles. Without them mutant 31 of the draw (one bit of local_hot
# inverted in the extractor's group_more) survived both revision B benches
# (runs 25 and 27); with them the benches catch it (run 28).
[[extra_bench]]
top = "tcc_probe_tb"
files = ["$eco/tb/tcc_tb.sv", "$eco/tb/tcc_probe_tb.sv"]
plusargs = ["+test=trunk", "+test=random +seed=1", "+test=ordered", "+test=resets", "+test=testmode", "+test=ring",
            "+test=joins", "+test=junctions", "+test=forest", "+test=apbhold", "+test=deep", "+test=cross",
            "+test=groups", "+test=spread",
            "+test=searched", "+test=tight"]
