`verilator_config

// kit models are not ours to lint
lint_off -file "*/libs.ref/*"
