DESIGN := melkweg_wc
BUILD ?= build/$(DESIGN)
PLATFORM := build/platform
LOGS = $(BUILD)/logs

# OpenROAD and Yosys run on 8 threads, or fewer when the machine gives fewer
CORES ?= 8
THREADS := $(shell if [ $(CORES) -lt 8 ]; then echo $(CORES); else echo 8; fi)

RTL_FILES ?= rtl/melkweg_wc_pkg.sv $(sort $(filter-out rtl/melkweg_wc_pkg.sv,$(wildcard rtl/*.sv)))
SDC_FUNC ?= constraints/melkweg_wc_func.sdc
SDC_SHIFT ?= constraints/melkweg_wc_shift.sdc

export RESULTS = $(BUILD)
export DESIGN RTL_FILES SDC_FUNC SDC_SHIFT THREADS
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
export TERM ?= dumb

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all setup synth floorplan global-place place cts port-clocks global-route route eco repair final gds views model signoff signoff-release ci ci-flow \
  floorplan-check chain-flush passthrough-check vt-report depth-proof depth-proof-bad destage-bad clean FORCE

OPENROAD = openroad -exit -no_init
TOOLS := $(shell yosys -V; openroad -version 2>/dev/null)

# A stage is redone only when the content of its inputs changes: each stage depends on a hash of its
# inputs, and the hash file is rewritten only when the hash differs.
define hash_inputs
	@mkdir -p $(@D)
	@{ echo "$(TOOLS) $(THREADS)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

all: place

# kit copy without SLVT
setup: build/platform.done

build/platform.hash: flow/setup.tcl FORCE
	$(hash_inputs)

build/platform.done: build/platform.hash
	tclsh flow/setup.tcl
	cp $< $@

# synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.hash: $(RTL_FILES) flow/synth.tcl flow/config.tcl build/platform.done FORCE
	$(hash_inputs)

$(BUILD)/synth.v: $(BUILD)/synth.hash
	@mkdir -p $(LOGS)
	yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl
	tclsh scripts/vt_report.tcl $@ | tee $(BUILD)/reports/vt_synth.txt

# floorplan: scan flops, outline, macros, pins, taps, fabric columns, power grid
floorplan: $(BUILD)/floorplan.odb

FLOORPLAN_SCRIPTS := flow/config.tcl flow/load.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/pins.tcl flow/fabric_columns.tcl flow/pdn.tcl

$(BUILD)/floorplan.hash: $(BUILD)/synth.v $(FLOORPLAN_SCRIPTS) FORCE
	$(hash_inputs)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

# global placement and scan stitching
global-place: $(BUILD)/placed.odb

$(BUILD)/placed.hash: $(BUILD)/floorplan.odb flow/config.tcl flow/load.tcl flow/timing.tcl \
  flow/global_place.tcl flow/scan_stitch.tcl $(SDC_FUNC) FORCE
	$(hash_inputs)

$(BUILD)/placed.odb: $(BUILD)/placed.hash
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/global_place.log

# electrical repair, detailed placement and the placed timing
place: $(BUILD)/detailed.odb

$(BUILD)/detailed.hash: $(BUILD)/placed.odb flow/config.tcl flow/load.tcl flow/timing.tcl \
  flow/detail_place.tcl flow/reports.tcl $(SDC_FUNC) FORCE
	$(hash_inputs)

$(BUILD)/detailed.odb: $(BUILD)/detailed.hash
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/detail_place.log

# clock tree with the memories on the register tree, then setup and hold repair
cts: $(BUILD)/cts.odb

$(BUILD)/cts.hash: $(BUILD)/detailed.odb flow/config.tcl flow/load.tcl flow/timing.tcl flow/cts.tcl \
  flow/reports.tcl $(SDC_FUNC) FORCE
	$(hash_inputs)

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

# port registers onto the leaves nearest their clock's mean arrival, on global-route parasitics
port-clocks: $(BUILD)/port_clocks.odb

$(BUILD)/port_clocks.hash: $(BUILD)/cts.odb flow/config.tcl flow/load.tcl flow/timing.tcl flow/port_clocks.tcl \
  $(SDC_FUNC) FORCE
	$(hash_inputs)

$(BUILD)/port_clocks.odb: $(BUILD)/port_clocks.hash
	$(OPENROAD) flow/port_clocks.tcl 2>&1 | tee $(LOGS)/port_clocks.log

# global routing and the repair on its parasitics
global-route: $(BUILD)/global_route.odb

$(BUILD)/global_route.hash: $(BUILD)/port_clocks.odb flow/config.tcl flow/load.tcl flow/timing.tcl \
  flow/global_route.tcl flow/reports.tcl $(SDC_FUNC) FORCE
	$(hash_inputs)

$(BUILD)/global_route.odb: $(BUILD)/global_route.hash
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/global_route.log

# detailed routing and filler
route: $(BUILD)/routed.odb

$(BUILD)/routed.hash: $(BUILD)/global_route.odb flow/config.tcl flow/load.tcl flow/timing.tcl \
  flow/detail_route.tcl FORCE
	$(hash_inputs)

$(BUILD)/routed.odb: $(BUILD)/routed.hash
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/detail_route.log

# timing repair on extracted parasitics, with only the changed nets routed again
eco: $(BUILD)/eco.odb

$(BUILD)/eco.hash: $(BUILD)/routed.odb flow/closure.tcl flow/config.tcl flow/load.tcl flow/timing.tcl flow/extract.tcl flow/eco.tcl \
  $(SDC_FUNC) FORCE
	$(hash_inputs)

$(BUILD)/eco.odb: $(BUILD)/eco.hash
	$(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/extract.log
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log

$(BUILD)/routed.spef: $(BUILD)/eco.odb
	test -f $@

# slew and hold repair on extracted parasitics, judged one corner and one mode at a time as sign-off
# judges, with the changed nets routed again and the Vt stage repeated (flow/repair.sh)
repair: $(BUILD)/repair.odb

$(BUILD)/repair.hash: $(BUILD)/eco.odb $(BUILD)/routed.spef flow/repair.sh flow/judge.tcl flow/repair.tcl \
  flow/repair_route.tcl flow/extract.tcl flow/eco.tcl flow/closure.tcl eco/zero_counters_common.tcl flow/config.tcl flow/load.tcl \
  flow/timing.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(hash_inputs)

$(BUILD)/repair.odb: $(BUILD)/repair.hash
	bash flow/repair.sh

# final views, parasitics and reports
final: $(BUILD)/final.odb

$(BUILD)/final.hash: $(BUILD)/repair.odb flow/config.tcl flow/load.tcl flow/timing.tcl flow/final.tcl \
  flow/reports.tcl $(SDC_FUNC) FORCE
	$(hash_inputs)

$(BUILD)/final.odb: $(BUILD)/final.hash
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

# layout stream: the kit's cell layouts merged into the routed DEF
gds: $(BUILD)/final.gds

$(BUILD)/gds.hash: $(BUILD)/final.odb flow/gds.py flow/short_wires.py build/platform.done FORCE
	$(hash_inputs)

$(BUILD)/final.gds: $(BUILD)/gds.hash
	DB=$(BUILD)/final.odb OUT=$(BUILD)/short_wires.txt openroad -python -exit flow/short_wires.py
	LYT=$(PLATFORM)/klayout/asap7.lyt DEF=$(BUILD)/final.def GDS=$@ SHORT_WIRES=$(BUILD)/short_wires.txt \
	  LEFS="$(abspath $(wildcard $(PLATFORM)/lef/asap7_tech*.lef) $(filter-out %tech_1x_201209.lef,$(wildcard $(PLATFORM)/lef/*.lef)))" \
	  CELL_GDS="$(abspath $(wildcard $(PLATFORM)/gds/*.gds))" \
	  klayout -zz -r flow/gds.py 2>&1 | tee $(LOGS)/gds.log
	tclsh scripts/vt_report.tcl $(BUILD)/final.def $@ | tee $(BUILD)/reports/vt_final.txt

# The counter-zero ECO on the release database (eco/zero_counters.mk). Release 1.1 delivers its
# database, so the hand-off views are written from it; the release's own database stays as signed.
include eco/zero_counters.mk

# the derivative at 16 drives (d16/d16.mk): the same flow on its own sources and folder
include d16/d16.mk

# hand-off views of the final block: timing models and parasitics at each corner, constraints of both
# modes, abstract, netlists, layout, pin order and Vt mix, then the check of the models against the block
VIEWS = $(ECO_BUILD)/views

views: $(ECO_BUILD)/final.gds
	@mkdir -p $(VIEWS)
	for corner in ss tt ff; do \
	  RESULTS=$(ECO_BUILD) VIEW=liberty CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_LOGS)/views_$$corner.log; \
	done
	for mode in func shift; do \
	  RESULTS=$(ECO_BUILD) VIEW=sdc MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_LOGS)/views_$$mode.log; \
	done
	RESULTS=$(ECO_BUILD) VIEW=layout $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_LOGS)/views_layout.log
	cp $(ECO_BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/reports/scan_chains.txt $(VIEWS)/$(DESIGN)_scan_chains.txt
	DB=$(ECO_BUILD)/final.odb OUT=$(VIEWS)/$(DESIGN)_pins.txt $(OPENROAD) scripts/pin_order.tcl
	tclsh scripts/vt_report.tcl $(VIEWS)/$(DESIGN).v $(ECO_BUILD)/final.def $(VIEWS)/$(DESIGN).gds \
	  $(PLATFORM)/lef/asap7sc7p5t_*.lef $(PLATFORM)/lib/asap7sc7p5t_*_TT_*.lib | tee $(VIEWS)/$(DESIGN)_vt.txt
	VIEWS=$(VIEWS) WORK=$(ECO_BUILD)/model_check tclsh scripts/model_check.tcl | tee $(ECO_BUILD)/reports/model_check.txt

# Both blocks to GDS, side by side (two make jobs, each flow at its pinned thread count), then the
# sign-off of all three configurations (release, counter-zero ECO, 16-drive derivative) and the
# project's own checks on each delivered database. A release run adds SIGNOFF_FLAGS="-j 8 --release"
# (the release bars). The sign-off command refuses --record with --release, since a release compares
# its figures with the record: record in a run of its own.
SIGNOFF_FLAGS ?= -j $(CORES)

signoff: build/platform.done
	$(MAKE) -j 2 signoff-release d16-signoff

# release 1.1: the release block and its counter-zero ECO
signoff-release: $(BUILD)/final.gds $(ECO_BUILD)/final.gds views
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS)
	tclsh scripts/vt_report.tcl $(BUILD)/synth.v $(BUILD)/final.def $(BUILD)/final.gds
	DB=$(BUILD)/final.odb FLOORPLAN_DB=$(BUILD)/floorplan.odb $(OPENROAD) scripts/floorplan_check.tcl
	bash scripts/four_state.sh
	$(MAKE) chain-flush passthrough-check
	$(MAKE) signoff-zero-counters

# checks of the flow's own results
ci-flow: $(BUILD)/placed.odb
	SDC=$(SDC_FUNC) $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks_func.log
	SDC=$(SDC_SHIFT) $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks_shift.log

chain-flush: $(BUILD)/final.odb
	python3 scripts/chain_flush.py $< --chains $(BUILD)/reports/scan_chains.txt --work $(BUILD)/chain_flush

passthrough-check: $(BUILD)/final.odb
	DB=$< $(OPENROAD) scripts/passthrough_check.tcl

floorplan-check: $(BUILD)/placed.odb
	DB=$< FLOORPLAN_DB=$(BUILD)/floorplan.odb $(OPENROAD) scripts/floorplan_check.tcl 2>&1 | tee $(LOGS)/floorplan_check.log

vt-report: $(BUILD)/synth.v
	tclsh scripts/vt_report.tcl $(wildcard $(BUILD)/synth.v $(BUILD)/final.def $(BUILD)/final.gds)

ci:
	bash scripts/ci.sh

# protocol models
model:
	$(MAKE) -C model

# drive queue depth proof: k-induction for each drive, then the fill run and its cover
FORMAL = build/formal
DEPTH_TASKS := $(foreach drive,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,drive_$(drive)) fill fill_cover

# Each task is run by a sby call of its own, because sby -j stalls once one of its tasks ends in
# FAIL. The loop stops at the first task whose status is not $(2), or that fails on a property
# other than $(3) when one is given.
depth_tasks = for task in $(1); do \
	  sby -f -d $$task formal/drive_queues_depth.sby $$task > $$task.log 2>&1 || true; \
	  grep -h 'summary:   \|DONE' $$task.log; \
	  status=$$(cut -d' ' -f1 $$task/status 2>/dev/null || echo MISSING); \
	  if [ "$$status" != $(2) ]; then echo "DEPTH PROOF: task $$task ended $$status, not $(2)"; exit 1; fi; \
	  $(if $(3),grep -q 'failed assertion .*\.$(3) ' $$task.log || { echo "DEPTH PROOF: task $$task did not fail on $(3)"; exit 1; };) \
	done

depth-proof:
	rm -rf $(FORMAL)/proof
	mkdir -p $(FORMAL)/proof
	cp -r rtl formal $(FORMAL)/proof/
	cd $(FORMAL)/proof && $(call depth_tasks,$(DEPTH_TASKS),PASS)
	@echo "DEPTH PROOF PASS: $(words $(DEPTH_TASKS)) tasks"

# The same tasks on patched copies of the drive queues must end in FAIL. The room case needs the
# fill run, because a drive is full only after 32 allocations and the proof tasks look 8 cycles
# ahead.
DEPTH_CASES := depth_skip room_ignored

depth-proof-bad:
	for case in $(DEPTH_CASES); do \
	  rm -rf $(FORMAL)/$$case; \
	  mkdir -p $(FORMAL)/$$case; \
	  cp -r rtl formal $(FORMAL)/$$case/; \
	  patch -p1 -d $(FORMAL)/$$case --no-backup-if-mismatch < tests/cases/drive_queues_$$case.patch; \
	done
	cd $(FORMAL)/depth_skip && $(call depth_tasks,$(filter drive_%,$(DEPTH_TASKS)),FAIL,depth_counts)
	cd $(FORMAL)/room_ignored && $(call depth_tasks,fill,FAIL,full_no_room)
	@echo "DEPTH PROOF BAD PASS: $(DEPTH_CASES) end in FAIL"

# The workload with every DDR first beat two cycles past the bound at which the destage rate holds:
# sign-off must measure more than 4,096 cycles a line and fail the destage goal.
DESTAGE_BAD = build/destage_bad

destage-bad:
	rm -rf $(DESTAGE_BAD)
	mkdir -p $(DESTAGE_BAD)
	cp -r tb $(DESTAGE_BAD)/tb
	patch -p1 -d $(DESTAGE_BAD) --no-backup-if-mismatch < tests/cases/ddr_first_beat_256.patch
	sed -e 's|"tb/|"$(DESTAGE_BAD)/tb/|' design.json > $(DESTAGE_BAD)/design.json
	sed -e 's|^design = "design.json"$$|name = "melkweg_wc-destage_bad"\ndesign = "$(DESTAGE_BAD)/design.json"|' \
	  signoff/melkweg_wc.toml > $(DESTAGE_BAD)/melkweg_wc.toml
	grep -q '^design = "$(DESTAGE_BAD)/design.json"$$' $(DESTAGE_BAD)/melkweg_wc.toml
	signoff run $(DESTAGE_BAD)/melkweg_wc.toml --only bench,goals -j 12 --out $(DESTAGE_BAD)/signoff -v \
	  > $(DESTAGE_BAD)/signoff.log || true
	grep 'FIGURE destage_cycles\|workload: DDR' $(DESTAGE_BAD)/signoff/bench/run.test=workload.log
	python3 -c 'import json, sys; \
	  goals = json.load(open(sys.argv[1]))["checks"]["goals"]["items"]; \
	  item = [i for i in goals if i["name"] == "bench_destage_cycles"][0]; \
	  print("bench_destage_cycles:", item["status"], item["text"]); \
	  sys.exit(item["status"] != "fail")' $(DESTAGE_BAD)/signoff/report.json
	@echo "DESTAGE BAD PASS: the destage goal fails at a first beat of 256 cycles"

clean:
	rm -rf $(BUILD) $(PLATFORM) build/platform.hash build/platform.done

FORCE:
