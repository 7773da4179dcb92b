include = "signoff/vsq_1ghz.limits.toml"
design = "eco/m1/design.json"
name = "vsq-1ghz-m1"

# The metal revision of the 1 GHz grade: faults E1 and E2 fixed on the spare cells of
# the base (14_spare), in metal only. Its netlist is compared with the patched RTL and
# that RTL's synthesis, and its bench is the locked one with the two faults' runs.
[vars]
stage = "15_m1"
build = "build/vsq_1ghz"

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
sdc = ["constraints/vsq_1ghz_func.sdc"]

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

# the locked bench clocks the workload at 1.111 ns unless given the grade's period
[power]
workload = "test=workload +period_ns=1.0"

# release 1.2's revision B energy a cycle (52.61 mW at 0.9 GHz, 58.46 pJ) plus 4%, at 1 GHz
[[goal]]
figure = "power_mw"
max = 60.8
