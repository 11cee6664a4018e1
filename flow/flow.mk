# ==========================================================================
# flow.mk  Make rules of the implementation flow stages
# ==========================================================================

BUILD          ?= build
FLOW_RTL       ?= $(sort $(wildcard rtl/*.v))
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
NUM_CORES      ?= 8

FLOW_SCRIPTS   := flow
SDC_FILES      := $(wildcard constraints/*.sdc)
YOSYS          ?= yosys
OPENROAD       ?= openroad -no_init -no_splash -threads $(NUM_CORES) -exit

export PLATFORM_DIR NUM_CORES

# --------------------------------------------------------------------------
# Outlines
# --------------------------------------------------------------------------

# Both outlines start from one synthesised netlist. The first outline is
# built in build/pfu and the compact outline in build/pfu-c, each from its
# own floorplan parameters (plan, sections on the floorplan and on the
# compact outline).
OUTLINE   ?= first
SYNTH_DIR := $(BUILD)/pfu

# Compact bands from the placed area of each band (plan, section on the
# compact floorplan)
COMPACT_WEST_BAND ?= 52.0
COMPACT_QUEUE_GAP ?= 14.0

ifeq ($(OUTLINE),first)
CONFIG           := pfu
FLOW_DIR         ?= $(BUILD)/pfu
OUTLINE_SETTINGS :=
GRID_SETTINGS    :=
PLACE_SETTINGS   :=
CTS_SETTINGS     :=
# Pins that stopped the ECO stage's router on DRT-1231 (a pin left without
# an access point), eco-09: a scan enable, then a lane spare flop's input
ECO_REROUTE_NETS := net7952 spare_lane0_low
UTIL_MAX         := 54
SPEEDUP_TARGET_PS ?= 10
else ifeq ($(OUTLINE),compact)
CONFIG           := pfu-c
FLOW_DIR         ?= $(BUILD)/pfu-c
OUTLINE_SETTINGS := CORE_SITES=3432 CORE_ROWS=455 UTIL_TARGET=0.64 WEST_BAND=$(COMPACT_WEST_BAND) \
                    QUEUE_EAST_GAP=$(COMPACT_QUEUE_GAP) STRAP_PITCH=5.4 MESH_PITCH=20.0
# Queue macros' own M5 straps, from the drop analysis of compact-02 at
# 950 MHz, and the lanes' A1 spares beside the logic that A1 taps, from the
# A1 timing of compact-03 (plan, section 7.7)
GRID_SETTINGS    := QUEUE_STRAP_PITCH=2.7
PLACE_SETTINGS   := SPARE_LANE_ANCHOR=taps
CTS_SETTINGS     := CTS_TRUNK_REPAIR=1
# Nets whose wires the ECO stage removes before its first routing, for pins
# that stopped its router on DRT-1231 (a pin left without an access point).
# The layout of commit e8412f1 needed three, named in that netlist:
# {front.hash_unit\[2\].hash/stage1_tile\[34\]} _00386_ and
# {front.hash_unit\[2\].hash/_0274_} (plan, section 7.7).
ECO_REROUTE_NETS :=
UTIL_MAX         := 66
SPEEDUP_TARGET_PS ?= 10
else
$(error OUTLINE must be first or compact, not $(OUTLINE))
endif


# A stage that fails after writing its checkpoint (the ECO stage checks its
# routing markers last) must not leave it for the next make to take as built
.DELETE_ON_ERROR:

# Run one OpenROAD script into a log, showing the log's end on a failure
# (script, log)
define run_openroad
$(OPENROAD) $(1) >$(2) 2>&1 || { grep -v STA-1212 $(2) | tail -8; exit 1; }
endef

# A stage reruns when the content of an input changes, not its date. Each
# input set is hashed into a stamp that is rewritten only on a change.
# (stamp, inputs, settings that the stage reads from the environment)
define content_stamp
$(FLOW_DIR)/stamps/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@{ cat $(2); echo "$(3)"; } | sha1sum >$$@.new
	@cmp -s $$@.new $$@ && rm -f $$@.new || mv $$@.new $$@
endef

# (stage, checkpoint read, script, further inputs, checkpoint written,
#  settings given to the stage as environment variables)
define openroad_stage
$(eval $(call content_stamp,$(1),$(FLOW_DIR)/$(2) $(FLOW_SCRIPTS)/$(3) $(FLOW_SCRIPTS)/setup.tcl $(SDC_FILES) $(4),$(6)))
$(FLOW_DIR)/$(5): $(FLOW_DIR)/stamps/$(1).sha
	$(6) STAGE_DIR=$(FLOW_DIR) INPUT_DB=$(FLOW_DIR)/$(2) OUTPUT_DB=$(FLOW_DIR)/$(5) \
	  $(call run_openroad,$(FLOW_SCRIPTS)/$(3),$(FLOW_DIR)/$(1).log)
endef

.PHONY: FORCE synth floorplan place flow-timing check-floorplan test-floorplan-check test-spare-coverage \
        spare-coverage layout-picture flow-checks scan-check test-scan-check xprop-check \
        test-xprop-check cts route eco final

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# Synthesis, placement, the trees and routing are built at the 850 MHz
# period, and the ECO stage closes the routed design at the 950 MHz period
# by threshold, so that both grades share one layout.
LAYOUT_PERIOD_PS ?= 1176
ECO_PERIOD_PS    ?= 1052
KEEP_MIN_COST    ?= 2000
export KEEP_MIN_COST
LAYOUT_SETTINGS  := CORE_PERIOD_PS=$(LAYOUT_PERIOD_PS)

$(SYNTH_DIR)/stamps/synth.sha: FORCE $(FLOW_RTL) $(FLOW_SCRIPTS)/synth.tcl
	@mkdir -p $(@D)
	@{ cat $(FLOW_RTL) $(FLOW_SCRIPTS)/synth.tcl; echo "CORE_PERIOD_PS=$(LAYOUT_PERIOD_PS) $(KEEP_MIN_COST) $(KEEP_UNITS)"; } \
	  | sha1sum >$@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/stamps/synth.sha
	mkdir -p $(SYNTH_DIR)
	CORE_PERIOD_PS=$(LAYOUT_PERIOD_PS) STAGE_DIR=$(SYNTH_DIR) RTL_FILES="$(FLOW_RTL)" \
	  $(YOSYS) -q -l $(SYNTH_DIR)/synth.log -c $(FLOW_SCRIPTS)/synth.tcl >/dev/null

ifneq ($(FLOW_DIR),$(SYNTH_DIR))
$(FLOW_DIR)/synth.v: $(SYNTH_DIR)/synth.v
	mkdir -p $(FLOW_DIR)
	cp $< $@
endif

synth: $(FLOW_DIR)/synth.v

# --------------------------------------------------------------------------
# Floorplan, scan swap, taps, power grid, spares
# --------------------------------------------------------------------------

$(eval $(call openroad_stage,floorplan,synth.v,floorplan.tcl,,2_1_floorplan.odb,$(strip $(LAYOUT_SETTINGS) $(OUTLINE_SETTINGS))))
$(eval $(call openroad_stage,scan_swap,2_1_floorplan.odb,scan_swap.tcl,,2_2_scan.odb,$(LAYOUT_SETTINGS)))
$(eval $(call openroad_stage,tap,2_2_scan.odb,tap.tcl,,2_3_tap.odb,$(LAYOUT_SETTINGS)))
$(eval $(call openroad_stage,pdn,2_3_tap.odb,pdn.tcl,,2_4_pdn.odb,$(strip $(LAYOUT_SETTINGS) $(OUTLINE_SETTINGS) $(GRID_SETTINGS))))
$(eval $(call openroad_stage,spares,2_4_pdn.odb,spares.tcl,$(FLOW_SCRIPTS)/spare_cells.tcl,2_5_spares.odb,$(LAYOUT_SETTINGS)))

floorplan: $(FLOW_DIR)/2_5_spares.odb

# --------------------------------------------------------------------------
# Placement and timing
# --------------------------------------------------------------------------

PLACE_DENSITY  ?= 0.65
export PLACE_DENSITY

$(eval $(call openroad_stage,place,2_5_spares.odb,place.tcl,$(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/spares_targeted.tcl $(FLOW_SCRIPTS)/spare_cells.tcl $(FLOW_SCRIPTS)/victim_sets.tcl eco/a1/eco.tcl,3_place.odb,$(strip $(LAYOUT_SETTINGS) $(PLACE_SETTINGS))))

place: $(FLOW_DIR)/3_place.odb flow-timing

$(FLOW_DIR)/reports/timing_%.txt: $(FLOW_DIR)/3_place.odb $(FLOW_SCRIPTS)/timing.tcl $(FLOW_SCRIPTS)/setup.tcl $(SDC_FILES)
	mkdir -p $(@D)
	MODE=$* INPUT_DB=$< REPORT_DIR=$(@D) \
	  $(call run_openroad,$(FLOW_SCRIPTS)/timing.tcl,$(FLOW_DIR)/timing_$*.log)

flow-timing: $(FLOW_DIR)/reports/timing_func.txt $(FLOW_DIR)/reports/timing_shift.txt

# --------------------------------------------------------------------------
# Clock trees, routing, final layout
# --------------------------------------------------------------------------

CORNER_SCRIPTS := $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/stage_report.tcl

# Detailed routing starts only above these slacks after global route
ROUTE_SETUP_FLOOR_PS ?= -25
ROUTE_HOLD_FLOOR_PS  ?= -5
export ROUTE_SETUP_FLOOR_PS ROUTE_HOLD_FLOOR_PS

$(eval $(call openroad_stage,cts,3_place.odb,cts.tcl,$(CORNER_SCRIPTS) $(FLOW_SCRIPTS)/scan_restitch.tcl,4_1_tree.odb,$(strip $(LAYOUT_SETTINGS) $(CTS_SETTINGS))))
$(eval $(call openroad_stage,cts_repair,4_1_tree.odb,cts_repair.tcl,$(CORNER_SCRIPTS),4_cts.odb,$(LAYOUT_SETTINGS)))
$(eval $(call openroad_stage,route,4_cts.odb,route.tcl,$(CORNER_SCRIPTS),5_route.odb,$(LAYOUT_SETTINGS)))
# Nets that a sign-off routing report marked and the router's own rules
# did not, named for the routed design that the report read. Net names
# change with any rebuild before routing, so the list is read again from
# each new sign-off report (route-02's marker was on net7865).
# Each outline sets its own list above. The list is not in the stage's
# stamp: a new list reruns the stage only with the checkpoint removed.
export ECO_REROUTE_NETS

# Setup reserves that A0 keeps for A1, by path class, at the ECO period.
# Each is A1's measured cost on the class plus 25 ps (plan, section on the
# A1 reserves).
VICTIM_RESERVE_PS ?= 135
TAP_RESERVE_PS    ?= 65
STATUS_RESERVE_PS ?= 110
CONFIG_RESERVE_PS ?= 45
DROP_RESERVE_PS   ?= 355
SLVT_MAX          ?= 32
RESERVE_SETTINGS  := VICTIM_RESERVE_PS=$(VICTIM_RESERVE_PS) TAP_RESERVE_PS=$(TAP_RESERVE_PS) \
                     STATUS_RESERVE_PS=$(STATUS_RESERVE_PS) CONFIG_RESERVE_PS=$(CONFIG_RESERVE_PS) \
                     DROP_RESERVE_PS=$(DROP_RESERVE_PS)
ECO_SETTINGS      := CORE_PERIOD_PS=$(ECO_PERIOD_PS) SLVT_MAX=$(SLVT_MAX) SPEEDUP_TARGET_PS=$(SPEEDUP_TARGET_PS) \
                     $(RESERVE_SETTINGS)
ECO_SCRIPTS       := $(CORNER_SCRIPTS) $(addprefix $(FLOW_SCRIPTS)/,eco_steps.tcl thresholds.tcl vt_speedup.tcl \
                     vt_recovery.tcl victim_reserve.tcl victim_sets.tcl) eco/a1/eco.tcl

$(eval $(call openroad_stage,eco,5_route.odb,eco.tcl,$(ECO_SCRIPTS) $(FLOW_DIR)/5_route.spef,5_eco.odb,$(ECO_SETTINGS)))
$(eval $(call openroad_stage,final,5_eco.odb,final.tcl,,6_final.odb,$(LAYOUT_SETTINGS)))

$(eval $(call content_stamp,gds,$(FLOW_DIR)/6_final.odb $(FLOW_SCRIPTS)/stream_gds.py))

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/stamps/gds.sha
	INPUT_DEF=$(FLOW_DIR)/6_final.def OUTPUT_GDS=$@ $(KLAYOUT) -r $(FLOW_SCRIPTS)/stream_gds.py \
	  >$(FLOW_DIR)/gds.log 2>&1 || { tail -8 $(FLOW_DIR)/gds.log; exit 1; }

cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco.odb

# The extraction is written with the routed checkpoint
$(FLOW_DIR)/5_route.spef: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.gds

# --------------------------------------------------------------------------
# Floorplan, scan and spare checks
# --------------------------------------------------------------------------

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

SPARE_CASES := $(wildcard tests/cases/spares_*)

test-spare-coverage: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOW_DIR)/cases
	@for case in $(SPARE_CASES); do \
	  name=$$(basename $$case); bad=$(FLOW_DIR)/cases/$$name.odb; log=$(FLOW_DIR)/cases/$$name.log; \
	  INPUT_DB=$< OUTPUT_DB=$$bad $(OPENROAD) $$case/mutate.tcl >$$log.mutate 2>&1 || exit 1; \
	  if INPUT_DB=$$bad $(OPENROAD) $(FLOW_SCRIPTS)/spare_coverage.tcl >$$log 2>&1; then \
	    echo "$$name: check passed a bad placement"; exit 1; \
	  fi; \
	  if ! grep -q -F -f $$case/expected.txt $$log; then \
	    echo "$$name: check failed for another reason"; grep FAIL $$log; exit 1; \
	  fi; \
	  echo "$$name: rejected as expected"; grep FAIL $$log; \
	done

flow-checks: check-floorplan spare-coverage test-floorplan-check test-spare-coverage grade-check test-grade-check \
             pin-order-check test-pin-order-check

# --------------------------------------------------------------------------
# Design descriptions of the two grades
# --------------------------------------------------------------------------

GRADE_PAIRS := design.json:design-950.json eco/a1/design.json:eco/a1/design-950.json

.PHONY: grade-check test-grade-check

grade-check:
	@for pair in $(GRADE_PAIRS); do \
	  $(PYTHON) $(FLOW_SCRIPTS)/check_grades.py $${pair%%:*} $${pair##*:} || exit 1; \
	done

# Each case edits a copy of the 950 MHz description, which must then fail
test-grade-check:
	@mkdir -p $(FLOW_DIR)/cases
	@for case in $(wildcard tests/cases/grades_*); do \
	  name=$$(basename $$case); bad=$(FLOW_DIR)/cases/$$name.json; log=$(FLOW_DIR)/cases/$$name.log; \
	  $(PYTHON) $$case/mutate.py design-950.json $$bad || exit 1; \
	  if $(PYTHON) $(FLOW_SCRIPTS)/check_grades.py design.json $$bad >$$log 2>&1; then \
	    echo "$$name: check passed a bad description"; exit 1; \
	  fi; \
	  grep -q -F -f $$case/expected.txt $$log || { echo "$$name: check failed for another reason"; cat $$log; exit 1; }; \
	  echo "$$name: rejected as expected"; cat $$log; \
	done

# --------------------------------------------------------------------------
# Gate-level simulation checks
# --------------------------------------------------------------------------

SCAN_DB        ?= $(FLOW_DIR)/3_place.odb
SCAN_CHAINS    ?= $(dir $(SCAN_DB))scan_chains.txt
XPROP_DB       ?= $(FLOW_DIR)/3_place.odb
GATE_SIM_DIR   := $(FLOW_DIR)/gate_sim
PYTHON         ?= python3

SCAN_CHECK     := $(PYTHON) $(FLOW_SCRIPTS)/scan_check.py --chains $(SCAN_CHAINS)
XPROP_CHECK    := $(PYTHON) $(FLOW_SCRIPTS)/xprop_check.py

# A check reads a finished checkpoint and never builds one, so the
# checkpoint is no prerequisite.
# (checkpoint, netlist)
define write_netlist
@test -f $(1) || { echo "$(1) is missing"; exit 1; }
mkdir -p $(dir $(2))
INPUT_DB=$(1) OUTPUT_VERILOG=$(2) $(call run_openroad,$(FLOW_SCRIPTS)/write_netlist.tcl,$(2:.v=.log))
endef

# Each case edits the good netlist into a known bad one. The check must
# fail on it, with the message that the case names.
# (case folders, check command, good netlist)
define gate_sim_cases
@mkdir -p $(FLOW_DIR)/cases
@for case in $(1); do \
  name=$$(basename $$case); work=$(FLOW_DIR)/cases/$$name; log=$$work.log; \
  mkdir -p $$work; \
  $(PYTHON) $$case/mutate.py $(3) $$work/pfu.v >$$log.mutate 2>&1 || { cat $$log.mutate; exit 1; }; \
  if $(2) --netlist $$work/pfu.v --work $$work --report $$work/report.txt >$$log 2>&1; then \
    echo "$$name: check passed a bad netlist"; exit 1; \
  fi; \
  if ! grep -q -F -f $$case/expected.txt $$log; then \
    echo "$$name: check failed for another reason"; tail -20 $$log; exit 1; \
  fi; \
  echo "$$name: rejected as expected"; grep FAIL $$log; \
done
endef

scan-check:
	$(call write_netlist,$(SCAN_DB),$(GATE_SIM_DIR)/scan/pfu.v)
	$(SCAN_CHECK) --netlist $(GATE_SIM_DIR)/scan/pfu.v --work $(GATE_SIM_DIR)/scan \
	  --report $(FLOW_DIR)/reports/scan_check.txt

test-scan-check:
	$(call write_netlist,$(SCAN_DB),$(GATE_SIM_DIR)/scan_cases/pfu.v)
	$(call gate_sim_cases,$(wildcard tests/cases/scan_*),$(SCAN_CHECK),$(GATE_SIM_DIR)/scan_cases/pfu.v)

xprop-check:
	$(call write_netlist,$(XPROP_DB),$(GATE_SIM_DIR)/xprop/pfu.v)
	$(XPROP_CHECK) --netlist $(GATE_SIM_DIR)/xprop/pfu.v --work $(GATE_SIM_DIR)/xprop \
	  --report $(FLOW_DIR)/reports/xprop_check.txt

test-xprop-check:
	$(call write_netlist,$(XPROP_DB),$(GATE_SIM_DIR)/xprop_cases/pfu.v)
	$(call gate_sim_cases,$(wildcard tests/cases/xprop_*),$(XPROP_CHECK),$(GATE_SIM_DIR)/xprop_cases/pfu.v)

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

# --------------------------------------------------------------------------
# Density by region and route usage by tile
# --------------------------------------------------------------------------

DENSITY_DB ?= $(FLOW_DIR)/3_place.odb
USAGE_DB   ?= $(FLOW_DIR)/5_1_global_route.odb
USAGE_TILE ?= 10

.PHONY: region-density route-usage

region-density:
	@test -f $(DENSITY_DB) || { echo "$(DENSITY_DB) is missing"; exit 1; }
	mkdir -p $(FLOW_DIR)/reports
	INPUT_DB=$(DENSITY_DB) $(call run_openroad,$(FLOW_SCRIPTS)/region_density.tcl,$(FLOW_DIR)/region_density.log)
	@grep "^region_density:" $(FLOW_DIR)/region_density.log | tee $(FLOW_DIR)/reports/region_density.txt

route-usage:
	@test -f $(USAGE_DB) || { echo "$(USAGE_DB) is missing"; exit 1; }
	mkdir -p $(FLOW_DIR)/reports
	INPUT_DB=$(USAGE_DB) TILE_UM=$(USAGE_TILE) \
	  $(call run_openroad,$(FLOW_SCRIPTS)/route_usage.tcl,$(FLOW_DIR)/route_usage.log)
	@grep "^route_usage:" $(FLOW_DIR)/route_usage.log | tee $(FLOW_DIR)/reports/route_usage.txt

# --------------------------------------------------------------------------
# Clock, threshold, layer and utilization checks of the routed design
# --------------------------------------------------------------------------

CLOCK_DB         ?= $(FLOW_DIR)/6_final.odb
CLOCK_SPEF       ?= $(wildcard $(dir $(CLOCK_DB))5_eco.spef)
CHECK_THREADS    ?= 2
INSERTION_MAX_PS ?= 350
SKEW_MAX_PS      ?= 80
SIGNAL_TOP_LAYER ?= M7
ASPECT_TARGET    ?= 1.5
ASPECT_TOLERANCE ?= 2
export INSERTION_MAX_PS SKEW_MAX_PS SLVT_MAX SIGNAL_TOP_LAYER ASPECT_TARGET ASPECT_TOLERANCE

ROUTED_CHECKS    := clock-check vt-check layer-check utilization-check
ROUTED_TESTS     := $(addprefix test-,$(ROUTED_CHECKS))

.PHONY: $(ROUTED_CHECKS) $(ROUTED_TESTS)

$(ROUTED_CHECKS) $(ROUTED_TESTS): NUM_CORES = $(CHECK_THREADS)

# The checkpoint is read, never built. A script that stops without its
# verdict line counts as a failure and shows the end of its log.
# (script, message prefix, settings)
define routed_check
@test -f $(CLOCK_DB) || { echo "$(2): $(CLOCK_DB) is missing"; echo "$(2): FAILED"; exit 1; }
@log=$(dir $(CLOCK_DB))$(2).log; \
INPUT_DB=$(CLOCK_DB) $(3) $(OPENROAD) $(FLOW_SCRIPTS)/$(1) >$$log 2>&1; status=$$?; \
if grep -q "^$(2): \(PASSED\|FAILED\)" $$log; then \
  grep "^$(2):" $$log; \
else \
  grep -v STA-1212 $$log | tail -8; echo "$(2): FAILED (no verdict)"; \
fi; \
[ $$status -eq 0 ] && grep -q "^$(2): PASSED" $$log
endef

clock-check:
	$(call routed_check,check_clocks.tcl,check_clocks,INPUT_SPEF=$(CLOCK_SPEF))

vt-check:
	$(call routed_check,check_vt.tcl,check_vt)

layer-check:
	$(call routed_check,check_layers.tcl,check_layers)

utilization-check:
	$(call routed_check,check_utilization.tcl,check_utilization)

# Each case edits a copy of the checkpoint into a known bad one. The check
# must fail on it, with the message that the case names. The copies have
# no SPEF, so the clock check extracts them.
# (case folders, script, message prefix)
define routed_cases
@test -f $(CLOCK_DB) || { echo "$(CLOCK_DB) is missing"; exit 1; }
@test -n "$(1)" || { echo "no cases for $(2)"; exit 1; }
@mkdir -p $(FLOW_DIR)/cases
@for case in $(1); do \
  name=$$(basename $$case); bad=$(FLOW_DIR)/cases/$$name.odb; log=$(FLOW_DIR)/cases/$$name.log; \
  INPUT_DB=$(CLOCK_DB) OUTPUT_DB=$$bad $(OPENROAD) $$case/mutate.tcl >$$log.mutate 2>&1 \
    || { grep -v STA-1212 $$log.mutate | tail -8; exit 1; }; \
  if INPUT_DB=$$bad $(OPENROAD) $(FLOW_SCRIPTS)/$(2) >$$log 2>&1; then \
    echo "$$name: check passed a bad checkpoint"; exit 1; \
  fi; \
  if ! grep -q -F -f $$case/expected.txt $$log; then \
    echo "$$name: check failed for another reason"; grep -v STA-1212 $$log | tail -8; exit 1; \
  fi; \
  echo "$$name: rejected as expected"; grep "^$(3):" $$log; \
done
endef

test-clock-check:
	$(call routed_cases,$(wildcard tests/cases/clock_*),check_clocks.tcl,check_clocks)

test-vt-check:
	$(call routed_cases,$(wildcard tests/cases/vt_*),check_vt.tcl,check_vt)

test-layer-check:
	$(call routed_cases,$(wildcard tests/cases/layers_*),check_layers.tcl,check_layers)

test-utilization-check:
	$(call routed_cases,$(wildcard tests/cases/utilization_*),check_utilization.tcl,check_utilization)

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

include $(FLOW_SCRIPTS)/handoff.mk

VIEW_NAMES := pfu.gds pfu.lef pfu.v pfu_pg.v pfu.spef pfu_ss.lib pfu_tt.lib pfu_ff.lib pfu_func.sdc pfu_func_950.sdc \
              pfu_shift.sdc
VIEW_DIR   := $(FLOW_DIR)/views
VIEW_FILES := $(addprefix $(VIEW_DIR)/,$(VIEW_NAMES))
FINAL_SPEF := $(FLOW_DIR)/5_eco.spef
view_corner = $(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast))

.PHONY: views

# The extraction is written with the repaired checkpoint
$(FINAL_SPEF): $(FLOW_DIR)/5_eco.odb

# The views of one revision, from its final checkpoint, GDS and SPEF
# (folder of the final files, view folder)
define view_rules
$(2)/pfu.gds: $(1)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(2)/pfu.spef: $(1)/5_eco.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(2)/pfu.lef $(2)/pfu.v $(2)/pfu_pg.v &: $(1)/6_final.odb $(FLOW_SCRIPTS)/view_physical.tcl
	mkdir -p $(2)
	INPUT_DB=$$< VIEW_DIR=$(2) \
	  $$(call run_openroad,$(FLOW_SCRIPTS)/view_physical.tcl,$(2)/view_physical.log)

$(2)/pfu_%.lib: $(1)/6_final.odb $(1)/5_eco.spef $(FLOW_SCRIPTS)/view_timing.tcl $(CORNER_SCRIPTS) $(SDC_FILES)
	mkdir -p $$(@D)
	CORNER=$$(call view_corner,$$*) INPUT_DB=$$< INPUT_SPEF=$(1)/5_eco.spef OUTPUT_LIB=$$@ \
	  $$(call run_openroad,$(FLOW_SCRIPTS)/view_timing.tcl,$(2)/view_timing_$$*.log)

$(2)/pfu_%.sdc: $(1)/6_final.odb $(1)/5_eco.spef $(FLOW_SCRIPTS)/view_sdc.tcl $(CORNER_SCRIPTS) $(SDC_FILES)
	mkdir -p $$(@D)
	MODE=$$(firstword $$(subst _, ,$$*)) CORE_PERIOD_PS=$$(if $$(filter %_950,$$*),$(ECO_PERIOD_PS),$(LAYOUT_PERIOD_PS)) \
	  INPUT_DB=$$< INPUT_SPEF=$(1)/5_eco.spef OUTPUT_SDC=$$@ \
	  $$(call run_openroad,$(FLOW_SCRIPTS)/view_sdc.tcl,$(2)/view_sdc_$$*.log)
endef

$(eval $(call view_rules,$(FLOW_DIR),$(VIEW_DIR)))

views: $(VIEW_FILES)

# --------------------------------------------------------------------------
# A1 victim path slack
# --------------------------------------------------------------------------

# The reserves are checked at the ECO period, the tighter of the two grades
VICTIM_SETTINGS := CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(RESERVE_SETTINGS)

.PHONY: victim-paths test-victim-paths

victim-paths:
	@test -f $(CLOCK_DB) || { echo "$(CLOCK_DB) is missing"; exit 1; }
	mkdir -p $(FLOW_DIR)/reports
	$(VICTIM_SETTINGS) INPUT_DB=$(CLOCK_DB) INPUT_SPEF=$(CLOCK_SPEF) OUTPUT_REPORT=$(FLOW_DIR)/reports/victim_paths.txt \
	  $(call run_openroad,$(FLOW_SCRIPTS)/victim_paths.tcl,$(FLOW_DIR)/victim_paths.log)
	@cat $(FLOW_DIR)/reports/victim_paths.txt

# Each case slows one path of a copy of the checkpoint, which keeps the
# routed SPEF, so the new buffers count with their cell delays alone.
test-victim-paths: NUM_CORES = $(CHECK_THREADS)
test-victim-paths:
	@test -f $(CLOCK_DB) || { echo "$(CLOCK_DB) is missing"; exit 1; }
	@mkdir -p $(FLOW_DIR)/cases
	@for case in $(wildcard tests/cases/victim_*); do \
	  name=$$(basename $$case); bad=$(FLOW_DIR)/cases/$$name.odb; log=$(FLOW_DIR)/cases/$$name.log; \
	  INPUT_DB=$(CLOCK_DB) OUTPUT_DB=$$bad $(OPENROAD) $$case/mutate.tcl >$$log.mutate 2>&1 \
	    || { grep -v STA-1212 $$log.mutate | tail -8; exit 1; }; \
	  if $(VICTIM_SETTINGS) INPUT_DB=$$bad INPUT_SPEF=$(CLOCK_SPEF) OUTPUT_REPORT=$$log.txt \
	     $(OPENROAD) $(FLOW_SCRIPTS)/victim_paths.tcl >$$log 2>&1; then \
	    echo "$$name: check passed a bad checkpoint"; exit 1; \
	  fi; \
	  if ! grep -q -F -f $$case/expected.txt $$log; then \
	    echo "$$name: check failed for another reason"; grep -v STA-1212 $$log | tail -8; exit 1; \
	  fi; \
	  echo "$$name: rejected as expected"; grep "^victim_paths: FAILED" $$log; \
	done


# --------------------------------------------------------------------------
# Setup endpoints by path class
# --------------------------------------------------------------------------

# Read from a sign-off run's exported layout and slow-corner extraction, at
# the period of CLASS_PERIOD_PS. Every endpoint up to CLASS_SLACK_MAX_PS is
# listed and grouped, with the twenty worst core paths in full.
CLASS_SIGNOFF_DIR  ?= $(BUILD)/signoff/pfu-950
CLASS_DIR          ?= $(BUILD)/timing-classes
CLASS_PERIOD_PS    ?= $(ECO_PERIOD_PS)
CLASS_SLACK_MAX_PS ?= 100

.PHONY: timing-classes

timing-classes:
	@test -f $(CLASS_SIGNOFF_DIR)/layout/final.odb || { echo "$(CLASS_SIGNOFF_DIR) holds no sign-off layout"; exit 1; }
	mkdir -p $(CLASS_DIR)
	CORE_PERIOD_PS=$(CLASS_PERIOD_PS) SLACK_MAX_PS=$(CLASS_SLACK_MAX_PS) PATH_COUNT=20 \
	  INPUT_DB=$(CLASS_SIGNOFF_DIR)/layout/final.odb INPUT_SPEF=$(CLASS_SIGNOFF_DIR)/parasitics/SS.spef \
	  OUTPUT_DIR=$(CLASS_DIR) $(call run_openroad,$(FLOW_SCRIPTS)/timing_classes.tcl,$(CLASS_DIR)/timing_classes.log)
	$(PYTHON) $(FLOW_SCRIPTS)/timing_classes.py $(CLASS_DIR)/endpoints.tsv --paths $(CLASS_DIR)/worst_paths.rpt \
	  >$(CLASS_DIR)/classes.txt 2>&1; status=$$?; cat $(CLASS_DIR)/classes.txt; exit $$status

# --------------------------------------------------------------------------
# Port slack by group
# --------------------------------------------------------------------------

# Setup at SS and hold at FF, each in a session of its own, on a sign-off
# run's exported layout and extraction at the period of its grade
PORT_CONFIG    ?= $(CONFIG)
PORT_SIGNOFF   := $(BUILD)/signoff/$(PORT_CONFIG)
PORT_PERIOD_PS ?= $(if $(filter %-950,$(PORT_CONFIG)),$(ECO_PERIOD_PS),$(LAYOUT_PERIOD_PS))

.PHONY: port-slack

port-slack:
	@test -f $(PORT_SIGNOFF)/layout/final.odb || { echo "$(PORT_SIGNOFF) holds no sign-off layout"; exit 1; }
	mkdir -p $(FLOW_DIR)/reports
	for corner in slow fast; do \
	  spef=$(PORT_SIGNOFF)/parasitics/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	  CORNER=$$corner CORE_PERIOD_PS=$(PORT_PERIOD_PS) INPUT_DB=$(PORT_SIGNOFF)/layout/final.odb INPUT_SPEF=$$spef \
	    $(OPENROAD) $(FLOW_SCRIPTS)/port_slack.tcl >$(FLOW_DIR)/port_slack_$$corner.log 2>&1 \
	    || { grep -v STA-1212 $(FLOW_DIR)/port_slack_$$corner.log | tail -8; exit 1; }; \
	done
	@grep -h "^port_slack:" $(FLOW_DIR)/port_slack_slow.log $(FLOW_DIR)/port_slack_fast.log \
	  | tee $(FLOW_DIR)/reports/port_slack_$(PORT_CONFIG).txt

# --------------------------------------------------------------------------
# Power breakdown of the sign-off workload
# --------------------------------------------------------------------------

include $(FLOW_SCRIPTS)/power.mk
