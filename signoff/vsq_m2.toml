include = "signoff/vsq.limits.toml"
design = "eco/m2/design.json"
name = "vsq-m2"

# The second metal revision of revision A: faults E3, E4 and E5 fixed on further spare
# cells, on top of release 1.4's fix of E1 and E2 (15_m1), in metal only. Its netlist is
# compared with the twice-patched RTL and that RTL's synthesis, and its bench is the
# locked one with the runs of all five faults.
[vars]
stage = "16_m2"
build = "build/vsq"

[files]
synth = "build/m2/synth/vsq.v"
def = "$build/$stage.def"
gds = "$build/$stage.gds"

[frozen]
start = "$build/14_spare.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "two metal-only fixes: every cell and all fill of the base stay in place, and both fixes route on M2 to M6 only, so every shape from V6 up, the reserved M7 and the power layers included, is unchanged"

[[mode]]
name = "func"
sdc = ["constraints/vsq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsq_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# The bench check takes twelve runs at most, which the locked runs fill, so the runs of
# faults E1 to E5 stand as a further bench of the same top. They count for coverage and
# mutants; bench_m2 and bench_m2_netlist run them on the RTL and on the final netlist.
[[extra_bench]]
top = "vsq_tb"
files = ["build/m2/src/model/vsq_ref_pkg.sv", "build/m2/src/tb/vsq_tb_pkg.sv", "build/m2/src/tb/vsq_tb.sv"]
plusargs = ["+test=config_reuse", "+test=inval_flush", "+test=inval_hold", "+test=clean_misaligned",
  "+test=misaligned_reset", "+test=fence_drain"]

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
