SHELL := /bin/bash
.DEFAULT_GOAL := place

# yosys-abc hangs on a long temporary path
export TMPDIR := /tmp

FLOW := build/flow
CHECKS := flow/checks.tcl flow/npc_padding.tcl
REPORTS := $(FLOW)/reports
LOGS := $(FLOW)/logs
STAMPS := $(FLOW)/stamps
OPENROAD := openroad -exit -no_init -threads 8
# the detailed router's result depends on its thread count, so the count is fixed
ROUTE_THREADS := 14
CORNERS := slow typical fast

# A stage's stamp is named by a hash of its scripts, inputs, settings and the stamp of the
# stage before it, so a restored build/ reruns only the stages whose inputs changed.
key = $(shell (echo '$(2)'; cat $(1)) | sha1sum | cut -c1-16)
run = mkdir -p $(LOGS) $(REPORTS) && rm -f $(STAMPS)/$(1).* && \
  { $(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }; } && \
  mkdir -p $(STAMPS) && echo $(3) > $(STAMPS)/$(1).$(3)

# memory views
VIEWS_KEY := $(call key,flow/macro_views.tcl flow/config.tcl)
VIEWS := $(STAMPS)/views.$(VIEWS_KEY)
$(VIEWS):
	$(call run,views,tclsh flow/macro_views.tcl,$(VIEWS_KEY))

# slow and fast memory views, estimated from the typical one
SRAM_VIEWS := $(foreach corner,ss ff,build/views/sky130_sram_1kbyte_1rw1r_32x256_8_$(corner)_scaled.lib)
sram-views: $(SRAM_VIEWS)
$(SRAM_VIEWS) &: scripts/sram_views.py
	python3 scripts/sram_views.py build/views

.PHONY: sram-views

# synthesis
NUM_TRACKS ?= 4
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# the key takes the file list, not all of design.json, so a change of the bench alone keeps the layout
SYNTH_KEY := $(call key,$(RTL_FILES) flow/synth.tcl flow/config.tcl,$(NUM_TRACKS) $(VIEWS_KEY) $(RTL_FILES))
SYNTH := $(STAMPS)/synth.$(SYNTH_KEY)
synth: $(SYNTH)
$(SYNTH): | $(VIEWS)
	$(call run,synth,SYNTH_DIR=$(FLOW)/synth REPORT_DIR=$(REPORTS) NUM_TRACKS=$(NUM_TRACKS) \
	  RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl,$(SYNTH_KEY))

# floorplan, pins and power grid
FLOORPLAN_KEY := $(call key,flow/floorplan.tcl flow/pins.tcl $(CHECKS) flow/config.tcl scripts/sram_views.py,$(SYNTH_KEY))
FLOORPLAN := $(STAMPS)/floorplan.$(FLOORPLAN_KEY)
floorplan: $(FLOORPLAN)
$(FLOORPLAN): | $(SYNTH) $(SRAM_VIEWS)
	$(call run,floorplan,NETLIST=$(FLOW)/synth/prml.v FLOORPLAN_DB=$(FLOW)/floorplan.odb REPORT_DIR=$(REPORTS) \
	  $(OPENROAD) flow/floorplan.tcl,$(FLOORPLAN_KEY))

# scan replacement, global placement and scan stitching
FUNC_SDC := constraints/prml_func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
GLOBAL_PLACE_KEY := $(call key,flow/global_place.tcl flow/pins.tcl $(CHECKS) flow/config.tcl \
  $(CONSTRAINTS),$(FLOORPLAN_KEY))
GLOBAL_PLACE := $(STAMPS)/global_place.$(GLOBAL_PLACE_KEY)
global_place: $(GLOBAL_PLACE)
$(GLOBAL_PLACE): | $(FLOORPLAN)
	$(call run,global_place,FLOORPLAN_DB=$(FLOW)/floorplan.odb GLOBAL_PLACE_DB=$(FLOW)/global_place.odb \
	  FUNC_SDC=$(FUNC_SDC) REPORT_DIR=$(REPORTS) $(OPENROAD) flow/global_place.tcl,$(GLOBAL_PLACE_KEY))

# repair and detailed placement
PLACE_KEY := $(call key,flow/place.tcl $(CHECKS) flow/config.tcl $(CONSTRAINTS),$(GLOBAL_PLACE_KEY))
PLACE := $(STAMPS)/place.$(PLACE_KEY)
place: $(PLACE)
$(PLACE): | $(GLOBAL_PLACE)
	$(call run,place,GLOBAL_PLACE_DB=$(FLOW)/global_place.odb PLACE_DB=$(FLOW)/place.odb \
	  FUNC_SDC=$(FUNC_SDC) REPORT_DIR=$(REPORTS) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl,$(PLACE_KEY))

# clock tree and repair at both corners
CTS_KEY := $(call key,flow/cts.tcl flow/corners.tcl $(CHECKS) flow/config.tcl $(CONSTRAINTS),$(PLACE_KEY))
CTS := $(STAMPS)/cts.$(CTS_KEY)
$(CTS): | $(PLACE)
	$(call run,cts,PLACE_DB=$(FLOW)/place.odb CTS_DB=$(FLOW)/cts.odb FUNC_SDC=$(FUNC_SDC) \
	  REPORT_DIR=$(REPORTS) $(OPENROAD) flow/cts.tcl,$(CTS_KEY))

# skew and insertion delay of the tree
CLOCK_REPORT := scripts/clock_report.tcl flow/clock_budget.tcl flow/corners.tcl flow/config.tcl $(CONSTRAINTS)
CTS_CLOCKS_KEY := $(call key,$(CLOCK_REPORT),$(CTS_KEY))
CTS_CLOCKS := $(STAMPS)/cts_clocks.$(CTS_CLOCKS_KEY)
$(CTS_CLOCKS): | $(CTS)
	$(call run,cts_clocks,CLOCK_DB=$(FLOW)/cts.odb FUNC_SDC=$(FUNC_SDC) \
	  CLOCK_REPORT=$(REPORTS)/cts_clocks.txt \
	  $(OPENROAD) scripts/clock_report.tcl,$(CTS_CLOCKS_KEY))
cts: $(CTS) $(CTS_CLOCKS)

# the clock report must fail once the core_clk skew budget at the slow corner is 10 ps
clock-report-selftest: | $(CTS)
	mkdir -p $(FLOW)/selftest
	sed '/^  core_clk /s/slow {skew [0-9.]*/slow {skew 0.01/' flow/clock_budget.tcl > $(FLOW)/selftest/clock_budget.tcl
	grep -q 'core_clk {slow {skew 0.01 ' $(FLOW)/selftest/clock_budget.tcl
	! CLOCK_BUDGET=$(FLOW)/selftest/clock_budget.tcl CLOCK_DB=$(FLOW)/cts.odb FUNC_SDC=$(FUNC_SDC) \
	  CLOCK_REPORT=$(FLOW)/selftest/clocks.txt $(OPENROAD) scripts/clock_report.tcl > $(FLOW)/selftest/clocks.log 2>&1
	grep -q 'clock budget missed: core_clk slow skew' $(FLOW)/selftest/clocks.log
	@echo "clock report failed on a 10 ps skew budget, as it must"

# global route on met1 to met4, repair and antennas
GLOBAL_ROUTE_KEY := $(call key,flow/global_route.tcl flow/routing.tcl flow/corners.tcl $(CHECKS) flow/config.tcl \
  $(CONSTRAINTS),$(CTS_KEY))
GLOBAL_ROUTE := $(STAMPS)/global_route.$(GLOBAL_ROUTE_KEY)
global_route: $(GLOBAL_ROUTE)
$(GLOBAL_ROUTE): | $(CTS)
	$(call run,global_route,CTS_DB=$(FLOW)/cts.odb GRT_ANTENNA_DB=$(FLOW)/grt_antennas.odb FUNC_SDC=$(FUNC_SDC) \
	  REPORT_DIR=$(REPORTS) $(OPENROAD) flow/global_route.tcl,$(GLOBAL_ROUTE_KEY))

# second repair round on the global routes, in a session of its own
GRT_REPAIR_KEY := $(call key,flow/grt_repair.tcl flow/routing.tcl flow/corners.tcl $(CHECKS) flow/config.tcl \
  $(CONSTRAINTS),$(GLOBAL_ROUTE_KEY))
GRT_REPAIR := $(STAMPS)/grt_repair.$(GRT_REPAIR_KEY)
grt_repair: $(GRT_REPAIR)
$(GRT_REPAIR): | $(GLOBAL_ROUTE)
	$(call run,grt_repair,GRT_ANTENNA_DB=$(FLOW)/grt_antennas.odb GRT_DB=$(FLOW)/grt.odb FUNC_SDC=$(FUNC_SDC) \
	  REPORT_DIR=$(REPORTS) $(OPENROAD) flow/grt_repair.tcl,$(GRT_REPAIR_KEY))

# the tree on the repaired global routes
GRT_CLOCKS_KEY := $(call key,$(CLOCK_REPORT),$(GRT_REPAIR_KEY))
GRT_CLOCKS := $(STAMPS)/grt_clocks.$(GRT_CLOCKS_KEY)
grt_clocks: $(GRT_CLOCKS)
$(GRT_CLOCKS): | $(GRT_REPAIR)
	$(call run,grt_clocks,CLOCK_DB=$(FLOW)/grt.odb GLOBAL_ROUTES=1 FUNC_SDC=$(FUNC_SDC) \
	  CLOCK_REPORT=$(REPORTS)/grt_clocks.txt $(OPENROAD) scripts/clock_report.tcl,$(GRT_CLOCKS_KEY))

# detailed route
DETAIL_ROUTE_KEY := $(call key,flow/detail_route.tcl $(CHECKS) flow/config.tcl,$(ROUTE_THREADS) $(GRT_REPAIR_KEY))
DETAIL_ROUTE := $(STAMPS)/detail_route.$(DETAIL_ROUTE_KEY)
detail_route: $(DETAIL_ROUTE)
$(DETAIL_ROUTE): | $(GRT_REPAIR)
	$(call run,detail_route,GRT_DB=$(FLOW)/grt.odb ROUTE_DB=$(FLOW)/route.odb REPORT_DIR=$(REPORTS) \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) flow/detail_route.tcl,$(DETAIL_ROUTE_KEY))

# parasitics of the detailed routes, one corner a session
ROUTE_SPEF_KEY := $(call key,flow/extract.tcl flow/config.tcl,$(DETAIL_ROUTE_KEY))
ROUTE_SPEF := $(foreach corner,$(CORNERS),$(STAMPS)/route_spef_$(corner).$(ROUTE_SPEF_KEY))
$(STAMPS)/route_spef_%.$(ROUTE_SPEF_KEY): | $(DETAIL_ROUTE)
	$(call run,route_spef_$*,CORNER=$* FINAL_DB=$(FLOW)/route.odb SPEF=$(FLOW)/route_spef/$*.spef \
	  $(OPENROAD) flow/extract.tcl,$(ROUTE_SPEF_KEY))

# repair on the extracted wires, and the router over what it changed
REPAIR_SCRIPTS := flow/route_repair.tcl flow/incremental.tcl flow/corners.tcl $(CHECKS) flow/config.tcl $(CONSTRAINTS)
define repair_round
	mkdir -p $(LOGS) $(REPORTS) $(STAMPS) && rm -f $(STAMPS)/route_$(1).* $(REPORTS)/$(1)_blocked_cells.txt
	scripts/retry_route.sh $(LOGS)/route_$(1).log env REPAIR_NAME=$(1) ROUTE_DB=$(2) SPEF_DIR=$(3) \
	  REPAIR_DB=$(4) FUNC_SDC=$(FUNC_SDC) REPORT_DIR=$(REPORTS) \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) flow/route_repair.tcl
	echo $(5) > $(STAMPS)/route_$(1).$(5)
endef

ROUTE_REPAIR_KEY := $(call key,$(REPAIR_SCRIPTS),$(ROUTE_THREADS) $(ROUTE_SPEF_KEY))
ROUTE_REPAIR := $(STAMPS)/route_repair.$(ROUTE_REPAIR_KEY)
route_repair: $(ROUTE_REPAIR)
$(ROUTE_REPAIR): | $(ROUTE_SPEF)
	$(call repair_round,repair,$(FLOW)/route.odb,$(FLOW)/route_spef,$(FLOW)/repair.odb,$(ROUTE_REPAIR_KEY))

# a second and a third round, each on the extracted wires of the round before, since a round
# estimates its new nets from placement, and routed across the memory rows some come out
# longer and over the slew limit
REPAIR_SPEF_KEY := $(call key,flow/extract.tcl flow/config.tcl,$(ROUTE_REPAIR_KEY))
REPAIR_SPEF := $(foreach corner,$(CORNERS),$(STAMPS)/repair_spef_$(corner).$(REPAIR_SPEF_KEY))
$(STAMPS)/repair_spef_%.$(REPAIR_SPEF_KEY): | $(ROUTE_REPAIR)
	$(call run,repair_spef_$*,CORNER=$* FINAL_DB=$(FLOW)/repair.odb SPEF=$(FLOW)/repair_spef/$*.spef \
	  $(OPENROAD) flow/extract.tcl,$(REPAIR_SPEF_KEY))

ROUTE_REPAIR2_KEY := $(call key,$(REPAIR_SCRIPTS),$(ROUTE_THREADS) $(REPAIR_SPEF_KEY))
ROUTE_REPAIR2 := $(STAMPS)/route_repair2.$(ROUTE_REPAIR2_KEY)
route_repair2: $(ROUTE_REPAIR2)
$(ROUTE_REPAIR2): | $(REPAIR_SPEF)
	$(call repair_round,repair2,$(FLOW)/repair.odb,$(FLOW)/repair_spef,$(FLOW)/repair2.odb,$(ROUTE_REPAIR2_KEY))

REPAIR2_SPEF_KEY := $(call key,flow/extract.tcl flow/config.tcl,$(ROUTE_REPAIR2_KEY))
REPAIR2_SPEF := $(foreach corner,$(CORNERS),$(STAMPS)/repair2_spef_$(corner).$(REPAIR2_SPEF_KEY))
$(STAMPS)/repair2_spef_%.$(REPAIR2_SPEF_KEY): | $(ROUTE_REPAIR2)
	$(call run,repair2_spef_$*,CORNER=$* FINAL_DB=$(FLOW)/repair2.odb SPEF=$(FLOW)/repair2_spef/$*.spef \
	  $(OPENROAD) flow/extract.tcl,$(REPAIR2_SPEF_KEY))

ROUTE_REPAIR3_KEY := $(call key,$(REPAIR_SCRIPTS),$(ROUTE_THREADS) $(REPAIR2_SPEF_KEY))
ROUTE_REPAIR3 := $(STAMPS)/route_repair3.$(ROUTE_REPAIR3_KEY)
route_repair3: $(ROUTE_REPAIR3)
$(ROUTE_REPAIR3): | $(REPAIR2_SPEF)
	$(call repair_round,repair3,$(FLOW)/repair2.odb,$(FLOW)/repair2_spef,$(FLOW)/repair3.odb,$(ROUTE_REPAIR3_KEY))

# diodes placed by the stage's own script where the repair's antenna rounds leave a net over
# the ratio, each net routed again whole, since a diode of the rounds can join the net above
# the wire that breaks the rule; then diodes out of npc padding
CLOSE_ANTENNA_KEY := $(call key,flow/eco_diodes.tcl flow/incremental.tcl $(CHECKS) flow/config.tcl,$(ROUTE_THREADS) $(ROUTE_REPAIR3_KEY))
CLOSE_ANTENNA := $(STAMPS)/close_antenna.$(CLOSE_ANTENNA_KEY)
close_antenna: $(CLOSE_ANTENNA)
$(CLOSE_ANTENNA): | $(ROUTE_REPAIR3)
	mkdir -p $(LOGS) $(STAMPS) && rm -f $(STAMPS)/close_antenna.* $(REPORTS)/close_diodes_blocked_cells.txt
	scripts/retry_route.sh $(LOGS)/close_antenna.log env ECO_NAME=close ROUTE_DB=$(FLOW)/repair3.odb ANTENNA_DB=$(FLOW)/close_antenna.odb ANTENNA_ROUNDS=4 \
	  REPORT_DIR=$(REPORTS) ROUTE_DRT_REPORT=$(REPORTS)/repair3_drt_violations.rpt \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco_diodes.tcl
	echo $(CLOSE_ANTENNA_KEY) > $@

CLOSE_PADDING_KEY := $(call key,flow/eco_padding.tcl flow/incremental.tcl $(CHECKS) flow/config.tcl,$(CLOSE_ANTENNA_KEY))
CLOSE_PADDING := $(STAMPS)/close_padding.$(CLOSE_PADDING_KEY)
$(CLOSE_PADDING): | $(CLOSE_ANTENNA)
	mkdir -p $(LOGS) $(STAMPS) && rm -f $(STAMPS)/close_padding.* $(REPORTS)/close_padding_blocked_cells.txt
	scripts/retry_route.sh $(LOGS)/close_padding.log env ECO_NAME=close ROUTE_DB=$(FLOW)/close_antenna.odb PADDING_DB=$(FLOW)/close_padding.odb \
	  REPORT_DIR=$(REPORTS) ROUTE_DRT_REPORT=$(REPORTS)/close_diodes_drt_violations.rpt \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco_padding.tcl
	echo $(CLOSE_PADDING_KEY) > $@

# the padding stage must fail on a net over the antenna ratio that it did not find over ahead
# of its moves; the third repair round leaves a net over the ratio for the diode stage
padding-check-selftest: | $(ROUTE_REPAIR3)
	mkdir -p $(FLOW)/selftest
	sed 's/^set carried \[over_ratio_nets .*\]$$/set carried {}/' flow/eco_padding.tcl > $(FLOW)/selftest/eco_padding.tcl
	grep -q '^set carried {}$$' $(FLOW)/selftest/eco_padding.tcl
	! ECO_NAME=selftest ROUTE_DB=$(FLOW)/repair3.odb PADDING_DB=$(FLOW)/selftest/padding.odb \
	  REPORT_DIR=$(FLOW)/selftest ROUTE_DRT_REPORT=$(REPORTS)/repair3_drt_violations.rpt \
	  $(OPENROAD) $(FLOW)/selftest/eco_padding.tcl > $(FLOW)/selftest/padding.log 2>&1
	grep -q 'nets over the antenna ratio after the diodes moved that were within it before' $(FLOW)/selftest/padding.log
	@echo "the padding stage failed on a net over the antenna ratio that it took to be within it before, as it must"

.PHONY: padding-check-selftest

FILL_KEY := $(call key,flow/fill.tcl $(CHECKS) flow/config.tcl,$(ROUTE_THREADS) $(CLOSE_PADDING_KEY))
FILL := $(STAMPS)/fill.$(FILL_KEY)
fill: $(FILL)
$(FILL): | $(CLOSE_PADDING)
	$(call run,fill,ROUTE_DB=$(FLOW)/close_padding.odb FILL_DB=$(FLOW)/fill.odb DRT_REPORT=$(REPORTS)/close_padding_drt_violations.rpt \
	  REPORT_DIR=$(REPORTS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/fill.tcl,$(FILL_KEY))

# final database, def, netlist and picture
FINISH_KEY := $(call key,flow/finish.tcl $(CHECKS) flow/config.tcl,$(FILL_KEY))
FINISH := $(STAMPS)/finish.$(FINISH_KEY)
finish: $(FINISH)
$(FINISH): | $(FILL)
	$(call run,finish,ROUTE_DB=$(FLOW)/fill.odb FLOW_DIR=$(FLOW) REPORT_DIR=$(REPORTS) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl,$(FINISH_KEY))

# gds with the cells' and memories' layouts
PDK_REF := $(PDK_ROOT)/sky130A/libs.ref
GDS_KEY := $(call key,flow/gds.py,$(FINISH_KEY))
GDS := $(STAMPS)/gds.$(GDS_KEY)
gds: $(GDS)
$(GDS): | $(FINISH)
	$(call run,gds,KLAYOUT_TECH=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt FINAL_DEF=$(FLOW)/final.def \
	  LEF_FILES="$(PDK_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  $(PDK_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(FLOW)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef" \
	  GDS_FILES="$(PDK_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  $(PDK_REF)/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds" \
	  FINAL_GDS=$(FLOW)/final.gds $(PYTHON_EXE) flow/gds.py,$(GDS_KEY))

# parasitics, one corner a session
SPEF_KEY := $(call key,flow/extract.tcl flow/config.tcl,$(FINISH_KEY))
SPEF := $(foreach corner,$(CORNERS),$(STAMPS)/spef_$(corner).$(SPEF_KEY))
spef: $(SPEF)
$(STAMPS)/spef_%.$(SPEF_KEY): | $(FINISH)
	$(call run,spef_$*,CORNER=$* FINAL_DB=$(FLOW)/final.odb SPEF=$(FLOW)/spef/$*.spef \
	  $(OPENROAD) flow/extract.tcl,$(SPEF_KEY))

# slack at both corners and the clock tree on the extracted wires
ROUTE_REPORT_KEY := $(call key,flow/final_report.tcl,$(SPEF_KEY))
ROUTE_REPORT := $(STAMPS)/route_report.$(ROUTE_REPORT_KEY)
route_report: $(ROUTE_REPORT)
$(ROUTE_REPORT): | $(SPEF)
	$(call run,route_report,FINAL_DB=$(FLOW)/final.odb SPEF_DIR=$(FLOW)/spef FUNC_SDC=$(FUNC_SDC) \
	  REPORT_DIR=$(REPORTS) $(OPENROAD) flow/final_report.tcl,$(ROUTE_REPORT_KEY))

# the clock report fails above the budgets, so it stands outside the chain to the views
ROUTE_CLOCKS_KEY := $(call key,$(CLOCK_REPORT),$(SPEF_KEY))
ROUTE_CLOCKS := $(STAMPS)/route_clocks.$(ROUTE_CLOCKS_KEY)
route_clocks: $(ROUTE_CLOCKS)
$(ROUTE_CLOCKS): | $(SPEF)
	$(call run,route_clocks,CLOCK_DB=$(FLOW)/final.odb SPEF_DIR=$(FLOW)/spef FUNC_SDC=$(FUNC_SDC) \
	  CLOCK_REPORT=$(REPORTS)/route_clocks.txt $(OPENROAD) scripts/clock_report.tcl,$(ROUTE_CLOCKS_KEY))

.PHONY: cts clock-report-selftest global_route grt_repair grt_clocks detail_route route_repair route_repair2 route_repair3 close_antenna fill finish gds spef route_report route_clocks

# floorplan and scan targets; utilization is a starting figure, so the default is the
# database before repair
CHECK_DB ?= $(FLOW)/global_place.odb
check-floorplan: | $(GLOBAL_PLACE)
	FLOW_CONFIG=flow/config.tcl CHECK_DB=$(CHECK_DB) START_DB=$(FLOW)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail once the settings expect unmirrored memories
check-floorplan-selftest: | $(GLOBAL_PLACE)
	mkdir -p $(FLOW)/selftest
	sed 's/^set sram_orientation .*/set sram_orientation R0/' flow/config.tcl > $(FLOW)/selftest/config.tcl
	! FLOW_CONFIG=$(FLOW)/selftest/config.tcl CHECK_DB=$(FLOW)/global_place.odb START_DB=$(FLOW)/floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/selftest/check.log 2>&1
	grep -q 'orientation' $(FLOW)/selftest/check.log
	@echo "check_floorplan failed on memories expected in R0, as it must"

# and once a port register is moved away from its pin
check-floorplan-selftest-port: | $(GLOBAL_PLACE)
	mkdir -p $(FLOW)/selftest
	echo 'read_db $(FLOW)/global_place.odb; set inst [[ord::get_db_block] findInst {sample_valid_q\[2\]$$_DFF_PN0_}];' \
	  '$$inst setPlacementStatus PLACED; $$inst setLocation 1000000 600000; write_db $(FLOW)/selftest/moved.odb' \
	  | $(OPENROAD) > $(FLOW)/selftest/move.log 2>&1
	! FLOW_CONFIG=flow/config.tcl CHECK_DB=$(FLOW)/selftest/moved.odb START_DB=$(FLOW)/floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/selftest/check_port.log 2>&1
	grep -q '^FAIL port register sample_valid_q' $(FLOW)/selftest/check_port.log
	@echo "check_floorplan failed on a port register moved from its pin, as it must"

ci-flow: | $(GLOBAL_PLACE)
	FLOW_CONFIG=flow/config.tcl CHECK_DB=$(FLOW)/global_place.odb START_DB=$(FLOW)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(MAKE) check-floorplan-selftest
	$(MAKE) check-floorplan-selftest-port

# the checks of every landing
ci:
	bash scripts/ci_checks.sh

# the whole sign-off from a clean checkout: the base layout, hand-off views and checks, then
# each ECO revision on the routed revision before it, with hand-off views of the delivered one
# (scripts/signoff_checks.sh). A revision that does not build leaves its checks failed in the
# tally, and the others are still judged
signoff:
	MAKE="$(MAKE)" bash scripts/signoff_checks.sh

clean:
	rm -rf $(FLOW)

.PHONY: power-sources npc-padding model cases picture synth floorplan global_place place check-floorplan check-floorplan-selftest check-floorplan-selftest-port ci-flow ci signoff clean

# readme picture, committed; made from the routed database once it exists
PICTURE_DB ?= $(FLOW)/place.odb
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=doc/images/prml_layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 2 flow/picture.tcl

# padding against npc.2 between abutting cells, committed
npc-padding:
	$(PYTHON_EXE) scripts/npc_padding.py flow/npc_padding.tcl

# reference model checks and the generated cases
model:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

# ir feed points at the met5 crossings of the integration notes, committed; the
# straps are fixed at the floorplan
power-sources:
	POWER_DB=$(FLOW)/floorplan.odb POWER_TOML=signoff/power_sources.toml \
	  openroad -exit -no_init -threads 1 scripts/power_sources.tcl


# scan shift through every chain; the placed database gives a netlist ahead of routing
SCAN := build/scan
SCAN_NETLIST ?= $(FLOW)/final.v
scan-shift:
	sh scripts/scan_shift.sh $(SCAN_NETLIST)

$(SCAN)/place.v: $(FLOW)/place.odb
	mkdir -p $(SCAN)
	echo 'read_db $<; write_verilog $@' | openroad -exit -no_init -threads 1 > $(SCAN)/place_netlist.log 2>&1

scan-shift-place: $(SCAN)/place.v
	sh scripts/scan_shift.sh $<

# the run must fail once chain 3 loses its scan-in wire
scan-shift-selftest: $(SCAN)/place.v
	sed 's/(scan_in\[3\])/(1'\''b0)/' $< > $(SCAN)/cut.v
	! sh scripts/scan_shift.sh $(SCAN)/cut.v > $(SCAN)/selftest.log 2>&1
	grep -q '^chain 3: scan_out never returns' $(SCAN)/selftest.log
	@echo "scan shift failed on chain 3 without its scan-in wire, as it must"

.PHONY: scan-shift scan-shift-place scan-shift-selftest

# hand-off set of a revision
include mk/handoff.mk

# patched sources of the ECO revisions, and the ECO stages on the routed database
include mk/eco_source.mk
include mk/eco_flow.mk

# testbench runs too long for the sign-off bench, built as the sign-off bench is; a run passes when
# its last line, ahead of the simulator's own lines, is BENCH PASS. The kit's model of the clock
# gate cell is cut from its library file, because reading the whole file takes minutes
LONG_BENCH := build/long_bench
LONG_TESTS ?= long_drops
LONG_ARGS ?=
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
long-bench:
	@test -n "$(PDK_ROOT)" || { echo "long-bench: PDK_ROOT is not set"; exit 1; }
	rm -rf $(LONG_BENCH) && mkdir -p $(LONG_BENCH)
	awk '/^primitive sky130_fd_sc_hd__udp_dlatch\$$P \(/, /^endprimitive/' $(KIT_VERILOG)/primitives.v > $(LONG_BENCH)/cells.v
	awk '/define SKY130_FD_SC_HD__SDLCLKP_2_FUNCTIONAL_V/ {found = 1} found && /^module / {copy = 1} \
	  copy {print} copy && /^endmodule/ {exit}' $(KIT_VERILOG)/sky130_fd_sc_hd.v >> $(LONG_BENCH)/cells.v
	grep -q '^endprimitive' $(LONG_BENCH)/cells.v && grep -q '^module sky130_fd_sc_hd__sdlclkp_2 ' $(LONG_BENCH)/cells.v
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --output-groups 3 \
	  --output-split-cfuncs 1000 --Mdir $(LONG_BENCH)/obj --prefix Vbench --top-module prml_tb -o bench \
	  $(LONG_BENCH)/cells.v tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv $(RTL_FILES) $(BENCH_FILES) \
	  > $(LONG_BENCH)/build.log 2>&1 || { tail -20 $(LONG_BENCH)/build.log; exit 1; }
	# the bench's own code is one large function, which takes minutes to compile optimized and
	# little of the run time, so it is compiled first without optimization, and the header that
	# the compiler keeps for that setting is made again for the rest
	$(MAKE) -s -C $(LONG_BENCH)/obj -f Vbench.mk OPT_FAST=-O0 OPT_GLOBAL=-O1 Vbench___024root__0.o \
	  >> $(LONG_BENCH)/build.log 2>&1 || { tail -20 $(LONG_BENCH)/build.log; exit 1; }
	rm $(LONG_BENCH)/obj/Vbench__pch.h.fast.gch
	$(MAKE) -s -C $(LONG_BENCH)/obj -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 -o Vbench___024root__0.o \
	  >> $(LONG_BENCH)/build.log 2>&1 || { tail -20 $(LONG_BENCH)/build.log; exit 1; }
	status=0; for test in $(LONG_TESTS); do \
	  $(LONG_BENCH)/obj/bench +verilator+quiet +test=$$test $(LONG_ARGS) > $(LONG_BENCH)/$$test.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(LONG_BENCH)/$$test.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "long-bench $$test: BENCH PASS"; \
	  else tail -n 20 $(LONG_BENCH)/$$test.log; echo "long-bench $$test: failed"; status=1; fi; \
	done; exit $$status

.PHONY: long-bench

# worst paths of the reliability buffers' read port, for a revision's run record
read-paths:
	FINAL_DB=$(FLOW)/final.odb SPEF_DIR=$(FLOW)/spef FUNC_SDC=$(FUNC_SDC) READ_PATHS=$(FLOW)/reports/read_paths.txt \
	  openroad -exit -no_init -threads 4 scripts/read_paths.tcl > $(FLOW)/logs/read_paths.log 2>&1 || \
	  { tail -20 $(FLOW)/logs/read_paths.log; exit 1; }
	cat $(FLOW)/reports/read_paths.txt

.PHONY: read-paths
