include = "signoff/vsq.limits.toml"
design = "design.json"

# The routed repair (13_eco) is the final layout. An earlier stage is judged with
# -D stage=11_final.
[vars]
stage = "13_eco"
build = "build/vsq"

[files]
synth = "$build/synth/vsq.v"
def = "$build/$stage.def"
gds = "$build/$stage.gds"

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
