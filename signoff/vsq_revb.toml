include = "signoff/vsq.limits.toml"
design = "design.json"
name = "vsq-revb"

# Revision B is a routed ECO on revision A's final database, so the synthesized
# netlist is revision A's. Its final layout is the spare-cell base (14_spare), release
# 1.3's revision B with spare cells in its free sites, which the frozen table compares
# with release 1.3's revision B. Revision B's own freeze against revision A is judged
# with -D stage=13_eco and the table of release 1.3.
[vars]
stage = "14_spare"
build = "build/vsq_revb"
frozen = "build/vsq"

[files]
synth = "$frozen/synth/vsq.v"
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

# 92% of revision A's 235.44 um x 117.72 um once the TLB takes the east strip of 349 sites
[[goal]]
figure = "die_area_um2"
max = 25498

# release 1.1: workload power at the typical corner, macros at 1.5 mW each included
[[goal]]
figure = "power_mw"
max = 53.0
