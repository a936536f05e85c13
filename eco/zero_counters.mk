ECO_BUILD := build/$(DESIGN)_zero_counters
ECO_LOGS = $(ECO_BUILD)/logs
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES))
RELEASE_DB := $(BUILD)/final.odb

.PHONY: eco-zero-counters eco-zero-counters-synth eco-zero-counters-bench signoff-zero-counters

eco-zero-counters: $(ECO_BUILD)/final.gds

# patched copies of the rtl and the testbench; the frozen sources stay as they are
$(ECO_BUILD)/rtl.hash: $(RTL_FILES) eco/zero_counters_rtl.patch FORCE
	$(hash_inputs)

$(ECO_BUILD)/rtl.done: $(ECO_BUILD)/rtl.hash
	rm -rf $(ECO_BUILD)/rtl
	cp -r rtl $(ECO_BUILD)/rtl
	patch -p1 -d $(ECO_BUILD) --no-backup-if-mismatch < eco/zero_counters_rtl.patch
	cp $< $@

eco-zero-counters-bench: $(ECO_BUILD)/design.json

$(ECO_BUILD)/tb.hash: design.json $(wildcard tb/*) eco/zero_counters_tb.patch FORCE
	$(hash_inputs)

# The bench patch changes design.json too, so sign-off reads a patched copy of it, with the rtl, bench
# and reference model taken from the copies.
$(ECO_BUILD)/design.json: $(ECO_BUILD)/tb.hash $(ECO_BUILD)/rtl.done
	rm -rf $(ECO_BUILD)/tb
	cp -r tb $(ECO_BUILD)/tb
	cp design.json $@
	patch -p1 -d $(ECO_BUILD) --no-backup-if-mismatch < eco/zero_counters_tb.patch
	sed -i -e 's|"rtl/|"$(ECO_BUILD)/rtl/|' -e 's|"tb/|"$(ECO_BUILD)/tb/|' $@

# synthesis of the patched rtl, by the release's script
eco-zero-counters-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.hash: $(ECO_BUILD)/rtl.done flow/synth.tcl flow/config.tcl build/platform.done FORCE
	$(hash_inputs)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash
	@mkdir -p $(ECO_LOGS)
	RESULTS=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" yosys -q -l $(ECO_LOGS)/synth.log -c flow/synth.tcl

# the release's netlist as its database holds it, written by the final stage
$(BUILD)/final.v: $(RELEASE_DB)
	test -f $@

# changed cones into the release database, and the gates left dead swept
$(ECO_BUILD)/cones.hash: $(RELEASE_DB) $(BUILD)/final.v $(ECO_BUILD)/synth.v eco/netlist_cones.py \
  eco/zero_counters_cones.tcl eco/zero_counters_common.tcl flow/config.tcl flow/load.tcl flow/timing.tcl \
  flow/reports.tcl $(SDC_FUNC) FORCE
	$(hash_inputs)

$(ECO_BUILD)/cones.odb: $(ECO_BUILD)/cones.hash
	@mkdir -p $(ECO_LOGS)
	python3 eco/netlist_cones.py --release $(BUILD)/final.v --eco $(ECO_BUILD)/synth.v \
	  --liberty "$(wildcard $(PLATFORM)/lib/asap7sc7p5t_*_[RL]VT_SS_*.lib) $(wildcard $(PLATFORM)/lib/fakeram*.lib)" \
	  --out $(ECO_BUILD)/cones.txt 2>&1 | tee $(ECO_LOGS)/netlist_cones.log
	RESULTS=$(ECO_BUILD) RELEASE_DB=$(RELEASE_DB) RELEASE_SPEF=$(BUILD)/final.spef \
	  $(OPENROAD) eco/zero_counters_cones.tcl 2>&1 | tee $(ECO_LOGS)/cones.log

# placement of the new cells beside the locked ones
$(ECO_BUILD)/placed.hash: $(ECO_BUILD)/cones.odb eco/zero_counters_place.tcl eco/zero_counters_common.tcl \
  flow/config.tcl flow/load.tcl flow/timing.tcl flow/reports.tcl $(SDC_FUNC) FORCE
	$(hash_inputs)

$(ECO_BUILD)/placed.odb: $(ECO_BUILD)/placed.hash
	RESULTS=$(ECO_BUILD) RELEASE_SPEF=$(BUILD)/final.spef \
	  $(OPENROAD) eco/zero_counters_place.tcl 2>&1 | tee $(ECO_LOGS)/place.log

# routing of the changed nets only, with every other wire held
$(ECO_BUILD)/routed.hash: $(ECO_BUILD)/placed.odb eco/zero_counters_route.tcl eco/zero_counters_route_plain.tcl \
  eco/zero_counters_common.tcl flow/config.tcl flow/load.tcl flow/timing.tcl FORCE
	$(hash_inputs)

$(ECO_BUILD)/routed.odb: $(ECO_BUILD)/routed.hash
	RESULTS=$(ECO_BUILD) $(OPENROAD) eco/zero_counters_route.tcl 2>&1 | tee $(ECO_LOGS)/route.log
	RESULTS=$(ECO_BUILD) DB=$(ECO_BUILD)/routed_held.odb OUT=$(ECO_BUILD)/routed.odb \
	  $(OPENROAD) eco/zero_counters_route_plain.tcl 2>&1 | tee $(ECO_LOGS)/route_plain.log

# setup and hold repair on extracted parasitics, then the parasitics again
$(ECO_BUILD)/repaired.hash: $(ECO_BUILD)/routed.odb eco/zero_counters_extract.tcl \
  eco/zero_counters_repair.tcl eco/zero_counters_route_plain.tcl eco/zero_counters_common.tcl flow/config.tcl flow/load.tcl flow/timing.tcl \
  flow/reports.tcl $(SDC_FUNC) FORCE
	$(hash_inputs)

$(ECO_BUILD)/repaired.odb: $(ECO_BUILD)/repaired.hash
	RESULTS=$(ECO_BUILD) STAGE=routed $(OPENROAD) eco/zero_counters_extract.tcl 2>&1 | tee $(ECO_LOGS)/extract_routed.log
	RESULTS=$(ECO_BUILD) $(OPENROAD) eco/zero_counters_repair.tcl 2>&1 | tee $(ECO_LOGS)/repair.log
	RESULTS=$(ECO_BUILD) STAGE=repaired $(OPENROAD) eco/zero_counters_extract.tcl 2>&1 | tee $(ECO_LOGS)/extract_repaired.log

# fill, final views, parasitics and reports
$(ECO_BUILD)/final.hash: $(ECO_BUILD)/repaired.odb $(RELEASE_DB) eco/zero_counters_final.tcl eco/wire_changes.py \
  eco/zero_counters_common.tcl flow/config.tcl flow/load.tcl flow/timing.tcl flow/reports.tcl $(SDC_FUNC) FORCE
	$(hash_inputs)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.hash
	RESULTS=$(ECO_BUILD) $(OPENROAD) eco/zero_counters_final.tcl 2>&1 | tee $(ECO_LOGS)/final.log
	DB=$@ RELEASE_DB=$(RELEASE_DB) OUT=$(ECO_BUILD)/reports/eco_wire_changes.txt \
	  openroad -python -exit eco/wire_changes.py 2>&1 | tee $(ECO_LOGS)/wire_changes.log

# layout stream, by the release's route
$(ECO_BUILD)/gds.hash: $(ECO_BUILD)/final.odb flow/gds.py flow/short_wires.py build/platform.done FORCE
	$(hash_inputs)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.hash
	DB=$(ECO_BUILD)/final.odb OUT=$(ECO_BUILD)/short_wires.txt openroad -python -exit flow/short_wires.py
	LYT=$(PLATFORM)/klayout/asap7.lyt DEF=$(ECO_BUILD)/final.def GDS=$@ SHORT_WIRES=$(ECO_BUILD)/short_wires.txt \
	  LEFS="$(abspath $(wildcard $(PLATFORM)/lef/asap7_tech*.lef) $(filter-out %tech_1x_201209.lef,$(wildcard $(PLATFORM)/lef/*.lef)))" \
	  CELL_GDS="$(abspath $(wildcard $(PLATFORM)/gds/*.gds))" \
	  klayout -zz -r flow/gds.py 2>&1 | tee $(ECO_LOGS)/gds.log
	tclsh scripts/vt_report.tcl $(ECO_BUILD)/final.def $@ | tee $(ECO_BUILD)/reports/vt_final.txt

# sign-off of the changed block against the release, and the project's own checks on its database:
# the four-state run with the patched register block, chain flush (the chains are the release's) and
# the pass-through check
signoff-zero-counters: $(ECO_BUILD)/final.gds $(ECO_BUILD)/design.json
	signoff run signoff/$(DESIGN)_zero_counters.toml $(SIGNOFF_FLAGS)
	tclsh scripts/vt_report.tcl $(ECO_BUILD)/synth.v $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds
	DB=$(ECO_BUILD)/final.odb FLOORPLAN_DB=$(BUILD)/floorplan.odb $(OPENROAD) scripts/floorplan_check.tcl
	bash scripts/four_state.sh rtl/lite_regs.sv=$(ECO_BUILD)/rtl/lite_regs.sv
	python3 scripts/chain_flush.py $(ECO_BUILD)/final.odb --chains $(BUILD)/reports/scan_chains.txt \
	  --work $(ECO_BUILD)/chain_flush
	DB=$(ECO_BUILD)/final.odb $(OPENROAD) scripts/passthrough_check.tcl
