FBC_BUILD ?= build/fbc_chip
DESIGN_JSON ?= design.json
NUM_CORES ?= 8
SIGNOFF_EARLY ?= build/signoff_early

export FBC_BUILD NUM_CORES DESIGN_JSON
export QT_QPA_PLATFORM = offscreen

OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
RTL_FILES = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON))
SDC_FILES = $(wildcard constraints/*.sdc)
SETUP = flow/setup.tcl flow/layer_rc.tcl $(SDC_FILES)
SYNTH = $(FBC_BUILD)/synth
FLOORPLAN = $(FBC_BUILD)/floorplan
PLACE = $(FBC_BUILD)/place
CTS = $(FBC_BUILD)/cts
ROUTE = $(FBC_BUILD)/route
FINAL = $(FBC_BUILD)/final
SIGNOFF_FULL ?= build/signoff_full

include scripts/checks.mk

# A stage reruns only when the content of its inputs changes. Its recipe compares a hash of the inputs
# with the one stored beside its outputs, and stores the new hash only after the stage succeeds.
# $(call stage,NAME,INPUTS,COMMANDS)
define stage
	@mkdir -p $(FBC_BUILD)/hashes
	@hash=$$(cat $(2) | sha256sum | cut -c1-32); \
	if [ -f $(FBC_BUILD)/hashes/$(1) ] && [ "$$(cat $(FBC_BUILD)/hashes/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FBC_BUILD)/hashes/$(1); \
	  echo "$(1): running"; start=$$(date +%s); \
	  ( $(3) ) || exit 1; \
	  echo "$(1): $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(FBC_BUILD)/hashes/$(1); \
	fi
endef

.PHONY: synth floorplan place cts route gds signoff release early placement-picture check-floorplan check-modes ci-flow ci model-check clean

# SYNTHESIS
# The per-unit area report runs in Yosys beside the flat ORFS synthesis.
# The bench's entries of design.json are left out of the stage's inputs, since synthesis never reads them.
SYNTH_KEYS = $(FBC_BUILD)/synth_keys.json
synth:
	@mkdir -p $(FBC_BUILD)
	@python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
	  json.dump({key: value for key, value in design.items() if key != 'bench'}, open(sys.argv[2], 'w'), sort_keys=True)" \
	  $(DESIGN_JSON) $(SYNTH_KEYS)
	$(call stage,synth,$(SYNTH_KEYS) $(RTL_FILES) flow/config.mk flow/module_area.tcl,\
	  rm -rf $(SYNTH) && mkdir -p $(SYNTH) && \
	  { yosys -c flow/module_area.tcl > $(SYNTH)/module_area.log 2>&1 & units=$$!; } && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    DESIGN_JSON=$(CURDIR)/$(DESIGN_JSON) RESULTS_DIR=$(CURDIR)/$(SYNTH) LOG_DIR=$(CURDIR)/$(SYNTH)/logs \
	    REPORTS_DIR=$(CURDIR)/$(SYNTH)/reports OBJECTS_DIR=$(CURDIR)/$(SYNTH)/objects NUM_CORES=$(NUM_CORES) \
	    synth > $(SYNTH)/orfs.log 2>&1 && \
	  cp $(SYNTH)/1_2_yosys.v $(SYNTH)/1_synth.v && \
	  wait $$units && cat $(SYNTH)/module_area.txt)

# OPENROAD STAGES
# $(call openroad_stage,SCRIPT,FOLDER,INPUTS) runs flow/SCRIPT.tcl into FOLDER/SCRIPT.log.
define openroad_stage
	$(call stage,$(1),$(3) $(SETUP) flow/$(1).tcl,\
	  mkdir -p $(2) && $(OPENROAD) flow/$(1).tcl > $(2)/$(1).log 2>&1 || \
	  { grep "FBC-ERROR\|ERROR" $(2)/$(1).log; exit 1; })
endef

# FLOORPLAN
floorplan: synth
	$(call openroad_stage,floorplan,$(FLOORPLAN),$(SYNTH)/1_synth.odb flow/io_ring.tcl flow/pad_order.tcl flow/macros.tcl)
	$(call openroad_stage,scan_replace,$(FLOORPLAN),$(FLOORPLAN)/2_floorplan.odb)
	$(call openroad_stage,pdn,$(FLOORPLAN),$(FLOORPLAN)/2_scan.odb)

# PLACEMENT
place: floorplan
	$(call openroad_stage,global_place,$(PLACE),$(FLOORPLAN)/2_pdn.odb flow/macro_diodes.tcl)
	$(call openroad_stage,scan_stitch,$(PLACE),$(PLACE)/3_gpl.odb)
	$(call openroad_stage,detail_place,$(PLACE),$(PLACE)/3_scan.odb flow/macro_diodes.tcl)
	$(call openroad_stage,spares,$(PLACE),$(PLACE)/3_dpl.odb)
	$(call stage,spare_list,$(PLACE)/3_place.odb scripts/write_spare_list.tcl,\
	  FBC_ODB=$(PLACE)/3_place.odb FBC_SPARE_LIST=$(PLACE)/spare_cells.txt $(OPENROAD) scripts/write_spare_list.tcl > $(PLACE)/spare_list.log 2>&1 || \
	  { grep "FBC-ERROR\|ERROR" $(PLACE)/spare_list.log; exit 1; })
	$(call openroad_stage,report_timing,$(PLACE),$(PLACE)/3_place.odb)
	@grep -h "^FBC" $(FLOORPLAN)/floorplan.log $(PLACE)/scan_stitch.log $(PLACE)/spares.log $(PLACE)/report_timing.log

# The placement coloured by unit, for runs/.
placement-picture: place
	FBC_ODB=$(PLACE)/3_place.odb FBC_UNIT_MAP=$(PLACE)/unit_map.txt $(OPENROAD) scripts/unit_map.tcl > $(PLACE)/unit_map.log 2>&1
	klayout -b -r scripts/plot_units.py -rd map_file=$(PLACE)/unit_map.txt -rd out_file=$(PLACE)/placed_units.png

# CLOCK TREE
# The clock report reads one corner per session, because a generated clock's latency mixes the
# corners of a multi-corner one.
# $(call clock_report,STAGE,FOLDER,INPUT,MODES,CORNERS)
define clock_report
	$(call stage,$(1)_clocks,$(3) $(SETUP) flow/report_clocks.tcl,\
	  rm -f $(2)/clocks_*.spef && \
	  for corner in $(5); do for mode in $(4); do \
	    FBC_STAGE=$(1) FBC_MODE=$$mode FBC_CORNER=$$corner $(OPENROAD) flow/report_clocks.tcl > $(2)/clocks_$${mode}_$$corner.log 2>&1 || \
	    { grep "FBC-ERROR\|ERROR" $(2)/clocks_$${mode}_$$corner.log; exit 1; }; \
	  done; done)
	@cat $(foreach corner,$(5),$(foreach mode,$(4),$(2)/clocks_$(mode)_$(corner).log)) | grep "^FBC"
endef

cts: place
	$(call openroad_stage,cts,$(CTS),$(PLACE)/3_place.odb)
	$(call openroad_stage,cts_repair,$(CTS),$(CTS)/4_tree.odb)
	$(call clock_report,cts,$(CTS),$(CTS)/4_cts.odb,func,slow fast)

# ROUTING
# The ECO rounds repair on the extraction of the routes before them until an extraction needs no
# repair (flow/eco_rounds.sh). A clock pad over its limits then gets a buffer, and spare groups cover
# the cells that the repairs placed beyond the spares' reach (flow/post_eco.tcl). Their list joins the
# placement's. The last stage fills
# the database and writes the final views.
route: cts
	$(call openroad_stage,global_route,$(ROUTE),$(CTS)/4_cts.odb flow/macro_diodes.tcl)
	$(call openroad_stage,detail_route,$(ROUTE),$(ROUTE)/5_grt.odb)
	$(call stage,eco,$(ROUTE)/6_route.odb $(SETUP) flow/route_report.tcl flow/eco_rounds.sh flow/eco.tcl flow/eco_round.tcl flow/macro_diodes.tcl,\
	  flow/eco_rounds.sh > $(ROUTE)/eco_rounds.log 2>&1 || { tail -5 $(ROUTE)/eco_rounds.log; exit 1; })
	$(call openroad_stage,post_eco,$(ROUTE),$(ROUTE)/7_eco.odb)
	$(call stage,spare_list_added,$(ROUTE)/7_post.odb $(PLACE)/spare_cells.txt scripts/write_spare_list.tcl,\
	  FBC_ODB=$(ROUTE)/7_post.odb FBC_SPARE_LIST=$(ROUTE)/spare_cells_added.txt FBC_SPARE_EXCLUDE=$(PLACE)/spare_cells.txt \
	    $(OPENROAD) scripts/write_spare_list.tcl > $(ROUTE)/spare_list_added.log 2>&1 || \
	  { grep "FBC-ERROR\|ERROR" $(ROUTE)/spare_list_added.log; exit 1; })
	$(call openroad_stage,eco_final,$(ROUTE),$(ROUTE)/7_post.odb flow/macro_diodes.tcl)
	$(call clock_report,route,$(FINAL),$(FINAL)/final.odb,func bist shift capture,slow typ fast)
	@grep -h "^FBC" $(ROUTE)/global_route.log $(ROUTE)/detail_route.log $(ROUTE)/eco_rounds.log $(ROUTE)/post_eco.log \
	  $(ROUTE)/eco_final.log

# GDS
# The kit's seal ring and the flow's own Activ, GatPoly and metal fill. Sign-off's DRC applies the
# kit's density rules.
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
gds: route
	$(call stage,gds,$(FINAL)/final.def flow/gds.py flow/fill.py,\
	  die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print "-rd offset_x=" $$3 / unit " -rd offset_y=" $$4 / unit \
	    " -rd width=" ($$7 - $$3) / unit " -rd height=" ($$8 - $$4) / unit; exit}' $(FINAL)/final.def) && \
	  $(KLAYOUT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py $$die -rd output=$(FINAL)/sealring.gds > $(FINAL)/gds.log 2>&1 && \
	  $(KLAYOUT) -r flow/gds.py -rd def_file=$(FINAL)/final.def -rd seal_file=$(FINAL)/sealring.gds \
	    -rd out_file=$(FINAL)/merged.gds >> $(FINAL)/gds.log 2>&1 && \
	  $(KLAYOUT) -r flow/fill.py -rd in_file=$(FINAL)/merged.gds -rd out_file=$(FINAL)/final.gds >> $(FINAL)/gds.log 2>&1 && \
	  grep "^FBC" $(FINAL)/gds.log)

include scripts/views.mk

# SIGN-OFF
# A full rebuild to GDS, the hand-off files that sign-off compares with doc/handoff, then every check of
# the sign-off configuration, judged against runs/signoff.csv, and the own checks. Any failure fails
# the target, and each part runs whatever the others found. SIGNOFF_FLAGS=--record renews the record.
SIGNOFF_FLAGS ?=
signoff: views
	$(MAKE) --no-print-directory -k scan-deliverables bsdl spare-list FBC_ODB=$(FINAL)/final.odb; handoff=$$?; \
	signoff run signoff/fbc_chip.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_FULL); status=$$?; \
	$(MAKE) --no-print-directory -k own-checks FBC_ODB=$(FINAL)/final.odb FBC_NETLIST=$(FINAL)/final.v; checks=$$?; \
	exit $$(( handoff || status || checks ))

# The release bars on the build that make signoff left, with the faults of the configuration planted
# in copies of the project.
SIGNOFF_RELEASE ?= build/signoff_release
release:
	signoff run signoff/fbc_chip.toml --release --out $(SIGNOFF_RELEASE)

# CHECKS
check-modes: place
	@for mode in func bist shift capture; do \
	  FBC_MODE=$$mode $(OPENROAD) flow/check_mode.tcl > $(PLACE)/check_$$mode.log 2>&1 || \
	  { grep "FBC-ERROR\|ERROR" $(PLACE)/check_$$mode.log; exit 1; }; \
	  echo "check_setup and SDC objects clean in $$mode"; \
	done

check-floorplan: place
	@$(OPENROAD) scripts/check_floorplan.tcl > $(PLACE)/check_floorplan.txt 2>&1; status=$$?; \
	grep "^FAIL\|^utilization\|checks failed\|rror" $(PLACE)/check_floorplan.txt; exit $$status

early: place
	signoff run signoff/fbc_chip.toml --early $(PLACE)/3_place.odb --out $(SIGNOFF_EARLY)

ci-flow: check-modes check-floorplan
	@echo "ci-flow passed"

# CONTINUOUS INTEGRATION
model-check:
	python3 model/fbc_model.py --selftest
	python3 model/gen_cases.py --check

ci: model-check
	signoff run signoff/fbc_chip.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) --no-print-directory bsdl bsdl-sim
	$(MAKE) --no-print-directory antenna-strict-bad
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early

clean:
	rm -rf $(FBC_BUILD)
