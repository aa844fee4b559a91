[[mode]]
name = "func"
sdc = ["constraints/stx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stx_shift.sdc"]

# CORNERS
# The command's three corners for this kit, each timed with the kit's standard-cell Liberty of that corner
# (revision 0.1.4), the library that synthesis, the layout's repair stages and the hand-off views read. Without a lib
# entry the command reads the flow platform's copy (revision 0.1.3). The SRAM's Liberty is the kit's in either case.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# The bridge's data-phase flops load the hresetn pin as a synchronous input (AHB-Lite releases it on an hclk
# edge), so it carries the budget of the AHB-Lite inputs beside it.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 4.5]

# INPUTS THAT THE BLOCK IGNORES
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "AHB-Lite signals that the slave ignores: every beat is taken as a single transfer, protection and locking have no meaning for its registers, and htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_regs.ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop stx_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_addr", "u_bridge.req_write", "u_bridge.req_wdata"]
reason = "held request: loaded only while request and acknowledge are both low, and read by the core only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata"]
reason = "held read data: loaded before acknowledge rises and held while it is high, and read by the bridge only after its synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core reset pin reaches only the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.u_release.q"]
reason = "the synchronized core reset sets the bridge's core-reset flag at once; the flag is released through u_bridge.u_core_release and read through u_bridge.u_core_flag_sync"
