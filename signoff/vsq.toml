include = "signoff/vsq.limits.toml"
design = "design.json"

# The spare-cell base (14_spare) is the final layout: release 1.3's routed repair
# (13_eco) with spare cells in its free sites. An earlier stage is judged with
# -D stage=13_eco.
[vars]
stage = "14_spare"
build = "build/vsq"

[files]
synth = "$build/synth/vsq.v"
def = "$build/$stage.def"
gds = "$build/$stage.gds"

[frozen]
start = "$build/13_eco.def"
keep = ["placement", "ports", "logic", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the base adds spare cells in the free sites of release 1.3's final layout; no other cell moves"

[[mode]]
name = "func"
sdc = ["constraints/vsq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsq_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after the first global placement"

[power]
workload = "test=workload"

# release 1.1: workload power at the typical corner, macros at 1.5 mW each included
[[goal]]
figure = "power_mw"
max = 53.0
