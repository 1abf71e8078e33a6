# Murphi model checking of the ordering of writebacks, probes and predictions.
# Not part of CI; every run has five minutes on two threads.

MODEL_CHECK = MODEL_BUILD=build/murphi MODEL_THREADS=2 MODEL_SECONDS=300 model/murphi/check.sh

# Pipeline configurations: the requests alone, and the probes against writes
PIPELINE_REQUESTS = SOCKETS=1 COUNT_MAX=0 COUNT_RESET=0 PROBES_ON=false READ_LINE_ANY=false WRITE_BUDGET=5
PIPELINE_PROBES = SOCKETS=1 COUNT_MAX=0 COUNT_RESET=0 READS_ON=false WRITE_BUDGET=6

.PHONY: model model-faults

model: model-faults
	$(MODEL_CHECK) messages messages pass
	$(MODEL_CHECK) messages messages_drain pass QUEUE_DEPTH=2 CHECK_DRAIN=true
	$(MODEL_CHECK) pipeline pipeline_requests pass $(PIPELINE_REQUESTS)
	$(MODEL_CHECK) pipeline pipeline_probes pass $(PIPELINE_PROBES)

# Each fault of the plan's earlier drafts must stop its model on the property it breaks
model-faults:
	$(MODEL_CHECK) messages messages_free_at_offer "read predicted clean while its line is dirty" FAULT=1
	$(MODEL_CHECK) messages messages_probe_one_entry "probe released while a matching entry still holds lines" FAULT=2
	$(MODEL_CHECK) messages messages_eviction_unseen "read predicted clean while its line is dirty" FAULT=3
	$(MODEL_CHECK) messages messages_probe_stuck "liveness property" FAULT=4 QUEUE_DEPTH=2 CHECK_DRAIN=true
	$(MODEL_CHECK) pipeline pipeline_no_write_slot "SRAM read and write at the same edge" FAULT=1 $(PIPELINE_REQUESTS)
	$(MODEL_CHECK) pipeline pipeline_one_deep_forwarding "differs from the sequential one" FAULT=2 $(PIPELINE_REQUESTS)
	$(MODEL_CHECK) pipeline pipeline_victim_at_s5 "evicted words differ from the sequential ones" FAULT=3 $(PIPELINE_REQUESTS)
	$(MODEL_CHECK) pipeline pipeline_free_at_load "entry reused before its lines were written back" FAULT=4 $(PIPELINE_REQUESTS)
	$(MODEL_CHECK) pipeline pipeline_probe_misses_push "probe released while a matching entry still holds lines" FAULT=5 $(PIPELINE_PROBES)
