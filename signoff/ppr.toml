include = "signoff/ppr.limits.toml"
design = "design.json"

# The flow's work folder, so that another build can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/ppr/base/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/ppr/base/6_final.odb"
gds = "$flow/results/ihp-sg13g2/ppr/base/6_final.gds"

# Full load is read over the strobes of the workload run, after configuration and table loads
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/ppr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ppr_shift.sdc"]

# Compute reset. In shift, test_mode bypasses ppr_reset_sync and the tester drives the flops'
# resets directly, timed as an input on clk.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer during scan, and rst_n is then timed as an input on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters only the two-flop ppr_reset_sync on clk, whose second flop resets the compute domain"

# Bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["bridge.request"]
reason = "four-phase request from the fabric side, two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["bridge.acknowledge"]
reason = "four-phase acknowledge from the compute side, two flops on ahb_hclk"

[[crossing]]
scheme = "qualified"
from = ["bridge.access_address", "bridge.access_write", "bridge.access_wdata"]
reason = "held transfer, loaded as the request rises and read on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["bridge.fabric_rdata", "bridge.held_error"]
reason = "held response, loaded as the acknowledge rises and read on ahb_hclk only after the synchronized acknowledge"

# Compute domain in reset, seen by the fabric side
[[crossing]]
scheme = "synchroniser"
from = ["bridge.compute_running"]
reason = "compute-in-reset status, two flops on ahb_hclk. The slave answers ERROR while it reads low."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# The project's own goal from release 1.1: the clock network's power for the workload at the
# typical corner, down from 21.5 mW in release 1.0
[[goal]]
figure = "clock_power_mw"
max = 15.0

# Release 2.0: release 1.1's die (1,852.32 x 1,234.88 um), below the limits' release 1.0 bound
[[goal]]
figure = "die_area_um2"
max = 2287400

# Release 2.0: setup margin at the slow corner, which the configuration gates' enables held to
# +0.074 ns in releases 1.1 and 1.2
[[goal]]
figure = "setup_slack_ns"
min = 0.20

# The exclusive peak threshold of release 1.1 (y[m] > PEAK_THRESHOLD), planted back. The bench's
# threshold case must fail on it.
[[fault]]
patch = "tests/faults/exclusive_peak_threshold.patch"
fails = "bench:run/test=vectors"
