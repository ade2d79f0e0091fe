FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD     ?= $(CURDIR)/build/flow

# The platform overwrites DONT_USE_CELLS from a design's config, so it is
# given here. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
       WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
       $(if $(RTL),VERILOG_FILES='$(RTL)')

RESULTS = $(BUILD)/results/asap7/uplink_converter/base
LOGS    = $(BUILD)/logs/asap7/uplink_converter/base
REPORTS = $(BUILD)/reports/asap7/uplink_converter/base

.PHONY: synth check-synth floorplan place cts route route-hold eco final flow signoff ci-place ci-checks check-place check-floorplan check-scan clean

# STAGES
# Each stage starts from the database that the stage before saved.
synth:
	$(ORFS) synth
	$(MAKE) --no-print-directory check-synth || { rm -f $(RESULTS)/1_synth.odb; exit 1; }

# The synthesized netlist must keep both copies of the capture read select,
# each feeding only its half of the read mux. A netlist that fails loses its
# database, so that no later stage starts from it. Pin directions come from
# the slow corner's Liberty files.
LIBERTY_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBERTY = $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_SS_*.lib*) \
                $(LIBERTY_DIR)/fakeram7_256x256.lib $(LIBERTY_DIR)/fakeregfile_128x64.lib $(LIBERTY_DIR)/fakeram_256x128.lib

check-synth:
	python3 scripts/check_synth_copies.py $(or $(NETLIST),$(RESULTS)/1_2_yosys.v) $(SYNTH_LIBERTY)

floorplan: $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

place: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

cts: $(RESULTS)/3_place.odb
	$(ORFS) do-cts

# The repair after global routing loads the slow corner alone: with both
# corners in one session the divided clocks' capture and launch take the other
# corner's delays (flow/post_cts.tcl), and hold repair chased misses that one
# corner a session does not have. Hold at FF follows in a session of the fast
# corner alone on the same global routes, from the SS setup slack that the slow
# corner lists, and writes the database that detailed routing reads. It starts
# from a copy of the slow corner's database, so that it can run again.
route: $(RESULTS)/4_cts.odb
	$(ORFS) CORNERS=slow do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_ss.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_1_grt_ss.sdc
	$(MAKE) --no-print-directory route-hold
	$(ORFS) CORNERS=slow do-5_2_route do-5_3_fillcell

route-hold:
	CHECK_ODB=5_1_grt_ss.odb CHECK_SDC=5_1_grt_ss.sdc CHECK_GLOBAL_ROUTE=1 CHECK_SETUP_FILE=$(RESULTS)/5_1_grt_setup_ss.txt CHECK_SETUP_BOUND=300 \
	  $(ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=5_1_grt_report_ss
	$(ORFS) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold \
	  ECO_INPUT_ODB=5_1_grt_ss.odb ECO_INPUT_SDC=5_1_grt_ss.sdc ECO_INPUT_SPEF= ECO_FULL_GLOBAL_ROUTE=1 \
	  ECO_SETUP_FILE=5_1_grt_setup_ss.txt ECO_HANDED_NETS=5_1_grt_hold_nets.txt ECO_OUTPUT_ODB=5_1_grt.odb

# The ECO reads the routed database (5_3_fillcell.odb) and writes 5_route.odb,
# which the final stage reads. Each session loads one corner (see route). The
# clock trial (eco-trial, a stage of its own) makes the clock repeaters alone,
# routes and extracts them, and
# keeps only the changes that lower the slew they repair and leave every
# insertion, skew and crossing figure that rests on a sink behind them, in
# both modes at both corners, no worse (scripts/eco_clock_judge.py, figures of
# scripts/clock_tree_report.tcl). The slow corner then makes the kept clock
# changes, repairs slew, setup and hold at SS on the extracted parasitics and
# lists the SS setup slack; the fast corner repairs hold at FF from that list
# and routes the whole block globally, as the route stage does; the next
# session routes the nets of both in detail. The clock figures of the result
# are judged against those of the routed database in the same way: the clock
# changes behind a worse figure are taken back and their nets routed again,
# and a figure still worse behind a clock change fails the stage and removes
# its database.
eco: $(RESULTS)/5_4_eco_clock_kept.txt
	$(ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT_ODB=5_3_fillcell.odb ECO_INPUT_SDC=5_1_grt.sdc ECO_INPUT_SPEF=5_4_eco_before.spef \
	  ECO_CLOCK_TRIAL_CHANGES=5_4_eco_clock_trial.txt ECO_CLOCK_KEEP=5_4_eco_clock_kept.txt ECO_CLOCK_CHANGES=5_4_eco_clock.txt \
	  ECO_SETUP_FILE=5_4_eco_setup_ss.txt ECO_HANDED_NETS=5_4_eco_nets.txt ECO_OUTPUT_ODB=5_4_eco_ss.odb
	$(ORFS) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold \
	  ECO_INPUT_ODB=5_4_eco_ss.odb ECO_INPUT_SDC=5_4_eco_ss.sdc ECO_INPUT_SPEF=5_4_eco_before.spef ECO_FULL_GLOBAL_ROUTE=1 \
	  ECO_SETUP_FILE=5_4_eco_setup_ss.txt ECO_HANDED_NETS_IN=5_4_eco_nets.txt ECO_HANDED_NETS=5_4_eco_hold_nets.txt \
	  ECO_OUTPUT_ODB=5_4_eco_hold.odb
	$(ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=5_4_eco_route \
	  ECO_INPUT_ODB=5_4_eco_hold.odb ECO_INPUT_SDC=5_4_eco_hold.sdc ECO_INPUT_SPEF= \
	  ECO_HANDED_NETS=5_4_eco_hold_nets.txt ECO_OUTPUT_ODB=5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_after \
	  ECO_EXTRACT_ODB=5_route.odb ECO_EXTRACT_SPEF=5_4_eco_after.spef
	flow/eco_clock_figures.sh $(BUILD) 5_route.odb 5_4_eco_after.spef 5_4_eco_clock_after
	python3 scripts/eco_clock_judge.py --tolerance 0 --changes $(RESULTS)/5_4_eco_clock.txt \
	  --before $(RESULTS)/5_4_eco_clock_before --after $(RESULTS)/5_4_eco_clock_after \
	  --report $(REPORTS)/5_4_eco_clock.rpt --take-back $(RESULTS)/5_4_eco_clock_back.txt || \
	{ test $$? -eq 1 && \
	  $(ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_undo.tcl RUN_LOG_NAME_STEM=5_4_eco_clock_undo \
	    ECO_INPUT_ODB=5_route.odb ECO_INPUT_SDC=5_route.sdc ECO_INPUT_SPEF= ECO_CLOCK_TAKE_BACK=5_4_eco_clock_back.txt \
	    ECO_ROUTE_STEM=5_4_eco_clock_undo ECO_OUTPUT_ODB=5_route.odb && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_undo \
	    ECO_EXTRACT_ODB=5_route.odb ECO_EXTRACT_SPEF=5_4_eco_after.spef && \
	  flow/eco_clock_figures.sh $(BUILD) 5_route.odb 5_4_eco_after.spef 5_4_eco_clock_undo && \
	  python3 scripts/eco_clock_judge.py --tolerance 0 --changes $(RESULTS)/5_4_eco_clock_back.txt.kept \
	    --before $(RESULTS)/5_4_eco_clock_before --after $(RESULTS)/5_4_eco_clock_undo \
	    --report $(REPORTS)/5_4_eco_clock_undo.rpt; } || \
	{ rm -f $(RESULTS)/5_route.odb; exit 1; }
	for corners in slow fast; do \
	  CHECK_ODB=5_route.odb CHECK_SDC=5_route.sdc CHECK_SPEF=$(RESULTS)/5_4_eco_after.spef \
	    $(ORFS) CORNERS=$$corners run RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco_report_$$corners || exit 1; \
	done

eco-trial: $(RESULTS)/5_3_fillcell.odb
	rm -f $(RESULTS)/5_4_eco_clock_kept.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_EXTRACT_ODB=5_3_fillcell.odb ECO_EXTRACT_SPEF=5_4_eco_before.spef
	flow/eco_clock_figures.sh $(BUILD) 5_3_fillcell.odb 5_4_eco_before.spef 5_4_eco_clock_before
	$(ORFS) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_trial.tcl RUN_LOG_NAME_STEM=5_4_eco_clock_trial \
	  ECO_INPUT_ODB=5_3_fillcell.odb ECO_INPUT_SDC=5_1_grt.sdc ECO_INPUT_SPEF=5_4_eco_before.spef \
	  ECO_CLOCK_CHANGES=5_4_eco_clock_trial.txt ECO_ROUTE_STEM=5_4_eco_clock_trial ECO_OUTPUT_ODB=5_4_eco_clock_trial.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_trial \
	  ECO_EXTRACT_ODB=5_4_eco_clock_trial.odb ECO_EXTRACT_SPEF=5_4_eco_clock_trial.spef
	flow/eco_clock_figures.sh $(BUILD) 5_4_eco_clock_trial.odb 5_4_eco_clock_trial.spef 5_4_eco_clock_trial
	python3 scripts/eco_clock_judge.py --tolerance 0 --changes $(RESULTS)/5_4_eco_clock_trial.txt \
	  --before $(RESULTS)/5_4_eco_clock_before --after $(RESULTS)/5_4_eco_clock_trial \
	  --report $(REPORTS)/5_4_eco_clock_trial.rpt --keep $(RESULTS)/5_4_eco_clock_kept.txt

final: $(RESULTS)/5_route.odb
	$(ORFS) do-final do-gds

$(RESULTS)/1_synth.odb:
	$(MAKE) synth
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb
	$(MAKE) floorplan
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	$(MAKE) place
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	$(MAKE) cts
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/4_cts.odb
	$(MAKE) route
$(RESULTS)/5_4_eco_clock_kept.txt: $(RESULTS)/5_3_fillcell.odb
	$(MAKE) eco-trial
$(RESULTS)/5_route.odb: $(RESULTS)/5_4_eco_clock_kept.txt
	$(MAKE) eco
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(MAKE) final

# Every stage whose inputs changed, by content, through GDS.
flow:
	python3 scripts/stages.py --build $(BUILD) --cores $(NUM_CORES)

# SIGN-OFF
# The stages through GDS, then every check of signoff in both modes and
# corners, then the project's own checks on the same database.
signoff: flow
	status=0; \
	signoff run signoff/uplink_converter.toml -j $(NUM_CORES) --record || status=1; \
	SPEF_SLOW=build/signoff/uplink_converter/parasitics/SS.spef \
	SPEF_FAST=build/signoff/uplink_converter/parasitics/FF.spef \
	  bash scripts/own_checks.sh || status=1; \
	exit $$status

# CI
# Synthesis, floorplan and global placement, then the own checks on that
# database.
ci-place: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# The checks on the placed database, side by side.
ci-checks:
	$(MAKE) -k -j 4 check-place-func check-place-shift check-floorplan check-scan

check-place: check-place-func check-place-shift

check-place-%:
	CHECK_ODB=$(or $(ODB),$(RESULTS)/3_3_place_gp.odb) CHECK_SDC=$(CURDIR)/constraints/$*.sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place_$*

check-floorplan:
	CHECK_ODB=$(or $(ODB),$(RESULTS)/3_3_place_gp.odb) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan

# Shift-mode clocks of a tree-built database in OpenSTA (scripts/shift_clock_probe.tcl).
.PHONY: shift-clock-probe
shift-clock-probe:
	CHECK_ODB=$(or $(ODB),$(RESULTS)/4_cts.odb) CHECK_SDC=$(or $(SDC),$(CURDIR)/constraints/shift.sdc) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/shift_clock_probe.tcl RUN_LOG_NAME_STEM=shift_clock_probe

check-scan:
	CHECK_ODB=$(or $(ODB),$(RESULTS)/3_3_place_gp.odb) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_scan.tcl \
	  RUN_LOG_NAME_STEM=check_scan

# Each own check once more on an input with a planted fault, which it must report.
.PHONY: own-checks-faults
own-checks-faults:
	bash scripts/own_checks_faults.sh

clean:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# The test command. The function group runs beside the flow through global placement, and the
# early sign-off follows both. CI_CORES sets the threads that the two sides share.
.PHONY: ci
ci:
	bash scripts/ci.sh

# LONG BENCH
# The testbench's drop_wrap run, which simulates 22.3 ms and so stays out of signoff's bench runs.
.PHONY: long-bench
long-bench:
	bash scripts/long_bench.sh $(NUM_CORES)

# HAND-OFF VIEWS
# Each corner is written in its own session, so the fast views keep the fast clock-to-output. A corner has a normal
# view for setup and a minimum view for hold.
VIEWS      ?= $(CURDIR)/build/views
VIEWS_ODB  ?= $(RESULTS)/6_final.odb
VIEWS_SPEF ?= $(RESULTS)/6_final.spef
VIEWS_GDS  ?= $(RESULTS)/6_final.gds
VIEWS_SDC  ?= $(CURDIR)/constraints
VIEWS_ENV = VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) \
            VIEWS_SDC_FUNC=$(VIEWS_SDC)/func.sdc VIEWS_SDC_SHIFT=$(VIEWS_SDC)/shift.sdc \
            VIEWS_SDC_SCAN=$(VIEWS_SDC)/scan_ports.sdc
.PHONY: views check-views check-views-faults
views: $(VIEWS_ODB)
	for corner in SS TT FF; do \
	  $(VIEWS_ENV) VIEWS_CORNER=$$corner \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	cp $(VIEWS_GDS) $(VIEWS)/uplink_converter.gds

# The flat block and the views are timed in separate sessions, one pair per corner.
CHECK_VIEWS ?= $(VIEWS)/check
check-views:
	status=0; for corner in SS TT FF; do \
	  for role in flat views; do \
	    $(VIEWS_ENV) CHECK_DIR=$(CHECK_VIEWS) CHECK_CORNER=$$corner CHECK_ROLE=$$role \
	      $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl RUN_LOG_NAME_STEM=check_views_$${corner}_$$role \
	      || { status=1; break; }; \
	  done; \
	done; exit $$status

# The view check once more on a copy of the views with one setup arc taken out of the SS view, the longest-path
# clock-to-output of one port put into the SS minimum view and one pin moved in the LEF, which it must report. The flat
# timing of the check above is reused.
VIEWS_FAULTS = $(VIEWS)/faults
check-views-faults:
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)/check
	cp $(VIEWS)/uplink_converter.lef $(VIEWS)/uplink_converter_SS.lib $(VIEWS)/uplink_converter_SS_min.lib $(VIEWS_FAULTS)/
	cp $(CHECK_VIEWS)/flat_SS.tcl $(VIEWS_FAULTS)/check/
	python3 scripts/plant_view_faults.py $(VIEWS_FAULTS)
	if $(VIEWS_ENV) VIEWS_DIR=$(VIEWS_FAULTS) CHECK_DIR=$(VIEWS_FAULTS)/check CHECK_CORNER=SS CHECK_ROLE=views \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl RUN_LOG_NAME_STEM=check_views_faults \
	    >$(VIEWS_FAULTS)/check_views.log 2>&1; then \
	  echo "check-views-faults: MISSED, the check passed on the planted faults"; exit 1; \
	fi
	grep -E "^FAIL check_views" $(VIEWS_FAULTS)/check_views.log || true
	if grep -q "^FAIL check_views SS pin pkt_in_valid:" $(VIEWS_FAULTS)/check_views.log && \
	   grep -q "^FAIL check_views SS setup cpri_rx_data\[5\]:" $(VIEWS_FAULTS)/check_views.log && \
	   grep -q "^FAIL check_views SS hold pkt_in_ready:" $(VIEWS_FAULTS)/check_views.log; then \
	  echo "check-views-faults: all three planted faults caught"; \
	else \
	  echo "check-views-faults: MISSED, see $(VIEWS_FAULTS)/check_views.log"; exit 1; \
	fi

# INTEGRATION FIGURES
# Clock arrival and packet clock-to-output at each corner, in one session a corner with only its libraries loaded, and
# at TT the power of signoff's per-instance report split by clock domain.
FIGURES_CORNERS    ?= SS TT FF
FIGURES_ODB        ?= $(RESULTS)/6_final.odb
FIGURES_SPEF       ?= $(RESULTS)/6_final.spef
FIGURES_SDC        ?= $(CURDIR)/constraints/func.sdc
FIGURES_POWER_TSV  ?= $(CURDIR)/build/signoff/uplink_converter/power/instances.tsv
FIGURES_CLOCK_LIST ?= $(CURDIR)/build/signoff/uplink_converter/power/clocks.log
.PHONY: integration-figures
integration-figures:
	for corner in $(FIGURES_CORNERS); do \
	  FIGURES_CORNER=$$corner FIGURES_ODB=$(FIGURES_ODB) FIGURES_SPEF=$(FIGURES_SPEF) FIGURES_SDC=$(FIGURES_SDC) \
	  FIGURES_POWER_TSV=$(FIGURES_POWER_TSV) FIGURES_CLOCK_LIST=$(FIGURES_CLOCK_LIST) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/integration_figures.tcl RUN_LOG_NAME_STEM=integration_figures_$$corner \
	    || exit 1; \
	done
