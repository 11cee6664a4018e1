# ==========================================================================
# flow.mk  Make rules of the implementation flow stages
# ==========================================================================

BUILD          ?= build
FLOW_DIR       ?= $(BUILD)/pfu
FLOW_RTL       ?= $(sort $(wildcard rtl/*.v))
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES      ?= 8

FLOW_SCRIPTS   := flow
SDC_FILES      := $(wildcard constraints/*.sdc)
YOSYS          ?= yosys
OPENROAD       ?= openroad -no_init -no_splash -threads $(NUM_CORES) -exit

export PLATFORM_DIR NUM_CORES

# Run one OpenROAD script into a log, showing the log's end on a failure
# (script, log)
define run_openroad
$(OPENROAD) $(1) >$(2) 2>&1 || { grep -v STA-1212 $(2) | tail -8; exit 1; }
endef

# A stage reruns when the content of an input changes, not its date. Each
# input set is hashed into a stamp that is rewritten only on a change.
# (stamp, inputs)
define content_stamp
$(FLOW_DIR)/stamps/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@cat $(2) | sha1sum >$$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef

# (stage, checkpoint read, script, further inputs, checkpoint written)
define openroad_stage
$(eval $(call content_stamp,$(1),$(FLOW_DIR)/$(2) $(FLOW_SCRIPTS)/$(3) $(FLOW_SCRIPTS)/setup.tcl $(SDC_FILES) $(4)))
$(FLOW_DIR)/$(5): $(FLOW_DIR)/stamps/$(1).sha
	STAGE_DIR=$(FLOW_DIR) INPUT_DB=$(FLOW_DIR)/$(2) OUTPUT_DB=$(FLOW_DIR)/$(5) \
	  $(call run_openroad,$(FLOW_SCRIPTS)/$(3),$(FLOW_DIR)/$(1).log)
endef

.PHONY: FORCE synth floorplan place flow-timing check-floorplan test-floorplan-check \
        spare-coverage layout-picture flow-checks

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

CORE_PERIOD_PS ?= 1176
KEEP_MIN_COST  ?= 2000
export CORE_PERIOD_PS KEEP_MIN_COST

$(eval $(call content_stamp,synth,$(FLOW_RTL) $(FLOW_SCRIPTS)/synth.tcl))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/stamps/synth.sha
	mkdir -p $(FLOW_DIR)
	STAGE_DIR=$(FLOW_DIR) RTL_FILES="$(FLOW_RTL)" \
	  $(YOSYS) -q -l $(FLOW_DIR)/synth.log -c $(FLOW_SCRIPTS)/synth.tcl >/dev/null

synth: $(FLOW_DIR)/synth.v

# --------------------------------------------------------------------------
# Floorplan, scan swap, taps, power grid, spares
# --------------------------------------------------------------------------

# Empty: the outline follows the synthesised area
DIE_WIDTH      ?=
DIE_HEIGHT     ?=
export DIE_WIDTH DIE_HEIGHT

$(eval $(call openroad_stage,floorplan,synth.v,floorplan.tcl,,2_1_floorplan.odb))
$(eval $(call openroad_stage,scan_swap,2_1_floorplan.odb,scan_swap.tcl,,2_2_scan.odb))
$(eval $(call openroad_stage,tap,2_2_scan.odb,tap.tcl,,2_3_tap.odb))
$(eval $(call openroad_stage,pdn,2_3_tap.odb,pdn.tcl,,2_4_pdn.odb))
$(eval $(call openroad_stage,spares,2_4_pdn.odb,spares.tcl,,2_5_spares.odb))

floorplan: $(FLOW_DIR)/2_5_spares.odb

# --------------------------------------------------------------------------
# Placement and timing
# --------------------------------------------------------------------------

PLACE_DENSITY  ?= 0.65
export PLACE_DENSITY

$(eval $(call openroad_stage,place,2_5_spares.odb,place.tcl,$(FLOW_SCRIPTS)/scan_stitch.tcl,3_place.odb))

place: $(FLOW_DIR)/3_place.odb flow-timing

$(FLOW_DIR)/reports/timing_%.txt: $(FLOW_DIR)/3_place.odb $(FLOW_SCRIPTS)/timing.tcl $(FLOW_SCRIPTS)/setup.tcl $(SDC_FILES)
	mkdir -p $(@D)
	MODE=$* INPUT_DB=$< REPORT_DIR=$(@D) \
	  $(call run_openroad,$(FLOW_SCRIPTS)/timing.tcl,$(FLOW_DIR)/timing_$*.log)

flow-timing: $(FLOW_DIR)/reports/timing_func.txt $(FLOW_DIR)/reports/timing_shift.txt

# --------------------------------------------------------------------------
# Floorplan, scan and spare checks
# --------------------------------------------------------------------------

UTIL_MAX ?= 54
export UTIL_MAX

check-floorplan: $(FLOW_DIR)/3_place.odb
	INPUT_DB=$< $(call run_openroad,$(FLOW_SCRIPTS)/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log)
	grep "check_floorplan:" $(FLOW_DIR)/check_floorplan.log

spare-coverage: $(FLOW_DIR)/3_place.odb
	INPUT_DB=$< $(call run_openroad,$(FLOW_SCRIPTS)/spare_coverage.tcl,$(FLOW_DIR)/spare_coverage.log)
	grep "spare_coverage:" $(FLOW_DIR)/spare_coverage.log

# Each case turns the placed design into a known bad one. The check must
# fail on it, with the message that the case names.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*)

test-floorplan-check: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOW_DIR)/cases
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case); bad=$(FLOW_DIR)/cases/$$name.odb; log=$(FLOW_DIR)/cases/$$name.log; \
	  INPUT_DB=$< OUTPUT_DB=$$bad $(OPENROAD) $$case/mutate.tcl >$$log.mutate 2>&1 || exit 1; \
	  if INPUT_DB=$$bad $(OPENROAD) $(FLOW_SCRIPTS)/check_floorplan.tcl >$$log 2>&1; then \
	    echo "$$name: check passed a bad floorplan"; exit 1; \
	  fi; \
	  if ! grep -q -F -f $$case/expected.txt $$log; then \
	    echo "$$name: check failed for another reason"; grep FAIL $$log; exit 1; \
	  fi; \
	  echo "$$name: rejected as expected"; grep FAIL $$log; \
	done

flow-checks: check-floorplan spare-coverage test-floorplan-check

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

LAYOUT_DB      ?= $(FLOW_DIR)/3_place.odb
KLAYOUT        ?= klayout -zz

$(eval $(call content_stamp,layout_picture,$(LAYOUT_DB) $(FLOW_SCRIPTS)/layout_picture.tcl $(FLOW_SCRIPTS)/layout_picture.py))

$(FLOW_DIR)/reports/layout.png: $(FLOW_DIR)/stamps/layout_picture.sha
	mkdir -p $(@D)
	INPUT_DB=$(LAYOUT_DB) OUTPUT_DEF=$(FLOW_DIR)/layout.def \
	  $(call run_openroad,$(FLOW_SCRIPTS)/layout_picture.tcl,$(FLOW_DIR)/layout_picture.log)
	INPUT_DEF=$(FLOW_DIR)/layout.def OUTPUT_PNG=$@ $(KLAYOUT) -r $(FLOW_SCRIPTS)/layout_picture.py \
	  >>$(FLOW_DIR)/layout_picture.log 2>&1 || { grep -v "^Warning" $(FLOW_DIR)/layout_picture.log | tail -8; exit 1; }
	rm -f $(FLOW_DIR)/layout.def

layout-picture: $(FLOW_DIR)/reports/layout.png
