BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300
CC ?= cc
CFLAGS ?= -O2 -mcx16

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off

.PHONY: all message pipeline seeded

all: message pipeline seeded

message pipeline:
	@mkdir -p $(BUILD)
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$@.c $@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then grep -v 'states explored in\|liveness constraints' $(BUILD)/$@.log | tail -60; \
	echo "model $@ failed (exit $$status, 124 is the $(TIME_LIMIT) s limit)"; exit 1; fi
	grep -q 'No error found' $(BUILD)/$@.log
	grep 'states, ' $(BUILD)/$@.log

# each seeded run turns off one rule of the design and must end in its own counterexample

seeded_runs := reset_count reorder_reads reorder_epoch replay_early allocate_early recovery_early \
	no_forwarding flight_by_set every_cycle host_first

reset_count.model := message
reset_count.edit := BACKEND_COUNTS_RESETS=false
reset_count.expect := RESET_ACK without a drive reset

reorder_reads.model := message
reorder_reads.edit := COMPLETIONS_IN_ORDER=false
reorder_reads.expect := drive read returns data that is not the committed data

reorder_epoch.model := message
reorder_epoch.edit := COMPLETIONS_IN_ORDER=false DRIVE_READS=false
reorder_epoch.expect := ABORTED for a destage that was not aborted

replay_early.model := message
replay_early.edit := REPLAY_WAITS_FOR_SLOTS=false
replay_early.expect := destage slot without its entry

allocate_early.model := message
allocate_early.edit := ALLOCATE_AFTER_RESET_ACK=false
allocate_early.expect := data beats for a slot without its WRITE

recovery_early.model := message
recovery_early.edit := RECOVERY_WAITS_FOR_HOST=false
recovery_early.expect := dirty data in the cache is the committed data

no_forwarding.model := pipeline
no_forwarding.edit := FORWARDING=false
no_forwarding.expect := slot sees a stale tag or dirty word

flight_by_set.model := pipeline
flight_by_set.edit := FLIGHT_BY_WORD=false
flight_by_set.expect := slot sees a stale in-flight word

every_cycle.model := pipeline
every_cycle.edit := SLOT_CYCLES=1
every_cycle.expect := slot sees a stale tag or dirty word

host_first.model := pipeline
host_first.edit := UPDATES_FIRST=false
host_first.expect := an update is granted within one slot

.PHONY: $(seeded_runs)

seeded: $(seeded_runs)

$(seeded_runs):
	@mkdir -p $(BUILD)
	sed $(foreach e,$($@.edit),-e 's/^  $(word 1,$(subst =, ,$(e))): .*;/  $(subst =,: ,$(e));/') \
		$($@.model).m > $(BUILD)/$@.m
	for e in $($@.edit); do grep -q "^  $${e%%=*}: $${e#*=};" $(BUILD)/$@.m || { echo "$@: constant $${e%%=*} not found"; exit 1; }; done
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$@.c $(BUILD)/$@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then echo "seeded run $@ did not fail as a model error (exit $$status)"; exit 1; fi
	grep -q '$($@.expect)' $(BUILD)/$@.log || { echo "seeded run $@ failed on another property"; \
	grep -A2 'error trace for' $(BUILD)/$@.log; exit 1; }
	@echo "seeded run $@: $($@.expect)"
