include = "signoff/vsq_1ghz.limits.toml"
design = "design.json"
name = "vsq-1ghz"

# The 1 GHz grade is revision B's ECO run again on revision A's final database with
# the grade's constraints and SLVT cells, so the synthesized netlist is revision A's.
# Its final layout is the spare-cell base (14_spare), release 1.3's grade with spare
# cells in its free sites, which the frozen table compares with release 1.3's grade.
# The grade's own freeze against revision B is judged with -D stage=13_eco and the
# table of release 1.3.
[vars]
stage = "14_spare"
build = "build/vsq_1ghz"
frozen = "build/vsq"
revision_b = "build/vsq_revb"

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
sdc = ["constraints/vsq_1ghz_func.sdc"]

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

# the locked bench clocks the workload at 1.111 ns unless given the grade's period
[power]
workload = "test=workload +period_ns=1.0"

# release 1.2's revision B energy a cycle (52.61 mW at 0.9 GHz, 58.46 pJ) plus 4%, at 1 GHz
[[goal]]
figure = "power_mw"
max = 60.8
