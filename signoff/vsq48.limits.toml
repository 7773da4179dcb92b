# Malolos-VSQ, 48-entry derivative: the specification's targets (the store queue at its planned 48 entries, one outline, 900 MHz)
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 cells, which the specification gives at 48 entries

[limits]
# per rail, static, each macro at 1.5 mW: 2% of the slow corner's 0.63 V is 12.6 mV,
# which is 1.8% of the typical 0.7 V that the drop is computed and judged at
ir_drop_pct = 1.8

[routing]
top_layer = "M7"                # signals M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeregfile_64x64 = 1.5

# core clock 900 MHz; scan shift 100 MHz on the same port
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# functional port budgets by interface
[[timing.port]]
name = ["dp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["sd_*"]
modes = ["func"]
input_ns = [0.0, 0.556]
output_ns = [0.0, 0.556]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["lq0_*", "lq1_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rt_*", "cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["tlb_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["l1_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift, against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput: two elements a cycle, sustained over every base offset; one four-field, eight-segment store enters in 16 cycles
[[goal]]
figure = "bench_elements_per_cycle"
min = 1.95

[[goal]]
figure = "bench_seg4x8_cycles"
max = 16

# The outline follows from the 43% starting utilization of this netlist, 2:1 with the
# long edges north and south; the project's floorplan check measures it, since the
# sign-off's figures count the bounding box.
