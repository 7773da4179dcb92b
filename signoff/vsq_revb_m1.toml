include = "signoff/vsq.limits.toml"
design = "eco/m1/design.json"
name = "vsq-revb-m1"

# The metal revision of revision B: faults E1 and E2 fixed on the spare cells of the
# base (14_spare), in metal only. Its netlist is compared with the patched RTL and
# that RTL's synthesis, and its bench is the locked one with the two faults' runs.
[vars]
stage = "15_m1"
build = "build/vsq_revb"

[files]
synth = "build/m1/synth/vsq.v"
def = "$build/$stage.def"
gds = "$build/$stage.gds"

[frozen]
start = "$build/14_spare.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only fix: every cell and all fill of the base stay in place, and the fix routes on M2 to M6 only, so every shape from V6 up, the reserved M7 and the power layers included, is unchanged"

[[mode]]
name = "func"
sdc = ["constraints/vsq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsq_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# The bench check takes twelve runs at most, which the locked runs fill, so the two
# runs of faults E1 and E2 stand as a further bench of the same top. They count for
# coverage and mutants; bench_m1 and bench_m1_netlist run them on the RTL and on the
# final netlist.
[[extra_bench]]
top = "vsq_tb"
files = ["build/m1/src/model/vsq_ref_pkg.sv", "build/m1/src/tb/vsq_tb_pkg.sv", "build/m1/src/tb/vsq_tb.sv"]
plusargs = ["+test=config_reuse", "+test=inval_flush"]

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
