# VYATKA-CCE implementation: the hardened slice, then the strip
#
#   make place-slice        slice through detailed placement
#   make ci-flow            slice through global placement, with its checks
#   make signoff            both levels to GDS, then the sign-off runs
#
# Results go to build/<level>/. Each stage is keyed on a hash of its inputs
# (build/<level>/keys/), so it is redone when their content changes, not
# their dates.

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
SIGNOFF ?= signoff
SIGNOFF_ARGS ?=
PYTHON ?= python3

# The platform overwrites DONT_USE_CELLS, so the list goes on ORFS's command
# line. DFFHQx4 has no scan twin: the flops stay DFFHQN for scan_replace.tcl.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# ORFS's do- goals have no prerequisites among themselves, so under make -j
# they would run side by side (synthesis read its canonical netlist before
# it was written). Its steps run one at a time, each on NUM_CORES threads.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
OPENROAD = openroad -no_splash -exit -threads $(NUM_CORES)

SCRIPTS = flow/scripts
RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

# Slice
SLICE = build/cce_slice
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=flow/cce_slice/config.mk WORK_HOME=$(SLICE)
SLICE_RESULTS = $(SLICE)/results/asap7/cce_slice/base
SLICE_SYNTH_INPUTS = $(call RTL_FILES,designs/cce_slice.json) flow/cce_slice/config.mk
SLICE_FLOORPLAN_INPUTS = $(SLICE)/keys/synth.key constraints/cce_slice.sdc $(SCRIPTS)/slice_floorplan.tcl $(SCRIPTS)/slice_pins.tcl \
    $(SCRIPTS)/slice_macros.tcl $(SCRIPTS)/slice_pdn.tcl $(SCRIPTS)/scan_replace.tcl
SLICE_PLACE_INPUTS = $(SLICE)/keys/floorplan.key $(SCRIPTS)/scan_stitch.tcl
SLICE_CTS_INPUTS = $(SLICE)/keys/place.key $(SCRIPTS)/cts_pre.tcl $(SCRIPTS)/cts_post.tcl
SLICE_ROUTE_INPUTS = $(SLICE)/keys/cts.key
SLICE_ECO_INPUTS = $(SLICE)/keys/route.key $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_extract.tcl
SLICE_TRIM_INPUTS = $(SLICE)/keys/eco.key $(SCRIPTS)/slice_trim.tcl $(SCRIPTS)/vt_swap_procs.tcl $(SCRIPTS)/eco_extract.tcl
SLICE_FINAL_INPUTS = $(SLICE)/keys/trim.key scripts/gds_stamp.py
SLICE_ABSTRACT_INPUTS = $(SLICE)/keys/final.key $(SCRIPTS)/write_abstract.tcl

# Top
TOP = build/vyatka_cce
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/vyatka_cce/config.mk WORK_HOME=$(TOP)
TOP_RESULTS = $(TOP)/results/asap7/vyatka_cce/base
# The top's stages take the slice's views and GDS by their content, not
# the slice's own inputs, so that a slice run that changes neither leaves
# the top alone
SLICE_VIEWS_READ = $(SLICE)/views/cce_slice.lef $(SLICE)/views/cce_slice_slow.lib $(SLICE)/views/cce_slice_fast.lib \
    $(SLICE)/views/cce_slice_slow.clock
TOP_SYNTH_INPUTS = $(call RTL_FILES,design.json) flow/vyatka_cce/config.mk
TOP_FLOORPLAN_INPUTS = $(TOP)/keys/synth.key $(SLICE_VIEWS_READ) constraints/vyatka_cce.sdc $(SCRIPTS)/top_floorplan.tcl \
    $(SCRIPTS)/top_pins.tcl $(SCRIPTS)/top_macros.tcl $(SCRIPTS)/top_pdn.tcl $(SCRIPTS)/top_bumps.tcl \
    $(SCRIPTS)/scan_replace.tcl
TOP_PLACE_INPUTS = $(TOP)/keys/floorplan.key $(SCRIPTS)/top_bus_stages.tcl $(SCRIPTS)/top_global_place.tcl \
    $(SCRIPTS)/scan_stitch.tcl
TOP_CTS_INPUTS = $(TOP)/keys/place.key $(SCRIPTS)/top_cts_pre.tcl $(SCRIPTS)/cts_pre.tcl $(SCRIPTS)/top_clock_tree.tcl \
    $(SCRIPTS)/top_floorplan.tcl $(SCRIPTS)/top_cts_post.tcl $(SCRIPTS)/top_repair_procs.tcl $(SCRIPTS)/top_clock_balance.tcl \
    $(SCRIPTS)/top_clock_eco.tcl $(SCRIPTS)/top_clock_procs.tcl
TOP_ROUTE_INPUTS = $(TOP)/keys/cts.key $(SCRIPTS)/top_grt_post.tcl $(SCRIPTS)/top_grt_clock.tcl $(SCRIPTS)/top_repair_procs.tcl \
    $(SCRIPTS)/top_clock_eco.tcl $(SCRIPTS)/top_clock_procs.tcl
TOP_ECO_INPUTS = $(TOP)/keys/route.key $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_extract.tcl $(SCRIPTS)/top_eco.tcl \
    $(SCRIPTS)/top_clock_eco.tcl $(SCRIPTS)/top_clock_procs.tcl $(SCRIPTS)/top_clock_balance.tcl $(SCRIPTS)/top_repair_procs.tcl
TOP_TRIM_INPUTS = $(TOP)/keys/eco.key $(SCRIPTS)/top_trim.tcl $(SCRIPTS)/eco_extract.tcl $(SCRIPTS)/top_clock_procs.tcl \
    $(SCRIPTS)/vt_swap_procs.tcl
TOP_FINAL_INPUTS = $(TOP)/keys/trim.key $(SCRIPTS)/top_final_rc.tcl scripts/gds_stamp.py $(SLICE)/final.gds

.PHONY: all synth floorplan place cts route final signoff clean FORCE
all: final

synth: synth-slice synth-top
floorplan: floorplan-slice floorplan-top
place: place-slice place-top
cts: cts-slice cts-top
route: route-slice route-top
final: final-slice final-top

# Stage keys: the hash of every input file, rewritten only when it changes.
# The hashes go to a file of their own first, so that a missing input stops
# make instead of dropping out of the key.
define update-key
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.inputs
	@{ cat $@.inputs; echo '$(DONT_USE)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key $@ changed"; fi
endef

$(SLICE)/keys/synth.key: FORCE
	$(call update-key,$(SLICE_SYNTH_INPUTS))
$(SLICE)/keys/floorplan.key: $(SLICE)/keys/synth.key FORCE
	$(call update-key,$(SLICE_FLOORPLAN_INPUTS))
$(SLICE)/keys/place.key: $(SLICE)/keys/floorplan.key FORCE
	$(call update-key,$(SLICE_PLACE_INPUTS))
$(SLICE)/keys/cts.key: $(SLICE)/keys/place.key FORCE
	$(call update-key,$(SLICE_CTS_INPUTS))
$(SLICE)/keys/route.key: $(SLICE)/keys/cts.key FORCE
	$(call update-key,$(SLICE_ROUTE_INPUTS))
$(SLICE)/keys/eco.key: $(SLICE)/keys/route.key FORCE
	$(call update-key,$(SLICE_ECO_INPUTS))
$(SLICE)/keys/trim.key: $(SLICE)/keys/eco.key FORCE
	$(call update-key,$(SLICE_TRIM_INPUTS))
$(SLICE)/keys/final.key: $(SLICE)/keys/trim.key FORCE
	$(call update-key,$(SLICE_FINAL_INPUTS))
$(SLICE)/keys/abstract.key: $(SLICE)/keys/final.key FORCE
	$(call update-key,$(SLICE_ABSTRACT_INPUTS))

$(TOP)/keys/synth.key: FORCE
	$(call update-key,$(TOP_SYNTH_INPUTS))
$(TOP)/keys/floorplan.key: $(TOP)/keys/synth.key $(SLICE)/views/cce_slice.lef FORCE
	$(call update-key,$(TOP_FLOORPLAN_INPUTS))
$(TOP)/keys/place.key: $(TOP)/keys/floorplan.key FORCE
	$(call update-key,$(TOP_PLACE_INPUTS))
$(TOP)/keys/cts.key: $(TOP)/keys/place.key FORCE
	$(call update-key,$(TOP_CTS_INPUTS))
$(TOP)/keys/route.key: $(TOP)/keys/cts.key FORCE
	$(call update-key,$(TOP_ROUTE_INPUTS))
$(TOP)/keys/eco.key: $(TOP)/keys/route.key FORCE
	$(call update-key,$(TOP_ECO_INPUTS))
$(TOP)/keys/trim.key: $(TOP)/keys/eco.key FORCE
	$(call update-key,$(TOP_TRIM_INPUTS))
$(TOP)/keys/final.key: $(TOP)/keys/trim.key $(SLICE)/final.gds FORCE
	$(call update-key,$(TOP_FINAL_INPUTS))

# Slice stages
.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice eco-slice trim-slice final-slice abstract-slice timing-slice
synth-slice: $(SLICE)/synth.v
floorplan-slice: $(SLICE)/floorplan.odb
place-slice: $(SLICE)/placed.odb
cts-slice: $(SLICE)/cts.odb
route-slice: $(SLICE)/routed.odb
eco-slice: $(SLICE)/eco.odb
trim-slice: $(SLICE)/trim.odb
final-slice: $(SLICE)/final.gds
abstract-slice: $(SLICE)/views/cce_slice.lef
timing-slice: $(SLICE)/timing_place.txt

$(SLICE)/synth.v: $(SLICE)/keys/synth.key
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $@
	SYNTH_ODB=$(SLICE_RESULTS)/1_synth.odb CELL_COUNT_FILE=$(SLICE)/cell_count.txt $(OPENROAD) $(SCRIPTS)/count_cells.tcl
	cat $(SLICE)/cell_count.txt

# The constraints are taken afresh, so that a change to them redoes the
# floorplan and what follows, not synthesis
$(SLICE)/floorplan.odb: $(SLICE)/keys/floorplan.key | $(SLICE)/synth.v
	cp constraints/cce_slice.sdc $(SLICE_RESULTS)/1_synth.sdc
	$(SLICE_ORFS) do-floorplan
	cp $(SLICE_RESULTS)/2_floorplan.odb $@

$(SLICE)/placed.odb: $(SLICE)/keys/place.key | $(SLICE)/floorplan.odb
	$(SLICE_ORFS) do-place
	cp $(SLICE_RESULTS)/3_place.odb $@
	cp $(SLICE_RESULTS)/scan_chains.txt $(SLICE)/scan_chains.txt

$(SLICE)/cts.odb: $(SLICE)/keys/cts.key | $(SLICE)/placed.odb
	$(SLICE_ORFS) do-cts
	cp $(SLICE_RESULTS)/4_cts.odb $@

$(SLICE)/routed.odb: $(SLICE)/keys/route.key | $(SLICE)/cts.odb
	$(SLICE_ORFS) do-route
	cp $(SLICE_RESULTS)/5_route.odb $@

# The misses left after routing, repaired on the routed database, which
# then replaces the router's in the results
# Arguments: the level's folder, its results, its ORFS call
define eco-stage
	ECO_ODB=$(1)/routed.odb ECO_SPEF=$(2)/5_4_eco_before.spef \
	    $(3) RUN_SCRIPT=$(SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	ECO_ODB=$(1)/routed.odb ECO_SPEF=$(2)/5_4_eco_before.spef \
	    $(3) RUN_SCRIPT=$(SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	cp $(2)/5_route.odb $(1)/eco.odb
endef

# Threshold-voltage swaps on the ECO's database, extracted first
# Arguments: the level's folder, its results, its ORFS call, its script
define trim-stage
	ECO_ODB=$(1)/eco.odb ECO_SPEF=$(2)/5_5_trim_before.spef \
	    $(3) RUN_SCRIPT=$(SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_trim_extract run
	ECO_ODB=$(1)/eco.odb ECO_SPEF=$(2)/5_5_trim_before.spef \
	    $(3) RUN_SCRIPT=$(SCRIPTS)/$(4) RUN_LOG_NAME_STEM=5_5_trim run
	cp $(2)/5_route.odb $(1)/trim.odb
endef

$(SLICE)/eco.odb: $(SLICE)/keys/eco.key | $(SLICE)/routed.odb
	$(call eco-stage,$(SLICE),$(SLICE_RESULTS),$(SLICE_ORFS))

# Hold and slew by threshold-voltage swaps on the ECO's routed database,
# whose routing it keeps
$(SLICE)/trim.odb: $(SLICE)/keys/trim.key | $(SLICE)/eco.odb
	$(call trim-stage,$(SLICE),$(SLICE_RESULTS),$(SLICE_ORFS),slice_trim.tcl)

# KLayout stamps the time of writing into the GDS, and the strip's levels
# check wants the slice's GDS exactly as its sign-off judged it, so every
# date is set to zero and a GDS written again from the same database keeps
# its bytes
$(SLICE)/final.gds: $(SLICE)/keys/final.key | $(SLICE)/trim.odb
	$(SLICE_ORFS) do-finish do-gds
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE)/final.odb
	cp $(SLICE_RESULTS)/6_final.v $(SLICE)/final.v
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE)/final.spef
	$(PYTHON) scripts/gds_stamp.py $(SLICE_RESULTS)/6_final.gds $@

# Views of the slice for the top, from its final database, one corner a
# session
$(SLICE)/views/cce_slice.lef: $(SLICE)/keys/abstract.key | $(SLICE)/final.gds
	mkdir -p $(SLICE)/views
	for corner in slow fast typical; do \
	    ABSTRACT_ODB=$(SLICE)/final.odb ABSTRACT_SPEF=$(SLICE)/final.spef ABSTRACT_DIR=$(SLICE)/views $(SLICE_ORFS) CORNERS=$$corner \
	        RUN_SCRIPT=$(SCRIPTS)/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# Views of the globally placed slice, with ideal clocks and placement
# estimates, for CI's early run of the top
.PHONY: views-placed-slice
views-placed-slice: $(SLICE)/views_placed/cce_slice.lef
$(SLICE)/views_placed/cce_slice.lef: $(SLICE)/global_placed.odb
	mkdir -p $(SLICE)/views_placed
	for corner in slow fast typical; do \
	    ABSTRACT_ODB=$< ABSTRACT_DIR=$(SLICE)/views_placed $(SLICE_ORFS) CORNERS=$$corner \
	        RUN_SCRIPT=$(SCRIPTS)/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_placed_$$corner run || exit 1; \
	done

# Port paths of the strip in the flow's view, both corners loaded, for a
# comparison with its sign-off; a scratch folder keeps the log out of the
# strip's own
PORT_VIEW_ODB ?= $(TOP)/trim.odb
PORT_VIEW_SPEF ?= $(TOP_RESULTS)/5_5_trim_before.spef
.PHONY: port-view
port-view:
	PORT_VIEW_ODB=$(PORT_VIEW_ODB) PORT_VIEW_SPEF=$(PORT_VIEW_SPEF) \
	    $(ORFS) DESIGN_CONFIG=flow/vyatka_cce/config.mk WORK_HOME=build/port_view \
	    RUN_SCRIPT=$(SCRIPTS)/port_view.tcl RUN_LOG_NAME_STEM=port_view run

# Placed timing by mode
$(SLICE)/timing_place.txt: $(SLICE)/placed.odb
	for mode in func shift bist; do \
	    VIEW_ODB=$< SIGNOFF_MODE=$$mode MODE_REPORT=$(SLICE)/timing_place_$$mode.txt \
	        $(SLICE_ORFS) RUN_SCRIPT=$(SCRIPTS)/mode_timing.tcl RUN_LOG_NAME_STEM=timing_place_$$mode run || exit 1; \
	done
	cat $(SLICE)/timing_place_func.txt $(SLICE)/timing_place_shift.txt $(SLICE)/timing_place_bist.txt > $@
	cat $@

# Top stages
.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top trim-top final-top timing-top
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/placed.odb
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/routed.odb
eco-top: $(TOP)/eco.odb
trim-top: $(TOP)/trim.odb
final-top: $(TOP)/final.gds
timing-top: $(TOP)/timing_place.txt

$(TOP)/synth.v: $(TOP)/keys/synth.key
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	awk '/=== design hierarchy ===/ {found = 1} found && / vyatka_cce$$/ {print "cells (own, with the eight slices as one each) " $$1; exit}' \
	    $(TOP)/reports/asap7/vyatka_cce/base/synth_stat.txt > $(TOP)/cell_count.txt
	cat $(TOP)/cell_count.txt

$(TOP)/floorplan.odb: $(TOP)/keys/floorplan.key | $(TOP)/synth.v $(SLICE)/views/cce_slice.lef
	cp constraints/vyatka_cce.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@
	cp $(TOP_RESULTS)/bumps.txt $(TOP)/bumps.txt

$(TOP)/placed.odb: $(TOP)/keys/place.key | $(TOP)/floorplan.odb
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_RESULTS)/scan_chains.txt $(TOP)/scan_chains.txt

$(TOP)/cts.odb: $(TOP)/keys/cts.key | $(TOP)/placed.odb
	$(TOP_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@

$(TOP)/routed.odb: $(TOP)/keys/route.key | $(TOP)/cts.odb
	$(TOP_ORFS) do-route
	cp $(TOP_RESULTS)/5_route.odb $@

$(TOP)/eco.odb: $(TOP)/keys/eco.key | $(TOP)/routed.odb
	$(call eco-stage,$(TOP),$(TOP_RESULTS),$(TOP_ORFS))

# Clock trim and hold by threshold-voltage swaps on the ECO's routed
# database, whose routing it keeps
$(TOP)/trim.odb: $(TOP)/keys/trim.key | $(TOP)/eco.odb
	$(call trim-stage,$(TOP),$(TOP_RESULTS),$(TOP_ORFS),top_trim.tcl)

$(TOP)/final.gds: $(TOP)/keys/final.key | $(TOP)/trim.odb $(SLICE)/final.gds
	$(TOP_ORFS) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP)/final.odb
	cp $(TOP_RESULTS)/6_final.v $(TOP)/final.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP)/final.spef
	$(PYTHON) scripts/gds_stamp.py $(TOP_RESULTS)/6_final.gds $@

$(TOP)/timing_place.txt: $(TOP)/placed.odb
	for mode in func shift bist; do \
	    VIEW_ODB=$< SIGNOFF_MODE=$$mode MODE_REPORT=$(TOP)/timing_place_$$mode.txt \
	        $(TOP_ORFS) RUN_SCRIPT=$(SCRIPTS)/mode_timing.tcl RUN_LOG_NAME_STEM=timing_place_$$mode run || exit 1; \
	done
	cat $(TOP)/timing_place_func.txt $(TOP)/timing_place_shift.txt $(TOP)/timing_place_bist.txt > $@
	cat $@

.PHONY: check-floorplan-top
check-floorplan-top: $(TOP)/placed.odb
	CHECK_LEVEL=vyatka_cce CHECK_ODB=$< CHECK_LEGAL=1 \
	    $(TOP_ORFS) RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan run

# Timing by mode after the clock tree
.PHONY: timing-cts-slice timing-cts-top
timing-cts-slice: $(SLICE)/timing_cts.txt
timing-cts-top: $(TOP)/timing_cts.txt

$(SLICE)/timing_cts.txt: $(SLICE)/cts.odb
	for mode in func shift bist; do \
	    VIEW_ODB=$< VIEW_CLOCKS_BUILT=1 SIGNOFF_MODE=$$mode MODE_REPORT=$(SLICE)/timing_cts_$$mode.txt \
	        $(SLICE_ORFS) RUN_SCRIPT=$(SCRIPTS)/mode_timing.tcl RUN_LOG_NAME_STEM=timing_cts_$$mode run || exit 1; \
	done
	cat $(SLICE)/timing_cts_func.txt $(SLICE)/timing_cts_shift.txt $(SLICE)/timing_cts_bist.txt > $@
	cat $@

$(TOP)/timing_cts.txt: $(TOP)/cts.odb
	for mode in func shift bist; do \
	    VIEW_ODB=$< VIEW_CLOCKS_BUILT=1 SIGNOFF_MODE=$$mode MODE_REPORT=$(TOP)/timing_cts_$$mode.txt \
	        $(TOP_ORFS) RUN_SCRIPT=$(SCRIPTS)/mode_timing.tcl RUN_LOG_NAME_STEM=timing_cts_$$mode run || exit 1; \
	done
	cat $(TOP)/timing_cts_func.txt $(TOP)/timing_cts_shift.txt $(TOP)/timing_cts_bist.txt > $@
	cat $@

# CI: the slice through global placement, failing on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply, then the floorplan check
.PHONY: ci-flow flow-checks-slice check-floorplan check-floorplan-placed check-floorplan-bad
ci-flow: flow-checks-slice check-floorplan

# Shift is left to signoff's early run: with scan_en held at 1, OpenSTA in the
# flow passes no clock edge through the ICG cells, so every gated register
# would read as unconstrained there.
flow-checks-slice: $(SLICE)/global_placed.odb
	rm -f $(SLICE)/ci_checks.txt
	for mode in func bist; do \
	    VIEW_ODB=$< SIGNOFF_MODE=$$mode CHECK_REPORT=$(SLICE)/ci_checks.txt \
	        $(SLICE_ORFS) RUN_SCRIPT=$(SCRIPTS)/flow_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode run \
	        > $(SLICE)/ci_checks_$$mode.log 2>&1 || { tail -20 $(SLICE)/ci_checks_$$mode.log; exit 1; }; \
	    if grep -E "STA-[0-9]+\] .*(not found|no valid objects|matches nothing)" $(SLICE)/ci_checks_$$mode.log \
	        | grep -v "timing group .* not found in cell"; then \
	        echo "constraint matches nothing in $$mode"; exit 1; fi; \
	done
	cat $(SLICE)/ci_checks.txt

$(SLICE)/global_placed.odb: $(SLICE)/keys/place.key | $(SLICE)/floorplan.odb
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(SLICE_RESULTS)/3_3_place_gp.odb $@
	cp $(SLICE_RESULTS)/scan_chains.txt $(SLICE)/scan_chains.txt

# The project's floorplan and scan targets, and a bad floorplan that the
# check must refuse
check-floorplan: $(SLICE)/global_placed.odb
	CHECK_LEVEL=cce_slice CHECK_ODB=$< CHECK_FLOORPLAN=$(SLICE)/floorplan.odb \
	    $(SLICE_ORFS) RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan run

check-floorplan-placed: $(SLICE)/placed.odb
	CHECK_LEVEL=cce_slice CHECK_ODB=$< CHECK_FLOORPLAN=$(SLICE)/floorplan.odb CHECK_LEGAL=1 \
	    $(SLICE_ORFS) RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_placed run

check-floorplan-bad:
	if CHECK_LEVEL=cce_slice CHECK_DEF=tests/cases/floorplan_bad.def \
	    $(SLICE_ORFS) RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_bad run \
	    > build/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan.py passed a bad floorplan"; exit 1; fi
	grep "FAIL" build/check_floorplan_bad.log

# IR-drop feed points of the strip, from the bumps that its floorplan placed
.PHONY: bump-sources
bump-sources: $(TOP)/floorplan.odb
	$(PYTHON) scripts/bump_sources.py $(TOP)/bumps.txt signoff/vyatka_cce.power.toml
	git diff --exit-code signoff/vyatka_cce.power.toml || { echo "signoff/vyatka_cce.power.toml changed: commit it"; exit 1; }

# Hand-off views of both levels, from their final databases, with a
# manifest. Name the run that made the databases:
#   make -j3 handoff NUM_CORES=1 HANDOFF_RUN='T10 with S8'
HANDOFF = build/handoff
HANDOFF_KEY = build/keys/handoff.key
HANDOFF_RUN ?=
HANDOFF_LEVELS = cce_slice vyatka_cce
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift bist
HANDOFF_INPUTS = $(SLICE)/keys/final.key $(SLICE)/keys/abstract.key $(TOP)/keys/final.key $(SCRIPTS)/write_abstract.tcl \
    $(SCRIPTS)/handoff_netlist.tcl $(SCRIPTS)/handoff_spef.tcl $(SCRIPTS)/handoff_sdc.tcl
level_dir = $(if $(filter cce_slice,$(1)),$(SLICE),$(TOP))
level_orfs = $(if $(filter cce_slice,$(1)),$(SLICE_ORFS),$(TOP_ORFS))

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level),.odb .gds .v _physical.v .lef \
        $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
        $(foreach mode,$(HANDOFF_MODES),_$(mode)_slow.sdc _$(mode)_fast.sdc))) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cce_slice_$(corner).lib) \
    $(HANDOFF)/vyatka_cce_slow.lib $(HANDOFF)/vyatka_cce_fast.lib

ifneq ($(filter handoff $(HANDOFF)/%,$(MAKECMDGOALS)),)
ifeq ($(strip $(HANDOFF_RUN)),)
$(error name the run of the final databases: make handoff HANDOFF_RUN=...)
endif
endif

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.csv

# Both levels are built first, and the views follow the keys of their
# final stages
$(HANDOFF_KEY): $(SLICE)/views/cce_slice.lef $(TOP)/final.gds FORCE
	$(call update-key,$(HANDOFF_INPUTS))

# The manifest is written with the views, so that it names the commit that
# made them
$(HANDOFF)/MANIFEST.csv: $(HANDOFF_FILES)
	$(PYTHON) scripts/handoff_manifest.py --run '$(HANDOFF_RUN)' --key $(HANDOFF_KEY) --out $@ $(HANDOFF_FILES)

# Database, GDS and netlist without physical-only cells as the final stage
# wrote them, and a netlist with those cells and the supply pins
define handoff-level
$(HANDOFF)/$(1).odb: $(HANDOFF_KEY)
	@mkdir -p $(HANDOFF)
	cp $(call level_dir,$(1))/final.odb $$@
$(HANDOFF)/$(1).gds: $(HANDOFF_KEY)
	@mkdir -p $(HANDOFF)
	cp $(call level_dir,$(1))/final.gds $$@
$(HANDOFF)/$(1).v: $(HANDOFF_KEY)
	@mkdir -p $(HANDOFF)
	cp $(call level_dir,$(1))/final.v $$@
$(HANDOFF)/$(1)_physical.v: $(HANDOFF_KEY)
	@mkdir -p $(HANDOFF)
	HANDOFF_ODB=$(call level_dir,$(1))/final.odb HANDOFF_NETLIST=$$@.part \
	    $$(call level_orfs,$(1)) RUN_SCRIPT=$(SCRIPTS)/handoff_netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist run
	mv $$@.part $$@
endef

# Parasitics by corner, one session each. The kit's extraction rules hold
# one model, so the three files differ only in their header.
define handoff-spef
$(HANDOFF)/$(1)_$(2).spef: $(HANDOFF_KEY)
	@mkdir -p $(HANDOFF)
	HANDOFF_ODB=$(call level_dir,$(1))/final.odb HANDOFF_CORNER=$(2) HANDOFF_SPEF=$$@.part \
	    $$(call level_orfs,$(1)) RUN_SCRIPT=$(SCRIPTS)/handoff_spef.tcl RUN_LOG_NAME_STEM=handoff_spef_$(2) run
	mv $$@.part $$@
endef

# Constraints by mode at the two sign-off corners. The SDC counts its port
# budgets from the registers' mean clock arrival in the session, so each
# copy holds that corner's figures.
define handoff-sdc
$(HANDOFF)/$(1)_$(2)_$(3).sdc: $(HANDOFF)/$(1)_$(3).spef
	SIGNOFF_MODE=$(2) HANDOFF_ODB=$(call level_dir,$(1))/final.odb HANDOFF_SPEF=$$< HANDOFF_SDC=$$@.part \
	    $$(call level_orfs,$(1)) CORNERS=$(3) RUN_SCRIPT=$(SCRIPTS)/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(2)_$(3) run
	mv $$@.part $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff-level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff-spef,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast, \
    $(eval $(call handoff-sdc,$(level),$(mode),$(corner))))))

# The slice's abstract and Liberty, as the strip's flow read them
$(HANDOFF)/cce_slice.lef: $(HANDOFF_KEY)
	@mkdir -p $(HANDOFF)
	cp $(SLICE)/views/cce_slice.lef $@
$(HANDOFF)/cce_slice_%.lib: $(HANDOFF_KEY)
	@mkdir -p $(HANDOFF)
	cp $(SLICE)/views/cce_slice_$*.lib $@

# The strip's abstract and Liberty, one corner a session like the slice's.
# The platform gives the strip no typical corner.
$(HANDOFF)/vyatka_cce_%.lib: $(HANDOFF_KEY)
	rm -rf $(TOP)/handoff_views/$*
	mkdir -p $(TOP)/handoff_views/$* $(HANDOFF)
	ABSTRACT_ODB=$(TOP)/final.odb ABSTRACT_SPEF=$(TOP)/final.spef ABSTRACT_DIR=$(TOP)/handoff_views/$* \
	    $(TOP_ORFS) CORNERS=$* RUN_SCRIPT=$(SCRIPTS)/write_abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract_$* run
	cp $(TOP)/handoff_views/$*/vyatka_cce_$*.lib $@
$(HANDOFF)/vyatka_cce.lef: $(HANDOFF)/vyatka_cce_slow.lib
	cp $(TOP)/handoff_views/slow/vyatka_cce.lef $@

# The project's own checks on the final databases
FLAT_THREADS ?= 2
.PHONY: flat-timing check-strip
flat-timing: $(SLICE)/final.gds $(TOP)/final.gds
	scripts/flat_timing.sh --slice $(SLICE)/final.v --slice-spef $(SLICE)/final.spef \
	    --top $(TOP)/final.v --top-spef $(TOP)/final.spef --threads $(FLAT_THREADS) --out build/flat_timing

check-strip: $(SLICE)/final.gds $(TOP)/final.gds
	STRIP_SLICE_ODB=$(SLICE)/final.odb STRIP_TOP_ODB=$(TOP)/final.odb \
	    openroad -no_splash -exit -python scripts/check_strip.py

# Scan shift through all 68 chains and memory BIST from the TAP, on the
# final netlists of both levels
NETLIST_SIM = $(PYTHON) scripts/netlist_sim.py --slice $(SLICE)/final.odb --top $(TOP)/final.odb --threads 3
.PHONY: sim-scan-netlist sim-bist-netlist sim-scan-netlist-bad sim-bist-netlist-bad
sim-scan-netlist: $(SLICE)/final.gds $(TOP)/final.gds
	$(NETLIST_SIM) scan --slice-chains $(SLICE)/scan_chains.txt --top-chains $(TOP)/scan_chains.txt --work build/netlist_sim/scan
sim-bist-netlist: $(SLICE)/final.gds $(TOP)/final.gds
	$(NETLIST_SIM) bist --work build/netlist_sim/bist

# The same runs on bad inputs, which they must refuse: slice chain 2 with one
# flop bypassed (so chain 2 of every slice) and a shift cycle of 5 ns, under
# the 10 ns at which the flow times scan_en, and a fault in macro 1 of slice
# 3 checked against a map that names macro 2
sim-scan-netlist-bad: $(SLICE)/final.gds $(TOP)/final.gds
	mkdir -p build/netlist_sim
	if $(NETLIST_SIM) scan --slice-chains $(SLICE)/scan_chains.txt --top-chains $(TOP)/scan_chains.txt \
	    --break-chain slice,2 --shift-period 5 --work build/netlist_sim/scan_bad > build/netlist_sim/scan_bad.log 2>&1; then \
	    echo "netlist_sim.py passed a chain with a bypassed flop"; exit 1; fi
	grep "^broken chain 2 of cce_slice" build/netlist_sim/scan_bad.log
	grep -A3 -E "^ +58 +slice 7 .* FAIL$$" build/netlist_sim/scan_bad.log | grep "simulation: measured"
	grep "SCAN NETLIST FAIL: 8 of 68 chains failed" build/netlist_sim/scan_bad.log
	grep "^FAIL scan_en changed within a clk cycle of 5.0 ns" build/netlist_sim/scan_bad.log
sim-bist-netlist-bad: $(SLICE)/final.gds $(TOP)/final.gds
	mkdir -p build/netlist_sim
	if $(NETLIST_SIM) bist --fault 3,1,17 --expect 3,2 --work build/netlist_sim/bist_bad \
	    > build/netlist_sim/bist_bad.log 2>&1; then \
	    echo "netlist_sim.py passed a fail map that names the wrong macro"; exit 1; fi
	grep "^FAIL stuck bit: fail map 00002000 through the TAP, expected 00004000" build/netlist_sim/bist_bad.log
	grep "^FAIL stuck bit: BIST_FAIL 00002000 through the register block, expected 00004000" build/netlist_sim/bist_bad.log
	grep "^BIST NETLIST FAIL" build/netlist_sim/bist_bad.log

# Static IR drop in scan shift at both levels; sign-off measures the
# functional workload only
.PHONY: ir-shift
ir-shift: $(SLICE)/views/cce_slice.lef $(TOP)/final.gds
	scripts/ir_shift.sh --slice $(SLICE)/final.odb --slice-spef $(SLICE)/final.spef \
	    --top $(TOP)/final.odb --top-spef $(TOP)/final.spef --bumps $(TOP)/bumps.txt \
	    --slice-views $(SLICE)/views --threads $(NUM_CORES) --out build/ir_shift

# Floorplan and scan targets on the final databases of both levels
.PHONY: check-floorplan-final
check-floorplan-final: $(SLICE)/final.gds $(TOP)/final.gds
	CHECK_LEVEL=cce_slice CHECK_ODB=$(SLICE)/final.odb CHECK_FLOORPLAN=$(SLICE)/floorplan.odb CHECK_LEGAL=1 \
	    $(SLICE_ORFS) RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_final run
	CHECK_LEVEL=vyatka_cce CHECK_ODB=$(TOP)/final.odb CHECK_LEGAL=1 \
	    $(TOP_ORFS) RUN_SCRIPT=scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_final run

# The project's own checks, every one run even when another fails. make
# passes no -o to a sub-make, so stages held on the command line go in HOLD
# as well (HOLD="-o build/vyatka_cce/final.gds ..."), or each check would
# rebuild them.
.PHONY: own-checks
OWN_CHECKS = flat-timing sim-scan-netlist sim-scan-netlist-bad sim-bist-netlist sim-bist-netlist-bad sim-reset-x check-strip check-floorplan-final ir-shift
HOLD ?=
own-checks: final-slice abstract-slice final-top
	status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $(HOLD) $$check || { echo "own check $$check FAILED"; status=1; }; done; exit $$status

# Sign-off of both levels from their GDS, then the project's own checks.
# 'make -k -j3 signoff' runs the three side by side once both levels are
# built. SIGNOFF_ARGS=--record renews runs/signoff.csv in the same runs.
.PHONY: signoff-slice signoff-top
signoff: signoff-slice signoff-top own-checks
signoff-slice: final-slice abstract-slice
	$(SIGNOFF) run signoff/cce_slice.toml $(SIGNOFF_ARGS)
signoff-top: final-slice abstract-slice final-top bump-sources
	$(SIGNOFF) run signoff/vyatka_cce.toml $(SIGNOFF_ARGS)

# Four-state reset run in Icarus, and the same run on a copy of the RTL
# without meta_valid's reset, which it must refuse
.PHONY: sim-reset-x
sim-reset-x:
	bash scripts/reset_x_sim.sh
	bash scripts/reset_x_sim.sh bad

# Landing checks, about 20 minutes: the testbench runs beside the flow
.PHONY: ci ci-flow-early model-test bench early
ci: model-test sim-reset-x check-floorplan-bad
	$(MAKE) --no-print-directory -j2 bench ci-flow-early
ci-flow-early: ci-flow
	$(MAKE) --no-print-directory early

model-test:
	$(PYTHON) -m pytest -q model

bench:
	$(SIGNOFF) run signoff/cce_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_cce_slice
	$(SIGNOFF) run signoff/vyatka_cce.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_vyatka_cce

# The top's early run reads the views of the globally placed slice
early: $(SLICE)/global_placed.odb $(TOP)/synth.v $(SLICE)/views_placed/cce_slice.lef
	$(SIGNOFF) run signoff/cce_slice.toml --early $(SLICE)/global_placed.odb --out build/signoff/early_cce_slice
	$(SIGNOFF) run signoff/vyatka_cce.toml --early $(TOP)/synth.v -D slice_views=$(SLICE)/views_placed --out build/signoff/early_vyatka_cce

clean:
	rm -rf build/cce_slice build/vyatka_cce build/signoff

FORCE:
