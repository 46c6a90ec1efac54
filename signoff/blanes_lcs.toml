include = "signoff/blanes_lcs.limits.toml"
design = "design.json"

# cfg_clk is mem_clk divided by two upstream, rising edges aligned
related_clocks = [["mem_clk", "cfg_clk"]]

[files]
synth = "build/blanes_lcs/synth/1_2_yosys.v"
odb = "build/blanes_lcs/final/6_final.odb"
gds = "build/blanes_lcs/final/6_final.gds"

# The flow's run-time copy of the LEF, with antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/blanes_lcs/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/blanes_lcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blanes_lcs_shift.sdc"]

# Port drivers and loads, which the integrator does not give
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In shift the functional ports keep their functional budgets, and the scan
# ports get 10 ns of the 50 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns limit on address and mask pins is met by no sky130hd driver at ss_100C_1v60; these pins are held to the SDC's 0.5 ns design limit"
