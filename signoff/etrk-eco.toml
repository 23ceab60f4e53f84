include = "signoff/etrk.limits.toml"
design = "build/revb/src/design.json"

# revision B: the RTL and testbench of the patch in eco/ (make eco-rtl), its
# synthesis, and the base database with the ECO applied
[files]
synth = "build/revb/synth/etrk.v"
def = "build/revb/6_final.def"
gds = "build/revb/6_final.gds"

# idle clock gating, as in revision A's configuration, on revision B's copy of the bench
[[extra_bench]]
top = "etrk_tb"
files = ["build/revb/src/tb/etrk_tb_pkg.sv", "build/revb/src/tb/etrk_ahb_master.sv", "build/revb/src/tb/etrk_ahb_monitor.sv",
         "build/revb/src/tb/etrk_stream_driver.sv", "build/revb/src/tb/etrk_desc_driver.sv", "build/revb/src/tb/etrk_meas_checker.sv",
         "build/revb/src/tb/etrk_port_checker.sv", "build/revb/src/tb/etrk_gate_checker.sv", "build/revb/src/tb/etrk_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=combining +gate_check=1", "+test=revb_drops +gate_check=1"]

# The ECO starts from the routed base database. Floorplan, pins, macros and
# clock tree stay as they are. The grid is compared shape by shape by the ECO
# stage itself, since a kept layer would hold the signal wires on met4 and
# met5 too, which the router moves beside the rerouted nets.
[frozen]
start = "build/etrk/6_final.def"
keep = ["outline", "ports", "pins", "pin_order", "placement", "clock_tree"]
except = [
  "u_extend.pilot_count*",
  "u_extend.pilot_format*",
  "u_sequencer.owner_pilots*",
  "u_sequencer.g_entry*.stored*62*",
  "_083103_", "_084595_", "_085186_", "_085187_", "_085188_", "_085189_", "_085190_", "_087199_",
  "_087837_", "_091461_", "_104584_", "_104585_", "_104591_", "_104932_", "_104974_", "_105237_",
  "_105238_", "_105350_", "_111212_", "_111213_", "_111214_", "_111215_", "_111216_", "_111217_",
  "_111218_", "_111219_", "_111220_", "_111221_", "_111222_", "_111223_", "_111224_", "_111225_",
  "_111226_", "_111227_", "_111228_", "_111229_", "_111230_", "_111231_", "_111232_", "_111233_",
  "_111234_", "_111235_", "_111236_", "_111237_", "_111238_", "_111239_", "_111240_", "_111241_",
  "_111242_", "_115219_", "_118080_", "_118104_", "_118378_", "_118706_", "_123605_", "_123606_",
  "_123607_", "_129407_", "_129408_", "_140403_", "_140408_", "_140443_", "_142911_", "rebuffer12362",
  "rebuffer12875",
]
reason = "the new flops join the clock leaves of the extension correlator, of the descriptor table entries and of the sequencer; the cells named one by one are the dead gates and the two repair buffers of the changed cones that the ECO removes (eco_cells.txt of the ECO stage lists them); no other start cell may move"

# cells added and moved by the ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

[[mode]]
name = "func"
sdc = ["constraints/etrk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/etrk_shift.sdc"]

# the layout was made with run-time copies of the SRAM views whose inputs carry a gate area for the antenna rule
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["build/revb/src/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/revb/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/revb/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# the SRAM views limit address and mask slew to 0.04 ns, the edge of their own tables
[[timing.macro_pin]]
name = ["u_*u_macro/addr0", "u_*u_macro/addr1", "u_*u_macro/wmask0"]
reason = "the SRAM views' 0.04 ns transition limit lies at the end of their tables and no cell drives that fast at the slow corner; the pins are held to the constraints' 1.5 ns"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test enable of the inferred clock gates are added after synthesis"

# request queue pointers, Gray coded, three flops
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_queue.write_gray", "u_host.u_queue.read_gray"]
stages = 3
reason = "Gray-coded request queue pointers"

# read-return toggle and read-side state
[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_queue.response_toggle", "u_host.u_queue.settle", "u_host.u_queue.clear_done"]
reason = "read-return toggle and the queue's clear handshake, each one bit"

# queue words and held read data
[[crossing]]
scheme = "qualified"
from = ["u_host.u_queue.g_entry*.stored", "u_host.u_queue.response_hold"]
reason = "queue words are read only once the synchronized write pointer shows them; read data are held until the host side sees the toggle"

# each reset into the other domain
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_reset.stage", "hresetn"]
reason = "reset bridges: each domain's reset passes into the other as a level through two flops"

# the tracker reset pin, in functional mode; hresetn is released on an hclk edge and timed as a bus input
[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through its own two-flop synchronizer"

# in shift mode test_mode takes each reset straight from its pin
[[crossing]]
scheme = "other"
from = ["rst_sample_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls every reset"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the interface ignores these AHB-Lite signals and takes every burst as single transfers, so sequential and non-sequential transfers are alike"

# static drop from the block's supply pins, the ends of the met5 straps on the west and east edges
[power]
mode = "func"
workload = "test=revb_workload"
sources.VDD = [
  ["met5", 1.0, 49.04], ["met5", 2657.34, 49.04], ["met5", 1.0, 109.04], ["met5", 2657.34, 109.04],
  ["met5", 1.0, 169.04], ["met5", 2657.34, 169.04], ["met5", 1.0, 229.04], ["met5", 2657.34, 229.04],
  ["met5", 1.0, 289.04], ["met5", 2657.34, 289.04], ["met5", 1.0, 349.04], ["met5", 2657.34, 349.04],
  ["met5", 1.0, 409.04], ["met5", 2657.34, 409.04], ["met5", 1.0, 469.04], ["met5", 2657.34, 469.04],
  ["met5", 1.0, 529.04], ["met5", 2657.34, 529.04], ["met5", 1.0, 589.04], ["met5", 2657.34, 589.04],
  ["met5", 1.0, 649.04], ["met5", 2657.34, 649.04], ["met5", 1.0, 709.04], ["met5", 2657.34, 709.04],
  ["met5", 1.0, 769.04], ["met5", 2657.34, 769.04], ["met5", 1.0, 829.04], ["met5", 2657.34, 829.04],
  ["met5", 1.0, 889.04], ["met5", 2657.34, 889.04], ["met5", 1.0, 949.04], ["met5", 2657.34, 949.04],
  ["met5", 1.0, 1009.04], ["met5", 2657.34, 1009.04], ["met5", 1.0, 1069.04], ["met5", 2657.34, 1069.04],
  ["met5", 1.0, 1129.04], ["met5", 2657.34, 1129.04], ["met5", 1.0, 1189.04], ["met5", 2657.34, 1189.04],
  ["met5", 1.0, 1249.04], ["met5", 2657.34, 1249.04], ["met5", 1.0, 1309.04], ["met5", 2657.34, 1309.04],
  ["met5", 1.0, 1369.04], ["met5", 2657.34, 1369.04], ["met5", 1.0, 1429.04], ["met5", 2657.34, 1429.04],
  ["met5", 1.0, 1489.04], ["met5", 2657.34, 1489.04], ["met5", 1.0, 1549.04], ["met5", 2657.34, 1549.04],
  ["met5", 1.0, 1609.04], ["met5", 2657.34, 1609.04], ["met5", 1.0, 1669.04], ["met5", 2657.34, 1669.04],
  ["met5", 1.0, 1729.04], ["met5", 2657.34, 1729.04], ["met5", 1.0, 1789.04], ["met5", 2657.34, 1789.04],
  ["met5", 1.0, 1849.04], ["met5", 2657.34, 1849.04],
]
sources.VSS = [
  ["met5", 1.0, 19.04], ["met5", 2657.34, 19.04], ["met5", 1.0, 79.04], ["met5", 2657.34, 79.04],
  ["met5", 1.0, 139.04], ["met5", 2657.34, 139.04], ["met5", 1.0, 199.04], ["met5", 2657.34, 199.04],
  ["met5", 1.0, 259.04], ["met5", 2657.34, 259.04], ["met5", 1.0, 319.04], ["met5", 2657.34, 319.04],
  ["met5", 1.0, 379.04], ["met5", 2657.34, 379.04], ["met5", 1.0, 439.04], ["met5", 2657.34, 439.04],
  ["met5", 1.0, 499.04], ["met5", 2657.34, 499.04], ["met5", 1.0, 559.04], ["met5", 2657.34, 559.04],
  ["met5", 1.0, 619.04], ["met5", 2657.34, 619.04], ["met5", 1.0, 679.04], ["met5", 2657.34, 679.04],
  ["met5", 1.0, 739.04], ["met5", 2657.34, 739.04], ["met5", 1.0, 799.04], ["met5", 2657.34, 799.04],
  ["met5", 1.0, 859.04], ["met5", 2657.34, 859.04], ["met5", 1.0, 919.04], ["met5", 2657.34, 919.04],
  ["met5", 1.0, 979.04], ["met5", 2657.34, 979.04], ["met5", 1.0, 1039.04], ["met5", 2657.34, 1039.04],
  ["met5", 1.0, 1099.04], ["met5", 2657.34, 1099.04], ["met5", 1.0, 1159.04], ["met5", 2657.34, 1159.04],
  ["met5", 1.0, 1219.04], ["met5", 2657.34, 1219.04], ["met5", 1.0, 1279.04], ["met5", 2657.34, 1279.04],
  ["met5", 1.0, 1339.04], ["met5", 2657.34, 1339.04], ["met5", 1.0, 1399.04], ["met5", 2657.34, 1399.04],
  ["met5", 1.0, 1459.04], ["met5", 2657.34, 1459.04], ["met5", 1.0, 1519.04], ["met5", 2657.34, 1519.04],
  ["met5", 1.0, 1579.04], ["met5", 2657.34, 1579.04], ["met5", 1.0, 1639.04], ["met5", 2657.34, 1639.04],
  ["met5", 1.0, 1699.04], ["met5", 2657.34, 1699.04], ["met5", 1.0, 1759.04], ["met5", 2657.34, 1759.04],
  ["met5", 1.0, 1819.04], ["met5", 2657.34, 1819.04], ["met5", 1.0, 1879.04], ["met5", 2657.34, 1879.04],
]

# release 1.1: clock network and power
[[goal]]
figure = "clock_latency_ns"
max = 3.0

[[goal]]
figure = "clock_skew_ns"
max = 0.3

[[goal]]
figure = "clock_power_mw"
max = 15.0

[[goal]]
figure = "power_mw"
max = 150.0

[[goal]]
figure = "setup_slack_ns"
min = 0.087
