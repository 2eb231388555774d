# ==================================================================
#  flow.mk  Synthesis, floorplan, placement and scan of hacc
# ==================================================================
#
# Run from the repository root: make -f flow/flow.mk place
#
# Each stage has a key file holding the hashes of its inputs and the
# values of its settings. A key is rewritten only when that content
# changes, so a stage reruns when an input changes, not when a file is
# merely touched, and the stages after it follow.

SHELL := /bin/bash

# ------------------------------------------------------------------
#  Tools and kit
# ------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
YOSYS        ?= yosys
THREADS      ?= 8

# ------------------------------------------------------------------
#  Inputs and outputs
# ------------------------------------------------------------------

SYNTH_NETLIST := build/syn/hacc.v
NETLIST       ?= $(SYNTH_NETLIST)
SDC           ?= constraints/func.sdc
SCAN_SWAP     ?= flow/scan_swap.tcl
BUILD_DIR     ?= build/flow

# ------------------------------------------------------------------
#  Settings by stage
# ------------------------------------------------------------------

# Floorplan
#   CORE_UTIL          cells and macros over the core, from the block plan
#   DIE_SIZE           "width height" in um, fixed at RTL freeze from the
#                      53% sizing of the frozen RTL's synthesis; empty to
#                      size from the netlist
#   TABLE_CHANNEL      lane logic between the pins of a table pair, um
#   MACRO_HALO         rows kept clear around each macro for pin escape, um
#   FLOORPLAN_CORNERS  Liberty for the tie and scan cells only
CORE_UTIL         ?= 0.53
DIE_SIZE          ?= 217.08 144.72
TABLE_CHANNEL     ?= 12.0
MACRO_HALO        ?= 1.08
FLOORPLAN_CORNERS ?= ss

# Placement
#   PLACE_DENSITY      below 0.65, so that repair and scan have room to grow
#   SETUP_MARGIN       ps kept for the clock tree's skew and legalization
#   PLACE_CORNERS      setup is the only repair before the tree, so SS alone
#   PLACE_CLOCK_LATENCY  ideal latency of each clock, ps, near the mean that
#                      the SLVT tree gives at SS; clk_div2 ends 40 ps later
PLACE_DENSITY     ?= 0.60
SETUP_MARGIN      ?= 20
PLACE_CORNERS     ?= ss
PLACE_CLOCK_LATENCY ?= clk_core 300 clk_div2 340 clk_div4 300 clk_reg 300

export FLOW_HOME PLATFORM_DIR THREADS NETLIST SDC SCAN_SWAP BUILD_DIR
export CORE_UTIL DIE_SIZE TABLE_CHANNEL MACRO_HALO PLACE_DENSITY SETUP_MARGIN PLACE_CLOCK_LATENCY

# Every OpenROAD session of the flow runs without address randomization
# (setarch -R), since some of OpenROAD's work lists are ordered by
# object addresses (run r17). That fixes such an order only where the
# session allocates in the same sequence each time; it did not make the
# tree stage's optimize_mirroring repeat, which the stage no longer
# calls (run r17).
NO_ASLR      ?= setarch -R
RUN_OPENROAD = $(NO_ASLR) $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)
KEYS         = $(BUILD_DIR)/keys
LOGS         = $(BUILD_DIR)/logs
FINGERPRINTS = $(BUILD_DIR)/fingerprints.txt

.PHONY: synth floorplan place check clean FORCE
FORCE:

synth:     $(SYNTH_NETLIST)
floorplan: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/floorplan.png
place:     $(BUILD_DIR)/place.odb $(BUILD_DIR)/place.png

# Rewrite $@ from the hashes of files $(1) and the settings $(2), only
# when the result differs from what is there.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) ; echo '$(2)' ; } > $@.new
	@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; echo "$(@F): inputs changed" ; fi
endef

# ------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------

# The build starts from a copy of the release RTL, testbench and test
# scripts with the patches of release 1.1 (eco/), 1.2, 1.3 and 1.3.1 (patch/)
# applied in that order. patch/design.json names the copy's files from
# the project's root; the copy gets it with paths from its own root.
SRC_DIR     := build/src
SRC_PATCHES ?= eco/rtl.patch eco/tb.patch patch/rtl.patch patch/tb.patch patch/rtl_1_3.patch patch/tb_1_3.patch patch/tb_1_3_1.patch
SRC_SOURCES  = $(shell find rtl tb tests -type f 2>/dev/null | sort) patch/design.json $(SRC_PATCHES)

$(KEYS)/src.key: FORCE
	$(call write_key,$(SRC_SOURCES),)

$(SRC_DIR)/design.json: $(KEYS)/src.key
	rm -rf $(SRC_DIR)
	mkdir -p $(SRC_DIR)
	cp -r rtl tb tests $(SRC_DIR)/
	@for file in $(SRC_PATCHES) ; do \
	    patch -s -p1 -d $(SRC_DIR) < $$file || { echo "$$file does not apply" ; exit 1 ; } ; \
	done
	sed 's|build/src/||' patch/design.json > $@

.PHONY: src
src: $(SRC_DIR)/design.json

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("patch/design.json"))["files"]))')

# The key leaves out the copy's design description, whose bench runs
# change without a change of synthesis.
$(KEYS)/synth.key: $(SRC_DIR)/design.json FORCE
	$(call write_key,flow/synth.tcl $(RTL_FILES),PENDING_ENTRIES=$(PENDING_ENTRIES))

$(SYNTH_NETLIST): $(KEYS)/synth.key
	@mkdir -p $(LOGS) $(@D)
	cd $(SRC_DIR) && SYNTH_DIR=$(CURDIR)/$(@D) $(YOSYS) -c $(CURDIR)/flow/synth.tcl \
	    -l $(CURDIR)/$(LOGS)/synth.log > /dev/null
	flow/fingerprint.sh $(FINGERPRINTS) synth $(SYNTH_NETLIST)

# ------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------

FLOORPLAN_FILES = $(NETLIST) $(SDC) flow/common.tcl flow/floorplan.tcl flow/pdn.tcl \
                  $(wildcard $(SCAN_SWAP))

$(KEYS)/floorplan.key: $(NETLIST) FORCE
	$(call write_key,$(FLOORPLAN_FILES),$(PLATFORM_DIR) $(CORE_UTIL) [$(DIE_SIZE)] $(TABLE_CHANNEL) $(MACRO_HALO) $(FLOORPLAN_CORNERS))

$(BUILD_DIR)/floorplan.odb: export CORNERS = $(FLOORPLAN_CORNERS)
$(BUILD_DIR)/floorplan.odb: $(KEYS)/floorplan.key
	@mkdir -p $(LOGS)
	$(RUN_OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl

# ------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------

PLACE_FILES = $(BUILD_DIR)/floorplan.odb $(SDC) flow/common.tcl flow/place.tcl flow/check_log.sh

$(KEYS)/place.key: $(BUILD_DIR)/floorplan.odb FORCE
	$(call write_key,$(PLACE_FILES),$(PLACE_DENSITY) $(SETUP_MARGIN) $(PLACE_CORNERS) [$(PLACE_CLOCK_LATENCY)])

$(BUILD_DIR)/place.odb: export CORNERS = $(PLACE_CORNERS)
$(BUILD_DIR)/place.odb: $(KEYS)/place.key
	@mkdir -p $(LOGS)
	$(RUN_OPENROAD) -log $(LOGS)/place.log flow/place.tcl
	flow/check_log.sh $(LOGS)/floorplan.log $(LOGS)/place.log

# ------------------------------------------------------------------
#  Pictures
# ------------------------------------------------------------------

# Drawn off screen by the GUI, one for each checkpoint
define picture
$$(KEYS)/$(1).image.key: $$(BUILD_DIR)/$(1).odb FORCE
	$$(call write_key,$$(BUILD_DIR)/$(1).odb flow/image.tcl,)

$$(BUILD_DIR)/$(1).png: $$(KEYS)/$(1).image.key
	IMAGE_STAGE=$(1) QT_QPA_PLATFORM=offscreen $$(OPENROAD) -gui -no_init -no_splash -no_settings \
	    -threads $$(THREADS) -log $$(LOGS)/$(1).image.log flow/image.tcl
endef
$(eval $(call picture,floorplan))
$(eval $(call picture,place))
$(eval $(call picture,6_final))

# ------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------

CHECK_ODB ?= $(BUILD_DIR)/place.odb

check:
	CHECK_ODB=$(CHECK_ODB) $(RUN_OPENROAD) flow/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)

# ------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------

# Settings
#   CTS_CORNERS          the tree, setup and hold at SS
#   CTS_HOLD_SESSIONS    corner:mode of each hold session after it
#   HOLD_MARGIN          ps of hold kept at each corner and mode
#   HOLD_BUFFER_PERCENT  cap on hold buffers, percent of the instances
#   HOLD_PASSES          hold repair passes, 0 to skip
#   CTS_REPAIR_TNS       percent of failing endpoints that setup repair works on
#   CTS_SETUP_PASSES     setup repair passes, 0 to skip
#   CROSSING_SKEW        ps between clk_core and the divided clocks at crossings
#   CROSSING_MARGIN      ps of that kept for routing
#   CROSSING_ROUNDS      delay stages at most on one crossing group
#   CORE_LATENCY_MAX     clk_core insertion limit, ps at SS
#   CORE_LATENCY_MARGIN  ps below it that crossing delays stop, for routing
#   DIVIDED_LATENCY_MAX  clk_div2 and clk_div4 insertion limit, ps at SS
CTS_CORNERS         ?= ss
CTS_HOLD_SESSIONS   ?= ff:func ss:shift ff:shift
HOLD_MARGIN         ?= 10
HOLD_BUFFER_PERCENT ?= 20
HOLD_PASSES         ?= 100
CTS_REPAIR_TNS      ?= 100
CTS_SETUP_PASSES    ?= 100
CROSSING_SKEW       ?= 80
CROSSING_MARGIN     ?= 20
CROSSING_ROUNDS     ?= 8
CORE_LATENCY_MAX    ?= 350
CORE_LATENCY_MARGIN ?= 35
DIVIDED_LATENCY_MAX ?= 420

# The tree is built on the scan-stitched placement
CTS_INPUT = $(BUILD_DIR)/scan.odb

export HOLD_MARGIN HOLD_BUFFER_PERCENT HOLD_PASSES CTS_REPAIR_TNS CTS_SETUP_PASSES CROSSING_SKEW
export CROSSING_MARGIN CROSSING_ROUNDS CORE_LATENCY_MAX CORE_LATENCY_MARGIN DIVIDED_LATENCY_MAX

.PHONY: cts grt route final clock_report

cts: $(BUILD_DIR)/cts.odb

CTS_FILES = $(CTS_INPUT) $(SDC) $(SHIFT_SDC) flow/common.tcl flow/stage_reports.tcl flow/cts.tcl \
            flow/hold.tcl

$(KEYS)/cts.key: $(CTS_INPUT) FORCE
	$(call write_key,$(CTS_FILES),$(CTS_CORNERS) [$(CTS_HOLD_SESSIONS)] $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(HOLD_PASSES) $(CTS_REPAIR_TNS) $(CTS_SETUP_PASSES) $(CROSSING_SKEW) $(CROSSING_MARGIN) $(CROSSING_ROUNDS) $(CORE_LATENCY_MAX) $(CORE_LATENCY_MARGIN))

$(BUILD_DIR)/cts.odb: export CORNERS = $(CTS_CORNERS)
$(BUILD_DIR)/cts.odb: $(KEYS)/cts.key
	@mkdir -p $(LOGS)
	$(RUN_OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl
	$(call hold_sessions,cts_tree,$(CTS_HOLD_SESSIONS),placement,$(HOLD_MARGIN),cts,cts)

# Hold sessions: input checkpoint, corner:mode list, parasitics
# (placement or a SPEF), margin, report and checkpoint written last
define hold_sessions
	@input=$(1) ; \
	for session in $(2) ; do \
	    corner=$${session%:*} ; mode=$${session#*:} ; output=$(5)_$${corner}_$$mode ; \
	    sdc=$$( [ $$mode = shift ] && echo $(SHIFT_SDC) || echo $(SDC) ) ; \
	    echo "hold session $$corner $$mode on $$input" ; \
	    CORNERS=$$corner HOLD_MODE=$$mode HOLD_SDC=$$sdc HOLD_INPUT=$$input HOLD_OUTPUT=$$output \
	        HOLD_PARASITICS=$(3) HOLD_REPAIR_MARGIN=$(4) HOLD_REPORT=$(5) \
	        $(RUN_OPENROAD) -log $(LOGS)/$(5)_hold_$${corner}_$$mode.log flow/hold.tcl > /dev/null || exit 1 ; \
	    input=$$output ; \
	done ; \
	cp $(BUILD_DIR)/$$input.odb $(BUILD_DIR)/$(6).odb
endef

# ------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------

# Settings
#   ROUTE_CORNERS     repair on the global route and slack reports, SS
#   GRT_SETUP_MARGIN  ps of setup kept at global route for detailed routing
#   GRT_HOLD_MARGIN   ps of hold kept at global route
#   GRT_SETUP_PASSES  setup repair passes on the global route
#   GRT_REPAIR_ROUNDS repair, legalization and reroute rounds at most
#   ROUTE_ADJUST_M2   share of M2 tracks kept from the global router
#   ROUTE_ADJUST_M3   share of M3 tracks kept from the global router
#   ROUTE_THREADS     detailed router threads; they set the speed only: from
#                     one global route, two routes at 7 threads and run r15's
#                     at 8 wrote the same DEF (run r17)
#   ROUTE_END_ITER    detailed router iterations at most
ROUTE_CORNERS   ?= ss
GRT_SETUP_MARGIN ?= 15
GRT_HOLD_MARGIN ?= 10
GRT_SETUP_PASSES ?= 50
GRT_REPAIR_ROUNDS ?= 3
ROUTE_ADJUST_M2 ?= 0.5
ROUTE_ADJUST_M3 ?= 0.35
ROUTE_THREADS   ?= 8
ROUTE_END_ITER  ?= 64

export ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_THREADS ROUTE_END_ITER GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_SETUP_PASSES GRT_REPAIR_ROUNDS

grt:   $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb

# Global route and its repair rounds, saved with the guides, so that
# the detailed route can start again from it
GRT_FILES = $(BUILD_DIR)/cts.odb $(SDC) flow/common.tcl flow/stage_reports.tcl flow/grt.tcl

$(KEYS)/grt.key: $(BUILD_DIR)/cts.odb FORCE
	$(call write_key,$(GRT_FILES),$(ROUTE_CORNERS) $(GRT_SETUP_MARGIN) $(GRT_HOLD_MARGIN) $(GRT_SETUP_PASSES) $(GRT_REPAIR_ROUNDS) $(HOLD_BUFFER_PERCENT) $(HOLD_PASSES) $(ROUTE_ADJUST_M2) $(ROUTE_ADJUST_M3))

$(BUILD_DIR)/grt.odb: export CORNERS = $(ROUTE_CORNERS)
$(BUILD_DIR)/grt.odb: $(KEYS)/grt.key
	@mkdir -p $(LOGS)
	$(RUN_OPENROAD) -log $(LOGS)/grt.log flow/grt.tcl

ROUTE_FILES = $(BUILD_DIR)/grt.odb $(SDC) flow/common.tcl flow/stage_reports.tcl flow/route.tcl

$(KEYS)/route.key: $(BUILD_DIR)/grt.odb FORCE
	$(call write_key,$(ROUTE_FILES),$(ROUTE_CORNERS) $(ROUTE_THREADS) $(ROUTE_END_ITER))

$(BUILD_DIR)/route.odb: export CORNERS = $(ROUTE_CORNERS)
$(BUILD_DIR)/route.odb: $(KEYS)/route.key
	@mkdir -p $(LOGS)
	$(RUN_OPENROAD) -log $(LOGS)/route.log flow/route.tcl

# ------------------------------------------------------------------
#  ECO
# ------------------------------------------------------------------

# Settings
#   ECO_CORNERS       slew, setup and hold at SS, on extracted wires
#   ECO_HOLD_SESSIONS corner:mode of each hold session after it
#   ECO_SLEW_MARGIN   percent below the slew limit that repair aims for
#   ECO_SETUP_MARGIN  ps of setup kept for the route of the changed nets
#   ECO_HOLD_MARGIN   ps of hold kept, likewise
#   ECO_SETUP_PASSES  setup repair passes on the routed design
#   ECO_ROUTE_TRIES   detailed routes at most, each after a DRT-1231 stop
#   ECO_ROUNDS        repair and route rounds at most, until setup and hold
#                     at SS and hold in every hold session are met extracted
#   ECO_LATENCY_MARGIN  ps below CORE_LATENCY_MAX above which a clk_core
#                     register's crossing delay stage is made stronger
#   ECO_LATENCY_FROM  the tree stage's crossing delay cell
#   ECO_LATENCY_BUFFER  the cell it becomes
#   ECO_PORT_HOLD_STAGES  fixed delay stages at each access register's D pin
#                     ahead of the first round; none, since the shift hold
#                     sessions time those registers and size their stages
ECO_CORNERS       ?= ss
ECO_HOLD_SESSIONS ?= ff:func ss:shift ff:shift
ECO_SLEW_MARGIN   ?= 10
ECO_SETUP_MARGIN  ?= 15
ECO_HOLD_MARGIN   ?= 10
ECO_ROUTE_TRIES   ?= 3
ECO_ROUNDS        ?= 3
ECO_PORT_HOLD_STAGES ?= 0
ECO_SETUP_PASSES ?= 20
ECO_LATENCY_MARGIN ?= 10
ECO_LATENCY_FROM   ?= BUFx2_ASAP7_75t_L
ECO_LATENCY_BUFFER ?= BUFx4f_ASAP7_75t_L

export ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SETUP_PASSES ECO_PORT_HOLD_STAGES
export ECO_LATENCY_MARGIN ECO_LATENCY_FROM ECO_LATENCY_BUFFER

.PHONY: eco

eco: $(BUILD_DIR)/eco.odb

ECO_FILES = $(BUILD_DIR)/route.odb $(SDC) $(SHIFT_SDC) flow/common.tcl flow/stage_reports.tcl flow/eco.tcl \
            flow/hold.tcl flow/eco_route.tcl flow/eco_check.tcl flow/eco.sh

$(KEYS)/eco.key: $(BUILD_DIR)/route.odb FORCE
	$(call write_key,$(ECO_FILES),$(ECO_CORNERS) [$(ECO_HOLD_SESSIONS)] $(ECO_ROUTE_TRIES) $(ECO_ROUNDS) $(ECO_PORT_HOLD_STAGES) $(ECO_SLEW_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SETUP_PASSES) $(CORE_LATENCY_MAX) $(ECO_LATENCY_MARGIN) $(ECO_LATENCY_FROM) $(ECO_LATENCY_BUFFER) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(HOLD_PASSES) $(ROUTE_ADJUST_M2) $(ROUTE_ADJUST_M3) $(ROUTE_THREADS) $(ROUTE_END_ITER))

$(BUILD_DIR)/eco.odb: export CORNERS = $(ECO_CORNERS)
$(BUILD_DIR)/eco.odb: $(KEYS)/eco.key
	@mkdir -p $(LOGS)
	BUILD_DIR=$(BUILD_DIR) RUN_OPENROAD='$(RUN_OPENROAD)' ECO_ROUNDS=$(ECO_ROUNDS) \
	    ECO_HOLD_SESSIONS='$(ECO_HOLD_SESSIONS)' ECO_ROUTE_TRIES=$(ECO_ROUTE_TRIES) SHIFT_SDC=$(SHIFT_SDC) \
	    flow/eco.sh

# ------------------------------------------------------------------
#  Fill and GDS
# ------------------------------------------------------------------

# Settings
#   KLAYOUT           layout tool for streaming
#   GDS_ALLOW_EMPTY   cells streamed empty: both SRAM models have no GDS
KLAYOUT         ?= klayout
GDS_ALLOW_EMPTY ?= fake.*

KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS     = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

final: $(BUILD_DIR)/6_final.gds

FINAL_FILES = $(BUILD_DIR)/eco.odb flow/common.tcl flow/final.tcl flow/stream.py

$(KEYS)/final.key: $(BUILD_DIR)/eco.odb FORCE
	$(call write_key,$(FINAL_FILES),)

$(BUILD_DIR)/6_final.odb: export CORNERS = ss
$(BUILD_DIR)/6_final.odb: $(KEYS)/final.key
	@mkdir -p $(LOGS)
	$(RUN_OPENROAD) -log $(LOGS)/final.log flow/final.tcl

# The technology file is written beside the DEF, because KLayout finds
# its LEF files relative to the DEF's folder and drops the vias, with a
# warning only, where it can't.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD_DIR)/klayout.lyt \
	    --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=hacc \
	    -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(CELL_GDS)" \
	    -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	    -r flow/stream.py > $(LOGS)/gds.log 2>&1 || \
	    { tail -20 $(LOGS)/gds.log ; rm -f $@ ; exit 1 ; }
	@if grep '^Warning' $(LOGS)/gds.log | grep -qv 'DEF UNITS' ; then \
	    grep '^Warning' $(LOGS)/gds.log | head ; rm -f $@ ; exit 1 ; fi
	flow/fingerprint.sh $(FINGERPRINTS) gds $@ | tee -a $(LOGS)/gds.log

# ------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------

# Settings
#   VIEW_DIR       GDS, LEF, Liberty per corner, netlist, SPEF, mode SDCs,
#                  pin order and scan chains
#   VIEW_CORNERS   one session a corner, SS first
#   VIEW_MODES     one session a mode at the first corner, for its SDC
#   VIEW_COPIES    views kept in views/ and held to the build by sign-off
VIEW_DIR     ?= $(BUILD_DIR)/views
VIEW_CORNERS ?= ss tt ff
VIEW_MODES   ?= func shift
VIEW_COPIES  := hacc.lef hacc_ss.lib hacc_tt.lib hacc_ff.lib hacc_pins.txt

export VIEW_CORNERS

.PHONY: views copy-views

# The first corner's session extracts the one SPEF that serves every
# corner, and writes the abstract, netlist and pin order.
views: $(BUILD_DIR)/6_final.gds
	@rm -rf $(VIEW_DIR)
	@mkdir -p $(LOGS) $(VIEW_DIR)
	@for corner in $(VIEW_CORNERS) ; do \
	    CORNERS=$$corner VIEW_DIR=$(VIEW_DIR) \
	        $(RUN_OPENROAD) -log $(LOGS)/views_$$corner.log flow/views.tcl > /dev/null || \
	        { tail -20 $(LOGS)/views_$$corner.log ; exit 1 ; } ; \
	done
	@for mode in $(VIEW_MODES) ; do \
	    CORNERS=$(firstword $(VIEW_CORNERS)) VIEW_MODE=$$mode VIEW_DIR=$(VIEW_DIR) \
	        $(RUN_OPENROAD) -log $(LOGS)/views_$$mode.log flow/views.tcl > /dev/null || \
	        { tail -20 $(LOGS)/views_$$mode.log ; exit 1 ; } ; \
	done
	cp $(BUILD_DIR)/6_final.gds $(VIEW_DIR)/hacc.gds
	cp $(BUILD_DIR)/scan_chains.txt $(VIEW_DIR)/hacc_scan_chains.txt
	@ls -l $(VIEW_DIR)
	flow/fingerprint.sh $(FINGERPRINTS) views $(addprefix $(VIEW_DIR)/,$(VIEW_COPIES)) \
	    $(VIEW_DIR)/hacc.v $(VIEW_DIR)/hacc.spef $(VIEW_DIR)/hacc_func.sdc $(VIEW_DIR)/hacc_shift.sdc

# After a new final database: make views copy-views, then commit views/
copy-views:
	cp $(addprefix $(VIEW_DIR)/,$(VIEW_COPIES)) views/

# ------------------------------------------------------------------
#  Fingerprints
# ------------------------------------------------------------------

# One line a stage: its name, the SHA-256 of its result (the database
# written as DEF, with the stage's other files) and the files taken.
# Two builds from the same commit are compared with
#   diff BUILD_A/flow/fingerprints.txt BUILD_B/flow/fingerprints.txt
.PHONY: fingerprints
fingerprints:
	@cat $(FINGERPRINTS)

# ------------------------------------------------------------------
#  Clock report
# ------------------------------------------------------------------

# Settings
#   CLOCK_STAGE      checkpoint measured: eco, route or 6_final extracted, cts estimated
#   CLOCK_CORNERS    one session a corner and mode
#   SKEW_TARGET      ps within each clock
#   CLOCK_SLEW_MAX   clock-pin slew at TT, ps
CLOCK_STAGE    ?= eco
CLOCK_CORNERS  ?= ss ff tt
CLOCK_MODES    ?= func shift
SKEW_TARGET    ?= 80
CLOCK_SLEW_MAX ?= 60
FUNC_SDC       ?= $(SDC)
SHIFT_SDC      ?= constraints/shift.sdc

export SKEW_TARGET CLOCK_SLEW_MAX FUNC_SDC SHIFT_SDC

# Every session runs, and a missed target or a failed session fails the
# target at the end.
clock_report: $(BUILD_DIR)/$(CLOCK_STAGE).odb
	@mkdir -p $(LOGS)
	@rm -f $(BUILD_DIR)/reports/clock_*.txt
	@status=0 ; \
	for mode in $(CLOCK_MODES) ; do \
	    for corner in $(CLOCK_CORNERS) ; do \
	        CORNERS=$$corner CLOCK_MODE=$$mode CLOCK_STAGE=$(CLOCK_STAGE) \
	            $(RUN_OPENROAD) -log $(LOGS)/clock_$${mode}_$$corner.log flow/clock_report.tcl \
	            > /dev/null 2>&1 || { status=1 ; echo "clock report $$mode $$corner: failed or missed" ; } ; \
	        cat $(BUILD_DIR)/reports/clock_$${mode}_$$corner.txt 2>/dev/null ; \
	    done ; \
	done ; \
	exit $$status

# ------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------

# Stitching
#   SCAN_CORNERS       Liberty read with the checkpoint; nothing is timed
SCAN_CORNERS  ?= ss
XPROP_NETLIST ?= $(SYNTH_NETLIST)

.PHONY: scan scan-sim xprop

scan: $(BUILD_DIR)/scan.odb

SCAN_FILES = $(BUILD_DIR)/place.odb $(SDC) flow/common.tcl flow/scan_stitch.tcl

$(KEYS)/scan.key: $(BUILD_DIR)/place.odb FORCE
	$(call write_key,$(SCAN_FILES),$(SCAN_CORNERS))

$(BUILD_DIR)/scan.odb: export CORNERS = $(SCAN_CORNERS)
$(BUILD_DIR)/scan.odb: $(KEYS)/scan.key
	@mkdir -p $(LOGS)
	$(RUN_OPENROAD) -log $(LOGS)/scan.log flow/scan_stitch.tcl

# Shift test of the stitched netlist, and the unknown-state check after
# reset, by default of the synthesized netlist
scan-sim: $(BUILD_DIR)/scan.odb
	tests/scan_shift.sh $(BUILD_DIR)/scan.v $(BUILD_DIR)/scan_chains.txt

xprop: $(XPROP_NETLIST)
	tests/xprop.sh $(XPROP_NETLIST)

# ------------------------------------------------------------------
#  Own targets
# ------------------------------------------------------------------

# Settings
#   OWN_ODB            database measured: the final one, else the placed one
#   POWER_NETLIST      its netlist; when there is none, one is written from it
#   POWER_RATIO_MAX    idle over full-load standard-cell power
#   POWER_CORNER       sign-off's power corner, the typical one
#   POWER_THREADS      both activity runs at once, then the power session
#   LATENCY_NETLIST    netlist of the gate-level latency and close-delay run
#   LATENCY_MAX        hit port to bank write, clk_core cycles
#   CLOSE_DELAY        close event to CLOSED, clk_core cycles, met exactly
#   SLVT_MAX_PCT       SLVT cells, percent of the logic cells
#   UTIL_MIN_PCT       below this the core is larger than the block plan needs
#   UTIL_MAX_PCT       above this the channels between the macros do not route
FINAL_ODB       := $(wildcard $(BUILD_DIR)/6_final.odb)
OWN_ODB         ?= $(if $(FINAL_ODB),$(FINAL_ODB),$(BUILD_DIR)/place.odb)
POWER_NETLIST   ?= $(wildcard $(basename $(OWN_ODB)).v)
POWER_RATIO_MAX ?= 0.15
POWER_CORNER    ?= tt
POWER_THREADS   ?= 4
LATENCY_NETLIST ?= $(basename $(OWN_ODB)).v
LATENCY_MAX     ?= 18
CLOSE_DELAY     ?= 40
SLVT_MAX_PCT    ?= 35
UTIL_MIN_PCT    ?= 50
UTIL_MAX_PCT    ?= 70

RUN_CHECK = $(OPENROAD) -exit -no_init -no_splash -threads 1

.PHONY: power-ratio vt-share utilization latency latency-rtl latency-netlist measure own-targets

power-ratio:
	POWER_RATIO_MAX=$(POWER_RATIO_MAX) POWER_CORNER=$(POWER_CORNER) THREADS=$(POWER_THREADS) \
	    tests/power_ratio.sh $(OWN_ODB) $(POWER_NETLIST)

vt-share:
	OWN_ODB=$(OWN_ODB) SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(RUN_CHECK) flow/vt_share.tcl

utilization:
	OWN_ODB=$(OWN_ODB) UTIL_MIN_PCT=$(UTIL_MIN_PCT) UTIL_MAX_PCT=$(UTIL_MAX_PCT) \
	    $(RUN_CHECK) flow/utilization.tcl

latency-rtl: $(SRC_DIR)/design.json
	LATENCY_MAX=$(LATENCY_MAX) CLOSE_DELAY=$(CLOSE_DELAY) $(SRC_DIR)/tests/latency.sh

latency-netlist: $(SRC_DIR)/design.json
	LATENCY_MAX=$(LATENCY_MAX) CLOSE_DELAY=$(CLOSE_DELAY) $(SRC_DIR)/tests/latency.sh $(CURDIR)/$(LATENCY_NETLIST)

# Every run goes ahead, and any failure fails the whole at the end
latency:
	@status=0 ; \
	for target in latency-rtl latency-netlist ; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target OWN_ODB=$(OWN_ODB) \
	        || { status=1 ; echo "$$target: failed" ; } ; \
	done ; \
	exit $$status

# Latency, close delay and idle power on the final database only
measure:
	@status=0 ; \
	for target in latency-rtl latency-netlist power-ratio ; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target \
	        OWN_ODB=$(BUILD_DIR)/6_final.odb || { status=1 ; echo "$$target: failed" ; } ; \
	done ; \
	exit $$status

# Every target runs, and any failure fails the whole at the end
own-targets:
	@$(if $(FINAL_ODB),echo "own targets on $(OWN_ODB)",echo "own targets on $(OWN_ODB): no final database yet")
	@status=0 ; \
	for target in vt-share utilization latency-rtl latency-netlist power-ratio ; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target OWN_ODB=$(OWN_ODB) \
	        || { status=1 ; echo "$$target: failed" ; } ; \
	done ; \
	exit $$status
