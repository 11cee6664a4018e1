# ==========================================================================
# map.mk  A1 ECO nets found again in a rebuilt A0 netlist
# ==========================================================================

# A1_MAP_OLD is the routed A0 database (or its netlist) that the tables of
# eco/a1/eco.tcl and flow/victim_paths.tcl were written for, A1_MAP_NEW the
# rebuilt one. A synthesis netlist can stand for either.
A1_MAP_DIR      := $(A1_OUTLINE_DIR)/map
A1_MAP_OLD      ?=
A1_MAP_NEW      ?= $(FLOW_DIR)/6_final.odb
A1_MAP_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
A1_MAP          := $(PYTHON) eco/a1/map_nets.py --eco eco/a1/eco.tcl --taps flow/victim_paths.tcl

.PHONY: a1-map-nets test-a1-map-nets

# A database is written out as a netlist, a netlist is copied
# (database or netlist, netlist written)
define a1_map_netlist
@test -n "$(1)" || { echo "A1_MAP_OLD and A1_MAP_NEW must each name a database or netlist"; exit 1; }
@test -f $(1) || { echo "$(1) is missing"; exit 1; }
@mkdir -p $(dir $(2))
@case $(1) in \
  *.odb) INPUT_DB=$(1) OUTPUT_VERILOG=$(2) $(A1_MAP_OPENROAD) $(FLOW_SCRIPTS)/write_netlist.tcl >$(2:.v=.log) 2>&1 \
         || { tail -8 $(2:.v=.log); exit 1; } ;; \
  *) cp $(1) $(2) ;; \
esac
endef

# --------------------------------------------------------------------------
# New table
# --------------------------------------------------------------------------

a1-map-nets:
	$(call a1_map_netlist,$(A1_MAP_OLD),$(A1_MAP_DIR)/old.v)
	$(call a1_map_netlist,$(A1_MAP_NEW),$(A1_MAP_DIR)/new.v)
	$(A1_MAP) --old $(A1_MAP_DIR)/old.v --new $(A1_MAP_DIR)/new.v --work $(A1_MAP_DIR)/work \
	  --report $(A1_MAP_DIR)/map_nets.txt

# --------------------------------------------------------------------------
# Bad cases
# --------------------------------------------------------------------------

# The old netlist mapped onto itself must give back every entry under its
# own name. Each case edits it into a netlist that the mapping must reject
# with the message that the case names.
test-a1-map-nets:
	@test -n "$(wildcard tests/cases/a1_map_*)" || { echo "no case under tests/cases/a1_map_*"; exit 1; }
	$(call a1_map_netlist,$(A1_MAP_OLD),$(A1_MAP_DIR)/old.v)
	@mkdir -p $(A1_MAP_DIR)/cases
	@$(A1_MAP) --old $(A1_MAP_DIR)/old.v --new $(A1_MAP_DIR)/old.v --work $(A1_MAP_DIR)/cases/same \
	  >$(A1_MAP_DIR)/cases/same.log 2>&1 || { echo "same: mapping failed"; tail -8 $(A1_MAP_DIR)/cases/same.log; exit 1; }
	@grep -E -q "^map_nets: PASSED, ([0-9]+) of \1 entries mapped, \1 to the same net and driver names$$" \
	  $(A1_MAP_DIR)/cases/same.log || { echo "same: some entry changed"; tail -4 $(A1_MAP_DIR)/cases/same.log; exit 1; }
	@echo "same: every entry given back"
	@for case in $(wildcard tests/cases/a1_map_*); do \
	  name=$$(basename $$case); work=$(A1_MAP_DIR)/cases/$$name; log=$$work.log; \
	  mkdir -p $$work; \
	  $(PYTHON) $$case/mutate.py $(A1_MAP_DIR)/old.v $$work/pfu.v >$$log.mutate 2>&1 || { cat $$log.mutate; exit 1; }; \
	  if $(A1_MAP) --old $(A1_MAP_DIR)/old.v --new $$work/pfu.v --work $$work >$$log 2>&1; then \
	    echo "$$name: mapping passed a bad netlist"; exit 1; \
	  fi; \
	  if ! grep -q -F -f $$case/expected.txt $$log; then \
	    echo "$$name: mapping failed for another reason"; tail -8 $$log; exit 1; \
	  fi; \
	  echo "$$name: rejected as expected"; grep -F -f $$case/expected.txt $$log; \
	done
