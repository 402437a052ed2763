# ==============================================================================
# Makefile  Build stages of the capoeira_cr block
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD    ?= build
THREADS  ?= 8
OPENROAD ?= openroad

export BUILD_DIR   := $(abspath $(BUILD))
export MACRO_VIEWS := $(BUILD_DIR)/macros

SRAM_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 \
             sky130_sram_1kbyte_1rw1r_8x1024_8 \
             sky130_sram_1kbyte_1rw1r_32x256_8
VIEWS      = $(foreach name,$(SRAM_NAMES),$(MACRO_VIEWS)/$(name).lef $(MACRO_VIEWS)/$(name).lib)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(BUILD_DIR)/orfs \
       BUILD_DIR=$(BUILD_DIR)
ORFS_RESULTS = $(BUILD_DIR)/orfs/results/sky130hd/capoeira_cr/base
ORFS_REPORTS = $(BUILD_DIR)/orfs/reports/sky130hd/capoeira_cr/base

.PHONY: all macro-views views views-base views-flight handoff-views synth floorplan pdn place repair cts groute droute post post2 post3 final eco eco-changes \
        check-floorplan route-budget clean image \
        clock-report hold-buffer-area flight-report power-sources signoff signoff-base signoff-flight scan-sim four-state idle-power
all: final

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------
# A stage runs again only when the content of its inputs changes. Its key is a
# hash over its own files and the key of the stage before it. A stage also
# fails when the constraints name an object that does not exist.
# Each stage keeps its database, key, log and reports in build/STAGE/.
# $(1) stage, $(2) input files, $(3) previous stage, $(4) command
define stage
	@mkdir -p $(BUILD_DIR)/$(1)
	@key=$$(cat $(2) $(if $(3),$(BUILD_DIR)/$(3)/$(3).key) | sha256sum | cut -c1-16); \
	if [ -f $(BUILD_DIR)/$(1)/$(1).key ] && [ "$$key" = "$$(cat $(BUILD_DIR)/$(1)/$(1).key)" ]; then \
	    echo "$(1): inputs unchanged ($$key)"; \
	else \
	    rm -f $(BUILD_DIR)/$(1)/$(1).key; \
	    echo "$(1): running ($$key)"; \
	    ( $(4) ) 2>&1 | tee $(BUILD_DIR)/$(1)/$(1).log && \
	    ! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$' $(BUILD_DIR)/$(1)/$(1).log && \
	    echo $$key > $(BUILD_DIR)/$(1)/$(1).key; \
	fi
endef

OPENROAD_RUN = $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------
# Each copy is replaced only when its content changes, so that the stage keys
# stay put across runs.
macro-views:
	@mkdir -p $(MACRO_VIEWS)
	@for name in $(SRAM_NAMES); do \
	    sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' \
	        $(SRAM_DIR)/lef/$$name.lef > $(MACRO_VIEWS)/$$name.lef.new; \
	    sed -e '/^ *max_transition *: *0\.04 *;/d' \
	        $(SRAM_DIR)/lib/$${name}_TT_1p8V_25C.lib > $(MACRO_VIEWS)/$$name.lib.new; \
	    for view in lef lib; do \
	        cmp -s $(MACRO_VIEWS)/$$name.$$view.new $(MACRO_VIEWS)/$$name.$$view \
	            && rm $(MACRO_VIEWS)/$$name.$$view.new \
	            || mv $(MACRO_VIEWS)/$$name.$$view.new $(MACRO_VIEWS)/$$name.$$view; \
	    done; \
	done

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
RTL_FILES = $(sort $(wildcard rtl/*.sv))

synth: macro-views
	$(call stage,synth,$(RTL_FILES) flow/config.mk $(VIEWS),,\
	    $(ORFS) clean_synth && $(ORFS) $(ORFS_RESULTS)/1_2_yosys.v && \
	    cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/synth/synth.v && \
	    cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD_DIR)/synth/synth_stat.txt)

# ------------------------------------------------------------------------------
# Physical stages
# ------------------------------------------------------------------------------
SETUP = flow/setup.tcl $(sort $(wildcard constraints/*.sdc)) $(VIEWS)

floorplan: synth
	$(call stage,floorplan,flow/floorplan.tcl flow/scan_replace.tcl $(SETUP),synth,\
	    $(OPENROAD_RUN) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,flow/pdn.tcl $(SETUP),floorplan,\
	    $(OPENROAD_RUN) flow/pdn.tcl)

place: pdn
	$(call stage,place,flow/place.tcl flow/scan_stitch.tcl $(SETUP),pdn,\
	    $(OPENROAD_RUN) flow/place.tcl)

repair: place
	$(call stage,repair,flow/repair.tcl $(SETUP),place,\
	    $(OPENROAD_RUN) flow/repair.tcl)

cts: repair
	$(call stage,cts,flow/cts.tcl $(SETUP),repair,\
	    $(OPENROAD_RUN) flow/cts.tcl)

groute: cts
	$(call stage,groute,flow/groute.tcl $(SETUP),cts,\
	    $(OPENROAD_RUN) flow/groute.tcl)

droute: groute
	$(call stage,droute,flow/droute.tcl $(SETUP),groute,\
	    $(OPENROAD_RUN) flow/droute.tcl)

# Repair of slew, load and timing on extracted parasitics, with an
# incremental route of the nets it touches and antenna rounds.
post: droute
	$(call stage,post,flow/extract.tcl flow/post_route.tcl $(SETUP),droute,\
	    $(OPENROAD_RUN) flow/extract.tcl && $(OPENROAD_RUN) flow/post_route.tcl)

# A second pass repairs what the first pass's new wires and antenna diodes
# broke, on parasitics extracted again with the sign-off's corner rules.
post2: post
	$(call stage,post2,flow/extract_corner.tcl flow/post_route.tcl flow/post_route2.tcl $(SETUP),post,\
	    export POST_INPUT=post POST_STAGE=post2 POST_PASS_TCL=flow/post_route2.tcl && \
	    EXTRACT_RULES=max $(OPENROAD_RUN) flow/extract_corner.tcl && \
	    EXTRACT_RULES=min $(OPENROAD_RUN) flow/extract_corner.tcl && \
	    $(OPENROAD_RUN) flow/post_route.tcl)

# A third pass repairs what the second pass's reroute broke, on parasitics
# extracted from its wires.
post3: post2
	$(call stage,post3,flow/extract_corner.tcl flow/post_route.tcl flow/post_route2.tcl flow/post_route3.tcl flow/stuck_nets.tcl $(SETUP),post2,\
	    export POST_INPUT=post2 POST_STAGE=post3 POST_PASS_TCL=flow/post_route3.tcl && \
	    EXTRACT_RULES=max $(OPENROAD_RUN) flow/extract_corner.tcl && \
	    EXTRACT_RULES=min $(OPENROAD_RUN) flow/extract_corner.tcl && \
	    $(OPENROAD_RUN) flow/post_route.tcl)

final: post3
	$(call stage,final,flow/final.tcl flow/pin_patches.tcl scripts/write_gds.sh $(SETUP),post3,\
	    $(OPENROAD_RUN) flow/final.tcl && scripts/write_gds.sh)

# ------------------------------------------------------------------------------
# Flight revision
# ------------------------------------------------------------------------------
# Timing ECO on the routed base. It reads the base's sign-off parasitics, so
# the base sign-off runs first. It runs in three passes with an extraction
# before each later pass.
eco: final
	$(call stage,eco,eco/flight_eco.tcl eco/long_nets.tcl flow/stuck_nets.tcl flow/pin_patches.tcl flow/extract_corner.tcl $(SETUP) \
	    $(sort $(wildcard constraints/capoeira_cr_flight.*.sdc)),final,\
	    export POST_STAGE=eco && \
	    ECO_PASS=1 $(OPENROAD_RUN) eco/flight_eco.tcl && \
	    POST_INPUT=eco1 EXTRACT_RULES=max $(OPENROAD_RUN) flow/extract_corner.tcl && \
	    POST_INPUT=eco1 EXTRACT_RULES=min $(OPENROAD_RUN) flow/extract_corner.tcl && \
	    ECO_PASS=2 $(OPENROAD_RUN) eco/flight_eco.tcl && \
	    POST_INPUT=eco2 EXTRACT_RULES=max $(OPENROAD_RUN) flow/extract_corner.tcl && \
	    POST_INPUT=eco2 EXTRACT_RULES=min $(OPENROAD_RUN) flow/extract_corner.tcl && \
	    ECO_PASS=3 $(OPENROAD_RUN) eco/flight_eco.tcl)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
views: views-base views-flight

views-base: final
	THREADS=$(THREADS) OPENROAD=$(OPENROAD) flow/views.sh base

views-flight: eco
	THREADS=$(THREADS) OPENROAD=$(OPENROAD) flow/views.sh flight

handoff-views: views

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
CHECK_DB ?= $(BUILD_DIR)/place/place.odb

check-floorplan:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Nets across each gap of the macro rows against its vertical tracks.
route-budget:
	@mkdir -p $(CHECKS)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit scripts/route_budget.tcl | tee $(CHECKS)/route_budget.log

# Own checks of the targets that the sign-off command does not measure. Each
# prints NAME PASS or NAME FAIL, exits 1 on a failure and keeps its log in
# build/checks/.
REPORT_STAGE ?= final
CHECKS       := $(BUILD_DIR)/checks
CHECK_RUN     = $(OPENROAD) -threads 4 -no_init -no_splash -exit

clock-report:
	@mkdir -p $(CHECKS)
	status=0; \
	for corner in slow fast; do \
	    CLOCK_STAGE=$(REPORT_STAGE) CLOCK_CORNER=$$corner $(CHECK_RUN) scripts/clock_report.tcl \
	        | tee $(CHECKS)/clock_report_$$corner.log || status=1; \
	done; \
	exit $$status

hold-buffer-area:
	@mkdir -p $(CHECKS)
	REPORT_STAGE=$(REPORT_STAGE) $(CHECK_RUN) scripts/hold_buffer_area.tcl | tee $(CHECKS)/hold_buffer_area.log

flight-report:
	@mkdir -p $(CHECKS)
	REPORT_STAGE=$(REPORT_STAGE) $(CHECK_RUN) scripts/flight_report.tcl | tee $(CHECKS)/flight_report.log

scan-sim:
	@mkdir -p $(CHECKS)
	SCAN_STAGE=$(REPORT_STAGE) SCAN_OUT=$(BUILD_DIR)/scan/$(REPORT_STAGE) \
	    scripts/scan_shift_sim.sh | tee $(CHECKS)/scan_shift.log

# The four-state build takes about half an hour in Icarus and is kept while
# its sources stay the same.
four-state:
	@mkdir -p $(CHECKS)
	FOUR_STATE_DIR=$(BUILD_DIR)/four_state scripts/four_state_sim.sh | tee $(CHECKS)/four_state.log

idle-power:
	@mkdir -p $(CHECKS)
	POWER_STAGE=$(REPORT_STAGE) bash scripts/idle_power.sh | tee $(CHECKS)/idle_power.log

# The feed points follow the power grid, so they are written again from the
# grid stage and the sign-off configuration reads them.
eco-changes:
	@mkdir -p $(CHECKS)
	$(CHECK_RUN) scripts/eco_changes.tcl | tee $(CHECKS)/eco_changes.log

power-sources: pdn
	REPORT_STAGE=pdn $(CHECK_RUN) scripts/power_sources.tcl
	signoff validate signoff/capoeira_cr.toml

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Rebuilds what changed, runs the sign-off command and every own check on the
# base, then builds the flight revision by its ECO and signs it off the same
# way, and writes the hand-off views. Each step runs even when an earlier one
# fails, and the target fails unless both summaries passed.
OWN_CHECKS = clock-report hold-buffer-area flight-report scan-sim four-state idle-power
OWN_LOGS   = $(addprefix $(CHECKS)/,clock_report_slow.log clock_report_fast.log hold_buffer_area.log \
             flight_report.log scan_shift.log four_state.log idle_power.log check_floorplan.log)

FLIGHT_CHECKS = $(BUILD_DIR)/checks_flight
FLIGHT_LOGS   = $(addprefix $(FLIGHT_CHECKS)/,clock_report_slow.log clock_report_fast.log hold_buffer_area.log \
                idle_power.log eco_changes.log)

signoff-base: final
	@mkdir -p $(CHECKS)
	-signoff run signoff/capoeira_cr.toml -j 8 --record 2>&1 | tee $(CHECKS)/signoff.log
	-$(MAKE) --no-print-directory -k $(OWN_CHECKS) REPORT_STAGE=final
	-$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD_DIR)/final/final.odb 2>&1 | tee $(CHECKS)/check_floorplan.log
	-$(MAKE) --no-print-directory route-budget CHECK_DB=$(BUILD_DIR)/final/final.odb
	-python3 scripts/run_summary.py $(BUILD_DIR)/signoff/capoeira_cr/report.json $(OWN_LOGS) \
	    | tee $(CHECKS)/summary.txt

signoff-flight: signoff-base
	@mkdir -p $(FLIGHT_CHECKS)
	-$(MAKE) --no-print-directory eco
	-signoff run signoff/capoeira_cr_flight.toml -j 8 --record --out $(BUILD_DIR)/signoff/capoeira_cr_flight \
	    2>&1 | tee $(FLIGHT_CHECKS)/signoff.log
	-$(MAKE) --no-print-directory -k clock-report hold-buffer-area idle-power eco-changes \
	    REPORT_STAGE=eco CHECKS=$(FLIGHT_CHECKS)
	-python3 scripts/run_summary.py $(BUILD_DIR)/signoff/capoeira_cr_flight/report.json $(FLIGHT_LOGS) \
	    | tee $(FLIGHT_CHECKS)/summary.txt

signoff: signoff-flight
	-$(MAKE) --no-print-directory -k views
	! grep -qE '^(FAIL|ERROR)|verdict: (FAIL|OPEN|ERROR)' $(CHECKS)/summary.txt $(FLIGHT_CHECKS)/summary.txt

clean:
	rm -rf $(addprefix $(BUILD_DIR)/,macros orfs synth floorplan pdn place repair cts groute droute post post2 post3 final eco1 eco2 eco views scan checks checks_flight four_state power)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
IMAGE_STAGE      ?= repair
IMAGE_RESOLUTION ?= 1.6
IMAGE_CONGESTION ?= 0

image:
	IMAGE_DB=$(BUILD_DIR)/$(IMAGE_STAGE)/$(IMAGE_STAGE).odb IMAGE_PNG=$(BUILD_DIR)/$(IMAGE_STAGE)/layout.png \
	IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) IMAGE_CONGESTION=$(IMAGE_CONGESTION) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl
