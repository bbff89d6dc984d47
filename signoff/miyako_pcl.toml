include = ["signoff/miyako_pcl.limits.toml", "signoff/miyako_pcl.common.toml"]

[files]
synth = "build/flow/synth/miyako_pcl.v"
def = "build/flow/final/miyako_pcl.def"
gds = "build/flow/final/miyako_pcl.gds"

[[fault]]
patch = "tests/faults/run_read_inactive.patch"
fails = "bench:run/test=partial"

[[fault]]
patch = "tests/faults/base_other_phase.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/fit_other_well.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/switch_as_leave.patch"
fails = "bench:run/test=ties"

[[fault]]
patch = "tests/faults/cost_gate_early.patch"
fails = "bench:run/test=gaps"

[[fault]]
patch = "tests/faults/width_one_short.patch"
fails = "bench:run/test=numbers"

[[fault]]
patch = "tests/faults/queue_full_accepts.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/collar_blind_byte.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/peak_clear_loses.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/bist_one_cycle_longer.patch"
fails = "bench:run/test=bist"

[[fault]]
patch = "tests/faults/dropped_clear_wins.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/dropped_start_clears.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/dropped_axi_clears.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/dropped_strobe_blind.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/dropped_only_running.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/dropped_reset_one.patch"
fails = "bench:run/test=axi"
