include = ["signoff/acq_top.limits.toml", "signoff/acq_top_sources.toml"]
design = "designs/acq_top.json"
patience = 6

[files]
synth = "build/acq_top/results/asap7/acq_top/base/1_2_yosys.v"
odb = "build/acq_top/results/asap7/acq_top/base/6_final.odb"
gds = "build/acq_top/results/asap7/acq_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "acq_pll"
lef = "views/acq_pll.lef"
lib = { slow = "views/acq_pll_ss.lib", typical = "views/acq_pll_tt.lib", fast = "views/acq_pll_ff.lib" }
model = ["models/acq_pll.sv"]

[[macro]]
name = "acq_corr"
lef = "build/acq_corr/views/acq_corr.lef"
gds = "build/acq_corr/results/asap7/acq_corr/base/6_final.gds"
lib = { slow = "build/acq_corr/views/acq_corr_slow.lib", typical = "build/acq_corr/views/acq_corr_typical.lib", fast = "build/acq_corr/views/acq_corr_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["fe_rst_n", "reg_rst_n", "rst_n"]
modes = ["func"]
reason = "outside reset pins, each into its own domain's reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the top's own scan outputs low"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and the interface ignores bits 1:0"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.core_acknowledge", "u_capture.core_clear", "u_capture.fe_acknowledge", "u_capture.fe_clear", "u_capture.read_binary[2]", "u_capture.read_gray", "u_capture.write_binary[2]", "u_capture.write_gray", "u_clocking.u_pll.lock", "u_csr.irq_level", "u_regport.u_core_initiator.clear", "u_regport.u_core_initiator.request", "u_regport.u_core_target.acknowledge", "u_regport.u_core_target.clear_acknowledge", "u_regport.u_core_target.ready", "u_regport.u_ref_initiator.clear", "u_regport.u_ref_initiator.request", "u_regport.u_ref_target.acknowledge", "u_regport.u_ref_target.clear_acknowledge", "u_regport.u_ref_target.ready"]
reason = "capture FIFO Gray pointers and clear handshake, PLL lock, interrupt level and the register port's four-phase request, acknowledge and clear, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_clocking.pll_enable", "u_clocking.pll_ref_div", "u_clocking.pll_fb_div", "u_csr.bus_rdata", "u_csr.bus_err"]
to = ["u_regport.reg_rdata", "u_regport.reg_err"]
reason = "read data and error are held by the target until its acknowledge has crossed, and the register port samples them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regport.bus_addr", "u_regport.bus_wdata", "u_regport.bus_we", "u_regport.pll_write_data", "u_regport.ref_we"]
reason = "each bridge's copy of address, write data and direction loads on the reg_clk edge that raises its request and loads again only with the bridge's next request, which waits until the far end has launched or refused the last one, even across a reset of the register port; the far end samples the copy only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_capture.entries"]
to = ["u_capture.sample"]
reason = "FIFO words, read only when the synchronized Gray write pointer shows them written"
