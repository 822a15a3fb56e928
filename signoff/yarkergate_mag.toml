include = ["signoff/yarkergate_mag.limits.toml", "signoff/yarkergate_mag.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/yarkergate_mag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/yarkergate_mag_shift.sdc"]

# the kit's SRAM views without their placeholder clock energy, from make sram-views, because each
# macro is counted with its own figure under power.macro_mw
[[macro]]
name = "fakeram_256x128"
lib = "build/views/fakeram_256x128.lib"

[[macro]]
name = "fakeram7_256x32"
lib = "build/views/fakeram7_256x32.lib"

[[macro]]
name = "fakeregfile_128x64"
lib = "build/views/fakeregfile_128x64.lib"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# the peak workload, counted only while requests are offered: the bench programs the 2,048-node tree
# over AHB until about 61.7 us and offers its 3,000 puts from 61.76 to 69.89 us
[power]
mode = "func"
corner = "TT"
workload = "test=workload"
from_ns = 62000.0
to_ns = 69800.0

# the bumps' feed points are committed so that runs without a layout can read the configuration
[[rebuilt]]
committed = "signoff/yarkergate_mag.sources.toml"
built = "build/views/power_sources.toml"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# fabric to core
[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.core_request", "ahb_slave.control_hold"]
to = ["cdc.request_sync.first_stage", "cdc.hold_sync.first_stage"]
stages = 2
reason = "request of the four-phase handshake and the CONTROL.hold level, each a fabric register into its own mag_sync"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.core_operation", "ahb_slave.core_address", "ahb_slave.core_write_data", "ahb_slave.gen_stage[*].stage_data"]
to = ["cdc.operation", "cdc.address", "cdc.host_node_wdata"]
reason = "request fields and staged node words stay unchanged from before the request rises until it falls, and the core captures them through a clock gate enabled by the synchronised request. Across a fabric reset this needs core_clk to run at least 1.5 times as fast as ahb_hclk, the ratio for which the four settle cycles are sized"

# core to fabric
[[crossing]]
scheme = "synchroniser"
from = ["cdc.core_acknowledge_level", "cdc.idle_level", "cdc.busy_level", "cdc.quiet_level"]
to = ["cdc.acknowledge_sync.first_stage", "cdc.idle_sync.first_stage", "cdc.busy_sync.first_stage", "cdc.quiet_sync.first_stage"]
stages = 2
reason = "acknowledge of the four-phase handshake and the idle, deregistration busy and quiet levels, each a core register into its own mag_sync"

[[crossing]]
scheme = "synchroniser"
from = ["ready_level"]
to = ["cdc.ready_sync.first_stage"]
stages = 2
reason = "core_ready, registered from the two clears after a core reset and falling with the reset, into its mag_sync"

[[crossing]]
scheme = "qualified"
from = ["cdc.core_read_data", "cdc.core_error"]
to = ["ahb_slave.ahb_hrdata", "ahb_slave.ahb_hreadyout", "ahb_slave.ahb_hresp"]
reason = "read data and error flag stay unchanged while the acknowledge is high, and the fabric takes them only on the synchronised acknowledge"

# core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["reset_sync.first_stage", "reset_sync.second_stage", "cdc.ready_sync.first_stage"]
modes = ["func"]
reason = "asserted asynchronously and released through mag_reset_sync, and clears core_ready ahead of its fabric synchroniser"

# test mode
[[crossing]]
scheme = "static"
from = ["core_rst_n", "scan_en", "test_mode"]
modes = ["shift"]
reason = "test_mode is held high and core_rst_n released by case analysis while shifting, and test_mode takes the core reset straight from its port; scan_en changes only between shift and capture, and is timed from the core_clk edge into the flops of both clocks, which the tester runs in phase"

# ports that the AHB-Lite slave does not use, and reserved event bits
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are taken beat by beat, HPROT is not used, and only HTRANS[1] tells a NONSEQ or SEQ transfer from IDLE or BUSY"

[[allow]]
what = "constant_output"
names = ["evt_data[27]", "evt_data[28]", "evt_data[29]", "evt_data[30]", "evt_data[31]", "evt_data[42]",
         "evt_data[43]", "evt_data[44]", "evt_data[45]", "evt_data[46]", "evt_data[47]", "evt_data[48]",
         "evt_data[49]", "evt_data[50]", "evt_data[51]", "evt_data[52]", "evt_data[53]", "evt_data[54]",
         "evt_data[55]", "evt_data[56]", "evt_data[57]", "evt_data[58]", "evt_data[59]", "evt_data[60]",
         "evt_data[61]", "evt_data[62]", "evt_data[63]"]
reason = "reserved bits of the event, which are always 0"

# the specification's miss throughput holds for nodes allocated in level order too
[[goal]]
figure = "bench_level_order_miss_cycles_per_check"
max = 3.0

# the requirement's one miss per three cycles covers the deepest twelve-level tree of 2,048 regions too,
# in both numberings
[[goal]]
figure = "bench_deepest_tree_miss_cycles_per_check"
max = 3.0

[[goal]]
figure = "bench_deepest_tree_level_order_miss_cycles_per_check"
max = 3.0
