include = "signoff/vsq48.limits.toml"
design = "vsq48/design_m2.json"
name = "vsq48-m2"

# The 48-entry derivative of release 1.7: faults E3, E4 and E5 fixed on the spare cells
# of release 1.6's layout (13_eco), in metal only. Its netlist is compared with the
# 48-entry RTL with the patches of eco/m2 and that RTL's synthesis.
[vars]
stage = "14_m2"
build = "build/vsq48"

[files]
synth = "$build/m2/synth/vsq.v"
def = "$build/$stage.def"
gds = "$build/$stage.gds"

[frozen]
start = "$build/13_eco.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only fix: every cell and all fill of release 1.6's layout stay in place, and the fix routes on M2 to M6 only, so every shape from V6 up, the reserved M7 and the power layers included, is unchanged"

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
# faults E1 to E5, the loads run over every entry and tag index at 48 entries, and the
# long-vector and field-overlap runs stand as a further bench of the same top, counted
# for coverage and mutants.
[[extra_bench]]
top = "vsq_tb"
files = ["build/vsq48/m2/src/model/vsq_ref_pkg.sv", "build/vsq48/m2/src/tb/vsq_tb_pkg.sv", "build/vsq48/m2/src/tb/vsq_tb.sv"]
plusargs = ["+test=config_reuse", "+test=inval_flush", "+test=loads_entries", "+test=long_vector",
  "+test=field_overlap", "+test=inval_hold", "+test=clean_misaligned", "+test=misaligned_reset", "+test=fence_drain"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after the first global placement"

[power]
workload = "test=workload"

# outline: a 244.08 x 122.04 um die solved from the 43% starting utilization of this
# netlist (42.9% on the floorplan check's basis, run y3)
[[goal]]
figure = "die_area_um2"
max = 29788

# workload power at the typical corner within the 32-entry block's budget in the core
[[goal]]
figure = "power_mw"
max = 53.0
