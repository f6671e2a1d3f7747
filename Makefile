# ----------------------------------------------------------------------------
# Makefile : mra build at the 1.25 GHz speed grade, RTL to hand-off
# ----------------------------------------------------------------------------

DESIGN      := mra
LEVEL       := mra_1250
CONFIG      := signoff/$(LEVEL).toml
DESIGN_JSON ?= design.json
BUILD       ?= build/$(LEVEL)
STAMPS      := $(BUILD)/stamps
LOGS        := $(BUILD)/logs

OPENROAD    ?= openroad
YOSYS       ?= yosys
PYTHON      ?= python3
PYTHON_EXE  ?= /opt/eda/bin/python3
SIGNOFF     ?= signoff
SIGNOFF_JOBS ?= 8

# --record renews runs/signoff.csv from a full run
SIGNOFF_ARGS ?=

FLOW_SDC    := constraints/mra_flow.sdc
MODE_SDC    := constraints/mra_func.sdc constraints/mra_shift.sdc constraints/mra_capture.sdc
FLOW_SETUP  := flow/libraries.tcl flow/settings.tcl flow/setup.tcl flow/icg_views.tcl

RTL_FILES    = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export BUILD_DIR   := $(BUILD)
export DESIGN_TOP  := $(DESIGN)
export FLOW_SDC

# 1 leaves out repair_timing after legal placement
SKIP_REPAIR_TIMING ?= 0
export SKIP_REPAIR_TIMING

.PHONY: all setup synth floorplan place cts route eco final gds handoff signoff signoff-verdict signoff-verdict-bad ci ci-bench ci-flow ci-early bench bench-skid bench-skid-bad early picture check-floorplan check-floorplan-bad check-floorplan-walk-bad check-floorplan-gate-bad release-1.1 release-1.1-abstract release-1.1-abstract-compare release-2.0 abstract-compare abstract-compare-bad eco-repeat clean FORCE
all: handoff

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never for a date alone. Each stamp holds
# one hash of its inputs and settings, and is rewritten only when that hash changes.
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(BUILD)/reports
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; then rm $(STAMPS)/$(1).new; \
	 else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha; echo "stamp: $(1) inputs changed"; fi
endef

# openroad's exit status, and a stage's own output, decide success
define openroad_stage
	$(OPENROAD) -exit -no_init $(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
	@grep -E '^(\[ERROR|Error)' $(LOGS)/$(2).log && exit 1 || true
	@test -s $(BUILD)/$(2).odb
endef

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

setup:
	@mkdir -p $(STAMPS) $(LOGS) $(BUILD)/reports
	@test -f $(DESIGN_JSON) || { echo "setup: $(DESIGN_JSON) not found"; exit 1; }
	@test -d $(FLOW_HOME)/platforms/asap7 || { echo "setup: the asap7 platform is not under FLOW_HOME"; exit 1; }
	@for file in $(RTL_FILES); do test -f $$file || { echo "setup: $$file not found"; exit 1; }; done
	@command -v $(OPENROAD) $(YOSYS) > /dev/null

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(STAMPS)/synth.sha: FORCE | setup
	$(call stamp,synth,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/libraries.tcl,$(RTL_FILES))

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(BUILD)/reports/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan: outline, pins, macros, taps and grid, scan swap
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/2_5_scan.odb

$(STAMPS)/2_1_floorplan.sha: FORCE | setup $(BUILD)/1_synth.v
	$(call stamp,2_1_floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SETUP))
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sha
	$(call openroad_stage,flow/floorplan.tcl,2_1_floorplan)

$(STAMPS)/2_2_pins.sha: FORCE | setup $(BUILD)/2_1_floorplan.odb
	$(call stamp,2_2_pins,$(BUILD)/2_1_floorplan.odb flow/pins.tcl $(FLOW_SETUP))
$(BUILD)/2_2_pins.odb: $(STAMPS)/2_2_pins.sha
	$(call openroad_stage,flow/pins.tcl,2_2_pins)

$(STAMPS)/2_3_macros.sha: FORCE | setup $(BUILD)/2_2_pins.odb
	$(call stamp,2_3_macros,$(BUILD)/2_2_pins.odb flow/macros.tcl $(FLOW_SETUP))
$(BUILD)/2_3_macros.odb: $(STAMPS)/2_3_macros.sha
	$(call openroad_stage,flow/macros.tcl,2_3_macros)

$(STAMPS)/2_4_power.sha: FORCE | setup $(BUILD)/2_3_macros.odb
	$(call stamp,2_4_power,$(BUILD)/2_3_macros.odb flow/power.tcl $(FLOW_SETUP))
$(BUILD)/2_4_power.odb: $(STAMPS)/2_4_power.sha
	$(call openroad_stage,flow/power.tcl,2_4_power)

$(STAMPS)/2_5_scan.sha: FORCE | setup $(BUILD)/2_4_power.odb
	$(call stamp,2_5_scan,$(BUILD)/2_4_power.odb flow/scan_swap.tcl flow/scan.tcl $(FLOW_SETUP))
$(BUILD)/2_5_scan.odb: $(STAMPS)/2_5_scan.sha
	$(call openroad_stage,flow/scan_swap.tcl,2_5_scan)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(BUILD)/3_place.odb

$(STAMPS)/3_1_place_gp.sha: FORCE | setup $(BUILD)/2_5_scan.odb
	$(call stamp,3_1_place_gp,$(BUILD)/2_5_scan.odb flow/place_global.tcl flow/scan.tcl flow/port_band.tcl $(FLOW_SDC) $(FLOW_SETUP))
$(BUILD)/3_1_place_gp.odb: $(STAMPS)/3_1_place_gp.sha
	$(call openroad_stage,flow/place_global.tcl,3_1_place_gp)

$(STAMPS)/3_place.sha: FORCE | setup $(BUILD)/3_1_place_gp.odb
	$(call stamp,3_place,$(BUILD)/3_1_place_gp.odb flow/place_detail.tcl flow/report.tcl $(FLOW_SDC) $(FLOW_SETUP),repair $(SKIP_REPAIR_TIMING))
$(BUILD)/3_place.odb: $(STAMPS)/3_place.sha
	$(call openroad_stage,flow/place_detail.tcl,3_place)

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

cts: $(BUILD)/4_cts.odb

$(STAMPS)/4_cts.sha: FORCE | setup $(BUILD)/3_place.odb
	$(call stamp,4_cts,$(BUILD)/3_place.odb flow/cts.tcl flow/clock.tcl flow/clock_groups.tcl flow/scan.tcl flow/hold.tcl flow/report.tcl flow/report_clock.tcl flow/settings_route.tcl $(FLOW_SDC) $(FLOW_SETUP))
$(BUILD)/4_cts.odb: $(STAMPS)/4_cts.sha
	$(call openroad_stage,flow/cts.tcl,4_cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

ROUTE_SETUP := flow/report.tcl flow/report_clock.tcl flow/settings_route.tcl $(FLOW_SDC) $(FLOW_SETUP)

route: $(BUILD)/5_2_route.odb

$(STAMPS)/5_1_grt.sha: FORCE | setup $(BUILD)/4_cts.odb
	$(call stamp,5_1_grt,$(BUILD)/4_cts.odb flow/route_global.tcl $(ROUTE_SETUP))
$(BUILD)/5_1_grt.odb: $(STAMPS)/5_1_grt.sha
	$(call openroad_stage,flow/route_global.tcl,5_1_grt)

$(STAMPS)/5_2_route.sha: FORCE | setup $(BUILD)/5_1_grt.odb
	$(call stamp,5_2_route,$(BUILD)/5_1_grt.odb flow/route_detail.tcl $(ROUTE_SETUP))
$(BUILD)/5_2_route.odb: $(STAMPS)/5_2_route.sha
	$(call openroad_stage,flow/route_detail.tcl,5_2_route)

# ----------------------------------------------------------------------------
# ECO, fill, final views and GDS
# ----------------------------------------------------------------------------

# The ECO stage repairs the last misses on the routed database; fill and the final views follow it
eco: $(BUILD)/5_5_clock.odb

# Extraction of the routed database, in a session of its own that saves no database, since
# extraction rewrites every wire in an order that the detailed router reads back broken
$(STAMPS)/5_3_eco_before.sha: FORCE | setup $(BUILD)/5_2_route.odb
	$(call stamp,5_3_eco_before,$(BUILD)/5_2_route.odb flow/eco_extract.tcl $(FLOW_SETUP))
$(BUILD)/5_3_eco_before.spef: $(STAMPS)/5_3_eco_before.sha
	$(OPENROAD) -exit -no_init flow/eco_extract.tcl > $(LOGS)/5_3_eco_before.log 2>&1 || { tail -20 $(LOGS)/5_3_eco_before.log; exit 1; }
	@grep -E '^(\[ERROR|Error)' $(LOGS)/5_3_eco_before.log && exit 1 || true
	@test -s $@

$(STAMPS)/5_3_eco_placed.sha: FORCE | setup $(BUILD)/5_2_route.odb $(BUILD)/5_3_eco_before.spef
	$(call stamp,5_3_eco_placed,$(BUILD)/5_2_route.odb $(BUILD)/5_3_eco_before.spef flow/eco.tcl flow/hold.tcl $(ROUTE_SETUP))
$(BUILD)/5_3_eco_placed.odb: $(STAMPS)/5_3_eco_placed.sha
	$(call openroad_stage,flow/eco.tcl,5_3_eco_placed)

# The repair's nets are routed alone on the wires of the detailed route. An attempt that stops at
# DRT-1231 or leaves markers lists the nets to route again, and the next attempt routes those alone
# on the wires of the last attempt that finished.
ECO_ROUTE_ATTEMPTS := 10

# The touched nets' route alone stopped in the first attempt on release 1.1's routed database after a
# repair at 800 ps: 1,850,604 markers after its first iteration and 5,699 connectivity breaks
# (runs/pass_2.rst). Extraction in the repair's session had reordered the kept wires, and it now has
# a session of its own (runs/eco_route_3.rst). As a stage of a full pass the touched nets' route
# ended its second attempt with no markers, repeated wire for wire, and the database passed sign-off
# (runs/eco_route_4.rst), so the stage routes the touched nets alone. ECO_WHOLE=1 routes every net
# again on the ECO's global route, as release 1.0's stage did.
ECO_WHOLE ?= 0

define eco_route
	@rm -f $(1)/$(2)_again.txt $(1)/$(2)_attempt.odb $(1)/reports/$(2)_drc_*.rpt $(1)/$(2).odb
	@for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	    log=$(1)/logs/$(2)_route_$$attempt.log; \
	    echo "eco: $(2) route attempt $$attempt"; \
	    BUILD_DIR=$(1) ECO_STAGE=$(2) ECO_ATTEMPT=$$attempt ECO_WHOLE=$(ECO_WHOLE) $(OPENROAD) -exit -no_init flow/eco_route.tcl > $$log 2>&1 \
	        && ! grep -qE '^(\[ERROR|Error)' $$log && break; \
	    grep "routed again in the next attempt" $$log || { tail -20 $$log; exit 1; }; \
	done
	@test -s $(1)/$(2).odb
endef

$(STAMPS)/5_3_eco.sha: FORCE | setup $(BUILD)/5_3_eco_placed.odb
	$(call stamp,5_3_eco,$(BUILD)/5_3_eco_placed.odb $(BUILD)/5_3_eco.guide $(BUILD)/5_3_eco_touched.txt flow/eco_route.tcl $(ROUTE_SETUP),whole $(ECO_WHOLE))
$(BUILD)/5_3_eco.odb: $(STAMPS)/5_3_eco.sha
	$(call eco_route,$(BUILD),5_3_eco)

# The ECO route repeated in a folder of its own from the same placed database and guides, with the
# wires of every net compared with the stage's
ECO_REPEAT := $(BUILD)/eco_repeat

eco-repeat: $(BUILD)/5_3_eco.odb
	@rm -rf $(ECO_REPEAT) && mkdir -p $(ECO_REPEAT)/logs $(ECO_REPEAT)/reports
	cp $(BUILD)/5_3_eco_placed.odb $(BUILD)/5_3_eco.guide $(BUILD)/5_3_eco_touched.txt $(ECO_REPEAT)/
	$(call eco_route,$(ECO_REPEAT),5_3_eco)
	BUILD_DIR=$(ECO_REPEAT) DIGEST_ODB=$(BUILD)/5_3_eco.odb DIGEST_OUT=$(ECO_REPEAT)/stage_wires.txt \
	    $(OPENROAD) -exit -no_init tests/eco/wire_digest.tcl > $(ECO_REPEAT)/logs/digest_stage.log 2>&1
	BUILD_DIR=$(ECO_REPEAT) DIGEST_ODB=$(ECO_REPEAT)/5_3_eco.odb DIGEST_OUT=$(ECO_REPEAT)/repeat_wires.txt \
	    $(OPENROAD) -exit -no_init tests/eco/wire_digest.tcl > $(ECO_REPEAT)/logs/digest_repeat.log 2>&1
	@test -s $(ECO_REPEAT)/stage_wires.txt && test -s $(ECO_REPEAT)/repeat_wires.txt
	@if cmp -s $(ECO_REPEAT)/stage_wires.txt $(ECO_REPEAT)/repeat_wires.txt; then \
	    echo "eco-repeat: pass the repeated route gave every net's wires as the stage did ($$(wc -l < $(ECO_REPEAT)/stage_wires.txt) nets)"; \
	else \
	    echo "eco-repeat: fail $$(diff $(ECO_REPEAT)/stage_wires.txt $(ECO_REPEAT)/repeat_wires.txt | grep -c '^<') nets differ"; exit 1; \
	fi

# Threshold swap on the ECO's route, which needs no routing
$(STAMPS)/5_4_vt.sha: FORCE | setup $(BUILD)/5_3_eco.odb
	$(call stamp,5_4_vt,$(BUILD)/5_3_eco.odb flow/eco_vt.tcl flow/swaps.tcl $(ROUTE_SETUP))
$(BUILD)/5_4_vt.odb: $(STAMPS)/5_4_vt.sha
	@rm -f $(BUILD)/5_4_vt_swaps.txt
	ECO_VT_STEP=find $(OPENROAD) -exit -no_init flow/eco_vt.tcl > $(LOGS)/5_4_vt_find.log 2>&1 \
	    || { tail -20 $(LOGS)/5_4_vt_find.log; exit 1; }
	@grep -E '^(\[ERROR|Error)' $(LOGS)/5_4_vt_find.log && exit 1 || true
	@test -f $(BUILD)/5_4_vt_swaps.txt
	ECO_VT_STEP=apply $(call openroad_stage,flow/eco_vt.tcl,5_4_vt)

# Clock cell swap on the routed database, judged on the extracted wires at SS as the clock-tree check
# judges them, with the same footprint so that no wire moves
$(STAMPS)/5_5_clock.sha: FORCE | setup $(BUILD)/5_4_vt.odb
	$(call stamp,5_5_clock,$(BUILD)/5_4_vt.odb $(BUILD)/5_4_vt_before.spef flow/eco_clock.tcl flow/clock_groups.tcl flow/scan.tcl flow/swaps.tcl constraints/mra_func.sdc $(ROUTE_SETUP))
$(BUILD)/5_5_clock.odb: $(STAMPS)/5_5_clock.sha
	@rm -f $(BUILD)/5_5_clock_swaps.txt
	TIMING_CORNERS=SS ECO_CLOCK_STEP=find $(OPENROAD) -exit -no_init flow/eco_clock.tcl > $(LOGS)/5_5_clock_find.log 2>&1 \
	    || { tail -20 $(LOGS)/5_5_clock_find.log; exit 1; }
	@grep -E '^(\[ERROR|Error)' $(LOGS)/5_5_clock_find.log && exit 1 || true
	@test -f $(BUILD)/5_5_clock_swaps.txt
	ECO_CLOCK_STEP=apply $(call openroad_stage,flow/eco_clock.tcl,5_5_clock)

final: $(BUILD)/6_final.odb

# ECO=0 starts the final views from the detailed route, without the ECO
ECO ?= 1
FINISH_FROM := $(if $(filter 1,$(ECO)),5_5_clock,5_2_route)

$(STAMPS)/6_final.sha: FORCE | setup $(BUILD)/$(FINISH_FROM).odb
	$(call stamp,6_final,$(BUILD)/$(FINISH_FROM).odb flow/finish.tcl $(ROUTE_SETUP),$(FINISH_FROM))
$(BUILD)/6_final.odb: $(STAMPS)/6_final.sha
	FINISH_FROM=$(FINISH_FROM) $(call openroad_stage,flow/finish.tcl,6_final)

KLAYOUT     ?= klayout
KLAYOUT_LYT := $(BUILD)/klayout.lyt
GDS_CELLS   := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_*.gds) \
               $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_*.gds) \
               $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_*.gds)

gds: $(BUILD)/6_final.gds

# The technology file names the LEFs relative to the DEF's folder, so it is made in the build folder.
# The register file macros have no layout of their own and stay empty cells in the GDS.
$(STAMPS)/6_gds.sha: FORCE | setup $(BUILD)/6_final.odb
	$(call stamp,6_gds,$(BUILD)/6_final.def $(GDS_CELLS))
$(BUILD)/6_final.gds: $(STAMPS)/6_gds.sha
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(KLAYOUT_LYT) \
	    --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	        $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	    --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/6_final.def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_LYT) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; rm -f $@; exit 1; }
	@! grep -q ERROR $(LOGS)/6_gds.log || { grep ERROR $(LOGS)/6_gds.log; rm -f $@; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------------
# Hand-off views, each read back by the tool that takes it
# ----------------------------------------------------------------------------

HANDOFF        := $(BUILD)/handoff
HANDOFF_WORK   := $(BUILD)/reports/handoff
HANDOFF_MODES  := func shift capture
HANDOFF_VIEWS  := mra.odb mra.def mra.gds mra.lef mra.v mra.spef mra_scan_chains.txt mra_north_pins.txt \
                  $(HANDOFF_MODES:%=mra_%.sdc) mra_SS.lib mra_TT.lib mra_FF.lib
HANDOFF_FLOW   := flow/handoff.tcl flow/port_latency.tcl flow/mode_sdc.tcl flow/scan_chains.tcl flow/pin_order.tcl \
                  flow/scan.tcl
HANDOFF_CHECKS := $(wildcard tests/handoff/*) tests/netlist/netlist.py tests/netlist/cell_models.py tests/scan/check_scan.py
TCLSH          ?= tclsh
STA            ?= sta

handoff: $(HANDOFF_WORK)/readback.txt

$(STAMPS)/handoff.sha: FORCE | setup $(BUILD)/6_final.gds
	$(call stamp,handoff,$(addprefix $(BUILD)/6_final.,odb def v spef gds) $(HANDOFF_FLOW) $(MODE_SDC) $(FLOW_SETUP))

# One OpenROAD session for each step, and for each mode and corner of the clock arrivals and the
# timing views, so that no corner sees another's delays
define handoff_session
	$(2) > $(LOGS)/handoff_$(1).log 2>&1 || { tail -20 $(LOGS)/handoff_$(1).log; exit 1; }; \
	! grep -E '^(\[ERROR|Error)' $(LOGS)/handoff_$(1).log
endef

$(HANDOFF_WORK)/views.txt: $(STAMPS)/handoff.sha
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(BUILD)/6_final.odb $(HANDOFF)/mra.odb
	cp $(BUILD)/6_final.gds $(HANDOFF)/mra.gds
	cp $(BUILD)/6_final.v $(HANDOFF)/mra.v
	cp $(BUILD)/6_final.spef $(HANDOFF)/mra.spef
	$(call handoff_session,views,TIMING_CORNERS=SS HANDOFF_STEP=views $(OPENROAD) -exit -no_init flow/handoff.tcl)
	@for mode in $(HANDOFF_MODES); do \
	    for corner in SS FF; do \
	        echo "handoff: clock arrivals of $$mode at $$corner"; \
	        $(call handoff_session,latency_$${mode}_$$corner,HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	            HANDOFF_LATENCY=$(HANDOFF_WORK)/latency_$${mode}_$$corner.txt HANDOFF_SLACKS=$(HANDOFF_WORK)/slack_$${mode}_$$corner.txt \
	            $(OPENROAD) -exit -no_init flow/port_latency.tcl) || exit 1; \
	    done; \
	    $(TCLSH) flow/mode_sdc.tcl $$mode constraints/mra_$$mode.sdc $(HANDOFF_WORK)/latency_$${mode}_SS.txt \
	        $(HANDOFF_WORK)/latency_$${mode}_FF.txt $(BUILD)/6_final.odb $(HANDOFF)/mra_$$mode.sdc || exit 1; \
	done
	@for corner in SS TT FF; do \
	    echo "handoff: timing view at $$corner"; \
	    $(call handoff_session,liberty_$$corner,TIMING_CORNERS=$$corner HANDOFF_STEP=liberty $(OPENROAD) -exit -no_init flow/handoff.tcl) \
	        || exit 1; \
	done
	@cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "handoff: $$view not written"; exit 1; }; done
	@(cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do \
	    printf '%-22s %12s %s\n' $$view $$(stat -c %s $$view) $$(sha1sum < $$view | cut -c1-40); done) > $@.new && mv $@.new $@
	@cat $@

# The read-back runs again when a view or a check changes, and a view that has gone missing since
# fails it
$(STAMPS)/handoff_readback.sha: FORCE | setup $(HANDOFF_WORK)/views.txt
	$(call stamp,handoff_readback,$(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) $(HANDOFF_CHECKS) 2> /dev/null)
$(HANDOFF_WORK)/readback.txt: $(STAMPS)/handoff_readback.sha
	@rm -f $@
	$(MAKE) --no-print-directory handoff-check
	cp $(HANDOFF_WORK)/check/result.txt $@

# ----------------------------------------------------------------------------
# Hand-off read-back
# ----------------------------------------------------------------------------

.PHONY: handoff-check handoff-bad

HANDOFF_DIR       ?= $(HANDOFF)
HANDOFF_CHECK_DIR ?= $(HANDOFF_WORK)/check
HANDOFF_REFERENCE ?= $(HANDOFF_WORK)
HANDOFF_PARTS     ?= views odb def gds chains pins sdc_func_SS sdc_func_FF sdc_shift_SS sdc_shift_FF \
                     sdc_capture_SS sdc_capture_FF liberty

# A part of the read-back, which writes one result line: its log and exit status go under the
# check's folder
define handoff_part
	$(if $(filter $(1),$(HANDOFF_PARTS)),@echo "handoff-check: $(1)"; \
	    { $(2); } > $(HANDOFF_CHECK_DIR)/$(1).log 2>&1; echo $$? > $(HANDOFF_CHECK_DIR)/$(1).rc; \
	    grep -E '^$(1): (FAIL|verdict)' $(HANDOFF_CHECK_DIR)/$(1).log || tail -5 $(HANDOFF_CHECK_DIR)/$(1).log)
endef

HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_REFERENCE=$(HANDOFF_REFERENCE)

handoff-check:
	@rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_part,views,missing=$$(for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$view || printf ' %s' $$view; done); \
	    if [ -n "$$missing" ]; then echo "views: fail missing or empty:$$missing"; else echo "views: pass all $(words $(HANDOFF_VIEWS)) views"; fi \
	    | tee $(HANDOFF_CHECK_DIR)/views.result | sed 's/^views: /views: verdict /'; test -z "$$missing")
	$(call handoff_part,odb,HANDOFF_VIEW=odb $(HANDOFF_ENV) $(OPENROAD) -exit -no_init tests/handoff/check_database.tcl)
	$(call handoff_part,def,HANDOFF_VIEW=def $(HANDOFF_ENV) $(OPENROAD) -exit -no_init tests/handoff/check_database.tcl)
	$(call handoff_part,gds,$(PYTHON_EXE) tests/handoff/check_gds.py --gds $(HANDOFF_DIR)/mra.gds --def $(HANDOFF_DIR)/mra.def \
	    --out $(HANDOFF_CHECK_DIR))
	$(call handoff_part,chains,$(PYTHON) tests/netlist/cell_models.py --out $(HANDOFF_CHECK_DIR)/asap7_cells.v && \
	    $(PYTHON) tests/handoff/check_chains.py --chains $(HANDOFF_DIR)/mra_scan_chains.txt --netlist $(HANDOFF_DIR)/mra.v \
	    --models $(HANDOFF_CHECK_DIR)/asap7_cells.v model/fakeregfile_128x64.sv --out $(HANDOFF_CHECK_DIR))
	$(call handoff_part,pins,$(PYTHON) tests/handoff/check_pins.py --pins $(HANDOFF_DIR)/mra_north_pins.txt \
	    --netlist $(HANDOFF_DIR)/mra.v --out $(HANDOFF_CHECK_DIR))
	$(call handoff_part,sdc_func_SS,HANDOFF_MODE=func HANDOFF_CORNER=SS $(HANDOFF_ENV) $(STA) -no_init -exit tests/handoff/check_sdc.tcl)
	$(call handoff_part,sdc_func_FF,HANDOFF_MODE=func HANDOFF_CORNER=FF $(HANDOFF_ENV) $(STA) -no_init -exit tests/handoff/check_sdc.tcl)
	$(call handoff_part,sdc_shift_SS,HANDOFF_MODE=shift HANDOFF_CORNER=SS $(HANDOFF_ENV) $(STA) -no_init -exit tests/handoff/check_sdc.tcl)
	$(call handoff_part,sdc_shift_FF,HANDOFF_MODE=shift HANDOFF_CORNER=FF $(HANDOFF_ENV) $(STA) -no_init -exit tests/handoff/check_sdc.tcl)
	$(call handoff_part,sdc_capture_SS,HANDOFF_MODE=capture HANDOFF_CORNER=SS $(HANDOFF_ENV) $(STA) -no_init -exit tests/handoff/check_sdc.tcl)
	$(call handoff_part,sdc_capture_FF,HANDOFF_MODE=capture HANDOFF_CORNER=FF $(HANDOFF_ENV) $(STA) -no_init -exit tests/handoff/check_sdc.tcl)
	$(call handoff_part,liberty,$(HANDOFF_ENV) $(STA) -no_init -exit tests/handoff/check_liberty.tcl)
	@failed=""; \
	for part in $(HANDOFF_PARTS); do \
	    cat $(HANDOFF_CHECK_DIR)/$$part.result 2>/dev/null || echo "$$part: fail no result"; \
	    { [ "$$(cat $(HANDOFF_CHECK_DIR)/$$part.rc 2>/dev/null)" = 0 ] && grep -qs "^$$part: pass" $(HANDOFF_CHECK_DIR)/$$part.result; } \
	        || failed="$$failed $$part"; \
	done > $(HANDOFF_CHECK_DIR)/parts.txt; \
	cat $(HANDOFF_CHECK_DIR)/parts.txt; \
	if [ -n "$$failed" ]; then echo "handoff-check: fail$$failed" | tee $(HANDOFF_CHECK_DIR)/result.txt; exit 1; fi; \
	echo "handoff-check: pass $(words $(HANDOFF_PARTS)) parts read back from $(HANDOFF_DIR)" | tee $(HANDOFF_CHECK_DIR)/result.txt

# Planted views beside links to the real ones, one fault for each part that reads them back. Each
# part must fail for its planted reason.
HANDOFF_BAD     := $(HANDOFF_WORK)/bad
HANDOFF_PLANT    = $(PYTHON) tests/handoff/plant_views.py
HANDOFF_PLANTED := views odb def gds chains pins sdc_func_SS sdc_shift_SS liberty

handoff-bad:
	@test -s $(HANDOFF_WORK)/views.txt || { echo "handoff-bad: no views in $(HANDOFF), make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views
	@for view in $(HANDOFF_VIEWS); do ln -s $(abspath $(HANDOFF))/$$view $(HANDOFF_BAD)/views/$$view; done
	@cd $(HANDOFF_BAD)/views && rm mra.lef mra.def mra.gds mra_scan_chains.txt mra_north_pins.txt mra_func.sdc \
	    mra_shift.sdc mra_FF.lib

# LEF left out, DEF and GDS cut short
	head -c 4000000 $(HANDOFF)/mra.def > $(HANDOFF_BAD)/views/mra.def
	head -c 1000000 $(HANDOFF)/mra.gds > $(HANDOFF_BAD)/views/mra.gds

# Two neighbours swapped in a chain and on the north edge, link byte 5's last bit and write byte 5's first
	$(HANDOFF_PLANT) chains --chain 5 --position 10 --source $(HANDOFF)/mra_scan_chains.txt \
	    --out $(HANDOFF_BAD)/views/mra_scan_chains.txt
	$(HANDOFF_PLANT) pins --first 'link_flit[47]' --second 'line_data[40]' --source $(HANDOFF)/mra_north_pins.txt \
	    --out $(HANDOFF_BAD)/views/mra_north_pins.txt

# One port delay 5 ps off, a file of the tool installation sourced, a fast view with the slow delays
	$(HANDOFF_PLANT) delay --ports 'link_flit[*]' --change 5 --source $(HANDOFF)/mra_func.sdc --out $(HANDOFF_BAD)/views/mra_func.sdc
	$(HANDOFF_PLANT) source --file /opt/signoff/sdc.tcl --source $(HANDOFF)/mra_shift.sdc --out $(HANDOFF_BAD)/views/mra_shift.sdc
	$(HANDOFF_PLANT) liberty --slow $(HANDOFF)/mra_SS.lib --fast $(HANDOFF)/mra_FF.lib --out $(HANDOFF_BAD)/views/mra_FF.lib

	-@$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_BAD)/views HANDOFF_CHECK_DIR=$(HANDOFF_BAD)/check \
	    HANDOFF_PARTS='$(HANDOFF_PLANTED)'; echo $$? > $(HANDOFF_BAD)/check.rc
	@status=0; \
	for planted in 'views:missing or empty: mra.lef$$' \
	               'odb:mra.lef not found' \
	               'def:OpenROAD cannot read mra.def' \
	               'gds:KLayout cannot read mra.gds' \
	               'chains:chain 5 differs from the netlist at position 10' \
	               "pins:pin [0-9]+ is line_data\[40\], not in the hub's order, which puts link_flit\[47\] there" \
	               "sdc_func_SS:port slacks differ from the committed constraints', such as link_flit" \
	               'sdc_shift_SS:depends on a session: source' \
	               'liberty:insertion is not slowest at SS and fastest at FF'; do \
	    part=$${planted%%:*}; reason=$${planted#*:}; \
	    if grep -Eqs "^$$part: fail .*$$reason" $(HANDOFF_BAD)/check/$$part.result; then \
	        echo "handoff-bad: $$part failed as planted: $$(cut -d' ' -f3- $(HANDOFF_BAD)/check/$$part.result)"; \
	    else \
	        echo "handoff-bad: $$part did not fail as planted: $$(cat $(HANDOFF_BAD)/check/$$part.result 2>/dev/null || echo no result)"; \
	        status=1; \
	    fi; \
	done; \
	[ "$$(cat $(HANDOFF_BAD)/check.rc)" != 0 ] || { echo "handoff-bad: handoff-check passed the planted views"; status=1; }; \
	[ $$status = 0 ] && echo "handoff-bad: pass every planted view failed its read-back" | tee $(HANDOFF_BAD)/result.txt \
	    || { echo "handoff-bad: fail" | tee $(HANDOFF_BAD)/result.txt; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# What CI runs: the bench with mutants, the equivalence proofs of the restructured units and their
# planted failures, the planted macro gate faults of the OCC edge count, the flow through global
# placement with its own checks and the floorplan targets, their planted failures, and early
# sign-off on that placement
ci: ci-bench proof proof-bad occ-edge-bad ci-flow check-floorplan-bad check-floorplan-walk-bad check-floorplan-gate-bad ci-early

# The goals are judged by make signoff only, since the die area goal needs a layout that CI does not
# build, and the goals check fails on a figure that the run did not measure
ci-bench: bench-skid
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci_bench

ci-early: ci-flow
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/3_1_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/ci_early

ci-flow: $(BUILD)/3_1_place_gp.odb
	CHECK_ODB=$(BUILD)/3_1_place_gp.odb $(OPENROAD) -exit -no_init flow/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks.log
	@grep -q '^ci: pass' $(LOGS)/ci_checks.log
	CHECK_ODB=$(BUILD)/3_1_place_gp.odb $(OPENROAD) -exit -no_init tests/floorplan/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	@grep -q '^floorplan: pass' $(LOGS)/check_floorplan.log

check-floorplan: $(BUILD)/3_place.odb
	CHECK_ODB=$(BUILD)/3_place.odb CHECK_LEGAL=1 $(OPENROAD) -exit -no_init flow/ci_checks.tcl 2>&1 | tee $(LOGS)/place_checks.log
	@grep -q '^ci: pass' $(LOGS)/place_checks.log
	CHECK_ODB=$(BUILD)/3_place.odb $(OPENROAD) -exit -no_init tests/floorplan/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	@grep -q '^floorplan: pass' $(LOGS)/check_floorplan.log

# The floorplan check must fail on a placement with one link port register 40 um below the north edge
check-floorplan-bad: $(BUILD)/3_1_place_gp.odb
	@mkdir -p $(BUILD)/reports/plant
	CHECK_ODB=$(BUILD)/3_1_place_gp.odb PLANT_ODB=$(BUILD)/reports/plant/band.odb \
	    $(OPENROAD) -exit -no_init tests/cases/plant_band.tcl > $(LOGS)/plant_band.log 2>&1 || { tail -20 $(LOGS)/plant_band.log; exit 1; }
	CHECK_ODB=$(BUILD)/reports/plant/band.odb $(OPENROAD) -exit -no_init tests/floorplan/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_bad.log 2>&1 || true
	@grep -q '^floorplan: FAIL rx port register .* stands 40.0 um below the north edge' $(LOGS)/check_floorplan_bad.log && \
	    grep -q '^floorplan: fail' $(LOGS)/check_floorplan_bad.log || \
	    { tail -20 $(LOGS)/check_floorplan_bad.log; echo "check-floorplan-bad: the check did not fail as planted"; exit 1; }
	@echo "check-floorplan-bad: pass the check failed as planted: $$(grep -m 1 'below the north edge' $(LOGS)/check_floorplan_bad.log)"

# The floorplan check must fail when the flow's port_registers leaves out one rx register
check-floorplan-walk-bad: $(BUILD)/3_1_place_gp.odb
	@mkdir -p $(LOGS)
	CHECK_ODB=$(BUILD)/3_1_place_gp.odb CHECK_PLANT=tests/cases/plant_port_registers.tcl \
	    $(OPENROAD) -exit -no_init tests/floorplan/check_floorplan.tcl > $(LOGS)/check_floorplan_walk_bad.log 2>&1 || true
	@name=$$(sed -n 's/^plant: port_registers leaves out //p' $(LOGS)/check_floorplan_walk_bad.log | head -n 1); \
	    [ -n "$$name" ] && \
	    grep -qF "floorplan: FAIL rx port register $$name found by the walk, not by port_registers" $(LOGS)/check_floorplan_walk_bad.log && \
	    grep -q '^floorplan: fail' $(LOGS)/check_floorplan_walk_bad.log || \
	    { tail -20 $(LOGS)/check_floorplan_walk_bad.log; echo "check-floorplan-walk-bad: the check did not fail as planted"; exit 1; }
	@echo "check-floorplan-walk-bad: pass the check failed as planted: $$(grep -m 1 'not by port_registers' $(LOGS)/check_floorplan_walk_bad.log)"

# The floorplan check must fail on a placement with one macro gate's test enable on scan_en and
# another macro gate weakened to ICGx2
check-floorplan-gate-bad: $(BUILD)/3_1_place_gp.odb
	@mkdir -p $(BUILD)/reports/plant
	CHECK_ODB=$(BUILD)/3_1_place_gp.odb PLANT_ODB=$(BUILD)/reports/plant/macro_gate.odb \
	    $(OPENROAD) -exit -no_init tests/cases/plant_macro_gate.tcl > $(LOGS)/plant_macro_gate.log 2>&1 || { tail -20 $(LOGS)/plant_macro_gate.log; exit 1; }
	CHECK_ODB=$(BUILD)/reports/plant/macro_gate.odb $(OPENROAD) -exit -no_init tests/floorplan/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_gate_bad.log 2>&1 || true
	@grep -q '^floorplan: FAIL macro gate .* test enable is scan_en, not test_mode' $(LOGS)/check_floorplan_gate_bad.log && \
	    grep -q '^floorplan: FAIL macro gate .* is ICGx2_ASAP7_75t_L, weaker than ICGx5' $(LOGS)/check_floorplan_gate_bad.log && \
	    grep -q '^floorplan: fail' $(LOGS)/check_floorplan_gate_bad.log || \
	    { tail -20 $(LOGS)/check_floorplan_gate_bad.log; echo "check-floorplan-gate-bad: the check did not fail as planted"; exit 1; }
	@echo "check-floorplan-gate-bad: pass the check failed as planted: $$(grep -m 1 'not test_mode' $(LOGS)/check_floorplan_gate_bad.log); $$(grep -m 1 'weaker than ICGx5' $(LOGS)/check_floorplan_gate_bad.log)"

early: $(BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

# Layout picture of the routed block, committed as doc/mra_routed.png
picture: $(BUILD)/6_final.odb
	PICTURE_ODB=$(BUILD)/6_final.odb PICTURE_DATA=$(BUILD)/reports/picture.txt \
	    $(OPENROAD) -exit -no_init flow/picture_data.tcl > $(LOGS)/picture_data.log 2>&1 || { tail -20 $(LOGS)/picture_data.log; exit 1; }
	@grep -E '^(\[ERROR|Error)' $(LOGS)/picture_data.log && exit 1 || true
	PICTURE_DATA=$(BUILD)/reports/picture.txt PICTURE_PNG=doc/mra_routed.png PICTURE_WIDTH=1000 PICTURE_HEIGHT=440 \
	    $(PYTHON_EXE) flow/picture.py > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	@test -s doc/mra_routed.png

# Hold delay cells on paths with less than 25 ps of setup slack at SS in func, on the final database
# and its extracted wires, for the run record
.PHONY: hold-on-setup
hold-on-setup: handoff
	TIMING_CORNERS=SS HOLD_ODB=$(BUILD)/6_final.odb HOLD_SPEF=$(HANDOFF)/mra.spef \
	    $(OPENROAD) -exit -no_init runs/hold_on_setup.tcl > $(LOGS)/hold_on_setup.log 2>&1 || { tail -20 $(LOGS)/hold_on_setup.log; exit 1; }
	@grep -E '^(\[ERROR|Error)' $(LOGS)/hold_on_setup.log && exit 1 || true
	@grep '^hold_on_setup:' $(LOGS)/hold_on_setup.log | tee $(BUILD)/reports/hold_on_setup.txt | head -40
	@grep -q '^hold_on_setup: [0-9]* hold delay cells' $(BUILD)/reports/hold_on_setup.txt

# The tree stage's group report on the final database and its extracted wires, for the run record
.PHONY: final-clock-groups
final-clock-groups: handoff
	TIMING_CORNERS=SS GROUPS_ODB=$(BUILD)/6_final.odb GROUPS_SPEF=$(HANDOFF)/mra.spef \
	    $(OPENROAD) -exit -no_init runs/final_clock_groups.tcl > $(LOGS)/final_clock_groups.log 2>&1 || { tail -20 $(LOGS)/final_clock_groups.log; exit 1; }
	@grep -E '^(\[ERROR|Error)' $(LOGS)/final_clock_groups.log && exit 1 || true
	@cat $(BUILD)/reports/6_final_extracted_clock_groups.txt
	@test -s $(BUILD)/reports/6_final_extracted_groups.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The project's own checks of what the sign-off command does not measure, on the final views
OWN_CHECKS := check-scan check-occ check-latency check-xprop check-clock-tree check-cells check-layers

# Every step runs to its verdict. The command's verdict and each own check's result are printed at
# the end. The target fails on a failed command, and on an own check that fails without a row of its
# name in the pending list or passes with one.
PENDING ?= tb/pending

signoff: handoff
	@mkdir -p build/checks
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(LEVEL); echo $$? > build/checks/signoff.rc
	-$(MAKE) -k $(OWN_CHECKS)
	@$(MAKE) --no-print-directory signoff-verdict

# A later ECO's own checks get rows of their own in the pending list, such as eco2-scan
VERDICT_DIR    ?= build/checks
VERDICT_PREFIX ?=

signoff-verdict:
	@echo "signoff: $(VERDICT_DIR) command exit status $$(cat $(VERDICT_DIR)/signoff.rc 2>/dev/null || echo missing)"
	@cat $(VERDICT_DIR)/*/result.txt 2>/dev/null || true
	@test "$$(cat $(VERDICT_DIR)/signoff.rc 2>/dev/null)" = 0
	@open=""; \
	for check in $(patsubst check-%,%,$(OWN_CHECKS)); do \
	    listed=0; grep -qs "^$(VERDICT_PREFIX)$$check[[:space:]]" $(PENDING) && listed=1; \
	    if grep -qs "^$$check: pass" $(VERDICT_DIR)/$$check/result.txt; then \
	        [ $$listed = 0 ] || { echo "signoff: $(VERDICT_PREFIX)$$check passes but has a row in $(PENDING)"; exit 1; }; \
	    else \
	        [ $$listed = 1 ] || { echo "signoff: $(VERDICT_PREFIX)$$check did not pass"; exit 1; }; \
	        open="$$open $(VERDICT_PREFIX)$$check"; \
	    fi; \
	done; \
	echo "signoff: $(VERDICT_DIR) own checks open:$${open:- none}"

# Planted cases of the verdict on the present results, which need clock-tree failed and scan passed:
# the row of clock-tree dropped from the pending list, and a row for scan added
signoff-verdict-bad:
	@mkdir -p build/checks/verdict
	@grep -qs "^scan: pass" build/checks/scan/result.txt && ! grep -qs "^clock-tree: pass" build/checks/clock-tree/result.txt \
	    || { echo "verdict: the planted cases need scan passed and clock-tree failed"; exit 1; }
	@grep -v "^clock-tree[[:space:]]" $(PENDING) > build/checks/verdict/pending_dropped
	@{ cat $(PENDING); echo "scan                           planted row"; } > build/checks/verdict/pending_added
	@! $(MAKE) --no-print-directory signoff-verdict PENDING=build/checks/verdict/pending_dropped > build/checks/verdict/dropped.log 2>&1
	@grep -q "clock-tree did not pass" build/checks/verdict/dropped.log
	@! $(MAKE) --no-print-directory signoff-verdict PENDING=build/checks/verdict/pending_added > build/checks/verdict/added.log 2>&1
	@grep -q "scan passes but has a row" build/checks/verdict/added.log
	@echo "verdict: both planted cases failed as planted"

# ----------------------------------------------------------------------------
# Releases 1.0, 1.1 and 2.0
# ----------------------------------------------------------------------------

# Releases 1.0 and 1.1 stay frozen in their release commit, whose make signoff builds release 1.0
# from RTL and ECO 1 on its final database. The commit is checked out into a worktree under build/
# and built there, with its own build folder. RELEASE_GOAL=synth stops after release 1.0's synthesis.
RELEASE_COMMIT := 93a5807c473fb1d40218600e49cce0607fcc9559
RELEASE        := build/release_1.1
RELEASE_GOAL   ?= signoff
RELEASE_BUILT  := $(RELEASE)/build/mra_eco1/handoff/mra.lef
RELEASE_LEF    ?= tests/handoff/release_1_1.lef
RELEASE_RUN    ?= release_1.1_full

release-1.1:
	@if [ ! -e $(RELEASE)/.git ]; then git worktree prune && git worktree add --detach $(RELEASE) $(RELEASE_COMMIT); fi
	@test "$$(git -C $(RELEASE) rev-parse HEAD)" = $(RELEASE_COMMIT) || { echo "release-1.1: $(RELEASE) is not at $(RELEASE_COMMIT)"; exit 1; }
	@test -z "$$(git -C $(RELEASE) status --porcelain --untracked-files=no)" || { echo "release-1.1: $(RELEASE) holds changes"; exit 1; }
	$(MAKE) -C $(RELEASE) $(RELEASE_GOAL)

# Release 1.1's abstract view is committed as a generated reference, so that a clone compares
# against it without building the worktree. This writes it from the worktree's hand-off, and the
# compare target below checks a later rebuild against the committed copy.
release-1.1-abstract:
	@test -s $(RELEASE_BUILT) || { echo "release-1.1-abstract: fail $(RELEASE_BUILT) not found, make release-1.1 first"; exit 1; }
	@{ echo "# release_1_1.lef : abstract view of release 1.1, commit $(RELEASE_COMMIT)"; \
	   echo "# Generated by make release-1.1-abstract from make release-1.1's hand-off view, run $(RELEASE_RUN)"; \
	   cat $(RELEASE_BUILT); } > $(RELEASE_LEF)
	@echo "release-1.1-abstract: wrote $(RELEASE_LEF) from $(RELEASE_BUILT)"

release-1.1-abstract-compare:
	@test -s $(RELEASE_BUILT) || { echo "release-1.1-abstract-compare: fail $(RELEASE_BUILT) not found, make release-1.1 first"; exit 1; }
	@$(PYTHON) tests/handoff/compare_lef.py $(RELEASE_LEF) $(RELEASE_BUILT)

# Release 2.0, the signed-off release of the 1.25 GHz grade, stays frozen in its release commit in
# the same way. Its make signoff builds it from RTL to the sign-off command's verdict in a worktree
# under build/, and its power check gives the figures that release 2.1 is measured against.
RELEASE_2_0_COMMIT := 696989c604096e4d2b30172fdb67ccf44889a3fa
RELEASE_2_0        := build/release_2.0
RELEASE_2_0_GOAL   ?= signoff

release-2.0:
	@if [ ! -e $(RELEASE_2_0)/.git ]; then git worktree prune && git worktree add --detach $(RELEASE_2_0) $(RELEASE_2_0_COMMIT); fi
	@test "$$(git -C $(RELEASE_2_0) rev-parse HEAD)" = $(RELEASE_2_0_COMMIT) || { echo "release-2.0: $(RELEASE_2_0) is not at $(RELEASE_2_0_COMMIT)"; exit 1; }
	@test -z "$$(git -C $(RELEASE_2_0) status --porcelain --untracked-files=no)" || { echo "release-2.0: $(RELEASE_2_0) holds changes"; exit 1; }
	$(MAKE) -C $(RELEASE_2_0) $(RELEASE_2_0_GOAL)

# The abstract view must equal release 1.1's
abstract-compare: handoff
	@test -s $(RELEASE_LEF) || { echo "abstract-compare: fail $(RELEASE_LEF) not found"; exit 1; }
	@$(PYTHON) tests/handoff/compare_lef.py $(RELEASE_LEF) $(HANDOFF)/mra.lef > $(BUILD)/reports/abstract_compare.txt; \
	    status=$$?; cat $(BUILD)/reports/abstract_compare.txt; exit $$status

# The comparison must fail on a view whose csr_req pin moved by one track
abstract-compare-bad: handoff
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); start = text.index("PIN csr_req\n"); \
	    print(text[:start] + re.sub(r"RECT +(\S+) (\S+)", lambda m: f"RECT {m[1]} {float(m[2]) + 0.192:.3f}", text[start:], count=1), end="")' \
	    $(HANDOFF)/mra.lef > $(BUILD)/reports/abstract_bad.lef
	@! cmp -s $(HANDOFF)/mra.lef $(BUILD)/reports/abstract_bad.lef || { echo "abstract-compare-bad: fault not planted"; exit 1; }
	@! $(PYTHON) tests/handoff/compare_lef.py $(HANDOFF)/mra.lef $(BUILD)/reports/abstract_bad.lef > $(BUILD)/reports/abstract_bad.txt
	@grep -q "fail 1 differences, such as pin csr_req differs" $(BUILD)/reports/abstract_bad.txt && \
	    echo "abstract-compare-bad: pass the comparison failed as planted: $$(cat $(BUILD)/reports/abstract_bad.txt)"

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

BENCH_OUT      ?= build/signoff/bench
SKID_DIR       ?= build/bench_skid
SKID_BAD_DIR   ?= build/bench_skid_bad
SKID_JOBS      ?= 2
SKID_BAD_RUN   ?= +test=hazard +seed=4
BENCH_FILES     = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_PERIOD    = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

bench: bench-skid
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BENCH_OUT)

# The bench with the skid select check bound into mra_apply: folder, apply source
define skid_build
	@rm -rf $(1) && mkdir -p $(1)
	@$(PYTHON) tests/netlist/cell_models.py --out $(1)/asap7_cells.v > $(1)/models.log 2>&1 || { cat $(1)/models.log; exit 1; }
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j $(SKID_JOBS) --x-initial unique --x-assign unique \
	    -Wno-fatal -Wno-lint -Wno-style --top-module mra_tb -Mdir $(1)/obj -o bench $(1)/asap7_cells.v \
	    model/fakeregfile_128x64.sv $(filter-out rtl/mra_apply.sv,$(RTL_FILES)) $(2) $(BENCH_FILES) \
	    tb/mra_skid_check.sv > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# The runs listed in a file, one a line: folder, list. A run passes on BENCH PASS with no error and no
# failed assertion, and with the check seen at work.
define skid_runs
	@(failed=0; while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); log=$(1)/run.$$name.log; \
	    timeout 120 $(1)/obj/bench $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	    if [ $$status = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q -E 'BENCH (FAIL|ERROR)|%Error' $$log \
	        && grep -q -E 'skid select copies compared at [1-9]' $$log; then \
	        echo "bench-skid: pass $$name, $$(grep -o -E 'compared at [0-9]+' $$log) fab_clk edges"; \
	    else echo "bench-skid: FAIL $$name (exit $$status), see $$log"; failed=1; fi; \
	done < $(2); exit $$failed)
endef

# Every run of the bench with the skid select check
bench-skid:
	$(call skid_build,$(SKID_DIR),rtl/mra_apply.sv)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
	    > $(SKID_DIR)/runs.txt
	$(call skid_runs,$(SKID_DIR),$(SKID_DIR)/runs.txt)

# The surviving mutant of the sign-off draw as its mutant runs see it, with the copies reset to 1 and
# the design's own assertions left out. The check must stop the run.
bench-skid-bad:
	@rm -rf $(SKID_BAD_DIR) && mkdir -p $(SKID_BAD_DIR)
	@sed -e "s/skid_select\[k\] <= 1'b0;/skid_select[k] <= 1'b1;/" -e '/^ *assert (/d' rtl/mra_apply.sv \
	    > $(SKID_BAD_DIR)/mra_apply_mutant.sv
	@grep -q "skid_select\[k\] <= 1'b1;" $(SKID_BAD_DIR)/mra_apply_mutant.sv && \
	    ! grep -q 'assert (' $(SKID_BAD_DIR)/mra_apply_mutant.sv || { echo "bench-skid-bad: FAIL mutant not planted"; exit 1; }
	$(call skid_build,$(SKID_BAD_DIR)/sim,$(SKID_BAD_DIR)/mra_apply_mutant.sv)
	@echo '$(SKID_BAD_RUN)' > $(SKID_BAD_DIR)/runs.txt
	-$(call skid_runs,$(SKID_BAD_DIR)/sim,$(SKID_BAD_DIR)/runs.txt) > $(SKID_BAD_DIR)/check.log 2>&1
	@reason=$$(cat $(SKID_BAD_DIR)/sim/run.*.log | grep -m 1 'BENCH ERROR.*skid select copies'); \
	if grep -q '^bench-skid: FAIL' $(SKID_BAD_DIR)/check.log && [ -n "$$reason" ]; then \
	    echo "bench-skid-bad: pass check failed as planted: $${reason#BENCH ERROR }"; \
	else echo "bench-skid-bad: FAIL check did not fail as planted: $$(cat $(SKID_BAD_DIR)/check.log)"; exit 1; fi

include model/Makefile.inc
include tests/proof/Makefile.inc
include tests/Makefile.inc
include tests/physical/Makefile.inc
include tests/occ/Makefile.inc

clean:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.sdc $(STAMPS) $(BUILD)/reports $(BUILD)/lib

FORCE:
