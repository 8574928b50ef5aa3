# npd_top settings that release 1.0 and the wake marker ECO share

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after synthesis; the RTL only passes the lanes' scan pins through"

# Snapshot SRAM, with the project's own model because the kit's has other ports
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/fakeregfile_128x64.sv"]

# Lane partition, hardened once and placed eight times
[[macro]]
name = "npd_lane"
lef = "$lane_views/npd_lane.lef"
gds = "build/npd_lane/6_final.gds"
lib = { slow = "$lane_views/npd_lane_slow.lib", typical = "$lane_views/npd_lane_typ.lib", fast = "$lane_views/npd_lane_fast.lib" }
report = "build/signoff/npd_lane/report.json"

# In shift the tester drives and strobes the functional pins with the scan pins' budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Bus inputs that the slave does not read. Registers are 32-bit words at
# word addresses, so HADDR[1:0] is not decoded; only HTRANS[1] separates
# NONSEQ and SEQ from IDLE and BUSY, and a BUSY transfer is answered as
# IDLE; the widest register field is TAP_EN with 28 taps, so HWDATA[31:28]
# is written to no register.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "word-aligned 32-bit registers (HADDR[1:0]), HTRANS[1] alone decides a transfer, and no register field is wider than the 28 taps (HWDATA[31:28])"

# Crossings. The five clocks are unrelated, and every crossing is at this level.

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.u_sender.cmd_req", "u_link_a*.cmd_ack", "u_link_b*.cmd_ack"]
reason = "four-phase command handshake with level request and acknowledge, each bit into its own npd_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_a*.snap_ready", "u_lane_b*.snap_ready"]
reason = "snap_ready is a level driven by a lane register, high until the next SNAPSHOT or lane reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_lpi.release_a", "u_lpi.release_b", "u_engine.release_ack"]
reason = "four-phase release handshake between each port's LPI control and the engine; a request that an engine reset withdraws is followed by 24 port cycles with none, longer than a stale acknowledge takes to rise and fall at the port"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.cfg_req", "u_regs.cfg_ack", "u_regs.win_req", "u_engine.win_ack", "u_regs.clear_req", "u_lpi.reg_clear_ack"]
reason = "four-phase configuration, window and clear handshakes between the register file and the engine"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.adapt_en"]
reason = "ADAPT_EN is a level that the engine side only samples"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.valid", "u_engine.skip_toggle", "u_engine.rounds_gray"]
reason = "status into hclk: each valid bit is an independent level, each skip flag a toggle, and ROUNDS is Gray-coded so that one bit changes per round; the engine's reset clears the toggles and the count a clk_adp cycle or more after its reset flag, which reaches the register file no later, and the register file takes no skip and reads ROUNDS as 0 while it sees the flag"

[[crossing]]
scheme = "synchroniser"
from = ["u_adp_reset_sync.rst", "u_hclk_reset_sync.rst"]
reason = "the engine's and the bus's reset state, read as a level in the other domains (release granted, window ERROR, store clear)"

[[crossing]]
scheme = "qualified"
from = ["u_engine.u_sender.cmd_op", "u_engine.u_sender.cmd_tap", "u_engine.u_sender.cmd_coef"]
reason = "the command bundle is held from request to acknowledge, and each link loads it only on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_data"]
reason = "the configuration hold register is stable from the acknowledge until the request falls, and the engine loads it on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.win_seq", "u_regs.win_pair", "u_regs.win_tap"]
reason = "the window address and sequence bit are held while the window request is high, and the engine reads them only with the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_engine.win_data", "u_engine.win_ack_seq"]
reason = "the engine holds the window answer until the request falls, and the register file takes it only with the synchronised acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the tester holds the scan pins in functional mode, and no flop reads SI while scan_en is low"

[[crossing]]
scheme = "reset"
from = ["rst_a_n", "rst_b_n", "rst_adp_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled only by the first stage of its npd_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_a_n", "rst_b_n", "rst_adp_n", "hresetn"]
modes = ["shift"]
reason = "in shift test_mode holds every reset synchroniser's output released, and the raw pins reach only the unscanned first stages"
