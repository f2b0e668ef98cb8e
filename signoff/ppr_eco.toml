include = "signoff/ppr_eco.limits.toml"
design = "build/eco/src/design.json"

# Release 1.2: the frozen design after the functional ECO of the inclusive peak threshold. The
# patched copy of the sources (make eco-sources) gives the RTL and the bench, a synthesis of it
# gives the netlist that equivalence compares with, and the ECO stage gives the layout.
[vars]
flow = "build/flow"
frozen = "$flow/results/ihp-sg13g2/ppr/base"
eco = "$flow/results/ihp-sg13g2/ppr/eco"

[files]
synth = "$eco/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# Release 1.1's routed database. The ECO changes connections and removes cells inside the
# peak finders' threshold comparators, and nothing else moves.
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The gates of each lane's threshold equality that the change leaves driving nothing, which
# the ECO removes (the specification's section ECO of release 1.2): lane 0, then lanes 1 to 5
except = [
  "_53149_", "_53150_", "_53151_", "_53154_",
  "_53525_", "_53526_", "_53527_",
  "_53824_", "_53825_", "_53892_",
  "_54361_", "_54362_",
  "_54735_", "_54736_", "_54737_",
  "_55117_", "_55118_", "_55119_",
]
reason = "a functional ECO on release 1.1's routed layout, whose ports, pins, outline, clock tree and placed cells stay, but for the equality gates of the threshold comparison that the inclusive rule no longer reads"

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

# The project's own goal for release 1.1: the clock network's power for the workload at the
# typical corner, down from 21.5 mW in release 1.0
[[goal]]
figure = "clock_power_mw"
max = 15.0

# Release 1.1's exclusive peak threshold, planted by putting the frozen RTL back into the
# patched copy. The copy's bench must fail on it in the run that plays the threshold case.
[[fault]]
name = "release_1_1_peak_rule"
build = "cp -r rtl build/eco/src/"
fails = "bench:run/test=vectors"

# The ECO plan (the specification's section ECO of release 1.2): six pins connected again, 18
# gates removed, no logic cell added (fill is not counted), no cell moved, and the 42 nets
# whose pins changed routed again. Sign-off counts the 18 deleted nets as routed again too,
# which makes 60, and up to six more may be signal wires that the router moves beside the new
# ones.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
min = 18
max = 18

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 66
