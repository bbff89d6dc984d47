# unit testbenches run on every landing

# the call queue and its peak register, whose clear must win over a rise of the occupancy in the same cycle;
# the top-level testbench cannot see that cycle at the ports
.PHONY: unit-call-queue
unit-call-queue:
	sh tests/unit/run_call_queue.sh
