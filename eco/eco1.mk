# ==================================================================
#  eco1.mk  Release 1.1 count aliases, as an ECO on release 1.0.1
# ==================================================================
#
# Included by the Makefile after flow/flow.mk. The release's stages and
# settings are not touched: the ECO starts from the release's final
# database and builds in a folder of its own.

# ------------------------------------------------------------------
#  Folders and settings
# ------------------------------------------------------------------

# Settings
#   ECO1_REGISTERS    registers whose next state the RTL change alters
#   ECO1_PREFIX       name prefix of every new cell and net
#   ECO1_TAP_LOADS    new inputs on one database net that get a buffer
#   ECO1_TAP_DISTANCE um from a database net's driver beyond which one new
#                     input gets a buffer too
#   ECO1_TAP_BUFFER   that buffer
#   ECO1_SETUP_PASSES setup repair passes on the new cells
#   ECO1_EDIT_SETUP_MARGIN ps of setup kept by the edit stage's repair on the
#                     placement estimate, for the route of the new nets
#   ECO1_MAX_FANOUT   loads of a new net at most in the edit stage's repair
#   ECO1_HOLD_SESSIONS corner:mode of each hold session, on extracted wires
#   ECO1_ROUNDS       repair and route rounds at most
#   ECO1_ROUTE_TRIES  detailed routes at most for one round, each after a
#                     DRT-1231 stop
#   ECO1_VT_MARGIN    ps of setup below which held cells on a path take
#                     their SLVT twins after the last route
#   ECO1_CLOCK_SELECT ps after the earliest scan_clk sink at SS in shift
#                     beyond which the clock stage takes a sink's clock
#                     nets (the limit is 80)
#   ECO1_CLOCK_MIN_COUPLING fF of coupling added to one of those nets that
#                     has a signal net routed again
#   ECO1_CLOCK_LAYERS layers of clock wiring that get keep-outs beside them
ECO1_DIR          := build/eco1
ECO1_SRC          := $(ECO1_DIR)/src
ECO1_SYNTH        := $(ECO1_DIR)/syn/hacc.v
ECO1_BUILD        := $(ECO1_DIR)/flow
ECO1_KEYS         := $(ECO1_BUILD)/keys
ECO1_LOGS         := $(ECO1_BUILD)/logs
ECO1_FINGERPRINTS := $(ECO1_BUILD)/fingerprints.txt
ECO1_REGISTERS    ?= u_regs.count_* u_regs.read_data*
ECO1_PREFIX       ?= eco1
ECO1_TAP_LOADS    ?= 2
ECO1_TAP_DISTANCE ?= 15
ECO1_TAP_BUFFER   ?= BUFx4_ASAP7_75t_R
ECO1_SETUP_PASSES ?= 50
ECO1_EDIT_SETUP_MARGIN ?= 60
ECO1_MAX_FANOUT   ?= 16
ECO1_HOLD_SESSIONS ?= ff:func ss:shift ff:shift
ECO1_ROUNDS       ?= 3
ECO1_ROUTE_TRIES  ?= 3
ECO1_VT_MARGIN    ?= 5
ECO1_CLOCK_SELECT ?= 76
ECO1_CLOCK_MIN_COUPLING ?= 0.02
ECO1_CLOCK_LAYERS ?= M4 M5 M6 M7

ECO1_ENV = FLOW_DIR=flow BUILD_DIR=$(ECO1_BUILD) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) \
           ECO_PREFIX=$(ECO1_PREFIX) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
           ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
           ECO_SETUP_PASSES=$(ECO1_SETUP_PASSES)

.PHONY: eco1-fingerprints eco1-src eco1-synth eco1 eco1-views eco1-copy-views eco1-clock-report eco1-own eco1-signoff eco1-except release-fingerprints eco1-picture

# ------------------------------------------------------------------
#  Patched copy and its synthesis
# ------------------------------------------------------------------

# The copy holds the release's RTL, bench and test scripts with the
# patches applied, and a design description whose paths count from the
# copy, for the synthesis script. The committed description
# (eco/design.json) names the same files from the project's root.
ECO1_SOURCES = $(shell find rtl tb tests -type f 2>/dev/null | sort) eco/design.json \
               eco/rtl.patch eco/tb.patch

$(ECO1_DIR)/src.key: FORCE
	$(call write_key,$(ECO1_SOURCES),)

$(ECO1_SRC)/design.json: $(ECO1_DIR)/src.key
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb tests $(ECO1_SRC)/
	patch -s -p1 -d $(ECO1_SRC) < eco/rtl.patch
	patch -s -p1 -d $(ECO1_SRC) < eco/tb.patch
	sed 's|build/eco1/src/||' eco/design.json > $@

eco1-src: $(ECO1_SRC)/design.json

# Every stage has a key, as in the release's flow: a stage is redone
# when the content of an input or a setting changes, not its date.
define eco1_key
$$(ECO1_KEYS)/$(1).key: $(2) FORCE
	$$(call write_key,$(3),$(4))
endef

# The release's own synthesis script, run from the copy, so that it
# reads the copy's description and writes to the ECO's folder
ECO1_RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
$(eval $(call eco1_key,synth,$(ECO1_SRC)/design.json,flow/synth.tcl $$$$(ls $(ECO1_SRC)/rtl/*.sv),$(ECO1_RTL_LIST)))

$(ECO1_SYNTH): $(ECO1_KEYS)/synth.key
	@mkdir -p $(ECO1_LOGS) $(@D)
	cd $(ECO1_SRC) && SYNTH_DIR=$(CURDIR)/$(@D) $(YOSYS) -c $(CURDIR)/flow/synth.tcl \
	    -l $(CURDIR)/$(ECO1_LOGS)/synth.log > /dev/null
	flow/fingerprint.sh $(ECO1_FINGERPRINTS) eco1_synth $@

eco1-synth: $(ECO1_SYNTH)

# ------------------------------------------------------------------
#  Cones, edit and placement
# ------------------------------------------------------------------

# Every register of the patched netlist must be one of the release's,
# and each named register must have a new next-state function.
$(eval $(call eco1_key,cones,$(ECO1_SYNTH) $(BUILD_DIR)/6_final.odb,$(ECO1_SYNTH) $(BUILD_DIR)/6_final.v eco/cones.py,$(ECO1_REGISTERS) $(ECO1_PREFIX)))

$(ECO1_BUILD)/cones.tcl: $(ECO1_KEYS)/cones.key
	@mkdir -p $(ECO1_LOGS)
	python3 eco/cones.py --layout $(BUILD_DIR)/6_final.v --patched $(ECO1_SYNTH) \
	    --liberty '$(ECO1_DIR)/syn/lib/*.lib' '$(PLATFORM_DIR)/lib/NLDM/fake*.lib' \
	    --registers $(ECO1_REGISTERS) --prefix $(ECO1_PREFIX) \
	    --edits $@ --summary $(ECO1_BUILD)/cones.txt
	flow/fingerprint.sh $(ECO1_FINGERPRINTS) eco1_cones $@

$(eval $(call eco1_key,edit,$(ECO1_BUILD)/cones.tcl,$(ECO1_BUILD)/cones.tcl $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(SDC) flow/common.tcl flow/stage_reports.tcl eco/clock_keepout.py eco/old_guides.py eco/eco1_edit.tcl,$(ECO1_TAP_LOADS) $(ECO1_TAP_DISTANCE) $(ECO1_TAP_BUFFER) $(ECO_SLEW_MARGIN) $(ECO1_EDIT_SETUP_MARGIN) $(ECO1_MAX_FANOUT) $(ECO1_SETUP_PASSES)))

$(ECO1_BUILD)/eco1_edit.odb: export CORNERS = ss
$(ECO1_BUILD)/eco1_edit.odb: $(ECO1_KEYS)/edit.key
	python3 eco/clock_keepout.py $(BUILD_DIR)/6_final.def $(ECO1_BUILD)/keepout.tcl
	$(ECO1_ENV) ECO_START=$(BUILD_DIR)/6_final.odb ECO_START_DEF=$(BUILD_DIR)/6_final.def ECO_EDITS=$(ECO1_BUILD)/cones.tcl \
	    ECO_KEEPOUTS=$(ECO1_BUILD)/keepout.tcl \
	    ECO_TAP_LOADS=$(ECO1_TAP_LOADS) ECO_TAP_DISTANCE=$(ECO1_TAP_DISTANCE) ECO_TAP_BUFFER=$(ECO1_TAP_BUFFER) \
	    ECO_EDIT_SETUP_MARGIN=$(ECO1_EDIT_SETUP_MARGIN) ECO_MAX_FANOUT=$(ECO1_MAX_FANOUT) \
	    $(RUN_OPENROAD) -log $(ECO1_LOGS)/edit.log eco/eco1_edit.tcl > /dev/null \
	    || { tail -20 $(ECO1_LOGS)/edit.log ; exit 1 ; }

# ------------------------------------------------------------------
#  Route and repair rounds
# ------------------------------------------------------------------

$(eval $(call eco1_key,route,$(ECO1_BUILD)/eco1_edit.odb,$(ECO1_BUILD)/eco1_edit.def $(ECO1_BUILD)/eco1_nets.txt $(SDC) $(SHIFT_SDC) flow/common.tcl flow/stage_reports.tcl eco/eco1_droute.tcl eco/eco1_repair.tcl eco/eco1_vt.tcl eco/eco1_route.sh,$(ECO1_ROUNDS) $(ECO1_ROUTE_TRIES) $(ECO1_VT_MARGIN) [$(ECO1_HOLD_SESSIONS)] $(ECO_SLEW_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO1_SETUP_PASSES) $(ROUTE_THREADS) $(ROUTE_END_ITER)))

$(ECO1_BUILD)/eco.odb: $(ECO1_KEYS)/route.key
	$(ECO1_ENV) RUN_OPENROAD='$(RUN_OPENROAD)' ROUTE_THREADS=$(ROUTE_THREADS) ECO1_ROUNDS=$(ECO1_ROUNDS) \
	    ECO1_ROUTE_TRIES=$(ECO1_ROUTE_TRIES) ECO1_VT_MARGIN=$(ECO1_VT_MARGIN) ECO_KEEPOUTS=$(ECO1_BUILD)/keepout.tcl \
	    ECO1_HOLD_SESSIONS='$(ECO1_HOLD_SESSIONS)' eco/eco1_route.sh

# ------------------------------------------------------------------
#  Clock stage
# ------------------------------------------------------------------

# Signal nets whose new coupling slowed the late scan_clk sinks are
# routed again off the tracks beside those sinks' clock wiring
# (eco/eco1_clock.sh). It starts from the route stage's last database.
$(eval $(call eco1_key,clock,$(ECO1_BUILD)/eco.odb,$(ECO1_BUILD)/eco1_vt.odb $(BUILD_DIR)/6_final.odb $(ECO1_BUILD)/eco1_held_cells.txt $(SDC) $(SHIFT_SDC) flow/common.tcl flow/stage_reports.tcl eco/extract.tcl eco/eco1_clock_select.tcl eco/clock_coupling.py eco/clock_strips.py eco/eco1_clock_route.tcl eco/eco1_vt.tcl eco/eco1_clock.sh,$(ECO1_CLOCK_SELECT) $(ECO1_CLOCK_MIN_COUPLING) [$(ECO1_CLOCK_LAYERS)] $(ECO1_ROUTE_TRIES) $(ECO1_VT_MARGIN) $(ROUTE_THREADS) $(ROUTE_END_ITER)))

$(ECO1_BUILD)/eco1_clock_final.odb: $(ECO1_KEYS)/clock.key
	$(ECO1_ENV) RUN_OPENROAD='$(RUN_OPENROAD)' ROUTE_THREADS=$(ROUTE_THREADS) ECO_START=$(BUILD_DIR)/6_final.odb \
	    ECO1_ROUTE_TRIES=$(ECO1_ROUTE_TRIES) ECO1_VT_MARGIN=$(ECO1_VT_MARGIN) ECO1_CLOCK_SELECT=$(ECO1_CLOCK_SELECT) \
	    ECO1_CLOCK_MIN_COUPLING=$(ECO1_CLOCK_MIN_COUPLING) ECO1_CLOCK_LAYERS='$(ECO1_CLOCK_LAYERS)' eco/eco1_clock.sh
	flow/fingerprint.sh $(ECO1_FINGERPRINTS) eco1_clock_choice $(ECO1_BUILD)/eco1_clock_select_victims.txt \
	    $(ECO1_BUILD)/eco1_clock_aggressors.txt $(ECO1_BUILD)/eco1_clock_strips.tcl

# ------------------------------------------------------------------
#  Fill, GDS and views
# ------------------------------------------------------------------

# The release's final stage and GDS writer, on the ECO's folder; it
# reads eco.odb, which takes the clock stage's result
$(eval $(call eco1_key,final,$(ECO1_BUILD)/eco1_clock_final.odb,$(ECO1_BUILD)/eco1_clock_final.odb flow/common.tcl flow/final.tcl flow/stream.py,))

$(ECO1_BUILD)/6_final.odb: export CORNERS = ss
$(ECO1_BUILD)/6_final.odb: $(ECO1_KEYS)/final.key
	cp $(ECO1_BUILD)/eco1_clock_final.odb $(ECO1_BUILD)/eco.odb
	BUILD_DIR=$(ECO1_BUILD) $(RUN_OPENROAD) -log $(ECO1_LOGS)/final.log flow/final.tcl > /dev/null \
	    || { tail -20 $(ECO1_LOGS)/final.log ; exit 1 ; }

$(ECO1_BUILD)/6_final.gds: $(ECO1_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO1_BUILD)/klayout.lyt \
	    --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO1_BUILD)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=hacc \
	    -rd in_def=$(ECO1_BUILD)/6_final.def -rd in_files="$(CELL_GDS)" \
	    -rd out_file=$@ -rd tech_file=$(ECO1_BUILD)/klayout.lyt \
	    -r flow/stream.py > $(ECO1_LOGS)/gds.log 2>&1 || \
	    { tail -20 $(ECO1_LOGS)/gds.log ; rm -f $@ ; exit 1 ; }
	@if grep '^Warning' $(ECO1_LOGS)/gds.log | grep -qv 'DEF UNITS' ; then \
	    grep '^Warning' $(ECO1_LOGS)/gds.log | head ; rm -f $@ ; exit 1 ; fi
	flow/fingerprint.sh $(ECO1_FINGERPRINTS) gds $@ | tee -a $(ECO1_LOGS)/gds.log

eco1: $(ECO1_BUILD)/6_final.gds

ECO1_VIEWS := $(ECO1_BUILD)/views

eco1-views: $(ECO1_BUILD)/6_final.gds
	@rm -rf $(ECO1_VIEWS)
	@mkdir -p $(ECO1_VIEWS)
	@for corner in $(VIEW_CORNERS) ; do \
	    BUILD_DIR=$(ECO1_BUILD) CORNERS=$$corner VIEW_DIR=$(ECO1_VIEWS) \
	        $(RUN_OPENROAD) -log $(ECO1_LOGS)/views_$$corner.log flow/views.tcl > /dev/null || \
	        { tail -20 $(ECO1_LOGS)/views_$$corner.log ; exit 1 ; } ; \
	done
	@for mode in $(VIEW_MODES) ; do \
	    BUILD_DIR=$(ECO1_BUILD) CORNERS=$(firstword $(VIEW_CORNERS)) VIEW_MODE=$$mode VIEW_DIR=$(ECO1_VIEWS) \
	        $(RUN_OPENROAD) -log $(ECO1_LOGS)/views_$$mode.log flow/views.tcl > /dev/null || \
	        { tail -20 $(ECO1_LOGS)/views_$$mode.log ; exit 1 ; } ; \
	done
	cp $(ECO1_BUILD)/6_final.gds $(ECO1_VIEWS)/hacc.gds
	cp $(BUILD_DIR)/scan_chains.txt $(ECO1_VIEWS)/hacc_scan_chains.txt
	@ls -l $(ECO1_VIEWS)
	flow/fingerprint.sh $(ECO1_FINGERPRINTS) views $(addprefix $(ECO1_VIEWS)/,$(VIEW_COPIES)) \
	    $(ECO1_VIEWS)/hacc.v $(ECO1_VIEWS)/hacc.spef $(ECO1_VIEWS)/hacc_func.sdc $(ECO1_VIEWS)/hacc_shift.sdc

# After a new ECO database: make eco1-views eco1-copy-views, then
# commit views/eco1/
eco1-copy-views:
	mkdir -p views/eco1
	cp $(addprefix $(ECO1_VIEWS)/,$(VIEW_COPIES)) views/eco1/

# ------------------------------------------------------------------
#  Own scripts on the ECO layout
# ------------------------------------------------------------------

# Scan chains and clock trees are the release's, so the chain file of
# the release's build serves. The latency runs use the patched copy's
# RTL and bench, whose scripts count their paths from the copy; the
# netlist runs read only the netlist and the release's test benches.
ECO1_ODB     := $(ECO1_BUILD)/6_final.odb
ECO1_NETLIST := $(ECO1_BUILD)/6_final.v

eco1-clock-report: $(ECO1_ODB)
	@mkdir -p $(ECO1_LOGS)
	@rm -f $(ECO1_BUILD)/reports/clock_*.txt
	@status=0 ; \
	for mode in $(CLOCK_MODES) ; do \
	    for corner in $(CLOCK_CORNERS) ; do \
	        BUILD_DIR=$(ECO1_BUILD) CORNERS=$$corner CLOCK_MODE=$$mode CLOCK_STAGE=6_final \
	            $(RUN_OPENROAD) -log $(ECO1_LOGS)/clock_$${mode}_$$corner.log flow/clock_report.tcl \
	            > /dev/null 2>&1 || { status=1 ; echo "clock report $$mode $$corner: failed or missed" ; } ; \
	        cat $(ECO1_BUILD)/reports/clock_$${mode}_$$corner.txt 2>/dev/null ; \
	    done ; \
	done ; \
	exit $$status

eco1-own: $(ECO1_ODB)
	@status=0 ; \
	run() { echo "== $$1" ; shift ; "$$@" || { status=1 ; echo "failed: $$*" ; } ; } ; \
	run "clock report" $(MAKE) --no-print-directory eco1-clock-report ; \
	run "scan flush" tests/scan_shift.sh $(ECO1_NETLIST) $(BUILD_DIR)/scan_chains.txt ; \
	run "four-state reset" tests/xprop.sh $(ECO1_NETLIST) ; \
	run "SLVT share" env OWN_ODB=$(ECO1_ODB) SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(RUN_CHECK) flow/vt_share.tcl ; \
	run "utilization" env OWN_ODB=$(ECO1_ODB) UTIL_MIN_PCT=$(UTIL_MIN_PCT) UTIL_MAX_PCT=$(UTIL_MAX_PCT) \
	    $(RUN_CHECK) flow/utilization.tcl ; \
	run "latency, RTL" env LATENCY_MAX=$(LATENCY_MAX) CLOSE_DELAY=$(CLOSE_DELAY) $(ECO1_SRC)/tests/latency.sh ; \
	run "latency, netlist" env LATENCY_MAX=$(LATENCY_MAX) CLOSE_DELAY=$(CLOSE_DELAY) \
	    $(ECO1_SRC)/tests/latency.sh $(CURDIR)/$(ECO1_NETLIST) ; \
	run "idle power" env POWER_RATIO_MAX=$(POWER_RATIO_MAX) POWER_CORNER=$(POWER_CORNER) THREADS=$(POWER_THREADS) \
	    POWER_DIR=$(ECO1_DIR)/power SIGNOFF_CONFIG=$(ECO1_CONFIG) tests/power_ratio.sh $(ECO1_ODB) $(ECO1_NETLIST) ; \
	exit $$status

# ------------------------------------------------------------------
#  Sign-off of the ECO
# ------------------------------------------------------------------

ECO1_CONFIG ?= signoff/hacc_eco1.toml

eco1-signoff: eco1
	@status=0 ; \
	for target in eco1-views eco1-own eco1-fingerprints ; do \
	    $(MAKE) --no-print-directory $$target || { status=1 ; echo "$$target: failed" ; } ; \
	done ; \
	$(SIGNOFF) run $(ECO1_CONFIG) -j 8 --record || status=1 ; \
	exit $$status

# ------------------------------------------------------------------
#  Removed cells for the frozen check
# ------------------------------------------------------------------

# The sign-off configuration includes the list of start cells that the
# sweep removes, as [frozen] exceptions. After a new ECO database:
# make eco1-except, then commit the file.
ECO1_EXCEPT := signoff/hacc_eco1_removed.toml

eco1-except: $(ECO1_BUILD)/eco1_edit.odb
	python3 -c 'import json, sys; \
	names = [line.strip() for line in open(sys.argv[1]) if line.strip()]; \
	rule = "# " + "=" * 66; \
	print(rule); print("#  hacc_eco1_removed.toml  Start cells that the ECO sweep removes"); print(rule); \
	print("# Generated by make eco1-except from the ECO edit stage (eco/eco1_edit.tcl)"); \
	print(); print("[frozen]"); print("except = ["); \
	print(",\n".join("  " + json.dumps(name) for name in names)); print("]")' \
	    $(ECO1_BUILD)/eco1_removed.txt > $(ECO1_EXCEPT)

# ------------------------------------------------------------------
#  Release fingerprints
# ------------------------------------------------------------------

# The ECO must leave release 1.0.1's build as run r18 built it: every
# layout stage's fingerprint equal to that run's, and the views, written
# in a fixed order since release 1.1.1, equal to run r23's.
RELEASE_RECORD ?= runs/r23_fingerprints.txt
release-fingerprints: $(BUILD_DIR)/6_final.gds
	@grep -v '^#' $(RELEASE_RECORD) | diff - $(FINGERPRINTS) \
	    && echo "release fingerprints: all $$(grep -vc '^#' $(RELEASE_RECORD)) stages equal $(RELEASE_RECORD)" \
	    || { echo "release fingerprints: differ from $(RELEASE_RECORD)" ; exit 1 ; }

# ------------------------------------------------------------------
#  Picture of the ECO area
# ------------------------------------------------------------------

# The new cells highlighted on the final layout, drawn off screen
eco1-picture: $(ECO1_ODB)
	BUILD_DIR=$(ECO1_BUILD) IMAGE_STAGE=6_final ECO_PREFIX=$(ECO1_PREFIX) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui -no_init -no_splash -no_settings -threads $(THREADS) \
	    -log $(ECO1_LOGS)/image.log eco/eco1_image.tcl

# The ECO's stages against their record: every stage of the record,
# from the patched synthesis to the GDS as run r22 built them and the
# views as run r23 wrote them, with an equal fingerprint in this build.
# The views are made first (make eco1-views; eco1-signoff does so).
ECO1_RECORD ?= runs/r23_eco1_fingerprints.txt
eco1-fingerprints: $(ECO1_BUILD)/6_final.gds
	@grep -v '^#' $(ECO1_RECORD) | sort | diff - <(awk 'NR == FNR { if ($$1 !~ /^#/) want[$$1] = 1 ; next } \
	    ($$1 in want)' $(ECO1_RECORD) $(ECO1_FINGERPRINTS) | sort) \
	    && echo "ECO fingerprints: all $$(grep -vc '^#' $(ECO1_RECORD)) stages equal $(ECO1_RECORD)" \
	    || { echo "ECO fingerprints: differ from $(ECO1_RECORD)" ; exit 1 ; }
