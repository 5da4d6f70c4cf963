# The rails are fed at their met5 strap ends (signoff/lfm.sources.toml, written by
# scripts/ir_sources.tcl).
include = ["signoff/lfm.limits.toml", "signoff/lfm.sources.toml"]
design = "design.json"
patience = 4

# The layout is the closed base (make closure). The routed base before the closure ECO is read
# with -D work=lfm, which is how the ECO gets sign-off's parasitics of its input.
[vars]
work = "lfm_closed"

[files]
synth = "build/lfm/results/sky130hd/lfm/base/1_2_yosys.v"
odb = "build/$work/results/sky130hd/lfm/base/6_final.odb"
gds = "build/$work/results/sky130hd/lfm/base/6_final.gds"

# sram macros, typical view only
# The layout was made with run-time copies of the kit's LEF that add an antenna gate area to
# every input pin (flow/scripts/sram_views.tcl).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lfm/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/lfm/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and test_mode only bypasses the pixel reset synchronizer"

[[allow]]
what = "unread_input"
names = ["hsize", "hburst", "hprot", "hmastlock", "haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every access is a 32-bit single access to the word at haddr[11:2], NONSEQ and SEQ are served alike, and the block has no protection or lock behaviour, so these AHB-Lite inputs are not used"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_req", "u_cfg_sync.ack_done", "u_cfg_sync.ack_cancel", "u_cfg_sync.pix_status"]
reason = "commit request and its two acknowledges are four-phase levels; the pixel status bits are sticky levels read as status"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset.stages"]
modes = ["func"]
reason = "the pixel reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.stg_*", "u_regs.g_noise[*].g_breakpoint.noise_x", "u_regs.g_noise[*].noise_n", "u_regs.g_noise[*].noise_g"]
reason = "the staging registers are copied into the active registers only while the synchronized commit request is high, and a staging write is refused from the commit until the handshake completes, so they hold still during the copy"

# The kit's 0.04 ns limit on the SRAM inputs is below what any driver gives. The SDC holds these
# pins to the design-wide transition limit instead.
[[timing.macro_pin]]
name = ["u_state_banks/u_bank_*/u_macro/addr0*", "u_state_banks/u_bank_*/u_macro/din0*", "u_state_banks/u_bank_*/u_macro/wmask0*", "u_state_banks/u_bank_*/u_macro/csb0", "u_state_banks/u_bank_*/u_macro/web0", "u_tile_stats/u_psum*/u_macro/addr0*", "u_tile_stats/u_psum*/u_macro/din0*", "u_tile_stats/u_psum*/u_macro/wmask0*", "u_tile_stats/u_psum*/u_macro/csb0", "u_tile_stats/u_psum*/u_macro/web0"]
reason = "the SRAM Liberty sets a 0.04 ns transition limit on its inputs that no sky130hd driver meets"

[power]
workload = "test=workload"
# The SRAMs have no power data, so the requirements' assumed figures stand in for them.
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
