s/^FIGURE call_latency_cycles .*/FIGURE call_latency_cycles 13/
