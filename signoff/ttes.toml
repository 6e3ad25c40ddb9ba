include = ["signoff/ttes.limits.toml", "signoff/ttes_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/ttes/1_synth.v"
odb = "build/ttes/6_final.odb"
gds = "build/ttes/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ttes_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttes_shift.sdc"]

[[coverage.exclude]]
module = "reset_sync"
text = ["scan_mode ? rst_in_n : stage2"]
reason = "scan_mode is held low in functional use, and the bypass only hands the resets to the tester in the shift mode"

# scan flip-flops, chains and their ports are added by the flow after synthesis; the RTL has the ports,
# with scan_out tied low, so the layout is compared with the RTL and the synthesised netlist in
# functional mode, with scan_en held low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after placement"

# register handshake: four-phase request and acknowledge levels, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level"]
reason = "clk_reg request level into clk_core, synchronized by u_reg_port.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge_level"]
reason = "clk_core acknowledge level into clk_reg, synchronized by u_reg_port.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "held in clk_reg from the request until the acknowledge falls; the core loads them only on the rising edge of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_rdata"]
reason = "held in clk_core from the command's completion until the next request; clk_reg loads it only on the rising edge of the synchronized acknowledge"

# both resets are asserted asynchronously and released through reset synchronizers of each domain that
# they reach; the core reset is also seen from clk_reg through u_reg_port.u_core_reset_view
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "outside reset pins, released through two-flop reset synchronizers; the assertion of rst_core_n reaches clk_reg asynchronously at u_reg_port.u_core_reset_view, whose output clears u_reg_port.request_level as an asynchronous reset and enters the handshake's clk_reg logic as data only through the two-flop synchronizer u_reg_port.u_core_ready_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift mode scan_mode passes both resets around their synchronizers to every flip-flop, and the tester holds them inactive"

# stream side bands of the host bridge's 16-bit tuser that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["host_out_tuser[12]", "host_out_tuser[13]", "host_out_tuser[14]", "host_out_tuser[15]"]
reason = "host_out tuser bits 15 to 12 are specified as 0"

[[allow]]
what = "unread_input"
names = ["host_in_tuser[11]", "host_in_tuser[12]", "host_in_tuser[13]", "host_in_tuser[14]", "host_in_tuser[15]"]
reason = "host_in tuser bits 15 to 11 carry no field and are never read"

# the project's own checks, each seen to fail on a damaged copy of the design
[[fault]]
name = "broken_scan_chain"
build = "openroad -no_init -no_splash -exit tests/faults/break_chain.tcl"
command = "make scan_shift SCAN_DB=build/ttes/6_final.odb"
says = "scan chain trace failed"
needs = ["build/ttes/6_final.odb"]

[[fault]]
name = "sram_off_its_place"
build = "openroad -no_init -no_splash -exit tests/faults/shift_macro.tcl"
command = "make -o build/ttes/3_place.odb check_floorplan CHECK_DB=build/ttes/3_place.odb"
says = "is off the site grid"
needs = ["build/ttes/3_place.odb"]

[[fault]]
name = "sram_input_from_reset_flop"
build = "openroad -no_init -no_splash -exit tests/faults/sram_input_reset.tcl"
command = "make check_sram CHECK_DB=build/ttes/3_place.odb"
says = "whose reset is not tied high"
needs = ["build/ttes/3_place.odb"]

[[fault]]
name = "reset_view_as_data"
build = "openroad -no_init -no_splash -exit tests/faults/reset_view_as_data.tcl"
command = "make check_reset_view CHECK_DB=build/ttes/3_place.odb"
says = "take the core reset view as data"
needs = ["build/ttes/3_place.odb"]

[[fault]]
name = "reset_lost_on_reg_ack"
patch = "tests/faults/xcheck_no_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "lef_pins_out_of_order"
build = 'sed -i -e "s/rx_a_data\[31\]/SWAPPED/g" -e "s/rx_a_data\[30\]/rx_a_data[31]/g" -e "s/SWAPPED/rx_a_data[30]/g" build/handoff/base/ttes.lef'
command = "make check_lef_pins HANDOFF_OUT=build/handoff/base"
says = "the table has rx_a_data[31]"
needs = ["build/handoff/base/ttes.lef"]
