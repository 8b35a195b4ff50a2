# ============================================================================
# Makefile  Physical flow of the pipestone chip
# ============================================================================

# The flow repeats exactly only at a fixed thread count. Release databases
# are built and judged at 8 threads, and every stage key from the floorplan
# on holds the count, so another count builds another database.
PINNED_THREADS := 8
THREADS        ?= $(PINNED_THREADS)
CORR_COLUMNS ?=

BUILD_DIR    := build/flow
FLOW_DIR     := flow
TOP          := pipestone

RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC_FILES    ?= constraints/func.sdc

OPENROAD     := openroad -exit -no_init -threads $(THREADS)
YOSYS        := yosys -q

export FLOW_DIR BUILD_DIR THREADS CORR_COLUMNS RTL_FILES SDC_FILES
export TMPDIR := /tmp

STAGES       := synth floorplan scan pdn place trunk cts route eco recheck mend spares fill gds
.PHONY: image-final all clean check check-trunk check-xreset test image $(STAGES) synth-units \
        pad-table bonding-diagram check-bonding decap-capacitance spare-map check-spares

all: place

# ----------------------------------------------------------------------------
# Input keys
# ----------------------------------------------------------------------------

# Each stage has a key: the sha256 of its scripts, its own inputs and the key
# of the stage before it. BUILD_DIR/STAGE/inputs.sha256 is rewritten only when
# the key changes, so a stage reruns when the content of an input changes and
# never for a date alone.
COMMON       := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/common.tcl

define key
$(shell mkdir -p $(BUILD_DIR)/$(1) && \
  key=$$( { sha256sum $(sort $(2)) 2>&1; echo '$(3)'; } | sha256sum | cut -c1-64 ) && \
  { [ "$$(cat $(BUILD_DIR)/$(1)/inputs.sha256 2>/dev/null)" = "$$key" ] || \
    echo $$key > $(BUILD_DIR)/$(1)/inputs.sha256; } && echo $$key)
endef

ifeq ($(filter clean,$(MAKECMDGOALS)),)
SYNTH_KEY     := $(call key,synth,$(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/settings.tcl,$(RTL_FILES) CORR_COLUMNS=$(CORR_COLUMNS))
FLOORPLAN_KEY := $(call key,floorplan,$(FLOW_DIR)/floorplan.tcl $(COMMON),$(SYNTH_KEY) THREADS=$(THREADS))
SCAN_KEY      := $(call key,scan,$(FLOW_DIR)/scan.tcl $(COMMON),$(FLOORPLAN_KEY))
PDN_KEY       := $(call key,pdn,$(FLOW_DIR)/pdn.tcl $(COMMON),$(SCAN_KEY))
PLACE_KEY     := $(call key,place,$(FLOW_DIR)/place.tcl $(FLOW_DIR)/spares.tcl $(COMMON) $(SDC_FILES),$(PDN_KEY) $(SDC_FILES))
TRUNK_KEY     := $(call key,trunk,$(FLOW_DIR)/trunk.tcl $(COMMON),$(PLACE_KEY))
endif

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD_DIR)/synth/done: $(BUILD_DIR)/synth/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json or RTL_FILES)"; exit 1; }
	STAGE_DIR=$(@D) $(YOSYS) -l $(@D)/synth.log -c $(FLOW_DIR)/synth.tcl
	cat $(@D)/cells.rpt
	cp $< $@

$(BUILD_DIR)/synth/units.rpt: $(BUILD_DIR)/synth/done
	STAGE_DIR=$(@D) SYNTH_UNITS=1 $(YOSYS) -l $(@D)/units.log -c $(FLOW_DIR)/synth.tcl
	cat $@

$(BUILD_DIR)/floorplan/done: $(BUILD_DIR)/floorplan/inputs.sha256 $(BUILD_DIR)/synth/done
	STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/floorplan.log $(FLOW_DIR)/floorplan.tcl
	cp $< $@

$(BUILD_DIR)/scan/done: $(BUILD_DIR)/scan/inputs.sha256 $(BUILD_DIR)/floorplan/done
	STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/scan.log $(FLOW_DIR)/scan.tcl
	cp $< $@

$(BUILD_DIR)/pdn/done: $(BUILD_DIR)/pdn/inputs.sha256 $(BUILD_DIR)/scan/done
	STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/pdn.log $(FLOW_DIR)/pdn.tcl
	cp $< $@

$(BUILD_DIR)/place/done: $(BUILD_DIR)/place/inputs.sha256 $(BUILD_DIR)/pdn/done
	STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/place.log $(FLOW_DIR)/place.tcl
	cp $< $@

$(BUILD_DIR)/trunk/done: $(BUILD_DIR)/trunk/inputs.sha256 $(BUILD_DIR)/place/done
	STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/trunk.log $(FLOW_DIR)/trunk.tcl
	cp $< $@

synth:       $(BUILD_DIR)/synth/done
synth-units: $(BUILD_DIR)/synth/units.rpt
floorplan:   $(BUILD_DIR)/floorplan/done
scan:        $(BUILD_DIR)/scan/done
pdn:         $(BUILD_DIR)/pdn/done
place:       $(BUILD_DIR)/place/done
trunk:       $(BUILD_DIR)/trunk/done

# Clock tree, routing, ECO, fill and views follow the placed checkpoint
ifneq ($(wildcard $(FLOW_DIR)/backend.mk),)
include $(FLOW_DIR)/backend.mk
else
cts route eco recheck spares fill gds: place
	@echo "$@: stage not implemented yet"; exit 1
endif

# Placed layout for runs/, reduced to 64 colours to keep it small
image: place
	QT_QPA_PLATFORM=offscreen IMAGE_LAYOUT=$(BUILD_DIR)/place/$(TOP).odb IMAGE_FILE=$(BUILD_DIR)/place/$(TOP).png IMAGE_WIDTH=800 \
	    $(OPENROAD) -log $(BUILD_DIR)/place/image.log $(FLOW_DIR)/image.tcl
	convert $(BUILD_DIR)/place/$(TOP).png -colors 64 runs/placed.png

# Final routed layout for runs/
image-final: final
	QT_QPA_PLATFORM=offscreen IMAGE_LAYOUT=$(BUILD_DIR)/final/$(TOP).odb IMAGE_FILE=$(BUILD_DIR)/final/$(TOP).png IMAGE_WIDTH=800 \
	    $(OPENROAD) -log $(BUILD_DIR)/final/image.log $(FLOW_DIR)/image.tcl
	convert $(BUILD_DIR)/final/$(TOP).png -colors 64 runs/routed.png

# Spare clusters of the final layout, checked against the reach, with decap and fill counts
spare-map: final
	python3 scripts/spare_map.py --def $(BUILD_DIR)/final/$(TOP).def \
	    --report $(BUILD_DIR)/final/spare_map.rpt --image runs/spares.png

# The same reach check, writing nothing into runs/
check-spares: final
	python3 scripts/spare_map.py --def $(BUILD_DIR)/final/$(TOP).def \
	    --report $(BUILD_DIR)/final/spare_map.rpt

# VDD to VSS capacitance of the decap cells at each corner, from ngspice
decap-capacitance:
	python3 scripts/decap_capacitance.py --work build/decap

# Pad table of doc/integration.rst, written only when the pad check passes
pad-table: final
	python3 scripts/pad_table.py --def $(BUILD_DIR)/final/$(TOP).def --doc doc/integration.rst

# Bonding diagram of the same pads
bonding-diagram: final
	python3 scripts/bonding_diagram.py --def $(BUILD_DIR)/final/$(TOP).def --output doc/bonding.png \
	    --doc doc/integration.rst

# The same pad and bonding checks, writing nothing into doc/
check-bonding: final
	mkdir -p build/backend/bonding
	python3 scripts/bonding_diagram.py --def $(BUILD_DIR)/final/$(TOP).def \
	    --output build/backend/bonding/bonding.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check: place
	python3 scripts/check_floorplan.py --odb $(BUILD_DIR)/place/$(TOP).odb \
	    > $(BUILD_DIR)/place/floorplan_check.rpt; status=$$?; \
	    cat $(BUILD_DIR)/place/floorplan_check.rpt; exit $$status
	BANK_LAYOUT=$(BUILD_DIR)/place/$(TOP).odb BANK_REPORT=$(BUILD_DIR)/place/bank_paths.rpt \
	    BANK_SDC="$(SDC_FILES)" $(OPENROAD) -log $(BUILD_DIR)/place/bank_paths.log \
	    scripts/check_bank_paths.tcl

# Frame-bank read paths again with the trunk estimate's clock tree
check-trunk: trunk
	BANK_LAYOUT=$(BUILD_DIR)/trunk/$(TOP).odb BANK_REPORT=$(BUILD_DIR)/trunk/bank_paths.rpt \
	    BANK_SDC="$(SDC_FILES)" BANK_PROPAGATED=1 $(OPENROAD) -log $(BUILD_DIR)/trunk/bank_paths.log \
	    scripts/check_bank_paths.tcl

# Control outputs known during and after reset, four-state run in Icarus
check-xreset: synth
	python3 scripts/check_xreset.py $(BUILD_DIR)/synth/$(TOP).v --work build/xreset/synth

test:
	python3 -m pytest -q -p no:cacheprovider tests

include ci.mk

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/scan $(BUILD_DIR)/pdn \
	    $(BUILD_DIR)/place $(BUILD_DIR)/trunk $(BUILD_DIR)/cts $(BUILD_DIR)/route \
	    $(BUILD_DIR)/eco $(BUILD_DIR)/recheck $(BUILD_DIR)/mend $(BUILD_DIR)/spares $(BUILD_DIR)/fill $(BUILD_DIR)/gds
