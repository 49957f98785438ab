`verilator_config

// the scan chains are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*rsl_port.sv" -match "*'scan_in'*"

// only the benches watch the full-rate enable of the clock multiplexer
lint_off -rule UNUSEDSIGNAL -file "*rsl_port.sv" -match "*'en_full'*"
