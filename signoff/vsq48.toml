include = "signoff/vsq48.limits.toml"
design = "vsq48/design.json"
name = "vsq48"

# The 48-entry derivative: release 1.4's fixed RTL with the store queue at 48 entries,
# laid out in its own outline, spare cells placed ahead of the logic. The final layout is
# the routed repair (13_eco).
[vars]
stage = "13_eco"
build = "build/vsq48"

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

# The bench check takes twelve runs at most, which the locked runs fill, so the runs of
# faults E1 and E2, the loads run over every entry and tag index at 48 entries, and the
# long-vector and field-overlap runs stand as a further bench of the same top, counted
# for coverage and mutants.
[[extra_bench]]
top = "vsq_tb"
files = ["build/vsq48/src/model/vsq_ref_pkg.sv", "build/vsq48/src/tb/vsq_tb_pkg.sv", "build/vsq48/src/tb/vsq_tb.sv"]
plusargs = ["+test=config_reuse", "+test=inval_flush", "+test=loads_entries", "+test=long_vector",
  "+test=field_overlap"]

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
