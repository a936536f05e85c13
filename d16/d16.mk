D16 := melkweg_wc_d16
D16_BUILD := build/$(D16)
D16_LOGS = $(D16_BUILD)/logs
D16_RTL_FILES := $(D16_BUILD)/rtl/melkweg_wc_pkg.sv \
  $(sort $(patsubst rtl/%,$(D16_BUILD)/rtl/%,$(filter-out rtl/melkweg_wc_pkg.sv rtl/melkweg_wc.sv,$(wildcard rtl/*.sv))) \
  $(D16_BUILD)/rtl/$(D16).sv)

# every stage of the release's flow, run on the derivative's sources into its own folder
D16_MAKE = $(MAKE) DESIGN=$(D16) BUILD=$(D16_BUILD) RTL_FILES="$(D16_RTL_FILES)"

.PHONY: d16-rtl d16-bench d16-synth d16-floorplan d16-global-place d16-place d16-cts d16-port-clocks \
  d16-global-route d16-route d16-eco d16-repair d16-final d16-gds d16-views d16-signoff d16-floorplan-check

# the released function at 16 drives: the release's rtl with the counter-zero change, and the top
# renamed so that a chip can hold both blocks
d16-rtl: $(D16_BUILD)/rtl.done

$(D16_BUILD)/rtl.hash: $(wildcard rtl/*.sv) eco/zero_counters_rtl.patch FORCE
	$(hash_inputs)

$(D16_BUILD)/rtl.done: $(D16_BUILD)/rtl.hash
	rm -rf $(D16_BUILD)/rtl
	cp -r rtl $(D16_BUILD)/rtl
	patch -p1 -d $(D16_BUILD) --no-backup-if-mismatch < eco/zero_counters_rtl.patch
	sed -e 's/^module melkweg_wc$$/module $(D16)/' -e 's/parameter int NUM_DRIVES = 12$$/parameter int NUM_DRIVES = 16/' \
	  rtl/melkweg_wc.sv > $(D16_BUILD)/rtl/$(D16).sv
	rm $(D16_BUILD)/rtl/melkweg_wc.sv
	test "$$(grep -c -e '^module $(D16)$$' -e 'parameter int NUM_DRIVES = 16$$' $(D16_BUILD)/rtl/$(D16).sv)" = 2
	cp $< $@

# the patched bench of release 1.1 with the derivative's cases; sign-off reads a copy of design.json
# naming the copies
d16-bench: $(D16_BUILD)/design.json

$(D16_BUILD)/tb.hash: design.json $(wildcard tb/*) eco/zero_counters_tb.patch d16/bench.patch FORCE
	$(hash_inputs)

$(D16_BUILD)/design.json: $(D16_BUILD)/tb.hash $(D16_BUILD)/rtl.done
	rm -rf $(D16_BUILD)/tb
	cp -r tb $(D16_BUILD)/tb
	cp design.json $@
	patch -p1 -d $(D16_BUILD) --no-backup-if-mismatch < eco/zero_counters_tb.patch
	patch -p1 -d $(D16_BUILD) --no-backup-if-mismatch < d16/bench.patch
	sed -i -e 's|"top": "melkweg_wc"|"top": "$(D16)"|' -e 's|"rtl/melkweg_wc.sv"|"rtl/$(D16).sv"|' \
	  -e 's|"rtl/|"$(D16_BUILD)/rtl/|' -e 's|"tb/|"$(D16_BUILD)/tb/|' $@
	grep -q '"top": "$(D16)"' $@

d16-synth: $(D16_BUILD)/rtl.done
	$(D16_MAKE) synth

d16-floorplan: $(D16_BUILD)/rtl.done
	$(D16_MAKE) floorplan

d16-global-place: $(D16_BUILD)/rtl.done
	$(D16_MAKE) global-place

d16-place: $(D16_BUILD)/rtl.done
	$(D16_MAKE) place

d16-cts: $(D16_BUILD)/rtl.done
	$(D16_MAKE) cts

d16-port-clocks: $(D16_BUILD)/rtl.done
	$(D16_MAKE) port-clocks

d16-global-route: $(D16_BUILD)/rtl.done
	$(D16_MAKE) global-route

d16-route: $(D16_BUILD)/rtl.done
	$(D16_MAKE) route

d16-eco: $(D16_BUILD)/rtl.done
	$(D16_MAKE) eco

d16-repair: $(D16_BUILD)/rtl.done
	$(D16_MAKE) repair

d16-final: $(D16_BUILD)/rtl.done
	$(D16_MAKE) final

d16-gds: $(D16_BUILD)/rtl.done
	$(D16_MAKE) gds

d16-floorplan-check: $(D16_BUILD)/rtl.done
	$(D16_MAKE) floorplan-check

# hand-off views of the derivative, as the release's: timing models and parasitics a corner at a time,
# constraints of both modes, abstract, netlists, layout, pin order and Vt mix, then the model check
D16_VIEWS = $(D16_BUILD)/views

d16-views: d16-gds
	@mkdir -p $(D16_VIEWS)
	for corner in ss tt ff; do \
	  DESIGN=$(D16) RESULTS=$(D16_BUILD) VIEW=liberty CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(D16_LOGS)/views_$$corner.log; \
	done
	for mode in func shift; do \
	  DESIGN=$(D16) RESULTS=$(D16_BUILD) VIEW=sdc MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 | tee $(D16_LOGS)/views_$$mode.log; \
	done
	DESIGN=$(D16) RESULTS=$(D16_BUILD) VIEW=layout $(OPENROAD) flow/views.tcl 2>&1 | tee $(D16_LOGS)/views_layout.log
	cp $(D16_BUILD)/final.gds $(D16_VIEWS)/$(D16).gds
	cp $(D16_BUILD)/reports/scan_chains.txt $(D16_VIEWS)/$(D16)_scan_chains.txt
	DB=$(D16_BUILD)/final.odb OUT=$(D16_VIEWS)/$(D16)_pins.txt $(OPENROAD) scripts/pin_order.tcl
	DESIGN=$(D16) tclsh scripts/vt_report.tcl $(D16_VIEWS)/$(D16).v $(D16_BUILD)/final.def $(D16_VIEWS)/$(D16).gds \
	  $(PLATFORM)/lef/asap7sc7p5t_*.lef $(PLATFORM)/lib/asap7sc7p5t_*_TT_*.lib | tee $(D16_VIEWS)/$(D16)_vt.txt
	DESIGN=$(D16) VIEWS=$(D16_VIEWS) WORK=$(D16_BUILD)/model_check tclsh scripts/model_check.tcl \
	  | tee $(D16_BUILD)/reports/model_check.txt

# sign-off of the derivative and the project's own checks on its databases; `make signoff` runs it
# beside the release's
d16-signoff: d16-views d16-bench
	signoff run signoff/$(D16).toml $(SIGNOFF_FLAGS)
	DESIGN=$(D16) tclsh scripts/vt_report.tcl $(D16_BUILD)/synth.v $(D16_BUILD)/final.def $(D16_BUILD)/final.gds
	DESIGN=$(D16) DB=$(D16_BUILD)/placed.odb FLOORPLAN_DB=$(D16_BUILD)/floorplan.odb $(OPENROAD) scripts/floorplan_check.tcl
	DESIGN=$(D16) DB=$(D16_BUILD)/final.odb FLOORPLAN_DB=$(D16_BUILD)/floorplan.odb $(OPENROAD) scripts/floorplan_check.tcl
	DESIGN=$(D16) DESIGN_JSON=$(D16_BUILD)/design.json bash scripts/four_state.sh
	python3 scripts/chain_flush.py $(D16_BUILD)/final.odb --design $(D16) --chains $(D16_BUILD)/reports/scan_chains.txt \
	  --work $(D16_BUILD)/chain_flush
	DB=$(D16_BUILD)/final.odb $(OPENROAD) scripts/passthrough_check.tcl

# The derivative's bench on its RTL with NUM_DRIVES 12: each run that holds a case only 16 drives
# reach must fail there, and the other five must pass.
D16_TWELVE = $(D16_BUILD)/at_twelve
D16_TWELVE_FAILS := workload mapping drive_reset core_reset lite zero_counters random_seed=2

d16-bench-twelve: $(D16_BUILD)/design.json
	rm -rf $(D16_TWELVE)
	mkdir -p $(D16_TWELVE)
	cp -r $(D16_BUILD)/rtl $(D16_BUILD)/tb $(D16_BUILD)/design.json $(D16_TWELVE)/
	patch -p1 -d $(D16_TWELVE) --no-backup-if-mismatch < tests/cases/d16_top_twelve_drives.patch
	sed -i 's|$(D16_BUILD)/|$(D16_TWELVE)/|g' $(D16_TWELVE)/design.json
	{ printf 'include = "signoff/$(D16).limits.toml"\nname = "$(D16)_at_twelve"\ndesign = "$(D16_TWELVE)/design.json"\n'; \
	  for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do printf '\n[[macro]]\nname = "%s"\n' $$macro; done; \
	} > $(D16_TWELVE)/bench.toml
	signoff run $(D16_TWELVE)/bench.toml --only bench -j 4 --out $(D16_TWELVE)/signoff > $(D16_TWELVE)/signoff.log 2>&1 || true
	python3 -c 'import json, sys; \
	  items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	  runs = {i["name"].removeprefix("run/test=").replace(",seed", "_seed"): i["status"] for i in items if i["name"].startswith("run/")}; \
	  wrong = [r for r, s in runs.items() if (s == "fail") != (r in sys.argv[2:])]; \
	  [print(r, s) for r, s in sorted(runs.items())]; \
	  print("TWELVE DRIVES", "FAIL: unexpected " + " ".join(wrong) if wrong or len(runs) != 12 else "PASS: the 16-drive runs fail, the others pass"); \
	  sys.exit(1 if wrong or len(runs) != 12 else 0)' $(D16_TWELVE)/signoff/report.json $(D16_TWELVE_FAILS)
