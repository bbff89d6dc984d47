`verilator_config

// kit models are not ours to lint
lint_off -file "*/libs.ref/*"

// the bus reset synchronizer's early copy is left open, since no other domain needs it
lint_off -rule PINCONNECTEMPTY -file "*/pcl_test_ctrl.sv" -match "*early_n*"
