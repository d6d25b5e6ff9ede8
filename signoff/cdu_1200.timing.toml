# Modes and clock crossings of the top, 1.2 GHz grade

[[mode]]
name = "func"
sdc = ["flow/sdc/cdu_1200.sdc"]
vars = { SDC_PORT_DRIVERS = "1" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/cdu_1200.sdc"]
vars = { SDC_PORT_DRIVERS = "1" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and each passes a two-flop synchronizer on its own clock"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_foot.u_register_port.request_held*", "u_foot.u_register_port.acknowledge$*"]
reason = "the request and the acknowledge are levels held through the four-phase handshake, each passing a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_foot.u_register_port.held_*"]
reason = "the payload is held from the request until the acknowledge, and clk samples it once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_foot.u_register_port.read_data*"]
reason = "the read data is loaded with the acknowledge and held until the next access, and reg_clk takes it on the synchronized acknowledge"
