# ============================================================================
# backend.mk  Scan stitching, clock tree, routing, fill, GDS and views
# ============================================================================

KLAYOUT      := klayout -n sg13g2 -zz
KLAYOUT_ENV  := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2
VIEW_CORNERS := slow fast typ
VIEW_RC      := slow fast
VIEW_MODES   := func shift bist
SHIFT_SDC    := constraints/shift.sdc
export SHIFT_SDC

BACKEND_STAGES := stitch cts route eco recheck mend spares fill final gds views
.PHONY: $(BACKEND_STAGES) check-scan scan-flush corner-spef check-clocks check-bank-final check-cs-clear \
        check-xreset-final views-commit check-views signoff clean-backend

# ----------------------------------------------------------------------------
# Input keys
# ----------------------------------------------------------------------------

ifeq ($(filter clean clean-backend,$(MAKECMDGOALS)),)
STITCH_KEY := $(call key,stitch,$(FLOW_DIR)/stitch.tcl $(COMMON) $(SDC_FILES),$(PLACE_KEY))
CTS_KEY    := $(call key,cts,$(FLOW_DIR)/cts.tcl $(FLOW_DIR)/capture_skew.tcl $(FLOW_DIR)/shift_hold.tcl $(FLOW_DIR)/hold_mend.tcl $(COMMON) $(SDC_FILES) $(SHIFT_SDC),$(STITCH_KEY))
ROUTE_KEY  := $(call key,route,$(FLOW_DIR)/route.tcl $(FLOW_DIR)/detail_route.tcl $(COMMON),$(CTS_KEY))
ECO_KEY    := $(call key,eco,$(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_shift.tcl $(FLOW_DIR)/eco_drive.tcl $(FLOW_DIR)/drive_rules.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/hold_mend.tcl $(FLOW_DIR)/detail_route.tcl $(COMMON) $(SDC_FILES) $(SHIFT_SDC),$(ROUTE_KEY))
RECHECK_KEY := $(call key,recheck,$(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco_recheck.tcl $(FLOW_DIR)/drive_rules.tcl $(FLOW_DIR)/hold_mend.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/detail_route.tcl $(COMMON) $(SDC_FILES),$(ECO_KEY))
MEND_KEY   := $(call key,mend,$(FLOW_DIR)/extract_fast.tcl $(FLOW_DIR)/eco_mend.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/detail_route.tcl $(COMMON) $(SDC_FILES) $(SHIFT_SDC),$(RECHECK_KEY))
SPARES_KEY := $(call key,spares,$(FLOW_DIR)/eco_spares.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/detail_route.tcl $(COMMON),$(MEND_KEY))
FILL_KEY   := $(call key,fill,$(FLOW_DIR)/fill.tcl $(COMMON),$(SPARES_KEY))
FINAL_KEY  := $(call key,final,$(FLOW_DIR)/final.tcl $(COMMON),$(FILL_KEY))
GDS_KEY    := $(call key,gds,$(FLOW_DIR)/gds.py,$(FINAL_KEY))
VIEWS_KEY  := $(call key,views,$(FLOW_DIR)/views.tcl $(COMMON) $(wildcard constraints/*),$(FINAL_KEY) $(SDC_FILES))
endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD_DIR)/stitch/done: $(BUILD_DIR)/stitch/inputs.sha256 $(BUILD_DIR)/place/done
	STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/stitch.log $(FLOW_DIR)/stitch.tcl
	cp $< $@

$(BUILD_DIR)/cts/done: $(BUILD_DIR)/cts/inputs.sha256 $(BUILD_DIR)/stitch/done
	STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/cts.log $(FLOW_DIR)/cts.tcl
	STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/shift_hold.log $(FLOW_DIR)/shift_hold.tcl
	cp $< $@

$(BUILD_DIR)/route/done: $(BUILD_DIR)/route/inputs.sha256 $(BUILD_DIR)/cts/done
	STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/route.log $(FLOW_DIR)/route.tcl
	cp $< $@

$(BUILD_DIR)/eco/done: $(BUILD_DIR)/eco/inputs.sha256 $(BUILD_DIR)/route/done
	STAGE_DIR=$(@D) EXTRACT_ODB=$(BUILD_DIR)/route/$(TOP).odb EXTRACT_SPEF=$(@D)/routed.spef \
	    $(OPENROAD) -log $(@D)/extract_routed.log $(FLOW_DIR)/extract.tcl
	STAGE_DIR=$(@D) ECO_ROUTER_OUT=$(@D)/eco.out $(OPENROAD) -log $(@D)/eco.log $(FLOW_DIR)/eco.tcl \
	    > $(@D)/eco.out 2>&1 || { tail -20 $(@D)/eco.out; exit 1; }
	STAGE_DIR=$(@D) EXTRACT_ODB=$(@D)/$(TOP).odb EXTRACT_SPEF=$(@D)/eco.spef \
	    $(OPENROAD) -log $(@D)/extract_eco.log $(FLOW_DIR)/extract.tcl
	STAGE_DIR=$(@D) ECO_ROUTER_OUT=$(@D)/eco_shift.out $(OPENROAD) -log $(@D)/eco_shift.log $(FLOW_DIR)/eco_shift.tcl \
	    > $(@D)/eco_shift.out 2>&1 || { tail -20 $(@D)/eco_shift.out; exit 1; }
	STAGE_DIR=$(@D) EXTRACT_ODB=$(@D)/$(TOP).odb EXTRACT_SPEF=$(@D)/eco_shift.spef \
	    $(OPENROAD) -log $(@D)/extract_eco_shift.log $(FLOW_DIR)/extract.tcl
	STAGE_DIR=$(@D) ECO_ROUTER_OUT=$(@D)/eco_drive.out $(OPENROAD) -log $(@D)/eco_drive.log $(FLOW_DIR)/eco_drive.tcl \
	    > $(@D)/eco_drive.out 2>&1 || { tail -20 $(@D)/eco_drive.out; exit 1; }
	cp $< $@

# Drive and slew judged again on the extraction of the ECO's final wires:
# rounds of eco_recheck.tcl until one finds nothing to change, at most three
RECHECK_ROUNDS := 1 2 3
$(BUILD_DIR)/recheck/done: $(BUILD_DIR)/recheck/inputs.sha256 $(BUILD_DIR)/eco/done
	rm -f $(@D)/*.odb $(@D)/*.spef $(@D)/*.log $(@D)/*.out $(@D)/*.rpt
	cp $(BUILD_DIR)/eco/$(TOP).odb $(@D)/$(TOP).odb
	for round in $(RECHECK_ROUNDS); do \
	    STAGE_DIR=$(@D) EXTRACT_ODB=$(@D)/$(TOP).odb EXTRACT_SPEF=$(@D)/round_$$round.spef \
	        $(OPENROAD) -log $(@D)/extract_$$round.log $(FLOW_DIR)/extract.tcl > /dev/null || exit 1; \
	    STAGE_DIR=$(@D) RECHECK_ROUND=$$round ECO_ROUTER_OUT=$(@D)/round_$$round.out \
	        $(OPENROAD) -log $(@D)/round_$$round.log $(FLOW_DIR)/eco_recheck.tcl \
	        > $(@D)/round_$$round.out 2>&1 || { tail -20 $(@D)/round_$$round.out; exit 1; }; \
	    if grep -q '^eco_recheck: nothing to change' $(@D)/round_$$round.log; then \
	        cp $< $@; exit 0; \
	    fi; \
	done; \
	echo "recheck: the last of $(words $(RECHECK_ROUNDS)) rounds still changed the database"; exit 1

# Hold and removal judged at the fast corner on the fast extraction, one
# session for each mode, each reading the database that the last one wrote
MEND_MODES := func shift
$(BUILD_DIR)/mend/done: $(BUILD_DIR)/mend/inputs.sha256 $(BUILD_DIR)/recheck/done
	rm -f $(@D)/*.odb $(@D)/*.spef $(@D)/*.log $(@D)/*.out $(@D)/*.rpt
	cp $(BUILD_DIR)/recheck/$(TOP).odb $(@D)/$(TOP).odb
	for mode in $(MEND_MODES); do \
	    STAGE_DIR=$(@D) EXTRACT_ODB=$(@D)/$(TOP).odb EXTRACT_SPEF=$(@D)/fast_$$mode.spef \
	        $(OPENROAD) -log $(@D)/extract_$$mode.log $(FLOW_DIR)/extract_fast.tcl > /dev/null || exit 1; \
	    STAGE_DIR=$(@D) MEND_MODE=$$mode ECO_ROUTER_OUT=$(@D)/mend_$$mode.out \
	        $(OPENROAD) -log $(@D)/mend_$$mode.log $(FLOW_DIR)/eco_mend.tcl \
	        > $(@D)/mend_$$mode.out 2>&1 || { tail -20 $(@D)/mend_$$mode.out; exit 1; }; \
	done
	cp $< $@

# Spare clusters for the cells that the tree, routing and ECO placed beyond
# the reach of the placement stage's spares, with their tie nets routed
$(BUILD_DIR)/spares/done: $(BUILD_DIR)/spares/inputs.sha256 $(BUILD_DIR)/mend/done
	STAGE_DIR=$(@D) ECO_ROUTER_OUT=$(@D)/spares.out $(OPENROAD) -log $(@D)/spares.log $(FLOW_DIR)/eco_spares.tcl \
	    > $(@D)/spares.out 2>&1 || { tail -20 $(@D)/spares.out; exit 1; }
	cp $< $@

$(BUILD_DIR)/fill/done: $(BUILD_DIR)/fill/inputs.sha256 $(BUILD_DIR)/spares/done
	STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/fill.log $(FLOW_DIR)/fill.tcl
	cp $< $@

$(BUILD_DIR)/final/done: $(BUILD_DIR)/final/inputs.sha256 $(BUILD_DIR)/fill/done
	STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/final.log $(FLOW_DIR)/final.tcl
	cp $< $@

$(BUILD_DIR)/gds/done: $(BUILD_DIR)/gds/inputs.sha256 $(BUILD_DIR)/final/done
	$(KLAYOUT_ENV) THREADS=$(THREADS) $(KLAYOUT) -r $(FLOW_DIR)/gds.py \
	    -rd def=$(BUILD_DIR)/final/$(TOP).def -rd top=$(TOP) \
	    -rd output=$(BUILD_DIR)/final/$(TOP).gds -rd work=$(@D) 2>&1 | tee $(@D)/gds.log
	test -s $(BUILD_DIR)/final/$(TOP).gds && grep -q '^gds: done' $(@D)/gds.log
	cp $< $@

$(BUILD_DIR)/views/done: $(BUILD_DIR)/views/inputs.sha256 $(BUILD_DIR)/final/done
	rm -f $(@D)/*.lef $(@D)/*.lib $(@D)/*.v $(@D)/*.spef $(@D)/*.sdc $(@D)/*.log
	STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/views.log $(FLOW_DIR)/views.tcl
	for rc in $(VIEW_RC); do \
	    STAGE_DIR=$(@D) VIEW_RC=$$rc $(OPENROAD) -log $(@D)/spef_$$rc.log \
	        $(FLOW_DIR)/views.tcl || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	    STAGE_DIR=$(@D) VIEW_CORNER=$$corner $(OPENROAD) -log $(@D)/liberty_$$corner.log \
	        $(FLOW_DIR)/views.tcl || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	    STAGE_DIR=$(@D) VIEW_MODE=$$mode $(OPENROAD) -log $(@D)/sdc_$$mode.log \
	        $(FLOW_DIR)/views.tcl || exit 1; \
	done
	cp $< $@

stitch: $(BUILD_DIR)/stitch/done
cts:    $(BUILD_DIR)/cts/done
route:  $(BUILD_DIR)/route/done
eco:    $(BUILD_DIR)/eco/done
recheck: $(BUILD_DIR)/recheck/done
mend:   $(BUILD_DIR)/mend/done
spares: $(BUILD_DIR)/spares/done
fill:   $(BUILD_DIR)/fill/done
final:  $(BUILD_DIR)/final/done
gds:    $(BUILD_DIR)/gds/done
views:  $(BUILD_DIR)/views/done

# The small views are committed under views/, equal to the built ones
COMMITTED_VIEWS := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) \
                   $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)

views-commit: views
	mkdir -p views
	cp $(addprefix $(BUILD_DIR)/views/,$(COMMITTED_VIEWS)) views/

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-scan: final
	python3 scripts/check_scan.py $(BUILD_DIR)/final/$(TOP).v

scan-flush: final
	python3 scripts/scan_flush.py $(BUILD_DIR)/final/$(TOP).v --work build/backend/flush \
	    --threads $(THREADS)

# Extraction of each corner as CORNER.spef: the views' slow and fast RC
# corners, and the final nominal one for typ. A link to a missing file is
# left dangling, so the check that reads it fails.
CORNER_SPEF := build/backend/spef

corner-spef: views
	rm -rf $(CORNER_SPEF)
	mkdir -p $(CORNER_SPEF)
	for rc in $(VIEW_RC); do \
	    ln -s $(abspath $(BUILD_DIR)/views/$(TOP)_$$rc.spef) $(CORNER_SPEF)/$$rc.spef; \
	done
	ln -s $(abspath $(BUILD_DIR)/final/$(TOP).spef) $(CORNER_SPEF)/typ.spef

check-clocks: corner-spef
	CLOCK_CHECK_ODB=$(BUILD_DIR)/final/$(TOP).odb CLOCK_CHECK_SPEF=$(CORNER_SPEF) \
	    openroad -exit -no_init -threads 1 scripts/check_clocks.tcl

# Frame-bank read paths with the slow corner's extraction, propagated clocks
check-bank-final: views
	BANK_LAYOUT=$(BUILD_DIR)/final/$(TOP).odb BANK_SPEF=$(BUILD_DIR)/views/$(TOP)_slow.spef \
	    BANK_REPORT=$(BUILD_DIR)/final/bank_paths.rpt BANK_SDC="$(SDC_FILES)" BANK_PROPAGATED=1 \
	    $(OPENROAD) -log $(BUILD_DIR)/final/bank_paths.log scripts/check_bank_paths.tcl

# Hold from spi_cs_n through the clear of the SPI counter and shift register
# into the held registers, with the clear arcs enabled
check-cs-clear: corner-spef
	CS_CLEAR_ODB=$(BUILD_DIR)/final/$(TOP).odb CS_CLEAR_SPEF=$(CORNER_SPEF) \
	    CS_CLEAR_REPORT=build/backend/cs_clear.rpt \
	    openroad -exit -no_init -threads 1 scripts/check_cs_clear.tcl

check-xreset-final: final
	python3 scripts/check_xreset.py $(BUILD_DIR)/final/$(TOP).v --work build/xreset/final

# Every view read back in OpenROAD
check-views: views
	python3 scripts/check_views.py --views $(BUILD_DIR)/views --work build/backend/views

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every stage to GDS and views, the project's own checks, then the command
SIGNOFF_CORES ?= 12
SIGNOFF_FLAGS ?= --record

# A sign-off build at another thread count would judge a database that no
# release was built from, so it is refused before any stage runs
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(THREADS),$(PINNED_THREADS))
$(error make signoff builds at THREADS=$(PINNED_THREADS) only, not $(THREADS))
endif
endif

signoff: gds views check check-views check-scan scan-flush check-clocks check-bank-final check-cs-clear \
         check-xreset check-xreset-final check-bonding check-spares
	signoff run signoff/pipestone.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

clean-backend:
	rm -rf $(addprefix $(BUILD_DIR)/,$(BACKEND_STAGES)) build/backend
