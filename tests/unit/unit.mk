# unit testbenches run on every landing

# the call queue and its peak register, whose clear must win over a rise of the occupancy in the same cycle;
# the top-level testbench cannot see that cycle at the ports
.PHONY: unit-call-queue
unit-call-queue:
	PERIOD_NS=$(CORE_PERIOD_NS) sh tests/unit/run_call_queue.sh

# the control units (AXI slave, register file, BIST and its collars) with the datasheet assertion of the wrappers
.PHONY: unit-control
unit-control:
	PERIOD_NS=$(CORE_PERIOD_NS) sh tests/unit/run_control.sh

# the counters from deposited values across the carry into bit 28 and the wrap at 2^32, their clear, and the wrap of STEP
.PHONY: unit-counters
unit-counters:
	PERIOD_NS=$(CORE_PERIOD_NS) sh tests/unit/run_counters.sh

# the HMM unit at one, two and three states per dye
.PHONY: unit-hmm
unit-hmm:
	PERIOD_NS=$(CORE_PERIOD_NS) sh tests/unit/run_hmm.sh

# the whole block on a short stream of known calls, a burst that fills the queue, window accesses and frame errors
.PHONY: unit-smoke
unit-smoke:
	PERIOD_NS=$(CORE_PERIOD_NS) sh tests/unit/run_miyako_pcl_smoke.sh

# the emission scorer at both clamps, the floor of the shift, and across phase-0 and initialization words, gaps and resets
.PHONY: unit-emission
unit-emission:
	PERIOD_NS=$(CORE_PERIOD_NS) sh tests/unit/run_emission.sh
