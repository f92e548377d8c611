kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_128x64 = 2.5

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "clk_home"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_home"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = ["req_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["snp_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["dat_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_requests_per_cycle"
min = 1.0

[[goal]]
figure = "bench_probes_per_cycle"
min = 4.0

[[goal]]
figure = "bench_responses_per_cycle"
min = 4.0

[[goal]]
figure = "bench_data_in_gbps"
min = 51.2

[[goal]]
figure = "bench_data_out_gbps"
min = 51.2

[[goal]]
figure = "bench_req_to_probe_cycles"
max = 5

[[goal]]
figure = "bench_rsp_to_line_cycles"
max = 7

# Outline fixed at RTL freeze: 259.2 x 129.6 um, 2:1, long edges north and south, 53% utilization
[[goal]]
figure = "die_area_um2"
min = 33592
max = 33593
