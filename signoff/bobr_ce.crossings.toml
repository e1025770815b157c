# ============================================================================
# bobr_ce.crossings.toml : clock-domain crossings of the bobr_ce block
# ============================================================================

# ---------------------------------------------------------------- resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "host_rst_n"]
to     = ["u_core_rst_sync.*", "u_host_rst_sync.*"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through the rst_sync of its own domain (meta_q then sync_q on a constant 1)"

# ---------------------------------------------------------------- ring
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.read_gray_q*", "u_ring.u_write_sync.d*"]
reason = "Gray-coded ring pointers, the read pointer to host_clk and the write pointer to core_clk. The write register (write_gray_q) takes the name of its synchronizer input in the netlist."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request_q_reg", "u_ring.acknowledge_q_reg"]
reason = "ring reset handshake, a level request from the core and a level acknowledge from the host, each held until the other side's answer is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.host_active_q_reg"]
reason = "host reset state into core_clk through u_host_reset_sync, a level that the host reset clears and that starts the ring reset request"

# ---------------------------------------------------------------- registers
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg.request_q_reg", "u_reg.acknowledge_q_reg"]
reason = "register access handshake, four phases with a level request from the host and a level acknowledge from the core"

[[crossing]]
scheme = "qualified"
from   = ["u_reg.held_addr_q*", "u_reg.held_write_q_reg", "u_reg.held_data_q*"]
reason = "host access held from the request until the acknowledge is seen low. The core uses it only with write_strobe or read_strobe, which follow request_seen."

[[crossing]]
scheme = "qualified"
from   = ["u_reg.snapshot_q*"]
reason = "core read data, loaded on read_strobe before the acknowledge rises. The host loads reg_rdata from it only in CROSS once acknowledge_seen is high."
