`verilator_config

// Outputs kept for simulation and for the second release: the lane word's density copy, the
// rows zeroed at the input, the count strobe (the record unit reads n as it is held) and the
// reset bit of the release-2 transmit domain.
lint_off -rule UNUSEDSIGNAL -file "*rtl/jf_top.v" -match "*'row_zeroed'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/jf_top.v" -match "*'density'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/jf_top.v" -match "*'count_ready'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/jf_top.v" -match "*'reset_hold'[7]*"

// The proc reset also clears the receive groups asynchronously, so that both sides of every
// tower FIFO reset together.
lint_off -rule SYNCASYNCNET -file "*rtl/jf_top.v" -match "*'jf_top.rst_proc'*"

// A group held down sets the register file's reset-state flag asynchronously, and the
// status logic in proc samples the same signal, which is a proc register.
lint_off -rule SYNCASYNCNET -file "*rtl/jf_top.v" -match "*'jf_top.group_down'*"

// The eth_rx reset state is a register of eth and also sets the register file's reset-state
// flag asynchronously.
lint_off -rule SYNCASYNCNET -file "*rtl/eth_core.v" -match "*'jf_top.ethernet.core.receive_drain'*"
