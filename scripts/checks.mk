# OWN CHECKS
# Checks that the sign-off command does not make, run on the final database and netlist unless
# FBC_ODB, FBC_NETLIST or FBC_PDN_ODB name others. The netlist must be written from FBC_ODB, since
# the shift simulation takes its chain lengths from the chain definition of that database.
FBC_ODB ?= $(FBC_BUILD)/final/final.odb
FBC_NETLIST ?= $(FBC_BUILD)/final/final.v
FBC_PDN_ODB ?= $(FBC_ODB)
OWN_CHECKS ?= build/owncheck
DELIVERABLES ?= $(FBC_BUILD)/deliverables
OWN_OPENROAD = openroad -no_init -threads 4 -exit

.PHONY: own-checks scan-deliverables scan-shift mbist-sim reset-x reset-x-netlist tm2-spacing core-utilization ir-bist \
  spare-list spare-check antenna-strict antenna-strict-bad

own-checks: scan-deliverables scan-shift mbist-sim reset-x reset-x-netlist tm2-spacing \
  core-utilization ir-bist bsdl bsdl-sim-netlist check-views spare-check antenna-strict
	@echo "own checks passed"

scan-deliverables:
	FBC_ODB=$(FBC_ODB) FBC_DELIVERABLES=$(DELIVERABLES) $(OWN_OPENROAD) scripts/write_scan_deliverables.tcl

scan-shift: scan-deliverables
	scripts/check_scan_shift.sh $(FBC_NETLIST) $(DELIVERABLES)/scan_chains.txt $(OWN_CHECKS)/shift

mbist-sim:
	scripts/check_mbist.sh $(FBC_NETLIST) $(OWN_CHECKS)/mbist

reset-x:
	scripts/check_reset_x.sh rtl $(OWN_CHECKS)/xcheck_rtl

reset-x-netlist:
	scripts/check_reset_x.sh $(FBC_NETLIST) $(OWN_CHECKS)/xcheck_netlist

tm2-spacing:
	FBC_ODB=$(FBC_PDN_ODB) $(OWN_OPENROAD) scripts/check_tm2_spacing.tcl

core-utilization:
	FBC_ODB=$(FBC_ODB) $(OWN_OPENROAD) scripts/check_utilization.tcl

ir-bist:
	FBC_ODB=$(FBC_ODB) FBC_IR_DIR=$(OWN_CHECKS)/ir_bist $(OWN_OPENROAD) scripts/check_ir_bist.tcl

# STRICT ANTENNA RULE
# The kit's Ant.b on the final GDS with the metal and gates inside the SRAMs, a diffusion counting only
# from the metal that joins it (scripts/check_antenna_strict.sh). It took 111 minutes on rel39's GDS.
# antenna-strict-bad runs it on a one-gate layout with a Metal1 ratio of 400 and passes only when the
# check fails there.
FBC_GDS ?= $(FBC_BUILD)/final/final.gds
ANTENNA_THREADS ?= 8

antenna-strict:
	scripts/check_antenna_strict.sh $(FBC_GDS) fbc_chip $(OWN_CHECKS)/antenna $(ANTENNA_THREADS)

antenna-strict-bad:
	@mkdir -p $(OWN_CHECKS)/antenna_bad
	klayout -b -r scripts/antenna_bad_layout.py -rd out_file=$(OWN_CHECKS)/antenna_bad/antenna_bad.gds
	@if scripts/check_antenna_strict.sh $(OWN_CHECKS)/antenna_bad/antenna_bad.gds antenna_bad $(OWN_CHECKS)/antenna_bad 2 \
	  > $(OWN_CHECKS)/antenna_bad/check.log 2>&1; then \
	  cat $(OWN_CHECKS)/antenna_bad/check.log; echo "FAIL  the strict antenna check passed a layout with a Metal1 ratio of 400"; exit 1; \
	fi; \
	grep -q "Ant.b_Metal1 400" $(OWN_CHECKS)/antenna_bad/check.log || \
	  { cat $(OWN_CHECKS)/antenna_bad/check.log; echo "FAIL  the strict antenna check failed without reading the ratio of 400"; exit 1; }; \
	echo "antenna-strict-bad: the strict antenna check fails the one-gate layout at Ant.b_Metal1 400, as it should"

# SPARE CELLS
# The spares of the final database against the lists that detailed placement and the spare top-up
# wrote, and the reach of Specification, Floorplan, Spare cells.
SPARE_REACH_UM = 270
SPARE_PLACED ?= $(FBC_BUILD)/place/spare_cells.txt $(FBC_BUILD)/route/spare_cells_added.txt

spare-list:
	FBC_ODB=$(FBC_ODB) FBC_SPARE_LIST=$(DELIVERABLES)/spare_cells.txt $(OWN_OPENROAD) scripts/write_spare_list.tcl

spare-check:
	FBC_ODB=$(FBC_ODB) FBC_SPARE_PLACED="$(SPARE_PLACED)" FBC_SPARE_REACH=$(SPARE_REACH_UM) $(OWN_OPENROAD) scripts/check_spares.tcl

# HAND-OFF
# doc/handoff holds the committed scan chain definition, test-mode pin map, BSDL and spare list.
# scan-deliverables, bsdl and spare-list write them anew into DELIVERABLES, where the sign-off run's
# rebuilt check compares them with the committed copies. handoff-update copies fresh ones over the
# committed files.
HANDOFF = doc/handoff
BSDL_WORK = $(OWN_CHECKS)/bsdl

.PHONY: bsdl bsdl-sim bsdl-sim-netlist handoff-update

bsdl:
	mkdir -p $(DELIVERABLES)
	python3 scripts/write_bsdl.py --out $(DELIVERABLES)/fbc_chip.bsd
	python3 scripts/write_bsdl.py --read $(DELIVERABLES)/fbc_chip.bsd --work $(BSDL_WORK)

bsdl-sim:
	scripts/check_bsdl.sh rtl $(HANDOFF)/fbc_chip.bsd $(OWN_CHECKS)/bsdl_rtl

bsdl-sim-netlist:
	scripts/check_bsdl.sh $(FBC_NETLIST) $(HANDOFF)/fbc_chip.bsd $(OWN_CHECKS)/bsdl_netlist

handoff-update: scan-deliverables bsdl spare-list
	mkdir -p $(HANDOFF)
	cp $(DELIVERABLES)/scan_chains.txt $(DELIVERABLES)/test_pin_map.txt $(DELIVERABLES)/fbc_chip.bsd \
	  $(DELIVERABLES)/spare_cells.txt $(HANDOFF)/
