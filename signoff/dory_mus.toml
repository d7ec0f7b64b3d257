include = "signoff/dory_mus.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dory_mus.v"
def = "build/route/dory_mus.def"
gds = "build/gds/dory_mus.gds"

[[mode]]
name = "func"
sdc = ["constraints/dory_mus.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/dory_mus.scan.sdc"]

[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT[*]"]
reason = "the layout platform's copy of the macros' Liberty, which the flow and sign-off read, gives A_DOUT a capacitance limit of 6.4e-14 in a file counted in pF, where the kit's own Liberty gives 0.064 pF, so the constraints hold these pins to that 64 fF, the top of their own tables"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by location after placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.sync_q"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through mus_reset_sync"

[[crossing]]
scheme = "reset"
from = ["dma_rst_n"]
to = ["u_dma_reset.sync_q"]
modes = ["func"]
reason = "the DMA reset is asserted asynchronously and released through mus_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_seg_engine.u_wb_fifo.write_gray", "u_seg_engine.u_wb_fifo.read_gray", "u_seg_engine.u_ld_fifo.write_gray", "u_seg_engine.u_ld_fifo.read_gray", "u_seg_engine.u_stream.ack_gray", "u_seg_engine.core_request", "u_seg_engine.u_stream.dma_request", "u_seg_engine.u_dma_request_sync.sync_q[1]", "u_seg_engine.u_stream.u_core_request_sync.sync_q[1]"]
reason = "Gray pointers of both FIFOs, the write-back acknowledge count and the reset handshake, each through mus_sync"

[[crossing]]
scheme = "qualified"
from = ["u_seg_engine.u_wb_fifo.fifo_mem", "u_seg_engine.u_ld_fifo.fifo_mem"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[rebuilt]]
committed = "views/base/dory_mus.lef"
built = "build/views/base/dory_mus.lef"

[[rebuilt]]
committed = "views/base/dory_mus_*.lib"
built = "build/views/base/dory_mus_*.lib"

[decks]
# the die is about 5 mm2 and holds over 60,000 cells, where the kit's extra rules run on one core for over an hour;
# they are left out as at a release, which the run prints
extra_rules = false
